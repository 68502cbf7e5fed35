// Flop copy of the active pattern: 16 segments of {control, bytes}
module pme_lane_segments (
    input clk,
    input scan_en,
    input segment_write,
    input [3:0] segment_index,
    input [95:0] segment_data,
    input [3:0] next_index,
    output [95:0] next_segment,
    output [3 * 96 - 1:0] later_segments,
    output fifth_chain,
    output [95:0] first_segment
);

    wire [96 * 16 - 1:0] store;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : slot
            wire slot_clock;
            reg [95:0] value;

            pme_clock_gate u_gate (
                .clk(clk),
                .enable(segment_write && (segment_index == i)),
                .scan_en(scan_en),
                .gclk(slot_clock)
            );

            always @(posedge slot_clock) begin
                value <= segment_data;
            end

            assign store[96 * i +: 96] = value;
        end
    endgenerate

    // Four segments from the next index on. Segment 4j + b sits in bank b,
    // so each bank gives one of the four and a rotation puts them in order.
    wire [1:0] first_bank = next_index[1:0];
    wire [1:0] row = next_index[3:2];
    wire [4 * 96 - 1:0] bank_out;
    wire [4 * 96 - 1:0] ordered;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            wire [1:0] bank_row = row + {1'b0, (b < first_bank)};

            assign bank_out[96 * b +: 96] = store[96 * (4 * bank_row + b) +: 96];
        end

        for (b = 0; b < 4; b = b + 1) begin : port
            wire [1:0] source = first_bank + b;

            assign ordered[96 * b +: 96] = bank_out[96 * source +: 96];
        end
    endgenerate

    // CHAIN flag of the fifth segment, which ends a four-segment group
    wire [3:0] fifth_index = next_index + 4'd4;
    wire [15:0] chain_flags;

    generate
        for (i = 0; i < 16; i = i + 1) begin : flag
            assign chain_flags[i] = store[96 * i + 86];
        end
    endgenerate

    assign next_segment = ordered[95:0];
    assign later_segments = ordered[4 * 96 - 1:96];
    assign fifth_chain = chain_flags[fifth_index];
    assign first_segment = store[95:0];

endmodule
