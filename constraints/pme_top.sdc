# PME top, constraints shared by both modes

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Pin drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Input streams at the west edge: the fetch neighbour abuts, and tready
# goes back to it with the same budget
set stream_inputs [get_ports {s_offs_tvalid s_offs_tdata* s_offs_tuser* s_offs_tkeep* s_offs_tlast
    s_vals_tvalid s_vals_tdata* s_vals_tkeep* s_vals_tlast}]
set_input_delay {*}$core_outside -max 400 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 400 [get_ports {s_offs_tready s_vals_tready}]
set_output_delay {*}$core_outside -min 0 [get_ports {s_offs_tready s_vals_tready}]

# Results at the east edge: the aggregation unit is across the die
set_output_delay {*}$core_outside -max 560 [get_ports {m_res_tvalid m_res_tdata* m_res_tkeep* m_res_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_res_tvalid m_res_tdata* m_res_tkeep* m_res_tlast}]
set_input_delay {*}$core_outside -max 560 [get_ports m_res_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_res_tready]

# APB at the south edge
set_input_delay {*}$apb_outside -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan ports: chains 0 to 21 shift on clk, chain 22 on pclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21]}]
set_input_delay {*}$core_outside -max 300 [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$core_outside -min 0 [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_output_delay {*}$core_outside -max 300 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[22]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[22]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[22]}]

# APB accesses cross to the core and back through a four-phase handshake.
# Each request and acknowledge level passes a two-stage synchronizer, and the
# address, data and read data are held stable while the level is up and
# loaded only on its synchronized edge. So every crossing path needs only a
# bound of one core period, counted without clock latency, and no hold check.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Both resets assert asynchronously at the reset synchronizers and the
# ready gates, and release through the synchronizers, so they need a bound
# but no hold check against either clock.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
