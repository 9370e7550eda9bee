// ----------------------------------------------------------------------
// mvr_float_convert.v
// Fixed-point sum to binary32, round to nearest even
// ----------------------------------------------------------------------

module mvr_float_convert (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        take,
    input  wire        shift,
    input  wire        normal,
    input  wire [50:0] sum,
    output wire [31:0] value
);

    // The value is sum * 2^-40 for a normal component and sum * 2^-28
    // for a texture coordinate. |sum| stays below 2^50, and every
    // nonzero value lands in the normal binary32 range.

    // ------------------------------------------------------------------
    // Magnitude and leading zeros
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

    wire        take_clk;
    reg  [49:0] magnitude_q;
    reg  [5:0]  zeros_q;
    reg         sign_q;

    mvr_clock_gate u_take_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (take_clk)
    );

    always @(posedge take_clk) begin
        magnitude_q <= magnitude[49:0];
        zeros_q     <= zeros;
        sign_q      <= sign;
    end

    // ------------------------------------------------------------------
    // Normalize
    // ------------------------------------------------------------------

    wire [49:0] aligned  = magnitude_q << zeros_q;
    wire [7:0]  exponent = (normal ? 8'd136 : 8'd148) - {2'b00, zeros_q};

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
        mantissa_q <= aligned[48:26];
        guard_q    <= aligned[25];
        sticky_q   <= |aligned[24:0];
        exponent_q <= exponent;
        zero_q     <= ~aligned[49];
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
