# Views of the finished partition for the top: its LEF once, and a Liberty
# for each corner (ss, tt and ff), each corner in its own session so that one
# corner's clock-to-output never leaks into the other's view
source flow/load.tcl
source flow/view_budget.tcl
set corner $::env(CORNER)
set timing_view 1
set ::clock_tree_built 1
open_checkpoint $build_dir/final.odb $sdc_func $corner
read_spef $build_dir/final.spef

write_timing_model -library_name ${top}_$corner -cell_name $top $build_dir/${top}_$corner.lib
add_input_budgets $build_dir/${top}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
}
