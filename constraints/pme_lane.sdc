# Match lane partition, constraints shared by both modes

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the cell derate
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Pin drivers and loads. The timing views are written with timing_view set,
# without the driver, because write_timing_model folds it into every arc.
if {![info exists timing_view] || !$timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Distribution bus and result handshake, one channel away from the top's pipe registers
set_input_delay {*}$outside -max 300 [get_ports {dist_* res_ready}]
set_input_delay {*}$outside -min 0 [get_ports {dist_* res_ready}]
set_output_delay {*}$outside -max 300 [get_ports {res_valid res_match res_last res_bank_free stat_*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_match res_last res_bank_free stat_*}]

# Synchronous reset from the top's reset synchronizer, which fans out to every partition
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports
set_input_delay {*}$outside -max 300 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
