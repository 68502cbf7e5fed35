// Register stage on one lane's result bus and its event pulses
module pme_result_pipe (
    input clk,
    input rst_n,
    input lane_valid,
    output lane_ready,
    input lane_match,
    input lane_last,
    input lane_bank_free,
    input lane_stat_row,
    input lane_stat_match,
    input lane_stat_parity_error,
    output manager_valid,
    input manager_ready,
    output manager_match,
    output manager_last,
    output manager_bank_free,
    output stat_row,
    output stat_match,
    output stat_parity_error
);

    reg bank_free;
    reg row;
    reg match;
    reg parity_error;

    // Match bits
    pme_top_skid #(
        .WIDTH(2)
    ) u_skid (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(lane_valid),
        .in_ready(lane_ready),
        .in_data({lane_last, lane_match}),
        .out_valid(manager_valid),
        .out_ready(manager_ready),
        .out_data({manager_last, manager_match}),
        .busy()
    );

    // Pulses
    always @(posedge clk) begin
        if (!rst_n) begin
            bank_free <= 1'b0;
            row <= 1'b0;
            match <= 1'b0;
            parity_error <= 1'b0;
        end else begin
            bank_free <= lane_bank_free;
            row <= lane_stat_row;
            match <= lane_stat_match;
            parity_error <= lane_stat_parity_error;
        end
    end

    assign manager_bank_free = bank_free;
    assign stat_row = row;
    assign stat_match = match;
    assign stat_parity_error = parity_error;

endmodule
