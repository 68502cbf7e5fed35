# Partition timing views against the routed partitions, and the top's view-based clock against flat timing

set failures 0
proc report {status name text} {
    if {$status eq "FAIL"} {
        incr ::failures
    }
    puts [format "%-4s %-34s %s" $status $name $text]
}

proc give_up {name text} {
    report FAIL $name $text
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc first_items {items {limit 4}} {
    set text [join [lrange $items 0 [expr {$limit - 1}]] ", "]
    if {[llength $items] > $limit} {
        append text " and [expr {[llength $items] - $limit}] more"
    }
    return $text
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

set corner [setting CORNER ""]
if {$corner ni {ss ff tt}} {
    give_up setup "CORNER must be ss, ff or tt, not '$corner'"
}
set input_dir [setting VIEW_INPUT build]
set out_dir [setting VIEW_OUT build/views]
file mkdir $out_dir

# With no load outside, a view reproduces its netlist to 0.01 ps. We fail
# at 5 ps, well under the 8 ps hold uncertainty that a wrong insertion
# would eat into, and a driving cell on the clock port adds more than that.
set limit 5.0
# Clock to output is judged with nothing on the outputs. The view's load
# tables leave out the port wire's own delay into a load, so the
# partitions' 4 fF and the top's own loads are reported beside it, not
# judged.
set loads {0 4}
set sample_size 24
set levels {pme_lane pme_manager}
set partitions {u_lane0 pme_lane u_lane1 pme_lane u_lane2 pme_lane u_lane3 pme_lane u_manager pme_manager}

# Inputs
set missing {}
foreach level $levels {
    foreach file [list $level/final.v $level/final.spef $level/${level}_$corner.lib] {
        if {![file isfile $input_dir/$file] || [file size $input_dir/$file] == 0} {
            lappend missing $input_dir/$file
        }
    }
}
if {[llength $missing]} {
    give_up inputs "missing or empty: [join $missing {, }]"
}
set top_run [expr {$corner in {ss ff}}]
if {$top_run} {
    set top_missing {}
    foreach file [list pme_top/final.v pme_top/final.spef flat/clock_window_$corner.txt] {
        if {![file isfile $input_dir/$file] || [file size $input_dir/$file] == 0} {
            lappend top_missing $input_dir/$file
        }
    }
    if {[llength $top_missing]} {
        report FAIL top.inputs "missing or empty: [join $top_missing {, }]"
        set top_run 0
    }
}

# Kit Liberty of the corner
source flow/platform.tcl
suppress_msg 1212
foreach lib [concat [corner_libs $corner] $sram_libs] {
    read_liberty $lib
}
set physical_only [concat [list $tap_master] $filler_cells]

# Name and nominal conditions from a Liberty header
proc liberty_header {file} {
    set channel [open $file]
    set text [read $channel 20000]
    close $channel
    set header [dict create name "" voltage "" temperature ""]
    if {[regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> name]} {
        dict set header name $name
    }
    foreach key {voltage temperature} {
        if {[regexp "nom_$key\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value]} {
            dict set header $key $value
        }
    }
    return $header
}

set kit [liberty_header [lsearch -inline [corner_libs $corner] *_SEQ_RVT_*]]

# Views. Each must carry its partition and corner in its name and the kit's
# conditions for the corner.
set view_cells {}
foreach level $levels {
    set file $input_dir/$level/${level}_$corner.lib
    sta::redirect_string_begin
    set status [catch {read_liberty $file} message]
    set log [string trim [sta::redirect_string_end]]
    if {$status} {
        report FAIL view.$level.$corner "not read: $message"
        continue
    }
    if {$log ne ""} {
        report FAIL view.$level.$corner "read_liberty: [first_items [split $log \n] 2]"
    }
    set header [liberty_header $file]
    set name [dict get $header name]
    set cell [get_lib_cells -quiet $name/$level]
    if {$cell eq ""} {
        report FAIL view.$level.$corner "no cell $level in library '$name'"
        continue
    }
    set faults {}
    if {$name ne "${level}_$corner"} {
        lappend faults "library $name"
    }
    foreach key {voltage temperature} {
        set found [dict get $header $key]
        set wanted [dict get $kit $key]
        if {![string is double -strict $found] || ![string is double -strict $wanted] || abs($found - $wanted) > 1e-6} {
            lappend faults "nominal $key '$found', kit '$wanted'"
        }
    }
    if {[llength $faults]} {
        report FAIL view.$level.$corner "not the $corner view: [join $faults {, }]"
    } else {
        report PASS view.$level.$corner "library $name, [dict get $header voltage] V, [dict get $header temperature] C"
    }
    dict set view_cells $level $cell
}

# Rising-edge arrivals in ps at a pin, early and late
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach value [list $early $late] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "no clock arrival at [get_full_name $pin]"
        }
    }
    return [list $early $late]
}

