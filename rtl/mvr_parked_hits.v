// ----------------------------------------------------------------------
// mvr_parked_hits.v
// Parked-hit buffer with fill capture and requests
// ----------------------------------------------------------------------

module mvr_parked_hits (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // Hit parking at E5
    input  wire         park,
    input  wire [93:0]  park_hit,
    input  wire [395:0] park_patch,
    input  wire [23:0]  park_prow,
    input  wire [15:0]  park_line,
    input  wire [39:0]  park_offset,
    input  wire [23:0]  park_split,
    input  wire [23:0]  park_row_high,
    input  wire [15:0]  park_missing,

    // Row fill written in this cycle
    input  wire         fill_write,
    input  wire [22:0]  fill_triangle,
    input  wire [1:0]   fill_line,
    input  wire [5:0]   fill_row,
    input  wire [98:0]  fill_payload,

    // Oldest complete hit
    output wire         ready,
    output reg  [93:0]  ready_hit,
    output reg  [395:0] ready_patch,
    input  wire         take,

    // Oldest pending request
    output wire         request_valid,
    output wire [39:0]  request_data,
    input  wire         request_take,

    output wire [2:0]   free_count,
    output wire         parked
);

    localparam ENTRIES = 4;

    // Missing and pending bits: bit k is bank k's first line, bit 8 + k
    // its second line.
    wire [3:0]   valid_q;
    wire [15:0]  pending_q [0:3];
    wire [3:0]   older_q   [0:3];

    wire [93:0]  entry_hit       [0:3];
    wire [395:0] entry_patch     [0:3];
    wire [15:0]  entry_line      [0:3];
    wire [23:0]  entry_row_high  [0:3];

    wire [3:0]   complete;
    wire [3:0]   requesting;
    wire [3:0]   oldest_complete;
    wire [3:0]   oldest_request;
    wire [3:0]   slot_free = ~valid_q;

    // ------------------------------------------------------------------
    // Allocation
    // ------------------------------------------------------------------

    wire [3:0] park_slot = slot_free[0] ? 4'b0001 :
                           slot_free[1] ? 4'b0010 :
                           slot_free[2] ? 4'b0100 :
                           slot_free[3] ? 4'b1000 : 4'b0000;

    wire [3:0] park_here = park_slot & {4{park}};
    wire [3:0] take_here = oldest_complete & {4{take}};

    assign free_count = {2'b00, slot_free[0]} + {2'b00, slot_free[1]}
                      + {2'b00, slot_free[2]} + {2'b00, slot_free[3]};
    assign parked     = |valid_q;

    // ------------------------------------------------------------------
    // Request selection
    // ------------------------------------------------------------------

    reg  [1:0]  request_entry;
    reg  [15:0] request_bits;
    reg  [3:0]  request_bit;
    integer     n;

    always @* begin
        request_entry = 2'd0;
        for (n = 0; n < ENTRIES; n = n + 1) begin
            if (oldest_request[n]) begin
                request_entry = n[1:0];
            end
        end
    end

    always @* begin
        request_bits = pending_q[request_entry];
        request_bit  = 4'd0;
        for (n = 15; n >= 0; n = n - 1) begin
            if (request_bits[n]) begin
                request_bit = n[3:0];
            end
        end
    end

    wire [2:0]  request_bank  = request_bit[2:0];
    wire [5:0]  request_slot  = entry_hit[request_entry][21:16];
    wire [25:0] request_name  = entry_hit[request_entry][47:22];
    wire [1:0]  request_first = entry_line[request_entry][2*request_bank +: 2];
    wire [2:0]  request_high  = entry_row_high[request_entry][3*request_bank +: 3];
    wire [1:0]  request_line  = request_first + {1'b0, request_bit[3]};

    assign request_valid = |requesting;
    assign request_data  = {request_slot, request_name, request_line, request_high, request_bank};

    // ------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------

    genvar e;
    genvar c;
    genvar r;
    genvar col;

    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry

            // Hit and bank fields, written at parking only
            wire         info_clk;
            reg  [93:0]  hit_q;
            reg  [23:0]  prow_q;
            reg  [15:0]  line_q;
            reg  [39:0]  offset_q;
            reg  [23:0]  split_q;
            reg  [23:0]  row_high_q;

            mvr_clock_gate u_info_gate (
                .clk         (clk),
                .enable      (park_here[e]),
                .test_enable (scan_en),
                .gated_clk   (info_clk)
            );

            always @(posedge info_clk) begin
                hit_q      <= park_hit;
                prow_q     <= park_prow;
                line_q     <= park_line;
                offset_q   <= park_offset;
                split_q    <= park_split;
                row_high_q <= park_row_high;
            end

            assign entry_hit[e]      = hit_q;
            assign entry_line[e]     = line_q;
            assign entry_row_high[e] = row_high_q;

            // ----------------------------------------------------------
            // Fill capture
            // ----------------------------------------------------------

            wire [2:0]  bank       = fill_row[2:0];
            wire [2:0]  bank_prow  = prow_q[3*bank +: 3];
            wire [1:0]  bank_line  = line_q[2*bank +: 2];
            wire [4:0]  bank_off   = offset_q[5*bank +: 5];
            wire [2:0]  bank_split = split_q[3*bank +: 3];
            wire [2:0]  bank_high  = row_high_q[3*bank +: 3];
            reg         valid_r;
            reg  [15:0] missing_r;
            reg  [15:0] pending_r;
            reg  [3:0]  older_r;

            wire        wait_first = missing_r[{1'b0, bank}];
            wire        wait_next  = missing_r[{1'b1, bank}];

            wire same_line  = valid_r & fill_write & (hit_q[44:22] == fill_triangle)
                              & (bank_high == fill_row[5:3]);
            wire cap_first  = same_line & wait_first & (bank_line == fill_line);
            wire cap_second = same_line & wait_next & ((bank_line + 2'd1) == fill_line);
            wire capture    = cap_first | cap_second;

            wire [5:0]   first_base = {bank_off[4], bank_off};
            wire [5:0]   base       = cap_second ? first_base - 6'd8 : first_base;

            wire [65:0]  cap_window;
            wire [5:0]   cap_mask;

            for (c = 0; c < 6; c = c + 1) begin : g_column
                localparam [2:0] COLUMN = c;

                assign cap_mask[c] = cap_second ^ (COLUMN < bank_split);
            end

            mvr_window_extract u_capture_window (
                .line   (fill_payload),
                .base   (base),
                .take   (cap_mask),
                .window (cap_window)
            );

            // ----------------------------------------------------------
            // Patch
            // ----------------------------------------------------------

            wire         patch_clk;
            reg  [395:0] patch_q;
            wire [395:0] captured;

            mvr_clock_gate u_patch_gate (
                .clk         (clk),
                .enable      (park_here[e] | capture),
                .test_enable (scan_en),
                .gated_clk   (patch_clk)
            );

            for (r = 0; r < 6; r = r + 1) begin : g_row
                localparam [2:0] ROW = r;

                for (col = 0; col < 6; col = col + 1) begin : g_col
                    wire replace = (bank_prow == ROW) & cap_mask[col];

                    assign captured[66*r+11*col +: 11] = replace ? cap_window[11*col +: 11]
                                                                 : patch_q[66*r+11*col +: 11];
                end
            end

            always @(posedge patch_clk) begin
                patch_q <= park_here[e] ? park_patch : captured;
            end

            assign entry_patch[e] = patch_q;

            // ----------------------------------------------------------
            // Control
            // ----------------------------------------------------------

            // The bank is decoded and then masked, so that an empty fill
            // register's unknown row number leaves the missing bits known.
            wire [7:0]  bank_bit     = 8'd1 << bank;
            wire [15:0] captured_bit = {{8{cap_second}} & bank_bit, {8{cap_first}} & bank_bit};
            wire [15:0] sent_bit     = (16'd1 << request_bit) & {16{request_take & oldest_request[e]}};

            always @(posedge clk) begin
                if (rst) begin
                    valid_r <= 1'b0;
                end else if (park_here[e]) begin
                    valid_r <= 1'b1;
                end else if (take_here[e]) begin
                    valid_r <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    missing_r <= 16'd0;
                    pending_r <= 16'd0;
                end else if (park_here[e]) begin
                    missing_r <= park_missing;
                    pending_r <= park_missing;
                end else begin
                    missing_r <= missing_r & ~captured_bit;
                    pending_r <= pending_r & ~sent_bit;
                end
            end

            // Bit b is set when entry b parked after this one
            always @(posedge clk) begin
                if (rst) begin
                    older_r <= 4'd0;
                end else if (park_here[e]) begin
                    older_r <= 4'd0;
                end else if (park) begin
                    older_r <= older_r | park_slot;
                end
            end

            assign valid_q[e]    = valid_r;
            assign pending_q[e]  = pending_r;
            assign older_q[e]    = older_r;
            assign complete[e]   = valid_r & ~|missing_r & ~|pending_r;
            assign requesting[e] = valid_r & |pending_r;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Age order
    // ------------------------------------------------------------------

    genvar a;
    genvar b;

    generate
        for (a = 0; a < ENTRIES; a = a + 1) begin : g_age
            wire [3:0] beaten_complete;
            wire [3:0] beaten_request;

            for (b = 0; b < ENTRIES; b = b + 1) begin : g_rival
                assign beaten_complete[b] = complete[b] & older_q[b][a];
                assign beaten_request[b]  = requesting[b] & older_q[b][a];
            end

            assign oldest_complete[a] = complete[a] & ~|beaten_complete;
            assign oldest_request[a]  = requesting[a] & ~|beaten_request;
        end
    endgenerate

    assign ready = |complete;

    always @* begin
        ready_hit   = 94'd0;
        ready_patch = 396'd0;
        for (n = 0; n < ENTRIES; n = n + 1) begin
            ready_hit   = ready_hit | (entry_hit[n] & {94{oldest_complete[n]}});
            ready_patch = ready_patch | (entry_patch[n] & {396{oldest_complete[n]}});
        end
    end

endmodule
