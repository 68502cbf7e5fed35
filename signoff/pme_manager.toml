include = ["signoff/pme_manager.limits.toml", "signoff/pme_manager.feed.toml"]
design = "designs/pme_manager.json"

[files]
synth = "build/pme_manager/synth.v"
odb = "build/pme_manager/final.odb"
gds = "build/pme_manager/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pme_manager.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_manager.shift.sdc"]

# Partition budgets: the streams carry the block's 400 ps plus the top's pin
# buffer and gate, the register file sits in the APB band, and the rest comes
# from the top's pipe registers one channel away
[[timing.port]]
name = "s_*_tready"
output_ns = [0.0, 0.46]

[[timing.port]]
name = "s_*"
input_ns = [0.0, 0.44]

[[timing.port]]
name = "cfg_pat_ready"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 0.5]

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
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["rtl/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched in the layout"

# Inputs that the function does not need
[[allow]]
what = "unread_input"
names = ["s_vals_tkeep"]
reason = "every values beat but a chunk's last is full and the chunk's length comes from its offsets, so the byte enables carry nothing new"

[[allow]]
what = "unread_input"
names = ["s_offs_tkeep[0]", "s_offs_tkeep[1]", "s_offs_tkeep[2]", "s_offs_tkeep[3]", "s_offs_tkeep[5]", "s_offs_tkeep[6]", "s_offs_tkeep[7]", "s_offs_tkeep[9]", "s_offs_tkeep[10]", "s_offs_tkeep[11]", "s_offs_tkeep[13]", "s_offs_tkeep[14]", "s_offs_tkeep[15]"]
reason = "the four byte enables of an offset slot are all set or all clear, so one of each four is read"

[[allow]]
what = "unread_input"
names = ["res_last"]
reason = "the collector counts each batch's bits itself, and the lanes' last flag is only checked by its assertions, which synthesis leaves out"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no test-only logic; its clock gates and scan flops take scan_en"
