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

    // Reference shift, valid in phases 1 to 12, and ring slots inside
    // the base triangle, valid while the hit is in the input registers
    output reg  [1:0]   shift_ref,
    output wire [11:0]  slot_inside,

    // Entry chain: stages 2 to 7 whole, 8 and 9 the write fields only
    output wire [221:0] chain,
    output wire [39:0]  chain_writes
);

    // Entry word, one per evaluated vertex:
    //   0      valid
    //   11:1   displacement d
    //   14:12  column offset from the reference, Booth digit {two, one, negative}
    //   17:15  row offset from the reference, same form
    //   18     direct write
    //   22:19  slot of the direct write
    //   23     completes a decimated vertex on edge b = 0 or a = 0
    //   27:24  slot of that vertex
    //   28     that vertex lies on edge a = 0
    //   29     completes a decimated vertex on edge a + b = N
    //   33:30  slot of that vertex
    //   36:34  vertex lies on edge a = 0, a + b = N, b = 0
    // The write fields are bit 0 and bits 36:18, in that order from bit 0.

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

    wire unused_geometry = ^{ring, row_any, row_lo, row_hi};

    wire [35:0] edge_low;
    wire [35:0] edge_high;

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

    // Decimated ring vertices by edge
    wire [35:0] bottom   = decimated & ~edge_high & ~edge_low;
    wire [35:0] diagonal = decimated & edge_low;
    wire [35:0] left     = decimated & edge_high;

    // Patch entries on the lines of the three base edges
    wire [6:0]  size = 7'd1 << level;
    wire [35:0] bottom_line;
    wire [35:0] diagonal_line;
    wire [35:0] left_line;

    genvar r;
    genvar c;
    generate
        for (r = 0; r < 6; r = r + 1) begin : g_line_row
            for (c = 0; c < 6; c = c + 1) begin : g_line_column
                assign bottom_line[6*r+c]   = ({2'b00, j} + r) == 7'd2;
                assign left_line[6*r+c]     = ({2'b00, i} + c) == 7'd2;
                assign diagonal_line[6*r+c] = ({2'b00, i} + {2'b00, j} + r + c) == (size + 7'd4);
            end
        end
    endgenerate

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
    integer     n;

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
        if (phase[0]) begin
            shift_ref <= {|(fetch & ROW_5), |(fetch & COLUMN_5)};
        end
    end

    // ------------------------------------------------------------------
    // Entry words
    // ------------------------------------------------------------------

    wire [36:0] first_entry;
    wire [36:0] last_entry;

    mvr_entry_word u_first_word (
        .pick        (first_pick),
        .down        (down),
        .shift_ref   (shift_ref),
        .bottom      (bottom),
        .diagonal    (diagonal),
        .left        (left),
        .on_bottom   (bottom_line),
        .on_diagonal (diagonal_line),
        .on_left     (left_line),
        .patch       (patch),
        .entry       (first_entry)
    );

    mvr_entry_word u_last_word (
        .pick        (last_pick),
        .down        (down),
        .shift_ref   (shift_ref),
        .bottom      (bottom),
        .diagonal    (diagonal),
        .left        (left),
        .on_bottom   (bottom_line),
        .on_diagonal (diagonal_line),
        .on_left     (left_line),
        .patch       (patch),
        .entry       (last_entry)
    );

    wire        held_clk;
    reg  [36:0] held_q;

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

    wire [36:0] stage1_next = pick_phase ? first_entry :
                              phase[12]  ? held_q : 37'd0;

    reg  [36:0] stage1_q;
    reg  [36:0] stage2_q;
    reg  [36:0] stage3_q;
    reg  [36:0] stage4_q;
    reg  [36:0] stage5_q;
    reg  [36:0] stage6_q;
    reg  [36:0] stage7_q;
    reg  [19:0] stage8_q;
    reg  [19:0] stage9_q;

    wire chain_busy = pick_phase | phase[12]
                      | stage1_q[0] | stage2_q[0] | stage3_q[0] | stage4_q[0] | stage5_q[0]
                      | stage6_q[0] | stage7_q[0] | stage8_q[0] | stage9_q[0];
    wire chain_clk;

    mvr_clock_gate u_chain_gate (
        .clk         (clk),
        .enable      ((advance & chain_busy) | rst),
        .test_enable (scan_en),
        .gated_clk   (chain_clk)
    );

    always @(posedge chain_clk) begin
        if (rst) begin
            stage1_q <= 37'd0;
            stage2_q <= 37'd0;
            stage3_q <= 37'd0;
            stage4_q <= 37'd0;
            stage5_q <= 37'd0;
            stage6_q <= 37'd0;
            stage7_q <= 37'd0;
            stage8_q <= 20'd0;
            stage9_q <= 20'd0;
        end else begin
            stage1_q <= stage1_next;
            stage2_q <= stage1_q;
            stage3_q <= stage2_q;
            stage4_q <= stage3_q;
            stage5_q <= stage4_q;
            stage6_q <= stage5_q;
            stage7_q <= stage6_q;
            stage8_q <= {stage7_q[36:18], stage7_q[0]};
            stage9_q <= stage8_q;
        end
    end

    assign chain        = {stage7_q, stage6_q, stage5_q, stage4_q, stage3_q, stage2_q};
    assign chain_writes = {stage9_q, stage8_q};

endmodule
