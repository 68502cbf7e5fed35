# Repair of slew, capacitance and hold on the extracted routed design, with
# an incremental route of the nets that it changed, and threshold swaps
# that keep the routing
source flow/load.tcl
source flow/clock.tcl
set ::clock_tree_built 1

if {[file exists flow/$level.eco.tcl]} {
    source flow/$level.eco.tcl
}
if {![info exists eco_threshold_swap]} {
    set eco_threshold_swap 0
}
foreach {name value} {eco_setup_swap_rounds 0 eco_setup_target 0.0 eco_setup_reserve {} eco_fast_spares {}
    eco_upsize_slew_drivers 0 eco_buffer_block_drivers 0 eco_hold_buffers_at_load 0 eco_clock_slew_limit 0
    eco_late_balance_tolerance 0 eco_route_again {}} {
    if {![info exists $name]} {
        set $name $value
    }
}

# A level that bounds its clock pins' slew at tt reads tt beside ss and ff
set eco_corners [expr {$eco_clock_slew_limit > 0 ? {ss ff tt} : {ss ff}}]
read_libs $eco_corners
read_db $build_dir/clock_trim.odb

# At the top the new buffers' nets route round the partitions, which the
# resizer's straight wires miss, so the top keeps its routed design
if {$eco_repair eq "0" && !$eco_threshold_swap && $eco_clock_slew_limit <= 0} {
    puts "ECO: no repair at this level"
    save_checkpoint $build_dir/eco.odb
    exit
}

wire_estimates
set_dont_use $dont_use_cells
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Extracted parasitics of a saved database, read for each corner as sign-off
# reads them, and the figures that sign-off judges
proc extract_and_report {odb label} {
    global build_dir
    set spef $build_dir/eco_$label.spef
    exec env EXTRACT_DB=$odb EXTRACT_SPEF=$spef openroad -exit -no_init -threads [thread_count] flow/extract.tcl \
        >@ stdout 2>@ stderr
    foreach corner $::eco_corners {
        read_spef -corner $corner $spef
    }

    # The constraints come after the first parasitics, as in sign-off. Each
    # port delay counts from the register whose clock arrives nearest the
    # mean, and that register is picked as the constraints are read.
    if {[llength [all_clocks]] == 0} {
        read_flow_constraints read_sdc
    }

    foreach corner {ss ff} {
        puts [format "ECO %s, %s: setup %.1f ps, hold %.1f ps" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
    puts [format "ECO %s: %d slew and %d capacitance violations" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Each net's pins with their shapes. A swap between threshold flavours keeps
# the shapes, so its nets keep their wires.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set shapes {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend shapes [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set pins [$net getName] [lsort $shapes]
    }
    return $pins
}

proc destroy_wire {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# A pin that has lost its access point stops the router with DRT-1231, also
# on nets that the repair never touched. Those nets lose their wires too,
# and the route runs again.
proc route_changes {} {
    global build_dir detail_route_options
    set block [ord::get_db_block]
    set drc_report $build_dir/reports/eco_drc.rpt
    set log $build_dir/reports/eco_route.log
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        file delete -force $drc_report
        if {![catch {tee -file $log [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 \
            {*}$detail_route_options]} message]} {
            break
        }
        set channel [open $log]
        set pins [regexp -all -inline -line {DRT-1231\].*Pin (\S+) does not have} [read $channel]]
        close $channel
        if {$pins eq ""} {
            error "detailed routing failed: $message"
        }
        foreach {line pin} $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst ne "NULL"} {
                set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            } else {
                set net [[$block findBTerm $pin] getNet]
            }
            puts "ECO: pin $pin has no access point, net [$net getName] is routed again"
            destroy_wire $net
        }
    }
    if {$attempt > 3} {
        error "detailed routing still stops on pins without access points"
    }
    # Violations that the router leaves among the changed nets are routed
    # again from their guides, with the wires of every net that the report
    # names taken out first
    for {set retry 1} {$retry <= 2} {incr retry} {
        set nets [drc_nets $drc_report]
        if {![llength $nets]} break
        foreach net $nets {
            destroy_wire $net
        }
        puts "ECO: [llength $nets] nets at router violations are routed again"
        file delete -force $drc_report
        tee -file $log [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 \
            {*}$detail_route_options]
    }
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        set violations [regexp -all -line {^\s*violation type} [read $channel]]
        close $channel
        if {$violations > 0} {
            error "$violations router violations remain, see $drc_report"
        }
    }
}

