// Row planner of the batch cutter. Rows leave the offsets FIFO word one a
// cycle and pass through the byte position, the line gap to the previous row
// with bytes, and the batch plan, which fixes where batches end, each row's
// first byte in its bank and its line work. All of this depends only on the
// rows, so it runs ahead of the lanes into a short queue.
module pme_cutter_rows (
    input clk,
    input rst_n,
    input word_valid,
    input [121:0] word_data,
    output word_pop,
    output op_valid,
    output [84:0] op_data,
    input op_pop,
    output idle
);

    localparam DEPTH = 3'd5;

    // Unpack one entry a cycle, a row or a chunk without rows
    reg [1:0] row_index;
    reg [2:0] outstanding;
    wire [1:0] word_entries = word_data[100:99];
    wire issue = word_valid && (outstanding < DEPTH);
    wire last_row = (row_index == word_entries - 2'd1);
    wire [32:0] row = (row_index == 2'd0) ? word_data[32:0] :
                      (row_index == 2'd1) ? word_data[65:33] : word_data[98:66];
    wire [6:0] flags = (row_index == 2'd0) ? word_data[107:101] :
                       (row_index == 2'd1) ? word_data[114:108] : word_data[121:115];
    wire [31:0] length = row[31:0];
    wire chunk_first = flags[0];
    wire chunk_last = flags[1];
    wire no_row = flags[2];
    wire [3:0] row_slot = flags[6:3];
    wire too_long = (length[31:19] != 13'd0);

    assign word_pop = issue && last_row;

    // Stage 1: lower half of the running byte position. The upper half
    // follows one stage later, so each loop is a 16-bit add.
    reg [15:0] run_low;
    reg s1_valid;
    reg [15:0] s1_start_low;
    reg [15:0] s1_next_low;
    reg s1_carry;
    reg [15:0] s1_length_high;
    reg [18:0] s1_length_less;
    reg s1_bytes;
    reg s1_null;
    reg [18:0] s1_length;
    reg s1_chunk_first;
    reg s1_chunk_last;
    reg s1_no_row;
    reg [3:0] s1_slot;

    wire [15:0] base_low = chunk_first ? 16'd0 : run_low;
    wire [15:0] next_low;
    wire low_carry;
    wire [18:0] length_less;

    pme_manager_adder #(.WIDTH(16)) u_low (
        .a(base_low),
        .b(length[15:0]),
        .carry_in(1'b0),
        .sum(next_low),
        .carry_out(low_carry)
    );

    pme_manager_decrement #(.WIDTH(19)) u_length_less (
        .value(length[18:0]),
        .result(length_less)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            row_index <= 2'd0;
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= issue;
            if (issue) begin
                row_index <= last_row ? 2'd0 : row_index + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            if (!no_row) begin
                run_low <= next_low;
            end
            s1_start_low <= base_low;
            s1_next_low <= next_low;
            s1_carry <= low_carry;
            s1_length_high <= length[31:16];
            s1_length_less <= length_less;
            s1_bytes <= row[32] && !too_long && (length != 32'd0) && !no_row;
            s1_null <= !row[32] || too_long;
            s1_length <= length[18:0];
            s1_chunk_first <= chunk_first;
            s1_chunk_last <= chunk_last;
            s1_no_row <= no_row;
            s1_slot <= row_slot;
        end
    end

    // Stage 1b: upper half, then the row's first line and the line of the
    // next row's start
    reg [15:0] run_high;
    reg t1_valid;
    reg [25:0] t1_first_line;
    reg [25:0] t1_next_line;
    reg t1_next_aligned;
    reg [5:0] t1_first_byte;
    reg [18:0] t1_length_less;
    reg t1_bytes;
    reg t1_null;
    reg [18:0] t1_length;
    reg t1_chunk_first;
    reg t1_chunk_last;
    reg t1_no_row;
    reg [3:0] t1_slot;

    wire [15:0] base_high = s1_chunk_first ? 16'd0 : run_high;
    wire [15:0] next_high;

    pme_manager_adder #(.WIDTH(16)) u_high (
        .a(base_high),
        .b(s1_length_high),
        .carry_in(s1_carry),
        .sum(next_high),
        .carry_out()
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            t1_valid <= 1'b0;
        end else begin
            t1_valid <= s1_valid;
        end
    end

    always @(posedge clk) begin
        if (s1_valid) begin
            if (!s1_no_row) begin
                run_high <= next_high;
            end
            t1_first_line <= {base_high, s1_start_low[15:6]};
            t1_next_line <= {next_high, s1_next_low[15:6]};
            t1_next_aligned <= (s1_next_low[5:0] == 6'd0);
            t1_first_byte <= s1_start_low[5:0];
            t1_length_less <= s1_length_less;
            t1_bytes <= s1_bytes;
            t1_null <= s1_null;
            t1_length <= s1_length;
            t1_chunk_first <= s1_chunk_first;
            t1_chunk_last <= s1_chunk_last;
            t1_no_row <= s1_no_row;
            t1_slot <= s1_slot;
        end
    end

    // Stage 2: line span and the gap to the previous row with bytes.
    // That row's last line is the line of the byte after it, less one when
    // it ended on a line boundary (aligned), and then nothing can share it.
    // The lines of a null row are dropped, not sent. It is given the lines
    // before the next row's start to drop (gap_line), and afterwards counts
    // as a row that ended aligned there. If it ends in the line that the
    // previous row was read from, it drops nothing and changes nothing.
    reg [25:0] prev_line;
    reg prev_aligned;
    reg prev_valid;
    reg s2_valid;
    reg s2_shared;
    reg s2_known;
    reg [25:0] s2_first_line;
    reg [12:0] s2_gap_low;
    reg s2_gap_carry;
    reg [12:0] s2_prev_high;
    reg [13:0] s2_span;
    reg s2_spanning;
    reg [5:0] s2_first_byte;
    reg s2_bytes;
    reg s2_null;
    reg [18:0] s2_length;
    reg s2_chunk_first;
    reg s2_chunk_last;
    reg s2_no_row;
    reg [3:0] s2_slot;

    wire prev_known = prev_valid && !t1_chunk_first;
    wire null_row = t1_null && !t1_no_row;
    wire [25:0] gap_line = t1_null ? t1_next_line : t1_first_line;
    wire shared = (t1_bytes || null_row) && prev_known && !prev_aligned && (gap_line == prev_line);
    wire [12:0] gap_low;
    wire gap_carry;
    wire [6:0] span_byte = {1'b0, t1_length_less[5:0]} + {1'b0, t1_first_byte};
    wire [13:0] span_lines = {1'b0, t1_length_less[18:6]} + {13'd0, span_byte[6]};

    pme_manager_adder #(.WIDTH(13)) u_gap_low (
        .a(gap_line[12:0]),
        .b(~prev_line[12:0]),
        .carry_in(prev_aligned),
        .sum(gap_low),
        .carry_out(gap_carry)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            prev_valid <= 1'b0;
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= t1_valid;
            if (t1_valid) begin
                prev_valid <= t1_bytes || null_row || prev_known;
            end
        end
    end

    always @(posedge clk) begin
        if (t1_valid) begin
            if (t1_bytes) begin
                prev_line <= t1_next_line;
                prev_aligned <= t1_next_aligned;
            end else if (null_row) begin
                prev_line <= t1_next_line;
                prev_aligned <= !shared;
            end
            s2_shared <= shared;
            s2_known <= prev_known;
            s2_first_line <= gap_line;
            s2_gap_low <= gap_low;
            s2_gap_carry <= gap_carry;
            s2_prev_high <= prev_line[25:13];
            s2_span <= span_lines;
            s2_spanning <= (span_lines[13:6] != 8'd0);
            s2_first_byte <= t1_first_byte;
            s2_bytes <= t1_bytes;
            s2_null <= t1_null;
            s2_length <= t1_length;
            s2_chunk_first <= t1_chunk_first;
            s2_chunk_last <= t1_chunk_last;
            s2_no_row <= t1_no_row;
            s2_slot <= t1_slot;
        end
    end

    // Lines to drop before the row
    wire [12:0] gap_high;
    wire [25:0] s2_skip;

    pme_manager_adder #(.WIDTH(13)) u_gap_high (
        .a(s2_first_line[25:13]),
        .b(~s2_prev_high),
        .carry_in(s2_gap_carry),
        .sum(gap_high),
        .carry_out()
    );

    assign s2_skip = !(s2_bytes || (s2_null && !s2_no_row)) ? 26'd0 :
                     !s2_known ? s2_first_line :
                     s2_shared ? 26'd0 : {gap_high, s2_gap_low};

    // Stage 3: batch plan
    // lines: lines in the open batch (0 to 64); count: its descriptors.
    // The loop runs on one 8-bit sum, the rest is chosen around it.
    reg [6:0] lines;
    reg [7:0] count;

    wire [6:0] lines_base = s2_chunk_first ? 7'd0 : lines;
    wire [7:0] count_base = s2_chunk_first ? 8'd0 : count;
    wire lines_zero = (lines_base == 7'd0);
    wire back = s2_shared && !lines_zero;
    wire [7:0] reach;
    wire [7:0] reach_next;

    pme_manager_adder #(.WIDTH(8)) u_reach (
        .a({1'b0, lines_base}),
        .b({1'b0, s2_span[6:0]}),
        .carry_in(1'b0),
        .sum(reach),
        .carry_out()
    );

    pme_manager_adder #(.WIDTH(8)) u_reach_next (
        .a({1'b0, lines_base}),
        .b({1'b0, s2_span[6:0]}),
        .carry_in(1'b1),
        .sum(reach_next),
        .carry_out()
    );

    // reach is the bank line of the row's last line plus back
    wire reach_low = (reach[7:6] == 2'b00);
    wire fits_short = !s2_spanning && (reach_low || (back && reach == 8'd64));
    wire fits_long = s2_spanning && !(lines_base == 7'd64 && !s2_shared);
    wire new_batch = s2_chunk_first || count_base[7] || (s2_bytes && !(fits_short || fits_long));
    wire reread = s2_bytes && s2_shared && (new_batch || lines_zero);
    wire [6:0] lines_less = lines_base - 7'd1;
    wire [5:0] place_line = new_batch ? 6'd0 : back ? lines_less[5:0] : lines_base[5:0];
    wire [6:0] span_whole = {1'b0, s2_span[5:0]} + 7'd1;
    wire [6:0] span_wrap = {s2_span[5:0] == 6'd63, span_whole[5:0]};
    wire [6:0] reach_wrap = back ? {reach[5:0] == 6'd0, reach[5:0]} : {reach[5:0] == 6'd63, reach_next[5:0]};
    wire [6:0] lines_short = new_batch ? span_whole : back ? reach[6:0] : reach_next[6:0];
    wire [6:0] lines_long = new_batch ? span_wrap : reach_wrap;
    wire [6:0] lines_after = !s2_bytes ? (new_batch ? 7'd0 : lines_base) :
                             s2_spanning ? lines_long : lines_short;
    wire [7:0] count_after = (s2_bytes && s2_spanning) ? 8'd0 :
                             new_batch ? 8'd1 : count_base + 8'd1;
    wire [11:0] first_in_bank = s2_bytes ? {place_line, s2_first_byte} : 12'd0;
    wire [31:0] descriptor = {s2_null, s2_null ? 19'd0 : s2_length, first_in_bank};

    // Line work of the row
    wire [13:0] new_lines;

    pme_manager_adder #(.WIDTH(14)) u_new_lines (
        .a(s2_span),
        .b(14'd0),
        .carry_in(!s2_shared),
        .sum(new_lines),
        .carry_out()
    );

    wire span_zero = (s2_span == 14'd0);
    wire span_one = (s2_span == 14'd1);
    wire lines_none = !s2_bytes || (s2_shared && span_zero);
    wire lines_single = s2_bytes && (s2_shared ? span_one : span_zero);
    wire skip_none = (s2_skip == 26'd0);
    wire skip_single = (s2_skip == 26'd1);

    // op: {slot, no_row, chunk_last, chunk_first, lines_one, lines_zero,
    //      skip_one, skip_zero, reread, new_batch, new_lines, skip, descriptor}
    wire [84:0] op_in = {s2_slot, s2_no_row, s2_chunk_last, s2_chunk_first,
                         lines_single, lines_none, skip_single, skip_none,
                         reread, new_batch, s2_bytes ? new_lines : 14'd0, s2_skip, descriptor};

    always @(posedge clk) begin
        if (!rst_n) begin
            lines <= 7'd0;
            count <= 8'd0;
        end else if (s2_valid && !s2_no_row) begin
            lines <= lines_after;
            count <= count_after;
        end
    end

    // Planned row queue
    reg [84:0] queue [0:4];
    reg [2:0] queue_head;
    reg [2:0] queue_tail;
    reg [2:0] queue_count;

    always @(posedge clk) begin
        if (s2_valid) begin
            queue[queue_tail] <= op_in;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 3'd0;
            outstanding <= 3'd0;
        end else begin
            if (s2_valid) begin
                queue_tail <= (queue_tail == 3'd4) ? 3'd0 : queue_tail + 3'd1;
            end
            if (op_pop) begin
                queue_head <= (queue_head == 3'd4) ? 3'd0 : queue_head + 3'd1;
            end
            if (s2_valid && !op_pop) begin
                queue_count <= queue_count + 3'd1;
            end else if (op_pop && !s2_valid) begin
                queue_count <= queue_count - 3'd1;
            end
            if (issue && !op_pop) begin
                outstanding <= outstanding + 3'd1;
            end else if (op_pop && !issue) begin
                outstanding <= outstanding - 3'd1;
            end
        end
    end

    assign op_valid = (queue_count != 3'd0);
    assign op_data = queue[queue_head];
    assign idle = (outstanding == 3'd0);

endmodule
