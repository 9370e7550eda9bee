`timescale 1ns/1ps
// ----------------------------------------------------------------------
// mvr_scan_tb.sv
// Shift test of the 16 scan chains of a netlist
// ----------------------------------------------------------------------

module mvr_scan_tb;

  localparam int  CHAINS    = 16;
  localparam int  MAX_CELLS = 4096;
  localparam int  EXTRA     = 256;
  localparam real HALF_NS   = 2.5;

  // ====================================================================
  // Clocks
  // ====================================================================

  // The tester drives both clock ports in step at 5 ns while shifting.
  reg clk     = 1'b0;
  reg axi_clk = 1'b0;
  always begin
    #(HALF_NS);
    clk     = ~clk;
    axi_clk = ~axi_clk;
  end

  // ====================================================================
  // Design under test
  // ====================================================================

  reg               scan_en = 1'b1;
  reg  [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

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

  mvr dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .hit_valid     (1'b0),
    .hit_ready     (hit_ready),
    .hit_data      (96'd0),
    .fill_valid    (1'b0),
    .fill_ready    (fill_ready),
    .fill_data     (160'd0),
    .miss_valid    (miss_valid),
    .miss_ready    (1'b1),
    .miss_data     (miss_data),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .res_data      (res_data),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (8'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (8'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ====================================================================
  // Chain table
  // ====================================================================

  int length    [CHAINS];
  int inversion [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    cells;
    int    inverted;
    int    lockups;
    int    rows;
    string line;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan_sim: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan_sim: cannot open %s", path);
    rows = 0;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d %d", chain, cells, inverted, lockups) != 4 ||
          chain < 0 || chain >= CHAINS || cells < 1 || cells > MAX_CELLS)
        $fatal(1, "scan_sim: unparsed line in %s: %s", path, line);
      length[chain]    = cells;
      inversion[chain] = inverted;
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS)
      $fatal(1, "scan_sim: %0d chains in %s, %0d expected", rows, path, CHAINS);
    longest = 0;
    foreach (length[chain])
      if (length[chain] > longest)
        longest = length[chain];
  endtask

  // ====================================================================
  // Shift
  // ====================================================================

  // Each chain gets its own 16-bit LFSR sequence, so that a chain that
  // is a cell short or long, or joined to another, fails at once.
  bit [15:0] lfsr [CHAINS];
  bit        sent [CHAINS][MAX_CELLS + EXTRA];

  int compared;
  int mismatches;
  int unknown;

  initial begin : shift
    int cycles;
    int first;
    bit expected;

    read_chains();
    cycles = longest + EXTRA;
    foreach (lfsr[chain])
      lfsr[chain] = 16'hACE1 ^ (16'h1111 * chain);

    // Bit n is set up before rising edge n. After that edge the last
    // cell of a chain of length L holds bit n - L + 1, which is read at
    // the next falling edge, before the next bit is set up.
    compared   = 0;
    mismatches = 0;
    unknown    = 0;
    @(negedge clk);
    for (int n = 0; n < cycles; n++) begin
      foreach (lfsr[chain]) begin
        sent[chain][n] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain]    = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5],
                          lfsr[chain][15:1]};
      end
      @(negedge clk);
      foreach (length[chain]) begin
        first = n - length[chain] + 1;
        if (first < 0)
          continue;
        expected = sent[chain][first] ^ inversion[chain][0];
        compared++;
        if ($isunknown(scan_out[chain])) begin
          unknown++;
          if (unknown + mismatches <= 10)
            $error("scan_sim: chain %0d cycle %0d: scan_out is %b", chain, n, scan_out[chain]);
        end
        else if (scan_out[chain] !== expected) begin
          mismatches++;
          if (unknown + mismatches <= 10)
            $error("scan_sim: chain %0d cycle %0d: scan_out %b, expected %b", chain, n,
                   scan_out[chain], expected);
        end
      end
    end

    $display("scan_sim: %0d chains, %0d to %0d cells, %0d bits compared, %0d wrong, %0d unknown",
             CHAINS, length.min()[0], longest, compared, mismatches, unknown);
    if (mismatches != 0 || unknown != 0 || compared == 0)
      $fatal(1, "scan_sim: FAIL");
    $display("scan_sim: PASS");
    $finish;
  end

endmodule