# Signal nets that a router violation report names
proc drc_nets {drc_report} {
    set block [ord::get_db_block]
    set nets {}
    if {![file exists $drc_report]} {
        return $nets
    }
    set channel [open $drc_report]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $nets $net] >= 0} continue
        lappend nets $net
    }
    return $nets
}

# Drivers of pins over the slew limit move to a faster threshold flavour,
# one step a round. The flavours share their outline and pins, so no wire
# changes and nothing is routed again.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line all pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

proc swap_slew_drivers {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set faster {R L L SL}
    set swapped {}
    for {set round 1} {$round <= 2} {incr round} {
        set drivers [dict create]
        foreach pin_name [slew_violators] {
            set pin [get_pins [string map {[ \[ ] \]} $pin_name]]
            if {$pin eq ""} {
                error "no pin $pin_name"
            }
            if {[get_property $pin direction] ne "output"} {
                set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            }
            foreach driver $pin {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
                dict set drivers [$inst getName] $inst
            }
        }
        set count 0
        foreach inst [dict values $drivers] {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set output [lindex [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
                expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}] NULL] 0]
            if {$output eq "" || [$output getSigType] eq "CLOCK"} continue
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master all stem vt]} continue
            $inst swapMaster [$db findMaster $stem[dict get $faster $vt]]
            lappend swapped "$name $master -> [[$inst getMaster] getName]"
            incr count
        }
        puts "ECO: threshold round $round, $count drivers made faster"
        if {$count == 0} break
    }
    foreach line $swapped {
        puts "ECO: $line"
    }
    foreach pin_name [slew_violators] {
        puts "ECO: still over the slew limit: $pin_name"
    }
    return [llength $swapped]
}

# Drivers still over the slew limit at the fastest flavour take the next
# larger drive of their kind. Their outline grows, so the placement after
# the repair makes room for them and their nets are routed again.
proc upsize_slew_drivers {} {
    set db [ord::get_db]
    set drives [dict create]
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^([A-Z0-9]+?)x(\d+)f?_ASAP7_75t_(R|L|SL)$} [$master getName] all kind drive vt]} {
                dict lappend drives $kind/$vt [list $drive [$master getName]]
            }
        }
    }
    set count 0
    foreach pin_name [slew_violators] {
        set pin [get_pins [string map {[ \[ ] \]} $pin_name]]
        if {[get_property $pin direction] ne "output"} {
            set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$inst getMaster] getName]
        if {![regexp {^([A-Z0-9]+?)x(\d+)f?_ASAP7_75t_(SL)$} $master all kind drive vt]} continue
        set larger {}
        foreach option [dict get $drives $kind/$vt] {
            if {[lindex $option 0] > $drive} {
                lappend larger $option
            }
        }
        if {$larger eq ""} continue
        set larger [lsort -integer -index 0 $larger]
        $inst swapMaster [$db findMaster [lindex $larger 0 1]]
        puts "ECO: [$inst getName] $master -> [[$inst getMaster] getName] for $pin_name"
        incr count
    }
    return $count
}

# A partition's output pin over the slew limit at a far load gets a buffer
# beside the pin, which takes the loads over the limit. The partition's own
# driver then sees only the short stub.
proc buffer_block_drivers {} {
    global port_buffer
    set loads [dict create]
    foreach pin_name [slew_violators] {
        set pin [get_pins [string map {[ \[ ] \]} $pin_name]]
        if {[get_property $pin direction] eq "output"} continue
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {![[$inst getMaster] isBlock]} continue
        dict lappend loads [get_full_name $net] $pin
    }
    set count 0
    dict for {net_name pins} $loads {
        set net [get_nets [string map {[ \[ ] \]} $net_name]]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
        set name block_drive_$count
        insert_buffer -buffer_cell $port_buffer -net $net -load_pins $pins -location [list [ord::dbu_to_microns $x] \
            [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_out
        puts "ECO: $name at the pin [get_full_name $driver] for [join [lmap pin $pins {get_full_name $pin}] {, }]"
        incr count
    }
    return $count
}

# Hold buffers go beside their loads, so that the wire to a far register is
# driven by the path's own driver and not by a weak hold buffer
proc move_hold_buffers {before} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        set output [[$inst getMaster] findMTerm Y]
        if {$output eq "NULL"} continue
        set net [[$inst findITerm Y] getNet]
        set x 0
        set y 0
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
            incr count
        }
        if {$count == 0} continue
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        incr moved
    }
    return $moved
}

