// ----------------------------------------------------------------------
// mvr_entry_select.v
// Lane patch geometry and evaluation order
// ----------------------------------------------------------------------

module mvr_entry_select (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         advance,
    input  wire [12:0]  phase,

    // Hit in the lane input registers
    input  wire [2:0]   level,
    input  wire [4:0]   i,
    input  wire [4:0]   j,
    input  wire         down,
    input  wire [2:0]   decimate,
    input  wire [252:0] patch,

    // Hit geometry while the hit is in the input registers
    output wire [1:0]   shift_ref,
    output wire [11:0]  slot_inside,

    // Entry chain, stages 1 to 7 whole and 8 to 9 write fields only
    output wire [37:0]  stage2,
    output wire [37:0]  stage3,
    output wire [37:0]  stage4,
    output wire [37:0]  stage5,
    output wire [37:0]  stage6,
    output wire [37:0]  stage7,
    output wire [19:0]  stage8,
    output wire [19:0]  stage9
);

    // Entry word, one per evaluated vertex:
    //   0      valid
    //   12:1   displacement scale t
    //   15:13  column offset from the reference, Booth digit {two, one, negative}
    //   18:16  row offset from the reference, same form
    //   19     direct write
    //   23:20  slot of the direct write
    //   24     completes a decimated vertex on edge b = 0 or a = 0
    //   28:25  slot of that vertex
    //   29     that vertex lies on edge a = 0
    //   30     completes a decimated vertex on edge a + b = N
    //   34:31  slot of that vertex
    //   37:35  vertex lies on edge a = 0, a + b = N, b = 0
    // The write fields of stages 8 and 9 are bit 0 and bits 37:19.

    // ------------------------------------------------------------------
    // Patch positions
    // ------------------------------------------------------------------

    localparam [35:0] FETCHABLE = 36'h1_CE7B_FFA4;
    localparam [35:0] COLUMN_5  = 36'h0_0002_0820;
    localparam [35:0] ROW_5     = 36'h1_C000_0000;

    // Patch index of each ring slot, upward and downward
    localparam [71:0] SLOT_UP   = {6'd26, 6'd25, 6'd21, 6'd20, 6'd19, 6'd16,
                                   6'd15, 6'd14, 6'd13, 6'd10, 6'd9,  6'd8};
    localparam [71:0] SLOT_DOWN = {6'd9,  6'd10, 6'd14, 6'd15, 6'd16, 6'd19,
                                   6'd20, 6'd21, 6'd22, 6'd25, 6'd26, 6'd27};

    // ------------------------------------------------------------------
    // Geometry
    // ------------------------------------------------------------------

    wire [35:0] in_triangle;
    wire [35:0] ring;
    wire [35:0] fetch;
    wire [35:0] decimated;
    wire [71:0] edge_id;
    wire [5:0]  row_any;
    wire [17:0] row_lo;
    wire [17:0] row_hi;

    mvr_geometry u_geometry (
        .level       (level),
        .i           (i),
        .j           (j),
        .down        (down),
        .decimate    (decimate),
        .in_triangle (in_triangle),
        .ring        (ring),
        .fetch       (fetch),
        .decimated   (decimated),
        .edge_id     (edge_id),
        .row_any     (row_any),
        .row_lo      (row_lo),
        .row_hi      (row_hi)
    );

    wire [35:0] edge_low;
    wire [35:0] edge_high;
    wire [35:0] bottom;
    wire [35:0] diagonal;
    wire [35:0] left;

    genvar k;
    generate
        for (k = 0; k < 36; k = k + 1) begin : g_edge
            assign edge_low[k]  = edge_id[2*k];
            assign edge_high[k] = edge_id[2*k+1];
        end

        for (k = 0; k < 12; k = k + 1) begin : g_inside
            assign slot_inside[k] = down ? in_triangle[SLOT_DOWN[6*k +: 6]]
                                         : in_triangle[SLOT_UP[6*k +: 6]];
        end
    endgenerate

    assign bottom    = decimated & ~edge_high & ~edge_low;
    assign diagonal  = decimated & edge_low;
    assign left      = decimated & edge_high;
    assign shift_ref = {|(fetch & ROW_5), |(fetch & COLUMN_5)};

    wire unused_geometry = ^{ring, row_any, row_lo, row_hi};

    // ------------------------------------------------------------------
    // Order of evaluation
    // ------------------------------------------------------------------

    // Fetched entries go out lowest patch index first, one per cycle in
    // phases 1 to 11. A twelfth entry is taken from the top of the mask
    // in phase 11 and held for phase 12, when the input registers already
    // belong to the next hit. Only patch entries 26, 27, 31 and 32 can
    // come twelfth.
    localparam [35:0] TWELFTH = 36'h1_8C00_0000;

    wire        pick_phase = |phase[11:1];
    wire        select_clk;
    reg  [35:0] remaining_q;

    wire [35:0] first_pick = remaining_q & (~remaining_q + 36'd1);
    wire [35:0] left_over  = remaining_q & ~first_pick;
    reg  [35:0] last_pick;

    integer n;

    always @* begin
        last_pick = 36'd0;
        for (n = 0; n < 36; n = n + 1) begin
            if (left_over[n] & TWELFTH[n]) begin
                last_pick = 36'd1 << n;
            end
        end
    end

    mvr_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (advance & (phase[0] | pick_phase)),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always @(posedge select_clk) begin
        remaining_q <= phase[0] ? (fetch & FETCHABLE) : left_over;
    end

    // ------------------------------------------------------------------
    // Entry words
    // ------------------------------------------------------------------

    wire [37:0] first_entry;
    wire [37:0] last_entry;

    mvr_entry_word u_first_word (
        .pick        (first_pick),
        .level       (level),
        .i           (i),
        .j           (j),
        .down        (down),
        .shift_ref   (shift_ref),
        .bottom      (bottom),
        .diagonal    (diagonal),
        .left        (left),
        .patch       (patch),
        .entry       (first_entry)
    );

    mvr_entry_word u_last_word (
        .pick        (last_pick),
        .level       (level),
        .i           (i),
        .j           (j),
        .down        (down),
        .shift_ref   (shift_ref),
        .bottom      (bottom),
        .diagonal    (diagonal),
        .left        (left),
        .patch       (patch),
        .entry       (last_entry)
    );

    wire        held_clk;
    reg  [37:0] held_q;

    mvr_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (advance & phase[11]),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_q <= last_entry;
    end

    // ------------------------------------------------------------------
    // Entry chain
    // ------------------------------------------------------------------

    wire [37:0] stage1_next = pick_phase ? first_entry :
                              phase[12]  ? held_q : 38'd0;

    reg  [37:0] stage1_q;
    reg  [37:0] stage2_q;
    reg  [37:0] stage3_q;
    reg  [37:0] stage4_q;
    reg  [37:0] stage5_q;
    reg  [37:0] stage6_q;
    reg  [37:0] stage7_q;
    reg  [19:0] stage8_q;
    reg  [19:0] stage9_q;

    wire        chain_busy = pick_phase | phase[12] | stage1_q[0] | stage2_q[0] | stage3_q[0]
                             | stage4_q[0] | stage5_q[0] | stage6_q[0] | stage7_q[0] | stage8_q[0]
                             | stage9_q[0];
    wire        chain_clk;

    mvr_clock_gate u_chain_gate (
        .clk         (clk),
        .enable      ((advance & chain_busy) | rst),
        .test_enable (scan_en),
        .gated_clk   (chain_clk)
    );

    always @(posedge chain_clk) begin
        stage2_q <= stage1_q;
        stage3_q <= stage2_q;
        stage4_q <= stage3_q;
        stage5_q <= stage4_q;
        stage6_q <= stage5_q;
        stage7_q <= stage6_q;
        if (rst) begin
            stage1_q <= 38'd0;
            stage2_q <= 38'd0;
            stage3_q <= 38'd0;
            stage4_q <= 38'd0;
            stage5_q <= 38'd0;
            stage6_q <= 38'd0;
            stage7_q <= 38'd0;
            stage8_q <= 20'd0;
            stage9_q <= 20'd0;
        end else begin
            stage1_q <= stage1_next;
            stage8_q <= {stage7_q[37:19], stage7_q[0]};
            stage9_q <= stage8_q;
        end
    end

    assign stage2 = stage2_q;
    assign stage3 = stage3_q;
    assign stage4 = stage4_q;
    assign stage5 = stage5_q;
    assign stage6 = stage6_q;
    assign stage7 = stage7_q;
    assign stage8 = stage8_q;
    assign stage9 = stage9_q;

endmodule
