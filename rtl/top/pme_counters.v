// Six 64-bit event counters with a snapshot for register reads. A read takes
// a copy of one counter's parts and pending carries and lets the copy settle
// for three cycles, so the value returned is the count at one clock edge.
module pme_counters (
    input clk,
    input rst_n,
    input clear,
    input [3:0] stat_row,
    input [3:0] stat_match,
    input stat_vals_beat,
    input stat_offs_beat,
    input stat_word,
    input stat_vals_stall,
    input snapshot_start,
    input [2:0] snapshot_select,
    output snapshot_valid,
    output [63:0] snapshot_value
);

    reg [3:0] rows;
    reg [3:0] matched;
    reg values;
    reg offsets;
    reg words;
    reg stalls;
    reg [3:0] snapshot_wait;
    reg [63:0] selected_parts;
    reg [2:0] selected_carry;

    wire [2:0] row_count = {2'b00, rows[0]} + {2'b00, rows[1]} + {2'b00, rows[2]} + {2'b00, rows[3]};
    wire [2:0] match_count = {2'b00, matched[0]} + {2'b00, matched[1]} + {2'b00, matched[2]} + {2'b00, matched[3]};
    wire [63:0] parts_rows;
    wire [63:0] parts_matches;
    wire [63:0] parts_values;
    wire [63:0] parts_offsets;
    wire [63:0] parts_words;
    wire [63:0] parts_stalls;
    wire [2:0] carry_rows;
    wire [2:0] carry_matches;
    wire [2:0] carry_values;
    wire [2:0] carry_offsets;
    wire [2:0] carry_words;
    wire [2:0] carry_stalls;

    // Event registers
    always @(posedge clk) begin
        if (!rst_n) begin
            rows <= 4'd0;
            matched <= 4'd0;
            values <= 1'b0;
            offsets <= 1'b0;
            words <= 1'b0;
            stalls <= 1'b0;
        end else begin
            rows <= stat_row;
            matched <= stat_match;
            values <= stat_vals_beat;
            offsets <= stat_offs_beat;
            words <= stat_word;
            stalls <= stat_vals_stall;
        end
    end

    // Counters
    pme_top_counter #(
        .INCREMENT_WIDTH(3)
    ) u_rows (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear),
        .increment(row_count),
        .load(1'b0),
        .load_parts(64'd0),
        .load_carry(3'd0),
        .parts(parts_rows),
        .carry(carry_rows)
    );

    pme_top_counter #(
        .INCREMENT_WIDTH(3)
    ) u_matches (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear),
        .increment(match_count),
        .load(1'b0),
        .load_parts(64'd0),
        .load_carry(3'd0),
        .parts(parts_matches),
        .carry(carry_matches)
    );

    pme_top_counter #(
        .INCREMENT_WIDTH(1)
    ) u_values (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear),
        .increment(values),
        .load(1'b0),
        .load_parts(64'd0),
        .load_carry(3'd0),
        .parts(parts_values),
        .carry(carry_values)
    );

    pme_top_counter #(
        .INCREMENT_WIDTH(1)
    ) u_offsets (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear),
        .increment(offsets),
        .load(1'b0),
        .load_parts(64'd0),
        .load_carry(3'd0),
        .parts(parts_offsets),
        .carry(carry_offsets)
    );

    pme_top_counter #(
        .INCREMENT_WIDTH(1)
    ) u_words (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear),
        .increment(words),
        .load(1'b0),
        .load_parts(64'd0),
        .load_carry(3'd0),
        .parts(parts_words),
        .carry(carry_words)
    );

    pme_top_counter #(
        .INCREMENT_WIDTH(1)
    ) u_stalls (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear),
        .increment(stalls),
        .load(1'b0),
        .load_parts(64'd0),
        .load_carry(3'd0),
        .parts(parts_stalls),
        .carry(carry_stalls)
    );

    // Snapshot select
    always @(*) begin
        case (snapshot_select)
            3'd0: begin
                selected_parts = parts_rows;
                selected_carry = carry_rows;
            end
            3'd1: begin
                selected_parts = parts_matches;
                selected_carry = carry_matches;
            end
            3'd2: begin
                selected_parts = parts_values;
                selected_carry = carry_values;
            end
            3'd3: begin
                selected_parts = parts_offsets;
                selected_carry = carry_offsets;
            end
            3'd4: begin
                selected_parts = parts_words;
                selected_carry = carry_words;
            end
            default: begin
                selected_parts = parts_stalls;
                selected_carry = carry_stalls;
            end
        endcase
    end

    // Snapshot, settled after three carry steps
    pme_top_counter #(
        .INCREMENT_WIDTH(1)
    ) u_snapshot (
        .clk(clk),
        .rst_n(rst_n),
        .clear(1'b0),
        .increment(1'b0),
        .load(snapshot_start),
        .load_parts(selected_parts),
        .load_carry(selected_carry),
        .parts(snapshot_value),
        .carry()
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            snapshot_wait <= 4'd0;
        end else begin
            snapshot_wait <= {snapshot_wait[2:0], snapshot_start};
        end
    end

    assign snapshot_valid = snapshot_wait[3];

endmodule
