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

    // Entry fields at the unit's four stages
    input  wire        direction_valid,
    input  wire [5:0]  direction_offset,
    input  wire        product_valid,
    input  wire [5:0]  product_offset,
    input  wire [10:0] product_displacement,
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
    // decimated average needs one more. An offset is a pair of Booth
    // digits {two, one, negative}, the column digit in the low bits.

    // ------------------------------------------------------------------
    // Base interpolation
    // ------------------------------------------------------------------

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
                                + offset_term(direction_offset[2:0], direction_column)
                                + offset_term(direction_offset[5:3], direction_row)
                                + {24'd0, direction_offset[0]}
                                + {24'd0, direction_offset[3]};

    // Only the low 22 bits of the position channel are meaningful
    wire [24:0] position_sum = {3'd0, position_base}
                               + offset_term(product_offset[2:0], {3'd0, position_column})
                               + offset_term(product_offset[5:3], {3'd0, position_row})
                               + {24'd0, product_offset[0]}
                               + {24'd0, product_offset[3]};

    wire        direction_clk;
    reg  [19:0] direction_q;

    mvr_clock_gate u_direction_gate (
        .clk         (clk),
        .enable      (advance & direction_valid),
        .test_enable (scan_en),
        .gated_clk   (direction_clk)
    );

    always @(posedge direction_clk) begin
        direction_q <= direction_sum[24:5];
    end

    // ------------------------------------------------------------------
    // Displacement product
    // ------------------------------------------------------------------

    // M = D * d + 1023, below 2^30 in magnitude
    wire [17:0]  displacement_digits;
    wire [216:0] product_rows;
    wire [30:0]  product_sum;
    wire [30:0]  product_carry;

    mvr_booth_encode #(
        .DW     (11),
        .SIGNED (0),
        .DIGITS (6)
    ) u_digits (
        .multiplier (product_displacement),
        .negate     (1'b0),
        .digits     (displacement_digits)
    );

    mvr_booth_rows #(
        .MW     (20),
        .DIGITS (6),
        .RW     (31)
    ) u_rows (
        .multiplicand (direction_q),
        .digits       (displacement_digits),
        .rows         (product_rows)
    );

    mvr_carry_save #(
        .ROWS  (8),
        .WIDTH (31)
    ) u_product_tree (
        .rows  ({31'd1023, product_rows}),
        .sum   (product_sum),
        .carry (product_carry)
    );

    wire        product_clk;
    reg  [30:0] product_q;
    reg  [16:0] base_position_q;

    mvr_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (advance & product_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always @(posedge product_clk) begin
        product_q       <= product_sum + product_carry;
        base_position_q <= position_sum[21:5];
    end

    // ------------------------------------------------------------------
    // Displaced position
    // ------------------------------------------------------------------

    // X = P + floor(M / 2047), which rounds D * d / 2047 half up. With
    // M = 2048 a + b, M = 2047 a + (a + b), and a + b is split the same
    // way once more: a + b = 2048 a2 + b2, with a2 the top bits of a plus
    // the carry of its low bits and b, so that a2 + b2 lies in -256 to
    // 2303 and adds -1, 0 or 1 more. Only the low 17 bits of a are kept.
    wire [11:0] low_sum  = {1'b0, product_q[21:11]} + {1'b0, product_q[10:0]};
    wire [12:0] wrap_sum = {{4{product_q[30]}}, product_q[30:22]} + {12'd0, low_sum[11]}
                           + {2'b00, low_sum[10:0]};
    wire        wrap_down = wrap_sum[12];
    wire        wrap_up   = ~wrap_sum[12] & (wrap_sum[11] | &wrap_sum[10:0]);
    wire [16:0] wrap      = wrap_down ? 17'h1_FFFF : {16'd0, wrap_up};

    wire [16:0] displaced = base_position_q + product_q[27:11] + {{8{product_q[30]}}, product_q[30:22]}
                            + {16'd0, low_sum[11]} + wrap;

    wire        sum_clk;
    reg  [16:0] displaced_q;

    mvr_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (advance & sum_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        displaced_q <= displaced;
    end

    // ------------------------------------------------------------------
    // Edge vertices of decimated neighbours
    // ------------------------------------------------------------------

    // Write word: 0 valid, 1 direct, 5:2 slot, 6 low edge, 10:7 slot,
    // 11 on edge a = 0, 12 diagonal, 16:13 slot, 17 on b = 0,
    // 18 on a + b = N, 19 on a = 0
    wire entry_valid  = write_entry[0];
    wire low_hit      = write_entry[6];
    wire diagonal_hit = write_entry[12];

    // The last vertex seen on each base edge. Along one edge no other
    // fetched vertex comes between the two neighbours of a decimated one.
    wire        bottom_clk;
    wire        diagonal_clk;
    wire        left_clk;
    reg  [16:0] bottom_q;
    reg  [16:0] diagonal_q;
    reg  [16:0] left_q;

    mvr_clock_gate u_bottom_gate (
        .clk         (clk),
        .enable      (advance & entry_valid & write_entry[17]),
        .test_enable (scan_en),
        .gated_clk   (bottom_clk)
    );

    mvr_clock_gate u_diagonal_gate (
        .clk         (clk),
        .enable      (advance & entry_valid & write_entry[18]),
        .test_enable (scan_en),
        .gated_clk   (diagonal_clk)
    );

    mvr_clock_gate u_left_gate (
        .clk         (clk),
        .enable      (advance & entry_valid & write_entry[19]),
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
    wire [16:0] low_partner      = write_entry[11] ? left_q : bottom_q;
    wire [16:0] low_average      = low_partner + displaced_q + 17'd1;
    wire [16:0] diagonal_average = diagonal_q + displaced_q + 17'd1;

    // ------------------------------------------------------------------
    // Writes
    // ------------------------------------------------------------------

    // A vertex that completes decimated neighbours on two edges is the
    // hit's last fetched entry, and the hit then has at most 11. The
    // diagonal one is written in the next phase, which no entry of this
    // or the next hit uses, so one average port suffices.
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
            late_value_q <= diagonal_average[16:1];
        end
    end

    assign direct_write  = advance & write_entry[1];
    assign direct_slot   = write_entry[5:2];
    assign direct_value  = displaced_q[15:0];
    assign average_write = advance & (low_hit | diagonal_hit | late_q);
    assign average_slot  = low_hit ? write_entry[10:7] :
                           late_q  ? late_slot_q : write_entry[16:13];
    assign average_value = low_hit ? low_average[16:1] :
                           late_q  ? late_value_q : diagonal_average[16:1];

    wire unused_bits = ^{direction_sum[4:0], position_sum[24:22], position_sum[4:0],
                         low_average[0], diagonal_average[0]};

endmodule
