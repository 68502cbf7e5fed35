// Parallel-prefix (Kogge-Stone) adder core
module pme_manager_prefix #(
    parameter WIDTH = 32
) (
    input [WIDTH-1:0] a,
    input [WIDTH-1:0] b,
    input carry_in,
    output [WIDTH-1:0] sum,
    output carry_out
);

    function integer levels_for;
        input integer width;
        integer n;
        begin
            n = 0;
            while ((1 << n) < width) begin
                n = n + 1;
            end
            levels_for = n;
        end
    endfunction

    localparam LEVELS = levels_for(WIDTH);

    wire [WIDTH-1:0] half = a ^ b;
    wire [WIDTH*(LEVELS+1)-1:0] generate_bits;
    wire [WIDTH*(LEVELS+1)-1:0] propagate_bits;

    // Bit 0 takes the carry in, so it no longer propagates
    assign generate_bits[WIDTH-1:0] = (a & b) | {{(WIDTH-1){1'b0}}, half[0] & carry_in};
    assign propagate_bits[WIDTH-1:0] = {half[WIDTH-1:1], 1'b0};

    genvar level;
    genvar i;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
                if (i >= (1 << level)) begin : g_merge
                    assign generate_bits[WIDTH*(level+1)+i] =
                        generate_bits[WIDTH*level+i] |
                        (propagate_bits[WIDTH*level+i] & generate_bits[WIDTH*level+i-(1 << level)]);
                    assign propagate_bits[WIDTH*(level+1)+i] =
                        propagate_bits[WIDTH*level+i] & propagate_bits[WIDTH*level+i-(1 << level)];
                end else begin : g_pass
                    assign generate_bits[WIDTH*(level+1)+i] = generate_bits[WIDTH*level+i];
                    assign propagate_bits[WIDTH*(level+1)+i] = propagate_bits[WIDTH*level+i];
                end
            end
        end
    endgenerate

    wire [WIDTH-1:0] carries = generate_bits[WIDTH*(LEVELS+1)-1:WIDTH*LEVELS];

    assign sum = half ^ {carries[WIDTH-2:0], carry_in};
    assign carry_out = carries[WIDTH-1];

endmodule
