# Clock window helpers for the tree stage: latencies at the slow corner, and
# buffers that delay a tree's root or its early branches

# Mean latency in ps over the registers and SRAMs of a clock, nominal at ss
proc mean_register_latency {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means ss]} {
        error "no propagated latency for $clock at ss"
    }
    return [expr {[dict get $means ss] * 1e12}]
}

# Latency in ps of the clock's rising edge at one pin, nominal at ss: the
# latest arrival, which is the slow corner's, less the 5% late derate. A
# partition's clock pin may carry no clock arrival of its own, so the pin's
# driver stands in for it, a short wire away.
proc pin_latency {pin_name} {
    sta::worst_slack_cmd max
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin_name] vertices] 0] rise max]
    if {$path eq "NULL"} {
        lassign [split $pin_name /] inst_name mterm
        set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $mterm]
        set driver [[$iterm getNet] getFirstOutput]
        set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$driver_pin vertices] 0] rise max]
    }
    if {$path eq "NULL"} {
        error "no clock arrival at $pin_name"
    }
    return [expr {[$path arrival] / 1.05 * 1e12}]
}

# Puts one buffer, placed at x y (dbu), between the net of the given load
# pins and those pins
proc insert_before {iterms master_name name x y} {
    set block [ord::get_db_block]
    set net [[lindex $iterms 0] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set out_net [odb::dbNet_create $block ${name}_out]
    $out_net setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Latency in ps, nominal at ss, from the block's clock pin to the mean of its
# registers and SRAMs. It counts from the earliest load on the pin's net, as
# the flat timing does, because the SDC's driving cell stands in for the
# top's padding chain and its delay into the pin's net is the top's share.
proc pin_to_registers {clock} {
    set block [ord::get_db_block]
    set mean [mean_register_latency $clock]
    set earliest ""
    foreach iterm [loads_of [[$block findBTerm $clock] getNet]] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $found $clock ss]} continue
        set latency [expr {[dict get $found $clock ss] * 1e12}]
        if {$earliest eq "" || $latency < $earliest} {
            set earliest $latency
        }
    }
    if {$earliest eq ""} {
        error "no clock arrival behind the pin $clock"
    }
    return [expr {$mean - $earliest}]
}

