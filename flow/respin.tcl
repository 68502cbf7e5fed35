# Second stepping of the match lane: early exit and NOT LIKE as a metal-only
# change on the routed lane, built from its spare cells. Run three times:
# the edit step writes the edited database with its access points, the
# route step routes it, and the timing step times the final database
# (RESPIN_STEP edit, route or timing).
source flow/load.tcl
set ::clock_tree_built 1
set base_odb $::env(RESPIN_BASE)
set base_spef $::env(RESPIN_BASE_SPEF)
set out_dir $::env(RESPIN_DIR)
set changes [expr {[info exists ::env(RESPIN_CHANGES)] ? $::env(RESPIN_CHANGES) : {early_exit not_like}}]
set step $::env(RESPIN_STEP)
if {$step ni {edit route timing}} {
    error "RESPIN_STEP must be edit, route or timing, not '$step'"
}
set max_spares 30
# A branch that keeps this much setup slack takes a new pin without help.
# Two pins and 3 um of wire cost the net of info_head[1] 15 ps in route-14.
set tap_slack 50
# Pins at which an earlier route of this respin stopped on DRT-1231, or
# where it left a new M1 pad outside the pin, as flow/respin.mk collects them
set reroute_pins {}
if {[file exists $out_dir/reroute_pins.txt]} {
    set file [open $out_dir/reroute_pins.txt]
    foreach line [split [read $file] "\n"] {
        set line [string trim $line]
        if {$line eq ""} continue
        set slash [string last / $line]
        lappend reroute_pins [list [string range $line 0 [expr {$slash - 1}]] [string range $line [expr {$slash + 1}] end]]
    }
    close $file
}
file mkdir $out_dir/reports

proc note {text} {
    puts $text
    puts $::change_log $text
    flush $::change_log
}

# Netlist queries

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    return [expr {[$master findMTerm CLK] ne "NULL"}]
}

proc is_buffer {inst} {
    regexp {^(BUF|HB\d)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^INV} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_net {inst} {
    set iterm [output_iterm $inst]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc input_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [location $inst] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]
}

proc microns {point} {
    format "(%.2f, %.2f)" [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]
}

# The one register whose name, less escapes, matches the pattern
proc register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [plain_name $inst]] && [is_register $inst]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "register $pattern: [llength $found] matches"
    }
    return [lindex $found 0]
}

# Registers that a net reaches through logic. The walk stops with ok 0 at
# the first register or output port outside the allowed list.
proc reaches {net allowed} {
    set seen [dict create]
    set found [dict create]
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                return [list 0 {}]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                if {[$inst getName] ni $allowed} {
                    return [list 0 {}]
                }
                dict set found [$inst getName] 1
                continue
            }
            set out [output_net $inst]
            if {$out ne "NULL"} {
                lappend stack $out
            }
        }
    }
    list 1 [dict keys $found]
}

# Loads of a net past buffers and inverters, each with the inversion on its way
proc end_loads {net inverted} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_register $inst] && ([is_buffer $inst] || [is_inverter $inst])} {
            set out [output_net $inst]
            if {$out ne "NULL"} {
                lappend loads {*}[end_loads $out [expr {$inverted ^ [is_inverter $inst]}]]
            }
            continue
        }
        lappend loads [list $iterm $inverted]
    }
    return $loads
}

# The input to tie in place of a load. Where the load is the only one of a
# buffer or inverter, that cell's input is tied instead, so that no net is
# left with a driver and no load. Such a net loses its wire, and with it an
# M1 pad that no other net can carry.
proc exclusive_input {iterm value} {
    while {1} {
        set net [$iterm getNet]
        set source [driver $net]
        if {$source eq "NULL" || [is_register $source] || [$source isDoNotTouch]} break
        if {![is_buffer $source] && ![is_inverter $source]} break
        if {[llength [$net getBTerms]]} break
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                incr loads
            }
        }
        if {$loads != 1} break
        set iterm [lindex [input_iterms $source] 0]
        set value [expr {$value ^ [is_inverter $source]}]
    }
    list $iterm $value
}

# M1 under the signal wires: the pad of every via down to M1, keyed by its
# box, with the instance and pin it lands on
proc m1_boxes {} {
    set boxes [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set pins [lmap iterm [$net getITerms] {list $iterm [$iterm getBBox]}]
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set x 0
        set y 0
        while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
                continue
            }
            if {$op == $::odb::dbWireDecoder_TECH_VIA} {
                set via_boxes [[$decoder getTechVia] getBoxes]
            } elseif {$op == $::odb::dbWireDecoder_VIA} {
                set via_boxes [[$decoder getVia] getBoxes]
            } else {
                continue
            }
            foreach box $via_boxes {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "M1"} continue
                set key [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                set pin ""
                foreach entry $pins {
                    lassign $entry iterm bbox
                    if {[$bbox xMin] <= $x && $x <= [$bbox xMax] && [$bbox yMin] <= $y && $y <= [$bbox yMax]} {
                        set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
                        break
                    }
                }
                dict set boxes $key $pin
            }
        }
    }
    return $boxes
}

