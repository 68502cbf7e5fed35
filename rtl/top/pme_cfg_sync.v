// Core side of the register access handshake, and the register file itself.
// A request level from the APB side is synchronized into clk; its rise loads
// the access from the APB side's held registers, the access is carried out,
// and the acknowledgment level is raised with the read data and error already
// in place. The acknowledgment falls after the request does. A request that
// falls before the access ends (an APB reset) lets the access finish here but
// is never acknowledged.
module pme_cfg_sync (
    input clk,
    input rst_n,
    input scan_en,
    input request,
    input request_write,
    input [9:0] request_index,
    input [31:0] request_wdata,
    output acknowledge,
    output [31:0] response_rdata,
    output response_error,
    output cfg_enable,
    output [3:0] cfg_slot,
    output cfg_pat_valid,
    input cfg_pat_ready,
    output [7:0] cfg_pat_addr,
    output [95:0] cfg_pat_data,
    input stat_idle,
    input [3:0] stat_parity_error,
    input stat_offset_error,
    input stat_long_row,
    output counter_clear,
    output snapshot_start,
    output [2:0] snapshot_select,
    input snapshot_valid,
    input [63:0] snapshot_value
);

    localparam IDLE = 3'd0;
    localparam EXECUTE = 3'd1;
    localparam PATTERN = 3'd2;
    localparam SNAPSHOT = 3'd3;
    localparam ACKNOWLEDGE = 3'd4;

    localparam INDEX_ID = 10'd0;
    localparam INDEX_CTRL = 10'd1;
    localparam INDEX_STATUS = 10'd2;
    localparam INDEX_PAT_ADDR = 10'd4;
    localparam INDEX_PAT_LO = 10'd5;
    localparam INDEX_PAT_HI = 10'd6;
    localparam INDEX_PAT_CTRL = 10'd7;

    localparam ID_VALUE = 32'h504D_4501;

    reg [2:0] state;
    reg acknowledged;
    reg dropped;
    reg error;
    reg [31:0] rdata;
    reg access_write;
    reg [9:0] access_index;
    reg [31:0] access_wdata;
    reg enable;
    reg [3:0] slot;
    reg status_parity;
    reg status_offset;
    reg status_long_row;
    reg idle;
    reg parity_event;
    reg offset_event;
    reg long_row_event;
    reg [7:0] pat_addr;
    reg [31:0] pat_lo;
    reg [31:0] pat_hi;
    reg pat_valid;
    reg clear;
    reg snapshot;
    reg [31:0] high0;
    reg [31:0] high1;
    reg [31:0] high2;
    reg [31:0] high3;
    reg [31:0] high4;
    reg [31:0] high5;
    reg [31:0] high_value;
    reg [31:0] read_value;

    wire request_sync;
    wire capture_clk;
    wire pat_lo_clk;
    wire pat_hi_clk;
    wire high0_clk;
    wire high1_clk;
    wire high2_clk;
    wire high3_clk;
    wire high4_clk;
    wire high5_clk;

    // Request crossing
    pme_sync u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(request),
        .q(request_sync)
    );

    // Access capture. The APB side holds these while its request is up, and
    // they are loaded only on the synchronized request.
    wire capture = (state == IDLE) & request_sync;

    pme_clock_gate u_capture_gate (
        .clk(clk),
        .enable(capture),
        .scan_en(scan_en),
        .gclk(capture_clk)
    );

    always @(posedge capture_clk) begin
        access_write <= request_write;
        access_index <= request_index;
        access_wdata <= request_wdata;
    end

    // Decode
    wire hit_id = access_index == INDEX_ID;
    wire hit_ctrl = access_index == INDEX_CTRL;
    wire hit_status = access_index == INDEX_STATUS;
    wire hit_pat_addr = access_index == INDEX_PAT_ADDR;
    wire hit_pat_lo = access_index == INDEX_PAT_LO;
    wire hit_pat_hi = access_index == INDEX_PAT_HI;
    wire hit_pat_ctrl = access_index == INDEX_PAT_CTRL;
    wire hit_counter = (access_index[9:4] == 6'd1) & (access_index[3:2] != 2'b11);
    wire hit_counter_low = hit_counter & !access_index[0];
    wire mapped = hit_id | hit_ctrl | hit_status | hit_pat_addr | hit_pat_lo | hit_pat_hi | hit_pat_ctrl | hit_counter;
    wire [2:0] counter_select = access_index[3:1];

    wire execute = state == EXECUTE;
    wire write = execute & access_write;
    wire write_ctrl = write & hit_ctrl;
    wire write_status = write & hit_status;
    wire write_pat_addr = write & hit_pat_addr;
    wire write_pat_lo = write & hit_pat_lo;
    wire write_pat_hi = write & hit_pat_hi;
    wire write_pat_ctrl = write & hit_pat_ctrl;
    wire read_counter_low = execute & !access_write & hit_counter_low;
    wire pat_taken = pat_valid & cfg_pat_ready;
    wire snapshot_taken = (state == SNAPSHOT) & snapshot_valid;

    // An access ends with an acknowledgment only if the request is still up
    wire finish = (execute & !write_pat_ctrl & !read_counter_low) | ((state == PATTERN) & pat_taken) | snapshot_taken;
    wire answer = !dropped & request_sync;

    // Handshake state
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            acknowledged <= 1'b0;
            dropped <= 1'b0;
        end else begin
            if (capture) begin
                dropped <= 1'b0;
            end else if (!request_sync) begin
                dropped <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (request_sync) begin
                        state <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    if (write_pat_ctrl) begin
                        state <= PATTERN;
                    end else if (read_counter_low) begin
                        state <= SNAPSHOT;
                    end
                end
                ACKNOWLEDGE: begin
                    if (!request_sync) begin
                        state <= IDLE;
                        acknowledged <= 1'b0;
                    end
                end
                default: begin
                end
            endcase

            if (finish) begin
                state <= answer ? ACKNOWLEDGE : IDLE;
                acknowledged <= answer;
            end
        end
    end

    // Response, stable while the acknowledgment is up
    always @(*) begin
        case (counter_select)
            3'd0: high_value = high0;
            3'd1: high_value = high1;
            3'd2: high_value = high2;
            3'd3: high_value = high3;
            3'd4: high_value = high4;
            default: high_value = high5;
        endcase
    end

    always @(*) begin
        case (access_index)
            INDEX_ID: read_value = ID_VALUE;
            INDEX_CTRL: read_value = {24'd0, slot, 3'd0, enable};
            INDEX_STATUS: read_value = {21'd0, status_long_row, status_offset, status_parity, 7'd0, idle};
            INDEX_PAT_ADDR: read_value = {24'd0, pat_addr};
            INDEX_PAT_LO: read_value = pat_lo;
            INDEX_PAT_HI: read_value = pat_hi;
            default: read_value = (hit_counter & access_index[0]) ? high_value : 32'd0;
        endcase
    end

    // The response has no reset. The APB side can still see an acknowledgment
    // raised before rst_n fell, and takes the response with it.
    always @(posedge clk) begin
        if (execute) begin
            error <= !mapped;
            rdata <= access_write ? 32'd0 : read_value;
        end else if (snapshot_taken) begin
            rdata <= snapshot_value[31:0];
        end
    end

    // Control and status
    always @(posedge clk) begin
        if (!rst_n) begin
            enable <= 1'b0;
            slot <= 4'd0;
            clear <= 1'b0;
            idle <= 1'b0;
            parity_event <= 1'b0;
            offset_event <= 1'b0;
            long_row_event <= 1'b0;
            status_parity <= 1'b0;
            status_offset <= 1'b0;
            status_long_row <= 1'b0;
        end else begin
            if (write_ctrl) begin
                enable <= access_wdata[0];
                slot <= access_wdata[7:4];
            end
            clear <= write_ctrl & access_wdata[31];

            idle <= stat_idle;
            parity_event <= |stat_parity_error;
            offset_event <= stat_offset_error;
            long_row_event <= stat_long_row;

            // An event in the cycle of a clearing write keeps its bit set
            status_parity <= parity_event | (status_parity & !(write_status & access_wdata[8]));
            status_offset <= offset_event | (status_offset & !(write_status & access_wdata[9]));
            status_long_row <= long_row_event | (status_long_row & !(write_status & access_wdata[10]));
        end
    end

    // Pattern store write
    always @(posedge clk) begin
        if (!rst_n) begin
            pat_addr <= 8'd0;
            pat_valid <= 1'b0;
        end else begin
            if (write_pat_addr) begin
                pat_addr <= access_wdata[7:0];
            end else if (pat_taken) begin
                pat_addr <= pat_addr + 8'd1;
            end

            if (write_pat_ctrl) begin
                pat_valid <= 1'b1;
            end else if (cfg_pat_ready) begin
                pat_valid <= 1'b0;
            end
        end
    end

    pme_clock_gate u_pat_lo_gate (
        .clk(clk),
        .enable(write_pat_lo | !rst_n),
        .scan_en(scan_en),
        .gclk(pat_lo_clk)
    );

    pme_clock_gate u_pat_hi_gate (
        .clk(clk),
        .enable(write_pat_hi | !rst_n),
        .scan_en(scan_en),
        .gclk(pat_hi_clk)
    );

    always @(posedge pat_lo_clk) begin
        pat_lo <= rst_n ? access_wdata : 32'd0;
    end

    always @(posedge pat_hi_clk) begin
        pat_hi <= rst_n ? access_wdata : 32'd0;
    end

    // Counter reads. Reading a low half starts a snapshot and keeps its high
    // half for the read of the high half that follows.
    always @(posedge clk) begin
        if (!rst_n) begin
            snapshot <= 1'b0;
        end else begin
            snapshot <= read_counter_low;
        end
    end

    wire high_clear = !rst_n | clear;
    wire [31:0] high_next = high_clear ? 32'd0 : snapshot_value[63:32];

    pme_clock_gate u_high0_gate (
        .clk(clk),
        .enable(high_clear | (snapshot_taken & (counter_select == 3'd0))),
        .scan_en(scan_en),
        .gclk(high0_clk)
    );

    pme_clock_gate u_high1_gate (
        .clk(clk),
        .enable(high_clear | (snapshot_taken & (counter_select == 3'd1))),
        .scan_en(scan_en),
        .gclk(high1_clk)
    );

    pme_clock_gate u_high2_gate (
        .clk(clk),
        .enable(high_clear | (snapshot_taken & (counter_select == 3'd2))),
        .scan_en(scan_en),
        .gclk(high2_clk)
    );

    pme_clock_gate u_high3_gate (
        .clk(clk),
        .enable(high_clear | (snapshot_taken & (counter_select == 3'd3))),
        .scan_en(scan_en),
        .gclk(high3_clk)
    );

    pme_clock_gate u_high4_gate (
        .clk(clk),
        .enable(high_clear | (snapshot_taken & (counter_select == 3'd4))),
        .scan_en(scan_en),
        .gclk(high4_clk)
    );

    pme_clock_gate u_high5_gate (
        .clk(clk),
        .enable(high_clear | (snapshot_taken & (counter_select == 3'd5))),
        .scan_en(scan_en),
        .gclk(high5_clk)
    );

    always @(posedge high0_clk) begin
        high0 <= high_next;
    end

    always @(posedge high1_clk) begin
        high1 <= high_next;
    end

    always @(posedge high2_clk) begin
        high2 <= high_next;
    end

    always @(posedge high3_clk) begin
        high3 <= high_next;
    end

    always @(posedge high4_clk) begin
        high4 <= high_next;
    end

    always @(posedge high5_clk) begin
        high5 <= high_next;
    end

    assign acknowledge = acknowledged;
    assign response_rdata = rdata;
    assign response_error = error;
    assign cfg_enable = enable;
    assign cfg_slot = slot;
    assign cfg_pat_valid = pat_valid;
    assign cfg_pat_addr = pat_addr;
    assign cfg_pat_data = {access_wdata, pat_hi, pat_lo};
    assign counter_clear = clear;
    assign snapshot_start = snapshot;
    assign snapshot_select = counter_select;

endmodule
