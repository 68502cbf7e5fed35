module pme_sram_256x32 (
    input clk,
    input ce,
    input we,
    input [8-1:0] addr,
    input [32-1:0] wdata,
    output [32-1:0] rdata
);

    fakeram7_256x32 u_ram (
        .rd_out(rdata),
        .addr_in(addr),
        .we_in(we),
        .wd_in(wdata),
        .clk(clk),
        .ce_in(ce)
    );

endmodule
