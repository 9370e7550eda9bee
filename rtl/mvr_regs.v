// ----------------------------------------------------------------------
// mvr_regs.v
// Counters, error bits, status and invalidate command
// ----------------------------------------------------------------------

module mvr_regs #(
    parameter LANES = 3
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        ev_hit,
    input  wire        ev_miss,
    input  wire        ev_result,
    input  wire        ev_mismatch,
    input  wire        ev_invalid_slot,
    input  wire        ev_setup_error,
    input  wire        ev_hit_reserved,

    input  wire        st_sweep,
    input  wire        st_invalidate,
    input  wire        st_parked,

    output reg         cmd_invalidate,
    input  wire        reset_request,
    output wire        core_up,

    input  wire        control_write,
    input  wire [3:0]  error_clear,
    input  wire [5:0]  read_address,
    output reg  [31:0] read_data
);

    // ------------------------------------------------------------------
    // Register offsets
    // ------------------------------------------------------------------

    localparam [5:0] CONTROL       = 6'd0;
    localparam [5:0] STATUS        = 6'd1;
    localparam [5:0] ERROR         = 6'd2;
    localparam [5:0] HITS          = 6'd3;
    localparam [5:0] MISSES        = 6'd4;
    localparam [5:0] RESULTS       = 6'd5;
    localparam [5:0] MISMATCHES    = 6'd6;
    localparam [5:0] INVALID_SLOTS = 6'd7;

    localparam [31:0] LANE_COUNT   = LANES;

    // ------------------------------------------------------------------
    // Commands from axi_clk
    // ------------------------------------------------------------------

    // Each level is an axi_clk flop held for two clk cycles. The crossing is
    // a single-cycle synchronous path, since axi_clk is clk divided by two at
    // the source. The previous-value flops have no reset, so a level that
    // starts during a core reset gives no pulse.
    reg       control_previous;
    reg [3:0] error_clear_previous;

    always @(posedge clk) begin
        control_previous     <= control_write;
        error_clear_previous <= error_clear;
    end

    wire [3:0] error_clear_pulse = error_clear & ~error_clear_previous;

    always @(posedge clk) begin
        if (rst) begin
            cmd_invalidate <= 1'b0;
        end else begin
            cmd_invalidate <= control_write & ~control_previous;
        end
    end

    // The AXI4-Lite side closes its readies on the request, a clk edge
    // before the core enters reset, and opens them only once both are low.
    assign core_up = ~rst & ~reset_request;

    // ------------------------------------------------------------------
    // Error bits
    // ------------------------------------------------------------------

    wire [3:0] error_event = {ev_hit_reserved, ev_setup_error, ev_invalid_slot, ev_mismatch};

    reg  [3:0] error_bits;

    // An event in the cycle of a clear wins, so it is never lost
    always @(posedge clk) begin
        if (rst) begin
            error_bits <= 4'b0;
        end else begin
            error_bits <= (error_bits & ~error_clear_pulse) | error_event;
        end
    end

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------

    wire [4:0] count_event = {ev_invalid_slot, ev_mismatch, ev_result, ev_miss, ev_hit};
    wire [4:0] count_clk;

    reg  [31:0] hit_count;
    reg  [31:0] miss_count;
    reg  [31:0] result_count;
    reg  [31:0] mismatch_count;
    reg  [31:0] invalid_slot_count;

    genvar k;
    generate
        for (k = 0; k < 5; k = k + 1) begin : counter_gate
            mvr_clock_gate u_gate (
                .clk         (clk),
                .enable      (count_event[k] | rst),
                .test_enable (scan_en),
                .gated_clk   (count_clk[k])
            );
        end
    endgenerate

    always @(posedge count_clk[0]) begin
        if (rst) begin
            hit_count <= 32'd0;
        end else begin
            hit_count <= hit_count + 32'd1;
        end
    end

    always @(posedge count_clk[1]) begin
        if (rst) begin
            miss_count <= 32'd0;
        end else begin
            miss_count <= miss_count + 32'd1;
        end
    end

    always @(posedge count_clk[2]) begin
        if (rst) begin
            result_count <= 32'd0;
        end else begin
            result_count <= result_count + 32'd1;
        end
    end

    always @(posedge count_clk[3]) begin
        if (rst) begin
            mismatch_count <= 32'd0;
        end else begin
            mismatch_count <= mismatch_count + 32'd1;
        end
    end

    always @(posedge count_clk[4]) begin
        if (rst) begin
            invalid_slot_count <= 32'd0;
        end else begin
            invalid_slot_count <= invalid_slot_count + 32'd1;
        end
    end

    // ------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------

    // Sampled by an axi_clk flop over the synchronous path
    always @(*) begin
        case (read_address)
            CONTROL:       read_data = 32'd0;
            STATUS:        read_data = {20'd0, LANE_COUNT[3:0], 5'd0, st_parked, st_invalidate, st_sweep};
            ERROR:         read_data = {28'd0, error_bits};
            HITS:          read_data = hit_count;
            MISSES:        read_data = miss_count;
            RESULTS:       read_data = result_count;
            MISMATCHES:    read_data = mismatch_count;
            INVALID_SLOTS: read_data = invalid_slot_count;
            default:       read_data = 32'd0;
        endcase
    end

endmodule
