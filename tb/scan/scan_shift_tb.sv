// Scan shift testbench for a level's gate-level netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    parameter CHAINS = 4;
    parameter PCLK = 0;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    scan_dut u_dut (
        .clk(clk),
        .pclk(pclk),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    reg [63:0] state = 64'h9e37_79b9_7f4a_7c15;
    integer cycles;
    integer log;
    string log_path;

    // One 100 MHz cycle per bit. The input is logged as the edge samples it
    // and the output just before that edge, so a chain of n flops returns
    // each bit n lines later.
    task automatic shift(input string phase);
        for (integer cycle = 0; cycle < cycles; cycle++) begin
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            scan_in = state[CHAINS-1:0];
            #4;
            $fdisplay(log, "%s %0d %b %b", phase, cycle, scan_in, scan_out);
            if (phase == "clk") begin
                clk = 1'b1;
            end else begin
                pclk = 1'b1;
            end
            #5;
            clk = 1'b0;
            pclk = 1'b0;
            #1;
        end
    endtask

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 4096;
        end
        if (!$value$plusargs("log=%s", log_path)) begin
            log_path = "scan_shift.log";
        end
        log = $fopen(log_path, "w");

        // Clock domains shift one after the other
        #10;
        shift("clk");
        if (PCLK) begin
            shift("pclk");
        end

        $fclose(log);
        $finish;
    end

endmodule
