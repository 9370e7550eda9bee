// ----------------------------------------------------------------------
// mvr.v
// Micro-mesh vertex and normal reconstructor top
// ----------------------------------------------------------------------

module mvr #(
    parameter LANES = 3
) (
    input  wire         clk,
    input  wire         axi_clk,
    input  wire         rst_n,
    input  wire         axi_rst_n,

    input  wire         hit_valid,
    output wire         hit_ready,
    input  wire [95:0]  hit_data,

    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire [159:0] fill_data,

    output wire         miss_valid,
    input  wire         miss_ready,
    output wire [39:0]  miss_data,

    output wire         res_valid,
    input  wire         res_ready,
    output wire [175:0] res_data,

    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [7:0]   s_axi_awaddr,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [7:0]   s_axi_araddr,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,

    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    wire reset_request;
    reg  rst;
    wire axi_rst;

    mvr_reset_sync u_core_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (reset_request)
    );

    // The core enters reset one edge after its synchronizer, at R3, so that
    // the AXI4-Lite readies, which move only at axi_clk edges, are closed by
    // then whichever clk edge R2 falls on.
    always @(posedge clk) begin
        rst <= reset_request;
    end

    mvr_reset_sync u_axi_reset (
        .clk   (axi_clk),
        .rst_n (axi_rst_n),
        .rst   (axi_rst)
    );

    // ------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------

    // Chains are stitched after synthesis
    wire unused_scan = ^scan_in;

    assign scan_out = 16'd0;

    // ------------------------------------------------------------------
    // Address generator
    // ------------------------------------------------------------------

    wire         intake_valid;
    wire [95:0]  intake_hit;
    wire         ag_valid;
    wire [95:0]  ag_hit;
    wire [20:0]  ag_tag;
    wire [7:0]   bank_read;
    wire [63:0]  bank_set;
    wire [7:0]   bank_second;
    wire [63:0]  bank_set2;
    wire [23:0]  bank_prow;
    wire [15:0]  bank_line;
    wire [39:0]  bank_offset;
    wire [23:0]  bank_split;

    mvr_addrgen u_addrgen (
        .clk         (clk),
        .rst         (rst),
        .hit_valid   (intake_valid),
        .hit         (intake_hit),
        .ag_valid    (ag_valid),
        .ag_hit      (ag_hit),
        .ag_tag      (ag_tag),
        .bank_read   (bank_read),
        .bank_set    (bank_set),
        .bank_second (bank_second),
        .bank_set2   (bank_set2),
        .bank_prow   (bank_prow),
        .bank_line   (bank_line),
        .bank_offset (bank_offset),
        .bank_split  (bank_split)
    );

    // ------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------

    wire [3:0]   lane_free;
    wire [3:0]   lane_load;
    wire [395:0] load_patch;
    wire [95:0]  load_hit;
    wire [511:0] load_record;
    wire         order_push;
    wire [1:0]   order_lane;

    wire         ev_hit;
    wire         ev_miss;
    wire         ev_result;
    wire         ev_mismatch;
    wire         ev_invalid_slot;
    wire         ev_setup_error;
    wire         ev_hit_reserved;
    wire         st_sweep;
    wire         st_invalidate;
    wire         st_parked;
    wire         cmd_invalidate;

    mvr_frontend #(
        .LANES (LANES)
    ) u_frontend (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .hit_valid       (hit_valid),
        .hit_ready       (hit_ready),
        .hit_data        (hit_data),
        .fill_valid      (fill_valid),
        .fill_ready      (fill_ready),
        .fill_data       (fill_data),
        .miss_valid      (miss_valid),
        .miss_ready      (miss_ready),
        .miss_data       (miss_data),
        .intake_valid    (intake_valid),
        .intake_hit      (intake_hit),
        .ag_valid        (ag_valid),
        .ag_hit          (ag_hit),
        .ag_tag          (ag_tag),
        .bank_read       (bank_read),
        .bank_set        (bank_set),
        .bank_second     (bank_second),
        .bank_set2       (bank_set2),
        .bank_prow       (bank_prow),
        .bank_line       (bank_line),
        .bank_offset     (bank_offset),
        .bank_split      (bank_split),
        .lane_free       (lane_free),
        .lane_load       (lane_load),
        .load_patch      (load_patch),
        .load_hit        (load_hit),
        .load_record     (load_record),
        .order_push      (order_push),
        .order_lane      (order_lane),
        .ev_hit          (ev_hit),
        .ev_miss         (ev_miss),
        .ev_mismatch     (ev_mismatch),
        .ev_invalid_slot (ev_invalid_slot),
        .ev_setup_error  (ev_setup_error),
        .ev_hit_reserved (ev_hit_reserved),
        .st_sweep        (st_sweep),
        .st_invalidate   (st_invalidate),
        .st_parked       (st_parked),
        .cmd_invalidate  (cmd_invalidate)
    );

    // ------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------

    wire [3:0]   lane_out_valid;
    wire [3:0]   lane_out_ready;
    wire [703:0] lane_out_data;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : lane
            mvr_lane u_lane (
                .clk         (clk),
                .rst         (rst),
                .scan_en     (scan_en),
                .lane_load   (lane_load[k]),
                .load_patch  (load_patch),
                .load_hit    (load_hit),
                .load_record (load_record),
                .lane_free   (lane_free[k]),
                .out_valid   (lane_out_valid[k]),
                .out_ready   (lane_out_ready[k]),
                .out_data    (lane_out_data[176 * k +: 176])
            );
        end

        for (k = LANES; k < 4; k = k + 1) begin : absent_lane
            wire unused_lane = lane_load[k] | lane_out_ready[k];

            assign lane_free[k]                  = 1'b0;
            assign lane_out_valid[k]             = 1'b0;
            assign lane_out_data[176 * k +: 176] = 176'd0;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Result arbiter
    // ------------------------------------------------------------------

    mvr_arbiter #(
        .LANES (LANES)
    ) u_arbiter (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .order_push (order_push),
        .order_lane (order_lane),
        .out_valid  (lane_out_valid),
        .out_ready  (lane_out_ready),
        .out_data   (lane_out_data),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .res_data   (res_data),
        .ev_result  (ev_result)
    );

    // ------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------

    wire        core_up;
    wire        control_write;
    wire [3:0]  error_clear;
    wire [5:0]  read_address;
    wire [31:0] read_data;

    mvr_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .ev_hit          (ev_hit),
        .ev_miss         (ev_miss),
        .ev_result       (ev_result),
        .ev_mismatch     (ev_mismatch),
        .ev_invalid_slot (ev_invalid_slot),
        .ev_setup_error  (ev_setup_error),
        .ev_hit_reserved (ev_hit_reserved),
        .st_sweep        (st_sweep),
        .st_invalidate   (st_invalidate),
        .st_parked       (st_parked),
        .cmd_invalidate  (cmd_invalidate),
        .reset_request   (reset_request),
        .core_up         (core_up),
        .control_write   (control_write),
        .error_clear     (error_clear),
        .read_address    (read_address),
        .read_data       (read_data)
    );

    mvr_axi u_axi (
        .axi_clk       (axi_clk),
        .axi_rst       (axi_rst),
        .scan_en       (scan_en),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .core_up       (core_up),
        .control_write (control_write),
        .error_clear   (error_clear),
        .read_address  (read_address),
        .read_data     (read_data)
    );

endmodule
