include = ["signoff/pme_lane.limits.toml", "signoff/pme_lane.feed.toml"]
design = "designs/pme_lane.json"

[files]
synth = "build/pme_lane/synth.v"
odb = "build/pme_lane/final.odb"
gds = "build/pme_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pme_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_lane.shift.sdc"]

# Partition budgets, from the top's pipe registers one channel away
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The SRAMs have a typical view only, so timing takes a 10% derate on them
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["rtl/macros/fakeram7_256x32.v"]

# The manager's memories, which the top's testbench also simulates here
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched in the layout"

# Inputs that the function does not need
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no test-only logic; its clock gates and scan flops take scan_en"
