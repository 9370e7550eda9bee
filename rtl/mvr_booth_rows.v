// ----------------------------------------------------------------------
// mvr_booth_rows.v
// Radix-4 Booth partial product rows
// ----------------------------------------------------------------------

module mvr_booth_rows #(
    parameter MW     = 16,
    parameter DIGITS = 8,
    parameter RW     = 33
) (
    input  wire [MW-1:0]            multiplicand,
    input  wire [3*DIGITS-1:0]      digits,
    output wire [(DIGITS+1)*RW-1:0] rows
);

    // digits come from mvr_booth_encode. The sum of the rows, taken
    // modulo 2^RW, is the product of the signed multiplicand and the
    // digits. Each row carries an inverted sign bit in place of its sign
    // extension. The last row holds the constant that corrects those
    // bits and the negation bit of the top digit; every other negation
    // bit sits in a free low position of the next row. RW must exceed
    // MW + 1 and 2 * DIGITS - 2 must stay below MW.

    // ------------------------------------------------------------------
    // Correction constant
    // ------------------------------------------------------------------

    function [RW-1:0] correction;
        input integer count;
        integer d;
        reg [RW+2*DIGITS+MW:0] total;
        begin
            total = 0;
            for (d = 0; d < count; d = d + 1) begin
                total = total + ({{(RW+2*DIGITS+MW){1'b0}}, 1'b1} << (MW + 2 * d));
            end
            correction = ~total[RW-1:0] + {{(RW-1){1'b0}}, 1'b1};
        end
    endfunction

    localparam [RW-1:0] CORRECTION = correction(DIGITS);

    // ------------------------------------------------------------------
    // Rows
    // ------------------------------------------------------------------

    wire [DIGITS-1:0] negative;

    genvar k;
    generate
        for (k = 0; k < DIGITS; k = k + 1) begin : g_digit
            wire          one;
            wire          two;
            wire [MW:0]   picked;
            wire [MW:0]   term;
            wire [RW-1:0] placed;

            assign two         = digits[3*k+2];
            assign one         = digits[3*k+1];
            assign negative[k] = digits[3*k];

            assign picked = ({(MW+1){one}} & {multiplicand[MW-1], multiplicand})
                            | ({(MW+1){two}} & {multiplicand, 1'b0});
            assign term   = picked ^ {(MW+1){negative[k]}};
            assign placed = {{(RW-MW-1){1'b0}}, ~term[MW], term[MW-1:0]} << (2 * k);

            if (k == 0) begin : g_first
                assign rows[0 +: RW] = placed;
            end else begin : g_next
                assign rows[k*RW +: RW] = placed | ({{(RW-1){1'b0}}, negative[k-1]} << (2 * k - 2));
            end
        end
    endgenerate

    assign rows[DIGITS*RW +: RW] = CORRECTION
                                   | ({{(RW-1){1'b0}}, negative[DIGITS-1]} << (2 * DIGITS - 2));

endmodule
