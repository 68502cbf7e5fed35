// Behavioural model of the fakeram_256x128 macro: registered read, plain write
module fakeram_256x128 (
    output reg [128-1:0] rd_out,
    input [8-1:0] addr_in,
    input we_in,
    input [128-1:0] wd_in,
    input clk,
    input ce_in
);

    reg [128-1:0] mem [0:256-1];

    // The read in a write cycle returns the old word, as the macro's
    // Liberty times it. The kit's model ORs new data into the old word.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end
    end

endmodule