# Clock buffers whose clock pins see more than the limit in ps at tt, each
# with the first stronger master that brings them within it: the same size
# at a faster threshold, then each larger size at the buffer's own threshold
# and the faster ones, or the strongest of them. Each is tried on the
# extracted wires and the buffer keeps its master; the list of buffers and
# masters is returned.
proc clock_buffer_upsizes {limit} {
    set db [ord::get_db]
    set ladder {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
    set faster {R {L SL} L {SL} SL {}}
    set upsizes {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(SL|L|R)$} $master all size vt]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        set slew [load_slew_tt [$output getNet]]
        if {$slew <= $limit} continue
        set candidates [lmap next [dict get $faster $vt] {string cat ${size}_ASAP7_75t_ $next}]
        set index [lsearch -exact $ladder $size]
        if {$index >= 0} {
            foreach larger [lrange $ladder [expr {$index + 1}] end] {
                foreach next [concat $vt [dict get $faster $vt]] {
                    lappend candidates ${larger}_ASAP7_75t_$next
                }
            }
        }
        set chosen $master
        set now $slew
        foreach candidate $candidates {
            if {[$db findMaster $candidate] eq "NULL"} continue
            $inst swapMaster [$db findMaster $candidate]
            set chosen $candidate
            set now [load_slew_tt [$output getNet]]
            if {$now <= $limit} break
        }
        $inst swapMaster [$db findMaster $master]
        puts [format "ECO: clock buffer %s from %s to %s, its clock pins %.1f ps of slew at tt, then %.1f" \
            [$inst getName] $master $chosen $slew $now]
        if {$chosen ne $master} {
            lappend upsizes $inst $chosen
        }
    }
    return $upsizes
}

# Balance buffers in front of subtrees that end late on the routed wires.
# The tree stage balances on placement estimates, and once routed a few
# gated subtrees behind an SLVT balance buffer land 8 to 15 ps after the
# level's median at ss, where the routed trim has no faster threshold left.
# Such a buffer goes, and its loads join its input net, where every sink
# below it stays no earlier than the level's earliest sink at ss and ff.
# Of two nested buffers only the later goes. Returns the names of the nets
# that the removals change.
proc take_out_late_balance {tolerance} {
    set block [ord::get_db_block]
    set ss [sink_latencies clk ss]
    set ff [sink_latencies clk ff]
    set sorted [lsort -real [dict values $ss]]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set floor_ss [lindex $sorted 0]
    set floor_ff [tcl::mathfunc::min {*}[dict values $ff]]
    set spans [dict create]
    subtree_spans [[$block findBTerm clk] getNet] $ss $ff spans

    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clock_balance_* $name] || ![dict exists $spans $name]} continue
        if {[dict get $spans $name] eq ""} continue
        lassign [dict get $spans $name] ss_early ss_late ff_early ff_late
        if {$ss_early <= $median + $tolerance} continue
        lassign [pin_arrivals $name/A] in_ss in_ff
        lassign [pin_arrivals $name/Y] out_ss out_ff
        set delay_ss [expr {$out_ss - $in_ss}]
        set delay_ff [expr {$out_ff - $in_ff}]
        if {$ss_early - $delay_ss < $floor_ss || $ff_early - $delay_ff < $floor_ff} continue
        lappend candidates [list $inst $ss_late $delay_ss]
    }

    # Tree cells above each candidate, up to the clock pin
    set above [dict create]
    foreach candidate $candidates {
        set inst [lindex $candidate 0]
        set chain {}
        set net [[$inst findITerm A] getNet]
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set driver [[$net getFirstOutput] getInst]
            lappend chain [$driver getName]
            set input [$driver findITerm A]
            if {$input eq "NULL"} {
                set input [$driver findITerm CLK]
            }
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        dict set above [$inst getName] $chain
    }

    set changed {}
    set gone {}
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        lassign $candidate inst ss_late delay_ss
        set name [$inst getName]
        set nested 0
        foreach other $gone {
            if {[lsearch -exact [dict get $above $name] $other] >= 0
                || [lsearch -exact [dict get $above $other] $name] >= 0} {
                set nested 1
            }
        }
        if {$nested} continue
        puts [format "ECO: balance buffer %s taken out, its subtree %.1f ps at ss against the median %.1f, %.1f ps sooner" \
            $name $ss_late $median $delay_ss]
        lappend gone $name
        lappend changed [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
        remove_buffer $inst
    }
    return $changed
}

