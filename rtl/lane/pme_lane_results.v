// Result buffer of the match lane.
// Match bits wait here, two batches deep, until the collector takes them. A
// decision goes straight into the output register when nothing is queued,
// else through one stage into the store. The store collects eight entries
// in a tail word and then writes the word into one of 32 clock-gated words,
// so no entry needs its own write enable. The counter pulses leave from
// flops in the cycle after the decision.
module pme_lane_results (
    input clk,
    input rst_n,
    input scan_en,
    input decide,
    input decide_hit,
    input decide_null,
    input decide_parity,
    input decide_last,
    output space,
    output reg res_valid,
    input res_ready,
    output reg res_match,
    output reg res_last,
    output reg stat_row,
    output reg stat_match,
    output reg stat_parity_error
);

    wire decided_match = decide_hit && !decide_null && !decide_parity;

    // Stage between the decision and the store
    reg stage_valid;
    reg stage_match;
    reg stage_last;

    // Store: entries {last, match}, pointers count entries
    reg [8:0] store_head;
    reg [8:0] store_tail;
    reg [15:0] tail_word;
    reg room;
    wire [8:0] store_count = store_tail - store_head;
    wire store_empty = (store_count == 9'd0);

    wire output_free = !res_valid || res_ready;
    wire from_store = output_free && !store_empty;
    wire from_stage = output_free && store_empty && stage_valid;
    wire from_decision = output_free && store_empty && !stage_valid && decide;
    wire stage_to_store = stage_valid && !from_stage;
    wire [8:0] store_count_next = store_count + {8'd0, stage_to_store} - {8'd0, from_store};

    // Stored words
    wire [16 * 32 - 1:0] words;
    wire word_done = stage_to_store && (store_tail[2:0] == 3'd7);
    wire [15:0] word_in = {stage_last, stage_match, tail_word[13:0]};

    genvar w;
    generate
        for (w = 0; w < 32; w = w + 1) begin : store_word
            wire word_clock;
            reg [15:0] value;

            pme_clock_gate u_gate (
                .clk(clk),
                .enable(word_done && (store_tail[7:3] == w)),
                .scan_en(scan_en),
                .gclk(word_clock)
            );

            always @(posedge word_clock) begin
                value <= word_in;
            end

            assign words[16 * w +: 16] = value;
        end
    endgenerate

    // Head entry, from the tail word while the head is in the same word
    wire head_in_tail = (store_head[8:3] == store_tail[8:3]);
    wire [15:0] head_word = head_in_tail ? tail_word : words[16 * store_head[7:3] +: 16];
    wire [1:0] head_entry = head_word[2 * store_head[2:0] +: 2];

    // Tail word entries, each with its own decoded enable. We avoid a write
    // through a variable part-select here because Yosys turns it into a shift
    // by a negative amount, which Verilator evaluates wrongly in the netlist.
    integer t;

    always @(posedge clk) begin
        for (t = 0; t < 8; t = t + 1) begin
            if (stage_to_store && (store_tail[2:0] == t[2:0])) begin
                tail_word[2 * t +: 2] <= {stage_last, stage_match};
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            stage_valid <= 1'b0;
            store_head <= 9'd0;
            store_tail <= 9'd0;
            room <= 1'b0;
            stat_row <= 1'b0;
            stat_match <= 1'b0;
            stat_parity_error <= 1'b0;
        end else begin
            if (output_free) begin
                res_valid <= from_store || from_stage || from_decision;
            end
            stage_valid <= decide && !from_decision;
            if (stage_to_store) begin
                store_tail <= store_tail + 9'd1;
            end
            if (from_store) begin
                store_head <= store_head + 9'd1;
            end
            room <= (store_count_next < 9'd253);
            stat_row <= decide;
            stat_match <= decide && decided_match;
            stat_parity_error <= decide && decide_parity && !decide_null;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            res_match <= 1'b0;
            res_last <= 1'b0;
        end else if (from_store) begin
            res_match <= head_entry[0];
            res_last <= head_entry[1];
        end else if (from_stage) begin
            res_match <= stage_match;
            res_last <= stage_last;
        end else if (from_decision) begin
            res_match <= decided_match;
            res_last <= decide_last;
        end
    end

    always @(posedge clk) begin
        if (decide) begin
            stage_match <= decided_match;
            stage_last <= decide_last;
        end
    end

    assign space = room;

endmodule