# Puts an entry buffer between the block's clock pin and the tree's roots,
# at their centre, before the tree is balanced, so that the landing counts
# from one cell as the flat timing does. Driven from the pin directly, the
# manager's two roots saw its clock 6.7 ps apart, 89 um along the pin's net.
proc pin_entry {net_name master} {
    set loads [loads_of [[ord::get_db_block] findNet $net_name]]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    insert_before $loads $master clock_delay_0 [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
}

# Swaps the entry buffer to the master that lands the mean register latency
# after the pin nearest the window's middle, and grows a chain of delay
# buffers behind it while the mean is still short by more than half a cell.
# All are LVT, so that the routed trim can move each cell either way. The
# latency counts from the entry buffer's input, as the flat timing counts
# from the first cells behind a partition's pin.
proc delay_root {net_name window entry_masters master} {
    lassign $window low high
    set target [expr {($low + $high) / 2.0}]
    set db [ord::get_db]
    set entry [[ord::get_db_block] findInst clock_delay_0]
    lassign [$entry getLocation] x y
    set best ""
    foreach entry_master $entry_masters {
        $entry swapMaster [$db findMaster $entry_master]
        estimate_parasitics -placement
        set latency [pin_to_registers $net_name]
        if {$best eq "" || abs($latency - $target) < abs([lindex $best 1] - $target)} {
            set best [list $entry_master $latency]
        }
    }
    lassign $best entry_master latency
    $entry swapMaster [$db findMaster $entry_master]
    estimate_parasitics -placement

    set step 25.0
    set added 1
    while {$latency + $step / 2.0 < $target} {
        insert_before [loads_of [[$entry findITerm Y] getNet]] $master clock_delay_$added $x $y
        incr added
        estimate_parasitics -placement
        set previous $latency
        set latency [pin_to_registers $net_name]
        set step [expr {$latency - $previous}]
        if {$added > 20} {
            error "root delay did not reach $target ps"
        }
    }
    puts [format "Clock root: entry buffer %s and %d delay buffers, mean register latency %.1f ps after the pin, window %s" \
        $entry_master [expr {$added - 1}] $latency $window]
    if {$latency < $low || $latency > $high} {
        puts "Warning: mean register latency $latency ps is outside the window"
    }
}

# Cuts loads, each {iterm x y}, in two across the longer side of their box
# until no group spans more than reach um or holds more than most loads (0:
# any number). The cut goes through the widest gap in the middle half, so
# that two clumps of a bank with empty rows between them land in different
# groups rather than in one.
proc reach_groups {loads reach {most 0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set span_x [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set span_y [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set count [llength $loads]
    if {$count < 2 || (max($span_x, $span_y) <= $reach && ($most == 0 || $count <= $most))} {
        return [list $loads]
    }
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set cut [expr {$count / 2}]
    set widest -1
    for {set index [expr {max(1, $count / 4)}]} {$index <= max(1, 3 * $count / 4)} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    return [concat [reach_groups [lrange $sorted 0 [expr {$cut - 1}]] $reach $most] \
        [reach_groups [lrange $sorted $cut end] $reach $most]]
}

# A clock gate whose registers spread further than reach um, or that drives
# more than most registers (0: any number), is copied, one copy for each
# group of reach_groups, placed at the centre of its group, so that no gated
# branch has to cross the partition and set the latency of every other branch
proc split_clock_gates {reach {most 0}} {
    set block [ord::get_db_block]
    set copies 0
    foreach gate [$block getInsts] {
        set master [$gate getMaster]
        if {![string match ICG* [$master getName]]} continue
        set gated [[$gate findITerm GCLK] getNet]
        set loads {}
        foreach iterm [loads_of $gated] {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
        if {[llength $loads] < 2} continue
        set groups [reach_groups $loads $reach $most]
        if {[llength $groups] < 2} continue
        set part 0
        foreach group $groups {
            set centre_x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
            set centre_y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
            if {$part == 0} {
                $gate setLocation $centre_x $centre_y
                incr part
                continue
            }
            set name [$gate getName]_part$part
            set copy [odb::dbInst_create $block $master $name]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_gclk]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $net
            }
            $copy setLocation $centre_x $centre_y
            $copy setPlacementStatus PLACED
            incr part
            incr copies
        }
    }
    puts "Clock gates: $copies copies for gated registers spread over $reach um"
}

# True when a clock net lies behind a clock gate
proc behind_gate {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    error "no root above [$net getName]"
}

# The tree builder can cluster a few spare flops onto a leaf of their own.
# Such a leaf is a branch that clocks nothing in use, and the spare flops
# must sit on leaves that clock working flops, so each moves to the free
# leaf whose buffer is nearest, and the emptied branch goes. Chosen by the
# nearest working flop, a spare pair in route-5's manager hung 65 um from its
# leaf buffer and saw 75.5 ps of clock slew at TT.
proc spares_onto_working_leaves {} {
    set block [ord::get_db_block]
    set working {}
    set spares {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        if {[string match spare_* [$inst getName]]} {
            lappend spares $inst
        } else {
            lappend working $inst
        }
    }
    set leaves [dict create]
    set free {}
    foreach inst $working {
        set net [[$inst findITerm CLK] getNet]
        if {[dict exists $leaves $net]} continue
        dict set leaves $net [behind_gate $net]
        if {[dict get $leaves $net]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend free [list $net $x $y]
            }
        }
    }
    set moved 0
    set emptied {}
    foreach inst $spares {
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        if {[dict exists $leaves $net]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best 1e18
        set target ""
        foreach entry $free {
            lassign $entry leaf leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set target $leaf
            }
        }
        if {$target eq ""} {
            error "no free clock leaf for [$inst getName]"
        }
        $clock_pin disconnect
        $clock_pin connect $target
        lappend emptied $net
        incr moved
    }

    # Buffers left with no load go, up the tree
    set removed 0
    set queue [lsort -unique $emptied]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[llength [$net getBTerms]]} continue
        set loads [loads_of $net]
        # The tree's dummy loads go with their branch
        if {[llength [lsearch -all -inline -not -glob [lmap load $loads {[$load getInst] getName}] clkload*]]} continue
        foreach load $loads {
            odb::dbInst_destroy [$load getInst]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend queue $input
        }
    }
    puts "Spare flops: $moved moved onto working leaves, $removed empty tree buffers removed"
}

