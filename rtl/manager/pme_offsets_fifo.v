// Offsets FIFO: 256 packed row words in one single-port SRAM.
// A read takes the port ahead of a write, and words read ahead wait in a
// head and a second register, so the cutter sees the head word without the
// SRAM latency. A part-filled word is written only into an empty SRAM, so
// reads of waiting words come about once per three rows and leave the port
// to writes in the other cycles.
module pme_offsets_fifo (
    input clk,
    input rst_n,
    input scan_en,
    input wvalid,
    input [121:0] wdata,
    output wready,
    output reg empty,
    output word_valid,
    output [121:0] word_data,
    input word_pop,
    output idle
);

    reg [7:0] write_pointer;
    reg [7:0] read_pointer;
    reg [8:0] count;
    reg inflight;
    reg head_valid;
    reg second_valid;
    reg [121:0] head_word;
    reg [121:0] second_word;
    wire [127:0] ram_rdata;

    wire read_issue = (count != 9'd0) &&
                      ({1'b0, head_valid} + {1'b0, second_valid} + {1'b0, inflight} < 2'd2);
    wire write = wvalid && (count != 9'd256) && !read_issue;

    assign wready = write;

    pme_sram_256x128 u_ram (
        .clk(clk),
        .ce(read_issue || write),
        .we(write),
        .addr(write ? write_pointer : read_pointer),
        .wdata({6'd0, wdata}),
        .rdata(ram_rdata)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
            read_pointer <= 8'd0;
            count <= 9'd0;
            empty <= 1'b1;
            inflight <= 1'b0;
        end else begin
            inflight <= read_issue;
            empty <= ((count == 9'd0) && !write) || ((count == 9'd1) && read_issue);
            if (write) begin
                write_pointer <= write_pointer + 8'd1;
            end
            if (read_issue) begin
                read_pointer <= read_pointer + 8'd1;
            end
            count <= count + {8'd0, write} - {8'd0, read_issue};
        end
    end

    // Read-ahead registers
    wire load_head = inflight && (word_pop ? !second_valid : !head_valid);
    wire load_second = inflight && !load_head;
    wire move_second = word_pop && second_valid;
    wire gclk_head;
    wire gclk_second;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            head_valid <= load_head || move_second || (head_valid && !word_pop);
            second_valid <= load_second || (second_valid && !word_pop);
        end
    end

    pme_clock_gate u_gate_head (
        .clk(clk),
        .enable(load_head || move_second),
        .scan_en(scan_en),
        .gclk(gclk_head)
    );

    pme_clock_gate u_gate_second (
        .clk(clk),
        .enable(load_second),
        .scan_en(scan_en),
        .gclk(gclk_second)
    );

    always @(posedge gclk_head) begin
        head_word <= move_second ? second_word : ram_rdata[121:0];
    end

    always @(posedge gclk_second) begin
        second_word <= ram_rdata[121:0];
    end

    assign word_valid = head_valid;
    assign word_data = head_word;
    assign idle = (count == 9'd0) && !inflight && !head_valid && !second_valid;

endmodule
