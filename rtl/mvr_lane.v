// ----------------------------------------------------------------------
// mvr_lane.v
// Reconstruction lane: vertices, normals and result
// ----------------------------------------------------------------------

module mvr_lane (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         lane_load,
    input  wire [395:0] load_patch,
    input  wire [95:0]  load_hit,
    input  wire [511:0] load_record,
    output wire         lane_free,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [175:0] out_data
);

    // Every hit follows one schedule, counted in phases from the edge at
    // which its input registers are loaded; phase 0 is the cycle after
    // that edge. Phase marks run down a shift register and time every
    // register group. The whole lane holds while a result is due at
    // phase 33 and its buffer is full, so the schedule is kept in phases
    // rather than cycles.
    //
    //   0 to 11    input registers in use: geometry, entry order, base
    //              constants, corner texture coordinates
    //   3 to 21    interpolation and displacement, one vertex a cycle,
    //              component y two phases and z four behind x
    //   18 to 22   ring positions taken, by component
    //   19 to 33   corner sums, cross products, corner normals
    //   25 to 41   weighted sums, texture division, binary32 conversion
    //   33 to 41   result fields written; out_valid from phase 42
    //
    // Every register group serves a hit within 12 phases and loads are at
    // least 12 phases apart, so two hits never meet in one group.

    // ------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------

    // Patch entries that any hit can fetch, in patch index order
    localparam [137:0] FETCHED_AT = {6'd32, 6'd31, 6'd30, 6'd27, 6'd26, 6'd25,
                                     6'd22, 6'd21, 6'd20, 6'd19, 6'd17, 6'd16,
                                     6'd15, 6'd14, 6'd13, 6'd12, 6'd11, 6'd10,
                                     6'd9,  6'd8,  6'd7,  6'd5,  6'd2};

    wire [252:0] patch_now;

    genvar k;
    generate
        for (k = 0; k < 23; k = k + 1) begin : g_patch
            assign patch_now[11*k +: 11] = load_patch[11*FETCHED_AT[6*k +: 6] +: 11];
        end
    endgenerate

    // The record's triangle ID, the hit's slot and triangle and the
    // unfetched patch entries are not used here
    wire unused_load = ^{load_patch, load_hit, load_record};

    wire         input_clk;
    reg  [252:0] patch_q;
    reg  [479:0] record_q;
    reg  [15:0]  tag_q;
    reg  [2:0]   level_q;
    reg  [4:0]   i_q;
    reg  [4:0]   j_q;
    reg          down_q;
    reg  [2:0]   decimate_q;
    reg  [31:0]  weights_q;

    mvr_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (lane_load),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        patch_q    <= patch_now;
        record_q   <= load_record[479:0];
        tag_q      <= load_hit[15:0];
        level_q    <= load_hit[47:45];
        i_q        <= load_hit[52:48];
        j_q        <= load_hit[57:53];
        down_q     <= load_hit[58];
        decimate_q <= load_hit[61:59];
        weights_q  <= load_hit[93:62];
    end

    // ------------------------------------------------------------------
    // Phase marks and lane_free
    // ------------------------------------------------------------------

    reg  [41:0] mark_q;
    reg  [2:0]  count_q;
    wire        buffer_full;
    wire        taken;

    // The only hold: a result is due in a full buffer
    wire advance = ~(mark_q[33] & buffer_full);

    always @(posedge clk) begin
        if (rst) begin
            mark_q <= 42'd0;
        end else if (advance) begin
            mark_q <= {mark_q[40:0], lane_load};
        end else begin
            mark_q[0] <= mark_q[0] | lane_load;
        end
    end

    // Hits loaded and not yet taken, at most 4
    always @(posedge clk) begin
        if (rst) begin
            count_q <= 3'd0;
        end else begin
            count_q <= count_q + {2'b00, lane_load} - {2'b00, taken};
        end
    end

    // A hit at phase 10 now is at phase 11, its last in the input
    // registers, when the next load comes. With at most three hits in the
    // lane the buffer cannot be full at phase 33 while a hit is in the
    // input registers, so no hold can come in between.
    assign lane_free = ~count_q[2] & ~|mark_q[9:0];

    // ------------------------------------------------------------------
    // Entry order and base constants
    // ------------------------------------------------------------------

    wire [1:0]   shift_ref;
    wire [11:0]  slot_inside;
    wire [221:0] chain;
    wire [39:0]  chain_writes;

    mvr_entry_select u_select (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .advance      (advance),
        .phase        (mark_q[12:0]),
        .level        (level_q),
        .i            (i_q),
        .j            (j_q),
        .down         (down_q),
        .decimate     (decimate_q),
        .patch        (patch_q),
        .shift_ref    (shift_ref),
        .slot_inside  (slot_inside),
        .chain        (chain),
        .chain_writes (chain_writes)
    );

    wire [74:0]  direction_base;
    wire [74:0]  direction_column;
    wire [74:0]  direction_row;
    wire [65:0]  position_base;
    wire [65:0]  position_column;
    wire [65:0]  position_row;
    wire [119:0] texture;

    mvr_base_unit u_base (
        .clk              (clk),
        .scan_en          (scan_en),
        .advance          (advance),
        .phase            (mark_q[13:0]),
        .record           (record_q),
        .level            (level_q),
        .i                (i_q),
        .j                (j_q),
        .down             (down_q),
        .shift_ref        (shift_ref),
        .direction_base   (direction_base),
        .direction_column (direction_column),
        .direction_row    (direction_row),
        .position_base    (position_base),
        .position_column  (position_column),
        .position_row     (position_row),
        .texture          (texture)
    );

    // ------------------------------------------------------------------
    // Vertex units
    // ------------------------------------------------------------------

    // Component k reads the entry chain 2 * k stages further down: stage
    // 2 + 2k for its direction, 3 + 2k for its position and product,
    // 4 + 2k for the sum and 5 + 2k for the writes.
    wire [36:0] stage2 = chain[0 +: 37];
    wire [36:0] stage3 = chain[37 +: 37];
    wire [36:0] stage4 = chain[74 +: 37];
    wire [36:0] stage5 = chain[111 +: 37];
    wire [36:0] stage6 = chain[148 +: 37];
    wire [36:0] stage7 = chain[185 +: 37];

    wire [2:0]  direction_valid      = {stage6[0], stage4[0], stage2[0]};
    wire [17:0] direction_offset     = {stage6[17:12], stage4[17:12], stage2[17:12]};
    wire [2:0]  product_valid        = {stage7[0], stage5[0], stage3[0]};
    wire [17:0] product_offset       = {stage7[17:12], stage5[17:12], stage3[17:12]};
    wire [32:0] product_displacement = {stage7[11:1], stage5[11:1], stage3[11:1]};
    wire [2:0]  sum_valid            = {chain_writes[0], stage6[0], stage4[0]};
    wire [59:0] write_entry          = {chain_writes[39:20],
                                        stage7[36:18], stage7[0],
                                        stage5[36:18], stage5[0]};

    wire unused_chain = ^{stage2[36:18], stage2[11:1], stage3[36:18], stage4[36:18],
                          stage4[11:1], stage6[36:18], stage6[11:1], chain_writes[19:1]};

    wire [2:0]  direct_write;
    wire [11:0] direct_slot;
    wire [47:0] direct_value;
    wire [2:0]  average_write;
    wire [11:0] average_slot;
    wire [47:0] average_value;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_vertex
            mvr_vertex_unit u_vertex (
                .clk                  (clk),
                .rst                  (rst),
                .scan_en              (scan_en),
                .advance              (advance),
                .direction_base       (direction_base[25*k +: 25]),
                .direction_column     (direction_column[25*k +: 25]),
                .direction_row        (direction_row[25*k +: 25]),
                .position_base        (position_base[22*k +: 22]),
                .position_column      (position_column[22*k +: 22]),
                .position_row         (position_row[22*k +: 22]),
                .direction_valid      (direction_valid[k]),
                .direction_offset     (direction_offset[6*k +: 6]),
                .product_valid        (product_valid[k]),
                .product_offset       (product_offset[6*k +: 6]),
                .product_displacement (product_displacement[11*k +: 11]),
                .sum_valid            (sum_valid[k]),
                .write_entry          (write_entry[20*k +: 20]),
                .direct_write         (direct_write[k]),
                .direct_slot          (direct_slot[4*k +: 4]),
                .direct_value         (direct_value[16*k +: 16]),
                .average_write        (average_write[k]),
                .average_slot         (average_slot[4*k +: 4]),
                .average_value        (average_value[16*k +: 16])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Hit fields along the schedule
    // ------------------------------------------------------------------

    // Each register is loaded once a hit's previous holder has made its
    // last use of it: early in phase 11, sums in 17, late in 23 and
    // pass in 24.
    wire        early_clk;
    wire        sums_clk;
    wire        late_clk;
    wire        pass_clk;
    reg  [15:0] early_tag_q;
    reg  [31:0] early_weights_q;
    reg  [11:0] early_inside_q;
    reg         early_down_q;
    reg  [11:0] sums_inside_q;
    reg         sums_down_q;
    reg  [15:0] late_tag_q;
    reg  [31:0] late_weights_q;
    reg  [31:0] pass_weights_q;

    mvr_clock_gate u_early_gate (
        .clk         (clk),
        .enable      (advance & mark_q[11]),
        .test_enable (scan_en),
        .gated_clk   (early_clk)
    );

    mvr_clock_gate u_sums_gate (
        .clk         (clk),
        .enable      (advance & mark_q[17]),
        .test_enable (scan_en),
        .gated_clk   (sums_clk)
    );

    mvr_clock_gate u_late_gate (
        .clk         (clk),
        .enable      (advance & mark_q[23]),
        .test_enable (scan_en),
        .gated_clk   (late_clk)
    );

    mvr_clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (advance & mark_q[24]),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
    );

    always @(posedge early_clk) begin
        early_tag_q     <= tag_q;
        early_weights_q <= weights_q;
        early_inside_q  <= slot_inside;
        early_down_q    <= down_q;
    end

    always @(posedge sums_clk) begin
        sums_inside_q <= early_inside_q;
        sums_down_q   <= early_down_q;
    end

    always @(posedge late_clk) begin
        late_tag_q     <= early_tag_q;
        late_weights_q <= early_weights_q;
    end

    always @(posedge pass_clk) begin
        pass_weights_q <= late_weights_q;
    end

    // ------------------------------------------------------------------
    // Normals and weighted sums
    // ------------------------------------------------------------------

    wire [296:0] normals;

    mvr_normal_unit u_normal (
        .clk           (clk),
        .scan_en       (scan_en),
        .advance       (advance),
        .phase         (mark_q[33:18]),
        .direct_write  (direct_write),
        .direct_slot   (direct_slot),
        .direct_value  (direct_value),
        .average_write (average_write),
        .average_slot  (average_slot),
        .average_value (average_value),
        .slot_inside   (sums_inside_q),
        .down          (sums_down_q),
        .normals       (normals)
    );

    wire [31:0] value;

    mvr_shading_unit u_shading (
        .clk     (clk),
        .scan_en (scan_en),
        .advance (advance),
        .phase   (mark_q[40:19]),
        .texture (texture),
        .normals (normals),
        .weights (pass_weights_q),
        .value   (value)
    );

    // ------------------------------------------------------------------
    // Result buffer
    // ------------------------------------------------------------------

    wire [4:0] field_write = {5{advance}} & {mark_q[41], mark_q[39], mark_q[37], mark_q[35], mark_q[33]};

    mvr_result_buffer u_buffer (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .write     (field_write),
        .value     (value),
        .tag       (late_tag_q),
        .full      (buffer_full),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data),
        .taken     (taken)
    );

endmodule