# The tree builder can leave a branch buffer at its branch point, far from
# the registers that it drives directly, and their clock slew then misses the
# limit. Such a buffer moves to the centre of its registers, which puts the
# long wire before it, where it drives a single pin. The tree builder's
# dummy loads (clkload) on the branch go with the buffer, since left behind
# they would keep the long wire.
proc centre_branch_buffers {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set registers {}
        set dummies {}
        set others 0
        foreach iterm [loads_of [$output getNet]] {
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[string match clkload* [$load getName]]} {
                lappend dummies $load
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend registers $iterm
            } else {
                incr others
            }
        }
        if {$others || ![llength $registers]} continue
        set sum_x 0
        set sum_y 0
        foreach iterm $registers {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre_x [expr {$sum_x / [llength $registers]}]
        set centre_y [expr {$sum_y / [llength $registers]}]
        lassign [$output getAvgXY] found x y
        if {abs($x - $centre_x) + abs($y - $centre_y) <= $reach * $dbu} continue
        $inst setLocation $centre_x $centre_y
        foreach dummy $dummies {
            $dummy setLocation $centre_x $centre_y
        }
        incr moved
    }
    puts "Clock tree: $moved branch buffers moved to their registers"
}

# The tree builder can hang a register on a branch net beside the leaf
# buffers, two buffer levels ahead of its neighbours. Each such register
# moves to the leaf below that branch whose buffer is nearest.
proc strays_onto_leaves {} {
    set block [ord::get_db_block]
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set registers {}
        set leaves {}
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match clkload* [$inst getName]]} continue
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend registers $iterm
                continue
            }
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set sinks [loads_of [$output getNet]]
            if {![llength $sinks]} continue
            set leaf 1
            foreach sink $sinks {
                set sink_master [[$sink getInst] getMaster]
                if {![string match clkload* [[$sink getInst] getName]] &&
                    (![$sink_master isSequential] || [string match ICG* [$sink_master getName]])} {
                    set leaf 0
                }
            }
            if {$leaf} {
                lassign [$output getAvgXY] found x y
                lappend leaves [list [$output getNet] $x $y]
            }
        }
        if {![llength $registers] || ![llength $leaves]} continue
        foreach iterm $registers {
            lassign [$iterm getAvgXY] found x y
            set best 1e18
            foreach entry $leaves {
                lassign $entry leaf leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set target $leaf
                }
            }
            $iterm disconnect
            $iterm connect $target
            incr moved
        }
    }
    puts "Clock tree: $moved registers moved from branch nets onto leaves"
}

# A leaf whose clock pins see more than this slew in ps at ss, on placement
# parasitics, is split by splitting_slow_leaves; 0 leaves every leaf whole.
# A level sets it in its own settings.
if {![info exists clock_leaf_slew_limit]} {
    set clock_leaf_slew_limit 0
}

# Worst slew in ps at ss, rising or falling, over the clock pins on a net
# other than the tree's own buffers, and those pins' iterms
proc leaf_slew_ss {net} {
    # Reading a vertex's slew does not bring the delays up to date
    sta::find_delays
    set scene [sta::find_scene ss]
    set worst 0.0
    set pins {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]]} continue
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return {}
        }
        lappend pins $iterm
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        foreach vertex [$pin vertices] {
            foreach rf {rise fall} {
                set slew [$vertex slew_scenes_string $rf [list $scene] max false 4]
                if {![string is double -strict $slew]} {
                    error "no slew at ss for [get_full_name $pin]: $slew"
                }
                set worst [expr {max($worst, $slew)}]
            }
        }
    }
    return [list $worst $pins]
}

