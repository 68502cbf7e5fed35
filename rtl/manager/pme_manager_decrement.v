// Decrement by one: each bit flips when every bit below it is zero
module pme_manager_decrement #(
    parameter WIDTH = 26
) (
    input [WIDTH-1:0] value,
    output [WIDTH-1:0] result
);

    wire [WIDTH-1:0] below_zero;

    assign below_zero[0] = 1'b1;

    genvar i;
    generate
        for (i = 1; i < WIDTH; i = i + 1) begin : g_bit
            assign below_zero[i] = ~|value[i-1:0];
        end
    endgenerate

    assign result = value ^ below_zero;

endmodule
