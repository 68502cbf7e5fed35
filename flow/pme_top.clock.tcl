# Top's clock: a spine past the partitions' clock pins, a padding chain to
# each pin, and a tree of its own for each group of the top's registers, hung
# on the pin net of the partition that the group talks to

# Free bands between partitions, as y intervals in dbu from south to north
proc free_bands {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set taken {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend taken [list [$box yMin] [$box yMax]]
        }
    }
    set bands {}
    set y [$core yMin]
    foreach interval [lsort -integer -index 0 $taken] {
        lassign $interval bottom top
        if {$bottom > $y} {
            lappend bands [list $y $bottom]
        }
        set y [expr {max($y, $top)}]
    }
    if {[$core yMax] > $y} {
        lappend bands [list $y [$core yMax]]
    }
    return $bands
}

# Index of the band that holds y, or that y touches from a partition's edge
proc band_index {bands y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set index 0
    foreach band $bands {
        lassign $band bottom top
        if {$y >= $bottom - $dbu && $y <= $top + $dbu} {
            return $index
        }
        incr index
    }
    error "no free band at y = [expr {double($y) / $dbu}] um"
}

# The box of a clock group in dbu: the band between two partitions, or the
# area east of a partition within its rows, cut to a span of x in um where
# one is given
proc group_box {kind partitions span} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set low [[$block findInst [lindex $partitions 0]] getBBox]
    if {$kind eq "band"} {
        set high [[$block findInst [lindex $partitions 1]] getBBox]
        set box [list [$core xMin] [$low yMax] [$core xMax] [$high yMin]]
    } else {
        set box [list [$low xMax] [$low yMin] [$core xMax] [$low yMax]]
    }
    if {[llength $span]} {
        lassign $box x0 y0 x1 y1
        lassign $span from to
        set box [list [expr {max($x0, round($from * $dbu))}] $y0 [expr {min($x1, round($to * $dbu))}] $y1]
    }
    return $box
}

proc inside {box x y} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Register clock pins behind a load of a clock net: the load itself, or the
# registers of a clock gate
proc registers_behind {iterm} {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return [list $iterm]
    }
    set pins {}
    foreach load [loads_of [[$inst findITerm GCLK] getNet]] {
        lappend pins {*}[registers_behind $load]
    }
    return $pins
}

# Where a clock load's registers stand: a gate copy may still stand at a
# placement that detailed placement has not yet legalised
proc load_position {iterm} {
    set sum_x 0
    set sum_y 0
    set registers [registers_behind $iterm]
    foreach register $registers {
        lassign [$register getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
}

proc pin_name_of {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Register clock pins below a clock net, through buffers and clock gates
proc tree_registers {net} {
    set pins {}
    foreach load [loads_of $net] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match clkload* [$inst getName]]} {
            continue
        } elseif {[string match ICG* $master]} {
            lappend pins {*}[tree_registers [[$inst findITerm GCLK] getNet]]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            # The tree builder's dummy loads drive nothing
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pins {*}[tree_registers $output]
            }
        } else {
            lappend pins [pin_name_of $load]
        }
    }
    return $pins
}

# Middle of a group's register latencies in ps, nominal at ss: halfway
# between the earliest and the latest, since the window bounds both
proc group_latency {group} {
    global clock_group_pins
    if {![info exists clock_group_pins] || ![dict exists $clock_group_pins $group]} {
        set root [[ord::get_db_block] findInst clock_root_$group]
        dict set clock_group_pins $group [tree_registers [[$root findITerm Y] getNet]]
    }
    set latencies [lmap pin [dict get $clock_group_pins $group] {pin_latency $pin}]
    return [expr {([tcl::mathfunc::min {*}$latencies] + [tcl::mathfunc::max {*}$latencies]) / 2.0}]
}

