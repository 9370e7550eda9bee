// ----------------------------------------------------------------------
// mvr_vertex_unit.v
// Displaced position of one component, one vertex a cycle
// ----------------------------------------------------------------------

module mvr_vertex_unit (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        advance,

    // Channel constants of this component
    input  wire [24:0] direction_base,
    input  wire [24:0] direction_column,
    input  wire [24:0] direction_row,
    input  wire [21:0] position_base,
    input  wire [21:0] position_column,
    input  wire [21:0] position_row,

    // Entry words at the unit's stages
    input  wire [37:0] direction_entry,
    input  wire [37:0] product_entry,
    input  wire        sum_valid,
    input  wire [19:0] write_entry,

    // Position writes
    output wire        direct_write,
    output wire [3:0]  direct_slot,
    output wire [15:0] direct_value,
    output wire        average_write,
    output wire [3:0]  average_slot,
    output wire [15:0] average_value
);

    // Positions are kept modulo 2^17: the corner sums use 16 bits and a
    // decimated average needs one more.

    // ------------------------------------------------------------------
    // Base interpolation
    // ------------------------------------------------------------------

    // Booth digit {two, one, negative} times a step
    function [24:0] offset_term;
        input [2:0]  digit;
        input [24:0] step;
        reg   [24:0] picked;
        begin
            picked      = ({25{digit[1]}} & step) | ({25{digit[2]}} & {step[23:0], 1'b0});
            offset_term = picked ^ {25{digit[0]}};
        end
    endfunction

    wire [24:0] direction_sum = direction_base
                                + offset_term(direction_entry[15:13], direction_column)
                                + offset_term(direction_entry[18:16], direction_row)
                                + {24'd0, direction_entry[13]}
                                + {24'd0, direction_entry[16]};

    wire [24:0] position_column_term = offset_term(product_entry[15:13], {3'd0, position_column});
    wire [24:0] position_row_term    = offset_term(product_entry[18:16], {3'd0, position_row});

    wire [21:0] position_sum = position_base
                               + position_column_term[21:0]
                               + position_row_term[21:0]
                               + {21'd0, product_entry[13]}
                               + {21'd0, product_entry[16]};

    wire        direction_clk;
    reg  [19:0] direction_q;

    mvr_clock_gate u_direction_gate (
        .clk         (clk),
        .enable      (advance & direction_entry[0]),
        .test_enable (scan_en),
        .gated_clk   (direction_clk)
    );

    always @(posedge direction_clk) begin
        direction_q <= direction_sum[24:5];
    end

    // ------------------------------------------------------------------
    // Displacement product
    // ------------------------------------------------------------------

    wire [223:0] product_rows;

    mvr_booth_rows #(
        .MW     (20),
        .DW     (12),
        .SIGNED (0),
        .DIGITS (7),
        .RW     (28)
    ) u_rows (
        .multiplicand (direction_q),
        .multiplier   (product_entry[12:1]),
        .negate       (1'b0),
        .rows         (product_rows)
    );

    wire [27:0] low_rows  = product_rows[0 +: 28] + product_rows[28 +: 28]
                            + product_rows[56 +: 28] + product_rows[84 +: 28];
    wire [27:0] high_rows = product_rows[112 +: 28] + product_rows[140 +: 28]
                            + product_rows[168 +: 28] + product_rows[196 +: 28];

    wire        product_clk;
    reg  [27:0] low_rows_q;
    reg  [27:0] high_rows_q;
    reg  [16:0] base_position_q;

    mvr_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (advance & product_entry[0]),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always @(posedge product_clk) begin
        low_rows_q  <= low_rows;
        high_rows_q <= high_rows;
        base_position_q <= position_sum[21:5];
    end

    // ------------------------------------------------------------------
    // Displaced position
    // ------------------------------------------------------------------

    // Rounds half up: X = P + ((D * t + 1024) >>> 11)
    wire [27:0] displaced = low_rows_q + high_rows_q + {base_position_q, 11'd0} + 28'd1024;

    wire        sum_clk;
    reg  [16:0] displaced_q;

    mvr_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (advance & sum_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        displaced_q <= displaced[27:11];
    end

    // ------------------------------------------------------------------
    // Edge vertices of decimated neighbours
    // ------------------------------------------------------------------

    // Write word: 0 valid, 1 direct, 5:2 slot, 6 low edge, 10:7 slot,
    // 11 on edge a = 0, 12 diagonal, 16:13 slot, 19:17 on edges
    wire entry_valid = write_entry[0];
    wire on_bottom   = write_entry[17];
    wire on_diagonal = write_entry[18];
    wire on_left     = write_entry[19];

    // The last vertex seen on each base edge. Along one edge no other
    // fetched vertex comes between the two neighbours of a decimated one.
    reg [16:0] bottom_q;
    reg [16:0] diagonal_q;
    reg [16:0] left_q;

    wire bottom_clk;
    wire diagonal_clk;
    wire left_clk;

    mvr_clock_gate u_bottom_gate (
        .clk         (clk),
        .enable      (advance & entry_valid & on_bottom),
        .test_enable (scan_en),
        .gated_clk   (bottom_clk)
    );

    mvr_clock_gate u_diagonal_gate (
        .clk         (clk),
        .enable      (advance & entry_valid & on_diagonal),
        .test_enable (scan_en),
        .gated_clk   (diagonal_clk)
    );

    mvr_clock_gate u_left_gate (
        .clk         (clk),
        .enable      (advance & entry_valid & on_left),
        .test_enable (scan_en),
        .gated_clk   (left_clk)
    );

    always @(posedge bottom_clk) begin
        bottom_q <= displaced_q;
    end

    always @(posedge diagonal_clk) begin
        diagonal_q <= displaced_q;
    end

    always @(posedge left_clk) begin
        left_q <= displaced_q;
    end

    // Rounded average (XL + XR + 1) >>> 1
    wire [16:0] low_partner = write_entry[11] ? left_q : bottom_q;
    wire [16:0] low_average = low_partner + displaced_q + 17'd1;
    wire [16:0] diag_average = diagonal_q + displaced_q + 17'd1;

    // ------------------------------------------------------------------
    // Writes
    // ------------------------------------------------------------------

    // A vertex that completes decimated neighbours on two edges is the
    // hit's last fetched entry, and the hit then has at most 11. The
    // diagonal one is written in the next phase, which no entry of this
    // or the next hit uses, so one average port suffices.
    wire low_hit      = write_entry[6];
    wire diagonal_hit = write_entry[12];

    reg        late_q;
    reg [3:0]  late_slot_q;
    reg [15:0] late_value_q;

    always @(posedge clk) begin
        if (rst) begin
            late_q <= 1'b0;
        end else if (advance) begin
            late_q <= low_hit & diagonal_hit;
        end
    end

    always @(posedge clk) begin
        if (advance & low_hit & diagonal_hit) begin
            late_slot_q  <= write_entry[16:13];
            late_value_q <= diag_average[16:1];
        end
    end

    assign direct_write  = advance & write_entry[1];
    assign direct_slot   = write_entry[5:2];
    assign direct_value  = displaced_q[15:0];
    assign average_write = advance & (low_hit | diagonal_hit | late_q);
    assign average_slot  = low_hit ? write_entry[10:7] :
                           late_q  ? late_slot_q : write_entry[16:13];
    assign average_value = low_hit ? low_average[16:1] :
                           late_q  ? late_value_q : diag_average[16:1];

endmodule