# The top with the views, nominal. Read before any partition netlist, since
# a partition module in Verilog would take the place of its view.
if {$top_run && [dict size $view_cells] == [llength $levels]} {
    read_verilog $input_dir/pme_top/final.v
    sta::redirect_string_begin
    set status [catch {link_design pme_top} message]
    set log [string trim [sta::redirect_string_end]]
    if {$status} {
        give_up top.link $message
    }
    foreach line [split $log \n] {
        if {$line eq ""} continue
        if {![regexp {module (\S+) not found} $line -> module] || $module ni $physical_only} {
            report FAIL top.link $line
        }
    }
    sta::redirect_string_begin
    set status [catch {read_spef $input_dir/pme_top/final.spef} message]
    set log [string trim [sta::redirect_string_end]]
    if {$status} {
        give_up top.parasitics $message
    }
    if {$log ne ""} {
        report FAIL top.parasitics "read_spef: [first_items [split $log \n] 2]"
    }
    set ::clock_tree_built 1
    read_sdc constraints/pme_top.func.sdc
    unset_timing_derate
    set_propagated_clock [all_clocks]
    foreach {inst level} $partitions {
        if {[catch {arrival [get_pins $inst/clk]} found]} {
            report FAIL top.pin.$inst $found
            continue
        }
        set pin_arrival($inst) $found
        set pin_slew($inst) [get_property [get_pins $inst/clk] slew_max_rise]
    }

    # The top's load on each partition output in fF, the largest over the
    # instances of a partition
    foreach {inst level} $partitions {
        foreach pin [get_pins -quiet $inst/*] {
            if {[get_property $pin direction] ne "output"} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set name [string range [get_full_name $pin] [string length $inst/] end]
            set cap [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
            if {![info exists top_load($level,$name)] || $cap > $top_load($level,$name)} {
                set top_load($level,$name) $cap
            }
        }
    }

    # The sign-off tool's sdc.tcl, sourced by the top's SDC, records each port
    # given a reference pin by its handle and refuses that handle any later
    # input delay. The next link frees the top's ports and clears their
    # delays, and a partition port can be allocated at a freed address, so the
    # record is dropped along with the top.
    if {[info exists ::clock_arrival::referenced]} {
        set ::clock_arrival::referenced {}
    }
} elseif {$top_run} {
    report FAIL top.views "a view is missing, so the top is not timed"
    set top_run 0
}

# Loads on the current design's outputs: a figure in fF, or top for the
# top's own
proc apply_load {level load} {
    if {$load ne "top"} {
        set_load $load [all_outputs]
        return
    }
    foreach port [all_outputs] {
        set key $level,[get_full_name $port]
        set_load [expr {[info exists ::top_load($key)] ? $::top_load($key) : 0.0}] $port
    }
}

proc level_loads {level} {
    global loads
    return [expr {[llength [array names ::top_load $level,*]] ? [concat $loads top] : $loads}]
}

# Edge delays of a leaf pin's outgoing arcs: {to_pin role to_edge} -> ps,
# the late value
proc edge_delays {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        set to [get_full_name [$edge to_pin]]
        foreach arc [$edge timing_arcs] {
            set delays [$edge arc_delay_strings $arc 0 4]
            dict set found [list $to $role [$arc to_edge_name]] [lindex $delays end]
        }
    }
    $edges finish
    return $found
}

# The views alone, each in a shell whose ports meet its own
foreach level $levels {
    if {![dict exists $view_cells $level]} continue
    set cell [dict get $view_cells $level]
    source flow/$level.tcl

    set names {}
    set lines {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set name [get_name $port]
        set range ""
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend bits [get_name [$members next]]
            }
            $members finish
            regexp {\[(\d+)\]$} [lindex $bits 0] -> first
            regexp {\[(\d+)\]$} [lindex $bits end] -> last
            set range "\[$first:$last\] "
        }
        lappend names $name
        lappend lines "  [sta::liberty_port_direction $port] $range$name;"
    }
    $ports finish
    set shell_file $out_dir/${level}_shell_$corner.v
    set channel [open $shell_file w]
    puts $channel "module ${level}_shell ([join $names {, }]);"
    puts $channel [join $lines \n]
    puts $channel "  $level u_view ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
    puts $channel "endmodule"
    close $channel

    read_verilog $shell_file
    link_design ${level}_shell
    create_clock -name clk -period $clock_period [get_ports clk]
    set_propagated_clock [all_clocks]

    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -digits 3
    set text [sta::redirect_string_end]
    if {[regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) internal clock latency} $text -> early late]} {
        set view($level,insertion,min) $early
        set view($level,insertion,max) $late
    } else {
        report FAIL insertion.$level.$corner "the view has no clock tree path arcs on clk"
    }

    foreach load [level_loads $level] {
        apply_load $level $load
        dict for {key delay} [edge_delays [get_pins u_view/clk]] {
            lassign $key to role edge
            set name [string range $to [string length u_view/] end]
            switch -- $role {
                "Reg Clk to Q" {set class clk_out@$load}
                setup {set class setup}
                hold {set class hold}
                default {continue}
            }
            set view($level,$class,$name,$edge) $delay
        }
    }
}

# Earliest and latest arrival over clock pins, the mean of their
# midpoints, and the pins without an arrival
proc clock_window {pins} {
    set early {}
    set late {}
    set unclocked {}
    foreach pin $pins {
        if {[catch {arrival $pin} found]} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        lappend early [lindex $found 0]
        lappend late [lindex $found 1]
    }
    if {![llength $early]} {
        return [list {} {} {} $unclocked]
    }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
        [expr {([mean $early] + [mean $late]) / 2.0}] $unclocked]
}

# Paths from one input edge: the worst setup or hold slack in ps, or ""
proc worst_from {port edge side} {
    set option [expr {$edge eq "rise" ? "-rise_from" : "-fall_from"}]
    set ends [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The routed partitions, each with its clock port ideal and undriven
set differences {}
set worst_rows {}
set table [open $out_dir/view_latency_$corner.txt w]
puts $table "# partition class arc edge netlist view difference (ps)"
foreach level $levels {
    if {![dict exists $view_cells $level]} continue
    source flow/$level.tcl
    read_verilog $input_dir/$level/final.v
    sta::redirect_string_begin
    set status [catch {link_design $level} message]
    set log [string trim [sta::redirect_string_end]]
    if {$status} {
        report FAIL netlist.$level.$corner $message
        continue
    }
    set unexpected {}
    foreach line [split $log \n] {
        if {$line eq ""} continue
        if {![regexp {module (\S+) not found} $line -> module] || $module ni $physical_only} {
            lappend unexpected $line
        }
    }
    sta::redirect_string_begin
    set status [catch {read_spef $input_dir/$level/final.spef} message]
    set log [string trim [sta::redirect_string_end]]
    if {$status} {
        lappend unexpected $message
    } elseif {$log ne ""} {
        lappend unexpected {*}[split $log \n]
    }
    if {[llength $unexpected]} {
        report FAIL netlist.$level.$corner "[llength $unexpected] lines from link and read_spef: [first_items $unexpected 2]"
    }

    # Functional mode, as the views are written
    create_clock -name clk -period $clock_period [get_ports clk]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max

    # Register and SRAM clock pins
    set sinks [all_registers -clock_pins]
    foreach master $sram_masters {
        foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
            set pin [get_pins [get_full_name $inst]/$sram_clock_pin]
            if {$pin ni $sinks} {
                lappend sinks $pin
            }
        }
    }
    lassign [clock_window $sinks] low high middle unclocked
    if {[llength $unclocked] || $low eq ""} {
        report FAIL latency.$level.$corner "[llength $unclocked] of [llength $sinks] clock pins without an arrival: [first_items $unclocked 3]"
        continue
    }
    set netlist_mean($level) $middle
    report INFO latency.$level.$corner [format "%d clock pins, %.1f to %.1f ps, mean %.1f, spread %.1f" \
        [llength $sinks] $low $high $middle [expr {$high - $low}]]

    set rows {}
    foreach {side found} [list min $low max $high] {
        if {[info exists view($level,insertion,$side)]} {
            lappend rows [list insertion $side rise $found $view($level,insertion,$side)]
        }
    }

    # Clock to every output, late and early; the view keeps the late one only
    set hold_gaps {}
    # OpenSTA keeps an annotated port net's reduced parasitics across a
    # set_load, so the SPEF is read again after each change of load
    foreach load [level_loads $level] {
        apply_load $level $load
        if {$load ne "0"} {
            read_spef $input_dir/$level/final.spef
            sta::worst_slack_cmd max
        }
        set netlist_outputs {}
        foreach port [all_outputs] {
            set name [get_full_name $port]
            set pin [sta::get_port_pin $port]
            foreach edge {rise fall} {
                set late_arrival [get_property $pin arrival_max_$edge]
                set early_arrival [get_property $pin arrival_min_$edge]
                if {![string is double -strict $late_arrival] || abs($late_arrival) > 1e6} continue
                lappend netlist_outputs $name,$edge
                if {![info exists view($level,clk_out@$load,$name,$edge)]} {
                    report FAIL clk_out.$level.$corner "$name $edge reached from clk in the netlist, no arc in the view"
                    continue
                }
                lappend rows [list clk_out@$load $name $edge $late_arrival $view($level,clk_out@$load,$name,$edge)]
                if {$load == 0} {
                    lappend hold_gaps [list [expr {$late_arrival - $early_arrival}] "$name $edge"]
                }
            }
        }
        foreach key [array names view $level,clk_out@$load,*] {
            lassign [split $key ,] - - name edge
            if {"$name,$edge" ni $netlist_outputs} {
                report FAIL clk_out.$level.$corner "$name $edge has an arc in the view, no clocked arrival in the netlist"
            }
        }
    }

    set_load 0 [all_outputs]
    read_spef $input_dir/$level/final.spef

    # Setup and hold on a spread of the inputs the view constrains
    set constrained {}
    foreach key [array names view $level,setup,*,rise] {
        lappend constrained [lindex [split $key ,] 2]
    }
    set constrained [lsort -dictionary $constrained]
    set step [expr {max(1, [llength $constrained] / $sample_size)}]
    set sample {}
    for {set i 0} {$i < [llength $constrained] && [llength $sample] < $sample_size} {incr i $step} {
        lappend sample [lindex $constrained $i]
    }
    if {[llength $sample]} {
        set_input_delay 0 -clock clk [get_ports $sample]
    }
    foreach name $sample {
        set port [get_ports $name]
        foreach edge {rise fall} {
            foreach {class side} {setup max hold min} {
                if {![info exists view($level,$class,$name,$edge)]} continue
                set slack [worst_from $port $edge $side]
                if {$slack eq ""} {
                    report FAIL $class.$level.$corner "$name $edge constrained in the view, no path in the netlist"
                    continue
                }
                # Unclocked at 0 in the view: setup is what the period
                # leaves, hold the slack's negative
                set margin [expr {$class eq "setup" ? $clock_period - $slack : -$slack}]
                lappend rows [list $class $name $edge $margin $view($level,$class,$name,$edge)]
            }
        }
    }

    # Differences by class
    foreach row $rows {
        lassign $row class name edge found modelled
        set difference [expr {$modelled - $found}]
        dict lappend differences $level,$class $difference
        dict lappend worst_rows $level,$class [list [expr {abs($difference)}] $name $edge $found $modelled]
        puts $table [format "%s %s %s %s %.2f %.2f %+.2f" $level $class $name $edge $found $modelled $difference]
    }
    foreach class [concat insertion [lmap load [level_loads $level] {string cat clk_out@ $load}] setup hold] {
        if {![dict exists $differences $level,$class]} {
            report FAIL $class.$level.$corner "nothing compared"
            continue
        }
        set values [dict get $differences $level,$class]
        lassign [lindex [lsort -real -decreasing -index 0 [dict get $worst_rows $level,$class]] 0] size name edge found modelled
        set text [format "%d arcs, view less netlist: mean %+.2f, worst %+.2f ps at %s %s (netlist %.1f, view %.1f)" \
            [llength $values] [mean $values] [expr {$modelled - $found}] $name $edge $found $modelled]
        if {[regexp {^clk_out@(.*)$} $class -> load] && $load ne "0"} {
            set label [expr {$load eq "top" ? "top_load" : "${load}fF"}]
            report INFO clk_out.$level.$corner.$label $text
        } else {
            set name [lindex [split $class @] 0]
            report [expr {$size > $limit ? "FAIL" : "PASS"}] $name.$level.$corner "$text, limit [format %.0f $limit]"
        }
    }
    if {[info exists view($level,insertion,min)]} {
        report INFO insertion.$level.$corner.view [format "view %.1f to %.1f ps, netlist %.1f to %.1f, netlist mean %.1f" \
            $view($level,insertion,min) $view($level,insertion,max) $low $high $middle]
    }
    if {[llength $hold_gaps]} {
        lassign [lindex [lsort -real -decreasing -index 0 $hold_gaps] 0] gap where
        report INFO clk_out_early.$level.$corner [format "the view keeps the late arrival only: early is up to %.1f ps sooner (%s), mean %.1f" \
            $gap $where [mean [lmap pair $hold_gaps {lindex $pair 0}]]]
    }

    # The same clock pins with the clock port at the slew that the top
    # gives each instance, which the view's scalar insertion can't follow
    foreach {inst inst_level} $partitions {
        if {$inst_level ne $level || ![info exists pin_slew($inst)]} continue
        set_input_transition $pin_slew($inst) [get_ports clk]
        read_spef $input_dir/$level/final.spef
        sta::worst_slack_cmd max
        set slewed($inst) [lrange [clock_window $sinks] 0 2]
    }
}
close $table

# The top's view-based clock against flat timing: the top's arrival at a
# partition pin plus the view's insertion, against the partition's
# registers in the flat run, all nominal
if {$top_run} {
    set channel [open $input_dir/flat/clock_window_$corner.txt]
    set unparsed {}
    while {[gets $channel line] >= 0} {
        if {[string match #* $line]} continue
        if {[catch {llength $line} count] || $count != 7 || ![string is double -strict [lindex $line 3]]
            || ![string is double -strict [lindex $line 4]]} {
            lappend unparsed $line
            continue
        }
        lassign $line pin clock where early late
        if {$clock ne "clk" || ![dict exists $partitions $where]} continue
        if {![info exists flat_low($where)]} {
            set flat_low($where) $early
            set flat_high($where) $late
            set flat_sum($where) 0.0
            set flat_count($where) 0
        }
        set flat_low($where) [expr {min($flat_low($where), $early)}]
        set flat_high($where) [expr {max($flat_high($where), $late)}]
        set flat_sum($where) [expr {$flat_sum($where) + ($early + $late) / 2.0}]
        incr flat_count($where)
    }
    close $channel
    if {[llength $unparsed]} {
        report FAIL top.flat.$corner "[llength $unparsed] lines of the clock window not understood: [first_items $unparsed 2]"
    }
    foreach {inst level} $partitions {
        if {![info exists flat_low($inst)]} {
            report FAIL top.$inst.$corner "no clk pin of $inst in the flat clock window"
            continue
        }
        if {![info exists pin_arrival($inst)] || ![info exists view($level,insertion,min)]} {
            report FAIL top.$inst.$corner "no pin arrival or view insertion to compare"
            continue
        }
        lassign $pin_arrival($inst) pin_early pin_late
        set top_low [expr {$pin_early + $view($level,insertion,min)}]
        set top_high [expr {$pin_late + $view($level,insertion,max)}]
        set flat_mean [expr {$flat_sum($inst) / $flat_count($inst)}]
        set text [format "pin %.1f to %.1f ps, slew %.1f; view-based %.1f to %.1f, flat %.1f to %.1f, difference %+.1f and %+.1f" \
            $pin_early $pin_late $pin_slew($inst) $top_low $top_high $flat_low($inst) $flat_high($inst) \
            [expr {$top_low - $flat_low($inst)}] [expr {$top_high - $flat_high($inst)}]]
        if {[info exists netlist_mean($level)]} {
            set top_mean [expr {($pin_early + $pin_late) / 2.0 + $netlist_mean($level)}]
            append text [format "; pin plus netlist mean %.1f, flat mean %.1f, %+.1f" $top_mean $flat_mean [expr {$top_mean - $flat_mean}]]
        }
        report INFO top.$inst.$corner $text
        if {[info exists slewed($inst)] && [lindex $slewed($inst) 0] ne ""} {
            lassign $slewed($inst) slewed_low slewed_high
            set slewed_low [expr {$pin_early + $slewed_low}]
            set slewed_high [expr {$pin_late + $slewed_high}]
            report INFO top.$inst.$corner.slew [format "with the clock port at the pin's %.1f ps: %.1f to %.1f, difference from flat %+.1f and %+.1f" \
                $pin_slew($inst) $slewed_low $slewed_high \
                [expr {$slewed_low - $flat_low($inst)}] [expr {$slewed_high - $flat_high($inst)}]]
        }
    }
} elseif {$corner eq "tt"} {
    report INFO top.$corner "not compared, flat timing runs at ss and ff only"
}

if {$failures} {
    puts "view_latency $corner: $failures failed, arcs in $out_dir/view_latency_$corner.txt"
    exit 1
}
puts "view_latency $corner: all passed, arcs in $out_dir/view_latency_$corner.txt"
