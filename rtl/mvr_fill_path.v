// ----------------------------------------------------------------------
// mvr_fill_path.v
// Fill register, fill_ready and row write scheduling
// ----------------------------------------------------------------------

module mvr_fill_path (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire [159:0] fill_data,

    // Bank use now and in the next cycle
    input  wire [7:0]   bank_busy,
    input  wire [7:0]   second_next,
    input  wire         first_next,
    input  wire         setup_read_next,
    input  wire         sweep_active,
    input  wire         sweep_next,

    // Row fill
    output wire [7:0]   row_request,
    output wire         row_write,
    output wire [7:0]   row_set,
    output wire [31:0]  row_tag,
    output wire [127:0] payload,
    output wire [22:0]  triangle,
    output wire [1:0]   line,
    output wire [5:0]   row,

    // Setup beat
    output wire         beat_valid,
    output wire [1:0]   beat,
    output wire [5:0]   slot,
    input  wire         beat_take,

    output wire         row_accept,
    output wire         row_answer,
    output wire         row_pending,
    output wire         wait_block
);

    // ------------------------------------------------------------------
    // Fill register
    // ------------------------------------------------------------------

    reg          ready_q;
    reg          full_q;
    reg  [159:0] fill_q;
    wire         fill_clk;

    wire accept = fill_valid & ready_q;

    assign fill_ready = ready_q;
    assign row_accept = accept & ~fill_data[159];

    // The register loads in every cycle in which fill_ready is high, valid
    // or not, so that the gate enable comes from a flop and not from the
    // fill_valid port. A held fill always moves on in such a cycle.
    mvr_clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (ready_q),
        .test_enable (scan_en),
        .gated_clk   (fill_clk)
    );

    always @(posedge fill_clk) begin
        fill_q <= fill_data;
    end

    // ------------------------------------------------------------------
    // Header fields
    // ------------------------------------------------------------------

    wire       kind = fill_q[159];
    wire [2:0] bank = fill_q[130:128];

    assign triangle = fill_q[158:136];
    assign line     = fill_q[135:134];
    assign row      = fill_q[133:128];
    assign beat     = fill_q[135:134];
    assign slot     = fill_q[133:128];
    assign payload  = fill_q[127:0];

    assign row_set = {row[5:3], line, 3'b000} ^ triangle[7:0];
    assign row_tag = {11'd0, 1'b1, triangle[22:3]};

    // ------------------------------------------------------------------
    // Moving on
    // ------------------------------------------------------------------

    // A row fill is written in a cycle in which its bank is not read
    wire row_here = full_q & ~kind & ~sweep_active;

    assign row_request = {8{row_here}} & (8'd1 << bank);
    assign row_write   = row_here & ~bank_busy[bank];
    assign beat_valid  = full_q & kind;
    assign row_pending = full_q & ~kind;

    wire move      = row_write | (beat_valid & beat_take);
    wire full_next = accept | (full_q & ~move);

    reg arrived_q;

    always @(posedge clk) begin
        if (rst) begin
            full_q    <= 1'b0;
            arrived_q <= 1'b0;
        end else begin
            full_q    <= full_next;
            arrived_q <= accept;
        end
    end

    // A row answers its miss request in the cycle after acceptance
    assign row_answer = arrived_q & ~kind;

    // ------------------------------------------------------------------
    // fill_ready
    // ------------------------------------------------------------------

    // fill_ready is a flop, so it rises for a full register only when the
    // fill in it is certain to move on in the next cycle. First reads of
    // the next cycle are not known yet, so a hit in A1 counts as a read of
    // every bank. A setup beat 3 waits only for a hit that reaches G4.
    wire         next_kind = accept ? fill_data[159] : fill_q[159];
    wire [2:0]   next_bank = accept ? fill_data[130:128] : fill_q[130:128];
    wire [1:0]   next_beat = accept ? fill_data[135:134] : fill_q[135:134];

    wire next_row_clear  = ~second_next[next_bank] & ~first_next & ~sweep_next;
    wire next_beat_clear = (next_beat != 2'd3) | ~setup_read_next;
    wire next_clear      = next_kind ? next_beat_clear : next_row_clear;

    always @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ~sweep_next & (~full_next | next_clear);
        end
    end

    // ------------------------------------------------------------------
    // Wait bound
    // ------------------------------------------------------------------

    // A row fill that missed its cycle and is not sure of the next one
    // stops the intake. Hits already accepted read for at most three more
    // cycles, so the fill is written within 4 cycles of waiting.
    wire row_clear = ~second_next[bank] & ~first_next & ~sweep_next;

    assign wait_block = row_pending & ~row_write & ~row_clear;

endmodule
