// ----------------------------------------------------------------------
// mvr_addrgen.v
// Row line addresses of a hit, per bank
// ----------------------------------------------------------------------

module mvr_addrgen (
    input  wire        clk,
    input  wire        rst,
    input  wire        hit_valid,
    input  wire [95:0] hit,
    output wire        ag_valid,
    output wire [95:0] ag_hit,
    output wire [20:0] ag_tag,
    output wire [7:0]  bank_read,
    output wire [63:0] bank_set,
    output wire [7:0]  bank_second,
    output wire [63:0] bank_set2,
    output wire [23:0] bank_prow,
    output wire [15:0] bank_line,
    output wire [39:0] bank_offset,
    output wire [23:0] bank_split
);

    // ------------------------------------------------------------------
    // Hit fields
    // ------------------------------------------------------------------

    wire [7:0]  triangle_low    = hit[29:22];
    wire [2:0]  level           = hit[47:45];
    wire [4:0]  i               = hit[52:48];
    wire [4:0]  j               = hit[57:53];
    wire        down            = hit[58];
    wire [2:0]  decimate        = hit[61:59];

    // Reserved bits are cleared in ag_hit. The front end flags them at intake.
    wire [1:0]  unused_reserved = hit[95:94];

    // ------------------------------------------------------------------
    // Patch geometry
    // ------------------------------------------------------------------

    wire [35:0] in_triangle;
    wire [35:0] fetch;
    wire [5:0]  row_any;
    wire [35:0] unused_ring;
    wire [35:0] unused_decimated;
    wire [71:0] unused_edge_id;
    wire [17:0] unused_row_lo;
    wire [17:0] unused_row_hi;

    mvr_geometry u_geometry (
        .level       (level),
        .i           (i),
        .j           (j),
        .down        (down),
        .decimate    (decimate),
        .in_triangle (in_triangle),
        .ring        (unused_ring),
        .fetch       (fetch),
        .decimated   (unused_decimated),
        .edge_id     (unused_edge_id),
        .row_any     (row_any),
        .row_lo      (unused_row_lo),
        .row_hi      (unused_row_hi)
    );

    // ------------------------------------------------------------------
    // Line of every patch entry
    // ------------------------------------------------------------------

    // Line, offset and sets are formed for every entry as if it were the
    // first fetched column of its row. The fetch pattern then only selects
    // among them, which keeps the late logic short.
    wire [17:0]  row_bank;
    wire [71:0]  entry_line;
    wire [179:0] entry_offset;
    wire [107:0] entry_split;
    wire [287:0] entry_set;
    wire [287:0] entry_set2;
    wire [35:0]  entry_cross;

    genvar r;
    genvar c;
    genvar k;

    generate
        for (r = 0; r < 6; r = r + 1) begin : g_row
            localparam [5:0] ROW = r;

            wire [5:0] b = {1'b0, j} + ROW - 6'd2;

            assign row_bank[3*r +: 3] = b[2:0];

            for (c = 0; c < 6; c = c + 1) begin : g_col
                localparam [5:0] COL            = c;
                localparam [4:0] CLOSING_OFFSET = 5'd8 - c;

                wire [5:0] a       = {1'b0, i} + COL - 6'd2;
                wire [4:0] offset  = {2'b00, a[2:0]} - COL[4:0];
                wire [4:0] split   = 5'd9 + COL[4:0] - {2'b00, a[2:0]};
                wire [1:0] line_up = a[4:3] + 2'd1;
                wire       start   = (a[2:0] == 3'd0) & (a[5:3] != 3'd0);
                wire       last;
                wire       closing;
                wire [5:0] beyond;

                // A row's last vertex at a multiple of 8 ends the row's last
                // line, because the row has no line that starts there.
                if (c < 5) begin : g_last_right
                    assign last = in_triangle[6*r+c] & ~in_triangle[6*r+c+1];
                end else if (r < 5) begin : g_last_above
                    assign last = in_triangle[6*r+c] & ~in_triangle[6*r+c+6];
                end else begin : g_last_none
                    assign last = 1'b0;
                end

                assign closing = last & start;

                for (k = 0; k < 6; k = k + 1) begin : g_beyond
                    assign beyond[k] = fetch[6*r+k] & (split <= k);
                end

                assign entry_line[2*(6*r+c) +: 2]   = a[4:3] - {1'b0, closing};
                assign entry_offset[5*(6*r+c) +: 5] = closing ? CLOSING_OFFSET : offset;
                assign entry_split[3*(6*r+c) +: 3]  = split[2:0];
                assign entry_set[8*(6*r+c) +: 8]    = {b[5:3], entry_line[2*(6*r+c) +: 2], 3'b000} ^ triangle_low;
                assign entry_set2[8*(6*r+c) +: 8]   = {b[5:3], line_up, 3'b000} ^ triangle_low;
                assign entry_cross[6*r+c]           = |beyond;
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // First fetched column of each row
    // ------------------------------------------------------------------

    wire [35:0] first;

    generate
        for (r = 0; r < 6; r = r + 1) begin : g_first
            assign first[6*r] = fetch[6*r];

            for (c = 1; c < 6; c = c + 1) begin : g_col
                assign first[6*r+c] = fetch[6*r+c] & ~|fetch[6*r +: c];
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Row fields, rotated onto the banks
    // ------------------------------------------------------------------

    // Patch row r is vertex row j - 2 + r and lands in bank (j - 2 + r) mod 8.
    // A bank without a read gets zero in every field.
    reg [7:0]  next_read;
    reg [7:0]  next_second;
    reg [63:0] next_set;
    reg [63:0] next_set2;
    reg [23:0] next_prow;
    reg [15:0] next_line;
    reg [39:0] next_offset;
    reg [23:0] next_split;

    reg        served;
    reg        chosen;
    reg        crossing;
    integer    bank;
    integer    row;
    integer    col;

    always @* begin
        next_read   = 8'd0;
        next_second = 8'd0;
        next_set    = 64'd0;
        next_set2   = 64'd0;
        next_prow   = 24'd0;
        next_line   = 16'd0;
        next_offset = 40'd0;
        next_split  = 24'd0;

        for (bank = 0; bank < 8; bank = bank + 1) begin
            for (row = 0; row < 6; row = row + 1) begin
                served = (row_bank[3*row +: 3] == bank[2:0]) & row_any[row];

                if (served) begin
                    next_read[bank]         = 1'b1;
                    next_prow[3*bank +: 3]  = row[2:0];
                    next_split[3*bank +: 3] = 3'd6;
                end

                for (col = 0; col < 6; col = col + 1) begin
                    chosen   = served & first[6*row+col];
                    crossing = chosen & entry_cross[6*row+col];

                    if (chosen) begin
                        next_line[2*bank +: 2]   = entry_line[2*(6*row+col) +: 2];
                        next_offset[5*bank +: 5] = entry_offset[5*(6*row+col) +: 5];
                        next_set[8*bank +: 8]    = entry_set[8*(6*row+col) +: 8];
                    end

                    if (crossing) begin
                        next_second[bank]       = 1'b1;
                        next_split[3*bank +: 3] = entry_split[3*(6*row+col) +: 3];
                        next_set2[8*bank +: 8]  = entry_set2[8*(6*row+col) +: 8];
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // A1 register
    // ------------------------------------------------------------------

    reg        valid_q;
    reg [93:0] hit_q;
    reg [7:0]  read_q;
    reg [7:0]  second_q;
    reg [63:0] set_q;
    reg [63:0] set2_q;
    reg [23:0] prow_q;
    reg [15:0] line_q;
    reg [39:0] offset_q;
    reg [23:0] split_q;

    always @(posedge clk) begin
        if (rst) begin
            valid_q  <= 1'b0;
            read_q   <= 8'd0;
            second_q <= 8'd0;
        end else begin
            valid_q  <= hit_valid;
            read_q   <= next_read & {8{hit_valid}};
            second_q <= next_second & {8{hit_valid}};
        end
    end

    always @(posedge clk) begin
        hit_q    <= hit[93:0];
        set_q    <= next_set;
        set2_q   <= next_set2;
        prow_q   <= next_prow;
        line_q   <= next_line;
        offset_q <= next_offset;
        split_q  <= next_split;
    end

    // ------------------------------------------------------------------
    // A2 outputs
    // ------------------------------------------------------------------

    assign ag_valid    = valid_q;
    assign ag_hit      = {2'b00, hit_q};
    assign ag_tag      = {1'b1, hit_q[44:25]};
    assign bank_read   = read_q;
    assign bank_second = second_q;
    assign bank_set    = set_q;
    assign bank_set2   = set2_q;
    assign bank_prow   = prow_q;
    assign bank_line   = line_q;
    assign bank_offset = offset_q;
    assign bank_split  = split_q;

endmodule