# The tree builder builds one tree for each group, below a root buffer at the
# group's centre, and one for pclk. The roots hang on clk until the spine and
# the chains are built after it.
proc build_level_trees {} {
    global clock_groups clock_group_pins clock_buffers clock_root_buffer clock_cluster_size \
        clock_cluster_diameter clock_tree_options
    set block [ord::get_db_block]
    set db [ord::get_db]
    set clock_net [[$block findBTerm clk] getNet]

    set boxes [dict create]
    foreach {group kind partitions tap span} $clock_groups {
        dict set boxes $group [group_box $kind $partitions $span]
        dict set members $group {}
    }
    set dbu [$block getDbUnitsPerMicron]
    set outside {}
    foreach load [loads_of $clock_net] {
        lassign [load_position $load] x y
        set home ""
        foreach {group box} $boxes {
            if {[inside $box $x $y]} {
                set home $group
                break
            }
        }
        if {$home eq ""} {
            lappend outside [format "%s at (%.1f, %.1f)" [pin_name_of $load] [expr {double($x) / $dbu}] \
                [expr {double($y) / $dbu}]]
            continue
        }
        dict lappend members $home $load
    }
    if {[llength $outside]} {
        error "[llength $outside] clock loads stand outside every clock group: [join [lrange $outside 0 9] {, }]"
    }

    set clock_group_pins [dict create]
    set root_nets {}
    foreach {group kind partitions tap span} $clock_groups {
        set loads [dict get $members $group]
        if {![llength $loads]} {
            puts "Clock group $group: no registers in this placement"
            continue
        }
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach load $loads {
            lassign [$load getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            foreach register [registers_behind $load] {
                lappend pins [pin_name_of $register]
            }
        }
        dict set clock_group_pins $group $pins
        set root [insert_before $loads $clock_root_buffer clock_root_$group \
            [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
        lappend root_nets [[$root findITerm Y] getNet]
        puts [format "Clock group %s: %d loads, %d registers" $group [llength $loads] [llength $pins]]
    }

    set clock_nets [lmap net $root_nets {$net getName}]
    lappend clock_nets [[[$block findBTerm pclk] getNet] getName]
    clock_tree_synthesis -clk_nets $clock_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
        -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
        -sink_clustering_max_diameter $clock_cluster_diameter {*}$clock_tree_options
}

proc group_taps {} {
    global clock_groups
    set taps [dict create]
    foreach {group kind partitions tap span} $clock_groups {
        dict set taps $group [list $tap]
    }
    return $taps
}

# Mean latency in ps of the group's registers behind clock gates, or of the
# others
proc branch_latency {group gated} {
    set block [ord::get_db_block]
    set root [$block findInst clock_root_$group]
    set sum 0.0
    set count 0
    foreach pin [tree_registers [[$root findITerm Y] getNet]] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set driver [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getFirstOutput]
        if {[string match ICG* [[[$driver getInst] getMaster] getName]] == $gated} {
            set sum [expr {$sum + [pin_latency $pin]}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# The tree builder builds a group's clock gates and its other registers as
# two branches from the root and balances them coarsely: a gate adds a stage
# that a register leaf lacks. The earlier branch gets delay buffers at its
# start while it is early by more than half a buffer, and they are then
# trimmed like a chain.
proc balance_group_branches {group master} {
    set block [ord::get_db_block]
    set root_net [[[$block findInst clock_root_$group] findITerm Y] getNet]
    set branches [dict create]
    foreach load [loads_of $root_net] {
        set output [[$load getInst] findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set kind [expr {[string match *_regs [[$output getNet] getName]] ? 0 : 1}]
        dict set branches $kind $load
    }
    if {[dict size $branches] < 2} {
        return
    }
    set gated [branch_latency $group 1]
    set free [branch_latency $group 0]
    set early [expr {$gated < $free ? 1 : 0}]
    set measure [list branch_lead $group $early]
    set load [dict get $branches $early]
    lassign [[$load getInst] getLocation] x y
    set cells {}
    set lag [{*}$measure]
    set step 30.0
    while {$lag + $step / 2 < 0} {
        set buffer [insert_before [list $load] $master clock_balance_${group}_[llength $cells] $x $y]
        set cells [linsert $cells 0 $buffer]
        set load [$buffer findITerm A]
        estimate_parasitics -placement
        set previous $lag
        set lag [{*}$measure]
        set step [expr {$lag - $previous}]
        if {[llength $cells] > 10} {
            error "the branches of group $group did not balance"
        }
    }
    if {[llength $cells]} {
        set lag [trim_chain $cells 0.0 $measure]
    }
    puts [format "Clock group %s: %d buffers on the %s branch, which now leads by %.1f ps" $group [llength $cells] \
        [expr {$early ? "gated" : "other"}] $lag]
}

# How far the branch that was early now lags the other, in ps
proc branch_lead {group early} {
    set gated [branch_latency $group 1]
    set free [branch_latency $group 0]
    return [expr {$early ? $gated - $free : $free - $gated}]
}

# Cells of a padding or delay chain, from the tap to the end
proc chain_cells {prefix} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${prefix}_(\\d+)\$" [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# A swapped cell's nets lose their estimated parasitics until they are
# estimated again, and would then time as bare pins. Extracted parasitics
# stay with the nets.
set clock_parasitics placement
proc refresh_parasitics {} {
    if {$::clock_parasitics eq "placement"} {
        estimate_parasitics -placement
    }
}

# Swaps the threshold voltage of a chain's cells, one cell at a time, until
# the measured latency is within half a step of the target. LVT, RVT and
# SLVT cells of one size share their footprint and pins, so nothing moves.
proc trim_chain {cells target measure {tolerance 3.0}} {
    set db [ord::get_db]
    set latency [{*}$measure]
    set slower {SL L L R}
    set faster {R L L SL}
    for {set round 0} {$round < 4 * [llength $cells]} {incr round} {
        if {abs($latency - $target) <= $tolerance} break
        set order [expr {$latency < $target ? $slower : $faster}]
        set swapped 0
        foreach inst $cells {
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name all stem vt]} continue
            if {![dict exists $order $vt]} continue
            set next [dict get $order $vt]
            $inst swapMaster [$db findMaster $stem$next]
            refresh_parasitics
            set trial [{*}$measure]
            if {abs($trial - $target) < abs($latency - $target)} {
                set latency $trial
                set swapped 1
                break
            }
            $inst swapMaster [$db findMaster $name]
            refresh_parasitics
        }
        if {!$swapped} break
    }
    return $latency
}

# Grows a chain of buffers ahead of the given load pin until the measured
# latency is within half a cell's delay of the target, and returns its cells.
# Stopping short keeps the chain's trim range on both sides of the target.
# Until a cell has been measured, a cell is taken as one BUFx4 stage at SS
# (25 ps), so that a pin already within half a stage gets no cell.
proc grow_chain {load prefix master x y target measure {spread {}}} {
    set cells {}
    set latency [{*}$measure]
    set step 25.0
    while {$latency + $step / 2 < $target} {
        set buffer [insert_before [list $load] $master ${prefix}_[llength $cells] $x $y]
        set cells [linsert $cells 0 $buffer]
        set load [$buffer findITerm A]
        if {$spread ne ""} {
            {*}$spread $cells
        }
        estimate_parasitics -placement
        set previous $latency
        set latency [{*}$measure]
        set step [expr {$latency - $previous}]
        if {[llength $cells] > 40} {
            error "$prefix did not reach $target ps"
        }
    }
    return $cells
}

# Spreads a chain's cells evenly along the path from x0 y0 east or west
# first and then north or south to x1 y1
proc spread_chain_to {x0 y0 x1 y1 cells} {
    set count [llength $cells]
    set run_x [expr {abs($x1 - $x0)}]
    set run_y [expr {abs($y1 - $y0)}]
    set step 0
    foreach inst $cells {
        incr step
        set along [expr {double($step) / ($count + 1) * ($run_x + $run_y)}]
        if {$along <= $run_x} {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run_x)}]
        }
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
    }
}

# A pin's padding chain, walked back from the pin, and the spine station
# ahead of it where that station drives nothing else
proc pin_trim_cells {inst_name} {
    set block [ord::get_db_block]
    set cells {}
    set net [[[$block findInst $inst_name] findITerm clk] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match clock_pad_* [$inst getName]]} {
            set cells [linsert $cells 0 $inst]
        } elseif {[string match clock_station_* [$inst getName]] && [llength [loads_of $net]] == 1} {
            set cells [linsert $cells 0 $inst]
            break
        } else {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return $cells
}

proc pin_measure {pin_name} {
    return [list pin_latency $pin_name]
}

proc pin_target {pin_name} {
    global clock_pin_targets clock_partition_window
    if {[dict exists $clock_pin_targets $pin_name]} {
        return [dict get $clock_pin_targets $pin_name]
    }
    return [expr {([lindex $clock_partition_window 0] + [lindex $clock_partition_window 1]) / 2.0}]
}

# Earliest latency in ps of the registers behind a clock net
proc earliest_behind {net} {
    return [tcl::mathfunc::min {*}[lmap pin [tree_registers $net] {pin_latency $pin}]]
}

# Clock gates and register clock pins that end a clock tree
proc tree_ends {net} {
    set ends {}
    foreach load [loads_of $net] {
        set inst [$load getInst]
        if {[string match clkload* [$inst getName]]} continue
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend ends {*}[tree_ends $output]
            }
        } else {
            lappend ends $load
        }
    }
    return $ends
}

