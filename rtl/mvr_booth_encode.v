// ----------------------------------------------------------------------
// mvr_booth_encode.v
// Radix-4 Booth digits of a multiplier
// ----------------------------------------------------------------------

module mvr_booth_encode #(
    parameter DW     = 16,
    parameter SIGNED = 1,
    parameter DIGITS = 8
) (
    input  wire [DW-1:0]       multiplier,
    input  wire                negate,
    output wire [3*DIGITS-1:0] digits
);

    // Digit k is {two, one, negative} and stands for -2 to 2 times
    // 4^k. negate turns the sign of every nonzero digit.

    localparam EW = 2 * DIGITS + 1;

    wire [EW-1:0] bits;

    assign bits[0] = 1'b0;

    genvar k;
    generate
        for (k = 1; k < EW; k = k + 1) begin : g_bit
            if (k <= DW) begin : g_own
                assign bits[k] = multiplier[k-1];
            end else if (SIGNED) begin : g_sign
                assign bits[k] = multiplier[DW-1];
            end else begin : g_zero
                assign bits[k] = 1'b0;
            end
        end

        for (k = 0; k < DIGITS; k = k + 1) begin : g_digit
            wire [2:0] group;
            wire       one;
            wire       two;
            wire       sign;

            assign group = bits[2*k +: 3];
            assign one   = group[1] ^ group[0];
            assign two   = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
            assign sign  = group[2] & ~(group[1] & group[0]);

            assign digits[3*k +: 3] = {two, one, (sign ^ negate) & (one | two)};
        end
    endgenerate

endmodule
