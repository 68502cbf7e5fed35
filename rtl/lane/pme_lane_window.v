// Staging window of the match lane.
// Half-lines read from the batch buffers land in a four-slot ring, with even
// half-lines (low SRAMs) in slots 0 and 2 and odd ones (high SRAMs) in slots
// 1 and 3. The 64-byte window holds the bytes the comparators see, aligned to
// 8-byte words, and is reloaded in one step: by COMPARE_OFFSETS bytes from
// the ring, by one 8-byte word for a chain test, with the row's first eight
// words from the word that holds its first byte, or from the copy of the next
// window saved in every step of a head search. The row's start offset inside its
// first word is handled by the masks, so no byte rotation sits in front of
// the comparators.
module pme_lane_window #(
    parameter COMPARE_OFFSETS = 32
) (
    input clk,
    input scan_en,
    input even_write,
    input even_slot,
    input even_bank,
    input odd_write,
    input odd_slot,
    input odd_bank,
    input [255:0] bank0_low_data,
    input [255:0] bank0_high_data,
    input [255:0] bank1_low_data,
    input [255:0] bank1_high_data,
    input [1:0] read_slot,
    input [1:0] read_word,
    input window_load,
    input [1:0] window_source,
    input save_load,
    output [(COMPARE_OFFSETS + 7) * 8 - 1:0] window_bytes
);

    localparam STEP = COMPARE_OFFSETS / 8;
    localparam SOURCE_ADVANCE = 2'd0;
    localparam SOURCE_SHIFT = 2'd1;
    localparam SOURCE_ROW = 2'd2;

    // Ring writes
    wire [255:0] even_data = even_bank ? bank1_low_data : bank0_low_data;
    wire [255:0] odd_data = odd_bank ? bank1_high_data : bank0_high_data;
    wire [3:0] slot_clock;
    reg [255:0] even0;
    reg [255:0] even1;
    reg [255:0] odd0;
    reg [255:0] odd1;

    pme_clock_gate u_even0_gate (
        .clk(clk),
        .enable(even_write && !even_slot),
        .scan_en(scan_en),
        .gclk(slot_clock[0])
    );

    pme_clock_gate u_odd0_gate (
        .clk(clk),
        .enable(odd_write && !odd_slot),
        .scan_en(scan_en),
        .gclk(slot_clock[1])
    );

    pme_clock_gate u_even1_gate (
        .clk(clk),
        .enable(even_write && even_slot),
        .scan_en(scan_en),
        .gclk(slot_clock[2])
    );

    pme_clock_gate u_odd1_gate (
        .clk(clk),
        .enable(odd_write && odd_slot),
        .scan_en(scan_en),
        .gclk(slot_clock[3])
    );

    always @(posedge slot_clock[0]) begin
        even0 <= even_data;
    end

    always @(posedge slot_clock[1]) begin
        odd0 <= odd_data;
    end

    always @(posedge slot_clock[2]) begin
        even1 <= even_data;
    end

    always @(posedge slot_clock[3]) begin
        odd1 <= odd_data;
    end

    // Two half-lines from the read slot on, in stream order
    wire even_index = read_slot[1] ^ read_slot[0];
    wire [255:0] even_read = even_index ? even1 : even0;
    wire [255:0] odd_read = read_slot[1] ? odd1 : odd0;
    wire [511:0] stream = read_slot[0] ? {even_read, odd_read} : {odd_read, even_read};

    // Eight words from the read word on, which reach into a third half-line
    // when the read word is not the first
    wire [255:0] third_read = read_slot[0] ? (read_slot[1] ? odd0 : odd1) : (read_slot[1] ? even0 : even1);
    wire [767:0] stream_from_word = {third_read, stream} >> (64 * read_word);
    wire [511:0] row_stream = stream_from_word[511:0];
    wire [64 * STEP - 1:0] fresh = stream_from_word[64 * STEP - 1:0];

    // Window
    reg [511:0] window;
    reg [511:0] saved;
    reg [511:0] window_next;
    wire [511:0] shifted = {fresh[63:0], window[511:64]};
    wire [511:0] advanced = {fresh, window[511:64 * STEP]};

    always @(*) begin
        case (window_source)
            SOURCE_ADVANCE: window_next = advanced;
            SOURCE_SHIFT: window_next = shifted;
            SOURCE_ROW: window_next = row_stream[511:0];
            default: window_next = saved;
        endcase
    end

    // The window loads on the segment step's own outcome, which arrives too
    // late for a clock gate's enable once the gate sits ahead of its
    // registers in the tree, so it takes a plain enable. The saved copy is
    // read only after a chain test has started from a head search, so it
    // loads in every step of the search, which is known early.
    always @(posedge clk) begin
        if (window_load) begin
            window <= window_next;
        end
    end

    wire saved_clock;

    pme_clock_gate u_saved_gate (
        .clk(clk),
        .enable(save_load),
        .scan_en(scan_en),
        .gclk(saved_clock)
    );

    always @(posedge saved_clock) begin
        saved <= advanced;
    end

    assign window_bytes = window[(COMPARE_OFFSETS + 7) * 8 - 1:0];

endmodule
