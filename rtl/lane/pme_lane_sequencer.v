// Sequencer of the match lane.
// One row is matched at a time. Each cycle the comparators test the current
// segment at every window position, a mask keeps the positions this step
// may use, and the leftmost hit moves the search on. Everything except the
// hit vector is worked out ahead, so the loop holds only compare, mask,
// reduction and the final select of the next window, segment and masks.
// Once a window has tested a piece's third CHAIN segment, a later window
// whose starts lie in its first 16 offsets tests the first three CHAIN
// segments together, eight starts a cycle, from copies kept in the
// comparator array.
module pme_lane_sequencer #(
    parameter COMPARE_OFFSETS = 32
) (
    input clk,
    input rst_n,
    input scan_en,
    input [COMPARE_OFFSETS - 1:0] hits,
    input [31:0] current_control,
    input [9:0] current_bound,
    input [31:0] head_control,
    input parity_error,
    input [95:0] next_segment,
    input [4:0] later_flags,
    input [95:0] first_segment,
    output [3:0] next_index,
    output second_capture,
    output third_capture,
    output current_load,
    output [1:0] current_source,
    output head_load,
    output [1:0] read_slot,
    output [1:0] read_word,
    output window_load,
    output [1:0] window_source,
    output save_load,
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
    output desc_request,
    output desc_urgent,
    output [7:0] desc_address,
    input desc_grant,
    input [31:0] desc_data,
    input [1:0] bank_closed,
    input [3:0] bank_batch,
    input [13:0] bank_lines,
    input [15:0] bank_rows,
    input [1:0] bank_continues,
    input [1:0] oldest_batch,
    input releasing,
    output oldest_idle,
    input result_space,
    output decide,
    output decide_hit,
    output decide_null,
    output decide_parity,
    output decide_last
);

    localparam C = COMPARE_OFFSETS;
    localparam STEP = COMPARE_OFFSETS / 8;
    localparam MODE_SEARCH = 2'd0;
    localparam MODE_CHAIN = 2'd1;
    localparam MODE_WALK = 2'd2;
    localparam MODE_GROUP = 2'd3;
    localparam WINDOW_ADVANCE = 2'd0;
    localparam WINDOW_SHIFT = 2'd1;
    localparam WINDOW_ROW = 2'd2;
    localparam WINDOW_SAVED = 2'd3;
    localparam CURRENT_NEXT = 2'd0;
    localparam CURRENT_HEAD = 2'd1;
    localparam CURRENT_FIRST = 2'd2;
    localparam CURRENT_GROUP = 2'd3;
    localparam [3:0] STEP_WORDS = COMPARE_OFFSETS / 8;

    // Read-ahead queue and fetcher
    wire entry_valid;
    wire [34:0] entry;
    wire entry_take;
    wire [1:0] reader_batch;
    wire row_read;
    wire row_read_bank;
    wire [3:0] slot_valid;
    wire [3:0] slot_arriving;
    wire [3:0] slot_lap;
    wire [2:0] release_pointer;
    wire [2:0] fetch_write_pointer;
    wire abort;
    wire fetch_busy;
    wire row_valid;
    wire [86:0] row;
    wire row_second_valid;
    wire [20:0] row_second;
    wire row_take;

    pme_lane_queue u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .bank_closed(bank_closed),
        .bank_batch(bank_batch),
        .bank_rows(bank_rows),
        .read_request(desc_request),
        .read_urgent(desc_urgent),
        .read_address(desc_address),
        .read_grant(desc_grant),
        .read_data(desc_data),
        .entry_valid(entry_valid),
        .entry(entry),
        .entry_take(entry_take),
        .reader_batch(reader_batch),
        .row_read(row_read),
        .row_read_bank(row_read_bank)
    );

    pme_lane_fetch u_fetch (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .entry_valid(entry_valid),
        .entry(entry),
        .entry_take(entry_take),
        .first_segment(first_segment),
        .bank_closed(bank_closed),
        .bank_batch(bank_batch),
        .bank_lines(bank_lines),
        .bank_continues(bank_continues),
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
        .slot_valid(slot_valid),
        .slot_arriving(slot_arriving),
        .slot_lap(slot_lap),
        .write_pointer(fetch_write_pointer),
        .release_pointer(release_pointer),
        .abort(abort),
        .busy(fetch_busy),
        .row_valid(row_valid),
        .row(row),
        .row_second_valid(row_second_valid),
        .row_second(row_second),
        .row_take(row_take)
    );

    // Next row
    wire next_continues = row[0];
    wire [1:0] next_batch = row[2:1];
    wire next_last = row[3];
    wire [2:0] next_start = row[6:4];
    wire [14:0] next_count = row[21:7];
    wire [2:0] next_offset = row[24:22];
    wire [1:0] next_word = row[26:25];
    wire signed [13:0] next_bank_left = row[40:27];
    wire signed [20:0] next_limit_start = row[61:41];
    wire [19:0] next_left = row[81:62];
    wire [1:0] next_type = row[83:82];
    wire next_match = row[84];
    wire next_immediate = row[85];
    wire next_null = row[86];

    // Row state
    reg active;
    reg [1:0] mode;
    reg floating;
    reg pending;
    reg [3:0] segment;
    reg [3:0] head_segment;
    reg [3:0] chain_step;
    reg [5:0] start_at;
    reg [C - 1:0] live;
    reg captured;
    reg signed [21:0] row_left;
    reg signed [21:0] limit;
    reg limit_high;
    reg limit_huge;
    reg [C - 1:0] limit_window;
    reg signed [15:0] bank_left;
    reg row_last;
    reg [1:0] row_batch;
    reg row_continues;

    // Stream position after the window: ring slot, word, half-lines of the row
    reg [2:0] read_ptr;
    reg [1:0] read_off;
    reg [14:0] lines_left;
    reg long_phase;
    reg head_done;
    reg [2:0] saved_ptr;
    reg [1:0] saved_off;
    reg [14:0] saved_left;

    // Current and next segment fields
    wire [3:0] current_length = current_control[11:8];
    wire current_anchor_end = current_control[21];
    wire current_last = current_control[24];
    wire chain_on = next_segment[86] && !current_last;
    wire next_anchor_end = next_segment[85];
    wire [7:0] next_remain = next_segment[83:76];
    wire [7:0] head_remain = head_control[19:12];

    assign next_index = segment + 4'd1;

    // Done term. The search for the current segment ends when no position
    // of the next window can hold it, n - wb - C < X, with X its LEN for a
    // floating head and its REMAIN for the suffix head. The limit register
    // holds n - wb - REMAIN, so the test is limit < C - (REMAIN - X). The
    // bound is selected here from C for the suffix head and the registered
    // C - (REMAIN - LEN) for a floating head.
    wire signed [9:0] done_bound = current_anchor_end ? C : current_bound;
    wire done = !limit_huge && ($signed(limit[9:0]) < done_bound);

    wire [5:0] first_offset = {3'd0, next_offset};

    // Group test. Column groups 1 and 2 take the piece's second and third
    // CHAIN segments, so the hit of column k < 8 holds only with those of
    // k + 8 and k + 16, and a hit ends the third segment 16 bytes further on.
    localparam GROUP_TEST = (C >= 24);
    wire in_group = (mode == MODE_GROUP);
    wire [5:0] step_length = {1'b0, in_group, 4'd0} + {2'd0, current_length};

    // Position masks from registered distances
    reg [C - 1:0] walk_window;
    reg [C - 1:0] early_window;
    reg [C - 1:0] start_window;
    reg [C - 1:0] first_point;
    integer i;

    always @(*) begin
        for (i = 0; i < C; i = i + 1) begin
            walk_window[i] = !limit[21] && !limit_high && (limit[5:0] == i);
            early_window[i] = (i + step_length <= C - 1);
            start_window[i] = (start_at <= i);
            first_point[i] = (first_offset == i);
        end
    end

    // Segment step
    reg [C - 1:0] mask;

    always @(*) begin
        case (mode)
            MODE_SEARCH: mask = start_window & limit_window;
            MODE_CHAIN: mask = live;
            MODE_GROUP: mask = {{(C - 8){1'b0}}, live[7:0]};
            default: mask = walk_window;
        endcase
    end

    reg [C - 1:0] group_hits;

    always @(*) begin
        group_hits = hits;
        if (GROUP_TEST) begin
            for (i = 0; i < 8; i = i + 1) begin
                group_hits[i] = hits[i] && ((hits[i + 8] && hits[(i + 16) % C]) || !in_group);
            end
        end
    end

    wire [C - 1:0] step_hits = group_hits & mask;
    wire any = |step_hits;
    wire early = |(step_hits & early_window);

    // Position of the leftmost hit, from a log-depth tree of (found, index)
    // pairs over the hit vector padded to a power of two
    localparam LEVELS = $clog2(C);
    localparam PADDED = 1 << LEVELS;
    reg [PADDED - 1:0] tree_found [0:LEVELS];
    reg [LEVELS * PADDED - 1:0] tree_index [0:LEVELS];
    reg [LEVELS - 1:0] leftmost;
    integer l;
    integer n;

    always @(*) begin
        tree_found[0] = {{(PADDED - C){1'b0}}, step_hits};
        tree_index[0] = {(LEVELS * PADDED){1'b0}};
        for (l = 0; l < LEVELS; l = l + 1) begin
            tree_found[l + 1] = {PADDED{1'b0}};
            tree_index[l + 1] = {(LEVELS * PADDED){1'b0}};
            for (n = 0; n < (PADDED >> (l + 1)); n = n + 1) begin
                tree_found[l + 1][n] = tree_found[l][2 * n] || tree_found[l][2 * n + 1];
                if (tree_found[l][2 * n]) begin
                    tree_index[l + 1][LEVELS * n +: LEVELS] = tree_index[l][LEVELS * 2 * n +: LEVELS];
                end else begin
                    tree_index[l + 1][LEVELS * n +: LEVELS] = tree_index[l][LEVELS * (2 * n + 1) +: LEVELS] |
                                                              (1 << l);
                end
            end
        end
        leftmost = tree_index[LEVELS][LEVELS - 1:0];
    end

    // Start of the next segment's search after a hit
    wire [6:0] next_start_at = {{(7 - LEVELS){1'b0}}, leftmost} + {1'b0, step_length};
    wire [6:0] next_start_moved = next_start_at - C;

    // Ring readiness. The next row's readiness is registered, and worked
    // out for the row behind it too so that it is ready after a start.
    function filled;
        input [2:0] pointer;
        input [3:0] valid_bits;
        input [3:0] lap_bits;
        begin
            filled = valid_bits[pointer[1:0]] && (lap_bits[pointer[1:0]] == pointer[2]);
        end
    endfunction

    wire slot_ready = filled(read_ptr, slot_valid, slot_lap);
    wire slot_after_ready = filled(read_ptr + 3'd1, slot_valid, slot_lap);
    reg lines_done;
    reg lines_one;
    wire ready_shift = lines_done || slot_ready;
    wire ready_advance = lines_done ||
                         (slot_ready && (({1'b0, read_off} + STEP <= 4) || lines_one || slot_after_ready));

    // A row that starts past its first half-line's first word loads from
    // three half-lines. Readiness is registered, so a half-line written in
    // this cycle already counts.
    wire [3:0] slot_soon = slot_valid | slot_arriving;
    wire [2:0] second_start = row_second[2:0];
    wire [14:0] second_count = row_second[17:3];
    wire [1:0] second_word = row_second[20:19];
    wire head_ready = row_valid && !next_immediate && filled(next_start, slot_soon, slot_lap) &&
                      ((next_count < 15'd2) || filled(next_start + 3'd1, slot_soon, slot_lap)) &&
                      ((next_count < 15'd3) || (next_word == 2'd0) || filled(next_start + 3'd2, slot_soon, slot_lap));
    wire second_ready = row_second_valid && !row_second[18] && filled(second_start, slot_soon, slot_lap) &&
                        ((second_count < 15'd2) || filled(second_start + 3'd1, slot_soon, slot_lap)) &&
                        ((second_count < 15'd3) || (second_word == 2'd0) ||
                         filled(second_start + 3'd2, slot_soon, slot_lap));
    reg row_ready;
    wire quick = row_ready && (lines_done || ((read_ptr == next_start) && (read_off == next_word)));
    wire chain_like = (mode == MODE_CHAIN) || in_group;
    wire run = active && result_space &&
               (pending ? ready_advance : (chain_like ? ready_shift : (ready_shift && ready_advance)));

    // A floating head goes to a group test once the piece's second and third
    // CHAIN segments are captured, with the window's starts in its first 16
    // offsets, or its first 8 when a fourth CHAIN segment follows, since that
    // one is tested from the survivors of the first 8 alone
    wire chain_two = chain_on && later_flags[0] && !next_segment[88];
    wire chain_three = chain_two && later_flags[2] && !later_flags[1];
    wire chain_four = chain_three && later_flags[4] && !later_flags[3];
    wire starts_low = GROUP_TEST && !limit_window[GROUP_TEST ? (chain_four ? 8 : 16) : 0];
    wire group_fit = captured && chain_three && starts_low;
    wire group_more = |live[15:8];

    // The copies are taken while the copy in use holds the segment, and kept
    // for the piece until it is found or the row ends
    wire chain_floating = active && (mode == MODE_CHAIN) && floating && !captured;
    assign second_capture = chain_floating && (chain_step == 4'd2);
    assign third_capture = chain_floating && (chain_step == 4'd3);

    // Step outcome. Everything but the hit vector is known early in the
    // cycle, so the outcome is worked out for no hit, a hit that leaves the
    // next start in this window and a hit that does not, and the hit vector
    // only picks one of the three.
    localparam F_FINISH = 0;
    localparam F_MATCH = 1;
    localparam F_ADVANCE = 2;
    localparam F_SHIFT = 3;
    localparam F_SAVED = 4;
    localparam F_ROW = 5;
    localparam F_NEXT = 6;
    localparam F_HEAD = 7;
    localparam F_ENTER = 8;
    localparam F_WALK_ENTER = 9;
    localparam F_CHAIN_NEXT = 10;
    localparam F_FOUND = 11;
    localparam F_WAIT = 12;
    localparam F_MISS = 13;
    localparam F_GROUP_SHIFT = 14;
    localparam F_SAVE = 15;
    localparam F_WINDOW_LOAD = 16;
    localparam F_WINDOW_SOURCE = 17;
    localparam F_CURRENT_LOAD = 19;
    localparam F_CURRENT_SOURCE = 20;
    localparam F_GROUP = 22;
    localparam FLAGS = 23;

    wire [3 * FLAGS - 1:0] outcome;
    wire save_step = (chain_step + 4'd1 == STEP_WORDS);

    genvar o;
    generate
        for (o = 0; o < 3; o = o + 1) begin : step_case
            localparam HIT = (o != 0);
            localparam EARLY = (o == 1);
            reg [FLAGS - 1:0] f;

            always @(*) begin
                f = {FLAGS{1'b0}};
                if (!active) begin
                    f[F_ROW] = row_ready;
                end else if (!run) begin
                    f = {FLAGS{1'b0}};
                end else if (pending) begin
                    f[F_ADVANCE] = 1'b1;
                end else if (parity_error) begin
                    f[F_FINISH] = 1'b1;
                end else if (mode == MODE_WALK) begin
                    if (!done) begin
                        f[F_ADVANCE] = 1'b1;
                    end else if (!HIT) begin
                        f[F_FINISH] = 1'b1;
                    end else if (current_last) begin
                        f[F_FINISH] = 1'b1;
                        f[F_MATCH] = 1'b1;
                    end else begin
                        f[F_SHIFT] = 1'b1;
                        f[F_NEXT] = 1'b1;
                        f[F_WALK_ENTER] = 1'b1;
                    end
                end else if (!HIT) begin
                    if (mode == MODE_SEARCH) begin
                        if (done) begin
                            f[F_FINISH] = 1'b1;
                        end else begin
                            f[F_ADVANCE] = 1'b1;
                            f[F_MISS] = 1'b1;
                        end
                    end else if (in_group && group_more) begin
                        f[F_SHIFT] = 1'b1;
                        f[F_GROUP_SHIFT] = 1'b1;
                    end else if (!floating || head_done) begin
                        f[F_FINISH] = 1'b1;
                    end else begin
                        f[F_SAVED] = 1'b1;
                        f[F_HEAD] = 1'b1;
                    end
                end else if (chain_on) begin
                    f[F_SHIFT] = 1'b1;
                    f[F_NEXT] = 1'b1;
                    if (mode == MODE_SEARCH) begin
                        f[F_ENTER] = 1'b1;
                        f[F_GROUP] = group_fit;
                    end else begin
                        f[F_CHAIN_NEXT] = 1'b1;
                        f[F_SAVE] = save_step;
                    end
                end else if (current_last) begin
                    f[F_FINISH] = 1'b1;
                    f[F_MATCH] = 1'b1;
                end else begin
                    f[F_NEXT] = 1'b1;
                    f[F_FOUND] = 1'b1;
                    if (!EARLY) begin
                        f[F_ADVANCE] = ready_advance;
                        f[F_WAIT] = !ready_advance;
                    end
                end
                if (f[F_FINISH]) begin
                    f[F_ROW] = quick;
                end

                // Window and segment register controls
                f[F_WINDOW_LOAD] = f[F_ROW] || f[F_SAVED] || f[F_SHIFT] || f[F_ADVANCE];
                if (f[F_ROW]) begin
                    f[F_WINDOW_SOURCE +: 2] = WINDOW_ROW;
                end else if (f[F_SAVED]) begin
                    f[F_WINDOW_SOURCE +: 2] = WINDOW_SAVED;
                end else if (f[F_SHIFT]) begin
                    f[F_WINDOW_SOURCE +: 2] = WINDOW_SHIFT;
                end else begin
                    f[F_WINDOW_SOURCE +: 2] = WINDOW_ADVANCE;
                end
                f[F_CURRENT_LOAD] = f[F_NEXT] || f[F_HEAD] || f[F_FINISH] || !active;
                if (f[F_FINISH] || !active) begin
                    f[F_CURRENT_SOURCE +: 2] = CURRENT_FIRST;
                end else if (f[F_HEAD]) begin
                    f[F_CURRENT_SOURCE +: 2] = CURRENT_HEAD;
                end else if (f[F_GROUP]) begin
                    f[F_CURRENT_SOURCE +: 2] = CURRENT_GROUP;
                end else begin
                    f[F_CURRENT_SOURCE +: 2] = CURRENT_NEXT;
                end
            end

            assign outcome[FLAGS * o +: FLAGS] = f;
        end
    endgenerate

    wire [FLAGS - 1:0] flags = any ? (early ? outcome[FLAGS +: FLAGS] : outcome[2 * FLAGS +: FLAGS]) : outcome[FLAGS - 1:0];

    // The register sources do not depend on where the hit lies, only on
    // whether there is one, which keeps one select level after the hit
    // reduction in front of the wide window and segment registers.
    wire [1:0] window_source_hit = outcome[2 * FLAGS + F_WINDOW_SOURCE +: 2];
    wire [1:0] window_source_miss = outcome[F_WINDOW_SOURCE +: 2];
    wire [1:0] current_source_hit = outcome[2 * FLAGS + F_CURRENT_SOURCE +: 2];
    wire [1:0] current_source_miss = outcome[F_CURRENT_SOURCE +: 2];
    wire current_load_hit = outcome[2 * FLAGS + F_CURRENT_LOAD];
    wire current_load_miss = outcome[F_CURRENT_LOAD];
    wire finish = flags[F_FINISH];
    wire idle_immediate = !active && row_valid && next_immediate && result_space;
    wire start = flags[F_ROW];
    wire do_advance = flags[F_ADVANCE];
    wire do_shift = flags[F_SHIFT];
    wire do_saved = flags[F_SAVED];

    assign row_take = start || idle_immediate;
    assign abort = finish && fetch_busy && !row_valid;

    // Window and segment controls
    assign window_load = flags[F_WINDOW_LOAD];
    assign window_source = any ? window_source_hit : window_source_miss;
    assign save_load = active && (mode == MODE_SEARCH) && !pending;
    assign read_slot = (lines_done && row_valid) ? next_start[1:0] : read_ptr[1:0];
    assign read_word = lines_done ? next_word : read_off;
    assign current_load = any ? current_load_hit : current_load_miss;
    assign current_source = any ? current_source_hit : current_source_miss;
    assign head_load = flags[F_ENTER];

    // Stream bookkeeping
    function [19:0] consume;
        input [2:0] pointer;
        input [1:0] word;
        input [14:0] count;
        input [3:0] words;
        input fits;
        reg [3:0] total;
        begin
            total = {2'd0, word} + words;
            if (count == 15'd0) begin
                consume = {pointer, word, count};
            end else if (fits || ({13'd0, total[3:2]} >= count)) begin
                consume = {pointer + count[2:0], 2'd0, 15'd0};
            end else begin
                consume = {pointer + {1'b0, total[3:2]}, total[1:0], count - {13'd0, total[3:2]}};
            end
        end
    endfunction

    // The fetcher keeps slots up to the release point: the read position, or
    // the saved position once a chain test has shifted past it.
    assign release_pointer = long_phase ? saved_ptr : read_ptr;

    // Bank release
    wire oldest_bank = oldest_batch[0];
    wire spans_oldest = active && (row_batch == oldest_batch) &&
                        !(row_continues && (bank_left <= -16'sd128));
    reg [7:0] waiting0;
    reg [7:0] waiting1;
    reg taken_q;
    reg taken_bank_q;
    wire [7:0] waiting_oldest = oldest_bank ? waiting1 : waiting0;
    wire [7:0] waiting0_more = waiting0 + 8'd1;
    wire [7:0] waiting0_less = waiting0 - 8'd1;
    wire [7:0] waiting1_more = waiting1 + 8'd1;
    wire [7:0] waiting1_less = waiting1 - 8'd1;

    assign oldest_idle = (reader_batch != oldest_batch) && (waiting_oldest == 8'd0) && !taken_q && !spans_oldest;

    wire taken_bank = next_batch[0];
    wire carry_bank = !oldest_bank;
    wire [6:0] carry_lines = carry_bank ? bank_lines[13:7] : bank_lines[6:0];
    wire [7:0] carry_rows = carry_bank ? bank_rows[15:8] : bank_rows[7:0];
    wire carry_continues = carry_bank ? bank_continues[1] : bank_continues[0];
    wire carry_row = releasing && active && (row_batch == oldest_batch);

    // Rows read but not yet started, per bank. The start is counted a cycle
    // late, which only delays a release by a cycle.
    always @(posedge clk) begin
        if (!rst_n) begin
            waiting0 <= 8'd0;
            waiting1 <= 8'd0;
            taken_q <= 1'b0;
            taken_bank_q <= 1'b0;
        end else begin
            taken_q <= row_take;
            taken_bank_q <= taken_bank;
            waiting0 <= (taken_q && !taken_bank_q) ? (row_read && !row_read_bank ? waiting0 : waiting0_less) :
                                                     (row_read && !row_read_bank ? waiting0_more : waiting0);
            waiting1 <= (taken_q && taken_bank_q) ? (row_read && row_read_bank ? waiting1 : waiting1_less) :
                                                    (row_read && row_read_bank ? waiting1_more : waiting1);
        end
    end

    // Distance and limit candidates, worked out before the step decides
    wire signed [5:0] chain_back = $signed({2'd0, chain_step}) - $signed({2'd0, STEP_WORDS});
    wire signed [21:0] window_back = {{13{chain_back[5]}}, chain_back, 3'd0};
    wire signed [21:0] left_advanced = row_left - C;
    wire signed [21:0] left_shifted = row_left - 22'sd8;
    wire signed [21:0] left_restored = row_left + window_back;
    wire signed [15:0] bank_advanced = bank_left - C;
    wire signed [15:0] bank_shifted = bank_left - 16'sd8;
    wire signed [15:0] bank_restored = bank_left + $signed(window_back[15:0]);
    wire signed [15:0] bank_carry = $signed({3'd0, carry_lines, 6'd0});
    wire signed [21:0] limit_advanced = limit - C;
    wire signed [21:0] next_limit = row_left - $signed({14'd0, next_remain});
    wire [9:0] next_remain_moved = {2'd0, next_remain} + C;
    wire signed [21:0] next_limit_moved = row_left - $signed({12'd0, next_remain_moved});
    wire signed [10:0] head_remain_back = $signed({3'd0, head_remain}) - $signed(window_back[10:0]);
    wire signed [21:0] head_limit_back = row_left - head_remain_back;
    wire signed [21:0] start_limit = {next_limit_start[20], next_limit_start};

    function [C - 1:0] reach_window;
        input [21:0] value;
        integer k;
        begin
            for (k = 0; k < C; k = k + 1) begin
                reach_window[k] = !value[21] && ((value[20:6] != 15'd0) || (value[5:0] >= k));
            end
        end
    endfunction

    function [1:0] range;
        input [21:0] value;
        begin
            range = {!value[21] && (value[20:8] != 13'd0), !value[21] && (value[20:6] != 15'd0)};
        end
    endfunction

    reg signed [21:0] limit_next;

    always @(*) begin
        if (start) begin
            limit_next = start_limit;
        end else if (flags[F_FOUND]) begin
            limit_next = flags[F_ADVANCE] ? next_limit_moved : next_limit;
        end else if (flags[F_HEAD]) begin
            limit_next = head_limit_back;
        end else if (do_advance) begin
            limit_next = limit_advanced;
        end else begin
            limit_next = limit;
        end
    end

    wire [C - 1:0] limit_window_next = start ? reach_window(start_limit) :
                                       (flags[F_FOUND] ? (flags[F_ADVANCE] ? reach_window(next_limit_moved) :
                                                                            reach_window(next_limit)) :
                                       (flags[F_HEAD] ? reach_window(head_limit_back) :
                                       (do_advance ? reach_window(limit_advanced) : limit_window)));
    wire [1:0] limit_range_next = start ? range(start_limit) :
                                  (flags[F_FOUND] ? (flags[F_ADVANCE] ? range(next_limit_moved) : range(next_limit)) :
                                  (flags[F_HEAD] ? range(head_limit_back) :
                                  (do_advance ? range(limit_advanced) : {limit_huge, limit_high})));

    // Stream position candidates with their end-of-row flags
    wire [19:0] after_advance = consume(read_ptr, read_off, lines_left, STEP_WORDS, row_left <= C + 64);
    wire [19:0] after_shift = consume(read_ptr, read_off, lines_left, 4'd1, row_left <= 72);
    wire [19:0] after_start = consume(next_start, next_word, next_count, 4'd8, 1'b0);
    wire [19:0] saved_stream = {saved_ptr, saved_off, saved_left};

    function [1:0] ends;
        input [14:0] count;
        begin
            ends = {count == 15'd0, count == 15'd1};
        end
    endfunction

    // State update
    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            pending <= 1'b0;
            long_phase <= 1'b0;
            lines_left <= 15'd0;
            lines_done <= 1'b1;
            lines_one <= 1'b0;
            read_ptr <= 3'd0;
            read_off <= 2'd0;
            row_ready <= 1'b0;
        end else begin
            row_ready <= row_take ? second_ready : head_ready;

            if (start) begin
                active <= 1'b1;
            end else if (finish) begin
                active <= 1'b0;
            end

            if (start) begin
                pending <= 1'b0;
            end else if (finish || flags[F_ADVANCE]) begin
                pending <= 1'b0;
            end else if (flags[F_WAIT]) begin
                pending <= 1'b1;
            end

            if (flags[F_SAVE] && floating) begin
                long_phase <= 1'b1;
            end else if (start || finish || flags[F_FOUND] || flags[F_HEAD]) begin
                long_phase <= 1'b0;
            end

            if (start) begin
                {read_ptr, read_off, lines_left} <= after_start;
                {lines_done, lines_one} <= ends(after_start[14:0]);
            end else if (finish) begin
                read_ptr <= row_valid ? next_start : fetch_write_pointer;
                lines_left <= 15'd0;
                {lines_done, lines_one} <= 2'b10;
            end else if (!active) begin
                read_ptr <= row_valid ? next_start : fetch_write_pointer;
            end else if (do_saved) begin
                {read_ptr, read_off, lines_left} <= saved_stream;
                {lines_done, lines_one} <= ends(saved_left);
            end else if (do_shift) begin
                {read_ptr, read_off, lines_left} <= after_shift;
                {lines_done, lines_one} <= ends(after_shift[14:0]);
            end else if (do_advance) begin
                {read_ptr, read_off, lines_left} <= after_advance;
                {lines_done, lines_one} <= ends(after_advance[14:0]);
            end
        end
    end

    always @(posedge clk) begin
        if (flags[F_ENTER]) begin
            {saved_ptr, saved_off, saved_left} <= after_advance;
            head_done <= done;
        end
    end

    always @(posedge clk) begin
        limit <= limit_next;
        {limit_huge, limit_high} <= limit_range_next;
        limit_window <= limit_window_next;
        if (start) begin
            row_left <= $signed({2'd0, next_left});
            bank_left <= {{2{next_bank_left[13]}}, next_bank_left};
        end else begin
            if (do_saved) begin
                row_left <= left_restored;
            end else if (do_advance) begin
                row_left <= left_advanced;
            end else if (do_shift) begin
                row_left <= left_shifted;
            end
            if (do_saved) begin
                bank_left <= carry_row ? (bank_restored + bank_carry) : bank_restored;
            end else if (do_advance) begin
                bank_left <= carry_row ? (bank_advanced + bank_carry) : bank_advanced;
            end else if (do_shift) begin
                bank_left <= carry_row ? (bank_shifted + bank_carry) : bank_shifted;
            end else if (carry_row) begin
                bank_left <= bank_left + bank_carry;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            mode <= next_type;
            floating <= 1'b0;
            segment <= 4'd0;
            chain_step <= 4'd0;
            live <= first_point;
            start_at <= first_offset;
            captured <= 1'b0;
            row_last <= next_last;
            row_batch <= next_batch;
            row_continues <= next_continues;
        end else begin
            if (finish) begin
                segment <= 4'd0;
            end else if (flags[F_GROUP]) begin
                mode <= MODE_GROUP;
                floating <= 1'b1;
                chain_step <= 4'd1;
                segment <= segment + 4'd3;
                live <= step_hits;
            end else if (flags[F_ENTER] || flags[F_WALK_ENTER]) begin
                mode <= MODE_CHAIN;
                floating <= flags[F_ENTER];
                chain_step <= 4'd1;
                segment <= segment + 4'd1;
                live <= step_hits;
            end else if (flags[F_GROUP_SHIFT]) begin
                chain_step <= chain_step + 4'd1;
                live <= {{(C - 8){1'b0}}, live[15:8]};
            end else if (flags[F_CHAIN_NEXT]) begin
                // After a group test the fourth CHAIN segment lies 16
                // columns on from the survivors, once the window shifts
                mode <= MODE_CHAIN;
                chain_step <= chain_step + 4'd1;
                segment <= segment + 4'd1;
                live <= in_group ? (step_hits << 16) : step_hits;
            end else if (flags[F_FOUND]) begin
                mode <= next_anchor_end ? MODE_WALK : MODE_SEARCH;
                chain_step <= 4'd0;
                segment <= segment + 4'd1;
                start_at <= early ? next_start_at[5:0] : next_start_moved[5:0];
            end else if (flags[F_HEAD]) begin
                mode <= MODE_SEARCH;
                chain_step <= 4'd0;
                segment <= head_segment;
                start_at <= 6'd0;
            end else if (flags[F_MISS]) begin
                start_at <= 6'd0;
            end

            if (flags[F_ENTER]) begin
                head_segment <= segment;
            end

            if (finish || flags[F_FOUND]) begin
                captured <= 1'b0;
            end else if (third_capture) begin
                captured <= 1'b1;
            end

            if (carry_row) begin
                row_batch <= row_batch + 2'd1;
                row_continues <= carry_continues && (carry_rows == 8'd0);
            end
        end
    end

    // Decisions
    assign decide = finish || idle_immediate;
    assign decide_hit = active ? flags[F_MATCH] : next_match;
    assign decide_null = !active && next_null;
    assign decide_parity = active ? parity_error : (!next_null && parity_error);
    assign decide_last = active ? row_last : next_last;

endmodule
