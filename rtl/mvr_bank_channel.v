// ----------------------------------------------------------------------
// mvr_bank_channel.v
// One row cache bank with its window extractor
// ----------------------------------------------------------------------

module mvr_bank_channel (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // A2 controls, first read sampled at E2
    input  wire         a2_valid,
    input  wire         read,
    input  wire [7:0]   read_set,
    input  wire         second,
    input  wire [7:0]   second_set,
    input  wire [2:0]   prow,
    input  wire [1:0]   line,
    input  wire [4:0]   offset,
    input  wire [2:0]   split,
    input  wire [20:0]  expected_tag,

    // Row fill and tag sweep
    input  wire         fill_request,
    input  wire [7:0]   fill_set,
    input  wire [127:0] fill_data,
    input  wire [31:0]  fill_tag,
    input  wire         sweep_write,
    input  wire [7:0]   sweep_set,

    output wire         busy,

    // G4 view of the hit
    output reg          hit_first,
    output reg          hit_second,
    output reg          g4_read,
    output reg          g4_second,
    output reg  [2:0]   g4_prow,
    output reg  [1:0]   g4_line,
    output reg  [4:0]   g4_offset,
    output reg  [2:0]   g4_split,
    output reg  [5:0]   g4_row_select,
    output wire [65:0]  window
);

    // ------------------------------------------------------------------
    // Stage flags
    // ------------------------------------------------------------------

    reg r3_q;
    reg r3b_q;

    always @(posedge clk) begin
        if (rst) begin
            r3_q  <= 1'b0;
            r3b_q <= 1'b0;
        end else begin
            r3_q  <= a2_valid;
            r3b_q <= r3_q;
        end
    end

    // ------------------------------------------------------------------
    // E2 controls
    // ------------------------------------------------------------------

    wire       a2_clk;
    reg        read_q;
    reg        second_q;
    reg [7:0]  second_set_q;
    reg [2:0]  prow_q;
    reg [1:0]  line_q;
    reg [4:0]  offset_q;
    reg [2:0]  split_q;

    mvr_clock_gate u_a2_gate (
        .clk         (clk),
        .enable      (a2_valid),
        .test_enable (scan_en),
        .gated_clk   (a2_clk)
    );

    always @(posedge a2_clk) begin
        read_q       <= read;
        second_q     <= second;
        second_set_q <= second_set;
        prow_q       <= prow;
        line_q       <= line;
        offset_q     <= offset;
        split_q      <= split;
    end

    // ------------------------------------------------------------------
    // Macro ports
    // ------------------------------------------------------------------

    // A fill or sweep write takes the bank only when no read does
    wire first_read  = a2_valid & read;
    wire second_read = r3_q & second_q;

    assign busy = first_read | second_read;

    wire       fill_write = fill_request & ~busy;
    wire       tag_write  = (fill_request | sweep_write) & ~busy;
    wire [7:0] other_set  = second_read ? second_set_q : fill_set;
    wire [7:0] row_set    = first_read ? read_set : other_set;
    wire [7:0] sweep_side = sweep_write ? sweep_set : fill_set;
    wire [7:0] other_tag  = second_read ? second_set_q : sweep_side;
    wire [7:0] tag_set    = first_read ? read_set : other_tag;

    wire [127:0] row_read_data;
    wire [31:0]  tag_read_data;

    mvr_row_ram u_row_ram (
        .clk        (clk),
        .enable     (busy | fill_request),
        .write      (fill_write),
        .address    (row_set),
        .write_data (fill_data),
        .read_data  (row_read_data)
    );

    mvr_tag_ram u_tag_ram (
        .clk        (clk),
        .enable     (busy | fill_request | sweep_write),
        .write      (tag_write),
        .address    (tag_set),
        .write_data (fill_tag & {32{~sweep_write}}),
        .read_data  (tag_read_data)
    );

    // ------------------------------------------------------------------
    // Tag compare
    // ------------------------------------------------------------------

    wire tag_match = tag_read_data == {11'd0, expected_tag};

    always @(posedge clk) begin
        if (r3_q) begin
            hit_first <= read_q & tag_match;
        end
    end

    always @(posedge clk) begin
        if (r3b_q) begin
            hit_second <= second_q & tag_match;
        end
    end

    // ------------------------------------------------------------------
    // Line register
    // ------------------------------------------------------------------

    // Holds the first line from E3 and the second line from E4
    wire         line_load = (r3_q & read_q) | (r3b_q & second_q);
    wire         line_clk;
    reg  [127:0] line_data_q;

    mvr_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (line_load),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always @(posedge line_clk) begin
        line_data_q <= row_read_data;
    end

    // ------------------------------------------------------------------
    // First line window and G4 selects
    // ------------------------------------------------------------------

    wire [65:0] first_window;
    wire [5:0]  first_take;
    wire [53:0] second_pick;
    wire [5:0]  row_select;

    genvar c;
    genvar p;

    generate
        for (c = 0; c < 6; c = c + 1) begin : g_entry
            localparam [5:0] COLUMN = c;

            wire [5:0] second_position = {offset_q[4], offset_q} + COLUMN - 6'd8;

            assign first_take[c] = read_q & (COLUMN[2:0] < split_q);

            for (p = 0; p < 9; p = p + 1) begin : g_position
                localparam [5:0] POSITION = p;

                assign second_pick[9*c+p] = second_q & (COLUMN[2:0] >= split_q) & (second_position == POSITION);
            end

            assign row_select[c] = read_q & (prow_q == COLUMN[2:0]);
        end
    endgenerate

    // Bits 127:99 of a line carry no displacement
    wire [28:0] unused_line_top = line_data_q[127:99];

    mvr_window_extract u_first_window (
        .line   (line_data_q[98:0]),
        .base   ({offset_q[4], offset_q}),
        .take   (first_take),
        .window (first_window)
    );

    // ------------------------------------------------------------------
    // E4 registers
    // ------------------------------------------------------------------

    wire        g4_clk;
    reg  [65:0] window_q;
    reg  [53:0] second_pick_q;

    mvr_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (r3b_q),
        .test_enable (scan_en),
        .gated_clk   (g4_clk)
    );

    always @(posedge g4_clk) begin
        window_q      <= first_window;
        second_pick_q <= second_pick;
        g4_read       <= read_q;
        g4_second     <= second_q;
        g4_prow       <= prow_q;
        g4_line       <= line_q;
        g4_offset     <= offset_q;
        g4_split      <= split_q;
        g4_row_select <= row_select;
    end

    // ------------------------------------------------------------------
    // G4 merge of the second line
    // ------------------------------------------------------------------

    // The selects are one-hot from E4, so this is one AND-OR level
    generate
        for (c = 0; c < 6; c = c + 1) begin : g_merge
            wire [98:0] picked;

            for (p = 0; p < 9; p = p + 1) begin : g_position
                assign picked[11*p +: 11] = line_data_q[11*p +: 11] & {11{second_pick_q[9*c+p]}};
            end

            assign window[11*c +: 11] = window_q[11*c +: 11]
                                        | picked[0 +: 11]  | picked[11 +: 11] | picked[22 +: 11]
                                        | picked[33 +: 11] | picked[44 +: 11] | picked[55 +: 11]
                                        | picked[66 +: 11] | picked[77 +: 11] | picked[88 +: 11];
        end
    endgenerate

endmodule
