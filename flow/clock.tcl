# Clock window helpers for the tree stage: latencies at the slow corner, and
# buffer chains that delay a tree's root or carry the clock to a partition pin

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

# Grows a chain of buffers at the root of a clock net until the mean
# register latency reaches the window's floor
proc delay_root {net_name window master location} {
    lassign $window low high
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    lassign $location x y
    set latency [mean_register_latency clk]
    set added 0
    while {$latency < $low} {
        insert_before [loads_of $net] $master clock_delay_$added $x $y
        incr added
        estimate_parasitics -placement
        set latency [mean_register_latency clk]
        if {$added > 60} {
            error "root delay did not reach $low ps"
        }
    }
    puts [format "Clock root: %d delay buffers, mean register latency %.1f ps, window %s" $added $latency $window]
    if {$latency > $high} {
        puts "Warning: mean register latency $latency ps is above the window"
    }
}

# Carries the clock from a net to one partition's clock pin: repeaters on
# a straight line every spacing um, then padding at the start until the pin's
# latency reaches the window's floor
proc clock_trunk {net_name pin_name window master spacing} {
    lassign $window low high
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [$block findNet $net_name]
    lassign [split $pin_name /] inst_name mterm
    set pin [[$block findInst $inst_name] findITerm $mterm]
    lassign [$pin getAvgXY] found x1 y1
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {hypot($x1 - $x0, $y1 - $y0) / $dbu}]
    set stages [expr {max(1, int(ceil($distance / $spacing)))}]

    # Repeaters from the pin back to the source, each driving the one after
    set load $pin
    $pin disconnect
    $pin connect $net
    for {set i $stages} {$i > 0} {incr i -1} {
        set fraction [expr {double($i - 1) / $stages}]
        set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
        set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
        set load [[insert_before [list $load] $master clock_trunk_${inst_name}_$i $x $y] findITerm A]
    }
    estimate_parasitics -placement
    set latency [pin_latency $pin_name]
    set padding 0
    while {$latency < $low} {
        set load [[insert_before [list $load] $master clock_pad_${inst_name}_$padding $x0 $y0] findITerm A]
        incr padding
        estimate_parasitics -placement
        set latency [pin_latency $pin_name]
        if {$padding > 60} {
            error "the trunk to $pin_name did not reach $low ps"
        }
    }
    puts [format "Clock trunk to %s: %.0f um, %d repeaters, %d padding buffers, %.1f ps, window %s" \
        $pin_name $distance $stages $padding $latency $window]
    if {$latency > $high} {
        puts "Warning: $pin_name is reached at $latency ps, above the window"
    }
}

# A clock gate whose registers spread further than reach um is split into
# copies along the longer side, each placed among its share of the registers,
# so that no gated branch has to cross the partition and set the latency of
# every other branch
proc split_clock_gates {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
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
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set span_x [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
        set span_y [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        set span [expr {max($span_x, $span_y)}]
        if {$span <= $reach} continue
        set axis [expr {$span_x >= $span_y ? 1 : 2}]
        set parts [expr {int(ceil($span / $reach))}]
        set sorted [lsort -integer -index $axis $loads]
        set count [llength $sorted]
        set first [lrange $sorted 0 [expr {$count / $parts - 1}]]
        $gate setLocation [expr {round([tcl::mathop::+ {*}[lmap load $first {lindex $load 1}]] / double([llength $first]))}] \
            [expr {round([tcl::mathop::+ {*}[lmap load $first {lindex $load 2}]] / double([llength $first]))}]
        for {set part 1} {$part < $parts} {incr part} {
            set group [lrange $sorted [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
            if {![llength $group]} continue
            set name [$gate getName]_part$part
            set copy [odb::dbInst_create $block $master $name]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_gclk]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load iterm x y
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $copy setPlacementStatus PLACED
            incr copies
        }
    }
    puts "Clock gates: $copies copies for gated registers spread over $reach um"
}
