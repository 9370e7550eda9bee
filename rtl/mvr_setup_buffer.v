// ----------------------------------------------------------------------
// mvr_setup_buffer.v
// Setup record collector, macros and slot valid bits
// ----------------------------------------------------------------------

module mvr_setup_buffer (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // Beat in the fill register
    input  wire         beat_valid,
    input  wire [1:0]   beat,
    input  wire [5:0]   beat_slot,
    input  wire [22:0]  beat_triangle,
    input  wire [127:0] beat_payload,
    output wire         beat_take,
    output wire         write_wanted,

    // Read for a dispatch, sampled at the edge ending the cycle
    input  wire         read_enable,
    input  wire [5:0]   read_slot,
    input  wire [22:0]  read_triangle,
    output wire [511:0] record,

    output reg          ev_mismatch,
    output reg          ev_invalid_slot,
    output reg          ev_setup_error
);

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    // expect_q is the next beat of the open sequence, 0 when none is open
    reg [1:0]  expect_q;
    reg [5:0]  sequence_slot_q;
    reg [22:0] sequence_triangle_q;

    wire same_record = (beat_slot == sequence_slot_q) & (beat_triangle == sequence_triangle_q);
    wire continues   = (beat == expect_q) & ((expect_q == 2'd0) | same_record);
    wire complete    = continues & (beat == 2'd3);

    assign write_wanted = beat_valid & complete;
    assign beat_take    = beat_valid & ~(complete & read_enable);

    wire setup_write = write_wanted & ~read_enable;
    wire collect     = beat_valid & (beat != 2'd3) & (continues | (beat == 2'd0));

    always @(posedge clk) begin
        if (rst) begin
            expect_q <= 2'd0;
        end else if (collect) begin
            expect_q <= beat + 2'd1;
        end else if (beat_take) begin
            expect_q <= 2'd0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            ev_setup_error <= 1'b0;
        end else begin
            ev_setup_error <= beat_valid & ~continues;
        end
    end

    // ------------------------------------------------------------------
    // Collector
    // ------------------------------------------------------------------

    wire [2:0]   collect_clk;
    wire [383:0] collector_q;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_beat
            localparam [1:0] BEAT = k;

            mvr_clock_gate u_gate (
                .clk         (clk),
                .enable      (collect & (beat == BEAT)),
                .test_enable (scan_en),
                .gated_clk   (collect_clk[k])
            );

            reg [127:0] beat_q;

            always @(posedge collect_clk[k]) begin
                beat_q <= beat_payload;
            end

            assign collector_q[128*k +: 128] = beat_q;
        end
    endgenerate

    always @(posedge collect_clk[0]) begin
        sequence_slot_q     <= beat_slot;
        sequence_triangle_q <= beat_triangle;
    end

    // ------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------

    // Bits 502:480 take the header's triangle ID, bits 511:503 are zero
    wire [255:0] low_write  = collector_q[255:0];
    wire [255:0] high_write = {9'd0, beat_triangle, beat_payload[95:0], collector_q[383:256]};
    wire [5:0]   address    = read_enable ? read_slot : beat_slot;

    wire [255:0] low_read;
    wire [255:0] high_read;

    mvr_setup_ram u_low_ram (
        .clk        (clk),
        .enable     (read_enable | setup_write),
        .write      (setup_write),
        .address    (address),
        .write_data (low_write),
        .read_data  (low_read)
    );

    mvr_setup_ram u_high_ram (
        .clk        (clk),
        .enable     (read_enable | setup_write),
        .write      (setup_write),
        .address    (address),
        .write_data (high_write),
        .read_data  (high_read)
    );

    // ------------------------------------------------------------------
    // Slot valid bits
    // ------------------------------------------------------------------

    reg [63:0] slot_valid_q;

    always @(posedge clk) begin
        if (rst) begin
            slot_valid_q <= 64'd0;
        end else if (setup_write) begin
            slot_valid_q[beat_slot] <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------

    reg        read_q;
    reg        valid_q;
    reg [22:0] triangle_q;

    always @(posedge clk) begin
        if (rst) begin
            read_q  <= 1'b0;
            valid_q <= 1'b0;
        end else begin
            read_q  <= read_enable;
            valid_q <= slot_valid_q[read_slot];
        end
    end

    always @(posedge clk) begin
        if (read_enable) begin
            triangle_q <= read_triangle;
        end
    end

    assign record = {high_read, low_read} & {512{valid_q}};

    wire [22:0] stored_triangle = high_read[246:224];

    always @(posedge clk) begin
        if (rst) begin
            ev_mismatch     <= 1'b0;
            ev_invalid_slot <= 1'b0;
        end else begin
            ev_mismatch     <= read_q & valid_q & (stored_triangle != triangle_q);
            ev_invalid_slot <= read_q & ~valid_q;
        end
    end

endmodule
