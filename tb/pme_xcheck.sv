// Four-state check of pme_top: no control output is unknown after reset
`timescale 1ns/1ps

module pme_xcheck;

    localparam logic [11:0] REG_ID = 12'h000;
    localparam logic [11:0] REG_CTRL = 12'h004;
    localparam logic [11:0] REG_STATUS = 12'h008;
    localparam logic [11:0] REG_PAT_ADDR = 12'h010;
    localparam logic [11:0] REG_PAT_LO = 12'h014;
    localparam logic [11:0] REG_PAT_HI = 12'h018;
    localparam logic [11:0] REG_PAT_CTRL = 12'h01C;
    localparam logic [31:0] ID_VALUE = 32'h504D_4501;

    // Segment control word of the pattern '%'
    localparam logic [31:0] MATCH_ALL = 32'h8100_0000;

    // Minimum reset length of both resets, and the input skew after an edge
    localparam real RESET_LENGTH = 30.0;
    localparam real DRIVE_SKEW = 0.1;
    localparam int IDLE_CYCLES = 300;
    localparam int READY_TIMEOUT = 400;

    // Clocks, asynchronous to each other
    logic clk = 1'b0;
    logic pclk = 1'b0;
    always begin
        #0.556 clk = 1'b1;
        #0.555 clk = 1'b0;
    end
    initial begin
        #3.7;
        forever begin
            #5.0 pclk = 1'b1;
            #5.0 pclk = 1'b0;
        end
    end

    // Ports. Data with no meaning while its valid is low is driven unknown.
    logic rst_n = 1'b0;
    logic presetn = 1'b0;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [22:0] scan_in = 'x;
    wire [22:0] scan_out;

    logic s_offs_tvalid = 1'b0;
    wire s_offs_tready;
    logic [127:0] s_offs_tdata = 'x;
    logic [3:0] s_offs_tuser = 'x;
    logic [15:0] s_offs_tkeep = 'x;
    logic s_offs_tlast = 1'bx;

    logic s_vals_tvalid = 1'b0;
    wire s_vals_tready;
    logic [511:0] s_vals_tdata = 'x;
    logic [63:0] s_vals_tkeep = 'x;
    logic s_vals_tlast = 1'bx;

    wire m_res_tvalid;
    logic m_res_tready = 1'b1;
    wire [63:0] m_res_tdata;
    wire [7:0] m_res_tkeep;
    wire m_res_tlast;

    logic apb_psel = 1'b0;
    logic apb_penable = 1'b0;
    logic apb_pwrite = 1'bx;
    logic [11:0] apb_paddr = 'x;
    logic [31:0] apb_pwdata = 'x;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;

    pme_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .pclk(pclk),
        .presetn(presetn),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .s_offs_tvalid(s_offs_tvalid),
        .s_offs_tready(s_offs_tready),
        .s_offs_tdata(s_offs_tdata),
        .s_offs_tuser(s_offs_tuser),
        .s_offs_tkeep(s_offs_tkeep),
        .s_offs_tlast(s_offs_tlast),
        .s_vals_tvalid(s_vals_tvalid),
        .s_vals_tready(s_vals_tready),
        .s_vals_tdata(s_vals_tdata),
        .s_vals_tkeep(s_vals_tkeep),
        .s_vals_tlast(s_vals_tlast),
        .m_res_tvalid(m_res_tvalid),
        .m_res_tready(m_res_tready),
        .m_res_tdata(m_res_tdata),
        .m_res_tkeep(m_res_tkeep),
        .m_res_tlast(m_res_tlast),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr)
    );

    // Control outputs, sampled at every edge of both clocks once the
    // power-up reset is released
    bit checking = 1'b0;
    int samples = 0;
    int unknown_samples = 0;
    int errors = 0;

    task automatic sample(input string edge_name);
        string names;
        if (!checking) begin
            return;
        end
        samples++;
        names = "";
        if ((^s_offs_tready) === 1'bx) names = {names, " s_offs_tready"};
        if ((^s_vals_tready) === 1'bx) names = {names, " s_vals_tready"};
        if ((^m_res_tvalid) === 1'bx) names = {names, " m_res_tvalid"};
        if ((^m_res_tlast) === 1'bx) names = {names, " m_res_tlast"};
        if ((^m_res_tkeep) === 1'bx) names = {names, " m_res_tkeep"};
        if ((^apb_pready) === 1'bx) names = {names, " apb_pready"};
        if ((^apb_pslverr) === 1'bx) names = {names, " apb_pslverr"};
        if (names != "") begin
            unknown_samples++;
            if (unknown_samples <= 10) begin
                $display("unknown at %0.3f ns, %s:%s", $realtime, edge_name, names);
            end
        end
    endtask

    always @(posedge clk) sample("clk rising");
    always @(negedge clk) sample("clk falling");
    always @(posedge pclk) sample("pclk rising");
    always @(negedge pclk) sample("pclk falling");

    task automatic fail(input string text);
        errors++;
        $display("error at %0.3f ns: %s", $realtime, text);
    endtask

    // APB access, with the address and data unknown outside it
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
        int waited;
        @(posedge pclk);
        #DRIVE_SKEW;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? data : 'x;
        @(posedge pclk);
        #DRIVE_SKEW;
        apb_penable = 1'b1;
        waited = 0;
        do begin
            @(posedge pclk);
            waited++;
        end while (apb_pready !== 1'b1 && waited < READY_TIMEOUT);
        if (apb_pready !== 1'b1) begin
            fail($sformatf("no pready for the access to 0x%03h", address));
        end
        read_data = apb_prdata;
        error = apb_pslverr;
        #DRIVE_SKEW;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'bx;
        apb_paddr = 'x;
        apb_pwdata = 'x;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] read_data;
        logic error;
        apb_access(1'b1, address, data, read_data, error);
        if (error !== 1'b0) begin
            fail($sformatf("write to 0x%03h ended with pslverr %b", address, error));
        end
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
        logic error;
        apb_access(1'b0, address, 32'h0, read_data, error);
        if (error !== 1'b0) begin
            fail($sformatf("read of 0x%03h ended with pslverr %b", address, error));
        end
    endtask

    task automatic check_id();
        logic [31:0] value;
        apb_read(REG_ID, value);
        if (value !== ID_VALUE) begin
            fail($sformatf("ID reads 0x%08h", value));
        end
    endtask

    // Stream beats, with a gap after each
    task automatic send_offsets(input logic [127:0] data, input logic [3:0] user, input logic [15:0] keep,
                                input bit last);
        int waited;
        @(posedge clk);
        #DRIVE_SKEW;
        s_offs_tvalid = 1'b1;
        s_offs_tdata = data;
        s_offs_tuser = user;
        s_offs_tkeep = keep;
        s_offs_tlast = last;
        waited = 0;
        do begin
            @(posedge clk);
            waited++;
        end while (s_offs_tready !== 1'b1 && waited < READY_TIMEOUT);
        if (s_offs_tready !== 1'b1) begin
            fail("offsets beat not taken");
        end
        #DRIVE_SKEW;
        s_offs_tvalid = 1'b0;
        s_offs_tdata = 'x;
        s_offs_tuser = 'x;
        s_offs_tkeep = 'x;
        s_offs_tlast = 1'bx;
    endtask

    task automatic send_values(input logic [511:0] data, input logic [63:0] keep, input bit last);
        int waited;
        @(posedge clk);
        #DRIVE_SKEW;
        s_vals_tvalid = 1'b1;
        s_vals_tdata = data;
        s_vals_tkeep = keep;
        s_vals_tlast = last;
        waited = 0;
        do begin
            @(posedge clk);
            waited++;
        end while (s_vals_tready !== 1'b1 && waited < READY_TIMEOUT);
        if (s_vals_tready !== 1'b1) begin
            fail("values beat not taken");
        end
        #DRIVE_SKEW;
        s_vals_tvalid = 1'b0;
        s_vals_tdata = 'x;
        s_vals_tkeep = 'x;
        s_vals_tlast = 1'bx;
    endtask

    // Result words taken at the port
    int words = 0;
    logic [63:0] word_data [0:3];
    logic [7:0] word_keep [0:3];
    logic word_last [0:3];
    always @(posedge clk) begin
        if (checking && m_res_tvalid === 1'b1 && m_res_tready === 1'b1) begin
            if (words < 4) begin
                word_data[words] = m_res_tdata;
                word_keep[words] = m_res_tkeep;
                word_last[words] = m_res_tlast;
            end
            words++;
        end
    end

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // Two short chunks against '%': eight rows of 8 bytes, then four rows of
    // 5, 5, 10 and 10 bytes with row 1 null
    task automatic send_traffic();
        logic [511:0] bytes;
        for (int i = 0; i < 64; i++) begin
            bytes[8 * i +: 8] = 8'h41 + i[7:0];
        end
        fork
            begin
                send_offsets({32'd24, 32'd16, 32'd8, 32'd0}, 4'hF, 16'hFFFF, 1'b0);
                send_offsets({32'd56, 32'd48, 32'd40, 32'd32}, 4'hF, 16'hFFFF, 1'b0);
                send_offsets({96'd0, 32'd64}, 4'h0, 16'h000F, 1'b1);
                send_offsets({32'd20, 32'd10, 32'd5, 32'd0}, 4'b1101, 16'hFFFF, 1'b0);
                send_offsets({96'd0, 32'd30}, 4'h0, 16'h000F, 1'b1);
            end
            begin
                send_values(bytes, {64{1'b1}}, 1'b1);
                send_values({272'd0, bytes[239:0]}, {34'd0, {30{1'b1}}}, 1'b1);
            end
        join
    endtask

    task automatic check_words();
        if (words != 2) begin
            fail($sformatf("%0d result words, expected 2", words));
        end else begin
            if (word_data[0] !== 64'hFF || word_keep[0] !== 8'h01 || word_last[0] !== 1'b1) begin
                fail($sformatf("first word %h keep %h last %b", word_data[0], word_keep[0], word_last[0]));
            end
            if (word_data[1] !== 64'h0D || word_keep[1] !== 8'h01 || word_last[1] !== 1'b1) begin
                fail($sformatf("second word %h keep %h last %b", word_data[1], word_keep[1], word_last[1]));
            end
        end
    endtask

    initial begin
        logic [31:0] value;

        // Power-up: both resets at their minimum length, flops without a
        // reset still unknown
        #RESET_LENGTH;
        rst_n = 1'b1;
        presetn = 1'b1;
        checking = 1'b1;
        wait_cycles(IDLE_CYCLES);

        // Register accesses and a pattern
        check_id();
        apb_write(REG_PAT_ADDR, 32'd0);
        apb_write(REG_PAT_LO, 32'd0);
        apb_write(REG_PAT_HI, 32'd0);
        apb_write(REG_PAT_CTRL, MATCH_ALL);
        apb_write(REG_CTRL, 32'h1);
        apb_read(REG_STATUS, value);
        wait_cycles(50);

        // A short burst of traffic
        send_traffic();
        wait_cycles(200);
        check_words();

        // Each reset alone at its minimum length, then an access
        #DRIVE_SKEW;
        rst_n = 1'b0;
        #RESET_LENGTH;
        rst_n = 1'b1;
        wait_cycles(100);
        check_id();
        presetn = 1'b0;
        #RESET_LENGTH;
        presetn = 1'b1;
        wait_cycles(100);
        check_id();
        wait_cycles(IDLE_CYCLES);

        if (unknown_samples == 0 && errors == 0 && samples > 2000) begin
            $display("PASS xcheck: %0d samples of 7 control outputs, none unknown; %0d result words", samples, words);
        end else begin
            $display("FAIL xcheck: %0d of %0d samples with an unknown control output, %0d other errors",
                     unknown_samples, samples, errors);
        end
        $finish;
    end

    initial begin
        #100000;
        $display("FAIL xcheck: timed out");
        $finish;
    end

endmodule
