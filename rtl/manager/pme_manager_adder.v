// Adder for the manager's wide offsets and counts. A plain "+" maps to a
// near ripple chain in synthesis, which does not fit one cycle at 32 bits,
// so we use two prefix halves and compute the upper one for both carries.
module pme_manager_adder #(
    parameter WIDTH = 32
) (
    input [WIDTH-1:0] a,
    input [WIDTH-1:0] b,
    input carry_in,
    output [WIDTH-1:0] sum,
    output carry_out
);

    localparam LOW = WIDTH / 2;
    localparam HIGH = WIDTH - LOW;

    wire [LOW-1:0] low_sum;
    wire low_carry;
    wire [HIGH-1:0] high_sum0;
    wire [HIGH-1:0] high_sum1;
    wire high_carry0;
    wire high_carry1;

    pme_manager_prefix #(.WIDTH(LOW)) u_low (
        .a(a[LOW-1:0]),
        .b(b[LOW-1:0]),
        .carry_in(carry_in),
        .sum(low_sum),
        .carry_out(low_carry)
    );

    pme_manager_prefix #(.WIDTH(HIGH)) u_high0 (
        .a(a[WIDTH-1:LOW]),
        .b(b[WIDTH-1:LOW]),
        .carry_in(1'b0),
        .sum(high_sum0),
        .carry_out(high_carry0)
    );

    pme_manager_prefix #(.WIDTH(HIGH)) u_high1 (
        .a(a[WIDTH-1:LOW]),
        .b(b[WIDTH-1:LOW]),
        .carry_in(1'b1),
        .sum(high_sum1),
        .carry_out(high_carry1)
    );

    assign sum = {low_carry ? high_sum1 : high_sum0, low_sum};
    assign carry_out = low_carry ? high_carry1 : high_carry0;

endmodule
