// Batch loader of the match lane.
// Lines are written straight into the loading bank. Descriptor writes and
// close words wait in an eight-entry buffer, because the descriptor SRAM
// port also serves the read-ahead queue, which has priority until the buffer
// holds six entries. A batch ends with a close word or with a descriptor
// that carries the end flag, and a bank counts as closed once that entry
// leaves the buffer, after all its descriptors are written. Banks are
// released oldest first when the sequencer no longer needs the oldest one.
module pme_lane_loader (
    input clk,
    input rst_n,
    input scan_en,
    input dist_line_valid,
    input dist_line_pattern,
    input [511:0] dist_line_data,
    input dist_desc_valid,
    input dist_desc_close,
    input dist_desc_end,
    input [31:0] dist_desc_data,
    output line_write,
    output line_bank,
    output [5:0] line_index,
    output [511:0] line_data,
    output segment_write,
    output [3:0] segment_index,
    output [95:0] segment_data,
    input read_request,
    input read_urgent,
    input [7:0] read_address,
    output read_grant,
    output desc_enable,
    output desc_write,
    output [7:0] desc_address,
    output [31:0] desc_data,
    output [1:0] bank_closed,
    output [3:0] bank_batch,
    output [13:0] bank_lines,
    output [15:0] bank_rows,
    output [1:0] bank_continues,
    output [1:0] oldest_batch,
    input oldest_idle,
    output releasing,
    output reg res_bank_free
);

    // Input registers
    reg line_valid_q;
    reg line_pattern_q;
    reg desc_valid_q;
    reg desc_close_q;
    reg desc_end_q;
    reg [31:0] desc_data_q;
    reg [511:0] line_data_q;
    wire line_clock;

    pme_clock_gate u_line_gate (
        .clk(clk),
        .enable(dist_line_valid),
        .scan_en(scan_en),
        .gclk(line_clock)
    );

    always @(posedge line_clock) begin
        line_data_q <= dist_line_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            line_valid_q <= 1'b0;
            line_pattern_q <= 1'b0;
            desc_valid_q <= 1'b0;
            desc_close_q <= 1'b0;
            desc_end_q <= 1'b0;
        end else begin
            line_valid_q <= dist_line_valid;
            line_pattern_q <= dist_line_pattern;
            desc_valid_q <= dist_desc_valid;
            desc_close_q <= dist_desc_close;
            desc_end_q <= dist_desc_end;
        end
    end

    always @(posedge clk) begin
        desc_data_q <= dist_desc_data;
    end

    // Pattern beats
    assign segment_write = line_valid_q && line_pattern_q;
    assign segment_index = line_data_q[99:96];
    assign segment_data = line_data_q[95:0];

    // Loading batch
    reg [1:0] load_batch;
    reg [6:0] load_line;
    reg [7:0] load_row;

    wire close_now = desc_valid_q && desc_close_q;
    wire row_now = desc_valid_q && !desc_close_q;
    wire end_now = row_now && desc_end_q;
    wire line_now = line_valid_q && !line_pattern_q;
    wire [6:0] close_lines = desc_data_q[14:8];
    wire [7:0] rows_more = load_row + 8'd1;
    wire [6:0] lines_more = load_line + 7'd1;

    // A line beside the close word belongs to the closing batch only while
    // that batch still lacks lines. A line beside an end descriptor always
    // belongs to the closing batch.
    wire line_after_close = close_now && (load_line == close_lines);

    assign line_write = line_now;
    assign line_bank = line_after_close ? !load_batch[0] : load_batch[0];
    assign line_index = line_after_close ? 6'd0 : load_line[5:0];
    assign line_data = line_data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            load_batch <= 2'd0;
            load_line <= 7'd0;
            load_row <= 8'd0;
        end else begin
            if (close_now || end_now) begin
                load_batch <= load_batch + 2'd1;
                load_row <= 8'd0;
                load_line <= (line_now && line_after_close) ? 7'd1 : 7'd0;
            end else begin
                if (row_now) begin
                    load_row <= rows_more;
                end
                if (line_now) begin
                    load_line <= lines_more;
                end
            end
        end
    end

    // Bank records, written as the close word or end descriptor arrives.
    // After an end descriptor the lane counts the rows and lines itself, and
    // the last row continues exactly when it has bytes and its first byte
    // plus its length passes the bank's lines.
    wire [6:0] end_lines = line_now ? lines_more : load_line;
    wire [18:0] end_length = desc_data_q[30:12];
    wire [19:0] end_reach = {8'd0, desc_data_q[11:0]} + {1'b0, end_length};
    wire end_continues = (end_length != 19'd0) && (end_reach > {7'd0, end_lines, 6'd0});
    wire record_now = close_now || end_now;
    wire [7:0] record_rows = close_now ? desc_data_q[7:0] : rows_more;
    wire [6:0] record_lines = close_now ? close_lines : end_lines;
    wire record_continues = close_now ? desc_data_q[16] : end_continues;

    reg [1:0] closed;
    reg [1:0] batch0;
    reg [1:0] batch1;
    reg [6:0] lines0;
    reg [6:0] lines1;
    reg [7:0] rows0;
    reg [7:0] rows1;
    reg [1:0] continues;

    always @(posedge clk) begin
        if (record_now && !load_batch[0]) begin
            batch0 <= load_batch;
            lines0 <= record_lines;
            rows0 <= record_rows;
            continues[0] <= record_continues;
        end
        if (record_now && load_batch[0]) begin
            batch1 <= load_batch;
            lines1 <= record_lines;
            rows1 <= record_rows;
            continues[1] <= record_continues;
        end
    end

    // Descriptor write buffer: {close, end, bank, index, descriptor}
    wire [42 * 8 - 1:0] pending_write;
    reg [2:0] pending_head;
    reg [2:0] pending_tail;
    reg [3:0] pending_count;

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : entry
            wire entry_clock;
            reg [41:0] value;

            pme_clock_gate u_gate (
                .clk(clk),
                .enable(desc_valid_q && (pending_tail == e)),
                .scan_en(scan_en),
                .gclk(entry_clock)
            );

            always @(posedge entry_clock) begin
                value <= {desc_close_q, end_now, load_batch[0], load_row[6:0], desc_data_q};
            end

            assign pending_write[42 * e +: 42] = value;
        end
    endgenerate

    wire [41:0] head = pending_write[42 * pending_head +: 42];
    wire head_valid = (pending_count != 4'd0);
    wire head_close = head_valid && head[41];
    wire head_row = head_valid && !head[41];
    wire write_grant = head_row && (!read_request || (pending_count >= 4'd7) || ((pending_count >= 4'd6) && !read_urgent));
    wire head_pop = head_close || write_grant;
    wire head_closes = head_close || (write_grant && head[40]);

    assign read_grant = read_request && !write_grant;
    assign desc_enable = write_grant || read_grant;
    assign desc_write = write_grant;
    assign desc_address = write_grant ? head[39:32] : read_address;
    assign desc_data = head[31:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_head <= 3'd0;
            pending_tail <= 3'd0;
            pending_count <= 4'd0;
        end else begin
            if (desc_valid_q) begin
                pending_tail <= pending_tail + 3'd1;
            end
            if (head_pop) begin
                pending_head <= pending_head + 3'd1;
            end
            pending_count <= pending_count + {3'd0, desc_valid_q} - {3'd0, head_pop};
        end
    end

    // Release, oldest bank first
    reg [1:0] oldest;
    wire oldest_bank = oldest[0];
    wire oldest_closed = oldest_bank ? closed[1] : closed[0];
    wire [1:0] oldest_record = oldest_bank ? batch1 : batch0;

    assign releasing = oldest_closed && (oldest_record == oldest) && oldest_idle;

    always @(posedge clk) begin
        if (!rst_n) begin
            closed <= 2'b00;
            oldest <= 2'd0;
            res_bank_free <= 1'b0;
        end else begin
            res_bank_free <= releasing;
            if (releasing) begin
                oldest <= oldest + 2'd1;
            end
            if (head_closes && !head[39]) begin
                closed[0] <= 1'b1;
            end else if (releasing && !oldest_bank) begin
                closed[0] <= 1'b0;
            end
            if (head_closes && head[39]) begin
                closed[1] <= 1'b1;
            end else if (releasing && oldest_bank) begin
                closed[1] <= 1'b0;
            end
        end
    end

    assign bank_closed = closed;
    assign bank_batch = {batch1, batch0};
    assign bank_lines = {lines1, lines0};
    assign bank_rows = {rows1, rows0};
    assign bank_continues = continues;
    assign oldest_batch = oldest;

endmodule