# The tree builder's clusters can stretch well past their diameter, and the
# spare flops that join the working leaves afterwards stretch them further,
# until a leaf's far pins see more clock slew than the specification's 60 ps
# at tt. A leaf buffer whose clock pins see more than the level's limit at
# ss is split into
# reach_groups of its pins, each group but the first on a copy of the
# buffer, driven from the same net and placed at the group's centre. A group
# of spare flops alone joins the group of working pins whose centre is
# nearest, so that every spare stays on a leaf that clocks working flops.
# The tree's later balancing evens out the copies' latency.
proc split_slow_leaves {limit reach} {
    if {$limit <= 0} {
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set slow {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        set found [leaf_slew_ss [$output getNet]]
        if {![llength $found]} continue
        lassign $found slew pins
        if {$slew > $limit && [llength $pins] > 1} {
            lappend slow [list $inst $slew $pins]
        }
    }
    set copies 0
    foreach entry $slow {
        lassign $entry buffer slew pins
        set loads {}
        foreach iterm $pins {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y [string match spare_* [[$iterm getInst] getName]]]
        }
        set working {}
        set spare_groups {}
        foreach group [reach_groups $loads $reach] {
            set centre [list [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}] \
                [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]]
            if {[llength [lsearch -all -index 3 $group 0]]} {
                lappend working [list $group $centre]
            } else {
                lappend spare_groups [list $group $centre]
            }
        }
        if {![llength $working]} continue
        foreach spare_group $spare_groups {
            lassign $spare_group group centre
            set best 1e18
            set nearest 0
            set index 0
            foreach entry $working {
                lassign [lindex $entry 1] x y
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $index
                }
                incr index
            }
            lset working $nearest 0 [concat [lindex $working $nearest 0] $group]
        }
        if {[llength $working] < 2} {
            puts [format "Clock leaf %s: %.1f ps at ss, but its pins make one group" [$buffer getName] $slew]
            continue
        }
        set input [[$buffer findITerm A] getNet]
        set part 0
        foreach entry $working {
            set group [lindex $entry 0]
            set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
            if {$part == 0} {
                $buffer setLocation $x $y
                incr part
                continue
            }
            set name [$buffer getName]_part$part
            set copy [odb::dbInst_create $block [$buffer getMaster] $name]
            set net [odb::dbNet_create $block ${name}_out]
            $net setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm Y] connect $net
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $net
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr part
            incr copies
        }
        puts [format "Clock leaf %s: %.1f ps at ss over %d pins, split in %d" [$buffer getName] $slew [llength $pins] $part]
    }
    estimate_parasitics -placement
    set worst 0.0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        set found [leaf_slew_ss [$output getNet]]
        if {[llength $found]} {
            set worst [expr {max($worst, [lindex $found 0])}]
        }
    }
    puts [format "Clock leaves: %d over %.1f ps at ss, %d copies added, now at most %.1f ps" \
        [llength $slow] $limit $copies $worst]
}

# Latency in ps, nominal at a corner (ss by default), of every register and
# SRAM clock pin of a clock, by the pin's instance name
proc sink_latencies {clock {corner ss}} {
    global sram_masters sram_clock_pin
    lassign [::clock_arrival::measure $clock] name pins means
    set latencies [dict create]
    dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} {
            dict set latencies [[sta::sta_to_db_inst [$pin instance]] getName] [expr {[dict get $corners $corner] * 1e12}]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} continue
        set pin [get_pins [$inst getName]/$sram_clock_pin]
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $found $name $corner]} {
            dict set latencies [$inst getName] [expr {[dict get $found $name $corner] * 1e12}]
        }
    }
    return $latencies
}

# Earliest and latest register and SRAM clock pin of clk at ss and ff, and
# the mean after the pin
proc report_level_clocks {label} {
    foreach corner {ss ff} {
        set values [dict values [sink_latencies clk $corner]]
        if {![llength $values]} continue
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts [format "Clock %s: %d pins at %s, %.1f to %.1f ps, spread %.1f" $label [llength $values] $corner \
            $low $high [expr {$high - $low}]]
    }
    puts [format "Clock %s: mean %.1f ps after the pin at ss" $label [pin_to_registers clk]]
}

# Tree cells below a net: buffers and clock gates, whose outputs carry the
# clock on, and the tree builder's dummy loads, which carry nothing
proc tree_children {net} {
    set children {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]]} continue
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            set output [$inst findITerm Y]
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend children [list $inst [$output getNet]]
        }
    }
    return $children
}

# How far ahead of the target the leaves below a net are, in ps, each leaf
# by the mean over its sinks: {latest earliest}, the latest leaf's lead
# first, both empty where no sink is timed. The leads of every tree cell's
# subtree go into leads by the cell's name.
proc subtree_lead {net target latencies leads_name} {
    upvar $leads_name leads
    set sum 0.0
    set count 0
    foreach iterm [loads_of $net] {
        set name [[$iterm getInst] getName]
        if {[dict exists $latencies $name]} {
            set sum [expr {$sum + [dict get $latencies $name]}]
            incr count
        }
    }
    set lead [expr {$count ? $target - $sum / $count : ""}]
    set range [list $lead $lead]
    foreach child [tree_children $net] {
        lassign $child inst output
        set below [subtree_lead $output $target $latencies leads]
        dict set leads [$inst getName] $below
        lassign $range latest earliest
        lassign $below child_latest child_earliest
        if {$child_latest eq ""} continue
        if {$latest eq "" || $child_latest < $latest} {
            set latest $child_latest
        }
        if {$earliest eq "" || $child_earliest > $earliest} {
            set earliest $child_earliest
        }
        set range [list $latest $earliest]
    }
    return $range
}

