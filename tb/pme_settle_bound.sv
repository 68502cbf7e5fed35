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
    input [96 * 16 - 1:0] segments
);

    // Row fields as the fetcher packs them: the offset in the half-line, the
    // ring slot of the first half-line, whose parity is the half-line's own,
    // and the distance from the first window's word to the row's end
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

    longint cycle = 0;
    longint row_start = 0;
    int row_length = 0;
    int row_line_offset = 0;
    int row_segments = 0;
    int ring_stalls = 0;
    int space_stalls = 0;
    bit open = 1'b0;
    logic [96 * 16 - 1:0] shown = '0;
    bit shown_valid = 1'b0;

    longint started = 0;
    longint finished = 0;
    longint immediates = 0;
    longint orphans = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            open <= 1'b0;
        end else begin
            // Stalls, with the reason
            if (open && active && !run) begin
                if (!result_space)
                    space_stalls <= space_stalls + 1;
                else
                    ring_stalls <= ring_stalls + 1;
            end

            // Decision of the open row, which a start in the same cycle follows
            if (finish) begin
                if (open) begin
                    $display("SETTLE row %m start %0d n %0d offset %0d s %0d cycles %0d ring %0d space %0d",
                             row_start, row_length, row_line_offset, row_segments, cycle - row_start,
                             ring_stalls, space_stalls);
                    finished <= finished + 1;
                end else begin
                    orphans <= orphans + 1;
                end
                open <= 1'b0;
            end
            if (immediate)
                immediates <= immediates + 1;

            if (start) begin
                if (!shown_valid || shown != segments) begin
                    $display("SETTLE pattern %m %s", pattern_words(segments));
                    shown <= segments;
                    shown_valid <= 1'b1;
                end
                open <= 1'b1;
                started <= started + 1;
                row_start <= cycle;
                row_length <= int'(row_reach) - int'(row_offset[2:0]);
                row_line_offset <= 32 * int'(row_slot[0]) + int'(row_offset);
                row_segments <= segment_count(segments);
                ring_stalls <= 0;
                space_stalls <= 0;
            end
        end
    end

    final
        $display("SETTLE lane %m started %0d finished %0d immediate %0d orphans %0d open %0d",
                 started, finished, immediates, orphans, open);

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
    .segments(u_segments.store)
);