proc end_latency {iterm} {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [earliest_behind [[$inst findITerm GCLK] getNet]]
    }
    return [pin_latency [pin_name_of $iterm]]
}

# The tree builder balances a group's ends coarsely: in route-8 one leaf of
# south_east's pipe registers landed 46 ps before the group's latest, so
# that the group's middle stood in the window while that leaf missed it and
# set the flat skew. The ends of a net that land more than the given spread
# before the group's latest register get a delay chain of their own, grown
# in whole cells until they are inside the spread and then trimmed to just
# inside it. A cell adds 15 to 25 ps, so no padded end passes the latest.
proc pad_early_ends {group spread master} {
    set block [ord::get_db_block]
    set root_net [[[$block findInst clock_root_$group] findITerm Y] getNet]
    set latest [tcl::mathfunc::max {*}[lmap pin [tree_registers $root_net] {pin_latency $pin}]]
    set floor [expr {$latest - $spread}]
    set early [dict create]
    foreach end [tree_ends $root_net] {
        if {[end_latency $end] < $floor} {
            dict lappend early [[$end getNet] getName] $end
        }
    }
    set padded 0
    foreach prefix [lmap inst [$block getInsts] {
        regexp -inline "^clock_leaf_${group}_(\\d+)_0\$" [$inst getName]
    }] {
        if {[llength $prefix]} {
            set padded [expr {max($padded, [lindex $prefix 1] + 1)}]
        }
    }
    set first $padded
    dict for {net_name ends} $early {
        lassign [[[lindex $ends 0] getInst] getLocation] x y
        set loads $ends
        set cells {}
        set below ""
        set latency [tcl::mathfunc::min {*}[lmap end $ends {end_latency $end}]]
        while {$latency < $floor + 1.5} {
            set buffer [insert_before $loads $master clock_leaf_${group}_${padded}_[llength $cells] $x $y]
            if {$below eq ""} {
                set below [[$buffer findITerm Y] getNet]
            }
            set cells [linsert $cells 0 $buffer]
            set loads [list [$buffer findITerm A]]
            estimate_parasitics -placement
            set latency [earliest_behind $below]
            if {[llength $cells] > 4} {
                error "the ends on $net_name in group $group did not reach $floor ps"
            }
        }
        set latency [trim_chain $cells [expr {$floor + 3.0}] [list earliest_behind $below]]
        puts [format "Clock group %s: %d ends on %s padded with %d cells, earliest now %.1f ps, latest %.1f" \
            $group [llength $ends] $net_name [llength $cells] $latency $latest]
        incr padded
    }
    return [expr {$padded - $first}]
}

