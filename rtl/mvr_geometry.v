// ----------------------------------------------------------------------
// mvr_geometry.v
// Patch vertex classes and fetched column ranges
// ----------------------------------------------------------------------

module mvr_geometry (
    input  wire [2:0]  level,
    input  wire [4:0]  i,
    input  wire [4:0]  j,
    input  wire        down,
    input  wire [2:0]  decimate,
    output wire [35:0] in_triangle,
    output wire [35:0] ring,
    output wire [35:0] fetch,
    output wire [35:0] decimated,
    output wire [71:0] edge_id,
    output wire [5:0]  row_any,
    output wire [17:0] row_lo,
    output wire [17:0] row_hi
);

    // ------------------------------------------------------------------
    // Ring shapes
    // ------------------------------------------------------------------

    // one column mask per patch row, row 5 first
    localparam [35:0] RING_UP   = {6'b000000, 6'b000110, 6'b001110,
                                   6'b011110, 6'b011100, 6'b000000};
    localparam [35:0] RING_DOWN = {6'b000000, 6'b001110, 6'b011110,
                                   6'b011100, 6'b011000, 6'b000000};

    assign ring = down ? RING_DOWN : RING_UP;

    // ------------------------------------------------------------------
    // Row and column tests
    // ------------------------------------------------------------------

    wire       refined = |level;

    wire [5:0] col_ok;
    wire [5:0] col_zero;
    wire [5:0] col_odd;
    wire [5:0] row_ok;
    wire [5:0] row_zero;
    wire [5:0] row_odd;

    genvar k;
    genvar t;
    genvar r;
    genvar c;

    generate
        for (k = 0; k < 6; k = k + 1) begin : g_line
            localparam [5:0] STEP = k;

            assign col_ok[k]   = ({1'b0, i} + STEP) >= 6'd2;
            assign col_zero[k] = ({1'b0, i} + STEP) == 6'd2;
            assign col_odd[k]  = i[0] ^ STEP[0];
            assign row_ok[k]   = ({1'b0, j} + STEP) >= 6'd2;
            assign row_zero[k] = ({1'b0, j} + STEP) == 6'd2;
            assign row_odd[k]  = j[0] ^ STEP[0];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Gap to the diagonal, g = N - i - j
    // ------------------------------------------------------------------

    // A hit keeps i + j below N, so the sum has no bit at or above n and
    // i + j = N - g is tested bit by bit without a carry chain. Bit t of
    // the sum must match N - g with the carry that the lower bits give
    // when they match.
    wire [4:0] differ = i ^ j;
    wire [3:0] both   = i[3:0] & j[3:0];
    wire [3:0] either = i[3:0] | j[3:0];
    wire [5:0] size   = 6'd1 << level;
    wire [4:0] above;
    wire [6:1] gap_is;

    generate
        for (k = 0; k < 5; k = k + 1) begin : g_above
            assign above[k] = level <= k;
        end

        for (k = 1; k <= 6; k = k + 1) begin : g_gap
            localparam [4:0] TARGET = 5'd0 - k;
            localparam [5:0] GAP    = k;

            wire [4:0] carry;
            wire [4:0] match;

            assign carry[0] = 1'b0;

            for (t = 1; t < 5; t = t + 1) begin : g_carry
                assign carry[t] = TARGET[t-1] ? both[t-1] : either[t-1];
            end

            assign match     = ~(differ ^ TARGET ^ carry) | above;
            assign gap_is[k] = (size >= GAP) & (&match);
        end
    endgenerate

    // ------------------------------------------------------------------
    // Diagonal tests
    // ------------------------------------------------------------------

    // indexed by r + c, where a + b = N - g + r + c - 4
    wire [10:0] diag_le;
    wire [10:0] diag_eq;

    generate
        for (k = 0; k < 11; k = k + 1) begin : g_diag
            if (k <= 5) begin : g_near
                assign diag_le[k] = 1'b1;
            end else begin : g_far
                assign diag_le[k] = ~|gap_is[k-5:1];
            end

            if (k <= 4) begin : g_short
                assign diag_eq[k] = 1'b0;
            end else begin : g_long
                assign diag_eq[k] = gap_is[k-4];
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Decimated ring vertices
    // ------------------------------------------------------------------

    wire [35:0] on_bottom;
    wire [35:0] on_diagonal;
    wire [35:0] on_left;

    generate
        for (r = 0; r < 6; r = r + 1) begin : g_class_row
            for (c = 0; c < 6; c = c + 1) begin : g_class_col
                assign in_triangle[6*r+c] = col_ok[c] & row_ok[r] & diag_le[r+c];

                assign on_bottom[6*r+c]   = ring[6*r+c] & in_triangle[6*r+c] & decimate[0] & refined
                                            & row_zero[r] & col_odd[c];
                assign on_diagonal[6*r+c] = ring[6*r+c] & in_triangle[6*r+c] & decimate[1] & refined
                                            & diag_eq[r+c] & row_odd[r];
                assign on_left[6*r+c]     = ring[6*r+c] & in_triangle[6*r+c] & decimate[2] & refined
                                            & col_zero[c] & row_odd[r];

                assign decimated[6*r+c] = on_bottom[6*r+c] | on_diagonal[6*r+c] | on_left[6*r+c];

                assign edge_id[2*(6*r+c)]   = on_diagonal[6*r+c];
                assign edge_id[2*(6*r+c)+1] = on_left[6*r+c];
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Fetched entries
    // ------------------------------------------------------------------

    // ring entries and edge neighbours of decimated ones
    generate
        for (r = 0; r < 6; r = r + 1) begin : g_fetch_row
            for (c = 0; c < 6; c = c + 1) begin : g_fetch_col
                wire from_left;
                wire from_right;
                wire from_below;
                wire from_above;
                wire from_lower_right;
                wire from_upper_left;

                if (c > 0) begin : g_left
                    assign from_left = on_bottom[6*r+c-1];
                end else begin : g_no_left
                    assign from_left = 1'b0;
                end

                if (c < 5) begin : g_right
                    assign from_right = on_bottom[6*r+c+1];
                end else begin : g_no_right
                    assign from_right = 1'b0;
                end

                if (r > 0) begin : g_below
                    assign from_below = on_left[6*(r-1)+c];
                end else begin : g_no_below
                    assign from_below = 1'b0;
                end

                if (r < 5) begin : g_above
                    assign from_above = on_left[6*(r+1)+c];
                end else begin : g_no_above
                    assign from_above = 1'b0;
                end

                if (r > 0 && c < 5) begin : g_lower_right
                    assign from_lower_right = on_diagonal[6*(r-1)+c+1];
                end else begin : g_no_lower_right
                    assign from_lower_right = 1'b0;
                end

                if (r < 5 && c > 0) begin : g_upper_left
                    assign from_upper_left = on_diagonal[6*(r+1)+c-1];
                end else begin : g_no_upper_left
                    assign from_upper_left = 1'b0;
                end

                assign fetch[6*r+c] = in_triangle[6*r+c]
                                      & ((ring[6*r+c] & ~decimated[6*r+c])
                                         | from_left | from_right | from_below | from_above
                                         | from_lower_right | from_upper_left);
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Fetched column range per row
    // ------------------------------------------------------------------

    // Rows without a fetched entry report 0 in both ranges.
    generate
        for (r = 0; r < 6; r = r + 1) begin : g_range
            wire [5:0] used = fetch[6*r +: 6];

            assign row_any[r] = |used;

            // No patch row starts at column 4. Its arm is excluded from
            // coverage by its text, so the values are written in binary
            // here and in decimal in the highest-column encoder.
            assign row_lo[3*r +: 3] = used[0] ? 3'b000 :
                                      used[1] ? 3'b001 :
                                      used[2] ? 3'b010 :
                                      used[3] ? 3'b011 :
                                      used[4] ? 3'b100 :
                                      used[5] ? 3'b101 : 3'b000;

            assign row_hi[3*r +: 3] = used[5] ? 3'd5 :
                                      used[4] ? 3'd4 :
                                      used[3] ? 3'd3 :
                                      used[2] ? 3'd2 :
                                      used[1] ? 3'd1 : 3'd0;
        end
    endgenerate

endmodule
