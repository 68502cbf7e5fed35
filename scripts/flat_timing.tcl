# Flat timing of the whole block at one corner and mode, and the clock window across all levels

set failures 0
proc report {status name text} {
    if {$status eq "FAIL"} {
        incr ::failures
    }
    puts [format "%-4s %-30s %s" $status $name $text]
}

# A fault that leaves nothing to time ends the run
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

proc first_items {items {limit 8}} {
    set text [join [lrange $items 0 [expr {$limit - 1}]] ", "]
    if {[llength $items] > $limit} {
        append text " and [expr {[llength $items] - $limit}] more"
    }
    return $text
}

set corner [setting CORNER ""]
set mode [setting MODE ""]
if {$corner ni {ss ff}} {
    give_up setup "CORNER must be ss or ff, not '$corner'"
}
if {$mode ni {func shift}} {
    give_up setup "MODE must be func or shift, not '$mode'"
}
set run ${mode}_$corner
set input_dir [setting FLAT_INPUT build]
set out_dir [setting FLAT_OUT build/flat]
file mkdir $out_dir

# Inputs
set levels {pme_lane pme_manager pme_top}
set sdc constraints/pme_top.$mode.sdc
set missing {}
foreach level $levels {
    foreach kind {v spef} {
        set file $input_dir/$level/final.$kind
        if {![file isfile $file] || [file size $file] == 0} {
            lappend missing $file
        }
    }
}
if {![file isfile $sdc]} {
    lappend missing $sdc
}
if {[llength $missing]} {
    give_up inputs "missing or empty: [join $missing {, }]"
}

# Liberty of the corner
source flow/platform.tcl
# The SIMPLE views have timing groups on output ports, which the kit's flow silences too
suppress_msg 1212
foreach lib [concat [corner_libs $corner] $sram_libs] {
    read_liberty $lib
}

# Netlists and link. Taps, fillers and decaps have no timing view and may
# stay black boxes, but nothing else may.
foreach level $levels {
    read_verilog $input_dir/$level/final.v
}
sta::redirect_string_begin
set status [catch {link_design pme_top} message]
set link_log [sta::redirect_string_end]
if {$status} {
    give_up link $message
}
set physical_only [concat [list $tap_master] $filler_cells]
set unexpected {}
foreach line [split [string trim $link_log] \n] {
    if {$line eq ""} continue
    if {![regexp {^Warning 198: .* module (\S+) not found\. Creating black box for \S+\.$} $line -> module] ||
        $module ni $physical_only} {
        lappend unexpected $line
    }
}
if {[llength $unexpected]} {
    report FAIL link "[llength $unexpected] unexpected lines: [first_items $unexpected 3]"
}

set partitions {u_lane0 pme_lane u_lane1 pme_lane u_lane2 pme_lane u_lane3 pme_lane u_manager pme_manager}
foreach {inst level} $partitions {
    set cell [get_cells -quiet $inst]
    if {$cell eq "" || [get_property $cell ref_name] ne $level || ![get_property $cell is_hierarchical]} {
        give_up link "$inst is not a linked $level"
    }
}
set counts {}
set samples {}
foreach cell [get_cells -hierarchical *] {
    set ref [get_property $cell ref_name]
    if {![dict exists $counts $ref]} {
        dict set samples $ref $cell
    }
    dict incr counts $ref
}
set no_view {}
dict for {ref cell} $samples {
    if {[get_property $cell is_hierarchical] || $ref in $physical_only} continue
    if {![llength [get_lib_cells -quiet */$ref]]} {
        lappend no_view "$ref ([dict get $counts $ref])"
    }
}
if {[llength $no_view]} {
    report FAIL link "cells without a timing view: [first_items $no_view]"
} else {
    report PASS link "[llength [get_cells -hierarchical *]] instances, [dict size $counts] cell types, every partition linked as hierarchy"
}

# Parasitics. The top's SPEF goes first: read at the top, a SPEF replaces a
# net's whole network, while one read with -path adds its port nets to the
# top net they meet, which joins the wire on both sides of a partition pin.
sta::redirect_string_begin
set status [catch {
    read_spef $input_dir/pme_top/final.spef
    foreach {inst level} $partitions {
        read_spef -path $inst $input_dir/$level/final.spef
    }
} message]
set spef_log [string trim [sta::redirect_string_end]]
if {$status} {
    give_up parasitics $message
}
if {$spef_log ne ""} {
    set lines [split $spef_log \n]
    report FAIL parasitics "[llength $lines] lines from read_spef: [first_items $lines 3]"
}

