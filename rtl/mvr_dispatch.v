// ----------------------------------------------------------------------
// mvr_dispatch.v
// Lane choice, assembly register and lane load
// ----------------------------------------------------------------------

module mvr_dispatch #(
    parameter LANES = 3
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire [3:0]   lane_free,

    // Hit in G4
    input  wire         pipe_valid,
    input  wire         pipe_complete,
    input  wire [93:0]  pipe_hit,
    input  wire [395:0] pipe_patch,

    // Oldest complete parked hit
    input  wire         parked_ready,
    input  wire [93:0]  parked_hit,
    input  wire [395:0] parked_patch,

    input  wire         setup_write_wanted,

    output wire         parked_take,
    output wire         pipe_park,
    output wire         setup_read,
    output wire [5:0]   setup_slot,
    output wire [22:0]  setup_triangle,

    output reg  [3:0]   lane_load,
    output reg  [395:0] load_patch,
    output wire [95:0]  load_hit,
    output reg          order_push,
    output reg  [1:0]   order_lane
);

    // ------------------------------------------------------------------
    // Free lanes
    // ------------------------------------------------------------------

    // A lane loaded in this cycle still shows free, so it is skipped
    localparam [3:0] PRESENT = (4'd1 << LANES) - 4'd1;

    wire [3:0] available = lane_free & PRESENT & ~lane_load;
    wire       any_free  = |available;

    // ------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------

    // A complete parked hit goes first and the hit in G4 parks. While a
    // setup write waits for the macros the parked hit holds back, and the
    // hit in G4 parks too, so resident hits keep their acceptance order.
    wire parked_go = parked_ready & any_free & ~setup_write_wanted;
    wire pipe_go   = pipe_valid & pipe_complete & any_free & ~parked_ready;
    wire go        = parked_go | pipe_go;

    assign parked_take    = parked_go;
    assign pipe_park      = pipe_valid & ~pipe_go;
    assign setup_read     = go;
    assign setup_slot     = parked_go ? parked_hit[21:16] : pipe_hit[21:16];
    assign setup_triangle = parked_go ? parked_hit[44:22] : pipe_hit[44:22];

    // ------------------------------------------------------------------
    // Round robin
    // ------------------------------------------------------------------

    reg  [1:0] last_q;
    reg  [1:0] pick;

    // Later tests win, so the lane after the last one has priority
    always @* begin
        pick = last_q;
        if (available[last_q + 2'd3]) begin
            pick = last_q + 2'd3;
        end
        if (available[last_q + 2'd2]) begin
            pick = last_q + 2'd2;
        end
        if (available[last_q + 2'd1]) begin
            pick = last_q + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            last_q     <= 2'd0;
            lane_load  <= 4'd0;
            order_push <= 1'b0;
            order_lane <= 2'd0;
        end else begin
            lane_load  <= {4{go}} & (4'd1 << pick);
            order_push <= go;
            order_lane <= pick;
            if (go) begin
                last_q <= pick;
            end
        end
    end

    // ------------------------------------------------------------------
    // Assembly register and hit
    // ------------------------------------------------------------------

    wire       load_clk;
    reg [93:0] hit_q;

    mvr_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (go),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    always @(posedge load_clk) begin
        load_patch <= parked_go ? parked_patch : pipe_patch;
        hit_q      <= parked_go ? parked_hit : pipe_hit;
    end

    assign load_hit = {2'b00, hit_q};

endmodule
