// Match lane partition: batch buffers, descriptor memory and the matcher
module pme_lane #(
    // Window positions tested per cycle, a multiple of 8 from 24 to 40
    parameter COMPARE_OFFSETS = 32
) (
    input clk,
    input rst_n,
    input scan_en,
    input test_mode,
    input [3:0] scan_in,
    output [3:0] scan_out,
    input dist_line_valid,
    input dist_line_pattern,
    input [511:0] dist_line_data,
    input dist_desc_valid,
    input dist_desc_close,
    input dist_desc_end,
    input [31:0] dist_desc_data,
    output res_valid,
    input res_ready,
    output res_match,
    output res_last,
    output res_bank_free,
    output stat_row,
    output stat_match,
    output stat_parity_error
);

    // Scan chains are stitched after synthesis
    assign scan_out = 4'b0000;

    // Loader
    wire line_write;
    wire line_bank;
    wire [5:0] line_index;
    wire [511:0] line_data;
    wire segment_write;
    wire [3:0] segment_index;
    wire [95:0] segment_data;
    wire desc_request;
    wire desc_urgent;
    wire [7:0] desc_read_address;
    wire desc_grant;
    wire desc_enable;
    wire desc_write;
    wire [7:0] desc_address;
    wire [31:0] desc_wdata;
    wire [31:0] desc_rdata;
    wire [1:0] bank_closed;
    wire [3:0] bank_batch;
    wire [13:0] bank_lines;
    wire [15:0] bank_rows;
    wire [1:0] bank_continues;
    wire [1:0] oldest_batch;
    wire oldest_idle;
    wire releasing;

    pme_lane_loader u_loader (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .dist_line_valid(dist_line_valid),
        .dist_line_pattern(dist_line_pattern),
        .dist_line_data(dist_line_data),
        .dist_desc_valid(dist_desc_valid),
        .dist_desc_close(dist_desc_close),
        .dist_desc_end(dist_desc_end),
        .dist_desc_data(dist_desc_data),
        .line_write(line_write),
        .line_bank(line_bank),
        .line_index(line_index),
        .line_data(line_data),
        .segment_write(segment_write),
        .segment_index(segment_index),
        .segment_data(segment_data),
        .read_request(desc_request),
        .read_urgent(desc_urgent),
        .read_address(desc_read_address),
        .read_grant(desc_grant),
        .desc_enable(desc_enable),
        .desc_write(desc_write),
        .desc_address(desc_address),
        .desc_data(desc_wdata),
        .bank_closed(bank_closed),
        .bank_batch(bank_batch),
        .bank_lines(bank_lines),
        .bank_rows(bank_rows),
        .bank_continues(bank_continues),
        .oldest_batch(oldest_batch),
        .oldest_idle(oldest_idle),
        .releasing(releasing),
        .res_bank_free(res_bank_free)
    );

    // Batch buffers: bank b holds line bytes 0-31 in its low SRAM and
    // bytes 32-63 in its high SRAM
    wire [1:0] low_read;
    wire [5:0] low_line;
    wire [1:0] high_read;
    wire [5:0] high_line;
    wire [255:0] bank0_low_data;
    wire [255:0] bank0_high_data;
    wire [255:0] bank1_low_data;
    wire [255:0] bank1_high_data;
    wire write0 = line_write && !line_bank;
    wire write1 = line_write && line_bank;

    pme_sram_64x256 u_bank0_low (
        .clk(clk),
        .ce(write0 || low_read[0]),
        .we(write0),
        .addr(write0 ? line_index : low_line),
        .wdata(line_data[255:0]),
        .rdata(bank0_low_data)
    );

    pme_sram_64x256 u_bank0_high (
        .clk(clk),
        .ce(write0 || high_read[0]),
        .we(write0),
        .addr(write0 ? line_index : high_line),
        .wdata(line_data[511:256]),
        .rdata(bank0_high_data)
    );

    pme_sram_64x256 u_bank1_low (
        .clk(clk),
        .ce(write1 || low_read[1]),
        .we(write1),
        .addr(write1 ? line_index : low_line),
        .wdata(line_data[255:0]),
        .rdata(bank1_low_data)
    );

    pme_sram_64x256 u_bank1_high (
        .clk(clk),
        .ce(write1 || high_read[1]),
        .we(write1),
        .addr(write1 ? line_index : high_line),
        .wdata(line_data[511:256]),
        .rdata(bank1_high_data)
    );

    // Row descriptors at {bank, index}
    pme_sram_256x32 u_descriptors (
        .clk(clk),
        .ce(desc_enable),
        .we(desc_write),
        .addr(desc_address),
        .wdata(desc_wdata),
        .rdata(desc_rdata)
    );

    // Pattern segments
    wire [3:0] next_index;
    wire [95:0] next_segment;
    wire [4:0] later_flags;
    wire [95:0] first_segment;
    wire second_capture;
    wire third_capture;

    pme_lane_segments u_segments (
        .clk(clk),
        .scan_en(scan_en),
        .segment_write(segment_write),
        .segment_index(segment_index),
        .segment_data(segment_data),
        .next_index(next_index),
        .next_segment(next_segment),
        .later_flags(later_flags),
        .first_segment(first_segment)
    );

    // Window
    wire even_write;
    wire even_slot;
    wire even_bank;
    wire odd_write;
    wire odd_slot;
    wire odd_bank;
    wire [1:0] read_slot;
    wire [1:0] read_word;
    wire window_load;
    wire [1:0] window_source;
    wire save_load;
    wire [(COMPARE_OFFSETS + 7) * 8 - 1:0] window_bytes;

    pme_lane_window #(
        .COMPARE_OFFSETS(COMPARE_OFFSETS)
    ) u_window (
        .clk(clk),
        .scan_en(scan_en),
        .even_write(even_write),
        .even_slot(even_slot),
        .even_bank(even_bank),
        .odd_write(odd_write),
        .odd_slot(odd_slot),
        .odd_bank(odd_bank),
        .bank0_low_data(bank0_low_data),
        .bank0_high_data(bank0_high_data),
        .bank1_low_data(bank1_low_data),
        .bank1_high_data(bank1_high_data),
        .read_slot(read_slot),
        .read_word(read_word),
        .window_load(window_load),
        .window_source(window_source),
        .save_load(save_load),
        .window_bytes(window_bytes)
    );

    // Comparators
    wire [COMPARE_OFFSETS - 1:0] hits;
    wire [31:0] current_control;
    wire [31:0] head_control;
    wire [9:0] current_bound;
    wire parity_error;
    wire current_load;
    wire [1:0] current_source;
    wire head_load;

    pme_lane_compare #(
        .COMPARE_OFFSETS(COMPARE_OFFSETS)
    ) u_compare (
        .clk(clk),
        .scan_en(scan_en),
        .window(window_bytes),
        .next_segment(next_segment),
        .first_segment(first_segment),
        .current_load(current_load),
        .current_source(current_source),
        .head_load(head_load),
        .second_capture(second_capture),
        .third_capture(third_capture),
        .hits(hits),
        .current_control(current_control),
        .current_bound(current_bound),
        .head_control(head_control),
        .parity_error(parity_error)
    );

    // Sequencer
    wire result_space;
    wire decide;
    wire decide_hit;
    wire decide_null;
    wire decide_parity;
    wire decide_last;

    pme_lane_sequencer #(
        .COMPARE_OFFSETS(COMPARE_OFFSETS)
    ) u_sequencer (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .hits(hits),
        .current_control(current_control),
        .current_bound(current_bound),
        .head_control(head_control),
        .parity_error(parity_error),
        .next_segment(next_segment),
        .later_flags(later_flags),
        .first_segment(first_segment),
        .next_index(next_index),
        .second_capture(second_capture),
        .third_capture(third_capture),
        .current_load(current_load),
        .current_source(current_source),
        .head_load(head_load),
        .read_slot(read_slot),
        .read_word(read_word),
        .window_load(window_load),
        .window_source(window_source),
        .save_load(save_load),
        .low_read(low_read),
        .low_line(low_line),
        .high_read(high_read),
        .high_line(high_line),
        .even_write(even_write),
        .even_slot(even_slot),
        .even_bank(even_bank),
        .odd_write(odd_write),
        .odd_slot(odd_slot),
        .odd_bank(odd_bank),
        .desc_request(desc_request),
        .desc_urgent(desc_urgent),
        .desc_address(desc_read_address),
        .desc_grant(desc_grant),
        .desc_data(desc_rdata),
        .bank_closed(bank_closed),
        .bank_batch(bank_batch),
        .bank_lines(bank_lines),
        .bank_rows(bank_rows),
        .bank_continues(bank_continues),
        .oldest_batch(oldest_batch),
        .releasing(releasing),
        .oldest_idle(oldest_idle),
        .result_space(result_space),
        .decide(decide),
        .decide_hit(decide_hit),
        .decide_null(decide_null),
        .decide_parity(decide_parity),
        .decide_last(decide_last)
    );

    // Results
    pme_lane_results u_results (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .decide(decide),
        .decide_hit(decide_hit),
        .decide_null(decide_null),
        .decide_parity(decide_parity),
        .decide_last(decide_last),
        .space(result_space),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .res_match(res_match),
        .res_last(res_last),
        .stat_row(stat_row),
        .stat_match(stat_match),
        .stat_parity_error(stat_parity_error)
    );

endmodule
