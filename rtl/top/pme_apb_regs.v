// APB side of the register access handshake. The slave captures an access,
// raises the request level and holds the captured address and data until the
// synchronized acknowledgment comes back, then takes the read data and error
// and answers with pready. The core reset reaches this side through a
// two-stage synchronizer, so every decision and output here changes only at
// pclk edges. While the core is in reset an access is answered in its first
// access cycle with pslverr, and one whose answer is still open when the core
// enters reset is turned into an error.
module pme_apb_regs (
    input pclk,
    input rst_n,
    input scan_en,
    input core_running,
    input psel,
    input penable,
    input pwrite,
    input [11:0] paddr,
    input [31:0] pwdata,
    output [31:0] prdata,
    output pready,
    output pslverr,
    output request,
    output request_write,
    output [9:0] request_index,
    output [31:0] request_wdata,
    input acknowledge,
    input [31:0] response_rdata,
    input response_error
);

    // The request level is state bit 0, and 2'b11 is never entered
    localparam IDLE = 2'b00;
    localparam WAIT = 2'b01;
    localparam RESPOND = 2'b10;

    reg [1:0] state;
    reg [1:0] settle;
    reg local_error;
    reg remote_error;
    reg [31:0] rdata;
    reg access_write;
    reg [9:0] access_index;
    reg [31:0] access_wdata;

    wire acknowledge_sync;
    wire core_running_sync;
    wire capture_clk;

    // Acknowledge crossing
    pme_sync u_acknowledge_sync (
        .clk(pclk),
        .rst_n(rst_n),
        .d(acknowledge),
        .q(acknowledge_sync)
    );

    // The core reset level is asynchronous on its falling edge
    pme_sync u_core_running_sync (
        .clk(pclk),
        .rst_n(rst_n),
        .d(core_running),
        .q(core_running_sync)
    );

    // After reset the synchronizers need two cycles to show the core's levels,
    // so no access is started or refused before then.
    always @(posedge pclk) begin
        if (!rst_n) begin
            settle <= 2'b00;
        end else begin
            settle <= {settle[0], 1'b1};
        end
    end

    wire settled = settle[1];
    wire handshake_idle = settled & !acknowledge_sync;
    wire error_out = local_error | remote_error;
    wire start = (state == IDLE) & psel;
    wire start_request = start & core_running_sync & handshake_idle;

    // Refusal waits for the access phase, so that an access set up in the
    // cycle that the core leaves reset still goes through.
    wire start_error = start & penable & settled & !core_running_sync;
    wire abort = (state == WAIT) & !core_running_sync;
    wire take_response = (state == WAIT) & core_running_sync & acknowledge_sync;

    // A plain answer is held back once the core is seen in reset
    wire answer = (state == RESPOND) & (error_out | core_running_sync);
    wire complete = answer & psel & penable;

    // Access state
    always @(posedge pclk) begin
        if (!rst_n) begin
            state <= IDLE;
            local_error <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start_error) begin
                        state <= RESPOND;
                    end else if (start_request) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (abort | take_response) begin
                        state <= RESPOND;
                    end
                end
                RESPOND: begin
                    if (complete | !psel) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= RESPOND;
                end
            endcase

            // An answer that the core reset holds back becomes an error, and
            // so does the unused state, which drops the request at once.
            if (start_request) begin
                local_error <= 1'b0;
            end else if (start_error | abort | ((state == RESPOND) & !core_running_sync) | (state == 2'b11)) begin
                local_error <= 1'b1;
            end
        end
    end

    // Captured access, held while the request is up
    pme_clock_gate u_capture_gate (
        .clk(pclk),
        .enable(start_request),
        .scan_en(scan_en),
        .gclk(capture_clk)
    );

    always @(posedge capture_clk) begin
        access_write <= pwrite;
        access_index <= paddr[11:2];
        access_wdata <= pwdata;
    end

    // Response, loaded only on the synchronized acknowledgment
    always @(posedge pclk) begin
        if (!rst_n) begin
            rdata <= 32'd0;
            remote_error <= 1'b0;
        end else if (take_response) begin
            rdata <= response_rdata;
            remote_error <= response_error;
        end
    end

    assign prdata = rdata;
    assign pready = answer;
    assign pslverr = error_out;
    assign request = state[0];
    assign request_write = access_write;
    assign request_index = access_index;
    assign request_wdata = access_wdata;

endmodule
