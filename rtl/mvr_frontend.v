// ----------------------------------------------------------------------
// mvr_frontend.v
// Hit intake, row cache, parked hits and dispatch
// ----------------------------------------------------------------------

module mvr_frontend #(
    parameter LANES = 3
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         hit_valid,
    output wire         hit_ready,
    input  wire [95:0]  hit_data,

    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire [159:0] fill_data,

    output wire         miss_valid,
    input  wire         miss_ready,
    output wire [39:0]  miss_data,

    // Address generator
    output wire         intake_valid,
    output wire [95:0]  intake_hit,
    input  wire         ag_valid,
    input  wire [95:0]  ag_hit,
    input  wire [20:0]  ag_tag,
    input  wire [7:0]   bank_read,
    input  wire [63:0]  bank_set,
    input  wire [7:0]   bank_second,
    input  wire [63:0]  bank_set2,
    input  wire [23:0]  bank_prow,
    input  wire [15:0]  bank_line,
    input  wire [39:0]  bank_offset,
    input  wire [23:0]  bank_split,

    // Lanes and arbiter
    input  wire [3:0]   lane_free,
    output wire [3:0]   lane_load,
    output wire [395:0] load_patch,
    output wire [95:0]  load_hit,
    output wire [511:0] load_record,
    output wire         order_push,
    output wire [1:0]   order_lane,

    // Registers
    output wire         ev_hit,
    output wire         ev_miss,
    output wire         ev_mismatch,
    output wire         ev_invalid_slot,
    output wire         ev_setup_error,
    output wire         ev_hit_reserved,
    output wire         st_sweep,
    output wire         st_invalidate,
    output wire         st_parked,
    input  wire         cmd_invalidate
);

    // ------------------------------------------------------------------
    // Stage valids
    // ------------------------------------------------------------------

    reg r3_valid;
    reg r3b_valid;
    reg g4_valid;

    always @(posedge clk) begin
        if (rst) begin
            r3_valid  <= 1'b0;
            r3b_valid <= 1'b0;
            g4_valid  <= 1'b0;
        end else begin
            r3_valid  <= ag_valid;
            r3b_valid <= r3_valid;
            g4_valid  <= r3b_valid;
        end
    end

    // ------------------------------------------------------------------
    // Hit through R3 and G4
    // ------------------------------------------------------------------

    wire        r3_clk;
    wire        g4_clk;
    reg  [93:0] r3_hit;
    reg  [20:0] r3_tag;
    reg  [93:0] g4_hit;

    // Bits 95:94 come cleared from the address generator
    wire [1:0] unused_reserved = ag_hit[95:94];

    mvr_clock_gate u_r3_gate (
        .clk         (clk),
        .enable      (ag_valid),
        .test_enable (scan_en),
        .gated_clk   (r3_clk)
    );

    always @(posedge r3_clk) begin
        r3_hit <= ag_hit[93:0];
        r3_tag <= ag_tag;
    end

    mvr_clock_gate u_g4_gate (
        .clk         (clk),
        .enable      (r3b_valid),
        .test_enable (scan_en),
        .gated_clk   (g4_clk)
    );

    always @(posedge g4_clk) begin
        g4_hit <= r3_hit;
    end

    // ------------------------------------------------------------------
    // Intake
    // ------------------------------------------------------------------

    wire intake_hold;

    mvr_intake u_intake (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .hit_valid       (hit_valid),
        .hit_ready       (hit_ready),
        .hit_data        (hit_data),
        .hold            (intake_hold),
        .intake_valid    (intake_valid),
        .intake_hit      (intake_hit),
        .ev_hit          (ev_hit),
        .ev_hit_reserved (ev_hit_reserved)
    );

    // ------------------------------------------------------------------
    // Tag sweep
    // ------------------------------------------------------------------

    wire       drained;
    wire       sweep_active;
    wire [7:0] sweep_set;
    wire       sweep_next;
    wire       sweep_hold;

    mvr_tag_sweep u_sweep (
        .clk            (clk),
        .rst            (rst),
        .cmd_invalidate (cmd_invalidate),
        .drained        (drained),
        .sweep_active   (sweep_active),
        .sweep_set      (sweep_set),
        .sweep_next     (sweep_next),
        .hold_next      (sweep_hold),
        .st_sweep       (st_sweep),
        .st_invalidate  (st_invalidate)
    );

    // ------------------------------------------------------------------
    // Fill path
    // ------------------------------------------------------------------

    wire [7:0]   bank_busy;
    wire [7:0]   row_request;
    wire         row_write;
    wire [7:0]   row_set;
    wire [31:0]  row_tag;
    wire [127:0] fill_payload;
    wire [22:0]  fill_triangle;
    wire [1:0]   fill_line;
    wire [5:0]   fill_row;
    wire         beat_valid;
    wire [1:0]   beat;
    wire [5:0]   beat_slot;
    wire         beat_take;
    wire         row_accept;
    wire         row_answer;
    wire         row_pending;
    wire         fill_wait;

    mvr_fill_path u_fill (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .fill_valid      (fill_valid),
        .fill_ready      (fill_ready),
        .fill_data       (fill_data),
        .bank_busy       (bank_busy),
        .second_next     (bank_second & {8{ag_valid}}),
        .first_next      (intake_valid),
        .setup_read_next (r3b_valid),
        .sweep_active    (sweep_active),
        .sweep_next      (sweep_next),
        .row_request     (row_request),
        .row_write       (row_write),
        .row_set         (row_set),
        .row_tag         (row_tag),
        .payload         (fill_payload),
        .triangle        (fill_triangle),
        .line            (fill_line),
        .row             (fill_row),
        .beat_valid      (beat_valid),
        .beat            (beat),
        .slot            (beat_slot),
        .beat_take       (beat_take),
        .row_accept      (row_accept),
        .row_answer      (row_answer),
        .row_pending     (row_pending),
        .wait_block      (fill_wait)
    );

    // ------------------------------------------------------------------
    // Bank channels
    // ------------------------------------------------------------------

    wire [7:0]   hit_first;
    wire [7:0]   hit_second;
    wire [7:0]   g4_read;
    wire [7:0]   g4_second;
    wire [23:0]  g4_prow;
    wire [15:0]  g4_line;
    wire [39:0]  g4_offset;
    wire [23:0]  g4_split;
    wire [47:0]  g4_row_select;
    wire [527:0] window;

    genvar k;
    genvar r;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_bank
            mvr_bank_channel u_channel (
                .clk           (clk),
                .rst           (rst),
                .scan_en       (scan_en),
                .a2_valid      (ag_valid),
                .read          (bank_read[k]),
                .read_set      (bank_set[8*k +: 8]),
                .second        (bank_second[k]),
                .second_set    (bank_set2[8*k +: 8]),
                .prow          (bank_prow[3*k +: 3]),
                .line          (bank_line[2*k +: 2]),
                .offset        (bank_offset[5*k +: 5]),
                .split         (bank_split[3*k +: 3]),
                .expected_tag  (r3_tag),
                .fill_request  (row_request[k]),
                .fill_set      (row_set),
                .fill_data     (fill_payload),
                .fill_tag      (row_tag),
                .sweep_write   (sweep_active),
                .sweep_set     (sweep_set),
                .busy          (bank_busy[k]),
                .hit_first     (hit_first[k]),
                .hit_second    (hit_second[k]),
                .g4_read       (g4_read[k]),
                .g4_second     (g4_second[k]),
                .g4_prow       (g4_prow[3*k +: 3]),
                .g4_line       (g4_line[2*k +: 2]),
                .g4_offset     (g4_offset[5*k +: 5]),
                .g4_split      (g4_split[3*k +: 3]),
                .g4_row_select (g4_row_select[6*k +: 6]),
                .window        (window[66*k +: 66])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Bank select
    // ------------------------------------------------------------------

    // Each patch row ORs the windows of the banks that serve it. At most
    // one bank serves a row, and rows no bank serves stay 0.
    wire [395:0] g4_patch;

    generate
        for (r = 0; r < 6; r = r + 1) begin : g_patch_row
            wire [527:0] chosen;

            for (k = 0; k < 8; k = k + 1) begin : g_bank
                assign chosen[66*k +: 66] = window[66*k +: 66] & {66{g4_row_select[6*k+r]}};
            end

            assign g4_patch[66*r +: 66] = chosen[0 +: 66]   | chosen[66 +: 66]
                                        | chosen[132 +: 66] | chosen[198 +: 66]
                                        | chosen[264 +: 66] | chosen[330 +: 66]
                                        | chosen[396 +: 66] | chosen[462 +: 66];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Lines of the hit in G4
    // ------------------------------------------------------------------

    wire [15:0] g4_missing = {g4_second & ~hit_second, g4_read & ~hit_first};
    wire        g4_complete = ~|g4_missing;
    wire [23:0] g4_row_high;

    // Upper bits of row b = j - 2 + prow, for the miss request and the
    // fill match. Bits 2:0 are the bank number.
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_row_high
            wire [5:0] row_b = {1'b0, g4_hit[57:53]} + {3'd0, g4_prow[3*k +: 3]} - 6'd2;
            wire [2:0] unused_bank = row_b[2:0];

            assign g4_row_high[3*k +: 3] = row_b[5:3];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Setup buffer
    // ------------------------------------------------------------------

    wire        setup_write_wanted;
    wire        setup_read;
    wire [5:0]  setup_slot;
    wire [22:0] setup_triangle;

    mvr_setup_buffer u_setup (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .beat_valid      (beat_valid),
        .beat            (beat),
        .beat_slot       (beat_slot),
        .beat_triangle   (fill_triangle),
        .beat_payload    (fill_payload),
        .beat_take       (beat_take),
        .write_wanted    (setup_write_wanted),
        .read_enable     (setup_read),
        .read_slot       (setup_slot),
        .read_triangle   (setup_triangle),
        .record          (load_record),
        .ev_mismatch     (ev_mismatch),
        .ev_invalid_slot (ev_invalid_slot),
        .ev_setup_error  (ev_setup_error)
    );

    // ------------------------------------------------------------------
    // Parked hits
    // ------------------------------------------------------------------

    wire         pipe_park;
    wire         parked_ready;
    wire [93:0]  parked_hit;
    wire [395:0] parked_patch;
    wire         parked_take;
    wire         request_valid;
    wire [39:0]  request_data;
    wire         request_take;
    wire [2:0]   free_count;

    mvr_parked_hits u_parked (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .park          (pipe_park),
        .park_hit      (g4_hit),
        .park_patch    (g4_patch),
        .park_prow     (g4_prow),
        .park_line     (g4_line),
        .park_offset   (g4_offset),
        .park_split    (g4_split),
        .park_row_high (g4_row_high),
        .park_missing  (g4_missing),
        .fill_write    (row_write),
        .fill_triangle (fill_triangle),
        .fill_line     (fill_line),
        .fill_row      (fill_row),
        .fill_payload  (fill_payload[98:0]),
        .ready         (parked_ready),
        .ready_hit     (parked_hit),
        .ready_patch   (parked_patch),
        .take          (parked_take),
        .request_valid (request_valid),
        .request_data  (request_data),
        .request_take  (request_take),
        .free_count    (free_count),
        .parked        (st_parked)
    );

    // ------------------------------------------------------------------
    // Miss requests
    // ------------------------------------------------------------------

    wire outstanding_zero;

    mvr_miss_requests u_misses (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .request_valid    (request_valid),
        .request_data     (request_data),
        .request_take     (request_take),
        .miss_valid       (miss_valid),
        .miss_ready       (miss_ready),
        .miss_data        (miss_data),
        .row_answer       (row_answer),
        .outstanding_zero (outstanding_zero),
        .ev_miss          (ev_miss)
    );

    // ------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------

    mvr_dispatch #(
        .LANES (LANES)
    ) u_dispatch (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .lane_free          (lane_free),
        .pipe_valid         (g4_valid),
        .pipe_complete      (g4_complete),
        .pipe_hit           (g4_hit),
        .pipe_patch         (g4_patch),
        .parked_ready       (parked_ready),
        .parked_hit         (parked_hit),
        .parked_patch       (parked_patch),
        .setup_write_wanted (setup_write_wanted),
        .parked_take        (parked_take),
        .pipe_park          (pipe_park),
        .setup_read         (setup_read),
        .setup_slot         (setup_slot),
        .setup_triangle     (setup_triangle),
        .lane_load          (lane_load),
        .load_patch         (load_patch),
        .load_hit           (load_hit),
        .order_push         (order_push),
        .order_lane         (order_lane)
    );

    // ------------------------------------------------------------------
    // Intake hold
    // ------------------------------------------------------------------

    // The parked-hit buffer must have room for every hit between intake
    // and the dispatch decision plus the next one. The count is taken
    // after this cycle's parking and dispatch.
    wire [2:0] in_flight = {2'b00, intake_valid} + {2'b00, ag_valid}
                         + {2'b00, r3_valid} + {2'b00, r3b_valid};
    wire [2:0] room      = free_count - {2'b00, pipe_park} + {2'b00, parked_take};
    wire       room_ok   = room > in_flight;

    assign intake_hold = sweep_hold | ~room_ok | fill_wait;

    // ------------------------------------------------------------------
    // Invalidate drain
    // ------------------------------------------------------------------

    wire pipeline_empty = ~intake_valid & ~ag_valid & ~r3_valid & ~r3b_valid & ~g4_valid;

    assign drained = pipeline_empty & ~st_parked & outstanding_zero & ~miss_valid
                   & ~row_pending & ~row_accept;

endmodule
