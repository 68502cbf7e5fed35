// Batch cutter: turns planned rows into the lines, descriptors, close words
// and pattern beats that fill the lanes' banks. It works on the current row
// while it looks at the next, opens each batch on the idle lane that has
// waited longest (else on the busy lane with a free bank that has waited
// longest) against two bank credits each, and continues a row that runs past
// a bank on the same lane. A line that ends one batch and starts the next
// goes once to both lanes when the next batch can be opened early. A batch's
// last descriptor carries the end flag and closes it.
module pme_batch_cutter (
    input clk,
    input rst_n,
    input scan_en,
    input word_valid,
    input [121:0] word_data,
    output word_pop,
    output stage_read,
    output stage_reread,
    output stage_drop,
    output stage_release,
    input stage_avail,
    input stage_head_last,
    input [511:0] stage_data,
    output pattern_read,
    output [7:0] pattern_addr,
    input [95:0] pattern_data,
    input pattern_write_event,
    input [3:0] pattern_write_slot,
    input pattern_write_waiting,
    output reg [3:0] dist_line_lanes,
    output reg dist_line_pattern,
    output reg [511:0] dist_line_data,
    output reg [3:0] dist_desc_lanes,
    output reg dist_desc_close,
    output reg dist_desc_end,
    output reg [31:0] dist_desc_data,
    input [3:0] res_bank_free,
    output batch_push,
    output [1:0] batch_lane,
    output [7:0] batch_count,
    output batch_end,
    input batch_room,
    output idle
);

    // Planned rows
    wire op_valid;
    wire [84:0] op_data;
    wire op_pop;
    wire rows_idle;

    pme_cutter_rows u_rows (
        .clk(clk),
        .rst_n(rst_n),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_pop(word_pop),
        .op_valid(op_valid),
        .op_data(op_data),
        .op_pop(op_pop),
        .idle(rows_idle)
    );

    // Current row (R) and next row (N)
    reg row_valid;
    reg [31:0] row_desc;
    reg [25:0] row_skip;
    reg [13:0] row_lines;
    reg row_new_batch;
    reg row_reread;
    reg row_skip_zero;
    reg row_skip_one;
    reg row_lines_zero;
    reg row_lines_one;
    reg row_chunk_last;
    reg row_no_row;
    reg [3:0] row_slot;
    reg row_desc_done;

    reg next_valid;
    reg [84:0] next_op;
    reg next_reread;

    wire next_new_batch = next_op[72];
    wire next_skip_zero = next_op[74];
    wire next_lines_zero = next_op[76];
    wire next_chunk_first = next_op[78];
    wire next_no_row = next_op[80];
    wire [3:0] next_slot = next_op[84:81];

    // Open batch
    reg batch_open;
    reg [1:0] batch_lane_q;
    reg [6:0] batch_lines;
    reg batch_full;
    reg [7:0] batch_descs;
    reg batch_empty;
    reg batch_continued;
    reg batch_has_end;
    reg batch_done;
    reg continue_pending;
    reg early_valid;
    reg [1:0] early_lane;

    // Lane credits and patterns
    reg [1:0] credit0;
    reg [1:0] credit1;
    reg [1:0] credit2;
    reg [1:0] credit3;
    reg [3:0] bank_free_q;
    reg [3:0] loaded;
    reg [3:0] stale;
    reg [3:0] lane_slot0;
    reg [3:0] lane_slot1;
    reg [3:0] lane_slot2;
    reg [3:0] lane_slot3;
    reg [3:0] row_needs;
    reg [3:0] next_needs;
    reg [3:0] load_left;
    reg [3:0] load_index;
    reg [3:0] load_slot;
    reg [3:0] load_lanes;

    // Chunk values
    reg draining;
    reg consumed;

    wire [3:0] credit_any = {credit3 != 2'd0, credit2 != 2'd0, credit1 != 2'd0, credit0 != 2'd0};
    wire [3:0] credit_full = {credit3 == 2'd2, credit2 == 2'd2, credit1 == 2'd2, credit0 == 2'd2};
    wire load_busy = (load_left != 4'd0);

    // Row readiness
    wire row_ready = row_valid && !draining;
    wire row_work = row_ready && !row_no_row;
    wire stage_ok = stage_avail || consumed;
    wire room_ok = batch_room || batch_empty;

    // Close. A chunk always begins with a new batch, so a row that stays in
    // the open batch never meets a chunk end.
    wire close_for_end = batch_open && batch_done;
    wire close_for_next = batch_open && row_work && row_new_batch;
    wire continue_due = batch_open && row_work && !row_new_batch && row_desc_done &&
                        row_skip_zero && !row_reread && !row_lines_zero && batch_full;
    wire close_now = (close_for_end || close_for_next || continue_due) && room_ok;
    wire [31:0] close_word = {14'd0, batch_continued, continue_due, 1'b0, batch_lines, batch_descs};

    // Lane choice, found a cycle ahead (see below) and checked here
    reg [1:0] pick;
    reg load_due;
    wire [3:0] open_mask = {3'd0, batch_open} << batch_lane_q;
    wire [3:0] lanes_free = credit_any & ~row_needs & ~open_mask;

    // Open, continue and load. While a pattern load is due the batch waits
    // for it, also in the few cycles that an APB write to the pattern store
    // holds the load, which keeps the write's port input off the open.
    wire pick_ok = lanes_free[pick] && !load_busy && !load_due;
    wire open_want = row_work && row_new_batch && (!batch_open || room_ok);
    wire open_now = open_want && (early_valid || pick_ok);
    wire [1:0] open_lane = early_valid ? early_lane : pick;
    wire lane_credit = credit_any[batch_lane_q];
    wire continue_open = ((continue_due && room_ok) || continue_pending) && lane_credit;
    wire [3:0] load_mask = credit_full & row_needs;
    wire load_start = open_want && !early_valid && !load_busy && load_due && (load_mask != 4'd0) &&
                      !pattern_write_waiting;

    // Target batch of the current row this cycle
    wire in_batch = !row_new_batch && batch_open;
    wire reopened = continue_pending && lane_credit;
    wire target_valid = open_now || in_batch || reopened;
    wire [1:0] target_lane = open_now ? open_lane : batch_lane_q;
    wire target_full = in_batch && batch_full;

    // Descriptor. It goes to the held register, so it can be taken in the
    // cycle that closes the old batch.
    wire desc_now = row_work && !row_desc_done && target_valid;

    // Line work
    wire drop_now = row_work && !row_skip_zero && stage_ok;
    wire reread_now = row_work && row_skip_zero && row_reread && target_valid && !load_busy;
    wire read_now = row_work && row_skip_zero && !row_reread && !row_lines_zero &&
                    target_valid && !target_full && !load_busy && stage_ok;
    wire final_line = (reread_now && row_lines_zero) || (read_now && row_lines_one);

    // Lead. A row that has only its descriptor left takes the next row's
    // first drop or line along, so a null or empty row between two rows
    // with bytes costs no cycle of the values path. The line goes to the
    // open batch, or to the lane of the next batch as an early open.
    wire lead_ok = desc_now && row_skip_zero && row_lines_zero && !row_reread && next_valid &&
                   !next_chunk_first && !next_no_row && !next_reread && stage_ok;
    wire lead_drop = lead_ok && !next_skip_zero;
    wire lead_line = lead_ok && next_skip_zero && !next_lines_zero && !load_busy;
    wire lead_read = lead_line && !next_new_batch && !target_full;
    wire lead_open = lead_line && next_new_batch && !early_valid && !open_now &&
                     lanes_free[pick] && !next_needs[pick];
    wire lead_taken = lead_read || lead_open;

    // Tail. When the chunk's last row has only its descriptor left while
    // the chunk's last line is still in staging, that line holds bytes of
    // null rows only. It is dropped along with the descriptor, which saves
    // the drain cycle that would follow the row.
    wire tail_drop = desc_now && row_skip_zero && row_lines_zero && !row_reread && row_chunk_last &&
                     !consumed && stage_avail;

    wire line_now = reread_now || read_now || lead_read;
    wire any_read = read_now || lead_taken;
    wire any_drop = drop_now || lead_drop || tail_drop;

    // Early open of the next batch on a shared line
    wire early_now = (final_line && next_valid && next_new_batch && next_reread && !next_chunk_first &&
                      !next_no_row && !early_valid && !open_now && lanes_free[pick] && !next_needs[pick]) ||
                     lead_open;

    // Row completion
    wire desc_ok = row_desc_done || desc_now;
    wire skip_ok = row_skip_zero || (drop_now && row_skip_one);
    wire lines_ok = (!row_reread || reread_now) && (row_lines_zero || (read_now && row_lines_one));
    wire no_row_now = row_ready && row_no_row && !batch_open && !continue_pending && batch_room;
    wire row_complete = (row_work && desc_ok && skip_ok && lines_ok) || no_row_now;
    wire chunk_over = row_complete && row_chunk_last;

    // Staging commands
    wire drain_drop = draining && stage_avail;
    assign stage_read = any_read && !consumed;
    assign stage_reread = reread_now || (any_read && consumed);
    assign stage_drop = (any_drop && !consumed) || drain_drop;
    wire line_taken = (stage_read || (any_drop && !consumed)) && stage_head_last;
    wire consumed_after = consumed || line_taken;
    assign stage_release = chunk_over && consumed_after;

    // Held descriptor. Each descriptor waits for the next one of its batch,
    // and the last one leaves with the end flag as the batch closes, in
    // place of a close word, so a batch of 64 rows takes 64 cycles of the
    // descriptor channel. Only a batch without descriptors gets a close
    // word. A held descriptor always belongs to the open batch.
    reg held_valid;
    reg [31:0] held_desc;
    wire held_end = close_now && held_valid;
    wire desc_send = close_now || (desc_now && held_valid);

    always @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else if (desc_now) begin
            held_valid <= 1'b1;
        end else if (close_now) begin
            held_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (desc_now) begin
            held_desc <= row_desc;
        end
    end

    // Collector order
    assign batch_push = (close_now && !batch_empty) || no_row_now;
    assign batch_lane = batch_lane_q;
    assign batch_count = no_row_now ? 8'd0 : batch_descs;
    assign batch_end = no_row_now || batch_has_end;

    // Row registers
    wire row_take = !row_valid || row_complete;
    wire next_to_row = row_take && next_valid;
    wire next_take = !next_valid || next_to_row;
    assign op_pop = next_take && op_valid;

    wire [25:0] skip_after;
    wire [13:0] lines_after;

    pme_manager_decrement #(.WIDTH(26)) u_skip (
        .value(row_skip),
        .result(skip_after)
    );

    pme_manager_decrement #(.WIDTH(14)) u_lines (
        .value(row_lines),
        .result(lines_after)
    );

    wire skip_after_zero = row_skip_one;
    wire skip_after_one = (row_skip == 26'd2);
    wire lines_after_zero = row_lines_one;
    wire lines_after_one = (row_lines == 14'd2);

    always @(posedge clk) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
            next_valid <= 1'b0;
        end else begin
            if (next_to_row) begin
                row_valid <= 1'b1;
            end else if (row_complete) begin
                row_valid <= 1'b0;
            end
            if (op_pop) begin
                next_valid <= 1'b1;
            end else if (next_to_row) begin
                next_valid <= 1'b0;
            end
        end
    end

    // Fields that stay fixed while a row is current load through a gated
    // clock, so the late row_complete drives one gate and not a mux per bit.
    wire gclk_row;
    wire gclk_next;

    pme_clock_gate u_gate_row (
        .clk(clk),
        .enable(next_to_row),
        .scan_en(scan_en),
        .gclk(gclk_row)
    );

    pme_clock_gate u_gate_next (
        .clk(clk),
        .enable(op_pop),
        .scan_en(scan_en),
        .gclk(gclk_next)
    );

    always @(posedge gclk_row) begin
        row_desc <= next_op[31:0];
        row_chunk_last <= next_op[79];
        row_no_row <= next_op[80];
        row_slot <= next_op[84:81];
    end

    // The next row's counts less one, for a lead. They are found as the row
    // is loaded, which keeps the decrements off the late lead terms.
    reg [25:0] next_skip_less;
    reg [13:0] next_lines_less;
    reg next_skip_two;
    reg next_lines_two;
    wire [25:0] op_skip_less;
    wire [13:0] op_lines_less;

    pme_manager_decrement #(.WIDTH(26)) u_op_skip (
        .value(op_data[57:32]),
        .result(op_skip_less)
    );

    pme_manager_decrement #(.WIDTH(14)) u_op_lines (
        .value(op_data[71:58]),
        .result(op_lines_less)
    );

    always @(posedge gclk_next) begin
        next_op <= op_data;
        next_skip_less <= op_skip_less;
        next_lines_less <= op_lines_less;
        next_skip_two <= (op_data[57:32] == 26'd2);
        next_lines_two <= (op_data[71:58] == 14'd2);
    end

    always @(posedge clk) begin
        if (next_to_row) begin
            row_skip <= lead_drop ? next_skip_less : next_op[57:32];
            row_lines <= lead_taken ? next_lines_less : next_op[71:58];
            row_new_batch <= next_op[72];
            row_reread <= next_reread && !early_now;
            row_skip_zero <= lead_drop ? next_op[75] : next_op[74];
            row_skip_one <= lead_drop ? next_skip_two : next_op[75];
            row_lines_zero <= lead_taken ? next_op[77] : next_op[76];
            row_lines_one <= lead_taken ? next_lines_two : next_op[77];
            row_desc_done <= 1'b0;
        end else begin
            if (drop_now) begin
                row_skip <= skip_after;
                row_skip_zero <= skip_after_zero;
                row_skip_one <= skip_after_one;
            end
            if (read_now) begin
                row_lines <= lines_after;
                row_lines_zero <= lines_after_zero;
                row_lines_one <= lines_after_one;
            end
            if (reread_now) begin
                row_reread <= 1'b0;
            end
            if (open_now) begin
                row_new_batch <= 1'b0;
            end
            if (desc_now) begin
                row_desc_done <= 1'b1;
            end
        end
        if (op_pop) begin
            next_reread <= op_data[73];
        end else if (early_now) begin
            next_reread <= 1'b0;
        end
    end

    // Batch state
    wire [6:0] lines_more = batch_lines + 7'd1;
    wire [7:0] descs_more = batch_descs + 8'd1;
    wire lines_last = (batch_lines == 7'd63);

    always @(posedge clk) begin
        if (!rst_n) begin
            batch_open <= 1'b0;
            batch_lane_q <= 2'd0;
            batch_lines <= 7'd0;
            batch_full <= 1'b0;
            batch_descs <= 8'd0;
            batch_empty <= 1'b1;
            batch_continued <= 1'b0;
            batch_has_end <= 1'b0;
            batch_done <= 1'b0;
            continue_pending <= 1'b0;
            early_valid <= 1'b0;
            early_lane <= 2'd0;
        end else begin
            if (open_now) begin
                batch_open <= 1'b1;
                batch_lane_q <= open_lane;
                batch_lines <= {6'd0, early_valid} + {6'd0, line_now};
                batch_full <= 1'b0;
                batch_descs <= {7'd0, desc_now};
                batch_empty <= !desc_now;
                batch_continued <= 1'b0;
                batch_has_end <= desc_now && row_chunk_last;
                batch_done <= chunk_over;
            end else if (continue_open) begin
                batch_open <= 1'b1;
                batch_lines <= {6'd0, line_now};
                batch_full <= 1'b0;
                batch_descs <= 8'd0;
                batch_empty <= 1'b1;
                batch_continued <= 1'b1;
                batch_has_end <= 1'b0;
                batch_done <= chunk_over;
                continue_pending <= 1'b0;
            end else if (close_now) begin
                batch_open <= 1'b0;
                batch_done <= 1'b0;
                continue_pending <= continue_due;
            end else if (batch_open) begin
                if (line_now) begin
                    batch_lines <= lines_more;
                end
                batch_full <= batch_full || (line_now && lines_last);
                if (desc_now) begin
                    batch_descs <= descs_more;
                end
                batch_empty <= batch_empty && !desc_now;
                batch_has_end <= batch_has_end || (desc_now && row_chunk_last);
                batch_done <= batch_done || chunk_over;
            end
            if (early_now) begin
                early_valid <= 1'b1;
                early_lane <= pick;
            end else if (open_now) begin
                early_valid <= 1'b0;
            end
        end
    end

    // Credits
    wire open_on_pick = (open_now && !early_valid) || early_now;
    wire [3:0] spend = ({3'd0, open_on_pick} << pick) | ({3'd0, continue_open} << batch_lane_q);

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_free_q <= 4'd0;
            credit0 <= 2'd2;
            credit1 <= 2'd2;
            credit2 <= 2'd2;
            credit3 <= 2'd2;
        end else begin
            bank_free_q <= res_bank_free;
            credit0 <= credit0 + {1'b0, bank_free_q[0]} - {1'b0, spend[0]};
            credit1 <= credit1 + {1'b0, bank_free_q[1]} - {1'b0, spend[1]};
            credit2 <= credit2 + {1'b0, bank_free_q[2]} - {1'b0, spend[2]};
            credit3 <= credit3 + {1'b0, bank_free_q[3]} - {1'b0, spend[3]};
        end
    end

    // Lane choice for the next cycle. Lanes are kept in the order of their
    // last batch. We take the least recent idle lane that holds the pattern,
    // else the least recent one with a free bank, so that a short batch does
    // not wait behind a long one while another lane is idle. An idle lane
    // without the pattern is loaded before a busy lane gets the batch. Both
    // outcomes of this cycle's open are prepared from flops and the open
    // only selects one. The choice can be a cycle out of date, so the open
    // checks the lane's credit again.
    reg [1:0] order0;
    reg [1:0] order1;
    reg [1:0] order2;
    reg [1:0] order3;

    function [1:0] least_recent;
        input [3:0] idle;
        input [3:0] free;
        input [7:0] order;
        reg [3:0] idle_ordered;
        reg [3:0] free_ordered;
        reg [3:0] ordered;
        begin
            idle_ordered = {idle[order[7:6]], idle[order[5:4]], idle[order[3:2]], idle[order[1:0]]};
            free_ordered = {free[order[7:6]], free[order[5:4]], free[order[3:2]], free[order[1:0]]};
            ordered = (idle != 4'd0) ? idle_ordered : free_ordered;
            least_recent = ordered[0] ? order[1:0] : ordered[1] ? order[3:2] :
                           ordered[2] ? order[5:4] : ordered[3] ? order[7:6] : order[1:0];
        end
    endfunction

    // Credits next cycle, with and without the bank spent on the pick
    wire [3:0] credit_one = credit_any & ~credit_full;
    wire [3:0] full_stay = credit_full | (credit_one & bank_free_q);
    wire [3:0] any_stay = credit_any | bank_free_q;
    wire [3:0] pick_mask = 4'd1 << pick;
    wire [3:0] full_spent = (full_stay & ~pick_mask) | (credit_full & bank_free_q & pick_mask);
    wire [3:0] any_spent = (any_stay & ~pick_mask) | (full_stay & pick_mask);
    wire [3:0] ready_stay = ~row_needs & ~open_mask;
    wire [3:0] ready_spent = ready_stay & ~pick_mask;
    wire [7:0] order_stay = {order3, order2, order1, order0};
    wire [7:0] order_spent = (pick == order0) ? {pick, order3, order2, order1} :
                             (pick == order1) ? {pick, order3, order2, order0} :
                             (pick == order2) ? {pick, order3, order1, order0} : order_stay;
    wire [1:0] pick_stay = least_recent(full_stay & ready_stay, any_stay & ready_stay, order_stay);
    wire [1:0] pick_spent = least_recent(full_spent & ready_spent, any_spent & ready_spent, order_spent);

    always @(posedge clk) begin
        if (!rst_n) begin
            pick <= 2'd0;
            load_due <= 1'b0;
            {order3, order2, order1, order0} <= 8'b11_10_01_00;
        end else begin
            pick <= open_on_pick ? pick_spent : pick_stay;
            load_due <= ((full_stay & ready_stay) == 4'd0) && ((full_stay & row_needs) != 4'd0);
            if (open_on_pick) begin
                {order3, order2, order1, order0} <= order_spent;
            end
        end
    end

    // Pattern loads
    wire [3:0] written = {4{pattern_write_event}} & loaded &
                         {lane_slot3 == pattern_write_slot, lane_slot2 == pattern_write_slot,
                          lane_slot1 == pattern_write_slot, lane_slot0 == pattern_write_slot};
    wire [3:0] loading = {4{load_start}} & load_mask;

    // Lanes that need a load for a slot after this cycle's loads and writes
    wire [3:0] unready = ~loaded | stale | written;
    wire [3:0] stay_needs = ~loading & (unready | {lane_slot3 != row_slot, lane_slot2 != row_slot,
                                                   lane_slot1 != row_slot, lane_slot0 != row_slot});
    wire [3:0] move_needs = (loading & {4{row_slot != next_slot}}) |
                            (~loading & (unready | {lane_slot3 != next_slot, lane_slot2 != next_slot,
                                                    lane_slot1 != next_slot, lane_slot0 != next_slot}));
    wire [3:0] op_slot = op_data[84:81];
    wire [3:0] new_needs = (loading & {4{row_slot != op_slot}}) |
                           (~loading & (unready | {lane_slot3 != op_slot, lane_slot2 != op_slot,
                                                   lane_slot1 != op_slot, lane_slot0 != op_slot}));

    always @(posedge clk) begin
        if (!rst_n) begin
            loaded <= 4'd0;
            stale <= 4'd0;
            load_left <= 4'd0;
            load_index <= 4'd0;
            row_needs <= 4'hf;
            next_needs <= 4'hf;
        end else begin
            loaded <= loaded | loading;
            stale <= (stale | written) & ~loading;
            if (load_start) begin
                load_left <= 4'd15;
                load_index <= 4'd1;
            end else if (load_busy) begin
                load_left <= load_left - 4'd1;
                load_index <= load_index + 4'd1;
            end
            row_needs <= next_to_row ? move_needs : stay_needs;
            next_needs <= op_pop ? new_needs : move_needs;
        end
    end

    always @(posedge clk) begin
        if (load_start) begin
            load_slot <= row_slot;
            load_lanes <= load_mask;
        end
        if (loading[0]) begin
            lane_slot0 <= row_slot;
        end
        if (loading[1]) begin
            lane_slot1 <= row_slot;
        end
        if (loading[2]) begin
            lane_slot2 <= row_slot;
        end
        if (loading[3]) begin
            lane_slot3 <= row_slot;
        end
    end

    assign pattern_read = load_start || load_busy;
    assign pattern_addr = load_start ? {row_slot, 4'd0} : {load_slot, load_index};

    // Chunk values. At a chunk end the lines up to the values tlast are
    // dropped, and once tlast has gone by, reads only repeat a line, so a
    // values packet of the wrong length cannot shift the next chunk.
    always @(posedge clk) begin
        if (!rst_n) begin
            draining <= 1'b0;
            consumed <= 1'b0;
        end else begin
            if (chunk_over) begin
                draining <= !consumed_after;
                consumed <= 1'b0;
            end else if (drain_drop && stage_head_last) begin
                draining <= 1'b0;
            end else begin
                consumed <= consumed_after;
            end
        end
    end

    // Output pipeline: two stages to line up with the staging SRAM read
    reg line1_valid;
    reg [3:0] line1_lanes;
    reg line1_pattern;
    reg [3:0] line1_index;
    reg line2_valid;
    reg [3:0] line2_lanes;
    reg line2_pattern;
    reg [3:0] line2_index;
    reg desc1_valid;
    reg [1:0] desc1_lane;
    reg desc1_close;
    reg desc1_end;
    reg [31:0] desc1_data;
    reg desc2_valid;
    reg [1:0] desc2_lane;
    reg desc2_close;
    reg desc2_end;
    reg [31:0] desc2_data;

    wire [3:0] target_mask = 4'd1 << target_lane;
    wire [3:0] early_mask = {3'd0, early_now} << pick;
    wire [3:0] line_lanes = pattern_read ? (load_start ? load_mask : load_lanes) :
                            lead_open ? early_mask : (target_mask | early_mask);

    always @(posedge clk) begin
        if (!rst_n) begin
            line1_valid <= 1'b0;
            line2_valid <= 1'b0;
            desc1_valid <= 1'b0;
            desc2_valid <= 1'b0;
            dist_line_lanes <= 4'd0;
            dist_line_pattern <= 1'b0;
            dist_desc_lanes <= 4'd0;
            dist_desc_close <= 1'b0;
            dist_desc_end <= 1'b0;
        end else begin
            line1_valid <= line_now || lead_open || pattern_read;
            line2_valid <= line1_valid;
            desc1_valid <= desc_send;
            desc2_valid <= desc1_valid;
            dist_line_lanes <= line2_valid ? line2_lanes : 4'd0;
            dist_line_pattern <= line2_valid && line2_pattern;
            dist_desc_lanes <= desc2_valid ? (4'd1 << desc2_lane) : 4'd0;
            dist_desc_close <= desc2_valid && desc2_close;
            dist_desc_end <= desc2_valid && desc2_end;
        end
    end

    always @(posedge clk) begin
        line1_lanes <= line_lanes;
        line1_pattern <= pattern_read;
        line1_index <= pattern_addr[3:0];
        line2_lanes <= line1_lanes;
        line2_pattern <= line1_pattern;
        line2_index <= line1_index;
        desc1_lane <= batch_lane_q;
        desc1_close <= close_now && !held_valid;
        desc1_end <= held_end;
        desc1_data <= (close_now && !held_valid) ? close_word : held_desc;
        desc2_lane <= desc1_lane;
        desc2_close <= desc1_close;
        desc2_end <= desc1_end;
        desc2_data <= desc1_data;
    end

    wire gclk_data;

    pme_clock_gate u_gate_data (
        .clk(clk),
        .enable(line2_valid),
        .scan_en(scan_en),
        .gclk(gclk_data)
    );

    always @(posedge gclk_data) begin
        dist_line_data <= line2_pattern ? {412'd0, line2_index, pattern_data} : stage_data;
    end

    always @(posedge clk) begin
        if (desc2_valid) begin
            dist_desc_data <= desc2_data;
        end
    end

    assign idle = rows_idle && !row_valid && !next_valid && !batch_open && !held_valid && !continue_pending &&
                  !early_valid && !draining && !load_busy && !line1_valid && !line2_valid &&
                  !desc1_valid && !desc2_valid && (credit_full == 4'hf);

endmodule
