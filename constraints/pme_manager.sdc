# Lane manager partition, constraints shared by both modes

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the cell derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64 */fakeram7_256x32}]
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

# Input streams: the block's 400 ps plus the top's pin buffer and the 5 um to the west edge
set stream_inputs [get_ports {s_offs_tvalid s_offs_tdata* s_offs_tuser* s_offs_tkeep* s_offs_tlast
    s_vals_tvalid s_vals_tdata* s_vals_tkeep* s_vals_tlast}]
set_input_delay {*}$outside -max 440 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs

# The top gates tready with the reset and buffers it at the pin
set_output_delay {*}$outside -max 460 [get_ports {s_offs_tready s_vals_tready}]
set_output_delay {*}$outside -min 0 [get_ports {s_offs_tready s_vals_tready}]

# Distribution and result buses, one channel away from the top's pipe registers
set_output_delay {*}$outside -max 300 [get_ports {dist_* res_ready*}]
set_output_delay {*}$outside -min 0 [get_ports {dist_* res_ready*}]
set_input_delay {*}$outside -max 300 [get_ports {res_valid* res_match* res_last* res_bank_free*}]
set_input_delay {*}$outside -min 0 [get_ports {res_valid* res_match* res_last* res_bank_free*}]

# Bitmap words to the out stage beside the manager
set_output_delay {*}$outside -max 300 [get_ports {bitmap_tvalid bitmap_tdata* bitmap_tkeep* bitmap_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {bitmap_tvalid bitmap_tdata* bitmap_tkeep* bitmap_tlast}]
set_input_delay {*}$outside -max 300 [get_ports bitmap_tready]
set_input_delay {*}$outside -min 0 [get_ports bitmap_tready]

# Register file and counters sit in the APB band, two lanes south
set_input_delay {*}$outside -max 500 [get_ports {cfg_enable cfg_slot* cfg_pat_valid cfg_pat_addr* cfg_pat_data*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_enable cfg_slot* cfg_pat_valid cfg_pat_addr* cfg_pat_data*}]
set_output_delay {*}$outside -max 500 [get_ports {cfg_pat_ready stat_*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_pat_ready stat_*}]

# Synchronous reset from the top's reset synchronizer, which fans out to every partition
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports
set_input_delay {*}$outside -max 300 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
