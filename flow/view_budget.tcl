# Transition budgets at a partition's inputs, written into its Liberty views
# so that the top's repair and sign-off hold the pins to them.
#
# write_timing_model gives an input pin a capacitance and no slew limit, so
# the top's tools check nothing at the partitions' pins. The partitions'
# own sign-off drives rst_n from a BUFx4, about 55 ps at the pin. In one
# top build a BUFx24 drove lane 0's rst_n through 58.8 fF of wire over lane
# 1 and the pin read 613 ps, and the lane's synchronous reset paths then
# missed setup by 132.7 ps in flat timing while the top's own timing, which
# reads the view's arcs, passed. The budget leaves the reset's 400 ps input
# delay its margin.
set input_transition_budgets {rst_n 150.0}

proc add_input_budgets {lib_file} {
    global input_transition_budgets
    set channel [open $lib_file]
    set lines [split [read $channel] \n]
    close $channel
    set out {}
    set pin ""
    set done {}
    foreach line $lines {
        lappend out $line
        if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
            if {[dict exists $input_transition_budgets $pin]} {
                lappend out "${indent}max_transition : [dict get $input_transition_budgets $pin];"
                lappend done $pin
            }
            set pin ""
        }
    }
    foreach pin [dict keys $input_transition_budgets] {
        if {$pin ni $done} {
            error "input pin $pin not found in $lib_file"
        }
    }
    set channel [open $lib_file w]
    puts -nonewline $channel [join $out \n]
    close $channel
    puts "Views: [join $done {, }] of $lib_file limited to [join [dict values $input_transition_budgets] {, }] ps"
}
