# Views of the placed partition for the top: its LEF once, and a Liberty for
# each corner (ss, tt and ff), each corner in its own session so that one corner's
# clock-to-output never leaks into the other's view
source flow/load.tcl
set corner $::env(CORNER)
set timing_view 1
open_checkpoint $build_dir/place.odb $sdc_func $corner
estimate_parasitics -placement

write_timing_model -library_name ${top}_$corner -cell_name $top $build_dir/${top}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
}