# Puts delay buffers in front of each tree buffer whose whole subtree is
# early, by the subtree's smallest lead less what buffers above it already
# add, so that a gated or ungated branch that is early throughout is delayed
# once near its root rather than at every leaf. A buffer goes in only where
# its measured delay fits within the lead and half the tolerance, so that
# the passes approach the target from below. Clock gates get no buffer in
# front, which would move their enable check.
proc delay_subtrees {net added tolerance delays leads_name chains_name} {
    upvar $leads_name leads $chains_name chains
    foreach child [tree_children $net] {
        lassign $child inst output
        set lead [lindex [dict get $leads [$inst getName]] 0]
        set extra 0.0
        if {$lead ne "" && [$inst findITerm A] ne "NULL"} {
            set need [expr {$lead - $added}]
            while {$need > $tolerance} {
                set best ""
                foreach entry $delays {
                    if {[lindex $entry 1] <= $need + $tolerance / 2.0} {
                        set best $entry
                    }
                }
                if {$best eq ""} break
                set load [$inst findITerm A]
                if {[dict exists $chains [$inst getName]]} {
                    set load [[[ord::get_db_block] findInst [lindex [dict get $chains [$inst getName]] 0]] findITerm A]
                }
                lassign [$inst getLocation] x y
                set name clock_balance_[incr ::clock_balance_count]
                insert_before [list $load] [lindex $best 0] $name $x $y
                dict set chains [$inst getName] [linsert [expr {[dict exists $chains [$inst getName]] ? [dict get $chains [$inst getName]] : {}}] 0 $name]
                set need [expr {$need - [lindex $best 1]}]
                set extra [expr {$extra + [lindex $best 1]}]
            }
        }
        delay_subtrees $output [expr {$added + $extra}] $tolerance $delays leads chains
    }
}

