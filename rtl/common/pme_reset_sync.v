// Asserts asynchronously with the raw reset, releases two edges later
module pme_reset_sync (
    input clk,
    input rst_in_n,
    output rst_out_n
);

    reg meta;
    reg sync;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta <= 1'b0;
            sync <= 1'b0;
        end else begin
            meta <= 1'b1;
            sync <= meta;
        end
    end

    assign rst_out_n = sync;

endmodule
