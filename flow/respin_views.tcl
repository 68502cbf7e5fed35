# Views of the respin lane for the top, written as flow/abstract.tcl writes the base's
source flow/load.tcl
source flow/view_budget.tcl
set corner $::env(CORNER)
set lane_dir $::env(RESPIN_DIR)
set timing_view 1
set ::clock_tree_built 1
open_checkpoint $lane_dir/final.odb $sdc_func $corner
read_spef $lane_dir/final.spef

write_timing_model -library_name ${top}_$corner -cell_name $top $lane_dir/${top}_$corner.lib
add_input_budgets $lane_dir/${top}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $lane_dir/$top.lef
}