# Takes out a buffer that sits between two nets of the tree
proc remove_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [loads_of $output] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# Branches of the tree end early or late by whole gate levels and by the
# tree builder's own estimate of each gated branch, which is off by up to
# 80 ps once the gates are split. Every subtree ahead of the target (the
# latency that the given share of the registers exceeds) by more than
# tolerance ps is delayed, with LVT buffers whose delay is first measured
# in place in front of one leaf buffer. A buffer's delay depends on its
# input slew, which is largest near the root, so the work is done in a few
# passes, each measured, and a pass's last buffer in front of a subtree that
# then ends late goes again.
proc balance_tree {clock share tolerance masters passes} {
    set block [ord::get_db_block]
    set latencies [sink_latencies $clock]
    set sorted [lsort -real [dict values $latencies]]
    set target [lindex $sorted [expr {int((1.0 - $share) * ([llength $sorted] - 1))}]]

    # Delay of each master in front of one leaf buffer
    set probe ""
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || [$inst findITerm A] eq "NULL"} continue
        set names [lmap iterm [loads_of [[$inst findITerm Y] getNet]] {[$iterm getInst] getName}]
        if {[llength $names] > 1 && [dict exists $latencies [lindex $names 0]]} {
            set probe $inst
            break
        }
    }
    if {$probe eq ""} {
        error "no clock leaf buffer to measure delay buffers on"
    }
    set sinks [lmap iterm [loads_of [[$probe findITerm Y] getNet]] {[$iterm getInst] getName}]
    set sinks [lsearch -all -inline -not -glob $sinks clkload*]
    set before [tcl::mathop::+ {*}[lmap name $sinks {dict get $latencies $name}]]
    lassign [$probe getLocation] x y
    set buffer [insert_before [list [$probe findITerm A]] [lindex $masters 0] clock_balance_probe $x $y]
    set delays {}
    foreach master $masters {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set trial [sink_latencies $clock]
        set after [tcl::mathop::+ {*}[lmap name $sinks {dict get $trial $name}]]
        lappend delays [list $master [expr {($after - $before) / [llength $sinks]}]]
    }
    remove_buffer $buffer
    set delays [lsort -real -index 1 $delays]
    puts "Clock balance: target [format %.1f $target] ps, delay buffers [join [lmap entry $delays {format {%s %.1f} {*}$entry}] {, }]"

    set root [$block findNet $clock]
    set chains [dict create]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics -placement
        set latencies [sink_latencies $clock]
        set leads [dict create]
        subtree_lead $root $target $latencies leads
        set earlier $leads
        set before $chains
        delay_subtrees $root 0.0 $tolerance $delays leads chains

        # New buffers stand on top of the ones they feed, and legalizing
        # them later would move them by up to 15 um and undo the balance,
        # so each pass is measured legalized
        detailed_placement
        estimate_parasitics -placement

        # Overshoot: where a chain's newest buffer leaves its subtree late by
        # more than the tolerance, it becomes the slowest smaller buffer that
        # ends within half the tolerance, or goes if that brings the subtree
        # nearer the target. Each buffer is judged by what it added in place,
        # legalized, which can be twice the probe's figure. Judged by the
        # probe, the same buffers went in and out again in every pass and
        # left their subtrees early by up to 27 ps.
        set latencies [sink_latencies $clock]
        set leads [dict create]
        subtree_lead $root $target $latencies leads
        set removed 0
        set resized 0
        dict for {name chain} $chains {
            set lead [lindex [dict get $leads $name] 0]
            set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
            if {$lead eq "" || [llength $chain] == [llength $old]} continue
            if {$lead >= -$tolerance} continue
            set newest [$block findInst [lindex $chain 0]]
            set probed [lindex [lsearch -inline -index 0 $delays [[$newest getMaster] getName]] 1]
            set delay $probed
            set previous [lindex [dict get $earlier $name] 0]
            if {$previous ne ""} {
                set delay [expr {max($probed, ($previous - $lead) / ([llength $chain] - [llength $old]))}]
            }
            set smaller ""
            foreach entry $delays {
                set expected [expr {[lindex $entry 1] * $delay / $probed}]
                if {[lindex $entry 1] < $probed && $lead + $delay - $expected >= -$tolerance / 2.0} {
                    set smaller [lindex $entry 0]
                }
            }
            if {$smaller ne ""} {
                $newest swapMaster [[ord::get_db] findMaster $smaller]
                incr resized
                continue
            }
            if {$lead >= -$delay / 2.0} continue
            remove_buffer $newest
            if {[llength $chain] > 1} {
                dict set chains $name [lrange $chain 1 end]
            } else {
                dict unset chains $name
            }
            incr removed
        }
        estimate_parasitics -placement
        set count [llength [concat {*}[dict values $chains]]]
        set values [dict values [sink_latencies $clock]]
        puts [format "Clock balance pass %d: %d delay buffers, %d made smaller and %d taken out again, sinks %.1f to %.1f ps" \
            $pass $count $resized $removed [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    estimate_parasitics -placement
    puts [format "Clock balance: mean register latency %.1f ps" [mean_register_latency $clock]]
}

# Rising arrival at a pin in ps, nominal: ss from the latest arrival, ff from
# the earliest, each less its 5% derate
proc pin_arrivals {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    sta::worst_slack_cmd max
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    sta::worst_slack_cmd min
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} {
        error "no clock arrival at $pin_name"
    }
    return [list [expr {[$late arrival] / 1.05 * 1e12}] [expr {[$early arrival] / 0.95 * 1e12}]]
}

# Earliest and latest of two spans {ss_early ss_late ff_early ff_late}
proc widen {span other} {
    if {$span eq ""} {
        return $other
    }
    if {$other eq ""} {
        return $span
    }
    lassign $span ss_early ss_late ff_early ff_late
    lassign $other other_ss_early other_ss_late other_ff_early other_ff_late
    return [list [expr {min($ss_early, $other_ss_early)}] [expr {max($ss_late, $other_ss_late)}] \
        [expr {min($ff_early, $other_ff_early)}] [expr {max($ff_late, $other_ff_late)}]]
}