proc find_iterm {pin} {
    if {$pin eq ""} {
        return NULL
    }
    lassign $pin inst_name pin_name
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        return NULL
    }
    $inst findITerm $pin_name
}

proc tie_driver {net} {
    set inst [driver $net]
    expr {$inst ne "NULL" && [string match TIELO* [[$inst getMaster] getName]]}
}

proc touch {net} {
    dict set ::touched [$net getId] $net
}

# Setup timing of the edit

proc load_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_path {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Worst setup slack through a pin in ps, Inf where no constrained path runs
proc pin_slack {pin} {
    set found [get_pins -quiet $pin]
    if {$found eq ""} {
        return Inf
    }
    expr {min([get_property $found slack_max_rise], [get_property $found slack_max_fall])}
}

proc net_slack {net} {
    set worst Inf
    foreach iterm [load_iterms $net] {
        set worst [expr {min($worst, [pin_slack [pin_path $iterm]])}]
    }
    return $worst
}

# Placement estimates for nets whose pins changed, since their extracted
# parasitics are gone
proc estimate_nets {nets} {
    foreach net $nets {
        if {[driver $net] eq "NULL" || [llength [load_iterms $net]] == 0} continue
        est::estimate_parasitic_net [get_nets [$net getName]]
    }
    sta::delays_invalid
}

# Existing nets are noted before the edit first changes them: the slack of
# each load pin on the extracted parasitics and its offset from the slack
# on the estimate, which was up to 9 ps off either way on route-14's lane.
# The check after each change adds the offset back to the estimate.
proc watch {nets} {
    set fresh {}
    foreach net $nets {
        if {$net eq "NULL" || [string match respin_* [$net getName]]} continue
        if {[dict exists $::watched [$net getId]]} continue
        dict set ::watched [$net getId] [plain_name $net]
        lappend fresh $net
    }
    set before {}
    set timed {}
    foreach net $fresh {
        foreach iterm [load_iterms $net] {
            set pin [pin_path $iterm]
            set slack [pin_slack $pin]
            if {$slack != Inf} {
                lappend before $pin [plain_name $net] $slack
                lappend timed $net
            }
        }
    }
    if {[llength $timed] == 0} return
    estimate_nets [lsort -unique $timed]
    foreach {pin name slack} $before {
        dict set ::slack_watch $pin [list $::change_now $name $slack [expr {$slack - [pin_slack $pin]}]]
    }
}

# After a change, every pin noted above must keep a slack of at least zero,
# or what it had where that was less, and every new net's paths must meet.
# All changes so far are checked, and this change's nets are logged.
proc check_slack {change} {
    estimate_nets [dict values $::touched]
    set worst [dict create]
    dict for {pin entry} $::slack_watch {
        lassign $entry owner name before offset
        set after [expr {[pin_slack $pin] + $offset}]
        dict set ::slack_watch $pin [list $owner $name $before $offset $after]
        if {![dict exists $worst $name] || $after < [lindex [dict get $worst $name] 2]} {
            dict set worst $name [list $owner $before $after $pin]
        }
    }
    set failed 0
    dict for {name entry} $worst {
        lassign $entry owner before after pin
        if {$after == Inf} continue
        set short [expr {$after < min($before, 0.0)}]
        if {$owner eq $change || $short} {
            note [format "%s: existing paths on %s: %.1f ps before, %.1f ps after (%s)%s" \
                $change $name $before $after $pin [expr {$short ? ", short" : ""}]]
        }
        incr failed $short
    }
    foreach net [dict values $::touched] {
        if {![string match respin_* [$net getName]]} continue
        set slack [net_slack $net]
        if {$slack == Inf || ($slack >= 0 && ![string match respin_${change}_* [$net getName]])} continue
        note [format "%s: new net %s: %.1f ps" $change [plain_name $net] $slack]
        incr failed [expr {$slack < 0}]
    }
    if {$failed} {
        error "$change: $failed nets miss setup after the change"
    }
}

# Nearest free spare of a type to a point, taken for a change
proc take_spare {change type point label} {
    set best NULL
    set best_distance 0
    foreach inst $::free_spares {
        if {![string match ${type}_* [[$inst getMaster] getName]]} continue
        if {[dict exists $::taken [$inst getName]]} continue
        lassign [location $inst] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "$change: no free spare $type left"
    }
    dict set ::taken [$best getName] $change
    dict lappend ::spares_of $change [$best getName]
    note [format "%s: spare %s (%s) at %s for %s, %.1f um from its loads" $change [$best getName] \
        [[$best getMaster] getName] [microns [location $best]] $label [expr {$best_distance / double($::dbu)}]]
    return $best
}

# Spare cells and their ties are marked dont_touch, which odb enforces on
# every connection, so the marks are lifted for the edit and put back
proc move_pin {change iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    watch [list $old $net]
    set pin "[plain_name $inst]/[[$iterm getMTerm] getName]"
    set from [expr {$old eq "NULL" ? "open" : [plain_name $old]}]
    set marked [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old ne "NULL"} {
        lappend marked $old [$old isDoNotTouch]
    }
    foreach {object mark} $marked {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    foreach {object mark} [lreverse $marked] {
        $mark setDoNotTouch $object
    }
    touch $net
    lappend ::pins_changed $pin
    dict set ::cells_changed $change [$inst getName] $inst
    note "$change: net [plain_name $net]: $pin from $from"
}

proc new_net {change label} {
    set net [odb::dbNet_create $::block respin_${change}_$label]
    if {$net eq "NULL"} {
        error "$change: net respin_${change}_$label exists"
    }
    return $net
}

# Builds one gate from a spare: connections is a list of pin and net, the
# output last. The spare is the one nearest to the cells that drive the
# existing nets it joins, or to the anchor where it joins only new nets.
# Where one of those nets is short of tap_slack, the spare goes next to its
# driver instead, so that the wire it adds to that net stays short.
proc spare_gate {change type label connections anchor} {
    set cells {}
    set tightest ""
    foreach {pin net} $connections {
        set source [driver $net]
        if {$source eq "NULL" || [$source isDoNotTouch] || [string match respin_* [$net getName]]} continue
        lappend cells $source
        set slack [net_slack $net]
        if {$slack < $::tap_slack && ($tightest eq "" || $slack < [lindex $tightest 1])} {
            set tightest [list $source $slack]
        }
    }
    watch [dict values $connections]
    if {$tightest ne ""} {
        set point [location [lindex $tightest 0]]
    } else {
        set point [expr {[llength $cells] ? [centre $cells] : $anchor}]
    }
    set inst [take_spare $change $type $point $label]
    foreach {pin net} $connections {
        move_pin $change [$inst findITerm $pin] $net
    }
    return $inst
}

# Nets that carry a register's value: its output and the outputs of the
# buffers and inverters behind it, each with its polarity (1 for Q inverted)
proc branches {inst} {
    set out [output_iterm $inst]
    set found {}
    set stack [list [list [$out getNet] [expr {[[$out getMTerm] getName] eq "QN"}]]]
    while {[llength $stack]} {
        lassign [lindex $stack end] net inverted
        set stack [lrange $stack 0 end-1]
        lappend found [list $net $inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[is_register $cell] || [$cell isDoNotTouch]} continue
            if {![is_buffer $cell] && ![is_inverter $cell]} continue
            set next [output_net $cell]
            if {$next ne "NULL"} {
                lappend stack [list $next [expr {$inverted ^ [is_inverter $cell]}]]
            }
        }
    }
    return $found
}

# A register's value or its complement. Every branch of the register's
# output carries it, and the one with the most setup slack takes the new
# load, fewer loads breaking a tie. A branch of the right polarity is taken
# as it is where it keeps tap_slack; otherwise the best branch of either
# polarity is taken, with a spare inverter where its polarity is the other.
proc value_of {change inst inverted} {
    set ranked {}
    foreach branch [branches $inst] {
        lassign $branch net polarity
        set slack [net_slack $net]
        set rounded [expr {$slack == Inf ? 1000000000 : round($slack)}]
        lappend ranked [list $net $polarity $rounded [llength [load_iterms $net]] $slack]
    }
    set ranked [lsort -integer -decreasing -index 2 [lsort -integer -index 3 $ranked]]
    set direct [lsearch -inline -index 1 $ranked $inverted]
    if {$direct ne "" && [lindex $direct 4] >= $::tap_slack} {
        set chosen $direct
    } else {
        set chosen [lindex $ranked 0]
    }
    lassign $chosen source polarity - loads slack
    set value "[plain_name $inst] [expr {$inverted ? "inverted" : "true"}]"
    note [format "%s: %s from net %s (%s of %d branches, %.1f ps, %d loads)" $change $value \
        [plain_name $source] [expr {$polarity == $inverted ? "taken as it is" : "inverted"}] \
        [llength $ranked] $slack $loads]
    if {$polarity == $inverted} {
        return $source
    }
    set net [new_net $change [regsub -all {[^A-Za-z0-9]+} [plain_name $inst] _][expr {$inverted ? "_n" : ""}]]
    spare_gate $change INVx1 $value [list A $source Y $net] {}
    return $net
}

# Ties of the nearest spare group
proc nearest_tie {point} {
    set best NULL
    foreach tie $::spare_ties {
        lassign [location $tie] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $tie
            set best_distance $distance
        }
    }
    return $best
}

