// ----------------------------------------------------------------------
// mvr_intake.v
// Hit intake register and hit_ready
// ----------------------------------------------------------------------

module mvr_intake (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        hit_valid,
    output wire        hit_ready,
    input  wire [95:0] hit_data,

    input  wire        hold,

    output reg         intake_valid,
    output wire [95:0] intake_hit,

    output reg         ev_hit,
    output reg         ev_hit_reserved
);

    // ------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------

    // hit_ready is a flop. hold is the front end's view of the next
    // cycle, and an accepted hit always leaves one idle cycle behind it.
    reg  ready_q;
    wire accept = hit_valid & ready_q;

    assign hit_ready = ready_q;

    always @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ~accept & ~hold;
        end
    end

    // ------------------------------------------------------------------
    // Intake register
    // ------------------------------------------------------------------

    wire       intake_clk;
    reg [93:0] hit_q;

    mvr_clock_gate u_intake_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (intake_clk)
    );

    always @(posedge intake_clk) begin
        hit_q <= hit_data[93:0];
    end

    // Reserved bits are cleared here and only counted
    assign intake_hit = {2'b00, hit_q};

    // ------------------------------------------------------------------
    // Valid and events
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            intake_valid    <= 1'b0;
            ev_hit          <= 1'b0;
            ev_hit_reserved <= 1'b0;
        end else begin
            intake_valid    <= accept;
            ev_hit          <= accept;
            ev_hit_reserved <= accept & (|hit_data[95:94]);
        end
    end

endmodule
