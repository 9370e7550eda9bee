// ----------------------------------------------------------------------
// mvr_normal_unit.v
// Ring positions, corner sums and corner normals
// ----------------------------------------------------------------------

module mvr_normal_unit (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         advance,
    input  wire [33:18] phase,

    // Position writes of components x, y, z
    input  wire [2:0]   direct_write,
    input  wire [11:0]  direct_slot,
    input  wire [47:0]  direct_value,
    input  wire [2:0]   average_write,
    input  wire [11:0]  average_slot,
    input  wire [47:0]  average_value,

    // Ring slots inside the base triangle, and the orientation
    input  wire [11:0]  slot_inside,
    input  wire         down,

    // Corner normals A, B, C, components x, y, z, 33 bits each
    output wire [296:0] normals
);

    // ------------------------------------------------------------------
    // Ring positions
    // ------------------------------------------------------------------

    // Component c of a hit is complete from phase 18 + 2c, and the next
    // hit writes it from the end of that phase, so the snapshot takes
    // it at that edge.
    wire [575:0] ring;

    genvar q;
    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : g_component
            wire [191:0] written;
            wire         ring_clk;
            reg  [191:0] ring_q;

            for (q = 0; q < 12; q = q + 1) begin : g_slot
                wire        by_direct  = direct_write[c] & (direct_slot[4*c +: 4] == q);
                wire        by_average = average_write[c] & (average_slot[4*c +: 4] == q);
                wire        slot_clk;
                reg  [15:0] position_q;

                mvr_clock_gate u_slot_gate (
                    .clk         (clk),
                    .enable      (by_direct | by_average),
                    .test_enable (scan_en),
                    .gated_clk   (slot_clk)
                );

                always @(posedge slot_clk) begin
                    position_q <= by_direct ? direct_value[16*c +: 16] : average_value[16*c +: 16];
                end

                assign written[16*q +: 16] = position_q;
            end

            mvr_clock_gate u_ring_gate (
                .clk         (clk),
                .enable      (advance & phase[18+2*c]),
                .test_enable (scan_en),
                .gated_clk   (ring_clk)
            );

            always @(posedge ring_clk) begin
                ring_q <= written;
            end

            assign ring[192*c +: 192] = ring_q;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Corner sums
    // ------------------------------------------------------------------

    // (p + q) - (r + s), or its negation, modulo 2^16
    function [15:0] sum4;
        input [15:0] p;
        input [15:0] q;
        input [15:0] r;
        input [15:0] s;
        input        flip;
        reg   [15:0] sign;
        begin
            sign = {16{flip}};
            sum4 = (p ^ sign) + (q ^ sign) + (r ^ ~sign) + (s ^ ~sign) + 16'd2;
        end
    endfunction

    // Phases 19 to 27 take A.x, B.x, A.y, C.x, A.z, B.y, B.z, C.y, C.z,
    // each as soon as its component is in the snapshot. The corner and
    // component are decoded a phase ahead, as are those of the cross
    // products below, to keep the phase marks off the wide selects.
    // Each holds {C, B, z, y}.
    wire [3:0] sum_next   = {phase[21] | phase[25] | phase[26],
                             phase[19] | phase[23] | phase[24],
                             phase[22] | phase[24] | phase[26],
                             phase[20] | phase[23] | phase[25]};
    wire [3:0] cross_next = {phase[29] | phase[30] | phase[31],
                             phase[26] | phase[27] | phase[28],
                             phase[25] | phase[28] | phase[31],
                             phase[24] | phase[27] | phase[30]};

    reg  [3:0] sum_select_q;
    reg  [3:0] cross_select_q;

    always @(posedge clk) begin
        if (advance) begin
            sum_select_q   <= sum_next;
            cross_select_q <= cross_next;
        end
    end

    wire sum_c = sum_select_q[3];
    wire sum_b = sum_select_q[2];
    wire sum_z = sum_select_q[1];
    wire sum_y = sum_select_q[0];
    wire sum_a = ~sum_b & ~sum_c;

    wire [191:0] component = sum_z ? ring[384 +: 192] :
                             sum_y ? ring[192 +: 192] : ring[0 +: 192];

    // Neighbours N0 to N5 of corners A, B and C by ring slot
    localparam [23:0] AROUND_A = {4'd1, 4'd0, 4'd3, 4'd7, 4'd8, 4'd5};
    localparam [23:0] AROUND_B = {4'd2, 4'd1, 4'd4, 4'd8, 4'd9, 4'd6};
    localparam [23:0] AROUND_C = {4'd5, 4'd4, 4'd7, 4'd10, 4'd11, 4'd9};

    wire [15:0] corner_value = sum_c ? component[16*8 +: 16] :
                               sum_b ? component[16*5 +: 16] : component[16*4 +: 16];

    wire [95:0] around;

    generate
        for (q = 0; q < 6; q = q + 1) begin : g_around
            wire [3:0]  slot_a = AROUND_A[4*q +: 4];
            wire [3:0]  slot_b = AROUND_B[4*q +: 4];
            wire [3:0]  slot_c = AROUND_C[4*q +: 4];
            wire [3:0]  slot   = sum_c ? slot_c : sum_b ? slot_b : slot_a;
            wire [15:0] value  = sum_c ? component[16*slot_c +: 16] :
                                 sum_b ? component[16*slot_b +: 16] : component[16*slot_a +: 16];

            // A neighbour outside the base triangle takes the corner's position
            assign around[16*q +: 16] = slot_inside[slot] ? value : corner_value;
        end
    endgenerate

    // E = (N0 - N3) + (N5 - N2), F = (N1 - N4) + (N2 - N5). The downward
    // ring is stored point-reflected, which turns N0 into N3, N1 into N4
    // and N2 into N5, so both sums change sign.
    wire [15:0] e_sum = sum4(around[0 +: 16], around[80 +: 16], around[48 +: 16], around[32 +: 16], down);
    wire [15:0] f_sum = sum4(around[16 +: 16], around[32 +: 16], around[64 +: 16], around[80 +: 16], down);

    wire [2:0] sum_corner    = {sum_c, sum_b, sum_a};
    wire [2:0] sum_component = {sum_z, sum_y, ~sum_y & ~sum_z};
    wire       sum_phase     = |phase[27:19];

    // ------------------------------------------------------------------
    // Cross products
    // ------------------------------------------------------------------

    // Phases 24 to 32 take A.x, A.y, A.z, B.x and so on; the normal is
    // written one phase later.
    wire cross_c = cross_select_q[3];
    wire cross_b = cross_select_q[2];
    wire cross_z = cross_select_q[1];
    wire cross_y = cross_select_q[0];

    wire [287:0] sums;
    wire [95:0]  pair = cross_c ? sums[192 +: 96] :
                        cross_b ? sums[96 +: 96] : sums[0 +: 96];

    // pair holds {E, F} of x, y, z; E.x in bits 31:16, F.x in 15:0
    wire [15:0] e_x = pair[16 +: 16];
    wire [15:0] f_x = pair[0 +: 16];
    wire [15:0] e_y = pair[48 +: 16];
    wire [15:0] f_y = pair[32 +: 16];
    wire [15:0] e_z = pair[80 +: 16];
    wire [15:0] f_z = pair[64 +: 16];

    // N.x = E.y F.z - E.z F.y, N.y = E.z F.x - E.x F.z, N.z = E.x F.y - E.y F.x
    wire [15:0] left1  = cross_z ? e_x : cross_y ? e_z : e_y;
    wire [15:0] right1 = cross_z ? f_y : cross_y ? f_x : f_z;
    wire [15:0] left2  = cross_z ? e_y : cross_y ? e_x : e_z;
    wire [15:0] right2 = cross_z ? f_x : cross_y ? f_z : f_y;

    wire [296:0] product_rows;

    mvr_booth_rows #(
        .MW     (16),
        .DW     (16),
        .SIGNED (1),
        .DIGITS (8),
        .RW     (33)
    ) u_first_rows (
        .multiplicand (left1),
        .multiplier   (right1),
        .negate       (1'b0),
        .rows         (product_rows[0 +: 297])
    );

    wire [296:0] negative_rows;

    mvr_booth_rows #(
        .MW     (16),
        .DW     (16),
        .SIGNED (1),
        .DIGITS (8),
        .RW     (33)
    ) u_second_rows (
        .multiplicand (left2),
        .multiplier   (right2),
        .negate       (1'b1),
        .rows         (negative_rows)
    );

    // Each product is reduced to two rows here, and the four rows are
    // added in the next phase.
    wire [32:0] first_sum;
    wire [32:0] first_carry;
    wire [32:0] second_sum;
    wire [32:0] second_carry;

    mvr_carry_save #(
        .ROWS  (9),
        .WIDTH (33)
    ) u_first_tree (
        .rows  (product_rows),
        .sum   (first_sum),
        .carry (first_carry)
    );

    mvr_carry_save #(
        .ROWS  (9),
        .WIDTH (33)
    ) u_second_tree (
        .rows  (negative_rows),
        .sum   (second_sum),
        .carry (second_carry)
    );

    wire        cross_phase = |phase[32:24];
    wire        cross_clk;
    reg  [32:0] first_sum_q;
    reg  [32:0] first_carry_q;
    reg  [32:0] second_sum_q;
    reg  [32:0] second_carry_q;

    mvr_clock_gate u_cross_gate (
        .clk         (clk),
        .enable      (advance & cross_phase),
        .test_enable (scan_en),
        .gated_clk   (cross_clk)
    );

    always @(posedge cross_clk) begin
        first_sum_q    <= first_sum;
        first_carry_q  <= first_carry;
        second_sum_q   <= second_sum;
        second_carry_q <= second_carry;
    end

    wire [32:0] normal_now = first_sum_q + first_carry_q + second_sum_q + second_carry_q;

    // ------------------------------------------------------------------
    // Sum and normal registers
    // ------------------------------------------------------------------

    genvar v;
    generate
        for (v = 0; v < 3; v = v + 1) begin : g_corner
            for (c = 0; c < 3; c = c + 1) begin : g_component
                wire        difference_clk;
                wire        normal_clk;
                reg  [31:0] difference_q;
                reg  [32:0] normal_q;

                mvr_clock_gate u_difference_gate (
                    .clk         (clk),
                    .enable      (advance & sum_phase & sum_corner[v] & sum_component[c]),
                    .test_enable (scan_en),
                    .gated_clk   (difference_clk)
                );

                always @(posedge difference_clk) begin
                    difference_q <= {e_sum, f_sum};
                end

                mvr_clock_gate u_normal_gate (
                    .clk         (clk),
                    .enable      (advance & phase[25+3*v+c]),
                    .test_enable (scan_en),
                    .gated_clk   (normal_clk)
                );

                always @(posedge normal_clk) begin
                    normal_q <= normal_now;
                end

                assign sums[96*v + 32*c +: 32]    = difference_q;
                assign normals[99*v + 33*c +: 33] = normal_q;
            end
        end
    endgenerate

endmodule