# Each padded end's cells, from its tap, and the clock net below them
proc leaf_pads {group} {
    set pads [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^clock_leaf_${group}_(\\d+)_(\\d+)\$" [$inst getName] -> leaf index]} {
            dict lappend pads $leaf [list $index $inst]
        }
    }
    set result {}
    dict for {leaf entries} $pads {
        set cells [lmap entry [lsort -integer -decreasing -index 0 $entries] {lindex $entry 1}]
        lappend result $cells [[[lindex $cells end] findITerm Y] getNet]
    }
    return $result
}

# Spine, padding chains and group chains, each grown until it lands
proc land_level_trees {} {
    global partition_clocks clock_groups clock_trunk_buffer clock_chain_buffer clock_register_window \
        clock_pin_tolerance
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bands [free_bands]
    set clock_net [[$block findBTerm clk] getNet]
    set group_target [expr {([lindex $clock_register_window 0] + [lindex $clock_register_window 1]) / 2.0}]

    # Partition pins, and the spine's x at their mean
    set pins [dict create]
    set sum_x 0
    foreach pin_name $partition_clocks {
        lassign [split $pin_name /] inst_name mterm
        set iterm [[$block findInst $inst_name] findITerm $mterm]
        lassign [$iterm getAvgXY] found x y
        dict set pins $pin_name [list $iterm $x [band_index $bands $y]]
        incr sum_x $x
    }
    set spine_x [expr {$sum_x / [dict size $pins]}]
    set last [tcl::mathfunc::max {*}[lmap {name entry} $pins {lindex $entry 2}]]

    # Each group's two branches balanced while its root still hangs on clk
    foreach {group kind partitions tap span} $clock_groups {
        if {[$block findInst clock_root_$group] ne "NULL"} {
            balance_group_branches $group $clock_chain_buffer
        }
    }

    # One station in each band from the port's to the last pin's; the group
    # roots leave clk for their chains below
    set group_roots {}
    foreach {group kind partitions tap span} $clock_groups {
        set root [$block findInst clock_root_$group]
        if {$root eq "NULL"} continue
        set input [$root findITerm A]
        $input disconnect
        lappend group_roots $group $input
    }
    # The spine's wires cross the partitions on M7 beside the distribution
    # bus. In route-6 two bus nets ran on the tracks next to the spine over
    # the manager, whose 26 fF of coupling made that hop 21 ps slower than
    # its estimate and the north lanes' pins late. Triple spacing on M7
    # keeps the next track on each side free.
    create_ndr -name clock_spine -spacing {M7:3S}
    set stations {}
    set net $clock_net
    for {set index 0} {$index <= $last} {incr index} {
        lassign [lindex $bands $index] bottom top
        set station [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trunk_buffer] clock_station_$index]
        [$station findITerm A] connect $net
        set net [odb::dbNet_create $block clock_station_${index}_out]
        $net setSigType CLOCK
        [$station findITerm Y] connect $net
        $station setLocation $spine_x [expr {($bottom + $top) / 2}]
        $station setPlacementStatus PLACED
        assign_ndr -ndr clock_spine -net [$net getName]
        lappend stations $net
    }

    # Padding chain from each pin's station, in the pin's channel
    foreach {pin_name entry} $pins {
        lassign $entry iterm x index
        lassign [lindex $bands $index] bottom top
        $iterm connect [lindex $stations $index]
        estimate_parasitics -placement
        set inst_name [lindex [split $pin_name /] 0]
        set cells [grow_chain $iterm clock_pad_$inst_name $clock_chain_buffer $x [expr {($bottom + $top) / 2}] \
            [pin_target $pin_name] [pin_measure $pin_name]]
        set latency [trim_chain [pin_trim_cells $inst_name] [pin_target $pin_name] [pin_measure $pin_name] $clock_pin_tolerance]
        puts [format "Clock pin %s: station %d, %d padding buffers, %.1f ps" $pin_name $index [llength $cells] $latency]
    }

    # Chain from each group's tap, laid along the channel and then into the
    # group's band, to its root
    foreach {group input} $group_roots {
        set tap [lindex [dict get [group_taps] $group] 0]
        lassign [split $tap /] tap_inst tap_mterm
        set tap_iterm [[$block findInst $tap_inst] findITerm $tap_mterm]
        $input connect [$tap_iterm getNet]
        estimate_parasitics -placement
        lassign [$tap_iterm getAvgXY] found x0 y0
        lassign [lindex $bands [band_index $bands $y0]] bottom top
        set y0 [expr {($bottom + $top) / 2}]
        lassign [[$input getInst] getLocation] x1 y1
        set cells [grow_chain $input clock_chain_$group $clock_chain_buffer $x0 $y0 $group_target \
            [list group_latency $group] [list spread_chain_to $x0 $y0 $x1 $y1]]
        set count [llength $cells]
        estimate_parasitics -placement
        set latency [trim_chain $cells $group_target [list group_latency $group]]
        puts [format "Clock group %s: tap %s, %d delay buffers, middle %.1f ps" $group $tap $count $latency]
    }

    # Early ends padded, and each chain trimmed again with them, twice, since
    # the trim moves the whole group
    set spread [expr {[lindex $clock_register_window 1] - [lindex $clock_register_window 0] - 4.0}]
    foreach {group input} $group_roots {
        for {set pass 0} {$pass < 2} {incr pass} {
            if {![pad_early_ends $group $spread $clock_chain_buffer]} break
            set latency [trim_chain [chain_cells clock_chain_$group] $group_target [list group_latency $group]]
            puts [format "Clock group %s: middle %.1f ps with its padded ends" $group $latency]
        }
    }

    # The group chains load the pin nets, so the pins are trimmed again
    foreach {pin_name entry} $pins {
        set inst_name [lindex [split $pin_name /] 0]
        set latency [trim_chain [pin_trim_cells $inst_name] [pin_target $pin_name] [pin_measure $pin_name] $clock_pin_tolerance]
        puts [format "Clock pin %s: %.1f ps after the group chains" $pin_name $latency]
    }
    report_level_clocks landed
    keep_input_port_nets
}

