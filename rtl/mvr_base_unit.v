// ----------------------------------------------------------------------
// mvr_base_unit.v
// Per-hit base interpolation steps and corner texture coordinates
// ----------------------------------------------------------------------

module mvr_base_unit (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         advance,
    input  wire [13:0]  phase,

    // Hit in the lane input registers, phases 0 to 11
    input  wire [479:0] record,
    input  wire [2:0]   level,
    input  wire [4:0]   i,
    input  wire [4:0]   j,
    input  wire         down,

    // Reference entry of the hit, phases 1 to 12
    input  wire [1:0]   shift_ref,

    // Per component x, y, z: direction and position channels
    output wire [74:0]  direction_base,
    output wire [74:0]  direction_column,
    output wire [74:0]  direction_row,
    output wire [65:0]  position_base,
    output wire [65:0]  position_column,
    output wire [65:0]  position_row,

    // Corner texture coordinates TA, TB, TC of u, then of v
    output wire [119:0] texture
);

    // The vertex units form a channel value at patch entry (r, c) as
    //   S = base + (c - cr) * column + (r - rr) * row,  value = S >>> 5
    // with column = (V1 - V0) << (5 - n), row = (V2 - V0) << (5 - n),
    // (cr, rr) the reference entry, and base = V0 * 32 + column * a +
    // row * b at its vertex (a, b). This unit forms the three constants
    // once per hit, and the texture coordinate of each corner the same
    // way. Directions keep 25 bits of S, positions the 22 that the low 17
    // bits of a displaced position need.
    //
    // Phases 0 to 5 start Dx, Px, Dy, Py, Dz and Pz, phases 6 to 11 the
    // corners TA, TB, TC of u and then of v. A channel's constants are
    // written at the end of its phase + 2, the phase in which the
    // previous hit makes its last use of them.

    // ------------------------------------------------------------------
    // Stage 1: channel select and steps
    // ------------------------------------------------------------------

    reg [19:0] vertex0;
    reg [19:0] vertex1;
    reg [19:0] vertex2;
    reg [1:0]  corner_step;
    integer    n;

    always @* begin
        vertex0     = 20'd0;
        vertex1     = 20'd0;
        vertex2     = 20'd0;
        corner_step = 2'd0;
        for (n = 0; n < 3; n = n + 1) begin
            if (phase[2*n]) begin
                vertex0 = record[180 + 20*n +: 20];
                vertex1 = record[240 + 20*n +: 20];
                vertex2 = record[300 + 20*n +: 20];
            end
            if (phase[2*n+1]) begin
                vertex0 = record[20*n +: 20];
                vertex1 = record[60 + 20*n +: 20];
                vertex2 = record[120 + 20*n +: 20];
            end
        end
        for (n = 0; n < 6; n = n + 1) begin
            if (phase[6+n]) begin
                vertex0 = record[360 + 20*(n/3) +: 20];
                vertex1 = record[400 + 20*(n/3) +: 20];
                vertex2 = record[440 + 20*(n/3) +: 20];
            end
        end

        // Corner offsets from (i, j): upward A, B, C = (0, 0), (1, 0),
        // (0, 1); downward (1, 1), (0, 1), (1, 0)
        if (phase[6] | phase[9]) begin
            corner_step = down ? 2'b11 : 2'b00;
        end
        if (phase[7] | phase[10]) begin
            corner_step = down ? 2'b10 : 2'b01;
        end
        if (phase[8] | phase[11]) begin
            corner_step = down ? 2'b01 : 2'b10;
        end
    end

    wire [2:0]  scale_shift = 3'd5 - level;
    wire [20:0] column_diff = {vertex1[19], vertex1} - {vertex0[19], vertex0};
    wire [20:0] row_diff    = {vertex2[19], vertex2} - {vertex0[19], vertex0};
    wire [24:0] column_now  = {{4{column_diff[20]}}, column_diff} << scale_shift;
    wire [24:0] row_now     = {{4{row_diff[20]}}, row_diff} << scale_shift;

    wire        stage1_clk;
    reg  [24:0] column_step_q;
    reg  [24:0] row_step_q;
    reg  [19:0] base_vertex_q;
    reg  [1:0]  corner_q;
    reg  [4:0]  hit_i_q;
    reg  [4:0]  hit_j_q;

    mvr_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (advance & (|phase[11:0])),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    always @(posedge stage1_clk) begin
        column_step_q <= column_now;
        row_step_q    <= row_now;
        base_vertex_q <= vertex0;
        corner_q      <= corner_step;
        hit_i_q       <= i;
        hit_j_q       <= j;
    end

    // ------------------------------------------------------------------
    // Stage 2: base rows
    // ------------------------------------------------------------------

    // Booth digits of the 5-bit coordinates, three each
    function [24:0] booth_term;
        input [2:0]  group;
        input [24:0] step;
        reg          one;
        reg          two;
        reg          negative;
        reg [24:0]   picked;
        begin
            one        = group[1] ^ group[0];
            two        = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
            negative   = group[2] & ~(group[1] & group[0]);
            picked     = ({25{one}} & step) | ({25{two}} & {step[23:0], 1'b0});
            booth_term = picked ^ {25{negative}};
        end
    endfunction

    function booth_negative;
        input [2:0] group;
        begin
            booth_negative = group[2] & ~(group[1] & group[0]);
        end
    endfunction

    wire [1:0] steps = (|phase[6:1]) ? shift_ref : corner_q;

    wire [2:0] i_group0 = {hit_i_q[1:0], 1'b0};
    wire [2:0] i_group1 = hit_i_q[3:1];
    wire [2:0] i_group2 = {1'b0, hit_i_q[4:3]};
    wire [2:0] j_group0 = {hit_j_q[1:0], 1'b0};
    wire [2:0] j_group1 = hit_j_q[3:1];
    wire [2:0] j_group2 = {1'b0, hit_j_q[4:3]};

    // The negation bit of a digit goes into a free low bit of the next
    // row; the top digit of an unsigned coordinate is never negative.
    wire [24:0] i_row0 = booth_term(i_group0, column_step_q);
    wire [24:0] i_row1 = (booth_term(i_group1, column_step_q) << 2) | {24'd0, booth_negative(i_group0)};
    wire [24:0] i_row2 = (booth_term(i_group2, column_step_q) << 4) | {22'd0, booth_negative(i_group1), 2'd0};
    wire [24:0] j_row0 = booth_term(j_group0, row_step_q);
    wire [24:0] j_row1 = (booth_term(j_group1, row_step_q) << 2) | {24'd0, booth_negative(j_group0)};
    wire [24:0] j_row2 = (booth_term(j_group2, row_step_q) << 4) | {22'd0, booth_negative(j_group1), 2'd0};

    wire [24:0] base_sum;
    wire [24:0] base_carry;

    mvr_carry_save #(
        .ROWS  (9),
        .WIDTH (25)
    ) u_base_tree (
        .rows  ({{base_vertex_q, 5'd0},
                 i_row0,
                 i_row1,
                 i_row2,
                 {25{steps[0]}} & column_step_q,
                 j_row0,
                 j_row1,
                 j_row2,
                 {25{steps[1]}} & row_step_q}),
        .sum   (base_sum),
        .carry (base_carry)
    );

    wire        stage2_clk;
    reg  [24:0] base_sum_q;
    reg  [24:0] base_carry_q;
    reg  [24:0] column_late_q;
    reg  [24:0] row_late_q;

    mvr_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (advance & (|phase[12:1])),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always @(posedge stage2_clk) begin
        base_sum_q    <= base_sum;
        base_carry_q  <= base_carry;
        column_late_q <= column_step_q;
        row_late_q    <= row_step_q;
    end

    // ------------------------------------------------------------------
    // Stage 3: channel constants
    // ------------------------------------------------------------------

    wire [24:0] base_now = base_sum_q + base_carry_q;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_component
            wire        direction_clk;
            wire        position_clk;
            reg  [24:0] direction_base_q;
            reg  [24:0] direction_column_q;
            reg  [24:0] direction_row_q;
            reg  [21:0] position_base_q;
            reg  [21:0] position_column_q;
            reg  [21:0] position_row_q;

            mvr_clock_gate u_direction_gate (
                .clk         (clk),
                .enable      (advance & phase[2*k+2]),
                .test_enable (scan_en),
                .gated_clk   (direction_clk)
            );

            mvr_clock_gate u_position_gate (
                .clk         (clk),
                .enable      (advance & phase[2*k+3]),
                .test_enable (scan_en),
                .gated_clk   (position_clk)
            );

            always @(posedge direction_clk) begin
                direction_base_q   <= base_now;
                direction_column_q <= column_late_q;
                direction_row_q    <= row_late_q;
            end

            always @(posedge position_clk) begin
                position_base_q   <= base_now[21:0];
                position_column_q <= column_late_q[21:0];
                position_row_q    <= row_late_q[21:0];
            end

            assign direction_base[25*k +: 25]   = direction_base_q;
            assign direction_column[25*k +: 25] = direction_column_q;
            assign direction_row[25*k +: 25]    = direction_row_q;
            assign position_base[22*k +: 22]    = position_base_q;
            assign position_column[22*k +: 22]  = position_column_q;
            assign position_row[22*k +: 22]     = position_row_q;
        end

        for (k = 0; k < 6; k = k + 1) begin : g_texture
            wire        texture_clk;
            reg  [19:0] texture_q;

            mvr_clock_gate u_texture_gate (
                .clk         (clk),
                .enable      (advance & phase[k+8]),
                .test_enable (scan_en),
                .gated_clk   (texture_clk)
            );

            always @(posedge texture_clk) begin
                texture_q <= base_now[24:5];
            end

            assign texture[20*k +: 20] = texture_q;
        end
    endgenerate

endmodule