# Span of the sinks below a net at ss and ff, and that of every tree cell's
# subtree in spans by the cell's name; empty where no sink is timed
proc subtree_spans {net ss ff spans_name} {
    upvar $spans_name spans
    set span {}
    foreach iterm [loads_of $net] {
        set name [[$iterm getInst] getName]
        if {[dict exists $ss $name] && [dict exists $ff $name]} {
            set ss_latency [dict get $ss $name]
            set ff_latency [dict get $ff $name]
            set span [widen $span [list $ss_latency $ss_latency $ff_latency $ff_latency]]
        }
    }
    foreach child [tree_children $net] {
        lassign $child inst output
        set below [subtree_spans $output $ss $ff spans]
        dict set spans [$inst getName] $below
        set span [widen $span $below]
    }
    return $span
}

# Delay of each threshold flavour against LVT at ss and ff, from one BUFx4
# stage. A swap's change is taken as the cell's own delay times the ratio.
set clock_trim_ratios {R {1.306 1.161} L {1.0 1.0} SL {0.851 0.937}}

# A swap to a slower threshold weakens the cell's drive too, so it is taken
# only where the clock pins on the cell's output keep their slew at tt within
# this figure in ps, below the specification's 60 ps at the clock pins, with
# room for the ECO's rerouted neighbours. The trim session loads tt for it.
set clock_trim_slew_limit 55.0

# Worst slew in ps at tt, rising or falling, over the register, clock gate
# and SRAM clock pins on a net; the tree's own buffers are left out
proc load_slew_tt {net} {
    # Reading a vertex's slew does not bring the delays up to date
    sta::find_delays
    set scene [sta::find_scene tt]
    if {$scene eq "NULL" || $scene eq ""} {
        error "the clock trim needs the tt corner for its slew limit"
    }
    set worst 0.0
    foreach iterm [loads_of $net] {
        if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        foreach vertex [$pin vertices] {
            foreach rf {rise fall} {
                set slew [$vertex slew_scenes_string $rf [list $scene] max false 4]
                if {![string is double -strict $slew]} {
                    error "no slew at tt for [get_full_name $pin]: $slew"
                }
                set worst [expr {max($worst, $slew)}]
            }
        }
    }
    return $worst
}

# Swaps a cell to another master, and back again if the swap is to a slower
# threshold and leaves a load of its output over the trim's slew limit.
# Returns 1 where the swap stands.
proc swap_within_slew {inst master slower} {
    global clock_trim_slew_limit clock_trim_slew_held
    set db [ord::get_db]
    set before [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster $master]
    if {!$slower} {
        return 1
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return 1
    }
    set slew [load_slew_tt [$output getNet]]
    if {$slew <= $clock_trim_slew_limit} {
        return 1
    }
    $inst swapMaster [$db findMaster $before]
    incr clock_trim_slew_held
    puts [format "Clock trim: %s kept %s, since %s would give %.1f ps of slew at tt" \
        [$inst getName] $before $master $slew]
    return 0
}
set clock_trim_slew_held 0

