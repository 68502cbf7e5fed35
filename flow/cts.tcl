# Clock tree, then setup and hold repair on the propagated clocks
source flow/load.tcl
source flow/clock.tcl
source flow/chains.tcl
# A level's own clock procedures, which may take the place of the common ones
if {[file exists flow/$level.clock.tcl]} {
    source flow/$level.clock.tcl
}
open_checkpoint $build_dir/place.odb
set block [ord::get_db_block]

# Partition clock pins get trunks of their own after the registers' tree
set partition_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partition_cells} {
        lappend partition_clocks [$inst getName]/clk
        [$inst findITerm clk] disconnect
    }
}

# Clock gates drive whole register banks, so they get a stronger drive
# than the RTL's x1 before the tree is built below them
set db [ord::get_db]
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster [$db findMaster $clock_gate_master]
        incr gates
    }
}
puts "Clock gates: $gates now $clock_gate_master"
split_clock_gates $clock_gate_reach $clock_gate_registers

# SRAM clock pins come off the net before the tree is built, so that the
# tree builder does not put them on a macro tree of their own. Each is later
# driven by a buffer of its own beside the leaf buffer of the nearest
# register that shared its clock net, so that it lands with the registers.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set pin [$inst findITerm $sram_clock_pin]
    set net [$pin getNet]
    set registers {}
    foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$sink getInst] ne $inst && [$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend registers [$sink getInst]
        }
    }
    lappend sram_clocks [list $inst $registers]
    $pin disconnect
}

# Tree wires are estimated on the layer where most of their length is routed
set_wire_rc -clock -layer $clock_wire_layer
if {[info procs build_level_trees] ne ""} {
    build_level_trees
} else {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
        -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
        {*}$clock_tree_options
}

# The tree builder pads every branch to its own estimate of the latest gated
# branch, with chains of delay buffers that reach the roots, and one late
# gate group then delays the whole partition. Those chains come out where a
# level balances its tree itself.
if {!$clock_builder_delays} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[string match delaybuf_* [$inst getName]]} {
            remove_buffer $inst
            incr removed
        }
    }
    puts "Clock tree: $removed delay buffers of the tree builder taken out"
}

centre_branch_buffers $clock_branch_reach
spares_onto_working_leaves
strays_onto_leaves
split_slow_leaves $clock_leaf_slew_limit $clock_cluster_diameter
if {[info procs land_level_trees] eq ""} {
    pin_entry clk [lindex $clock_entry_buffers end]
}

set dbu [$block getDbUnitsPerMicron]
foreach entry $sram_clocks {
    lassign $entry inst registers
    set pin [$inst findITerm $sram_clock_pin]
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set best 1e18
    foreach register $registers {
        set box [$register getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $register
        }
    }
    if {$nearest eq ""} {
        error "SRAM [$inst getName] shares its clock with no register"
    }
    set leaf [[$nearest findITerm CLK] getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        error "the leaf [$leaf getName] of [$nearest getName] has no buffer"
    }
    set source [[[$driver getInst] findITerm A] getNet]
    set name [$inst getName]_clock
    set buffer [odb::dbInst_create $block [$db findMaster $clock_leaf_buffer] $name]
    set sram_net [odb::dbNet_create $block ${name}_out]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "SRAM %s clocked beside %s from %s, %.1f um from %s" $name [[$driver getInst] getName] \
        [$source getName] [expr {double($best) / $dbu}] [$nearest getName]]
}

# Chains again, now in clock leaf order, so that most scan paths start and
# end on one leaf and need no hold buffers
stitch_chains 1

# Port budgets follow the built tree, so the constraints are read again
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_flow_constraints read_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Early branches are delayed to the rest of the tree
if {$clock_balance_share > 0} {
    balance_tree clk $clock_balance_share $clock_balance_tolerance $clock_balance_buffers $clock_balance_passes
}

# The registers' tree is delayed at its root into the plan's window, or a
# level builds its own trunks
if {[info procs land_level_trees] ne ""} {
    land_level_trees
} else {
    delay_root clk $clock_register_window $clock_entry_buffers $clock_delay_buffer
    report_level_clocks landed
}
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1

detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin -repair_tns $setup_repair_share
detailed_placement
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use $hold_cells

# Delay cells from hold repair can drive long wires, so slew is repaired
# again, and hold once more for what that undid
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use $hold_cells

# Hold buffers crowd the SRAM pin channels, so they may travel further
detailed_placement -max_displacement {2000 300}
check_placement -verbose
estimate_parasitics -placement

report_level_clocks repaired
report_utilization "after the tree"
report_worst_slack -max
report_worst_slack -min
save_checkpoint $build_dir/cts.odb
