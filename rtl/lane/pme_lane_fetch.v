// Half-line fetcher of the match lane.
// Descriptors are decoded one stage ahead, then each row's half-lines are
// read, up to one low and one high SRAM read a cycle, into the next free
// ring slots, even half-lines into even slots. A row that starts on the
// half-line its predecessor ended on reuses that slot, and rows that need no
// bytes go to the sequencer with their result and no reads.
module pme_lane_fetch (
    input clk,
    input rst_n,
    input scan_en,
    input entry_valid,
    input [34:0] entry,
    output entry_take,
    input [95:0] first_segment,
    input [1:0] bank_closed,
    input [3:0] bank_batch,
    input [13:0] bank_lines,
    input [1:0] bank_continues,
    output [1:0] low_read,
    output [5:0] low_line,
    output [1:0] high_read,
    output [5:0] high_line,
    output even_write,
    output even_slot,
    output even_bank,
    output odd_write,
    output odd_slot,
    output odd_bank,
    output [3:0] slot_valid,
    output [3:0] slot_arriving,
    output [3:0] slot_lap,
    output [2:0] write_pointer,
    input [2:0] release_pointer,
    input abort,
    output busy,
    output row_valid,
    output [86:0] row,
    output row_second_valid,
    output [20:0] row_second,
    input row_take
);

    localparam TYPE_SEARCH = 2'd0;
    localparam TYPE_CHAIN = 2'd1;
    localparam TYPE_WALK = 2'd2;

    // Pattern summary
    wire [7:0] total = first_segment[83:76];
    wire anchor_start = first_segment[84];
    wire anchor_end = first_segment[85];
    wire empty_pattern = (first_segment[75:72] == 4'd0);
    wire no_percent = anchor_start && anchor_end;

    // Descriptor decode
    wire [31:0] descriptor = entry[31:0];
    wire [18:0] length = descriptor[30:12];
    wire [4:0] offset = descriptor[4:0];
    wire [6:0] first_half = descriptor[11:5];
    wire entry_bank = entry[33];
    wire [19:0] reach = {17'd0, offset[2:0]} + {1'b0, length};
    wire [5:0] offset_round = {1'b0, offset} + 6'd31;
    wire [19:0] span = {14'd0, offset_round} + {1'b0, length};
    wire [6:0] entry_lines = entry_bank ? bank_lines[13:7] : bank_lines[6:0];
    wire signed [13:0] bank_room = $signed({1'b0, entry_lines, 6'd0}) - $signed({2'd0, first_half, offset[4:3], 3'd0});
    wire length_short = no_percent ? (length != {11'd0, total}) : (length < {11'd0, total});
    wire immediate = descriptor[31] || empty_pattern || length_short;
    wire immediate_match = !descriptor[31] && empty_pattern && (!no_percent || (length == 19'd0));
    wire [1:0] start_type = anchor_start ? TYPE_CHAIN : (anchor_end ? TYPE_WALK : TYPE_SEARCH);
    wire continues = entry[32] && (entry_bank ? bank_continues[1] : bank_continues[0]);

    // Prepared row: {null, immediate, match, type, row left, bank left,
    // offset, half-line, count} and {last, batch, continues}
    reg prepared_valid;
    reg [65:0] prepared;
    reg [3:0] prepared_tail;
    wire prepared_immediate = prepared[64];
    wire [6:0] prepared_half = prepared[21:15];
    wire [14:0] prepared_count = prepared[14:0];
    wire switch_row;

    assign entry_take = entry_valid && (!prepared_valid || switch_row);

    always @(posedge clk) begin
        if (!rst_n) begin
            prepared_valid <= 1'b0;
        end else if (entry_take) begin
            prepared_valid <= 1'b1;
        end else if (switch_row) begin
            prepared_valid <= 1'b0;
        end
    end

    wire prepared_clock;

    pme_clock_gate u_prepared_gate (
        .clk(clk),
        .enable(entry_take),
        .scan_en(scan_en),
        .gclk(prepared_clock)
    );

    always @(posedge prepared_clock) begin
        prepared <= {descriptor[31], immediate, immediate_match, start_type, reach, bank_room,
                     offset, first_half, span[19:5]};
        prepared_tail <= {entry[32], entry[34:33], continues};
    end

    // Free slots begin at the sequencer's release point, or one slot
    // earlier while the next row starts on the half-line the current row
    // ended on. The row queue's first slot is kept in its own register.
    reg [2:0] free_last;
    reg [2:0] head_start;
    wire head_behind = row_valid && (release_pointer - head_start == 3'd1);
    wire [2:0] free_ptr = head_behind ? head_start : release_pointer;
    wire [2:0] freeing = free_ptr - free_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            free_last <= 3'd0;
        end else begin
            free_last <= free_ptr;
        end
    end

    // Row being fetched
    reg fetching;
    reg [1:0] fetch_batch;
    reg [7:0] half;
    reg [14:0] left;
    reg [2:0] write_ptr;

    wire bank = fetch_batch[0];
    wire [7:0] bank_half_lines = {(bank ? bank_lines[13:7] : bank_lines[6:0]), 1'b0};
    wire [1:0] other_record = bank ? bank_batch[1:0] : bank_batch[3:2];
    wire other_ready = (bank ? bank_closed[0] : bank_closed[1]) && (other_record == fetch_batch + 2'd1);
    wire at_end = (half == bank_half_lines);
    wire [2:0] occupied = write_ptr - free_ptr;
    wire [2:0] room = 3'd4 - occupied;

    // Early read. With the ring full, the next half-line is read all the
    // same, into the oldest slot, and is kept only if that slot is freed in
    // the next cycle. A row decided early thus has the next row's third
    // half-line in the ring a cycle sooner. The fetch state cannot change
    // between the two cycles, since the fetcher neither issues nor switches
    // rows while the ring is full, and an abort stops the fetch.
    wire early_read = fetching && !at_end && (room == 3'd0);
    reg early_read_q;
    wire early_keep = early_read_q && fetching && (room != 3'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            early_read_q <= 1'b0;
        end else begin
            early_read_q <= early_read;
        end
    end

    wire issue_one = fetching && !at_end && (room != 3'd0) && !early_keep;
    wire issue_two = issue_one && (left >= 15'd2) && (room >= 3'd2) && (half + 8'd1 < bank_half_lines);
    wire taken = issue_one || early_keep;
    wire [1:0] issued = issue_two ? 2'd2 : {1'b0, taken};
    wire last_issue = taken && (left == {13'd0, issued});
    wire move_bank = fetching && at_end && other_ready;

    // SRAM reads
    wire half_odd = half[0];
    wire low_now = issue_one && (!half_odd || issue_two);
    wire high_now = issue_one && (half_odd || issue_two);
    wire low_early = early_read && !half_odd;
    wire high_early = early_read && half_odd;

    assign low_read = {(low_now || low_early) && bank, (low_now || low_early) && !bank};
    assign high_read = {(high_now || high_early) && bank, (high_now || high_early) && !bank};
    assign low_line = half_odd ? (half[6:1] + 6'd1) : half[6:1];
    assign high_line = half[6:1];

    wire [2:0] first_slot = write_ptr;
    wire [2:0] second_slot = write_ptr + 3'd1;
    wire [2:0] low_slot = half_odd ? second_slot : first_slot;
    wire [2:0] high_slot = half_odd ? first_slot : second_slot;

    // Last half-line allocated, which the next row can share when it starts
    // on that half-line, as rows that meet inside a half-line do. A row
    // without reads in between would hide the shared slot from the free
    // pointer, so sharing stops at such a row.
    reg [6:0] last_half;
    reg [1:0] last_batch;
    reg last_shareable;
    wire [7:0] issued_last = half + {6'd0, issued} - 8'd1;
    wire [6:0] recent_half = last_half;
    wire [1:0] recent_batch = last_batch;

    always @(posedge clk) begin
        if (taken) begin
            last_half <= issued_last[6:0];
            last_batch <= fetch_batch;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            last_shareable <= 1'b0;
        end else if (switch_row && prepared_immediate) begin
            last_shareable <= 1'b0;
        end else if (taken) begin
            last_shareable <= 1'b1;
        end
    end

    // Next row, taken while the fetcher is idle. The last allocated slot is
    // still held while an earlier row waits in the row queue or while the
    // sequencer has not released it. A skipped slot is counted against the
    // free pointer of the cycle before, which is never ahead of the true one.
    wire [2:0] pointer_after = write_ptr;
    wire slot_held = row_valid || (release_pointer != pointer_after);
    wire share = !prepared_immediate && last_shareable && slot_held &&
                 (recent_half == prepared_half) && (recent_batch == prepared_tail[2:1]);
    wire skip = !prepared_immediate && !share && (pointer_after[0] != prepared_half[0]);
    wire ring_fits = !skip || (pointer_after - free_last != 3'd4);
    wire fetch_free = !fetching;
    reg [2:0] info_count;

    assign switch_row = prepared_valid && fetch_free && (info_count != 3'd4) && ring_fits;

    wire [2:0] row_start = share ? (pointer_after - 3'd1) : (pointer_after + {2'd0, skip});

    always @(posedge clk) begin
        if (!rst_n) begin
            fetching <= 1'b0;
            write_ptr <= 3'd0;
        end else begin
            if (switch_row) begin
                fetching <= !prepared_immediate && !(share && (prepared_count == 15'd1));
                write_ptr <= share ? pointer_after : row_start;
            end else begin
                write_ptr <= write_ptr + {1'b0, issued};
                if (last_issue || abort) begin
                    fetching <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (switch_row) begin
            fetch_batch <= prepared_tail[2:1];
            half <= {1'b0, prepared_half} + {7'd0, share};
            left <= prepared_count - {14'd0, share};
        end else if (move_bank) begin
            fetch_batch <= fetch_batch + 2'd1;
            half <= 8'd0;
        end else if (taken) begin
            half <= half + {6'd0, issued};
            left <= left - {13'd0, issued};
        end
    end

    // Slot state. A slot is in use from its allocation until the free
    // pointer passes it, and valid once written while in use, so a late
    // write for a row that was dropped leaves no stale valid bit behind.
    reg [3:0] in_use;
    reg [3:0] valid;
    reg [3:0] lap;
    reg [3:0] freed;
    reg [1:0] distance;
    integer s;

    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            distance = s[1:0] - free_last[1:0];
            freed[s] = ({1'b0, distance} < freeing);
        end
    end

    // Ring writes: the reads of the cycle before, or an early read kept
    reg even_issued;
    reg odd_issued;
    reg even_slot_q;
    reg odd_slot_q;
    reg even_bank_q;
    reg odd_bank_q;
    wire keep_even = early_keep && !half_odd;
    wire keep_odd = early_keep && half_odd;

    assign even_write = even_issued || keep_even;
    assign odd_write = odd_issued || keep_odd;
    assign even_slot = keep_even ? write_ptr[1] : even_slot_q;
    assign odd_slot = keep_odd ? write_ptr[1] : odd_slot_q;
    assign even_bank = keep_even ? bank : even_bank_q;
    assign odd_bank = keep_odd ? bank : odd_bank_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            even_issued <= 1'b0;
            odd_issued <= 1'b0;
            in_use <= 4'd0;
            valid <= 4'd0;
            lap <= 4'd0;
        end else begin
            even_issued <= low_now;
            odd_issued <= high_now;
            for (s = 0; s < 4; s = s + 1) begin
                if (even_write && (s == {30'd0, even_slot, 1'b0}) && in_use[s]) begin
                    valid[s] <= 1'b1;
                end
                if (odd_write && (s == {30'd0, odd_slot, 1'b1}) && in_use[s]) begin
                    valid[s] <= 1'b1;
                end
                if (freed[s]) begin
                    in_use[s] <= 1'b0;
                    valid[s] <= 1'b0;
                end
                if (low_now && (s == {29'd0, low_slot[1:0]})) begin
                    in_use[s] <= 1'b1;
                    valid[s] <= 1'b0;
                    lap[s] <= low_slot[2];
                end
                if (high_now && (s == {29'd0, high_slot[1:0]})) begin
                    in_use[s] <= 1'b1;
                    valid[s] <= 1'b0;
                    lap[s] <= high_slot[2];
                end
                if (early_keep && (s == {29'd0, write_ptr[1:0]})) begin
                    in_use[s] <= 1'b1;
                    valid[s] <= 1'b1;
                    lap[s] <= write_ptr[2];
                end
            end
        end
    end

    always @(posedge clk) begin
        even_slot_q <= low_slot[1];
        even_bank_q <= bank;
        odd_slot_q <= high_slot[1];
        odd_bank_q <= bank;
    end

    // Slots whose half-line is written this cycle, valid from the next
    reg [3:0] arriving;

    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            arriving[s] = (in_use[s] && !freed[s] &&
                           ((even_issued && (s == {30'd0, even_slot_q, 1'b0})) ||
                            (odd_issued && (s == {30'd0, odd_slot_q, 1'b1})))) ||
                          (early_keep && (s == {29'd0, write_ptr[1:0]}));
        end
    end

    assign slot_valid = valid;
    assign slot_arriving = arriving;
    assign slot_lap = lap;
    assign write_pointer = write_ptr;
    assign busy = fetching;

    // Row information for the sequencer, with the distances taken from the
    // start of the row's first window, the word that holds its first byte.
    // The limit distance is n + offset - REMAIN, offset within that word.
    wire [19:0] prepared_reach = prepared[60:41];
    wire signed [20:0] prepared_limit = $signed({1'b0, prepared_reach}) - $signed({13'd0, total});
    wire [86:0] info_in = {prepared[65:41], prepared_limit, prepared[40:22], prepared_count, row_start, prepared_tail};
    wire [87 * 4 - 1:0] info;
    reg [1:0] info_head;
    reg [1:0] info_tail;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : information
            wire entry_clock;
            reg [86:0] value;

            pme_clock_gate u_gate (
                .clk(clk),
                .enable(switch_row && (info_tail == i)),
                .scan_en(scan_en),
                .gclk(entry_clock)
            );

            always @(posedge entry_clock) begin
                value <= info_in;
            end

            assign info[87 * i +: 87] = value;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            info_head <= 2'd0;
            info_tail <= 2'd0;
            info_count <= 3'd0;
        end else begin
            if (switch_row) begin
                info_tail <= info_tail + 2'd1;
            end
            if (row_take) begin
                info_head <= info_head + 2'd1;
            end
            info_count <= info_count + {2'd0, switch_row} - {2'd0, row_take};
        end
    end

    wire [1:0] info_second = info_head + 2'd1;
    wire [86:0] second_row = info[87 * info_second +: 87];

    assign row_valid = (info_count != 3'd0);
    assign row = info[87 * info_head +: 87];

    always @(posedge clk) begin
        if (switch_row && ((info_count == 3'd0) || ((info_count == 3'd1) && row_take))) begin
            head_start <= row_start;
        end else if (row_take) begin
            head_start <= second_row[6:4];
        end
    end
    assign row_second_valid = (info_count >= 3'd2);
    assign row_second = {second_row[26:25], second_row[85], second_row[21:7], second_row[6:4]};

endmodule