# Early exit. The done term compares the limit register (n - wb - REMAIN)
# with C - (REMAIN - X), the registered bound of a floating head. With X =
# REMAIN for every head the bound is C, so each gate of the done term that
# reads the bound register reads the constant C instead. The bound register
# and its copy in the chain head stay as they are and drive nothing else.
proc early_exit {} {
    set change early_exit
    set offsets 32
    set bound_registers {}
    set bits {}
    foreach inst [$::block getInsts] {
        if {[regexp {^current_bound\[(\d+)\]\$} [plain_name $inst] -> bit] && [is_register $inst]} {
            lappend bound_registers [$inst getName]
            dict set bits $bit $inst
        }
    }
    if {[dict size $bits] != 10} {
        error "$change: [dict size $bits] bound registers, expected 10"
    }

    # Done-term loads of each bit: neither a register nor the bound's own hold path
    set loads {}
    set hold_paths 0
    dict for {bit inst} $bits {
        set out [output_iterm $inst]
        set inverted [expr {[[$out getMTerm] getName] eq "QN"}]
        foreach load [end_loads [$out getNet] $inverted] {
            lassign $load iterm inverted
            set cell [$iterm getInst]
            if {[is_register $cell]} continue
            lassign [reaches [output_net $cell] $bound_registers] ok
            if {$ok} {
                incr hold_paths
                continue
            }
            lassign [exclusive_input $iterm [expr {(($offsets >> $bit) & 1) ^ $inverted}]] iterm value
            lappend loads [list $bit $iterm $value]
        }
    }
    if {[llength $loads] == 0 || $hold_paths == 0} {
        error "$change: done term not found ([llength $loads] loads, $hold_paths hold paths)"
    }

    watch [lmap load $loads {[lindex $load 1] getNet}]
    set cells [lmap load $loads {[lindex $load 1] getInst}]
    set point [centre $cells]
    set tie [nearest_tie $point]
    set low [output_net $tie]
    dict set ::taken [$tie getName] $change
    dict lappend ::spares_of $change [$tie getName]
    note "$change: spare [$tie getName] ([[$tie getMaster] getName]) at [microns [location $tie]] for the bound's zeros"
    set high ""
    foreach load $loads {
        lassign $load bit iterm value
        if {$value && $high eq ""} {
            set high [new_net $change bound_one]
            set inverter [take_spare $change INVx1 $point "the bound's ones"]
            move_pin $change [$inverter findITerm A] $low
            move_pin $change [$inverter findITerm Y] $high
        }
        move_pin $change $iterm [expr {$value ? $high : $low}]
    }
}