# Leaf loads and output ports on the net of a pin, across the hierarchy
proc net_loads {pin} {
    set loads {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            lappend loads $other
        }
    }
    $pins finish
    return $loads
}

# Every driver with a load must be annotated, and every net in full. The
# report names each driver one space in, and a partly annotated driver's
# missing loads two spaces in.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set sections {}
set unannotated {}
set partial {}
set unparsed {}
set listed {}
foreach line [split $annotation \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        set section $kind
        dict set sections $kind $count
        dict set listed $kind 0
        continue
    }
    if {[regexp {^ \S+$} $line]} {
        dict incr listed $section
    }
    if {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        lappend partial $name
    } elseif {$section eq "partially unannotated" && [regexp {^  \S+$} $line]} {
        continue
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin eq "" && [get_ports -quiet $name] ne ""} {
            set pin [sta::get_port_pin [get_ports $name]]
        }
        if {[llength $pin] != 1} {
            lappend unparsed $line
        } elseif {[llength [net_loads $pin]]} {
            lappend unannotated $name
        }
    } else {
        lappend unparsed $line
    }
}
if {[dict size $sections] != 2 || [llength $unparsed] || $sections ne $listed} {
    report FAIL annotation "report not understood: sections [dict keys $sections], unparsed [first_items $unparsed 3]"
} elseif {[llength $unannotated] || [llength $partial]} {
    report FAIL annotation "[llength $unannotated] loaded drivers without parasitics ([first_items $unannotated 4]), [llength $partial] annotated in part ([first_items $partial 4])"
} else {
    report PASS annotation "every loaded net annotated, [dict get $sections unannotated] unloaded drivers left out"
}

# Constraints of the mode. The top's SDC times every level here, since the
# partitions' own constraints are not read, and its port budgets follow the
# built tree.
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set sdc_log [string trim [sta::redirect_string_end]]
if {$status} {
    give_up constraints $message
}
if {$sdc_log ne ""} {
    set lines [split $sdc_log \n]
    report FAIL constraints "[llength $lines] lines from read_sdc: [first_items $lines 3]"
}

# The top's SDC derates every cell by 5%. The SRAMs inside the partitions
# have a typical view only, so they get 10% here, as in the partitions' own
# constraints.
set sram_cells [get_lib_cells [lmap master $sram_masters {string cat */ $master}]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_propagated_clock [all_clocks]

# Timing
set rpt $out_dir/$run.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1 > $rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 1 >> $rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt

# Slew and capacitance across the partition pins. Each level's own sign-off
# sees only its side of such a net: the partitions take a driving cell at
# their inputs, and the top a pin capacitance at the partitions' pins.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical [sta::redirect_string_end]
set section ""
set over [dict create]
set unparsed {}
foreach line [split $electrical \n] {
    if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} continue
    if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
        set section $kind
        continue
    }
    if {$section ne "" && [regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line \
        -> pin limit value slack]} {
        dict set over $section $pin [list $value $limit]
        continue
    }
    lappend unparsed $line
}
if {[llength $unparsed]} {
    report FAIL electrical.$run "[llength $unparsed] unparsed lines: [first_items $unparsed 3]"
} elseif {[dict size $over] == 0} {
    report PASS electrical.$run "no pin over its slew or capacitance limit"
} else {
    set text {}
    foreach {kind unit} {slew ps capacitance fF} {
        if {![dict exists $over $kind]} continue
        set pins [dict get $over $kind]
        set sorted [lsort -real -decreasing -stride 2 -index {1 0} $pins]
        set worst_pin [lindex $sorted 0]
        set worst [lindex $sorted 1]
        lappend text [format "%d pins over the %s limit, worst %s at %.1f %s (limit %.1f)" [dict size $pins] $kind \
            $worst_pin [lindex $worst 0] $unit [lindex $worst 1]]
    }
    report FAIL electrical.$run [join $text ", "]
}

puts "Worst setup endpoints, $run"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 1
puts "Worst hold endpoints, $run"
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 1

