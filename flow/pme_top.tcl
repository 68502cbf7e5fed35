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
set channel 8.64
set manager_inset 5.0
set apb_band 8.0

# Scan chains in the clk and pclk domains, stitched in a later stage. Until
# then the partitions' scan outputs are constants with no timing arc, so the
# top's scan outputs behind them have no path.
set scan_enable_port scan_en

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
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set strap_pitch_m7 10.8

# No spare cell groups of the top's own
set spare_share 0

# Placement and routing
set min_routing_layer M2
set max_routing_layer M7
set place_density 0.55
