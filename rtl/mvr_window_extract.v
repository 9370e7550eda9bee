// ----------------------------------------------------------------------
// mvr_window_extract.v
// Six-entry window of one row line
// ----------------------------------------------------------------------

module mvr_window_extract (
    input  wire [98:0] line,
    input  wire [5:0]  base,
    input  wire [5:0]  take,
    output wire [65:0] window
);

    // ------------------------------------------------------------------
    // Entry shifter
    // ------------------------------------------------------------------

    // base is the signed line position of entry 0. Zero entries below
    // position 0 and above position 8 fill the window outside the line,
    // and only bases -5 to 8 reach the line at all.
    wire [5:0]   shift    = base + 6'd5;
    wire         in_range = shift <= 6'd13;
    wire [230:0] source   = {77'd0, line, 55'd0};

    wire [142:0] by_eight = shift[3] ? source[230:88]   : source[142:0];
    wire [98:0]  by_four  = shift[2] ? by_eight[142:44] : by_eight[98:0];
    wire [76:0]  by_two   = shift[1] ? by_four[98:22]   : by_four[76:0];
    wire [65:0]  by_one   = shift[0] ? by_two[76:11]    : by_two[65:0];

    // ------------------------------------------------------------------
    // Entry mask
    // ------------------------------------------------------------------

    genvar c;
    generate
        for (c = 0; c < 6; c = c + 1) begin : g_entry
            assign window[11*c +: 11] = by_one[11*c +: 11] & {11{take[c] & in_range}};
        end
    endgenerate

endmodule
