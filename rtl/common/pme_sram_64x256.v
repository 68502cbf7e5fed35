module pme_sram_64x256 (
    input clk,
    input ce,
    input we,
    input [6-1:0] addr,
    input [256-1:0] wdata,
    output [256-1:0] rdata
);

    fakeram7_64x256 u_ram (
        .rd_out(rdata),
        .addr_in(addr),
        .we_in(we),
        .wd_in(wdata),
        .clk(clk),
        .ce_in(ce)
    );

endmodule
