// One registered copy of the distribution bus for a pair of lanes. The
// payload registers load only when the beat is for one of the pair, so each
// copy toggles only for its own lanes and the two copies stay distinct.
module pme_dist_pipe (
    input clk,
    input rst_n,
    input scan_en,
    input [1:0] line_lanes,
    input line_pattern,
    input [511:0] line_data,
    input [1:0] desc_lanes,
    input desc_close,
    input desc_end,
    input [31:0] desc_data,
    output [1:0] lane_line_valid,
    output lane_line_pattern,
    output [511:0] lane_line_data,
    output [1:0] lane_desc_valid,
    output lane_desc_close,
    output lane_desc_end,
    output [31:0] lane_desc_data
);

    reg [1:0] line_valid;
    reg [1:0] desc_valid;
    reg pattern;
    reg [511:0] line;
    reg close;
    reg last;
    reg [31:0] desc;

    wire line_clk;
    wire desc_clk;

    // Lane valids
    always @(posedge clk) begin
        if (!rst_n) begin
            line_valid <= 2'b00;
            desc_valid <= 2'b00;
        end else begin
            line_valid <= line_lanes;
            desc_valid <= desc_lanes;
        end
    end

    // Payload, read by a lane only with its valid
    pme_clock_gate u_line_gate (
        .clk(clk),
        .enable(|line_lanes),
        .scan_en(scan_en),
        .gclk(line_clk)
    );

    pme_clock_gate u_desc_gate (
        .clk(clk),
        .enable(|desc_lanes),
        .scan_en(scan_en),
        .gclk(desc_clk)
    );

    always @(posedge line_clk) begin
        pattern <= line_pattern;
        line <= line_data;
    end

    always @(posedge desc_clk) begin
        close <= desc_close;
        last <= desc_end;
        desc <= desc_data;
    end

    assign lane_line_valid = line_valid;
    assign lane_line_pattern = pattern;
    assign lane_line_data = line;
    assign lane_desc_valid = desc_valid;
    assign lane_desc_close = close;
    assign lane_desc_end = last;
    assign lane_desc_data = desc;

endmodule