# NOT LIKE. The match bit of a decided row becomes (hit ^ NOT) & valid, with
# valid = !null & !parity. The decided match bit of the base, hit & valid,
# takes an XOR with NOT & valid, where valid comes from the row state:
# active | !null of the next row (info[head].null), and no parity error.
proc not_like {} {
    set change not_like
    set row_bits 87
    set not_register [register [format {^first_segment\[%d\]\$} [expr {64 + 25}]]]
    set parity [register {^parity_error\$}]
    set active [register {^u_sequencer\.active\$}]
    set heads [lmap index {0 1} {register [format {^u_sequencer\.u_fetch\.info_head\[%d\]\$} $index]}]
    set nulls [lmap index {0 1 2 3} {
        register [format {^u_sequencer\.u_fetch\.info\[%d\]\$} [expr {$row_bits * $index + 86}]]
    }]
    set capture [lmap pattern {{^u_results\.stage_match\$} {^res_match\$} {^stat_match\$}} {register $pattern}]
    set capture_names [lmap inst $capture {$inst getName}]

    # Decided match bit: the net nearest to the match counter that reaches
    # the staged, output and counted match bits and nothing else, taken back
    # to the root of its buffer tree
    set decided NULL
    set queue [list [[[lindex $capture 2] findITerm D] getNet]]
    set seen [dict create]
    for {set step 0} {$step < 200 && [llength $queue] && $decided eq "NULL"} {incr step} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        lassign [reaches $net $capture_names] ok found
        if {$ok && [llength $found] == 3} {
            set decided $net
            break
        }
        set source [driver $net]
        if {$source eq "NULL" || [is_register $source]} continue
        foreach iterm [input_iterms $source] {
            lappend queue [$iterm getNet]
        }
    }
    if {$decided eq "NULL"} {
        error "$change: decided match bit not found"
    }
    while {1} {
        set source [driver $decided]
        if {$source eq "NULL" || ![is_buffer $source]} break
        set up [[lindex [input_iterms $source] 0] getNet]
        lassign [reaches $up $capture_names] ok found
        if {!$ok || [llength $found] != 3} break
        set decided $up
    }
    note "$change: decided match bit on net [plain_name $decided], driven by [plain_name [driver $decided]]"

    set anchor [centre [concat $heads $nulls]]
    set head0 [value_of $change [lindex $heads 0] 0]
    set head0_n [value_of $change [lindex $heads 0] 1]
    set head1 [value_of $change [lindex $heads 1] 0]
    set head1_n [value_of $change [lindex $heads 1] 1]
    set null_n [lmap inst $nulls {value_of $change $inst 1}]
    set active_n [value_of $change $active 1]
    set invert [value_of $change $not_register 0]
    set parity_n [value_of $change $parity 1]

    # Null bit of the next row, info[head].null
    set low_pair [new_net $change null_low]
    set high_pair [new_net $change null_high]
    set next_null_n [new_net $change next_null_n]
    set next_null [new_net $change next_null]
    spare_gate $change AOI22xp5 "null of rows 0 and 1" \
        [list A1 $head0_n A2 [lindex $null_n 0] B1 $head0 B2 [lindex $null_n 1] Y $low_pair] $anchor
    spare_gate $change AOI22xp5 "null of rows 2 and 3" \
        [list A1 $head0_n A2 [lindex $null_n 2] B1 $head0 B2 [lindex $null_n 3] Y $high_pair] $anchor
    spare_gate $change AOI22xp5 "null of the next row, inverted" \
        [list A1 $head1_n A2 $low_pair B1 $head1 B2 $high_pair Y $next_null_n] $anchor
    spare_gate $change INVx1 "null of the next row" [list A $next_null_n Y $next_null] $anchor

    # Inversion: NOT & !parity & (active | !null), then the XOR on the decided bit
    set kept_n [new_net $change kept_n]
    set flip [new_net $change flip]
    set decided_new [new_net $change match]
    set decided_loads [lmap iterm [$decided getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    set anchor [centre [list [driver $decided]]]
    spare_gate $change NAND2xp5 "NOT without a parity error, inverted" [list A $invert B $parity_n Y $kept_n] $anchor
    spare_gate $change AOI21xp5 "inversion of a valid row" \
        [list A1 $active_n A2 $next_null B $kept_n Y $flip] $anchor
    set xor [take_spare $change XOR2xp5 [centre [concat [list [driver $decided]] \
        [lmap iterm $decided_loads {$iterm getInst}]]] "the decided match bit"]
    foreach iterm $decided_loads {
        move_pin $change $iterm $decided_new
    }
    move_pin $change [$xor findITerm A] $decided
    move_pin $change [$xor findITerm B] $flip
    move_pin $change [$xor findITerm Y] $decided_new
}

# Pads inside the pins. VIA12's M1 pad is 18 by 22 nm, and the router puts
# vias at the ends of pins and on M1 tracks at their edges, where the pad
# adds M1 past the drawn pin (the kit's LEF pins equal their drawn M1). For
# the route only, each cell on a rerouted net takes a copy of its master in
# which the pins on those nets are half a pad shorter at both ends. The
# router finds its access points on the copies, and each point that still
# lies off the centre line of a pin is moved onto it. Other cells keep their
# access, since forcing every via inside its pin stopped on DRT-1231 at
# untouched pins. The router keeps the access points of the session that
# found them, so the edited points are routed in a session of their own.
proc via_pad {} {
    set tech [$::block getTech]
    set ::m1_layer [$tech findLayer M1]
    foreach box [[$tech findVia VIA12] getBoxes] {
        if {[$box getTechLayer] eq $::m1_layer} {
            set ::pad_x [expr {[$box getDX] / 2}]
            set ::pad_y [expr {[$box getDY] / 2}]
        }
    }
}

proc cut_pins {master pins name} {
    set copy [odb::dbMaster_create [$master getLib] $name]
    $copy setType [$master getType]
    $copy setWidth [$master getWidth]
    $copy setHeight [$master getHeight]
    $copy setSite [$master getSite]
    foreach mterm [$master getMTerms] {
        set term [odb::dbMTerm_create $copy [$mterm getName] [$mterm getIoType] [$mterm getSigType]]
        set cut [expr {[$mterm getName] in $pins}]
        foreach mpin [$mterm getMPins] {
            set boxes {}
            foreach box [$mpin getGeometry] {
                set rect [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {$cut && [$box getTechLayer] eq $::m1_layer} {
                    if {[$box getDY] <= 2 * $::pad_y || [$box getDX] < 2 * $::pad_x} continue
                    lset rect 2 [expr {[$box yMin] + $::pad_y}]
                    lset rect 4 [expr {[$box yMax] - $::pad_y}]
                }
                lappend boxes $rect
            }
            if {[llength $boxes] == 0} {
                error "[$master getName]/[$mterm getName]: no pin shape holds a whole pad"
            }
            set pin [odb::dbMPin_create $term]
            foreach rect $boxes {
                odb::dbBox_create $pin {*}$rect
            }
        }
    }
    foreach box [$master getObstructions] {
        odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $copy setFrozen
    as_kit_cell $copy $master
    return $copy
}

# Timing sees a copy as the kit's cell
proc as_kit_cell {copy master} {
    $copy staSetCell [$master staCell]
    foreach mterm [$master getMTerms] {
        [$copy findMTerm [$mterm getName]] staSetPort [$mterm staPort]
    }
}

proc swap_master {inst master} {
    set mark [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster $master]} {
        error "[plain_name $inst]: swap to [$master getName] refused"
    }
    $inst setDoNotTouch $mark
}

# What is left of a list of boxes once one box is taken away
proc box_minus {boxes cut} {
    lassign $cut cx1 cy1 cx2 cy2
    set left {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$cx2 <= $x1 || $x2 <= $cx1 || $cy2 <= $y1 || $y2 <= $cy1} {
            lappend left $box
            continue
        }
        if {$y1 < $cy1} {
            lappend left [list $x1 $y1 $x2 $cy1]
        }
        if {$cy2 < $y2} {
            lappend left [list $x1 $cy2 $x2 $y2]
        }
        set low [expr {max($y1, $cy1)}]
        set high [expr {min($y2, $cy2)}]
        if {$x1 < $cx1} {
            lappend left [list $x1 $low $cx1 $high]
        }
        if {$cx2 < $x2} {
            lappend left [list $cx2 $low $x2 $high]
        }
    }
    return $left
}

# Pin shapes on M1 in the master's own coordinates
proc pin_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] eq $::m1_layer} {
                lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

# A new pad must lie inside the M1 of its pin
proc pad_in_pin {iterm key} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    set right [$box xMax]
    set top [$box yMax]
    set pad [list $key]
    foreach shape [pin_shapes [$iterm getMTerm]] {
        lassign $shape x1 y1 x2 y2
        switch [$inst getOrient] {
            R0 {set cut [list [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}]]}
            MX {set cut [list [expr {$left + $x1}] [expr {$top - $y2}] [expr {$left + $x2}] [expr {$top - $y1}]]}
            MY {set cut [list [expr {$right - $x2}] [expr {$bottom + $y1}] [expr {$right - $x1}] [expr {$bottom + $y2}]]}
            R180 {set cut [list [expr {$right - $x2}] [expr {$top - $y2}] [expr {$right - $x1}] [expr {$top - $y1}]]}
            default {error "[plain_name $inst]: orientation [$inst getOrient]"}
        }
        set pad [box_minus $pad $cut]
    }
    expr {[llength $pad] == 0}
}

