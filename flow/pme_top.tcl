# PME top settings

# Synthesis: the partitions stay as black boxes, the top's own logic is flat
set top pme_top
set rtl_files [concat [lsort [glob rtl/common/*.v]] [lsort [glob rtl/top/*.v]]]
set blackbox_rtl {rtl/lane/pme_lane.v rtl/manager/pme_manager.v}
set clock_period 1111

# Partition views from their placed databases
set partition_cells {pme_lane pme_manager}
set partition_views {}
foreach cell $partition_cells {
    lappend partition_views [dict create lef build/$cell/$cell.lef \
        ss build/$cell/${cell}_ss.lib ff build/$cell/${cell}_ff.lib]
}

# Constraints
set sdc_func constraints/pme_top.func.sdc
set sdc_shift constraints/pme_top.shift.sdc

# Floorplan: partitions stacked in a 2:1 die, channels at most 12 um
set fixed_side die
set core_margin 2.16
set macro_halo 1.0
set channel 8.37
set manager_inset 5.0
set apb_band 8.0

# Scan chains in the clk and pclk domains, stitched in a later stage. Until
# then the partitions' scan outputs are constants with no timing arc, so the
# top's scan outputs behind them have no path.
set scan_enable_port scan_en
# Input and output port of each chain, by clock domain
set scan_chains [dict create]
dict lappend scan_chains clk {scan_in[20] scan_out[20]}
dict lappend scan_chains clk {scan_in[21] scan_out[21]}
dict lappend scan_chains pclk {scan_in[22] scan_out[22]}

# The reset synchronizers assert asynchronously, and no ASAP7 scan flop has
# an asynchronous reset, so they stay out of the chains
set scan_exclude {u_core_reset.* u_apb_reset.* u_core_reset_apb.* core_rst_n* apb_rst_n* core_running*}
set unstitched_scan_outputs {}
for {set i 0} {$i < 20} {incr i} {
    lappend unstitched_scan_outputs "scan_out\[$i\]"
}

# Power grid: M5 and M6 straps for the top's own cells, M7 straps over
# everything, supply pins on M7
set supply_pin_layer M7
set strap_pitch_m5 4.32
set strap_pitch_m6 8.64
set strap_pitch_m7 20.0
# The M5 straps stand 4.32 um apart, so a rail stretch of 40 um without one
# is a row the grid does not reach
set rail_via_gap 40.0

# No spare cell groups of the top's own
set spare_share 0

# Placement and routing
set min_routing_layer M2
set max_routing_layer M7
set place_density 0.55
# Routability-driven placement inflated the top's cells by 43% and diverged
# with the pipe fences, and the top is sparse enough without it
set global_place_modes {-timing_driven}
# Repair buffers on wires over a partition must reach the nearest channel
set place_displacement {200 60}
# The scan enable of a pipe register row runs along its channel row, and one
# buffer with 80 such loads over 37 um read 361 ps of slew at SS once routed
# (route-13), where the placement estimate saw none. A fanout bound for
# repair alone keeps each such wire short.
set repair_max_fanout 20
set min_clock_layer M4

# Clock tree and repair after it. Hold keeps a margin for the flat timing,
# where a partition's hold paths read a few ps worse than alone.
set clock_cluster_size 20
set clock_cluster_diameter 40
# Clock gates are macro sinks to the tree builder, and its default clusters
# hung the top's gates, spread over the die, on one leaf of 180 ps
set clock_tree_options {-macro_clustering_size 4 -macro_clustering_max_diameter 40}
set setup_margin 5
set setup_repair_share 100
# The top's tree reaches each partition pin in 230 to 240 ps, and its own
# registers, in three groups, land in 524 to 553 ps. The lanes' latest
# registers reach 582.7 ps with the late derate (route-8), so for the 100 ps
# skew limit the earliest register may come no sooner than 482.7 ps with
# the early one. The flow measures the late arrival over the late derate,
# which at the top's registers read 12 to 14 ps above the early arrival over
# the early derate in route-8: hence 524. At 553 the top's latest register
# stays below the lanes' latest.
set clock_partition_window {230 240}
set clock_register_window {524 553}
# A lane's tree reaches its registers 282 to 319 ps after its pin, and the
# manager's now 283 to 320 ps (route-13's trial at SS; 273 to 310 ps in
# route-8). With the derates, the skew across the partitions is then 70 ps
# plus a tenth of their pins' latency, and each ps between their pins adds
# another, so every partition pin goes to 231 ps, trimmed to within 1.5 ps.
# With the manager's pin at 240 ps its latest registers read 560.3 ps and
# the flat skew 102.6 ps. Trimmed to within 3 ps, the lanes' pins landed
# 6 ps apart and the flat skew read 99.9 ps (trial E2 of top-3). The
# manager's pin aims 2 ps sooner. Its tree now reaches as late as a lane's
# (321.5 against 321.8 ps after the pin), and the trim's coarse steps left
# its pin 2.7 ps late in one build, where its registers then set the
# block's latest clock pin (559.3 ps nominal) and the skew missed.
set clock_pin_targets {u_lane0/clk 231 u_lane1/clk 231 u_lane2/clk 231 u_lane3/clk 231 u_manager/clk 229}
set clock_pin_tolerance 1.5
# The top's long wires, clock and signal, cross the partitions, where only
# M7 is free
set clock_wire_layer M7
set signal_wire_layer M7
# Clock groups: name, where its registers stand (the band between two
# partitions, or east of one, and a span of x in um), and the partition pin
# whose net it hangs on. Each pipe channel is cut in three, so that a few
# ungated registers at one end of a channel get a tree of their own rather
# than a leaf 140 um away on the other group's tree. The APB side's core
# registers may stand in the channel of lane 3's pins.
set clock_groups {
    north_west band {u_manager u_lane1} u_lane1/clk {0 76}
    north_middle band {u_manager u_lane1} u_lane1/clk {76 152}
    north_east band {u_manager u_lane1} u_lane1/clk {152 230}
    south_west band {u_lane2 u_manager} u_manager/clk {0 76}
    south_middle band {u_lane2 u_manager} u_manager/clk {76 152}
    south_east band {u_lane2 u_manager} u_manager/clk {152 230}
    east east {u_manager} u_manager/clk {}
    apb band {u_lane3 u_lane2} u_lane3/clk {}
}
# The spine's stations are SLVT, so that even the north lanes' pins land
# behind padding, which the routed trim can then move either way
set clock_trunk_buffer BUFx12_ASAP7_75t_SL
set kept_ndrs {clock_spine}
# Padding and delay chains grow in LVT BUFx4, the middle of the three
# threshold voltages, so that a trim can move each cell either way
set clock_chain_buffer BUFx4_ASAP7_75t_L
# Each gate copy drives one leaf of registers
set clock_gate_reach 20.0
set clock_gate_registers 20
set hold_margin 8
