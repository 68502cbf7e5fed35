// Offsets input stage: beats wait in a two-entry skid buffer and are walked
// two offset slots a cycle. Every slot after a chunk's first offset closes a
// row whose length is the difference to the previous offset, or zero when it
// decreases. Rows of any chunks are packed three to a word for the offsets
// FIFO, each with its own chunk flags and slot.
module pme_offsets_in (
    input clk,
    input rst_n,
    input scan_en,
    input cfg_enable,
    input [3:0] cfg_slot,
    input s_offs_tvalid,
    output s_offs_tready,
    input [127:0] s_offs_tdata,
    input [3:0] s_offs_tuser,
    input [15:0] s_offs_tkeep,
    input s_offs_tlast,
    output fifo_wvalid,
    output [121:0] fifo_wdata,
    input fifo_wready,
    input fifo_empty,
    output reg stat_offs_beat,
    output reg stat_offset_error,
    output reg stat_long_row,
    output idle
);

    // Skid buffer
    reg tready_q;
    reg in_chunk;
    reg [1:0] skid_count;
    reg skid_wr;
    reg skid_rd;
    reg [141:0] skid_entry0;
    reg [141:0] skid_entry1;
    wire skid_push;
    wire skid_pop;
    wire [1:0] skid_count_next;
    wire [141:0] skid_word;
    wire gclk_entry0;
    wire gclk_entry1;

    assign s_offs_tready = tready_q;
    assign skid_push = s_offs_tvalid && tready_q;

    // entry: {first, slot, last, present[3:0], user[3:0], data}
    assign skid_word = {!in_chunk, cfg_slot, s_offs_tlast,
                        s_offs_tkeep[12], s_offs_tkeep[8], s_offs_tkeep[4], s_offs_tkeep[0],
                        s_offs_tuser, s_offs_tdata};
    assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

    pme_clock_gate u_gate_entry0 (
        .clk(clk),
        .enable(skid_push && !skid_wr),
        .scan_en(scan_en),
        .gclk(gclk_entry0)
    );

    pme_clock_gate u_gate_entry1 (
        .clk(clk),
        .enable(skid_push && skid_wr),
        .scan_en(scan_en),
        .gclk(gclk_entry1)
    );

    always @(posedge gclk_entry0) begin
        skid_entry0 <= skid_word;
    end

    always @(posedge gclk_entry1) begin
        skid_entry1 <= skid_word;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tready_q <= 1'b0;
            in_chunk <= 1'b0;
            skid_count <= 2'd0;
            skid_wr <= 1'b0;
            skid_rd <= 1'b0;
            stat_offs_beat <= 1'b0;
        end else begin
            tready_q <= cfg_enable && (skid_count_next != 2'd2);
            skid_count <= skid_count_next;
            stat_offs_beat <= skid_push;
            if (skid_push) begin
                skid_wr <= !skid_wr;
                in_chunk <= !s_offs_tlast;
            end
            if (skid_pop) begin
                skid_rd <= !skid_rd;
            end
        end
    end

    // Head beat fields
    wire [141:0] head = skid_rd ? skid_entry1 : skid_entry0;
    wire head_valid = (skid_count != 2'd0);
    wire [127:0] head_data = head[127:0];
    wire [3:0] head_user = head[131:128];
    wire [3:0] head_present = head[135:132];
    wire head_last = head[136];
    wire [3:0] head_slot = head[140:137];
    wire head_first = head[141];

    // Slot walker, two slots a cycle
    reg half;
    reg [31:0] prev_offset;
    reg prev_user;
    reg have_prev;
    reg [3:0] chunk_slot;

    wire [31:0] offset_a = half ? head_data[95:64] : head_data[31:0];
    wire [31:0] offset_b = half ? head_data[127:96] : head_data[63:32];
    wire user_a = half ? head_user[2] : head_user[0];
    wire user_b = half ? head_user[3] : head_user[1];
    wire present_b = half ? head_present[3] : head_present[1];
    wire beat_done = half || !head_present[2];
    wire first_pair = head_first && !half;

    // Lower halves of the two differences, in the walker cycle
    wire [15:0] low_a;
    wire [15:0] low_b;
    wire borrow_free_a;
    wire borrow_free_b;

    pme_manager_adder #(.WIDTH(16)) u_low_a (
        .a(offset_a[15:0]),
        .b(~prev_offset[15:0]),
        .carry_in(1'b1),
        .sum(low_a),
        .carry_out(borrow_free_a)
    );

    pme_manager_adder #(.WIDTH(16)) u_low_b (
        .a(offset_b[15:0]),
        .b(~offset_a[15:0]),
        .carry_in(1'b1),
        .sum(low_b),
        .carry_out(borrow_free_b)
    );

    // Selected pair
    reg select_valid;
    reg [15:0] select_low_a;
    reg [15:0] select_low_b;
    reg select_carry_a;
    reg select_carry_b;
    reg [15:0] select_prev_high;
    reg [15:0] select_high_a;
    reg [15:0] select_high_b;
    reg select_prev_user;
    reg select_user_a;
    reg select_row_a;
    reg select_present_b;
    reg select_start;
    reg select_end;
    reg [3:0] select_slot;
    wire select_take;
    wire walk = head_valid && (!select_valid || select_take);

    assign skid_pop = walk && beat_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            half <= 1'b0;
            have_prev <= 1'b0;
            select_valid <= 1'b0;
        end else begin
            if (walk) begin
                half <= !beat_done;
                have_prev <= !(head_last && beat_done);
                select_valid <= 1'b1;
            end else if (select_take) begin
                select_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (walk) begin
            prev_offset <= present_b ? offset_b : offset_a;
            prev_user <= present_b ? user_b : user_a;
            if (first_pair) begin
                chunk_slot <= head_slot;
            end
            select_low_a <= low_a;
            select_low_b <= low_b;
            select_carry_a <= borrow_free_a;
            select_carry_b <= borrow_free_b;
            select_prev_high <= prev_offset[31:16];
            select_high_a <= offset_a[31:16];
            select_high_b <= offset_b[31:16];
            select_prev_user <= prev_user;
            select_user_a <= user_a;
            select_row_a <= have_prev && !first_pair;
            select_present_b <= present_b;
            select_start <= first_pair;
            select_end <= head_last && beat_done;
            select_slot <= first_pair ? head_slot : chunk_slot;
        end
    end

    // Upper halves
    wire [15:0] high_a;
    wire [15:0] high_b;
    wire order_a;
    wire order_b;

    pme_manager_adder #(.WIDTH(16)) u_high_a (
        .a(select_high_a),
        .b(~select_prev_high),
        .carry_in(select_carry_a),
        .sum(high_a),
        .carry_out(order_a)
    );

    pme_manager_adder #(.WIDTH(16)) u_high_b (
        .a(select_high_b),
        .b(~select_high_a),
        .carry_in(select_carry_b),
        .sum(high_b),
        .carry_out(order_b)
    );

    wire [31:0] diff_a = {high_a, select_low_a};
    wire [31:0] diff_b = {high_b, select_low_b};

    // Pair register: raw differences, clipped in the packer
    reg pair_valid;
    reg [31:0] pair_diff_a;
    reg [31:0] pair_diff_b;
    reg pair_order_a;
    reg pair_order_b;
    reg pair_prev_user;
    reg pair_user_a;
    reg pair_row_a;
    reg pair_present_b;
    reg pair_start;
    reg pair_end;
    reg [3:0] pair_slot;
    reg pair_empty;
    reg [1:0] pair_entries;
    wire pair_take;

    assign select_take = select_valid && (!pair_valid || pair_take);

    // FIFO entries of the pair, zero while the register is empty; a chunk
    // without rows takes one of its own
    wire [1:0] select_entries = (select_row_a && select_present_b) ? 2'd2 :
                                {1'b0, select_row_a || select_present_b || select_end};

    always @(posedge clk) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_entries <= 2'd0;
        end else begin
            if (select_take) begin
                pair_valid <= 1'b1;
                pair_entries <= select_entries;
            end else if (pair_take) begin
                pair_valid <= 1'b0;
                pair_entries <= 2'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (select_take) begin
            pair_diff_a <= diff_a;
            pair_diff_b <= diff_b;
            pair_order_a <= order_a;
            pair_order_b <= order_b;
            pair_prev_user <= select_prev_user;
            pair_user_a <= select_user_a;
            pair_row_a <= select_row_a;
            pair_present_b <= select_present_b;
            pair_start <= select_start;
            pair_end <= select_end;
            pair_slot <= select_slot;
            pair_empty <= select_end && !select_row_a && !select_present_b;
        end
    end

    // Rows of the pair; a decreasing offset gives length zero
    wire [31:0] length_a = pair_order_a ? pair_diff_a : 32'd0;
    wire [31:0] length_b = pair_order_b ? pair_diff_b : 32'd0;
    wire long_a = pair_prev_user && pair_order_a && (pair_diff_a[31:19] != 13'd0);
    wire long_b = pair_user_a && pair_order_b && (pair_diff_b[31:19] != 13'd0);
    wire [32:0] pair_row0 = pair_row_a ? {pair_prev_user, length_a} : {pair_user_a, length_b};
    wire [32:0] pair_row1 = {pair_user_a, length_b};

    always @(posedge clk) begin
        if (!rst_n) begin
            stat_offset_error <= 1'b0;
            stat_long_row <= 1'b0;
        end else begin
            stat_offset_error <= pair_take && ((pair_row_a && !pair_order_a) || (pair_present_b && !pair_order_b));
            stat_long_row <= pair_take && ((pair_row_a && long_a) || (pair_present_b && long_b));
        end
    end

    // Pair entries: {slot, no row, chunk end, chunk start, row}
    reg start_pending;
    wire pair_first = pair_start || start_pending;
    wire [39:0] pair_entry0 = {pair_slot, pair_empty, pair_end && !pair_entries[1], pair_first, pair_row0};
    wire [39:0] pair_entry1 = {pair_slot, 1'b0, pair_end, 1'b0, pair_row1};

    // Word packer
    reg [1:0] word_count;
    reg [39:0] word_entry0;
    reg [39:0] word_entry1;
    reg [39:0] word_entry2;
    reg write_valid;
    reg [121:0] write_word;

    wire write_free = !write_valid || fifo_wready;
    wire [2:0] total = {1'b0, word_count} + {1'b0, pair_entries};
    wire overflow = total[2];
    wire full = overflow || (total[1:0] == 2'd3);

    // A part-filled word leaves only while the FIFO holds no word. The FIFO
    // then fills with whole words while the values stream is stalled, and no
    // row waits for later offsets once the rows ahead of it are used.
    wire ship = write_free && (full || (fifo_empty && (total != 3'd0)));
    assign pair_take = pair_valid && (!full || write_free);

    // entries of the word after appending the pair
    wire [39:0] fill_entry0 = (word_count == 2'd0) ? pair_entry0 : word_entry0;
    wire [39:0] fill_entry1 = (word_count == 2'd0) ? pair_entry1 :
                              (word_count == 2'd1) ? pair_entry0 : word_entry1;
    wire [39:0] fill_entry2 = (word_count == 2'd1) ? pair_entry1 :
                              (word_count == 2'd2) ? pair_entry0 : word_entry2;
    wire [1:0] fill_count = overflow ? 2'd3 : total[1:0];
    wire [121:0] fill_word = {fill_entry2[39:33], fill_entry1[39:33], fill_entry0[39:33], fill_count,
                              fill_entry2[32:0], fill_entry1[32:0], fill_entry0[32:0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            word_count <= 2'd0;
            start_pending <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            if (ship) begin
                word_count <= {1'b0, overflow};
            end else if (pair_take) begin
                word_count <= total[1:0];
            end
            if (pair_take) begin
                start_pending <= pair_first && (pair_entries == 2'd0);
            end
            if (ship) begin
                write_valid <= 1'b1;
            end else if (fifo_wready) begin
                write_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (pair_take) begin
            if (overflow) begin
                word_entry0 <= pair_entry1;
            end else begin
                word_entry0 <= fill_entry0;
                word_entry1 <= fill_entry1;
                word_entry2 <= fill_entry2;
            end
        end
    end

    wire gclk_write;

    pme_clock_gate u_gate_write (
        .clk(clk),
        .enable(ship),
        .scan_en(scan_en),
        .gclk(gclk_write)
    );

    always @(posedge gclk_write) begin
        write_word <= fill_word;
    end

    assign fifo_wvalid = write_valid;
    assign fifo_wdata = write_word;
    assign idle = (skid_count == 2'd0) && !select_valid && !pair_valid && (word_count == 2'd0) && !write_valid;

endmodule
