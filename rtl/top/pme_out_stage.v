// Result port register and skid buffer at the east edge
module pme_out_stage (
    input clk,
    input rst_n,
    input bitmap_tvalid,
    output bitmap_tready,
    input [63:0] bitmap_tdata,
    input [7:0] bitmap_tkeep,
    input bitmap_tlast,
    output res_tvalid,
    input res_tready,
    output [63:0] res_tdata,
    output [7:0] res_tkeep,
    output res_tlast,
    output busy
);

    pme_top_skid #(
        .WIDTH(73)
    ) u_skid (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(bitmap_tvalid),
        .in_ready(bitmap_tready),
        .in_data({bitmap_tlast, bitmap_tkeep, bitmap_tdata}),
        .out_valid(res_tvalid),
        .out_ready(res_tready),
        .out_data({res_tlast, res_tkeep, res_tdata}),
        .busy(busy)
    );

endmodule
