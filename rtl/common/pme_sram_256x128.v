module pme_sram_256x128 (
    input clk,
    input ce,
    input we,
    input [8-1:0] addr,
    input [128-1:0] wdata,
    output [128-1:0] rdata
);

    fakeram_256x128 u_ram (
        .rd_out(rdata),
        .addr_in(addr),
        .we_in(we),
        .wd_in(wdata),
        .clk(clk),
        .ce_in(ce)
    );

endmodule
