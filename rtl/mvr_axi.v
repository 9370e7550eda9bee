// ----------------------------------------------------------------------
// mvr_axi.v
// AXI4-Lite slave for the control registers
// ----------------------------------------------------------------------

module mvr_axi (
    input  wire        axi_clk,
    input  wire        axi_rst,
    input  wire        scan_en,

    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [7:0]  s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [7:0]  s_axi_araddr,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,

    input  wire        core_up,
    output reg         control_write,
    output reg  [3:0]  error_clear,
    output reg  [5:0]  read_address,
    input  wire [31:0] read_data
);

    localparam [5:0] CONTROL = 6'd0;
    localparam [5:0] ERROR   = 6'd2;

    // Only lane 0 of the write data and bits 7:2 of an address are decoded
    wire unused_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[31:4], s_axi_wstrb[3:1]};

    // ------------------------------------------------------------------
    // Port open
    // ------------------------------------------------------------------

    // core_up crosses from clk over the synchronous path. The readies close
    // at the first axi_clk edge at or after R2 of a core reset, and owed
    // responses still complete.
    reg port_open;

    always @(posedge axi_clk) begin
        if (axi_rst) begin
            port_open <= 1'b0;
        end else begin
            port_open <= core_up;
        end
    end

    // ------------------------------------------------------------------
    // Write channels
    // ------------------------------------------------------------------

    reg       address_full;
    reg [5:0] write_address;
    reg       data_full;
    reg [3:0] write_bits;
    reg       write_lane0;
    reg       write_error;

    wire write_go = address_full & data_full;

    assign s_axi_awready = port_open & ~address_full & ~s_axi_bvalid;
    assign s_axi_wready  = port_open & ~data_full & ~s_axi_bvalid;
    assign s_axi_bresp   = {write_error, 1'b0};

    always @(posedge axi_clk) begin
        if (s_axi_awvalid & s_axi_awready) begin
            write_address <= s_axi_awaddr[7:2];
        end
        if (s_axi_wvalid & s_axi_wready) begin
            write_bits  <= s_axi_wdata[3:0];
            write_lane0 <= s_axi_wstrb[0];
        end
    end

    always @(posedge axi_clk) begin
        if (axi_rst) begin
            address_full <= 1'b0;
            data_full    <= 1'b0;
        end else if (write_go) begin
            address_full <= 1'b0;
            data_full    <= 1'b0;
        end else begin
            address_full <= address_full | (s_axi_awvalid & s_axi_awready);
            data_full    <= data_full | (s_axi_wvalid & s_axi_wready);
        end
    end

    // ------------------------------------------------------------------
    // Write effect and response
    // ------------------------------------------------------------------

    wire to_control = write_address == CONTROL;
    wire to_error   = write_address == ERROR;

    always @(posedge axi_clk) begin
        if (axi_rst) begin
            control_write <= 1'b0;
            error_clear   <= 4'd0;
        end else begin
            control_write <= write_go & to_control & write_lane0 & write_bits[0];
            error_clear   <= {4{write_go & to_error & write_lane0}} & write_bits;
        end
    end

    always @(posedge axi_clk) begin
        if (axi_rst) begin
            s_axi_bvalid <= 1'b0;
            write_error  <= 1'b0;
        end else if (write_go) begin
            s_axi_bvalid <= 1'b1;
            write_error  <= ~(to_control | to_error);
        end else if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Read channels
    // ------------------------------------------------------------------

    reg  read_wait;
    wire read_clk;

    assign s_axi_arready = port_open & ~read_wait & ~s_axi_rvalid;
    assign s_axi_rresp   = 2'b00;

    always @(posedge axi_clk) begin
        if (s_axi_arvalid & s_axi_arready) begin
            read_address <= s_axi_araddr[7:2];
        end
    end

    always @(posedge axi_clk) begin
        if (axi_rst) begin
            read_wait    <= 1'b0;
            s_axi_rvalid <= 1'b0;
        end else if (read_wait) begin
            read_wait    <= 1'b0;
            s_axi_rvalid <= 1'b1;
        end else begin
            read_wait    <= s_axi_arvalid & s_axi_arready;
            s_axi_rvalid <= s_axi_rvalid & ~s_axi_rready;
        end
    end

    // read_data is a clk-domain mux sampled over the synchronous path
    mvr_clock_gate u_read_gate (
        .clk         (axi_clk),
        .enable      (read_wait),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        s_axi_rdata <= read_data;
    end

endmodule
