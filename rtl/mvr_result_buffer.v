// ----------------------------------------------------------------------
// mvr_result_buffer.v
// Two-entry lane result buffer
// ----------------------------------------------------------------------

module mvr_result_buffer (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // Field writes of the entry being filled: tu with the tag, tv, nx,
    // ny, then nz, which completes the entry
    input  wire [4:0]   write,
    input  wire [31:0]  value,
    input  wire [15:0]  tag,

    // The entry to be filled next still holds an unread result
    output wire         full,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [175:0] out_data,
    output wire         taken
);

    reg       write_q;
    reg       read_q;
    reg [1:0] valid_q;

    wire [351:0] entries;

    assign full      = valid_q[write_q];
    assign out_valid = valid_q[read_q];
    assign out_data  = read_q ? entries[176 +: 176] : entries[0 +: 176];
    assign taken     = out_valid & out_ready;

    // ------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------

    genvar e;
    genvar f;
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_entry
            wire [4:0]  field_clk;
            reg  [31:0] nx_q;
            reg  [31:0] ny_q;
            reg  [31:0] nz_q;
            reg  [31:0] tu_q;
            reg  [31:0] tv_q;
            reg  [15:0] tag_q;

            for (f = 0; f < 5; f = f + 1) begin : g_field
                mvr_clock_gate u_field_gate (
                    .clk         (clk),
                    .enable      (write[f] & (write_q == e)),
                    .test_enable (scan_en),
                    .gated_clk   (field_clk[f])
                );
            end

            always @(posedge field_clk[0]) begin
                tu_q  <= value;
                tag_q <= tag;
            end

            always @(posedge field_clk[1]) begin
                tv_q <= value;
            end

            always @(posedge field_clk[2]) begin
                nx_q <= value;
            end

            always @(posedge field_clk[3]) begin
                ny_q <= value;
            end

            always @(posedge field_clk[4]) begin
                nz_q <= value;
            end

            assign entries[176*e +: 176] = {tag_q, tv_q, tu_q, nz_q, ny_q, nx_q};
        end
    endgenerate

    // ------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            write_q <= 1'b0;
            read_q  <= 1'b0;
            valid_q <= 2'b00;
        end else begin
            if (write[4]) begin
                write_q          <= ~write_q;
                valid_q[write_q] <= 1'b1;
            end
            if (taken) begin
                read_q          <= ~read_q;
                valid_q[read_q] <= 1'b0;
            end
        end
    end

endmodule
