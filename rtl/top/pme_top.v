// PME block: lane manager, four match lanes, the pipeline registers between
// them, the register file behind its APB crossing, and the event counters.
// Every transfer ready at the pins is gated by its domain's reset, which
// asserts at once with the reset pin, so no port takes a transfer while the
// logic behind it is in reset.
module pme_top (
    input clk,
    input rst_n,
    input pclk,
    input presetn,
    input scan_en,
    input test_mode,
    input [22:0] scan_in,
    output [22:0] scan_out,
    input s_offs_tvalid,
    output s_offs_tready,
    input [127:0] s_offs_tdata,
    input [3:0] s_offs_tuser,
    input [15:0] s_offs_tkeep,
    input s_offs_tlast,
    input s_vals_tvalid,
    output s_vals_tready,
    input [511:0] s_vals_tdata,
    input [63:0] s_vals_tkeep,
    input s_vals_tlast,
    output m_res_tvalid,
    input m_res_tready,
    output [63:0] m_res_tdata,
    output [7:0] m_res_tkeep,
    output m_res_tlast,
    input apb_psel,
    input apb_penable,
    input apb_pwrite,
    input [11:0] apb_paddr,
    input [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output apb_pready,
    output apb_pslverr
);

    wire core_rst_n;
    wire apb_rst_n;
    wire core_running;

    wire manager_offs_tready;
    wire manager_vals_tready;

    wire [3:0] dist_line_lanes;
    wire dist_line_pattern;
    wire [511:0] dist_line_data;
    wire [3:0] dist_desc_lanes;
    wire dist_desc_close;
    wire dist_desc_end;
    wire [31:0] dist_desc_data;

    wire [3:0] lane_line_valid;
    wire north_line_pattern;
    wire [511:0] north_line_data;
    wire [3:0] lane_desc_valid;
    wire north_desc_close;
    wire north_desc_end;
    wire [31:0] north_desc_data;
    wire south_line_pattern;
    wire [511:0] south_line_data;
    wire south_desc_close;
    wire south_desc_end;
    wire [31:0] south_desc_data;

    wire [3:0] lane_res_valid;
    wire [3:0] lane_res_ready;
    wire [3:0] lane_res_match;
    wire [3:0] lane_res_last;
    wire [3:0] lane_res_bank_free;
    wire [3:0] lane_stat_row;
    wire [3:0] lane_stat_match;
    wire [3:0] lane_stat_parity_error;

    wire [3:0] res_valid;
    wire [3:0] res_ready;
    wire [3:0] res_match;
    wire [3:0] res_last;
    wire [3:0] res_bank_free;
    wire [3:0] stat_row;
    wire [3:0] stat_match;
    wire [3:0] stat_parity_error;

    wire bitmap_tvalid;
    wire bitmap_tready;
    wire [63:0] bitmap_tdata;
    wire [7:0] bitmap_tkeep;
    wire bitmap_tlast;
    wire out_tvalid;
    wire out_busy;

    wire cfg_enable;
    wire [3:0] cfg_slot;
    wire cfg_pat_valid;
    wire cfg_pat_ready;
    wire [7:0] cfg_pat_addr;
    wire [95:0] cfg_pat_data;
    wire stat_idle;
    wire stat_offs_beat;
    wire stat_vals_beat;
    wire stat_vals_stall;
    wire stat_word;
    wire stat_offset_error;
    wire stat_long_row;

    wire request;
    wire request_write;
    wire [9:0] request_index;
    wire [31:0] request_wdata;
    wire acknowledge;
    wire [31:0] response_rdata;
    wire response_error;
    wire apb_answer;
    wire apb_error;

    wire counter_clear;
    wire snapshot_start;
    wire [2:0] snapshot_select;
    wire snapshot_valid;
    wire [63:0] snapshot_value;

    // Reset synchronizers
    pme_reset_sync u_core_reset (
        .clk(clk),
        .rst_in_n(rst_n),
        .rst_out_n(core_rst_n)
    );

    pme_reset_sync u_apb_reset (
        .clk(pclk),
        .rst_in_n(presetn),
        .rst_out_n(apb_rst_n)
    );

    // Core reset as seen by the APB side
    pme_reset_sync u_core_reset_apb (
        .clk(pclk),
        .rst_in_n(rst_n),
        .rst_out_n(core_running)
    );

    // Lane manager
    pme_manager u_manager (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[19:16]),
        .scan_out(scan_out[19:16]),
        .s_offs_tvalid(s_offs_tvalid),
        .s_offs_tready(manager_offs_tready),
        .s_offs_tdata(s_offs_tdata),
        .s_offs_tuser(s_offs_tuser),
        .s_offs_tkeep(s_offs_tkeep),
        .s_offs_tlast(s_offs_tlast),
        .s_vals_tvalid(s_vals_tvalid),
        .s_vals_tready(manager_vals_tready),
        .s_vals_tdata(s_vals_tdata),
        .s_vals_tkeep(s_vals_tkeep),
        .s_vals_tlast(s_vals_tlast),
        .dist_line_lanes(dist_line_lanes),
        .dist_line_pattern(dist_line_pattern),
        .dist_line_data(dist_line_data),
        .dist_desc_lanes(dist_desc_lanes),
        .dist_desc_close(dist_desc_close),
        .dist_desc_end(dist_desc_end),
        .dist_desc_data(dist_desc_data),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .res_match(res_match),
        .res_last(res_last),
        .res_bank_free(res_bank_free),
        .bitmap_tvalid(bitmap_tvalid),
        .bitmap_tready(bitmap_tready),
        .bitmap_tdata(bitmap_tdata),
        .bitmap_tkeep(bitmap_tkeep),
        .bitmap_tlast(bitmap_tlast),
        .cfg_enable(cfg_enable),
        .cfg_slot(cfg_slot),
        .cfg_pat_valid(cfg_pat_valid),
        .cfg_pat_ready(cfg_pat_ready),
        .cfg_pat_addr(cfg_pat_addr),
        .cfg_pat_data(cfg_pat_data),
        .stat_idle(stat_idle),
        .stat_offs_beat(stat_offs_beat),
        .stat_vals_beat(stat_vals_beat),
        .stat_vals_stall(stat_vals_stall),
        .stat_word(stat_word),
        .stat_offset_error(stat_offset_error),
        .stat_long_row(stat_long_row)
    );

    // Stream readies, closed as soon as rst_n falls
    assign s_offs_tready = manager_offs_tready & core_rst_n;
    assign s_vals_tready = manager_vals_tready & core_rst_n;

    // Distribution bus, north copy for lanes 0 and 1
    pme_dist_pipe u_dist_north (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .line_lanes(dist_line_lanes[1:0]),
        .line_pattern(dist_line_pattern),
        .line_data(dist_line_data),
        .desc_lanes(dist_desc_lanes[1:0]),
        .desc_close(dist_desc_close),
        .desc_end(dist_desc_end),
        .desc_data(dist_desc_data),
        .lane_line_valid(lane_line_valid[1:0]),
        .lane_line_pattern(north_line_pattern),
        .lane_line_data(north_line_data),
        .lane_desc_valid(lane_desc_valid[1:0]),
        .lane_desc_close(north_desc_close),
        .lane_desc_end(north_desc_end),
        .lane_desc_data(north_desc_data)
    );

    // Distribution bus, south copy for lanes 2 and 3
    pme_dist_pipe u_dist_south (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .line_lanes(dist_line_lanes[3:2]),
        .line_pattern(dist_line_pattern),
        .line_data(dist_line_data),
        .desc_lanes(dist_desc_lanes[3:2]),
        .desc_close(dist_desc_close),
        .desc_end(dist_desc_end),
        .desc_data(dist_desc_data),
        .lane_line_valid(lane_line_valid[3:2]),
        .lane_line_pattern(south_line_pattern),
        .lane_line_data(south_line_data),
        .lane_desc_valid(lane_desc_valid[3:2]),
        .lane_desc_close(south_desc_close),
        .lane_desc_end(south_desc_end),
        .lane_desc_data(south_desc_data)
    );

    // Match lanes
    pme_lane u_lane0 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0]),
        .dist_line_valid(lane_line_valid[0]),
        .dist_line_pattern(north_line_pattern),
        .dist_line_data(north_line_data),
        .dist_desc_valid(lane_desc_valid[0]),
        .dist_desc_close(north_desc_close),
        .dist_desc_end(north_desc_end),
        .dist_desc_data(north_desc_data),
        .res_valid(lane_res_valid[0]),
        .res_ready(lane_res_ready[0]),
        .res_match(lane_res_match[0]),
        .res_last(lane_res_last[0]),
        .res_bank_free(lane_res_bank_free[0]),
        .stat_row(lane_stat_row[0]),
        .stat_match(lane_stat_match[0]),
        .stat_parity_error(lane_stat_parity_error[0])
    );

    pme_lane u_lane1 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4]),
        .dist_line_valid(lane_line_valid[1]),
        .dist_line_pattern(north_line_pattern),
        .dist_line_data(north_line_data),
        .dist_desc_valid(lane_desc_valid[1]),
        .dist_desc_close(north_desc_close),
        .dist_desc_end(north_desc_end),
        .dist_desc_data(north_desc_data),
        .res_valid(lane_res_valid[1]),
        .res_ready(lane_res_ready[1]),
        .res_match(lane_res_match[1]),
        .res_last(lane_res_last[1]),
        .res_bank_free(lane_res_bank_free[1]),
        .stat_row(lane_stat_row[1]),
        .stat_match(lane_stat_match[1]),
        .stat_parity_error(lane_stat_parity_error[1])
    );

    pme_lane u_lane2 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8]),
        .dist_line_valid(lane_line_valid[2]),
        .dist_line_pattern(south_line_pattern),
        .dist_line_data(south_line_data),
        .dist_desc_valid(lane_desc_valid[2]),
        .dist_desc_close(south_desc_close),
        .dist_desc_end(south_desc_end),
        .dist_desc_data(south_desc_data),
        .res_valid(lane_res_valid[2]),
        .res_ready(lane_res_ready[2]),
        .res_match(lane_res_match[2]),
        .res_last(lane_res_last[2]),
        .res_bank_free(lane_res_bank_free[2]),
        .stat_row(lane_stat_row[2]),
        .stat_match(lane_stat_match[2]),
        .stat_parity_error(lane_stat_parity_error[2])
    );

    pme_lane u_lane3 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12]),
        .dist_line_valid(lane_line_valid[3]),
        .dist_line_pattern(south_line_pattern),
        .dist_line_data(south_line_data),
        .dist_desc_valid(lane_desc_valid[3]),
        .dist_desc_close(south_desc_close),
        .dist_desc_end(south_desc_end),
        .dist_desc_data(south_desc_data),
        .res_valid(lane_res_valid[3]),
        .res_ready(lane_res_ready[3]),
        .res_match(lane_res_match[3]),
        .res_last(lane_res_last[3]),
        .res_bank_free(lane_res_bank_free[3]),
        .stat_row(lane_stat_row[3]),
        .stat_match(lane_stat_match[3]),
        .stat_parity_error(lane_stat_parity_error[3])
    );

    // Result buses
    pme_result_pipe u_result_pipe0 (
        .clk(clk),
        .rst_n(core_rst_n),
        .lane_valid(lane_res_valid[0]),
        .lane_ready(lane_res_ready[0]),
        .lane_match(lane_res_match[0]),
        .lane_last(lane_res_last[0]),
        .lane_bank_free(lane_res_bank_free[0]),
        .lane_stat_row(lane_stat_row[0]),
        .lane_stat_match(lane_stat_match[0]),
        .lane_stat_parity_error(lane_stat_parity_error[0]),
        .manager_valid(res_valid[0]),
        .manager_ready(res_ready[0]),
        .manager_match(res_match[0]),
        .manager_last(res_last[0]),
        .manager_bank_free(res_bank_free[0]),
        .stat_row(stat_row[0]),
        .stat_match(stat_match[0]),
        .stat_parity_error(stat_parity_error[0])
    );

    pme_result_pipe u_result_pipe1 (
        .clk(clk),
        .rst_n(core_rst_n),
        .lane_valid(lane_res_valid[1]),
        .lane_ready(lane_res_ready[1]),
        .lane_match(lane_res_match[1]),
        .lane_last(lane_res_last[1]),
        .lane_bank_free(lane_res_bank_free[1]),
        .lane_stat_row(lane_stat_row[1]),
        .lane_stat_match(lane_stat_match[1]),
        .lane_stat_parity_error(lane_stat_parity_error[1]),
        .manager_valid(res_valid[1]),
        .manager_ready(res_ready[1]),
        .manager_match(res_match[1]),
        .manager_last(res_last[1]),
        .manager_bank_free(res_bank_free[1]),
        .stat_row(stat_row[1]),
        .stat_match(stat_match[1]),
        .stat_parity_error(stat_parity_error[1])
    );

    pme_result_pipe u_result_pipe2 (
        .clk(clk),
        .rst_n(core_rst_n),
        .lane_valid(lane_res_valid[2]),
        .lane_ready(lane_res_ready[2]),
        .lane_match(lane_res_match[2]),
        .lane_last(lane_res_last[2]),
        .lane_bank_free(lane_res_bank_free[2]),
        .lane_stat_row(lane_stat_row[2]),
        .lane_stat_match(lane_stat_match[2]),
        .lane_stat_parity_error(lane_stat_parity_error[2]),
        .manager_valid(res_valid[2]),
        .manager_ready(res_ready[2]),
        .manager_match(res_match[2]),
        .manager_last(res_last[2]),
        .manager_bank_free(res_bank_free[2]),
        .stat_row(stat_row[2]),
        .stat_match(stat_match[2]),
        .stat_parity_error(stat_parity_error[2])
    );

    pme_result_pipe u_result_pipe3 (
        .clk(clk),
        .rst_n(core_rst_n),
        .lane_valid(lane_res_valid[3]),
        .lane_ready(lane_res_ready[3]),
        .lane_match(lane_res_match[3]),
        .lane_last(lane_res_last[3]),
        .lane_bank_free(lane_res_bank_free[3]),
        .lane_stat_row(lane_stat_row[3]),
        .lane_stat_match(lane_stat_match[3]),
        .lane_stat_parity_error(lane_stat_parity_error[3]),
        .manager_valid(res_valid[3]),
        .manager_ready(res_ready[3]),
        .manager_match(res_match[3]),
        .manager_last(res_last[3]),
        .manager_bank_free(res_bank_free[3]),
        .stat_row(stat_row[3]),
        .stat_match(stat_match[3]),
        .stat_parity_error(stat_parity_error[3])
    );

    // Result port
    pme_out_stage u_out_stage (
        .clk(clk),
        .rst_n(core_rst_n),
        .bitmap_tvalid(bitmap_tvalid),
        .bitmap_tready(bitmap_tready),
        .bitmap_tdata(bitmap_tdata),
        .bitmap_tkeep(bitmap_tkeep),
        .bitmap_tlast(bitmap_tlast),
        .res_tvalid(out_tvalid),
        .res_tready(m_res_tready),
        .res_tdata(m_res_tdata),
        .res_tkeep(m_res_tkeep),
        .res_tlast(m_res_tlast),
        .busy(out_busy)
    );

    // The word on the port is withdrawn as rst_n falls, so none is taken in reset
    assign m_res_tvalid = out_tvalid & core_rst_n;

    // Register access, APB side
    pme_apb_regs u_apb_regs (
        .pclk(pclk),
        .rst_n(apb_rst_n),
        .scan_en(scan_en),
        .core_running(core_running),
        .psel(apb_psel),
        .penable(apb_penable),
        .pwrite(apb_pwrite),
        .paddr(apb_paddr),
        .pwdata(apb_pwdata),
        .prdata(apb_prdata),
        .pready(apb_answer),
        .pslverr(apb_error),
        .request(request),
        .request_write(request_write),
        .request_index(request_index),
        .request_wdata(request_wdata),
        .acknowledge(acknowledge),
        .response_rdata(response_rdata),
        .response_error(response_error)
    );

    // pready falls with presetn
    assign apb_pready = apb_answer & apb_rst_n;
    assign apb_pslverr = apb_error;

    // Register access, core side
    pme_cfg_sync u_cfg_sync (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .request(request),
        .request_write(request_write),
        .request_index(request_index),
        .request_wdata(request_wdata),
        .acknowledge(acknowledge),
        .response_rdata(response_rdata),
        .response_error(response_error),
        .cfg_enable(cfg_enable),
        .cfg_slot(cfg_slot),
        .cfg_pat_valid(cfg_pat_valid),
        .cfg_pat_ready(cfg_pat_ready),
        .cfg_pat_addr(cfg_pat_addr),
        .cfg_pat_data(cfg_pat_data),
        .stat_idle(stat_idle & !out_busy),
        .stat_parity_error(stat_parity_error),
        .stat_offset_error(stat_offset_error),
        .stat_long_row(stat_long_row),
        .counter_clear(counter_clear),
        .snapshot_start(snapshot_start),
        .snapshot_select(snapshot_select),
        .snapshot_valid(snapshot_valid),
        .snapshot_value(snapshot_value)
    );

    // Event counters
    pme_counters u_counters (
        .clk(clk),
        .rst_n(core_rst_n),
        .clear(counter_clear),
        .stat_row(stat_row),
        .stat_match(stat_match),
        .stat_vals_beat(stat_vals_beat),
        .stat_offs_beat(stat_offs_beat),
        .stat_word(stat_word),
        .stat_vals_stall(stat_vals_stall),
        .snapshot_start(snapshot_start),
        .snapshot_select(snapshot_select),
        .snapshot_valid(snapshot_valid),
        .snapshot_value(snapshot_value)
    );

    // The top's own chains are stitched by the flow
    assign scan_out[22:20] = 3'b000;

endmodule
