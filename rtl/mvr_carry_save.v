// ----------------------------------------------------------------------
// mvr_carry_save.v
// Carry-save reduction of rows to two
// ----------------------------------------------------------------------

module mvr_carry_save #(
    parameter ROWS  = 3,
    parameter WIDTH = 8
) (
    input  wire [ROWS*WIDTH-1:0] rows,
    output wire [WIDTH-1:0]      sum,
    output wire [WIDTH-1:0]      carry
);

    // Each level compresses groups of three rows into two and passes the
    // leftover rows on, then the next level is a smaller copy of this
    // module. sum + carry equals the sum of the rows modulo 2^WIDTH.

    localparam GROUPS = ROWS / 3;
    localparam REST   = ROWS - 3 * GROUPS;
    localparam NEXT   = 2 * GROUPS + REST;

    genvar k;
    generate
        if (ROWS == 1) begin : g_one
            assign sum   = rows;
            assign carry = {WIDTH{1'b0}};
        end else if (ROWS == 2) begin : g_two
            assign sum   = rows[0 +: WIDTH];
            assign carry = rows[WIDTH +: WIDTH];
        end else begin : g_level
            wire [NEXT*WIDTH-1:0] reduced;

            for (k = 0; k < GROUPS; k = k + 1) begin : g_group
                wire [WIDTH-1:0] a;
                wire [WIDTH-1:0] b;
                wire [WIDTH-1:0] c;
                wire [WIDTH-2:0] majority;

                assign a        = rows[(3*k)*WIDTH +: WIDTH];
                assign b        = rows[(3*k+1)*WIDTH +: WIDTH];
                assign c        = rows[(3*k+2)*WIDTH +: WIDTH];
                assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                                  | (a[WIDTH-2:0] & c[WIDTH-2:0])
                                  | (b[WIDTH-2:0] & c[WIDTH-2:0]);

                assign reduced[(2*k)*WIDTH +: WIDTH]   = a ^ b ^ c;
                assign reduced[(2*k+1)*WIDTH +: WIDTH] = {majority, 1'b0};
            end

            if (REST > 0) begin : g_rest
                assign reduced[(2*GROUPS)*WIDTH +: REST*WIDTH] = rows[(3*GROUPS)*WIDTH +: REST*WIDTH];
            end

            mvr_carry_save #(
                .ROWS  (NEXT),
                .WIDTH (WIDTH)
            ) u_next (
                .rows  (reduced),
                .sum   (sum),
                .carry (carry)
            );
        end
    endgenerate

endmodule
