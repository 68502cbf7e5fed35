# Checks that stop the flow

# Reads the constraints and fails on any name in them that matches nothing
proc read_constraints_strictly {sdc} {
    set ::unmatched {}
    set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $commands {
        rename $command strict_$command
        proc $command {args} [string map [list COMMAND $command] {
            set found [strict_COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                lappend ::unmatched "COMMAND $args"
            }
            return $found
        }]
    }
    read_sdc $sdc
    foreach command $commands {
        rename $command ""
        rename strict_$command $command
    }
    foreach query $::unmatched {
        puts "Error: $sdc: $query matches nothing"
    }
    if {[llength $::unmatched]} {
        error "[llength $::unmatched] constraints match nothing"
    }
}

# Every endpoint and every input is constrained. Outputs that the settings
# name as unstitched scan outputs are constant until the chains exist.
proc check_constrained {} {
    global unstitched_scan_outputs build_dir
    set clean [check_setup -verbose -no_input_delay -no_output_delay -no_clock -multiple_clock -generated_clocks]
    set report $build_dir/unconstrained.txt
    check_setup -verbose -unconstrained_endpoints > $report
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set endpoints 0
    foreach line $lines {
        if {![regexp {^\s+(\S+)$} $line -> pin]} continue
        if {$pin in $unstitched_scan_outputs} {
            puts "Unstitched scan output $pin left out of the check"
            continue
        }
        puts "Error: unconstrained endpoint $pin"
        incr endpoints
    }
    if {!$clean || $endpoints} {
        error "unconstrained endpoints or ports"
    }
}

# Every macro in the core, on the manufacturing grid, fixed and apart from
# the others
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro [$inst getName] lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macro [$inst getName] is off the manufacturing grid"
        }
        if {![$inst isFixed]} {
            error "macro [$inst getName] is not fixed"
        }
    }
    foreach first $macros {
        set a [$first getBBox]
        foreach second $macros {
            if {$first eq $second} continue
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                error "macros [$first getName] and [$second getName] overlap"
            }
        }
    }
    puts "Checked [llength $macros] macros"
}

# Every supply pin is on its net, and each supply net is one grid that
# reaches the block's pins
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                puts "Error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}
