// ----------------------------------------------------------------------
// mvr_shading_unit.v
// Weighted normal and texture sums and their conversion
// ----------------------------------------------------------------------

module mvr_shading_unit (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         advance,
    input  wire [40:19] phase,

    // Corner texture coordinates TA, TB, TC of u, then of v
    input  wire [119:0] texture,

    // Corner normals A, B, C, components x, y, z
    input  wire [296:0] normals,

    // Barycentrics {v, u}
    input  wire [31:0]  weights,

    output wire [31:0]  value
);

    // A sum w * XA + u * XB + v * XC with w = 65535 - u - v is formed as
    //   65535 * XA + u * (XB - XA) + v * (XC - XA)
    // in two passes, the first of which adds XA << 16 and -XA. Passes
    // start in phases 26 (tu), 28 (tv), 32 (nx), 34 (ny) and 36 (nz). A
    // normal value leaves the converter four phases after its second
    // pass, and a texture coordinate six, after its division by 65535.
    // Every stage of the unit serves a hit within 12 phases, so hits
    // that are 12 or more phases apart never meet in it.

    // ------------------------------------------------------------------
    // Texture corners
    // ------------------------------------------------------------------

    // The base unit rewrites its corners from phase 20 of this hit on,
    // so they are copied in phase 19.
    wire         texture_clk;
    reg  [119:0] texture_q;

    mvr_clock_gate u_texture_gate (
        .clk         (clk),
        .enable      (advance & phase[19]),
        .test_enable (scan_en),
        .gated_clk   (texture_clk)
    );

    always @(posedge texture_clk) begin
        texture_q <= texture;
    end

    // ------------------------------------------------------------------
    // Differences
    // ------------------------------------------------------------------

    wire texture_first  = phase[25] | phase[27];
    wire texture_second = phase[26] | phase[28];
    wire texture_v      = phase[27] | phase[28];
    wire normal_first   = phase[31] | phase[33] | phase[35];
    wire normal_second  = phase[32] | phase[34] | phase[36];
    wire normal_y       = phase[33] | phase[34];
    wire normal_z       = phase[35] | phase[36];

    wire [19:0] texture_a = texture_v ? texture_q[60 +: 20] : texture_q[0 +: 20];
    wire [19:0] texture_b = texture_v ? texture_q[80 +: 20] : texture_q[20 +: 20];
    wire [19:0] texture_c = texture_v ? texture_q[100 +: 20] : texture_q[40 +: 20];
    wire [19:0] texture_x = texture_second ? texture_c : texture_b;

    wire [32:0] normal_a = normal_z ? normals[66 +: 33] :
                           normal_y ? normals[33 +: 33] : normals[0 +: 33];
    wire [32:0] normal_b = normal_z ? normals[165 +: 33] :
                           normal_y ? normals[132 +: 33] : normals[99 +: 33];
    wire [32:0] normal_c = normal_z ? normals[264 +: 33] :
                           normal_y ? normals[231 +: 33] : normals[198 +: 33];
    wire [32:0] normal_x = normal_second ? normal_c : normal_b;

    wire        use_normal = normal_first | normal_second;
    wire [32:0] base_now   = use_normal ? normal_a : {{13{texture_a[19]}}, texture_a};
    wire [32:0] other_now  = use_normal ? normal_x : {{13{texture_x[19]}}, texture_x};
    wire [33:0] delta_now  = {other_now[32], other_now} - {base_now[32], base_now};

    wire        difference_phase = texture_first | texture_second | normal_first | normal_second;
    wire        difference_clk;
    wire [15:0] weight_now = (texture_second | normal_second) ? weights[31:16] : weights[15:0];
    wire [26:0] digits_now;

    mvr_booth_encode #(
        .DW     (16),
        .SIGNED (0),
        .DIGITS (9)
    ) u_digits (
        .multiplier (weight_now),
        .negate     (1'b0),
        .digits     (digits_now)
    );

    reg  [33:0] delta_q;
    reg  [32:0] base_q;
    reg  [26:0] digits_q;

    mvr_clock_gate u_difference_gate (
        .clk         (clk),
        .enable      (advance & difference_phase),
        .test_enable (scan_en),
        .gated_clk   (difference_clk)
    );

    always @(posedge difference_clk) begin
        delta_q  <= delta_now;
        base_q   <= base_now;
        digits_q <= digits_now;
    end

    // ------------------------------------------------------------------
    // Pass
    // ------------------------------------------------------------------

    wire pass_first  = phase[26] | phase[28] | phase[32] | phase[34] | phase[36];
    wire pass_second = phase[27] | phase[29] | phase[33] | phase[35] | phase[37];

    wire [509:0] weight_rows;

    mvr_booth_rows #(
        .MW     (34),
        .DIGITS (9),
        .RW     (51)
    ) u_rows (
        .multiplicand (delta_q),
        .digits       (digits_q),
        .rows         (weight_rows)
    );

    // The correction row is clear at bit 0, which takes the +1 of -XA
    wire [50:0] base_wide  = {{18{base_q[32]}}, base_q};
    wire [50:0] base_shift = {51{pass_first}} & {base_wide[34:0], 16'd0};
    wire [50:0] base_minus = {51{pass_first}} & ~base_wide;
    wire [50:0] correction = weight_rows[459 +: 51] | {50'd0, pass_first};

    wire [50:0] pass_sum;
    wire [50:0] pass_carry;

    mvr_carry_save #(
        .ROWS  (12),
        .WIDTH (51)
    ) u_pass_tree (
        .rows  ({base_minus, base_shift, correction, weight_rows[0 +: 459]}),
        .sum   (pass_sum),
        .carry (pass_carry)
    );

    wire        pass_clk;
    reg  [50:0] pass_sum_q;
    reg  [50:0] pass_carry_q;

    mvr_clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (advance & (pass_first | pass_second)),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
    );

    always @(posedge pass_clk) begin
        pass_sum_q   <= pass_sum;
        pass_carry_q <= pass_carry;
    end

    // ------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------

    wire add_first  = phase[27] | phase[29] | phase[33] | phase[35] | phase[37];
    wire add_second = phase[28] | phase[30] | phase[34] | phase[36] | phase[38];

    wire        sum_clk;
    reg  [50:0] sum_q;

    wire [50:0] sum_now = pass_sum_q + pass_carry_q + ({51{add_second}} & sum_q);

    mvr_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (advance & (add_first | add_second)),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        sum_q <= sum_now;
    end

    // ------------------------------------------------------------------
    // Texture division
    // ------------------------------------------------------------------

    wire        texture_negative;
    wire [20:0] texture_quotient;
    wire [15:0] texture_remainder;

    mvr_texture_divide u_divide (
        .clk       (clk),
        .scan_en   (scan_en),
        .first     (advance & (phase[29] | phase[31])),
        .second    (advance & (phase[30] | phase[32])),
        .sum       (sum_q),
        .negative  (texture_negative),
        .quotient  (texture_quotient),
        .remainder (texture_remainder)
    );

    // ------------------------------------------------------------------
    // Conversion
    // ------------------------------------------------------------------

    wire unused_phase = ^phase[24:20];

    mvr_float_convert u_convert (
        .clk       (clk),
        .scan_en   (scan_en),
        .take      (advance & (phase[31] | phase[33] | phase[35] | phase[37] | phase[39])),
        .shift     (advance & (phase[32] | phase[34] | phase[36] | phase[38] | phase[40])),
        .texture   (phase[31] | phase[33]),
        .sum       (sum_q),
        .negative  (texture_negative),
        .quotient  (texture_quotient),
        .remainder (texture_remainder),
        .value     (value)
    );

endmodule
