// Pattern store: 16 slots of 16 segments, bytes and control word in two
// single-port SRAMs that always work together.
// A lane load issued by the cutter owns the port in the following cycle. A
// configuration write is granted one cycle ahead, and never for a cycle that
// a load read takes, so a write waits out at most the 16 reads of one load.
module pme_pattern_store (
    input clk,
    input rst_n,
    input cfg_pat_valid,
    output cfg_pat_ready,
    input [7:0] cfg_pat_addr,
    input [95:0] cfg_pat_data,
    input read_issue,
    input [7:0] read_addr,
    output [95:0] read_data,
    output write_event,
    output [3:0] write_slot,
    output write_waiting
);

    reg ready_q;
    reg read_valid;
    reg [7:0] read_addr_q;

    wire write = ready_q && cfg_pat_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            ready_q <= cfg_pat_valid && !ready_q && !read_issue;
            read_valid <= read_issue;
        end
    end

    always @(posedge clk) begin
        if (read_issue) begin
            read_addr_q <= read_addr;
        end
    end

    wire [7:0] address = write ? cfg_pat_addr : read_addr_q;

    pme_sram_256x64 u_bytes (
        .clk(clk),
        .ce(write || read_valid),
        .we(write),
        .addr(address),
        .wdata(cfg_pat_data[63:0]),
        .rdata(read_data[63:0])
    );

    pme_sram_256x32 u_control (
        .clk(clk),
        .ce(write || read_valid),
        .we(write),
        .addr(address),
        .wdata(cfg_pat_data[95:64]),
        .rdata(read_data[95:64])
    );

    assign cfg_pat_ready = ready_q;
    assign write_event = write;
    assign write_slot = cfg_pat_addr[7:4];
    assign write_waiting = cfg_pat_valid && !ready_q;

endmodule