# The repairs after the tree come next. The hold repair puts its delay at
# the first driver on a failing path whose failing loads have the setup
# slack for it. An input port's net has one load, its port buffer, so a
# delay there reaches every register behind the port: in route-7 a 104 ps
# cell on m_res_tready's net, put there for two out-stage registers at FF,
# made the 47 data and keep registers miss setup by 96 ps at SS. With the
# port nets kept as they are, the repair goes on to the nets behind the
# port buffer, where it can delay only the loads that fail hold. The marks
# stay in the database for the repairs on the global and the extracted
# routes. Clock ports are left out, and so are the scan enable and test
# mode, which every sign-off mode holds constant: the flow leaves them free
# only so that the repairs buffer them, and the setup repair, which does not
# ask whether a net is kept, stopped on the scan enable's port net in a
# trial (ODB-0373).
proc keep_input_port_nets {} {
    global scan_enable_port
    set free_ports [list $scan_enable_port test_mode]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend free_ports [get_full_name $source]
        }
    }
    set kept {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $free_ports} continue
        $net setDoNotTouch 1
        lappend kept [$bterm getName]
    }
    puts "Input port nets kept from repair: [llength $kept]"
}

# After routing: each pin and then each group trimmed on extracted parasitics
proc trim_level_clocks {} {
    global partition_cells clock_groups clock_register_window clock_pin_tolerance
    set partition_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $partition_cells} {
            lappend partition_clocks [$inst getName]/clk
        }
    }
    set group_target [expr {([lindex $clock_register_window 0] + [lindex $clock_register_window 1]) / 2.0}]
    set spread [expr {[lindex $clock_register_window 1] - [lindex $clock_register_window 0] - 4.0}]
    foreach pin_name $partition_clocks {
        set inst_name [lindex [split $pin_name /] 0]
        set before [pin_latency $pin_name]
        set after [trim_chain [pin_trim_cells $inst_name] [pin_target $pin_name] [pin_measure $pin_name] $clock_pin_tolerance]
        puts [format "Clock trim %s: %.1f ps, now %.1f ps" $pin_name $before $after]
    }
    foreach {group kind partitions tap span} $clock_groups {
        if {[[ord::get_db_block] findInst clock_root_$group] eq "NULL"} continue
        set before [group_latency $group]
        set after [trim_chain [chain_cells clock_chain_$group] $group_target [list group_latency $group]]
        puts [format "Clock trim group %s: middle %.1f ps, now %.1f ps" $group $before $after]
        set root_net [[[[ord::get_db_block] findInst clock_root_$group] findITerm Y] getNet]
        set latest [tcl::mathfunc::max {*}[lmap pin [tree_registers $root_net] {pin_latency $pin}]]
        set floor [expr {max([lindex $clock_register_window 0], $latest - $spread)}]
        foreach {cells net} [leaf_pads $group] {
            set before [earliest_behind $net]
            set after [trim_chain $cells [expr {$floor + 3.0}] [list earliest_behind $net]]
            puts [format "Clock trim padded ends %s: earliest %.1f ps, now %.1f ps" [[lindex $cells 0] getName] $before $after]
        }
    }
}

# Each partition pin's latency and each group's earliest and latest register
proc report_level_clocks {label} {
    global partition_cells clock_groups
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $partition_cells} {
            puts [format "Clock %s: %s/clk at %.1f ps" $label [$inst getName] [pin_latency [$inst getName]/clk]]
        }
    }
    foreach {group kind partitions tap span} $clock_groups {
        set root [$block findInst clock_root_$group]
        if {$root eq "NULL"} continue
        set latencies [lmap pin [tree_registers [[$root findITerm Y] getNet]] {pin_latency $pin}]
        puts [format "Clock %s: group %s, %d registers, %.1f to %.1f ps" $label $group [llength $latencies] \
            [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
    }
}

