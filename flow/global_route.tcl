# Global routing, repair on its wires, and antenna diodes
source flow/load.tcl
set ::clock_tree_built 1
open_checkpoint $build_dir/cts.odb

# The tree builder gives clock nets double spacing, which the router drops
# again net by net under congestion, one round of iterations each. A
# level's own rules (kept_ndrs) stay.
if {![info exists kept_ndrs]} {
    set kept_ndrs {}
}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] ni $kept_ndrs} {
        $net setNonDefaultRule NULL
    }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
file mkdir $build_dir/reports
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -verbose \
    {*}$global_route_options
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Slew and capacitance, then setup and hold, each followed by an incremental route
if {$repair_on_global_routes} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    global_route -start_incremental
    detailed_placement -max_displacement {2000 300}
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_design.rpt
    estimate_parasitics -global_routing
    if {$setup_repair_on_global_routes} {
        repair_timing -setup -skip_last_gasp -setup_margin $setup_margin -repair_tns $setup_repair_share
    }
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
    set_dont_use $hold_cells
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    global_route -start_incremental
    detailed_placement -max_displacement {2000 300}
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_timing.rpt

    # A level may repair again on the last incremental route, whose changed
    # nets can take a longer way than the first route gave them, until a
    # round changes no cell
    if {![info exists global_route_repair_rounds]} {
        set global_route_repair_rounds 0
    }
    for {set round 1} {$round <= $global_route_repair_rounds} {incr round} {
        estimate_parasitics -global_routing
        set before [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
        if {[lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] eq $before} {
            puts "Repair round $round on the global routes changed no cell"
            break
        }
        global_route -start_incremental
        detailed_placement -max_displacement {2000 300}
        global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_$round.rpt
    }
}

repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $build_dir/reports/global_route_antennas.rpt
estimate_parasitics -global_routing

report_utilization "after global routing"
report_worst_slack -max
report_worst_slack -min
report_clock_latency -include_internal_latency -digits 1
save_checkpoint $build_dir/global_route.odb
