// Two-entry skid buffer with registered valid, data and ready. The output
// register takes a new entry whenever it is empty or being taken, and the spare
// entry catches the one beat that arrives while the output stalls, so ready can
// come from a flop and a steady stream still moves one entry per cycle.
module pme_top_skid #(
    parameter WIDTH = 1
) (
    input clk,
    input rst_n,
    input in_valid,
    output in_ready,
    input [WIDTH-1:0] in_data,
    output out_valid,
    input out_ready,
    output [WIDTH-1:0] out_data,
    output busy
);

    reg main_valid;
    reg [WIDTH-1:0] main_data;
    reg spare_valid;
    reg [WIDTH-1:0] spare_data;

    wire main_free = out_ready | !main_valid;

    // Entry flags
    always @(posedge clk) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (main_free) begin
                main_valid <= spare_valid | in_valid;
            end
            spare_valid <= !main_free & (spare_valid | in_valid);
        end
    end

    // Output entry, loaded only with a valid entry so that the port holds
    // still between transfers
    always @(posedge clk) begin
        if (!rst_n) begin
            main_data <= {WIDTH{1'b0}};
        end else if (main_free & (spare_valid | in_valid)) begin
            main_data <= spare_valid ? spare_data : in_data;
        end
    end

    // The spare entry follows the input while it is empty, so only its flag
    // depends on out_ready.
    always @(posedge clk) begin
        if (!spare_valid) begin
            spare_data <= in_data;
        end
    end

    assign in_ready = !spare_valid;
    assign out_valid = main_valid;
    assign out_data = main_data;
    assign busy = main_valid | spare_valid;

endmodule
