// Flop copy of the active pattern: 16 segments of {control, bytes}
module pme_lane_segments (
    input clk,
    input scan_en,
    input segment_write,
    input [3:0] segment_index,
    input [95:0] segment_data,
    input [3:0] next_index,
    output [95:0] next_segment,
    output [4:0] later_flags,
    output [95:0] first_segment
);

    wire [96 * 16 - 1:0] store;
    reg [95:0] selected;
    integer s;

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

    always @(*) begin
        selected = 96'd0;
        for (s = 0; s < 16; s = s + 1) begin
            if (next_index == s) begin
                selected = store[96 * s +: 96];
            end
        end
    end

    // CHAIN and LAST of the three segments after the next one, which tell
    // how many CHAIN segments follow a head
    wire [3:0] second_index = next_index + 4'd1;
    wire [3:0] third_index = next_index + 4'd2;
    wire [3:0] fourth_index = next_index + 4'd3;
    wire [15:0] chain_flags;
    wire [15:0] last_flags;

    generate
        for (i = 0; i < 16; i = i + 1) begin : flag
            assign chain_flags[i] = store[96 * i + 86];
            assign last_flags[i] = store[96 * i + 88];
        end
    endgenerate

    assign later_flags = {chain_flags[fourth_index], last_flags[third_index], chain_flags[third_index],
                          last_flags[second_index], chain_flags[second_index]};
    assign next_segment = selected;
    assign first_segment = store[95:0];

endmodule
