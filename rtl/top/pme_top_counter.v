// 64-bit event counter in four 16-bit parts with a registered carry between
// neighbouring parts, so that no adder is wider than 16 bits at 900 MHz. The
// count is the parts plus the pending carries. A copy loaded into an instance
// with no increment settles to the plain count in three cycles.
module pme_top_counter #(
    parameter INCREMENT_WIDTH = 1
) (
    input clk,
    input rst_n,
    input clear,
    input [INCREMENT_WIDTH-1:0] increment,
    input load,
    input [63:0] load_parts,
    input [2:0] load_carry,
    output [63:0] parts,
    output [2:0] carry
);

    reg [15:0] part0;
    reg [15:0] part1;
    reg [15:0] part2;
    reg [15:0] part3;
    reg [2:0] carry_held;

    wire [16:0] sum0 = {1'b0, part0} + {{(17 - INCREMENT_WIDTH){1'b0}}, increment};
    wire [16:0] sum1 = {1'b0, part1} + {16'd0, carry_held[0]};
    wire [16:0] sum2 = {1'b0, part2} + {16'd0, carry_held[1]};
    wire [15:0] sum3 = part3 + {15'd0, carry_held[2]};

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            part0 <= 16'd0;
            part1 <= 16'd0;
            part2 <= 16'd0;
            part3 <= 16'd0;
            carry_held <= 3'd0;
        end else if (load) begin
            part0 <= load_parts[15:0];
            part1 <= load_parts[31:16];
            part2 <= load_parts[47:32];
            part3 <= load_parts[63:48];
            carry_held <= load_carry;
        end else begin
            part0 <= sum0[15:0];
            part1 <= sum1[15:0];
            part2 <= sum2[15:0];
            part3 <= sum3;
            carry_held <= {sum2[16], sum1[16], sum0[16]};
        end
    end

    assign parts = {part3, part2, part1, part0};
    assign carry = carry_held;

endmodule
