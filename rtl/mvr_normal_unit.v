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
        for (c = 0; c < 3; c = c + 1) begin : g_position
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

    // (plus1 + plus2) - (minus1 + minus2), or its negation, modulo 2^16
    function [15:0] sum4;
        input [15:0] plus1;
        input [15:0] plus2;
        input [15:0] minus1;
        input [15:0] minus2;
        input        flip;
        reg   [15:0] sign;
        begin
            sign = {16{flip}};
            sum4 = (plus1 ^ sign) + (plus2 ^ sign) + (minus1 ^ ~sign) + (minus2 ^ ~sign) + 16'd2;
        end
    endfunction

    // Phases 19 to 27 take A.x, B.x, A.y, C.x, A.z, B.y, B.z, C.y, C.z,
    // each as soon as its component is in the snapshot. Every operand has
    // its own one-hot select, bit 3 * corner + component, decoded a phase
    // ahead so that a select bit drives 16 bits and no phase mark reaches
    // the wide selects. The same holds for the cross products below.
    wire [8:0] sum_next = {phase[26], phase[25], phase[21],
                           phase[24], phase[23], phase[19],
                           phase[22], phase[20], phase[18]};
    wire [8:0] sum_now  = {phase[27], phase[26], phase[22],
                           phase[25], phase[24], phase[20],
                           phase[23], phase[21], phase[19]};

    // Ring slots of each corner, then of its neighbours N0 to N5
    localparam [83:0] AROUND = {4'd5, 4'd4, 4'd7, 4'd10, 4'd11, 4'd9, 4'd8,
                                4'd2, 4'd1, 4'd4, 4'd8,  4'd9,  4'd6, 4'd5,
                                4'd1, 4'd0, 4'd3, 4'd7,  4'd8,  4'd5, 4'd4};

    wire [111:0] operand;
    wire [5:0]   outside;
    wire         sum_select_clk;

    mvr_clock_gate u_sum_select_gate (
        .clk         (clk),
        .enable      (advance & (|phase[27:18])),
        .test_enable (scan_en),
        .gated_clk   (sum_select_clk)
    );

    generate
        for (q = 0; q < 7; q = q + 1) begin : g_operand
            reg  [8:0]  select_q;
            reg  [15:0] value;
            integer     n;

            always @(posedge sum_select_clk) begin
                select_q <= sum_next;
            end

            always @* begin
                value = 16'd0;
                for (n = 0; n < 9; n = n + 1) begin
                    value = value | ({16{select_q[n]}}
                                     & ring[192*(n%3) + 16*AROUND[28*(n/3) + 4*q +: 4] +: 16]);
                end
            end

            assign operand[16*q +: 16] = value;
        end

        // A neighbour outside the base triangle takes the corner's position
        for (q = 1; q < 7; q = q + 1) begin : g_outside
            reg outside_q;

            always @(posedge sum_select_clk) begin
                outside_q <= (|sum_next[2:0] & ~slot_inside[AROUND[4*q +: 4]])
                             | (|sum_next[5:3] & ~slot_inside[AROUND[28 + 4*q +: 4]])
                             | (|sum_next[8:6] & ~slot_inside[AROUND[56 + 4*q +: 4]]);
            end

            assign outside[q-1] = outside_q;
        end
    endgenerate

    wire [95:0] around;

    generate
        for (q = 0; q < 6; q = q + 1) begin : g_around
            assign around[16*q +: 16] = outside[q] ? operand[0 +: 16] : operand[16*(q+1) +: 16];
        end
    endgenerate

    // E = (N0 - N3) + (N5 - N2), F = (N1 - N4) + (N2 - N5). The downward
    // ring is stored point-reflected, which turns N0 into N3, N1 into N4
    // and N2 into N5, so both sums change sign.
    wire [15:0] e_sum = sum4(around[0 +: 16], around[80 +: 16], around[48 +: 16], around[32 +: 16], down);
    wire [15:0] f_sum = sum4(around[16 +: 16], around[32 +: 16], around[64 +: 16], around[80 +: 16], down);

    // ------------------------------------------------------------------
    // Cross products
    // ------------------------------------------------------------------

    // Phases 24 to 32 take A.x, A.y, A.z, B.x and so on; the normal is
    // written one phase later.
    // N.x = E.y F.z - E.z F.y, N.y = E.z F.x - E.x F.z, N.z = E.x F.y - E.y F.x
    wire [287:0] sums;

    wire [2:0] next_x = {phase[29], phase[26], phase[23]};
    wire [2:0] next_y = {phase[30], phase[27], phase[24]};
    wire [2:0] next_z = {phase[31], phase[28], phase[25]};

    // Select of the sum of each corner's component x, y, z
    function [8:0] pick_sum;
        input [2:0] x_from;
        input [2:0] y_from;
        input [2:0] z_from;
        integer     v;
        begin
            for (v = 0; v < 3; v = v + 1) begin
                pick_sum[3*v]   = x_from[v];
                pick_sum[3*v+1] = y_from[v];
                pick_sum[3*v+2] = z_from[v];
            end
        end
    endfunction

    function [15:0] select_sum;
        input [8:0]   select;
        input [287:0] all;
        input         high;
        integer       n;
        begin
            select_sum = 16'd0;
            for (n = 0; n < 9; n = n + 1) begin
                select_sum = select_sum | ({16{select[n]}} & all[32*n + 16*high +: 16]);
            end
        end
    endfunction

    wire      cross_select_clk;
    reg [8:0] left1_select_q;
    reg [8:0] right1_select_q;
    reg [8:0] left2_select_q;
    reg [8:0] right2_select_q;

    mvr_clock_gate u_cross_select_gate (
        .clk         (clk),
        .enable      (advance & (|phase[32:23])),
        .test_enable (scan_en),
        .gated_clk   (cross_select_clk)
    );

    always @(posedge cross_select_clk) begin
        left1_select_q  <= pick_sum(next_z, next_x, next_y);
        right1_select_q <= pick_sum(next_y, next_z, next_x);
        left2_select_q  <= pick_sum(next_y, next_z, next_x);
        right2_select_q <= pick_sum(next_z, next_x, next_y);
    end

    wire [15:0] left1  = select_sum(left1_select_q, sums, 1'b1);
    wire [15:0] right1 = select_sum(right1_select_q, sums, 1'b0);
    wire [15:0] left2  = select_sum(left2_select_q, sums, 1'b1);
    wire [15:0] right2 = select_sum(right2_select_q, sums, 1'b0);

    wire [23:0]  first_digits;
    wire [23:0]  second_digits;
    wire [296:0] product_rows;
    wire [296:0] negative_rows;

    mvr_booth_encode #(
        .DW     (16),
        .SIGNED (1),
        .DIGITS (8)
    ) u_first_digits (
        .multiplier (right1),
        .negate     (1'b0),
        .digits     (first_digits)
    );

    mvr_booth_encode #(
        .DW     (16),
        .SIGNED (1),
        .DIGITS (8)
    ) u_second_digits (
        .multiplier (right2),
        .negate     (1'b1),
        .digits     (second_digits)
    );

    mvr_booth_rows #(
        .MW     (16),
        .DIGITS (8),
        .RW     (33)
    ) u_first_rows (
        .multiplicand (left1),
        .digits       (first_digits),
        .rows         (product_rows)
    );

    mvr_booth_rows #(
        .MW     (16),
        .DIGITS (8),
        .RW     (33)
    ) u_second_rows (
        .multiplicand (left2),
        .digits       (second_digits),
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
                    .enable      (advance & sum_now[3*v+c]),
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
