// Lane manager partition: offsets FIFO, values staging, pattern store,
// batch cutter and result collector.
module pme_manager (
    input clk,
    input rst_n,
    input scan_en,
    input test_mode,
    input [3:0] scan_in,
    output [3:0] scan_out,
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
    output [3:0] dist_line_lanes,
    output dist_line_pattern,
    output [511:0] dist_line_data,
    output [3:0] dist_desc_lanes,
    output dist_desc_close,
    output dist_desc_end,
    output [31:0] dist_desc_data,
    input [3:0] res_valid,
    output [3:0] res_ready,
    input [3:0] res_match,
    input [3:0] res_last,
    input [3:0] res_bank_free,
    output bitmap_tvalid,
    input bitmap_tready,
    output [63:0] bitmap_tdata,
    output [7:0] bitmap_tkeep,
    output bitmap_tlast,
    input cfg_enable,
    input [3:0] cfg_slot,
    input cfg_pat_valid,
    output cfg_pat_ready,
    input [7:0] cfg_pat_addr,
    input [95:0] cfg_pat_data,
    output reg stat_idle,
    output stat_offs_beat,
    output stat_vals_beat,
    output stat_vals_stall,
    output stat_word,
    output stat_offset_error,
    output stat_long_row
);

    // Scan chains are stitched by the flow
    assign scan_out = 4'b0000;

    // Offsets path
    wire fifo_wvalid;
    wire [121:0] fifo_wdata;
    wire fifo_wready;
    wire fifo_empty;
    wire word_valid;
    wire [121:0] word_data;
    wire word_pop;
    wire offsets_idle;
    wire fifo_idle;

    pme_offsets_in u_offsets_in (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cfg_enable(cfg_enable),
        .cfg_slot(cfg_slot),
        .s_offs_tvalid(s_offs_tvalid),
        .s_offs_tready(s_offs_tready),
        .s_offs_tdata(s_offs_tdata),
        .s_offs_tuser(s_offs_tuser),
        .s_offs_tkeep(s_offs_tkeep),
        .s_offs_tlast(s_offs_tlast),
        .fifo_wvalid(fifo_wvalid),
        .fifo_wdata(fifo_wdata),
        .fifo_wready(fifo_wready),
        .fifo_empty(fifo_empty),
        .stat_offs_beat(stat_offs_beat),
        .stat_offset_error(stat_offset_error),
        .stat_long_row(stat_long_row),
        .idle(offsets_idle)
    );

    pme_offsets_fifo u_offsets_fifo (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .wvalid(fifo_wvalid),
        .wdata(fifo_wdata),
        .wready(fifo_wready),
        .empty(fifo_empty),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_pop(word_pop),
        .idle(fifo_idle)
    );

    // Values path
    wire stage_read;
    wire stage_reread;
    wire stage_drop;
    wire stage_release;
    wire stage_avail;
    wire stage_head_last;
    wire [511:0] stage_data;
    wire staging_idle;

    pme_values_staging u_values_staging (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cfg_enable(cfg_enable),
        .s_vals_tvalid(s_vals_tvalid),
        .s_vals_tready(s_vals_tready),
        .s_vals_tdata(s_vals_tdata),
        .s_vals_tlast(s_vals_tlast),
        .cmd_read(stage_read),
        .cmd_reread(stage_reread),
        .cmd_drop(stage_drop),
        .cmd_release(stage_release),
        .avail(stage_avail),
        .head_last(stage_head_last),
        .line_data(stage_data),
        .stat_vals_beat(stat_vals_beat),
        .stat_vals_stall(stat_vals_stall),
        .idle(staging_idle)
    );

    // Pattern store
    wire pattern_read;
    wire [7:0] pattern_addr;
    wire [95:0] pattern_data;
    wire pattern_write_event;
    wire [3:0] pattern_write_slot;
    wire pattern_write_waiting;

    pme_pattern_store u_pattern_store (
        .clk(clk),
        .rst_n(rst_n),
        .cfg_pat_valid(cfg_pat_valid),
        .cfg_pat_ready(cfg_pat_ready),
        .cfg_pat_addr(cfg_pat_addr),
        .cfg_pat_data(cfg_pat_data),
        .read_issue(pattern_read),
        .read_addr(pattern_addr),
        .read_data(pattern_data),
        .write_event(pattern_write_event),
        .write_slot(pattern_write_slot),
        .write_waiting(pattern_write_waiting)
    );

    // Batch cutter
    wire batch_push;
    wire [1:0] batch_lane;
    wire [7:0] batch_count;
    wire batch_end;
    wire batch_room;
    wire cutter_idle;

    pme_batch_cutter u_batch_cutter (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_pop(word_pop),
        .stage_read(stage_read),
        .stage_reread(stage_reread),
        .stage_drop(stage_drop),
        .stage_release(stage_release),
        .stage_avail(stage_avail),
        .stage_head_last(stage_head_last),
        .stage_data(stage_data),
        .pattern_read(pattern_read),
        .pattern_addr(pattern_addr),
        .pattern_data(pattern_data),
        .pattern_write_event(pattern_write_event),
        .pattern_write_slot(pattern_write_slot),
        .pattern_write_waiting(pattern_write_waiting),
        .dist_line_lanes(dist_line_lanes),
        .dist_line_pattern(dist_line_pattern),
        .dist_line_data(dist_line_data),
        .dist_desc_lanes(dist_desc_lanes),
        .dist_desc_close(dist_desc_close),
        .dist_desc_end(dist_desc_end),
        .dist_desc_data(dist_desc_data),
        .res_bank_free(res_bank_free),
        .batch_push(batch_push),
        .batch_lane(batch_lane),
        .batch_count(batch_count),
        .batch_end(batch_end),
        .batch_room(batch_room),
        .idle(cutter_idle)
    );

    // Collector
    wire collector_idle;

    pme_collector u_collector (
        .clk(clk),
        .rst_n(rst_n),
        .batch_push(batch_push),
        .batch_lane(batch_lane),
        .batch_count(batch_count),
        .batch_end(batch_end),
        .batch_room(batch_room),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .res_match(res_match),
        .res_last(res_last),
        .bitmap_tvalid(bitmap_tvalid),
        .bitmap_tready(bitmap_tready),
        .bitmap_tdata(bitmap_tdata),
        .bitmap_tkeep(bitmap_tkeep),
        .bitmap_tlast(bitmap_tlast),
        .stat_word(stat_word),
        .idle(collector_idle)
    );

    // Idle level
    always @(posedge clk) begin
        if (!rst_n) begin
            stat_idle <= 1'b0;
        end else begin
            stat_idle <= offsets_idle && fifo_idle && staging_idle && cutter_idle && collector_idle;
        end
    end

endmodule