if {$step eq "edit"} {
    open_checkpoint $base_odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set change_log [open $out_dir/edit_changes.txt w]

    # Extracted parasitics of the base for the choice of taps and the slack
    # check. The estimate of a single net needs the estimator set up by a
    # whole estimate, whose figures the SPEF then replaces.
    estimate_parasitics -placement
    read_spef $base_spef
    set watched [dict create]
    set slack_watch [dict create]
    report_worst_slack -max

    # Base placement, to prove afterwards that no instance was added, moved or resized
    set base_cells [dict create]
    foreach inst [$block getInsts] {
        dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    # Kept for restoring M1 after routing
    set m1_base [m1_boxes]

    # Spare inventory. A free spare gate is kept from repair and has every input
    # on a group's tie and its output open.
    set free_spares {}
    set spare_ties {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        if {[string match TIELO* $master]} {
            lappend spare_ties $inst
            continue
        }
        if {[output_net $inst] ne "NULL"} continue
        set tied 1
        foreach iterm [input_iterms $inst] {
            if {[$iterm getNet] eq "NULL" || ![tie_driver [$iterm getNet]]} {
                set tied 0
            }
        }
        if {$tied} {
            lappend free_spares $inst
        }
    }
    note "Spare gates free in the base: [llength $free_spares], group ties: [llength $spare_ties]"

    set taken [dict create]
    set touched [dict create]
    set pins_changed {}
    set cells_changed [dict create]

    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
    global_route -start_incremental

    set spares_of [dict create]
    foreach change $changes {
        note "Change $change"
        set change_now $change
        $change
        check_slack $change
        set used [llength [dict get $spares_of $change]]
        note "$change: $used spare cells"
        if {$used > $max_spares} {
            error "$change uses $used spare cells, more than $max_spares"
        }
    }

    # Untouched nets that are routed again as well. An earlier detailed route
    # stopped on DRT-1231 at these pins, although each has an access point in
    # the database (on route-4's lane at the scan enable of
    # u_segments.slot[3].value[27]), or put a new pad outside one of them. A
    # net routed from scratch takes its access points afresh, and its cells
    # take shortened pins.
    foreach pin $reroute_pins {
        set iterm [find_iterm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "no routed pin [join $pin /]"
        }
        set net [$iterm getNet]
        set mark [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $net setDoNotTouch $mark
        touch $net
        note "Routed again as well: [plain_name $net], for [join $pin /]"
    }

    # Old wires of every net whose pins changed
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    note "Nets rewired: [dict size $touched]"
    global_route -end_incremental -congestion_report_file $out_dir/reports/congestion.rpt

    via_pad
    set pin_cells [dict create]
    foreach net [dict values $touched] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            dict lappend pin_cells [$inst getName] [[$iterm getMTerm] getName]
        }
    }
    set copies [dict create]
    set kit_masters [dict create]
    dict for {name pins} $pin_cells {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set flipped [expr {[$inst getOrient] in {MY R180}}]
        set key [list [$master getName] $flipped {*}[lsort -unique $pins]]
        if {![dict exists $copies $key]} {
            dict set copies $key [cut_pins $master [lsort -unique $pins] [$master getName]_respin[dict size $copies]]
        }
        dict set kit_masters $name $master
        swap_master $inst [dict get $copies $key]
    }
    note "Pins shortened for routing: [dict size $pin_cells] cells on [dict size $copies] master copies"

    pin_access

    # Access points on M1 of the shortened pins, onto the centre line of their
    # pin shape. A point is given in the instance's orientation, so only x, the
    # coordinate that the correction moves, is mirrored back for flipped cells.
    set cut_masters [dict create]
    dict for {key copy} $copies {
        dict set cut_masters [$copy getName] $key
    }
    set checked 0
    set moved_points 0
    set off_pin 0
    foreach point [$block getAccessPoints] {
        set mpin [$point getMPin]
        if {$mpin eq "NULL" || [$point getLayer] ne $m1_layer} continue
        if {![dict exists $cut_masters [[$mpin getMaster] getName]]} continue
        set key [dict get $cut_masters [[$mpin getMaster] getName]]
        set pins [lrange $key 2 end]
        lassign $key kit_name flipped
        set pin_name [[$mpin getMTerm] getName]
        if {$pin_name ni $pins} continue
        incr checked
        set kit [[ord::get_db] findMaster $kit_name]
        lassign [$point getPoint] x y
        if {$flipped} {
            set x [expr {[$kit getWidth] - $x}]
        }
        set centre ""
        foreach shape [pin_shapes [$kit findMTerm $pin_name]] {
            lassign $shape x1 y1 x2 y2
            if {$x2 - $x1 < 2 * $pad_x || $y2 - $y1 <= 2 * $pad_y || $x < $x1 || $x > $x2} continue
            set centre [expr {min(max($x, $x1 + $pad_x), $x2 - $pad_x)}]
            break
        }
        if {$centre eq ""} {
            note "Access point of $kit_name/$pin_name at $x $y: no pin shape holds its pad"
            incr off_pin
            continue
        }
        if {$centre == $x} continue
        if {$flipped} {
            set centre [expr {[$kit getWidth] - $centre}]
        }
        $point setPoint [odb::new_Point $centre $y]
        incr moved_points
    }
    note "Access points on shortened pins: $checked, moved onto the centre line $moved_points, off the pin $off_pin"

    # What the route step needs, by name
    set state [open $out_dir/edit_state.tcl w]
    puts $state [list set base_cells $base_cells]
    puts $state [list set m1_base $m1_base]
    puts $state [list set pins_changed $pins_changed]
    puts $state [list set cells_changed [dict map {change cells} $cells_changed {dict keys $cells}]]
    puts $state [list set kit_masters [dict map {name master} $kit_masters {$master getName}]]
    puts $state [list set copies [lmap copy [dict values $copies] {$copy getName}]]
    puts $state [list set slack_watch $slack_watch]
    close $state
    close $change_log
    save_checkpoint $out_dir/edit.odb
    exit
}

