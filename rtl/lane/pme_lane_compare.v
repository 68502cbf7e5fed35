// Comparator array of the match lane.
// Column k tests the current segment against window bytes k to k+7,
// ignoring wildcard bytes, bytes past LEN and, under FOLD, the case bit of a
// lower-case pattern letter. The segment's bytes are copied once per group
// of eight columns, and the head of a piece under chain test is kept aside
// so that a failed test returns to it in one cycle. The piece's second and
// third CHAIN segments are kept too, so that a group test can load them into
// column groups 1 and 2 beside the first in group 0.
module pme_lane_compare #(
    parameter COMPARE_OFFSETS = 32
) (
    input clk,
    input scan_en,
    input [(COMPARE_OFFSETS + 7) * 8 - 1:0] window,
    input [95:0] next_segment,
    input [95:0] first_segment,
    input current_load,
    input [1:0] current_source,
    input head_load,
    input second_capture,
    input third_capture,
    output [COMPARE_OFFSETS - 1:0] hits,
    output [31:0] current_control,
    output [9:0] current_bound,
    output [31:0] head_control,
    output parity_error
);

    localparam GROUPS = COMPARE_OFFSETS / 8;

    // Compare-ready form: {control, case don't-care, byte don't-care, bytes}
    function [111:0] prepare;
        input [95:0] raw;
        reg [7:0] dont_care;
        reg [7:0] case_free;
        reg [7:0] pattern_byte;
        integer i;
        begin
            for (i = 0; i < 8; i = i + 1) begin
                pattern_byte = raw[8 * i +: 8];
                dont_care[i] = raw[64 + i] || (raw[75:72] <= i);
                case_free[i] = dont_care[i] || (raw[87] && (pattern_byte >= 8'h61) && (pattern_byte <= 8'h7a));
            end
            prepare = {raw[95:64], case_free, dont_care, raw[63:0]};
        end
    endfunction

    wire [111:0] next_ready = prepare(next_segment);
    wire [111:0] first_ready = prepare(first_segment);

    // Window width less the pattern length after the segment, the bound of
    // a floating head's done term
    wire [9:0] next_bound = COMPARE_OFFSETS - {2'd0, next_segment[83:76]} + {6'd0, next_segment[75:72]};
    wire [9:0] first_bound = COMPARE_OFFSETS - {2'd0, first_segment[83:76]} + {6'd0, first_segment[75:72]};

    // Parity of each source word, kept with the segment in use. The trees
    // read all 96 bits of every stored segment that reaches the comparators.
    wire next_parity = ^next_segment;
    wire first_parity = ^first_segment;

    // Head of the piece under chain test
    wire head_clock;
    reg [111:0] head;
    reg head_parity;
    reg [9:0] head_bound;

    pme_clock_gate u_head_gate (
        .clk(clk),
        .enable(head_load),
        .scan_en(scan_en),
        .gclk(head_clock)
    );

    // Current segment, and the captured CHAIN segments of a group test
    reg [31:0] control;
    reg [79:0] copy [0:GROUPS - 1];
    reg current_parity;
    reg [9:0] bound;
    reg [111:0] current_next;
    reg [79:0] copy_next [0:GROUPS - 1];
    reg [79:0] second;
    reg [111:0] third;
    reg parity_next;
    reg [9:0] bound_next;
    integer g;

    always @(*) begin
        case (current_source)
            2'd1: current_next = head;
            2'd2: current_next = first_ready;
            2'd3: current_next = {third[111:80], next_ready[79:0]};
            default: current_next = next_ready;
        endcase
        for (g = 0; g < GROUPS; g = g + 1) begin
            copy_next[g] = current_next[79:0];
        end
        if (current_source == 2'd3 && GROUPS >= 3) begin
            copy_next[1] = second;
            copy_next[2] = third[79:0];
        end
        case (current_source)
            2'd1: parity_next = head_parity;
            2'd2: parity_next = first_parity;
            default: parity_next = next_parity;
        endcase
        case (current_source)
            2'd1: bound_next = head_bound;
            2'd2: bound_next = first_bound;
            default: bound_next = next_bound;
        endcase
    end

    // Loaded on the segment step's outcome, too late for a clock gate's enable
    always @(posedge clk) begin
        if (current_load) begin
            control <= current_next[111:80];
            current_parity <= parity_next;
            bound <= bound_next;
            for (g = 0; g < GROUPS; g = g + 1) begin
                copy[g] <= copy_next[g];
            end
        end
    end

    // Second and third CHAIN segments, taken from the current segment as
    // the chain test reaches them
    wire second_clock;
    wire third_clock;

    pme_clock_gate u_second_gate (
        .clk(clk),
        .enable(second_capture),
        .scan_en(scan_en),
        .gclk(second_clock)
    );

    pme_clock_gate u_third_gate (
        .clk(clk),
        .enable(third_capture),
        .scan_en(scan_en),
        .gclk(third_clock)
    );

    always @(posedge second_clock) begin
        second <= copy[0];
    end

    always @(posedge third_clock) begin
        third <= {control, copy[0]};
    end

    always @(posedge head_clock) begin
        head <= {control, copy[0]};
        head_parity <= current_parity;
        head_bound <= bound;
    end

    assign current_control = control;
    assign current_bound = bound;
    assign head_control = head[111:80];
    assign parity_error = current_parity;

    // Columns
    genvar k;
    genvar i;
    generate
        for (k = 0; k < COMPARE_OFFSETS; k = k + 1) begin : column
            wire [7:0] byte_ok;
            for (i = 0; i < 8; i = i + 1) begin : lane_byte
                wire [7:0] difference = window[8 * (k + i) +: 8] ^ copy[k / 8][8 * i +: 8];
                wire other_bits = (|difference[7:6]) || (|difference[4:0]);
                assign byte_ok[i] = !((other_bits && !copy[k / 8][64 + i]) ||
                                      (difference[5] && !copy[k / 8][72 + i]));
            end
            assign hits[k] = &byte_ok;
        end
    endgenerate

endmodule