# Worst slew in ps at tt over the clock pins behind every clock buffer
proc worst_clock_pin_slew_tt {} {
    set worst 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        set worst [expr {max($worst, [load_slew_tt [$output getNet]])}]
    }
    return $worst
}

# Instances on a list of path ends, clock tree cells left out
proc path_cells {ends} {
    set cells [dict create]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set inst [sta::sta_to_db_inst $cell]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} continue
            set clock_net 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set clock_net 1
                }
            }
            if {!$clock_net} {
                dict set cells [$inst getName] $inst
            }
        }
    }
    return $cells
}

# Cells on setup paths at SS short of their target: the level's own target,
# or a larger one kept on registers that a later metal-only change will
# lengthen. A search frees the paths of the one before, so each search's
# cells are taken at once.
proc setup_cells_short {} {
    global eco_setup_target eco_setup_reserve
    set ends [find_timing_paths -path_delay max -corner ss -group_path_count 100000 \
        -endpoint_path_count 4 -slack_max $eco_setup_target]
    set count [llength $ends]
    set cells [path_cells $ends]
    foreach {pattern margin} $eco_setup_reserve {
        set pins [get_pins $pattern]
        if {$pins eq ""} {
            error "no pin matches the reserved setup end $pattern"
        }
        set ends [find_timing_paths -path_delay max -corner ss -to $pins -group_path_count 1000 \
            -endpoint_path_count 4 -slack_max $margin]
        incr count [llength $ends]
        set cells [dict merge $cells [path_cells $ends]]
    }
    return [list $count $cells]
}

# The extracted wires stay valid through a threshold swap, and are read
# again because the resizer drops a swapped cell's nets to estimates
proc read_eco_parasitics {} {
    global eco_spef eco_corners
    foreach corner $eco_corners {
        read_spef -corner $corner $eco_spef
    }
}

# A copy of a SPEF without the given nets, whose wires no longer match their
# pins. Read in place of the whole, it leaves those nets to the resizer's
# estimates, like the nets that the repair changes.
proc spef_without {spef nets copy} {
    set names [dict create]
    foreach name $nets {
        dict set names $name 1
    }
    set drop [dict create]
    set in [open $spef]
    set out [open $copy w]
    set skipping 0
    set dropped 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> id name]} {
            if {[dict exists $names [string map {\\ {}} $name]]} {
                dict set drop *$id 1
            }
        } elseif {[regexp {^\*D_NET (\S+)} $line -> net]} {
            set skipping [expr {[dict exists $drop $net] || [dict exists $names [string map {\\ {}} $net]]}]
            incr dropped $skipping
        }
        if {!$skipping} {
            puts $out $line
        } elseif {$line eq "*END"} {
            set skipping 0
        }
    }
    close $in
    close $out
    return $dropped
}

# Cells on setup paths short of their target move to a faster threshold
# flavour, one step a round, flops included. The flavours share outline and
# pins, so the routing stays as it is. A cell that the swaps left on a hold
# path under zero at either corner then goes back one step.
proc swap_setup_paths {} {
    global eco_setup_swap_rounds
    set db [ord::get_db]
    set faster {R L L SL}
    set history [dict create]
    for {set round 1} {$round <= $eco_setup_swap_rounds} {incr round} {
        lassign [setup_cells_short] paths cells
        if {$paths == 0} break
        set count 0
        dict for {name inst} $cells {
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master all stem vt]} continue
            $inst swapMaster [$db findMaster $stem[dict get $faster $vt]]
            dict lappend history $name $master
            incr count
        }
        read_eco_parasitics
        puts [format "ECO: setup round %d, %d paths short, %d cells made faster, setup %.1f ps, hold %.1f ps" \
            $round $paths $count [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min]]
        if {$count == 0} break
    }

    for {set round 1} {$round <= 5} {incr round} {
        set cells [dict create]
        foreach corner {ss ff} {
            set cells [dict merge $cells [path_cells [find_timing_paths -path_delay min -corner $corner \
                -group_path_count 10000 -endpoint_path_count 4 -slack_max 0.0]]]
        }
        if {[dict size $cells] == 0} break
        set count 0
        dict for {name inst} $cells {
            if {![dict exists $history $name]} continue
            set masters [dict get $history $name]
            $inst swapMaster [$db findMaster [lindex $masters end]]
            if {[llength $masters] == 1} {
                dict unset history $name
            } else {
                dict set history $name [lrange $masters 0 end-1]
            }
            incr count
        }
        read_eco_parasitics
        puts [format "ECO: hold round %d, %d cells back one step, setup %.1f ps, hold %.1f ps" \
            $round $count [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min]]
        if {$count == 0} break
    }

    dict for {name masters} $history {
        set inst [[ord::get_db_block] findInst $name]
        puts "ECO: $name [lindex $masters 0] -> [[$inst getMaster] getName]"
    }
    return [dict size $history]
}