# Timing of the final database in a session of its own. In the route
# session the cells that had taken master copies showed no path through
# them, and the worst slack read 1.9 ps high.
if {$step eq "timing"} {
    open_checkpoint $out_dir/final.odb
    read_spef $out_dir/final.spef
    set block [ord::get_db_block]
    source $out_dir/edit_state.tcl
    set change_log [open $out_dir/timing.tmp w]
    report_worst_slack -max
    report_worst_slack -min

    # Existing paths of the nets that the edit changed: before the edit, as the
    # edit step predicted them, and on the route
    set worst [dict create]
    dict for {pin entry} $slack_watch {
        lassign $entry - name before offset predicted
        set routed [pin_slack $pin]
        if {![dict exists $worst $name] || $routed < [lindex [dict get $worst $name] 2]} {
            dict set worst $name [list $before $predicted $routed $pin]
        }
    }
    dict for {name entry} $worst {
        lassign $entry before predicted routed pin
        if {$routed == Inf} continue
        note [format "Existing paths on %s: %.1f ps before, %.1f ps predicted, %.1f ps routed (%s)" \
            $name $before $predicted $routed $pin]
    }

    # Timing through the changed logic, the outputs of every cell a change rewired
    foreach change $changes {
        set through {}
        foreach name [dict get $cells_changed $change] {
            set inst [$block findInst $name]
            set out [output_iterm $inst]
            if {$out eq "NULL" || [string match TIELO* [[$inst getMaster] getName]]} continue
            lappend through [get_pins "[$inst getName]/[[$out getMTerm] getName]"]
        }
        foreach {delay corner} {max ss min ss max ff min ff} {
            puts "$change: worst $delay path at $corner through [llength $through] changed cells"
            report_checks -through $through -path_delay $delay -corner $corner -format end
        }
    }
    close $change_log
    file rename -force $out_dir/timing.tmp $out_dir/timing.txt
    exit
}

