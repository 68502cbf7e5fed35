# Top of the second stepping: the patched lane from build/respin, the base
# manager, whose sign-off stands for both revisions.
include = ["signoff/pme_top.limits.toml", "signoff/pme_top.feed.toml"]
design = "designs/pme_top_respin.json"

# The top's checks read the four lanes' and the manager's layouts flat, so
# every tool gets four times its usual time
patience = 4

# Where the respin lane's sign-off run was written
[vars]
lane_run = "build/signoff/pme_lane_respin"

[files]
synth = "build/respin/pme_top/synth.v"
odb = "build/respin/pme_top/final.odb"
gds = "build/respin/pme_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pme_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_top.shift.sdc"]

# Port budgets as for the base top. Scan pins at the south edge take the
# partitions' 300 ps, and in shift mode no pin may take less; every pin has
# the same driver and load
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Hardened partitions: the changed lane from its own ECO database. Without
# a report the lane's own run is looked up by the macro's name, which
# would find the base lane's run.
[[macro]]
name = "pme_lane"
lef = "build/respin/pme_lane/pme_lane.lef"
gds = "build/respin/pme_lane/final.gds"
lib = { slow = "build/respin/pme_lane/pme_lane_ss.lib", typical = "build/respin/pme_lane/pme_lane_tt.lib", fast = "build/respin/pme_lane/pme_lane_ff.lib" }
report = "$lane_run/report.json"

[[macro]]
name = "pme_manager"
lef = "build/pme_manager/pme_manager.lef"
gds = "build/pme_manager/final.gds"
lib = { slow = "build/pme_manager/pme_manager_ss.lib", typical = "build/pme_manager/pme_manager_tt.lib", fast = "build/pme_manager/pme_manager_ff.lib" }

# The SRAMs inside the partitions have a typical view only
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["build/respin/src/rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["build/respin/src/rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["build/respin/src/rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["build/respin/src/rtl/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched in the layout"

# APB accesses reach the core through a four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["request$*"]
reason = "request level of the APB side, two stages into clk"

[[crossing]]
scheme = "qualified"
from = ["request_write$*", "request_index*", "request_wdata*"]
reason = "access held while the request is up, loaded on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge$*"]
reason = "acknowledge level of the core side, two stages into pclk"

[[crossing]]
scheme = "qualified"
from = ["response_rdata*", "response_error$*"]
reason = "read data and error held while the acknowledge is up, loaded on the synchronized acknowledge"

# Both resets assert asynchronously and release through a synchronizer in
# each domain that they clear
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets of the core and APB domains"

# Inputs that the function does not need
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at byte addresses, and the two low address bits are ignored"

# Metal-only: the base's placement, front-end layers, pins and clock tree
# stay, and every layer through M1 is compared with the base
[frozen]
start = "build/pme_top/final.odb"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree", "netlist"]
layers = ["V0", "M1"]
reason = "the second stepping changes metal above M1 only, with spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