# Free spare gates of the listed types take the fastest flavour, so that a
# metal-only change through them costs the path less. A free spare is kept
# from repair and has its output open.
proc speed_up_spares {types} {
    set db [ord::get_db]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L)$} $master all type vt] || $type ni $types} continue
        set open 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set open 0
            }
        }
        if {!$open} continue
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster ${type}_ASAP7_75t_SL]
        $inst setDoNotTouch 1
        incr count
    }
    puts "ECO: $count free spare gates of [join $types {, }] made SLVT"
}

# Placement estimates first: the resizer then estimates only the nets that
# it changes and keeps the extracted parasitics of the rest. Without them,
# repair on a routed design switches to the global router's estimates,
# which crashed in setup repair.
estimate_parasitics -placement
extract_and_report $build_dir/clock_trim.odb before
set eco_spef $build_dir/eco_before.spef

if {$eco_threshold_swap} {
    set swaps [swap_slew_drivers]
    puts [format "ECO threshold swaps: %d, setup %.1f ps, hold %.1f ps, %d slew violations" $swaps \
        [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min] [sta::max_slew_violation_count]]
}
if {$eco_fast_spares ne ""} {
    speed_up_spares $eco_fast_spares
}
if {$eco_setup_swap_rounds > 0} {
    set swaps [swap_setup_paths]
    puts [format "ECO setup swaps: %d cells, setup %.1f ps, hold %.1f ps at ff and %.1f ps at ss, %d slew violations" \
        $swaps [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min] \
        [sta::worst_slack -corner ss -min] [sta::max_slew_violation_count]]

    # A cell that the setup swaps put back for hold can leave its load over
    # the slew limit. A level that swaps for slew does so again, and a
    # driver that is already SLVT can take a larger drive below.
    if {$eco_threshold_swap && [sta::max_slew_violation_count] > 0} {
        set swaps [swap_slew_drivers]
        puts [format "ECO threshold swaps after the setup swaps: %d, setup %.1f ps, hold %.1f ps, %d slew violations" \
            $swaps [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min] [sta::max_slew_violation_count]]
    }
}
if {$eco_repair eq "0" && $eco_clock_slew_limit <= 0} {
    report_utilization "after the ECO"
    save_checkpoint $build_dir/eco.odb
    exit
}

set pins_before [net_pins]
set outlines [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        set box [$inst getBBox]
        dict set outlines [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
    }
}
set cells_before [llength [$block getInsts]]

# Late balance buffers go ahead of the repair, which then sees the clock
# as it will be. Their nets keep no extracted wires.
set balance_nets {}
if {$eco_late_balance_tolerance > 0} {
    set balance_nets [take_out_late_balance $eco_late_balance_tolerance]
    if {[llength $balance_nets]} {
        set eco_spef $build_dir/eco_before_kept.spef
        set dropped [spef_without $build_dir/eco_before.spef $balance_nets $eco_spef]
        puts "ECO: [expr {[llength $balance_nets] / 2}] late balance buffers taken out, $dropped nets left to estimates"
    }
}

# The repair follows the threshold swaps, whose cells lost their
# parasitics. The incremental global route would then estimate those nets
# and stop (EST-0104), so the extracted parasitics are read again first.
if {$eco_repair eq "hold" || $eco_threshold_swap || $eco_setup_swap_rounds > 0 || [llength $balance_nets]} {
    estimate_parasitics -placement
    read_eco_parasitics
}

