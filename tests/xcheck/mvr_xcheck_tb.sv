`timescale 1ns/1ps
// ----------------------------------------------------------------------
// mvr_xcheck_tb.sv
// Known control outputs after reset from an unknown start
// ----------------------------------------------------------------------

module mvr_xcheck_tb #(
  parameter int LANES = 3
);

  localparam real DRIVE_NS     = 0.1;
  localparam int  SETTLE       = 8;
  localparam int  IDLE_CYCLES  = 400;
  localparam int  AFTER_CYCLES = 100;
  localparam int  TIMEOUT      = 2000;
  localparam int  SLOTS        = 64;

  localparam [7:0] REG_CONTROL = 8'h00;
  localparam [7:0] REG_STATUS  = 8'h04;
  localparam [7:0] REG_ERROR   = 8'h08;
  localparam [7:0] REG_LAST    = 8'h1C;

  // ====================================================================
  // Clocks
  // ====================================================================

  // axi_clk toggles at every rising edge of clk, so it rises with every
  // second one.
  reg clk     = 1'b0;
  reg axi_clk = 1'b0;
  always begin
    #0.355;
    clk     = 1'b1;
    axi_clk = ~axi_clk;
    #0.354;
    clk     = 1'b0;
  end

  // ====================================================================
  // Design under test
  // ====================================================================

  // Data inputs are unknown whenever their valid is low, so that no
  // control output can depend on them. Readies are low while idle, so
  // that an unknown valid is not cleared by a transfer.
  reg          rst_n         = 1'b0;
  reg          axi_rst_n     = 1'b0;
  reg          hit_valid     = 1'b0;
  reg  [95:0]  hit_data      = 'x;
  reg          fill_valid    = 1'b0;
  reg  [159:0] fill_data     = 'x;
  reg          miss_ready    = 1'b0;
  reg          res_ready     = 1'b0;
  reg          s_axi_awvalid = 1'b0;
  reg  [7:0]   s_axi_awaddr  = 'x;
  reg          s_axi_wvalid  = 1'b0;
  reg  [31:0]  s_axi_wdata   = 'x;
  reg  [3:0]   s_axi_wstrb   = 'x;
  reg          s_axi_bready  = 1'b0;
  reg          s_axi_arvalid = 1'b0;
  reg  [7:0]   s_axi_araddr  = 'x;
  reg          s_axi_rready  = 1'b0;

  wire         hit_ready;
  wire         fill_ready;
  wire         miss_valid;
  wire [39:0]  miss_data;
  wire         res_valid;
  wire [175:0] res_data;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire [15:0]  scan_out;

  // A layout netlist has no LANES parameter
`ifdef GATE_LEVEL
  mvr dut (
`else
  mvr #(.LANES(LANES)) dut (
`endif
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_data      (hit_data),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_data     (miss_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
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
    .scan_en       (1'b0),
    .scan_in       (16'bx),
    .scan_out      (scan_out)
  );

  // ====================================================================
  // Control outputs
  // ====================================================================

  wire [8:0] controls = {hit_ready, fill_ready, miss_valid, res_valid, s_axi_awready,
                         s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
  string control_names [9] = '{"hit_ready", "fill_ready", "miss_valid", "res_valid",
                               "s_axi_awready", "s_axi_wready", "s_axi_arready",
                               "s_axi_bvalid", "s_axi_rvalid"};

  bit checking = 1'b0;
  int checked  = 0;
  int unknown  = 0;
  int cycle    = 0;

  // Checked at every edge of clk, once checking has begun.
  always @(clk) begin
    if (clk)
      cycle++;
    if (checking) begin
      checked++;
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        if ($isunknown(controls[8 - bit_index])) begin
          unknown++;
          if (unknown <= 10)
            $error("xcheck: %s is %b at cycle %0d", control_names[bit_index],
                   controls[8 - bit_index], cycle);
        end
      end
    end
  end

  // ====================================================================
  // Transfers
  // ====================================================================

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic fail(input string text);
    $fatal(1, "xcheck: %s", text);
  endtask

  task automatic axi_read(input [7:0] address, output [31:0] data);
    int waited = 0;
    @(posedge axi_clk);
    #(DRIVE_NS);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    do begin
      @(posedge axi_clk);
      if (++waited > TIMEOUT)
        fail($sformatf("read of %h not accepted", address));
    end while (s_axi_arready !== 1'b1);
    #(DRIVE_NS);
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 'x;
    s_axi_rready  = 1'b1;
    do begin
      @(posedge axi_clk);
      if (++waited > TIMEOUT)
        fail($sformatf("read of %h not answered", address));
    end while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    #(DRIVE_NS);
    s_axi_rready = 1'b0;
  endtask

  // The core reset clears the status, error bits and counters, so every
  // readable register must read known. ERROR is read before it is written,
  // since a write of ones would clear an unknown bit.
  int reads         = 0;
  int unknown_reads = 0;

  task automatic read_registers(input string when);
    logic [31:0] data;
    for (int address = REG_STATUS; address <= REG_LAST; address += 4) begin
      axi_read(address[7:0], data);
      reads++;
      if ($isunknown(data)) begin
        unknown_reads++;
        $error("xcheck: register %h reads %h %s", address[7:0], data, when);
      end
    end
  endtask

  task automatic axi_write(input [7:0] address, input [31:0] data);
    int waited = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    @(posedge axi_clk);
    #(DRIVE_NS);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (s_axi_awready === 1'b1 && s_axi_awvalid)
        address_done = 1'b1;
      if (s_axi_wready === 1'b1 && s_axi_wvalid)
        data_done = 1'b1;
      #(DRIVE_NS);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = 'x;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata  = 'x;
        s_axi_wstrb  = 'x;
      end
      if (++waited > TIMEOUT)
        fail($sformatf("write to %h not accepted", address));
    end
    s_axi_bready = 1'b1;
    do begin
      @(posedge axi_clk);
      if (++waited > TIMEOUT)
        fail($sformatf("write to %h not answered", address));
    end while (s_axi_bvalid !== 1'b1);
    #(DRIVE_NS);
    s_axi_bready = 1'b0;
  endtask

  task automatic send_fill(input [159:0] data);
    int waited = 0;
    fill_valid = 1'b1;
    fill_data  = data;
    do begin
      @(posedge clk);
      if (++waited > TIMEOUT)
        fail("fill not accepted");
    end while (fill_ready !== 1'b1);
    #(DRIVE_NS);
    fill_valid = 1'b0;
    fill_data  = 'x;
  endtask

  task automatic send_hit(input [95:0] data);
    int waited = 0;
    hit_valid = 1'b1;
    hit_data  = data;
    do begin
      @(posedge clk);
      if (++waited > TIMEOUT)
        fail("hit not accepted");
    end while (hit_ready !== 1'b1);
    #(DRIVE_NS);
    hit_valid = 1'b0;
    hit_data  = 'x;
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  localparam [22:0] TRIANGLE = 23'h1234;
  localparam [5:0]  SLOT     = 6'd3;
  localparam [15:0] TAG      = 16'hBEEF;

  // Miss requests and results, as they leave
  logic [39:0] requests [$];
  int          results = 0;
  always @(posedge clk) begin
    if (miss_valid === 1'b1 && miss_ready)
      requests.push_back(miss_data);
    if (res_valid === 1'b1 && res_ready)
      results++;
  end

  function automatic [95:0] hit_to(input [5:0] slot);
    return {2'b00, 16'd0, 16'd0, 3'd0, 1'b0, 5'd0, 5'd0, 3'd0, TRIANGLE, slot, TAG};
  endfunction

  // Each miss request is answered with a row of zeros
  int fills = 0;

  task automatic serve_fills(input int expected, input string what);
    logic [39:0] request;
    int          waited = 0;
    while (results < expected) begin
      if (requests.size() != 0) begin
        request = requests.pop_front();
        if ($isunknown(request))
          fail($sformatf("miss request %h is unknown", request));
        send_fill({1'b0, request[30:8], request[7:6], request[5:0], 128'd0});
        fills++;
      end
      else begin
        wait_clk(1);
      end
      if (++waited > TIMEOUT * expected)
        fail($sformatf("%0d of %0d results after %s", results, expected, what));
    end
  endtask

  initial begin : run
    int          reset_cycles;
    int          polls;
    logic [31:0] status;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 16;

    // Both resets are low from the start. Checks begin once both have
    // acted, which each does at the third edge of its clock.
    if (reset_cycles > SETTLE) begin
      wait_clk(SETTLE);
      checking = 1'b1;
      wait_clk(reset_cycles - SETTLE);
    end
    else begin
      wait_clk(reset_cycles);
    end
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    checking  = 1'b1;

    // Idle, across the reset sweep
    wait_clk(IDLE_CYCLES);
    $display("xcheck: idle after reset, %0d edges checked, %0d unknown", checked, unknown);

    // Control port
    read_registers("after reset");
    axi_write(REG_ERROR, 32'h0000_000F);

    // Setup record of one slot, all zero but for the header
    wait_clk(1);
    for (int beat = 0; beat < 4; beat++)
      send_fill({1'b1, TRIANGLE, beat[1:0], SLOT, 128'd0});

    // One hit at level 0, whose lines all miss and are filled
    miss_ready = 1'b1;
    res_ready  = 1'b1;
    send_hit(hit_to(SLOT));
    serve_fills(1, "the first hit");
    $display("xcheck: hit answered after %0d row fills", fills);

    // One hit to every slot, of which only SLOT is valid. Every lane and
    // every slot valid bit is used, which a single hit leaves unseen.
    fork
      for (int slot = 0; slot < SLOTS; slot++)
        send_hit(hit_to(slot[5:0]));
      serve_fills(1 + SLOTS, "the slot sweep");
    join
    miss_ready = 1'b0;
    res_ready  = 1'b0;
    $display("xcheck: %0d hits answered after %0d row fills", results, fills);

    // Invalidate, which waits for every miss request to be answered. The
    // command crosses to clk, so STATUS bit 1 is first awaited high.
    axi_write(REG_CONTROL, 32'h0000_0001);
    polls = 0;
    do begin
      axi_read(REG_STATUS, status);
      if (++polls > TIMEOUT)
        fail("invalidate does not start");
    end while (status[1] !== 1'b1);
    do begin
      axi_read(REG_STATUS, status);
      if (++polls > TIMEOUT)
        fail("invalidate does not end");
    end while (status[1] !== 1'b0);
    $display("xcheck: invalidate ended after %0d reads of STATUS", polls);
    read_registers("after the hits");

    wait_clk(AFTER_CYCLES);
    checking = 1'b0;

    $display("xcheck: %0d edges, 9 control outputs, %0d unknown", checked, unknown);
    $display("xcheck: %0d register reads, %0d unknown", reads, unknown_reads);
    if (unknown != 0 || checked == 0 || unknown_reads != 0 || reads == 0)
      $fatal(1, "xcheck: FAIL");
    $display("xcheck: PASS");
    $finish;
  end

endmodule