open_checkpoint $out_dir/edit.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file copy -force $out_dir/edit_changes.txt $out_dir/changes.txt
set change_log [open $out_dir/changes.txt a]
source $out_dir/edit_state.tcl
via_pad
dict for {name master} $kit_masters {
    set inst [$block findInst $name]
    as_kit_cell [$inst getMaster] [[ord::get_db] findMaster $master]
}

# Detailed routing from the edited access points. On a stop at DRT-1231 (a
# pin with no access point), flow/respin.mk adds the pin to the list above
# and runs both steps again.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set route_args [list -output_drc $out_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1 -no_pin_access \
    {*}$detail_route_options]
detailed_route {*}$route_args

# Rerouting around new diodes can break other nets' ratios, so repeat
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $out_dir/reports/route_antennas.rpt
if {![design_is_routed]} {
    error "unrouted nets remain"
}

# The kit's masters back, and the copies gone. The cells' preferred access
# points belonged to the copies, and a router that reads them later stops on
# DRT-1011, so they are cleared.
dict for {name master} $kit_masters {
    set inst [$block findInst $name]
    swap_master $inst [[ord::get_db] findMaster $master]
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
    }
}
foreach copy $copies {
    odb::dbMaster_destroy [[ord::get_db] findMaster $copy]
}