# A clock buffer that keeps its size changes at once: its outline, pins and
# wires stay as they are, and the incremental route below would take it for
# an edit and drop its nets' wires. A larger size changes once that route
# follows the edits, and is placed and routed.
set upsizes {}
if {$eco_clock_slew_limit > 0} {
    set upsizes [clock_buffer_upsizes $eco_clock_slew_limit]
}
set resized {}
foreach {inst master} $upsizes {
    if {[[[ord::get_db] findMaster $master] getWidth] == [[$inst getMaster] getWidth]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
    } else {
        lappend resized $inst $master
    }
}
if {[llength $upsizes]} {
    puts "ECO: [expr {[llength $upsizes] / 2}] clock buffers made stronger for their clock pins' slew at tt,\
        [expr {[llength $resized] / 2}] of them larger"
}
# A level without the routed repair stops here unless a clock buffer grows
# or a slew driver must
set upsize_only [expr {$eco_repair eq "0" && $eco_upsize_slew_drivers && [sta::max_slew_violation_count] > 0}]
if {$eco_repair eq "0" && ![llength $resized] && !$upsize_only} {
    report_utilization "after the ECO"
    save_checkpoint $build_dir/eco.odb
    exit
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

foreach {inst master} $resized {
    $inst swapMaster [[ord::get_db] findMaster $master]
}
if {$upsize_only} {
    puts "ECO: [upsize_slew_drivers] slew drivers made larger"
}

if {$eco_repair ne "0"} {
    # Extracted wires need little margin
    if {$eco_repair ne "hold"} {
        repair_design -slew_margin 5 -cap_margin 5
    }
    if {$eco_buffer_block_drivers} {
        puts "ECO: [buffer_block_drivers] partition pins buffered"
    }
    unset_dont_use $hold_cells
    for {set round 1} {$round <= 2} {incr round} {
        set before [dict create]
        foreach inst [$block getInsts] {
            dict set before [$inst getName] 1
        }
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
        if {!$eco_hold_buffers_at_load} break
        set moved [move_hold_buffers $before]
        puts [format "ECO: hold round %d, %d hold buffers moved beside their loads, hold %.1f ps" $round $moved \
            [sta::worst_slack -corner ff -min]]
        if {$moved == 0} break
    }
    set_dont_use $hold_cells
    if {$eco_repair ne "hold"} {
        repair_design -slew_margin 5 -cap_margin 5
    }
    if {$eco_upsize_slew_drivers} {
        puts "ECO: [upsize_slew_drivers] slew drivers made larger"
    }
}

# Only new cells and those of another size move. A threshold swap keeps the
# outline, so it stays in place as well.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $outlines $name]} continue
    lassign [dict get $outlines $name] master x y
    set box [$inst getBBox]
    if {[[$inst getMaster] getWidth] == [[[ord::get_db] findMaster $master] getWidth]
        && [$box xMin] == $x && [$box yMin] == $y} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {2000 300}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
dict for {name shapes} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $shapes} continue
    destroy_wire [$block findNet $name]
    incr changed
}
foreach name $eco_route_again {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name, listed to be routed again, is not in the design"
    }
    destroy_wire $net
    incr changed
}
puts "ECO: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $changed nets to route"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_eco.rpt

if {$changed > 0} {
    route_changes

    # Rerouting around new diodes can break other nets' ratios, so repeat
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas
        route_changes
    }
    check_antennas -report_file $build_dir/reports/eco_antennas.rpt
    if {![design_is_routed]} {
        error "unrouted nets remain"
    }
}

report_utilization "after the ECO"
save_checkpoint $build_dir/eco.odb
if {$changed > 0} {
    extract_and_report $build_dir/eco.odb after
    # The repair judges the nets that it changed on estimates. A pin that
    # the extraction still finds over the slew limit, such as that of a hold
    # buffer moved beside its load far from its driver, takes a faster
    # threshold at its driver, which keeps every wire.
    if {$eco_threshold_swap && [sta::max_slew_violation_count] > 0} {
        set swaps [swap_slew_drivers]
        save_checkpoint $build_dir/eco.odb
        puts [format "ECO after threshold swaps: %d, setup %.1f ps, hold %.1f ps at ff, %d slew violations" \
            $swaps [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min] \
            [sta::max_slew_violation_count]]
    }
    if {$eco_clock_slew_limit > 0} {
        puts [format "ECO after: clock pins at most %.1f ps of slew at tt" [worst_clock_pin_slew_tt]]
    }
}
