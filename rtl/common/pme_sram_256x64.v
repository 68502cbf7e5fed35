module pme_sram_256x64 (
    input clk,
    input ce,
    input we,
    input [8-1:0] addr,
    input [64-1:0] wdata,
    output [64-1:0] rdata
);

    fakeram_256x64 u_ram (
        .rd_out(rdata),
        .addr_in(addr),
        .we_in(we),
        .wd_in(wdata),
        .clk(clk),
        .ce_in(ce)
    );

endmodule
