# Session set-up shared by the OpenROAD stages

set level $::env(LEVEL)
set build_dir build/$level
source flow/platform.tcl
source flow/$level.tcl
if {[info exists ::env(ROUTE_SETTINGS)]} {
    source flow/$level.route.tcl
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Both corners in one session by default: ss for setup, ff for hold
proc read_libs {{corners {ss ff}}} {
    global sram_libs partition_views platform_dir
    source $platform_dir/liberty_suppressions.tcl
    # The FF views of a few XOR and half-adder cells have arcs that the SS
    # views lack; the kit's own flow reads them the same way
    suppress_message STA 1111
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
        foreach lib $sram_libs {
            read_liberty -corner $corner $lib
        }
        foreach view $partition_views {
            read_liberty -corner $corner [dict get $view $corner]
        }
    }
}

proc read_lefs {} {
    global tech_lef cell_lefs sram_lefs partition_views
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] {
        read_lef $lef
    }
    foreach view $partition_views {
        read_lef [dict get $view lef]
    }
}

# Opens a stage's checkpoint with the platform's wire estimates and either
# the given constraints or the flow's own
proc open_checkpoint {odb {sdc ""} {corners {ss ff}}} {
    global dont_use_cells platform_dir
    read_libs $corners
    read_db $odb
    if {$sdc eq ""} {
        read_flow_constraints read_sdc
    } else {
        read_sdc $sdc
    }
    wire_estimates
    set_dont_use $dont_use_cells
}

# The platform's wire estimates, with a level's own layer for signal wires
# where it asks for one
proc wire_estimates {} {
    global platform_dir signal_wire_layer
    source $platform_dir/setRC.tcl
    if {$signal_wire_layer ne ""} {
        set_wire_rc -signal -layer $signal_wire_layer
    }
}

# The flow's constraints are the functional ones with scan_en and test_mode
# left free, so that repair buffers the scan enable and sees shift paths too
proc read_flow_constraints {reader} {
    global sdc_func repair_max_fanout
    $reader $sdc_func
    unset_case_analysis [get_ports {scan_en test_mode}]
    if {[info exists repair_max_fanout]} {
        set_max_fanout $repair_max_fanout [current_design]
    }
}

proc save_checkpoint {odb} {
    write_db $odb.tmp
    file rename -force $odb.tmp $odb
}

# Area of the macros and of their halos within the core, in um2
proc macro_areas {} {
    global macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set halo [expr {round($macro_halo * $dbu)}]
    set macro_area 0.0
    set kept_out 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
        set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
        set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
        set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set kept_out [expr {$kept_out + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    }
    return [list $macro_area $kept_out]
}

# Utilization both ways: cells with taps over the core less the macros and
# their halos, and cells, taps and macros over the whole core
proc report_utilization {label} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    lassign [macro_areas] macro_area kept_out
    puts [format "Utilization %s: cells and taps %.1f um2, %.1f%% of the core less macros and halos, %.1f%% with macros counted" \
        $label $cell_area [expr {100.0 * $cell_area / ($core_area - $kept_out)}] \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}
