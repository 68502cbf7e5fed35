// Values staging: 128 lines of 64 bytes in two banks of two 64 x 256 SRAMs,
// even lines in bank 0 and odd lines in bank 1. A cutter read always wins its
// bank, and each accepted beat waits in its bank's write register (or in one
// shared overflow register) until the reader uses the other bank. Lines
// alternate banks, so after one lost cycle the writer and reader run on
// opposite banks, and the overflow absorbs the phase change after a read gap.
module pme_values_staging (
    input clk,
    input rst_n,
    input scan_en,
    input cfg_enable,
    input s_vals_tvalid,
    output s_vals_tready,
    input [511:0] s_vals_tdata,
    input s_vals_tlast,
    input cmd_read,
    input cmd_reread,
    input cmd_drop,
    input cmd_release,
    output avail,
    output head_last,
    output [511:0] line_data,
    output reg stat_vals_beat,
    output reg stat_vals_stall,
    output idle
);

    // Reader state
    reg [7:0] read_line;
    reg [7:0] read_less;
    reg kept;
    reg advanced;
    reg read_valid;
    reg [6:0] read_slot;
    reg data_bank;

    // The kept line stays in staging because the next batch may send it again.
    wire [7:0] free_line = kept ? read_less : read_line;

    // Room for each bank's next line, found a cycle early from the free line
    // of that cycle. Lines are only freed as time goes on, so the check is
    // safe and costs one line of capacity at most.
    reg room0;
    reg room1;

    // Write registers and overflow
    reg tready_q;
    reg in_parity;
    reg hold_valid0;
    reg hold_valid1;
    reg spill_valid;
    reg spill_parity;
    reg [512:0] hold0;
    reg [512:0] hold1;
    reg [512:0] spill;
    reg [6:0] write_line0;
    reg [6:0] write_line1;
    reg [127:0] last_flags;

    wire push = s_vals_tvalid && tready_q;
    wire [512:0] beat = {s_vals_tlast, s_vals_tdata};
    wire read_bank0 = read_valid && !read_slot[0];
    wire read_bank1 = read_valid && read_slot[0];
    wire write0 = hold_valid0 && !read_bank0 && room0;
    wire write1 = hold_valid1 && !read_bank1 && room1;
    wire [6:0] line0_after = write_line0 + 7'd1;
    wire [6:0] line1_after = write_line1 + 7'd1;
    wire [6:0] written0_next = write0 ? line0_after : write_line0;
    wire [6:0] written1_next = write1 ? line1_after : write_line1;
    wire [7:0] used0_next = {written0_next, 1'b0} - free_line;
    wire [7:0] used1_next = {written1_next, 1'b1} - free_line;

    // The overflow line moves into its bank's register as soon as that frees
    wire free0 = !hold_valid0 || write0;
    wire free1 = !hold_valid1 || write1;
    wire spill_move0 = spill_valid && !spill_parity && free0;
    wire spill_move1 = spill_valid && spill_parity && free1;
    wire spill_move = spill_move0 || spill_move1;
    wire push_hold0 = push && !in_parity && free0 && !spill_move0;
    wire push_hold1 = push && in_parity && free1 && !spill_move1;
    wire push_spill = push && !push_hold0 && !push_hold1;
    wire load0 = push_hold0 || spill_move0;
    wire load1 = push_hold1 || spill_move1;

    wire hold_valid0_next = load0 || (hold_valid0 && !write0);
    wire hold_valid1_next = load1 || (hold_valid1 && !write1);
    wire spill_valid_next = push_spill || (spill_valid && !spill_move);
    wire parity_next = in_parity ^ push;
    wire room_next = !(spill_valid_next && (parity_next ? hold_valid1_next : hold_valid0_next));

    wire gclk_hold0;
    wire gclk_hold1;
    wire gclk_spill;

    pme_clock_gate u_gate_hold0 (.clk(clk), .enable(load0), .scan_en(scan_en), .gclk(gclk_hold0));
    pme_clock_gate u_gate_hold1 (.clk(clk), .enable(load1), .scan_en(scan_en), .gclk(gclk_hold1));
    pme_clock_gate u_gate_spill (.clk(clk), .enable(push_spill), .scan_en(scan_en), .gclk(gclk_spill));

    always @(posedge gclk_hold0) begin
        hold0 <= spill_move0 ? spill : beat;
    end

    always @(posedge gclk_hold1) begin
        hold1 <= spill_move1 ? spill : beat;
    end

    always @(posedge gclk_spill) begin
        spill <= beat;
    end

    assign s_vals_tready = tready_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            tready_q <= 1'b0;
            in_parity <= 1'b0;
            hold_valid0 <= 1'b0;
            hold_valid1 <= 1'b0;
            spill_valid <= 1'b0;
            spill_parity <= 1'b0;
            write_line0 <= 7'd0;
            write_line1 <= 7'd0;
            room0 <= 1'b0;
            room1 <= 1'b0;
            stat_vals_beat <= 1'b0;
            stat_vals_stall <= 1'b0;
        end else begin
            tready_q <= cfg_enable && room_next;
            in_parity <= parity_next;
            hold_valid0 <= hold_valid0_next;
            hold_valid1 <= hold_valid1_next;
            spill_valid <= spill_valid_next;
            if (push_spill) begin
                spill_parity <= in_parity;
            end
            stat_vals_beat <= push;
            stat_vals_stall <= s_vals_tvalid && !tready_q;
            write_line0 <= written0_next;
            write_line1 <= written1_next;
            room0 <= !used0_next[7];
            room1 <= !used1_next[7];
        end
    end

    always @(posedge clk) begin
        if (write0) begin
            last_flags[{write_line0[5:0], 1'b0}] <= hold0[512];
        end
        if (write1) begin
            last_flags[{write_line1[5:0], 1'b1}] <= hold1[512];
        end
    end

    // Reader. Whether the head line is written, and its tlast, are found a
    // cycle ahead for both the current and the following line, so the cutter
    // sees them straight from flops.
    wire [7:0] after_line = read_line + 8'd1;
    wire stay_last_now = (write0 && read_line[6:0] == {write_line0[5:0], 1'b0}) ? hold0[512] :
                         (write1 && read_line[6:0] == {write_line1[5:0], 1'b1}) ? hold1[512] :
                         last_flags[read_line[6:0]];
    wire after_last_now = (write0 && after_line[6:0] == {write_line0[5:0], 1'b0}) ? hold0[512] :
                          (write1 && after_line[6:0] == {write_line1[5:0], 1'b1}) ? hold1[512] :
                          last_flags[after_line[6:0]];
    reg stay_avail;
    reg after_avail;
    reg stay_last;
    reg after_last;
    wire advance = cmd_read || cmd_drop;

    assign avail = advanced ? after_avail : stay_avail;
    assign head_last = advanced ? after_last : stay_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_line <= 8'd0;
            read_less <= 8'hff;
            kept <= 1'b0;
            advanced <= 1'b0;
            read_valid <= 1'b0;
            stay_avail <= 1'b0;
            after_avail <= 1'b0;
        end else begin
            read_valid <= cmd_read || cmd_reread;
            advanced <= advance;
            if (advance) begin
                read_line <= after_line;
                read_less <= read_line;
            end
            if (cmd_release) begin
                kept <= 1'b0;
            end else if (cmd_read) begin
                kept <= 1'b1;
            end else if (cmd_drop) begin
                kept <= 1'b0;
            end
            stay_avail <= avail_for(read_line);
            after_avail <= avail_for(after_line);
        end
    end

    function avail_for;
        input [7:0] line;
        begin
            avail_for = line[0] ? (line[7:1] != written1_next) : (line[7:1] != written0_next);
        end
    endfunction

    always @(posedge clk) begin
        stay_last <= stay_last_now;
        after_last <= after_last_now;
        if (cmd_read) begin
            read_slot <= read_line[6:0];
        end else if (cmd_reread) begin
            read_slot <= read_less[6:0];
        end
        if (read_valid) begin
            data_bank <= read_slot[0];
        end
    end

    // SRAMs
    wire [255:0] rdata00;
    wire [255:0] rdata01;
    wire [255:0] rdata10;
    wire [255:0] rdata11;
    wire [5:0] address0 = write0 ? write_line0[5:0] : read_slot[6:1];
    wire [5:0] address1 = write1 ? write_line1[5:0] : read_slot[6:1];

    pme_sram_64x256 u_bank0_low (
        .clk(clk),
        .ce(write0 || read_bank0),
        .we(write0),
        .addr(address0),
        .wdata(hold0[255:0]),
        .rdata(rdata00)
    );

    pme_sram_64x256 u_bank0_high (
        .clk(clk),
        .ce(write0 || read_bank0),
        .we(write0),
        .addr(address0),
        .wdata(hold0[511:256]),
        .rdata(rdata01)
    );

    pme_sram_64x256 u_bank1_low (
        .clk(clk),
        .ce(write1 || read_bank1),
        .we(write1),
        .addr(address1),
        .wdata(hold1[255:0]),
        .rdata(rdata10)
    );

    pme_sram_64x256 u_bank1_high (
        .clk(clk),
        .ce(write1 || read_bank1),
        .we(write1),
        .addr(address1),
        .wdata(hold1[511:256]),
        .rdata(rdata11)
    );

    assign line_data = data_bank ? {rdata11, rdata10} : {rdata01, rdata00};
    assign idle = !hold_valid0 && !hold_valid1 && !spill_valid && !avail && !kept && !read_valid;

endmodule
