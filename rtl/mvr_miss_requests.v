// ----------------------------------------------------------------------
// mvr_miss_requests.v
// Miss request register and outstanding-miss counter
// ----------------------------------------------------------------------

module mvr_miss_requests (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        request_valid,
    input  wire [39:0] request_data,
    output wire        request_take,

    output reg         miss_valid,
    input  wire        miss_ready,
    output reg  [39:0] miss_data,

    input  wire        row_answer,
    output wire        outstanding_zero,
    output reg         ev_miss
);

    // ------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------

    wire sent = miss_valid & miss_ready;
    wire load = request_valid & (~miss_valid | miss_ready);
    wire data_clk;

    assign request_take = load;

    always @(posedge clk) begin
        if (rst) begin
            miss_valid <= 1'b0;
        end else begin
            miss_valid <= load | (miss_valid & ~miss_ready);
        end
    end

    mvr_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        miss_data <= request_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            ev_miss <= 1'b0;
        end else begin
            ev_miss <= sent;
        end
    end

    // ------------------------------------------------------------------
    // Outstanding misses
    // ------------------------------------------------------------------

    // Fills that answer requests sent before a reset find the counter at
    // zero and leave it there. The width covers far more requests than
    // any decoder holds, so the counter is not saturated at the top.
    reg  [15:0] outstanding_q;
    wire        answered = row_answer & (|outstanding_q);

    always @(posedge clk) begin
        if (rst) begin
            outstanding_q <= 16'd0;
        end else begin
            outstanding_q <= outstanding_q + {15'd0, sent} - {15'd0, answered};
        end
    end

    assign outstanding_zero = ~|outstanding_q;

endmodule
