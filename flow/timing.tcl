# Placed timing of one mode at one corner, with the placement's wire estimates
source flow/load.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
open_checkpoint $build_dir/place.odb [set sdc_$mode] $corner
estimate_parasitics -placement

set report $build_dir/timing/${mode}_$corner.rpt
file mkdir $build_dir/timing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
set summary [format "%-6s %-3s setup WNS %8.1f ps TNS %10.1f ps  hold WNS %8.1f ps TNS %10.1f ps" \
    $mode $corner [expr {$setup_wns * 1e12}] [expr {$setup_tns * 1e12}] \
    [expr {$hold_wns * 1e12}] [expr {$hold_tns * 1e12}]]
puts $summary
set file [open $build_dir/timing/${mode}_$corner.summary w]
puts $file $summary
close $file