foreach {check side} {setup max hold min} {
    set wns [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    set count [sta::endpoint_violation_count $side]
    if {$wns > 1e6} {
        report FAIL $check.$run "no constrained endpoint"
        continue
    }
    report [expr {$wns >= 0 ? "PASS" : "FAIL"}] $check.$run \
        [format "WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $wns $tns $count]
}

if {$mode ne "func"} {
    if {$failures} {
        puts "flat_timing $run: $failures failed, paths in $rpt"
        exit 1
    }
    puts "flat_timing $run: all passed, paths in $rpt"
    exit 0
}

# Clock window. Every register and SRAM clock pin of all levels, by clock
# and by level, the partition pins, and the clock-to-output delay of one
# cell of each kind to show which derate applies.
set clock_pins [all_registers -clock_pins]
foreach master $sram_masters {
    foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
        set pin [get_pins -quiet [get_full_name $inst]/$sram_clock_pin]
        if {$pin eq ""} {
            give_up window "[get_full_name $inst] has no pin $sram_clock_pin"
        }
        if {$pin ni $clock_pins} {
            lappend clock_pins $pin
        }
    }
}
if {![llength $clock_pins]} {
    give_up window "no register or SRAM clock pin"
}

proc level_of {name} {
    set head [lindex [split $name /] 0]
    if {[dict exists $::partitions $head]} {
        return $head
    }
    return top
}

# A hierarchical pin has no timing node, so a partition's clock pin is
# measured at the leaf pins behind it, the input of its first tree buffer
proc loads_behind {inst} {
    # A pin left open outside has no term, so its port net is found by name
    set term [[get_pins $inst/clk] term]
    set net [expr {$term eq "NULL" ? "NULL" : [$term net]}]
    if {$net eq "NULL"} {
        set net [get_nets -quiet $inst/clk]
    }
    if {$net eq ""} {
        return {}
    }
    set loads {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] && [$other is_load] && [string match $inst/* [get_full_name $other]]} {
            lappend loads $other
        }
    }
    $pins finish
    return $loads
}

set entries {}
foreach {inst level} $partitions {
    set loads [loads_behind $inst]
    if {![llength $loads]} {
        report FAIL top_tree.$inst "nothing behind the clock pin"
        continue
    }
    dict set entries $inst $loads
}

set probes {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
    set name [get_full_name $inst]
    set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
    dict set probes $name [list sram [get_pins $name/$sram_clock_pin] $output]
}
set probed_levels {}
foreach pin $clock_pins {
    set inst [get_cells -of_objects $pin]
    set level [level_of [get_full_name $inst]]
    if {[get_property $inst ref_name] ne "SDFHx1_ASAP7_75t_R" || $level in $probed_levels} continue
    lappend probed_levels $level
    dict set probes [get_full_name $inst] [list cell $pin [get_pins -of_objects $inst -filter "direction == output"]]
}

proc number {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no arrival for $what ($value)"
    }
    return $value
}

# Early and late arrival in ps of the rising clock edge at a pin
proc arrival {pin} {
    set name [get_full_name $pin]
    return [list [number [get_property $pin arrival_min_rise] "$name early"] \
        [number [get_property $pin arrival_max_rise] "$name late"]]
}

# Clock-to-output delay of a probe, early and late, over both output edges
proc probe_delay {clock_pin output} {
    lassign [arrival $clock_pin] early late
    set out_early [expr {min([get_property $output arrival_min_rise], [get_property $output arrival_min_fall])}]
    set out_late [expr {max([get_property $output arrival_max_rise], [get_property $output arrival_max_fall])}]
    set name [get_full_name $output]
    return [list [expr {[number $out_early $name] - $early}] [expr {[number $out_late $name] - $late}]]
}

# One pass over every pin with the derates as they stand
proc measure {phase} {
    global clock_pins pin_clock pin_level pin_times entries entry_times probes probe_times
    set unclocked {}
    set mixed {}
    foreach pin $clock_pins {
        set name [get_full_name $pin]
        set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
        if {![llength $clocks]} {
            lappend unclocked $name
            continue
        }
        if {[llength $clocks] > 1} {
            lappend mixed $name
            continue
        }
        set pin_clock($name) [lindex $clocks 0]
        set pin_level($name) [level_of $name]
        set pin_times($phase,$name) [arrival $pin]
    }
    if {[llength $unclocked]} {
        report FAIL clock_pins.$phase "[llength $unclocked] clock pins without a clock: [first_items $unclocked 4]"
    }
    if {[llength $mixed]} {
        report FAIL clock_pins.$phase "[llength $mixed] clock pins with several clocks: [first_items $mixed 4]"
    }
    if {![llength $unclocked] && ![llength $mixed]} {
        report PASS clock_pins.$phase "[llength $clock_pins] register and SRAM clock pins, each on one clock"
    }
    dict for {inst loads} $entries {
        set early {}
        set late {}
        set missing {}
        foreach load $loads {
            if {[catch {arrival $load} found]} {
                lappend missing [get_full_name $load]
                continue
            }
            lappend early [lindex $found 0]
            lappend late [lindex $found 1]
        }
        if {[llength $missing]} {
            report FAIL top_tree.$inst "$phase, no clock arrival behind the pin at [first_items $missing 3]"
        } elseif {[llength $early]} {
            set entry_times($phase,$inst) [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
        }
    }
    dict for {name probe} $probes {
        lassign $probe kind clock_pin output
        if {[catch {probe_delay $clock_pin $output} found]} {
            report FAIL derate.$phase "$name: $found"
            continue
        }
        set probe_times($phase,$name) $found
    }
}

# Smallest early, largest late, mean of the midpoints, and the skew between them
proc spread {pairs} {
    set earliest 1e30
    set latest -1e30
    set sum 0.0
    foreach pair $pairs {
        lassign $pair early late
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    return [list $earliest $latest [expr {$sum / [llength $pairs]}] [expr {$latest - $earliest}]]
}

proc spread_text {count figures} {
    lassign $figures earliest latest mean skew
    return [format "%5d pins, %6.1f to %6.1f ps, mean %6.1f, skew %5.1f" $count $earliest $latest $mean $skew]
}

proc pairs_of {phase clock {where *}} {
    global pin_clock pin_level pin_times
    set pairs {}
    foreach name [array names pin_clock] {
        if {$pin_clock($name) eq $clock && [string match $where $pin_level($name)]} {
            lappend pairs $pin_times($phase,$name)
        }
    }
    return $pairs
}

proc within {value low high} {
    return [expr {$value >= $low && $value <= $high}]
}

measure derated
unset_timing_derate
measure nominal

set clk_pins [pairs_of nominal clk]
if {![llength $clk_pins]} {
    give_up window "no pin of clk has an arrival"
}
set judged [expr {$corner eq "ss"}]

# The specification's cap and skew, with the derates
lassign [spread [pairs_of derated clk]] earliest latest mean skew
report INFO window.clk.$corner.derated [spread_text [llength $clk_pins] [list $earliest $latest $mean $skew]]
report [expr {$latest <= 595 ? "PASS" : "FAIL"}] insertion.clk.$corner \
    [format "latest %.1f ps with the derates, cap 595" $latest]
report [expr {$skew <= 100 ? "PASS" : "FAIL"}] skew.clk.$corner \
    [format "%.1f ps with the derates, limit 100" $skew]

# The plan's window and its parts, nominal
set figures [spread $clk_pins]
report INFO window.clk.$corner.nominal [spread_text [llength $clk_pins] $figures]
lassign $figures earliest latest
set status [expr {$judged ? ([within $earliest 510 550] && [within $latest 510 550] ? "PASS" : "FAIL") : "INFO"}]
report $status window.clk.$corner [format "%.1f to %.1f ps nominal, plan 510 to 550" $earliest $latest]

foreach where [concat top [dict keys $partitions]] {
    set pairs [pairs_of nominal clk $where]
    if {![llength $pairs]} {
        report FAIL level.$where.$corner "no clock pin of clk"
        continue
    }
    report INFO level.$where.$corner [spread_text [llength $pairs] [spread $pairs]]
}

set pin_pairs {}
foreach inst [dict keys $partitions] {
    if {![info exists entry_times(nominal,$inst)]} continue
    lappend pin_pairs $entry_times(nominal,$inst)
    lassign $entry_times(nominal,$inst) pin_early pin_late
    set status [expr {$judged ? ([within $pin_early 230 240] && [within $pin_late 230 240] ? "PASS" : "FAIL") : "INFO"}]
    report $status top_tree.$inst.$corner [format "clock pin at %.1f to %.1f ps, plan 230 to 240" $pin_early $pin_late]

    set low 1e30
    set high -1e30
    foreach name [array names pin_level] {
        if {$pin_level($name) ne $inst || $pin_clock($name) ne "clk"} continue
        lassign $pin_times(nominal,$name) early late
        set low [expr {min($low, $early - $pin_early)}]
        set high [expr {max($high, $late - $pin_late)}]
    }
    if {$low > $high} {
        report FAIL partition_tree.$inst.$corner "no register behind the pin"
        continue
    }
    set status [expr {$judged ? ([within $low 280 310] && [within $high 280 310] ? "PASS" : "FAIL") : "INFO"}]
    report $status partition_tree.$inst.$corner \
        [format "pin to registers %.1f to %.1f ps, spread %.1f, plan 280 to 310" $low $high [expr {$high - $low}]]
}
if {[llength $pin_pairs] == [dict size $partitions]} {
    lassign [spread $pin_pairs] earliest latest
    report INFO top_tree.$corner [format "partition pins %.1f to %.1f ps, spread %.1f, plan 10" \
        $earliest $latest [expr {$latest - $earliest}]]
}

# Outliers, nominal
set ranked {}
foreach name [array names pin_clock] {
    if {$pin_clock($name) ne "clk"} continue
    lassign $pin_times(nominal,$name) early late
    lappend ranked [list $name $early $late]
}
puts "Earliest clk pins, $corner nominal"
foreach entry [lrange [lsort -real -increasing -index 1 $ranked] 0 9] {
    puts [format "  %7.1f %7.1f  %s" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
}
puts "Latest clk pins, $corner nominal"
foreach entry [lrange [lsort -real -decreasing -index 2 $ranked] 0 9] {
    puts [format "  %7.1f %7.1f  %s" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
}

# The APB clock's own tree, held to the same cap and skew
set pclk_pins [pairs_of nominal pclk]
if {[llength $pclk_pins]} {
    report INFO window.pclk.$corner.nominal [spread_text [llength $pclk_pins] [spread $pclk_pins]]
    lassign [spread [pairs_of derated pclk]] earliest latest mean skew
    report INFO window.pclk.$corner.derated [spread_text [llength $pclk_pins] [list $earliest $latest $mean $skew]]
    report [expr {$latest <= 595 ? "PASS" : "FAIL"}] insertion.pclk.$corner \
        [format "latest %.1f ps with the derates, cap 595" $latest]
    report [expr {$skew <= 100 ? "PASS" : "FAIL"}] skew.pclk.$corner \
        [format "%.1f ps with the derates, limit 100" $skew]
} else {
    report FAIL window.pclk.$corner "no pin of pclk has an arrival"
}

# Derates in effect: 10% on every SRAM, 5% on the flops of every level
foreach kind {sram cell} {
    set expected [dict get {sram {0.90 1.10} cell {0.95 1.05}} $kind]
    set ratios {}
    set wrong {}
    dict for {name probe} $probes {
        if {[lindex $probe 0] ne $kind} continue
        if {![info exists probe_times(derated,$name)] || ![info exists probe_times(nominal,$name)]} continue
        lassign $probe_times(derated,$name) derated_early derated_late
        lassign $probe_times(nominal,$name) nominal_early nominal_late
        set ratio [list [expr {$derated_early / $nominal_early}] [expr {$derated_late / $nominal_late}]]
        lappend ratios $ratio
        foreach found $ratio want $expected {
            if {abs($found - $want) > 0.002} {
                lappend wrong [format "%s %.3f" $name $found]
            }
        }
    }
    if {![llength $ratios]} {
        report FAIL derate.$kind.$corner "nothing probed"
        continue
    }
    set early_ratios [lmap ratio $ratios {lindex $ratio 0}]
    set late_ratios [lmap ratio $ratios {lindex $ratio 1}]
    set text [format "%d probes, early %.3f to %.3f, late %.3f to %.3f, wanted %s" [llength $ratios] \
        [tcl::mathfunc::min {*}$early_ratios] [tcl::mathfunc::max {*}$early_ratios] \
        [tcl::mathfunc::min {*}$late_ratios] [tcl::mathfunc::max {*}$late_ratios] [join $expected " and "]]
    if {[llength $wrong]} {
        append text ", off: [first_items $wrong 4]"
    }
    report [expr {[llength $wrong] ? "FAIL" : "PASS"}] derate.$kind.$corner $text
}

# Every pin, for the record
set table $out_dir/clock_window_$corner.txt
set file [open $table w]
puts $file "# Written by scripts/flat_timing.tcl: pin, clock, level, early and late arrival in ps, nominal then with the derates"
foreach name [lsort [array names pin_clock]] {
    puts $file [format "%s %s %s %.1f %.1f %.1f %.1f" $name $pin_clock($name) $pin_level($name) \
        {*}$pin_times(nominal,$name) {*}$pin_times(derated,$name)]
}
close $file

if {$failures} {
    puts "flat_timing $run: $failures failed, paths in $rpt, pins in $table"
    exit 1
}
puts "flat_timing $run: all passed, paths in $rpt, pins in $table"
