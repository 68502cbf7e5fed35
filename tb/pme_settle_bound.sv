// Settle cycles of each row a lane starts, for make settle-bound only
module pme_settle_bound (
    input clk,
    input rst_n,
    input start,
    input finish,
    input run,
    input active,
    input result_space,
    input immediate,
    input [86:0] row,
    input [1:0] bank_closed,
    input [3:0] bank_batch,
    input [15:0] bank_rows,
    input [1:0] bank_continues,
    input [96 * 16 - 1:0] segments
);

    // Row fields as the fetcher packs them: whether the row runs on into
    // the next batch, its batch, the offset in the half-line, the ring slot
    // of the first half-line, whose parity is the half-line's own, and the
    // distance from the first window's word to the row's end
    wire row_continues = row[0];
    wire [1:0] row_batch = row[2:1];
    wire [4:0] row_offset = row[26:22];
    wire [2:0] row_slot = row[6:4];
    wire [19:0] row_reach = row[81:62];

    // Segments up to LAST
    function automatic int segment_count(input logic [96 * 16 - 1:0] store);
        for (int i = 0; i < 16; i++)
            if (store[96 * i + 64 + 24])
                return i + 1;
        return 16;
    endfunction

    // The pattern as pattern.hex holds it, one word a segment
    function automatic string pattern_words(input logic [96 * 16 - 1:0] store);
        string words;
        words = "";
        for (int i = 0; i < segment_count(store); i++)
            words = {words, (i == 0) ? "" : ",", $sformatf("%024h", store[96 * i +: 96])};
        return words;
    endfunction

    // A batch is in the lane once its bank is closed with its record
    function automatic bit holds(input logic [1:0] batch);
        return bank_closed[batch[0]] && (bank_batch[2 * batch[0] +: 2] == batch);
    endfunction

    // The batch's only row runs on into the batch after it
    function automatic bit passes(input logic [1:0] batch);
        return bank_continues[batch[0]] && (bank_rows[8 * batch[0] +: 8] == 8'd0);
    endfunction

    longint cycle = 0;
    longint closed_at [2] = '{0, 0};
    longint closed_rows = 0;
    logic [1:0] closed_before = 2'b00;

    // Bank close times and the rows of closed batches, this cycle's close
    // included
    function automatic longint close_time(input logic bank);
        return (bank_closed[bank] && !closed_before[bank]) ? cycle : closed_at[bank];
    endfunction

    function automatic longint closing_rows();
        longint rows;
        rows = 0;
        for (int i = 0; i < 2; i++)
            if (bank_closed[i] && !closed_before[i])
                rows += longint'(bank_rows[8 * i +: 8]);
        return rows;
    endfunction

    always @(posedge clk) begin
        closed_before <= bank_closed;
        closed_rows <= closed_rows + closing_rows();
        for (int i = 0; i < 2; i++)
            closed_at[i] <= close_time(i[0]);
    end

    longint decision = -1;
    longint decided = 0;
    bit starved = 1'b1;
    longint row_begin = 0;
    longint row_start = 0;
    longint row_closed = 0;
    int row_length = 0;
    int row_line_offset = 0;
    int row_segments = 0;
    int own_waits = 0;
    int input_waits = 0;
    int space_waits = 0;
    bit open = 1'b0;
    bit chain_open = 1'b0;
    logic [1:0] chain_batch = 2'd0;
    logic [1:0] open_batch = 2'd0;
    logic [96 * 16 - 1:0] shown = '0;
    bit shown_valid = 1'b0;

    longint started = 0;
    longint finished = 0;
    longint immediates = 0;
    longint orphans = 0;

    longint previous;
    bit all_in;
    bit idle_empty;
    bit ready_before;
    logic [1:0] after;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            open <= 1'b0;
            chain_open <= 1'b0;
            decision <= -1;
            starved <= 1'b1;
        end else begin
            // An idle lane without an undecided row in a closed batch waits
            // for its input
            idle_empty = !active && (closed_rows + closing_rows() == decided);

            // Lines of a row that runs on arrive batch by batch
            all_in = !chain_open || (holds(chain_batch) && !passes(chain_batch));
            if (open && chain_open && holds(chain_batch)) begin
                if (passes(chain_batch))
                    chain_batch <= chain_batch + 2'd1;
                else
                    chain_open <= 1'b0;
            end

            // Waits, with the reason
            if (open && active && !run) begin
                if (!result_space)
                    space_waits <= space_waits + 1;
                else if (all_in)
                    own_waits <= own_waits + 1;
                else
                    input_waits <= input_waits + 1;
            end

            // Decision of the open row, which a start in the same cycle follows
            previous = decision;
            if (finish) begin
                if (open) begin
                    $display("SETTLE row %m begin %0d start %0d finish %0d decision %0d closed %0d batch %0d n %0d offset %0d s %0d own %0d input %0d space %0d",
                             row_begin, row_start, cycle, decision, row_closed, open_batch, row_length,
                             row_line_offset, row_segments, own_waits, input_waits, space_waits);
                    finished <= finished + 1;
                end else begin
                    orphans <= orphans + 1;
                end
                open <= 1'b0;
                previous = cycle;
            end
            if (immediate) begin
                immediates <= immediates + 1;
                previous = cycle;
            end
            decision <= previous;
            decided <= decided + longint'(finish) + longint'(immediate);

            if (start) begin
                if (!shown_valid || shown != segments) begin
                    $display("SETTLE pattern %m %s", pattern_words(segments));
                    shown <= segments;
                    shown_valid <= 1'b1;
                end

                // The row is timed from the lane's last decision when the lane
                // has had rows to work on since its last row with a window,
                // and all the row's lines were in the lane by that decision.
                // Otherwise it is timed from its own start, since the lane
                // had been waiting for a batch.
                after = row_batch + 2'd1;
                ready_before = !starved && holds(row_batch) && (close_time(row_batch[0]) <= previous) &&
                               (!row_continues || (holds(after) && (close_time(after[0]) <= previous)));
                starved <= 1'b0;
                open <= 1'b1;
                started <= started + 1;
                row_begin <= ready_before ? previous : cycle;
                row_start <= cycle;
                row_closed <= close_time(row_batch[0]);
                open_batch <= row_batch;
                chain_open <= row_continues;
                chain_batch <= after;
                row_length <= int'(row_reach) - int'(row_offset[2:0]);
                row_line_offset <= 32 * int'(row_slot[0]) + int'(row_offset);
                row_segments <= segment_count(segments);
                own_waits <= 0;
                input_waits <= 0;
                space_waits <= 0;
            end else if (idle_empty) begin
                starved <= 1'b1;
            end
        end
    end

    final
        $display("SETTLE lane %m started %0d finished %0d immediate %0d orphans %0d open %0d closed %0d",
                 started, finished, immediates, orphans, open, closed_rows);

endmodule

// Simulation only. The sign-off bench runs on netlists too and never reaches
// inside the design, so this file stays out of its list.
bind pme_lane pme_settle_bound u_settle_bound (
    .clk(clk),
    .rst_n(rst_n),
    .start(u_sequencer.start),
    .finish(u_sequencer.finish),
    .run(u_sequencer.run),
    .active(u_sequencer.active),
    .result_space(u_sequencer.result_space),
    .immediate(u_sequencer.idle_immediate),
    .row(u_sequencer.row),
    .bank_closed(u_sequencer.bank_closed),
    .bank_batch(u_sequencer.bank_batch),
    .bank_rows(u_sequencer.bank_rows),
    .bank_continues(u_sequencer.bank_continues),
    .segments(u_segments.store)
);