# M1 as in the base. Where an old via to M1 is gone, its pad goes back on
# the pin's present net as a patch, because the old pad may stand past the
# end of the pin. A patch can't stand alone on a net without a wire
# (extraction stops in orderWires), so such a pad is only counted.
set m1_routed [m1_boxes]
set restored 0
set left 0
dict for {key pin} $m1_base {
    if {[dict exists $m1_routed $key]} continue
    set iterm [find_iterm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        note "M1: pad $key left off, its pin has no routed net"
        incr left
        continue
    }
    lassign $key x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $m1_layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
    $encoder end
    note "M1: pad $key restored on [plain_name $net]"
    incr restored
}
set new_pads 0
set outside 0
set outside_pins {}
dict for {key pin} $m1_routed {
    if {[dict exists $m1_base $key]} continue
    incr new_pads
    set iterm [find_iterm $pin]
    if {$iterm eq "NULL" || ![pad_in_pin $iterm $key]} {
        set where [expr {$iterm eq "NULL" ? "no pin" : [join $pin /]}]
        note "M1: new pad $key outside its pin ($where)"
        incr outside
        if {$iterm ne "NULL"} {
            lappend outside_pins [join $pin /]
        }
    }
}
note "M1: $restored old pads restored, $left left off, $new_pads new, $outside of them outside their pins"

# The router also rips up nets that nothing touched where it repairs its
# own violations, and their new vias land at the usual access points. Such
# pins go to flow/respin.mk, which routes their nets again on shortened pins.
set pin_file [open $out_dir/outside_pins.txt w]
puts -nonewline $pin_file [join [lsort -unique $outside_pins] "\n"]
close $pin_file

# No instance added, moved or resized
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        note "added: $name"
        incr added
        continue
    }
    lassign [dict get $base_cells $name] master point orient
    if {[[$inst getMaster] getName] ne $master} {
        note "resized: $name"
        incr resized
    }
    if {[$inst getLocation] ne $point || [$inst getOrient] ne $orient} {
        note "moved: $name"
        incr moved
    }
}
set removed [expr {[dict size $base_cells] + $added - [llength [$block getInsts]]}]
note "Instances added $added, removed $removed, moved $moved, resized $resized"
if {$added || $removed || $moved || $resized} {
    error "the respin changed the placement"
}
set pin_file [open $out_dir/changed_pins.txt w]
puts $pin_file [join [lsort -unique $pins_changed] "\n"]
close $pin_file
close $change_log

# Final views as the base's final stage writes them
global_connect
write_verilog $out_dir/final.v
write_def $out_dir/final.def
save_checkpoint $out_dir/final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/final.spef
