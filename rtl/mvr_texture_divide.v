// ----------------------------------------------------------------------
// mvr_texture_divide.v
// Texture sum divided by 65535, in two stages
// ----------------------------------------------------------------------

module mvr_texture_divide (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        first,
    input  wire        second,
    input  wire [50:0] sum,
    output reg         negative,
    output reg  [20:0] quotient,
    output reg  [15:0] remainder
);

    // |sum| < 2^37, since w lies in -65535 to 65535 and u + v + |w| stays
    // below 3 * 65536. With S = 65536 a + b, S = 65535 a + (a + b), and
    // a + b = 65536 a2 + b2 leaves a2 + b2 below 2 * 65535, so that
    // quotient = a + a2 + (a2 + b2 >= 65535).

    // ------------------------------------------------------------------
    // Magnitude and first fold
    // ------------------------------------------------------------------

    wire        sign      = sum[50];
    wire [36:0] magnitude = sign ? ~sum[36:0] + 37'd1 : sum[36:0];
    wire [21:0] fold      = {1'b0, magnitude[36:16]} + {6'd0, magnitude[15:0]};

    wire        first_clk;
    reg         sign_q;
    reg  [20:0] high_q;
    reg  [21:0] fold_q;

    mvr_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (first),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    always @(posedge first_clk) begin
        sign_q <= sign;
        high_q <= magnitude[36:16];
        fold_q <= fold;
    end

    // ------------------------------------------------------------------
    // Second fold and quotient
    // ------------------------------------------------------------------

    wire [16:0] wrap_sum = {11'd0, fold_q[21:16]} + {1'b0, fold_q[15:0]};
    wire        wrap     = wrap_sum[16] | &wrap_sum[15:0];

    wire second_clk;

    mvr_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (second),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always @(posedge second_clk) begin
        negative  <= sign_q;
        quotient  <= high_q + {15'd0, fold_q[21:16]} + {20'd0, wrap};
        remainder <= wrap_sum[15:0] + {15'd0, wrap};
    end

    wire unused_sum = ^sum[49:37];

endmodule
