# Global placement, after the checks that stop the flow
source flow/load.tcl
source flow/checks.tcl

read_libs
read_db $build_dir/spares.odb
read_flow_constraints read_constraints_strictly
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

check_constrained
check_macros
check_supplies

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Every switching port gets its own buffer
buffer_ports -inputs -outputs -buffer_cell $port_buffer

global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

save_checkpoint $build_dir/global_place.odb
