// Flop copy of the active pattern: 16 segments of {control, bytes}
module pme_lane_segments (
    input clk,
    input scan_en,
    input segment_write,
    input [3:0] segment_index,
    input [95:0] segment_data,
    input [3:0] next_index,
    output [95:0] next_segment,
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

    assign next_segment = selected;
    assign first_segment = store[95:0];

endmodule
