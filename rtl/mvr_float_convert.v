// ----------------------------------------------------------------------
// mvr_float_convert.v
// Fixed-point value to binary32, round to nearest even
// ----------------------------------------------------------------------

module mvr_float_convert (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        take,
    input  wire        shift,

    // A normal component is sum * 2^-40. A texture coordinate is
    // (quotient + remainder / 65535) * 2^-12 with the sign apart.
    input  wire        texture,
    input  wire [50:0] sum,
    input  wire        negative,
    input  wire [20:0] quotient,
    input  wire [15:0] remainder,

    output wire [31:0] value
);

    // |sum| stays below 2^50, and every nonzero value lands in the
    // normal binary32 range. remainder / 65535 is the repeated 16-bit
    // pattern 0.rrrr..., so three copies of it hold every bit that
    // rounding reads, and a nonzero remainder leaves an inexact tail.

    // ------------------------------------------------------------------
    // Normal component: magnitude and leading zeros
    // ------------------------------------------------------------------

    wire        sign      = sum[50];
    wire [50:0] magnitude = sign ? ~sum + 51'd1 : sum;

    reg  [5:0]  zeros;
    integer     n;

    always @* begin
        zeros = 6'd50;
        for (n = 0; n < 50; n = n + 1) begin
            if (magnitude[n]) begin
                zeros = 6'd49 - n[5:0];
            end
        end
    end

    // ------------------------------------------------------------------
    // Texture coordinate: quotient and repeated remainder
    // ------------------------------------------------------------------

    wire        quotient_zero = ~|quotient;
    wire [52:0] texture_bits  = quotient_zero ? {remainder, remainder, remainder, 5'd0}
                                              : {quotient, remainder, remainder};

    reg  [4:0]  texture_zeros;

    always @* begin
        texture_zeros = 5'd16;
        if (quotient_zero) begin
            for (n = 0; n < 16; n = n + 1) begin
                if (remainder[n]) begin
                    texture_zeros = 5'd15 - n[4:0];
                end
            end
        end else begin
            for (n = 0; n < 21; n = n + 1) begin
                if (quotient[n]) begin
                    texture_zeros = 5'd20 - n[4:0];
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Take
    // ------------------------------------------------------------------

    wire        take_clk;
    reg  [52:0] bits_q;
    reg  [5:0]  zeros_q;
    reg         sign_q;
    reg         texture_q;
    reg         fraction_q;
    reg         inexact_q;

    mvr_clock_gate u_take_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (take_clk)
    );

    always @(posedge take_clk) begin
        bits_q     <= texture ? texture_bits : {magnitude[49:0], 3'd0};
        zeros_q    <= texture ? {1'b0, texture_zeros} : zeros;
        sign_q     <= texture ? negative : sign;
        texture_q  <= texture;
        fraction_q <= quotient_zero;
        inexact_q  <= texture & |remainder;
    end

    // ------------------------------------------------------------------
    // Normalize
    // ------------------------------------------------------------------

    // Before the shift, bit 52 is worth 2^9 for a normal component, 2^8
    // for a texture coordinate and 2^-13 for one with a zero quotient.
    wire [52:0] aligned  = bits_q << zeros_q;
    wire [7:0]  base     = ~texture_q ? 8'd136 : fraction_q ? 8'd114 : 8'd135;
    wire [7:0]  exponent = base - {2'b00, zeros_q};

    wire        shift_clk;
    reg  [22:0] mantissa_q;
    reg         guard_q;
    reg         sticky_q;
    reg  [7:0]  exponent_q;
    reg         zero_q;
    reg         negative_q;

    mvr_clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (shift),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    always @(posedge shift_clk) begin
        mantissa_q <= aligned[51:29];
        guard_q    <= aligned[28];
        sticky_q   <= |aligned[27:0] | inexact_q;
        exponent_q <= exponent;
        zero_q     <= ~aligned[52];
        negative_q <= sign_q;
    end

    // ------------------------------------------------------------------
    // Round and pack
    // ------------------------------------------------------------------

    // A mantissa carry out of the rounding steps the exponent on
    wire        round_up = guard_q & (sticky_q | mantissa_q[0]);
    wire [30:0] rounded  = {exponent_q, mantissa_q} + {30'd0, round_up};

    assign value = zero_q ? 32'd0 : {negative_q, rounded};

endmodule