# Swaps the threshold voltage of the tree's buffers, from the root down,
# where a buffer's whole subtree is early or late at ss by more than the
# tolerance, so that a shift is made once at the highest buffer that can
# carry it. A swap is taken only where its expected change keeps the
# subtree within half the tolerance of the target at ss and within the ff
# tolerance at ff, so that trimming ss never pushes ff out. Clock gates are
# left alone, since their enable checks hang on them.
proc trim_subtrees {net shift targets tolerances spans_name} {
    upvar $spans_name spans
    global clock_trim_ratios
    lassign $targets target_ss target_ff
    lassign $tolerances tolerance_ss tolerance_ff
    lassign $shift shift_ss shift_ff
    set swapped 0
    foreach child [tree_children $net] {
        lassign $child inst output
        set extra_ss 0.0
        set extra_ff 0.0
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $spans $name] && [dict get $spans $name] ne ""
            && [regexp {^(BUF.*_ASAP7_75t_)(SL|L|R)$} $master all stem vt]} {
            lassign [dict get $spans $name] ss_early ss_late ff_early ff_late
            set ss_early [expr {$ss_early + $shift_ss}]
            set ss_late [expr {$ss_late + $shift_ss}]
            set ff_early [expr {$ff_early + $shift_ff}]
            set ff_late [expr {$ff_late + $shift_ff}]
            set next ""
            if {$ss_late < $target_ss - $tolerance_ss && $vt ne "R"} {
                set next [dict get {SL L L R} $vt]
            } elseif {$ss_early > $target_ss + $tolerance_ss && $vt ne "SL"} {
                set next [dict get {R L L SL} $vt]
            }
            if {$next ne ""} {
                lassign [pin_arrivals $name/A] in_ss in_ff
                lassign [pin_arrivals $name/Y] out_ss out_ff
                lassign [dict get $clock_trim_ratios $vt] now_ss now_ff
                lassign [dict get $clock_trim_ratios $next] then_ss then_ff
                set change_ss [expr {($out_ss - $in_ss) * ($then_ss / $now_ss - 1.0)}]
                set change_ff [expr {($out_ff - $in_ff) * ($then_ff / $now_ff - 1.0)}]
                if {$change_ss > 0} {
                    set fits [expr {$ss_late + $change_ss <= $target_ss + $tolerance_ss / 2.0
                        && $ff_late + $change_ff <= $target_ff + $tolerance_ff}]
                } else {
                    set fits [expr {$ss_early + $change_ss >= $target_ss - $tolerance_ss / 2.0
                        && $ff_early + $change_ff >= $target_ff - $tolerance_ff}]
                }
                if {$fits && [swap_within_slew $inst $stem$next [expr {$change_ss > 0}]]} {
                    set extra_ss $change_ss
                    set extra_ff $change_ff
                    incr swapped
                }
            }
        }
        incr swapped [trim_subtrees $output [list [expr {$shift_ss + $extra_ss}] [expr {$shift_ff + $extra_ff}]] \
            $targets $tolerances spans]
    }
    return $swapped
}

# Median of a list of numbers
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Routed trim of a partition's tree on extracted parasitics: subtrees are
# pulled to the median sink at ss in a few measured passes, and then the
# root chain's cells are swapped until the mean after the pin is nearest
# the window's middle. The swaps move no cell and change no wire.
proc trim_level_clocks {} {
    global clock_register_window clock_trim_tolerance clock_trim_passes
    set root [[[ord::get_db_block] findBTerm clk] getNet]
    report_level_clocks routed
    for {set pass 1} {$pass <= $clock_trim_passes} {incr pass} {
        set ss [sink_latencies clk ss]
        set ff [sink_latencies clk ff]
        set targets [list [median [dict values $ss]] [median [dict values $ff]]]
        set spans [dict create]
        subtree_spans $root $ss $ff spans
        set swapped [trim_subtrees $root {0.0 0.0} $targets $clock_trim_tolerance spans]
        set ss [dict values [sink_latencies clk ss]]
        set ff [dict values [sink_latencies clk ff]]
        puts [format "Clock trim pass %d: target %.1f ps at ss, %.1f at ff, %d buffers swapped, now %.1f to %.1f ps at ss, %.1f to %.1f at ff" \
            $pass {*}$targets $swapped [tcl::mathfunc::min {*}$ss] [tcl::mathfunc::max {*}$ss] \
            [tcl::mathfunc::min {*}$ff] [tcl::mathfunc::max {*}$ff]]
        if {!$swapped} break
    }

    # The root chain carries every sink, so it lands the mean
    set target [expr {([lindex $clock_register_window 0] + [lindex $clock_register_window 1]) / 2.0}]
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_delay_* [$inst getName]]} {
            lappend cells $inst
        }
    }
    set latency [pin_to_registers clk]
    set before $latency
    set db [ord::get_db]
    for {set round 0} {$round < 2 * [llength $cells]} {incr round} {
        if {abs($latency - $target) <= [lindex $clock_trim_tolerance 0]} break
        set order [expr {$latency < $target ? {SL L L R} : {R L L SL}}]
        set swapped 0
        foreach inst $cells {
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name all stem vt] || ![dict exists $order $vt]} continue
            if {![swap_within_slew $inst $stem[dict get $order $vt] [expr {$latency < $target}]]} continue
            set trial [pin_to_registers clk]
            if {abs($trial - $target) < abs($latency - $target)} {
                set latency $trial
                set swapped 1
                break
            }
            $inst swapMaster [$db findMaster $name]
        }
        if {!$swapped} break
    }
    puts [format "Clock trim root: %d chain cells, mean %.1f ps after the pin, now %.1f ps, target %.1f" \
        [llength $cells] $before $latency $target]
    puts "Clock trim: $::clock_trim_slew_held swaps to a slower threshold left out for their slew at tt"
}
