// Descriptor read-ahead queue of the match lane.
// The reader walks the closed batches in order and reads their descriptors
// into 16 entries whenever the descriptor SRAM port is granted, so that
// descriptor writes of the next batch can hold the port for many cycles
// without starving the sequencer. Each entry carries its batch number and a
// flag for the batch's last descriptor.
module pme_lane_queue (
    input clk,
    input rst_n,
    input scan_en,
    input [1:0] bank_closed,
    input [3:0] bank_batch,
    input [15:0] bank_rows,
    output read_request,
    output read_urgent,
    output [7:0] read_address,
    input read_grant,
    input [31:0] read_data,
    output entry_valid,
    output [34:0] entry,
    input entry_take,
    output [1:0] reader_batch,
    output row_read,
    output row_read_bank
);

    // Reader
    reg [1:0] batch;
    reg [7:0] index;
    wire bank = batch[0];
    wire [1:0] bank_record = bank ? bank_batch[3:2] : bank_batch[1:0];
    wire [7:0] rows = bank ? bank_rows[15:8] : bank_rows[7:0];
    wire batch_ready = (bank ? bank_closed[1] : bank_closed[0]) && (bank_record == batch);
    wire batch_left = (index != rows);

    // Queue
    reg [4:0] head;
    reg [4:0] tail;
    reg in_flight;
    reg [2:0] flight_tag;
    wire [4:0] count = tail - head;

    assign read_request = batch_ready && batch_left && ({1'b0, count} + {5'd0, in_flight} < 6'd16);
    assign read_urgent = ({1'b0, count} + {5'd0, in_flight} < 6'd4);
    assign read_address = {bank, index[6:0]};
    assign row_read = read_request && read_grant;
    assign row_read_bank = bank;
    assign reader_batch = batch;

    always @(posedge clk) begin
        if (!rst_n) begin
            batch <= 2'd0;
            index <= 8'd0;
            in_flight <= 1'b0;
            head <= 5'd0;
            tail <= 5'd0;
        end else begin
            if (row_read) begin
                index <= index + 8'd1;
            end else if (batch_ready && !batch_left) begin
                batch <= batch + 2'd1;
                index <= 8'd0;
            end
            in_flight <= row_read;
            if (in_flight) begin
                tail <= tail + 5'd1;
            end
            if (entry_take) begin
                head <= head + 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (row_read) begin
            flight_tag <= {batch, (index + 8'd1 == rows)};
        end
    end

    // Entries
    wire [35 * 16 - 1:0] entries;

    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : slot
            wire slot_clock;
            reg [34:0] value;

            pme_clock_gate u_gate (
                .clk(clk),
                .enable(in_flight && (tail[3:0] == e)),
                .scan_en(scan_en),
                .gclk(slot_clock)
            );

            always @(posedge slot_clock) begin
                value <= {flight_tag, read_data};
            end

            assign entries[35 * e +: 35] = value;
        end
    endgenerate

    assign entry_valid = (count != 5'd0);
    assign entry = entries[35 * head[3:0] +: 35];

endmodule
