// ----------------------------------------------------------------------
// mvr_arbiter.v
// Lane results in dispatch order to the result port
// ----------------------------------------------------------------------

module mvr_arbiter #(
    parameter LANES = 3
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         order_push,
    input  wire [1:0]   order_lane,

    input  wire [3:0]   out_valid,
    output wire [3:0]   out_ready,
    input  wire [703:0] out_data,

    output reg          res_valid,
    input  wire         res_ready,
    output wire [175:0] res_data,

    output reg          ev_result
);

    // A lane holds at most four hits that have not left, so the queue
    // never holds more than 4 * LANES lane numbers.
    localparam integer DEPTH = 4 * LANES;

    // ------------------------------------------------------------------
    // Order queue
    // ------------------------------------------------------------------

    reg  [3:0]         head_q;
    reg  [3:0]         tail_q;
    reg  [4:0]         count_q;
    wire [2*DEPTH-1:0] queue;

    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : g_slot
            wire      slot_clk;
            reg [1:0] lane_q;

            mvr_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (order_push & ({28'd0, tail_q} == k)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                lane_q <= order_lane;
            end

            assign queue[2*k +: 2] = lane_q;
        end
    endgenerate

    // Head slot, selected slot by slot. An indexed part-select through
    // the 4-bit head pointer would reach past the DEPTH slots, which
    // synthesis reports as an out-of-range read.
    reg [1:0] oldest;
    integer   slot;

    always @(*) begin
        oldest = 2'd0;
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
            if ({28'd0, head_q} == slot) begin
                oldest = queue[2*slot +: 2];
            end
        end
    end

    wire       waiting   = count_q != 5'd0;
    wire       head_last = {28'd0, head_q} == DEPTH - 1;
    wire       tail_last = {28'd0, tail_q} == DEPTH - 1;

    // ------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------

    // A result is taken only into an empty output register, so res_ready,
    // which arrives late from outside, reaches no lane. The port then
    // carries at most one result every second cycle, twice the rate of
    // four lanes.
    wire load = ~res_valid;
    wire take = waiting & out_valid[oldest] & load;

    assign out_ready = {4{waiting & load}} & (4'd1 << oldest);

    wire         result_clk;
    reg  [175:0] result_q;

    mvr_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        result_q <= out_data[176*oldest +: 176];
    end

    assign res_data = result_q;

    // ------------------------------------------------------------------
    // Queue and port control
    // ------------------------------------------------------------------

    // ev_result is registered, one cycle after the transfer
    always @(posedge clk) begin
        if (rst) begin
            head_q    <= 4'd0;
            tail_q    <= 4'd0;
            count_q   <= 5'd0;
            res_valid <= 1'b0;
            ev_result <= 1'b0;
        end else begin
            if (take) begin
                head_q <= head_last ? 4'd0 : head_q + 4'd1;
            end
            if (order_push) begin
                tail_q <= tail_last ? 4'd0 : tail_q + 4'd1;
            end
            count_q   <= count_q + {4'd0, order_push} - {4'd0, take};
            res_valid <= take | (res_valid & ~res_ready);
            ev_result <= res_valid & res_ready;
        end
    end

endmodule
