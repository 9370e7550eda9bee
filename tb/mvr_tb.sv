// ----------------------------------------------------------------------
// mvr_tb.sv
// Insulator-MVR self-checking top-level testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module mvr_tb;

  // ====================================================================
  // Limits, register map and responses
  // ====================================================================

  localparam int ROW_LIMIT     = 16384;
  localparam int SETUP_LIMIT   = 4096;
  localparam int HIT_LIMIT     = 16384;
  localparam int AXI_TIMEOUT   = 2000;
  localparam int SWEEP_CYCLES  = 256;
  localparam int SWEEP_SLACK   = 8;
  localparam int CORE_EFFECT   = 3;
  localparam int FILL_WAIT     = 5;

  localparam [7:0] REG_CONTROL       = 8'h00;
  localparam [7:0] REG_STATUS        = 8'h04;
  localparam [7:0] REG_ERROR         = 8'h08;
  localparam [7:0] REG_HITS          = 8'h0C;
  localparam [7:0] REG_MISSES        = 8'h10;
  localparam [7:0] REG_RESULTS       = 8'h14;
  localparam [7:0] REG_MISMATCHES    = 8'h18;
  localparam [7:0] REG_INVALID_SLOTS = 8'h1C;

  localparam [1:0] RESP_OKAY   = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  localparam real DRIVE_NS = 0.1;

  // ====================================================================
  // Clocks
  // ====================================================================

  real period_ns;
  reg  clk;
  reg  axi_clk;

  // axi_clk toggles at every clk rising edge, so it rises with every
  // second one. The half periods are split in whole picoseconds.
  initial begin : clock_source
    int  total_ps;
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns  = (total_ps / 2) / 1000.0;
    low_ns   = (total_ps - total_ps / 2) / 1000.0;
    clk      = 1'b0;
    axi_clk  = 1'b0;
    forever begin
      #(low_ns);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      clk     = 1'b0;
    end
  end

  // ====================================================================
  // Design under test
  // ====================================================================

  reg          rst_n;
  reg          axi_rst_n;
  reg          hit_valid;
  wire         hit_ready;
  reg  [95:0]  hit_data;
  reg          fill_valid;
  wire         fill_ready;
  reg  [159:0] fill_data;
  wire         miss_valid;
  reg          miss_ready;
  wire [39:0]  miss_data;
  wire         res_valid;
  reg          res_ready;
  wire [175:0] res_data;
  reg          s_axi_awvalid;
  wire         s_axi_awready;
  reg  [7:0]   s_axi_awaddr;
  reg          s_axi_wvalid;
  wire         s_axi_wready;
  reg  [31:0]  s_axi_wdata;
  reg  [3:0]   s_axi_wstrb;
  wire         s_axi_bvalid;
  reg          s_axi_bready;
  wire [1:0]   s_axi_bresp;
  reg          s_axi_arvalid;
  wire         s_axi_arready;
  reg  [7:0]   s_axi_araddr;
  wire         s_axi_rvalid;
  reg          s_axi_rready;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  reg          scan_en;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;

  mvr dut (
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ====================================================================
  // Run state
  // ====================================================================

  string  test_name;
  longint cycle;
  longint axi_cycle;
  longint watchdog_cycles;
  longint last_progress_cycle;
  int     error_count;
  int     result_error_count;
  int     lanes;

  // Random numbers (xorshift, so both simulators draw the same stream)
  reg [31:0] random_state;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic bit random_percent(input int percent);
    return (random_next() % 100) < percent;
  endfunction

  // Messages
  function automatic void report_error(input string text);
    error_count = error_count + 1;
    if (error_count - result_error_count <= 40)
      $display("ERROR (cycle %0d): %s", cycle, text);
  endfunction

  // Result mismatches are shown apart, so they do not hide other errors
  function automatic void report_result_error(input string text);
    error_count        = error_count + 1;
    result_error_count = result_error_count + 1;
    if (result_error_count <= 20)
      $display("ERROR (cycle %0d): %s", cycle, text);
  endfunction

  task automatic finish_fail(input string text);
    $display("ERROR (cycle %0d): %s", cycle, text);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic finish_run();
    if (error_count != 0) begin
      $display("%s: %0d errors (%0d of them results), the first are listed above", test_name, error_count,
               result_error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ====================================================================
  // Case data
  // ====================================================================

  string      case_root;
  string      case_name;
  reg [31:0]  case_counts  [0:2];
  reg [159:0] row_words    [0:ROW_LIMIT-1];
  reg [159:0] setup_words  [0:SETUP_LIMIT-1];
  reg [95:0]  hit_words    [0:HIT_LIMIT-1];
  reg [175:0] result_words [0:HIT_LIMIT-1];
  int         row_count;
  int         setup_count;
  int         hit_count;
  int         row_total;
  int         setup_total;
  int         row_lookup [bit [30:0]];
  bit         rows_conflict;

  function automatic bit [30:0] fill_line_key(input [159:0] word);
    return {word[158:136], word[135:134], word[133:128]};
  endfunction

  function automatic bit [30:0] miss_line_key(input [39:0] request);
    return {request[30:8], request[7:6], request[5:0]};
  endfunction

  function automatic string line_name(input [30:0] key);
    return $sformatf("(triangle %0d, s %0d, b %0d)", key[30:8], key[7:6], key[5:0]);
  endfunction

  // Bank and set of a row line, as the cache places it
  function automatic bit [10:0] line_place(input [30:0] key);
    bit [7:0] set;
    set = {key[5:3], key[7:6], 3'b000} ^ key[15:8];
    return {key[2:0], set};
  endfunction

  // ====================================================================
  // Setup collector model
  // ====================================================================

  // Model 0 follows the beats taken at the port, model 1 replays the
  // case's setup.hex at load time, so a hit's expected result is used
  // only where both hold the same record in its slot.
  bit        model_slot_valid    [0:1][0:63];
  bit [22:0] model_slot_triangle [0:1][0:63];
  int        model_slot_record   [0:1][0:63];
  int        model_count         [0:1];
  bit [5:0]  model_slot          [0:1];
  bit [22:0] model_triangle      [0:1];
  int        model_first         [0:1];
  int        model_sequence_errors [0:1];

  function automatic void setup_model_clear(input int model);
    for (int slot = 0; slot < 64; slot++) begin
      model_slot_valid[model][slot]    = 1'b0;
      model_slot_triangle[model][slot] = '0;
      model_slot_record[model][slot]   = -1;
    end
    model_count[model]           = 0;
    model_slot[model]            = '0;
    model_triangle[model]        = '0;
    model_first[model]           = -1;
    model_sequence_errors[model] = 0;
  endfunction

  // A beat that does not continue the open sequence, or a beat other
  // than 0 with no sequence open, is an error. Beat 0 starts a sequence.
  function automatic void setup_model_step(input int model, input [159:0] word, input int source);
    int        beat;
    bit [5:0]  slot;
    bit [22:0] triangle;
    beat     = word[135:134];
    slot     = word[133:128];
    triangle = word[158:136];
    if (model_count[model] > 0 && beat == model_count[model] &&
        slot == model_slot[model] && triangle == model_triangle[model]) begin
      model_count[model] = model_count[model] + 1;
      if (model_count[model] == 4) begin
        model_slot_valid[model][slot]    = 1'b1;
        model_slot_triangle[model][slot] = triangle;
        model_slot_record[model][slot]   = model_first[model];
        model_count[model]               = 0;
      end
    end else begin
      if (model_count[model] > 0 || beat != 0)
        model_sequence_errors[model] = model_sequence_errors[model] + 1;
      if (beat == 0) begin
        model_count[model]    = 1;
        model_slot[model]     = slot;
        model_triangle[model] = triangle;
        model_first[model]    = source;
      end else begin
        model_count[model] = 0;
      end
    end
  endfunction

  // ====================================================================
  // Case loading
  // ====================================================================

  task automatic load_case(input string name);
    string     directory;
    int        place_owner [bit [10:0]];
    bit [30:0] key;
    bit [10:0] place;
    int        conflicts;
    case_name = name;
    directory = {case_root, "/", name};
    for (int k = 0; k < 3; k++)
      case_counts[k] = '1;
    $readmemh({directory, "/counts.hex"}, case_counts);
    if (case_counts[0] === '1 || case_counts[1] === '1 || case_counts[2] === '1 ||
        $isunknown(case_counts[0]) || $isunknown(case_counts[1]) || $isunknown(case_counts[2]))
      finish_fail({"cannot read ", directory, "/counts.hex"});
    row_count   = case_counts[0];
    setup_count = case_counts[1];
    hit_count   = case_counts[2];
    if (row_count > ROW_LIMIT || setup_count > SETUP_LIMIT || hit_count > HIT_LIMIT)
      finish_fail($sformatf("case %s is larger than the bench holds (%0d rows, %0d setup beats, %0d hits)",
                            name, row_count, setup_count, hit_count));
    if (setup_count % 4 != 0)
      finish_fail($sformatf("case %s: %0d setup beats is not a whole number of records", name, setup_count));
    if (hit_count == 0)
      finish_fail($sformatf("case %s has no hits", name));

    // Files shorter than counts.hex leave the all-ones fill behind
    for (int k = 0; k < row_count; k++)   row_words[k]    = '1;
    for (int k = 0; k < setup_count; k++) setup_words[k]  = '1;
    for (int k = 0; k < hit_count; k++)   hit_words[k]    = '1;
    for (int k = 0; k < hit_count; k++)   result_words[k] = '1;
    if (row_count > 0)
      $readmemh({directory, "/rows.hex"}, row_words, 0, row_count - 1);
    if (setup_count > 0)
      $readmemh({directory, "/setup.hex"}, setup_words, 0, setup_count - 1);
    $readmemh({directory, "/hits.hex"}, hit_words, 0, hit_count - 1);
    $readmemh({directory, "/results.hex"}, result_words, 0, hit_count - 1);

    // Row lines: lookup for the decoder, residency check
    row_lookup.delete();
    rows_conflict = 1'b0;
    conflicts     = 0;
    for (int k = 0; k < row_count; k++) begin
      if (row_words[k][159] !== 1'b0 || $isunknown(row_words[k]))
        finish_fail($sformatf("case %s: rows.hex word %0d is not a row fill", name, k));
      key   = fill_line_key(row_words[k]);
      place = line_place(key);
      if (!row_lookup.exists(key))
        row_lookup[key] = k;
      if (place_owner.exists(place)) begin
        if (fill_line_key(row_words[place_owner[place]]) != key) begin
          rows_conflict = 1'b1;
          conflicts     = conflicts + 1;
        end
      end else begin
        place_owner[place] = k;
      end
    end

    for (int k = 0; k < setup_count; k++)
      if (setup_words[k][159] !== 1'b1 || $isunknown(setup_words[k]))
        finish_fail($sformatf("case %s: setup.hex word %0d is not a setup beat", name, k));
    for (int k = 0; k < hit_count; k++) begin
      if (hit_words[k] === '1 || $isunknown(hit_words[k]))
        finish_fail($sformatf("case %s: hits.hex has no word %0d", name, k));
      if (result_words[k] === '1 || $isunknown(result_words[k]))
        finish_fail($sformatf("case %s: results.hex has no word %0d", name, k));
      if (result_words[k][175:160] != hit_words[k][15:0])
        finish_fail($sformatf("case %s: result %0d has tag %h, hit %0d has tag %h",
                              name, k, result_words[k][175:160], k, hit_words[k][15:0]));
    end

    // Slot contents that results.hex assumes
    setup_model_clear(1);
    for (int k = 0; k < setup_count; k++)
      setup_model_step(1, setup_words[k], k);
    row_total   = row_count;
    setup_total = setup_count;

    $display("case %s: %0d row lines, %0d setup beats, %0d hits%s", name, row_count, setup_count, hit_count,
             rows_conflict ? $sformatf(", %0d lines share a bank and set with another", conflicts) : "");
    check_reference();
  endtask

  // ====================================================================
  // Patch geometry
  // ====================================================================

  function automatic bit vertex_in_line(input int a, input int b, input int line_b, input int line_s);
    return b == line_b && a >= 8 * line_s && a <= 8 * line_s + 8;
  endfunction

  // Tells whether line (s, b) holds a vertex whose displacement the hit
  // needs: a ring vertex inside the triangle, or the two edge neighbours
  // that stand in for a decimated one.
  function automatic bit hit_needs_line(input [95:0] hit, input int line_b, input int line_s,
                                        input bit decimated_only);
    /* verilator no_inline_task */
    int       level;
    int       size;
    int       i;
    int       j;
    int       corner_a;
    int       corner_b;
    int       a;
    int       b;
    bit [2:0] decimate;
    bit       found;
    bit       any_decimated;
    level         = hit[47:45];
    size          = 1 << level;
    i             = hit[52:48];
    j             = hit[57:53];
    decimate      = (level > 0) ? hit[61:59] : 3'b000;
    found         = 1'b0;
    any_decimated = 1'b0;
    for (int corner = 0; corner < 3; corner++) begin
      if (!hit[58]) begin
        corner_a = (corner == 1) ? i + 1 : i;
        corner_b = (corner == 2) ? j + 1 : j;
      end else begin
        corner_a = (corner == 1) ? i : i + 1;
        corner_b = (corner == 2) ? j : j + 1;
      end
      for (int k = 0; k < 7; k++) begin
        case (k)
          0: begin a = corner_a;     b = corner_b;     end
          1: begin a = corner_a + 1; b = corner_b;     end
          2: begin a = corner_a;     b = corner_b + 1; end
          3: begin a = corner_a - 1; b = corner_b + 1; end
          4: begin a = corner_a - 1; b = corner_b;     end
          5: begin a = corner_a;     b = corner_b - 1; end
          default: begin a = corner_a + 1; b = corner_b - 1; end
        endcase
        if (a < 0 || b < 0 || a + b > size)
          continue;
        if (decimate[0] && b == 0 && a % 2 == 1 && a > 0 && a < size) begin
          any_decimated = 1'b1;
          found = found | vertex_in_line(a - 1, 0, line_b, line_s) | vertex_in_line(a + 1, 0, line_b, line_s);
        end else if (decimate[1] && a + b == size && b % 2 == 1 && b > 0 && b < size) begin
          any_decimated = 1'b1;
          found = found | vertex_in_line(a + 1, b - 1, line_b, line_s) | vertex_in_line(a - 1, b + 1, line_b, line_s);
        end else if (decimate[2] && a == 0 && b % 2 == 1 && b > 0 && b < size) begin
          any_decimated = 1'b1;
          found = found | vertex_in_line(0, b - 1, line_b, line_s) | vertex_in_line(0, b + 1, line_b, line_s);
        end else begin
          found = found | vertex_in_line(a, b, line_b, line_s);
        end
      end
    end
    return decimated_only ? any_decimated : found;
  endfunction

  // ====================================================================
  // Reference function
  // ====================================================================

  // The result function, for hits that the case files do not hold. At
  // load time it is run over every case hit against results.hex.
  // Inlined at every call, as Verilator does by default, these nested
  // calls give C++ that the compiler takes over half an hour on. The
  // arithmetic is therefore pure and kept out of line, and the row lines
  // are looked up once a hit into an 8 x 8 table of displacements.
  int reference_gaps;

  function automatic longint sign_extend(input longint value, input int width);
    longint shifted;
    shifted = value << (64 - width);
    return shifted >>> (64 - width);
  endfunction

  function automatic longint record_field(input bit [511:0] record, input int low);
    return sign_extend(longint'(record[low +: 20]), 20);
  endfunction

  // Fields low, low + stride and low + 2 stride hold the values at
  // corners 0, 1 and 2 of the base triangle
  function automatic longint base_value(input bit [511:0] record, input int low, input int stride,
                                        input int level, input int a, input int b);
    longint value0;
    longint value1;
    longint value2;
    value0 = record_field(record, low);
    value1 = record_field(record, low + stride);
    value2 = record_field(record, low + 2 * stride);
    return value0 + (((value1 - value0) * a + (value2 - value0) * b) >>> level);
  endfunction

  // Vertex (a, b) of the table sits at column a - i + 3 and row b - j + 3
  function automatic longint table_entry(input bit [703:0] table_bits, input int a, input int b, input int i,
                                         input int j);
    return longint'(table_bits[11 * (8 * (b - j + 3) + a - i + 3) +: 11]);
  endfunction

  function automatic bit [62:0] displaced_vertex(input bit [511:0] record, input int level, input int a,
                                                 input int b, input longint displacement);
    /* verilator no_inline_task */
    bit [62:0] position;
    longint    base;
    longint    direction;
    longint    lift;
    longint    offset;
    for (int c = 0; c < 3; c++) begin
      base      = base_value(record, 20 * c, 60, level, a, b);
      direction = base_value(record, 180 + 20 * c, 60, level, a, b);

      // D * d / 2047 rounded half up. SystemVerilog division truncates
      // towards zero, so a negative quotient with a remainder is moved
      // down by one.
      lift   = direction * displacement + 1023;
      offset = lift / 2047;
      if (lift < 0 && lift % 2047 != 0)
        offset = offset - 1;
      position[21 * c +: 21] = 21'(base + offset);
    end
    return position;
  endfunction

  function automatic longint position_component(input bit [62:0] position, input int c);
    return sign_extend(longint'(position[21 * c +: 21]), 21);
  endfunction

  function automatic bit [62:0] vertex_position(input bit [511:0] record, input int level, input bit [2:0] decimate,
                                                input int a, input int b, input int i, input int j,
                                                input bit [703:0] table_bits);
    /* verilator no_inline_task */
    int        size;
    int        left_a;
    int        left_b;
    int        right_a;
    int        right_b;
    bit [62:0] left;
    bit [62:0] right;
    bit [62:0] position;
    size = 1 << level;
    if (decimate[0] && b == 0 && a % 2 == 1 && a > 0 && a < size) begin
      left_a  = a - 1;  left_b  = 0;
      right_a = a + 1;  right_b = 0;
    end else if (decimate[1] && a + b == size && b % 2 == 1 && b > 0 && b < size) begin
      left_a  = a + 1;  left_b  = b - 1;
      right_a = a - 1;  right_b = b + 1;
    end else if (decimate[2] && a == 0 && b % 2 == 1 && b > 0 && b < size) begin
      left_a  = 0;      left_b  = b - 1;
      right_a = 0;      right_b = b + 1;
    end else begin
      return displaced_vertex(record, level, a, b, table_entry(table_bits, a, b, i, j));
    end
    left  = displaced_vertex(record, level, left_a, left_b, table_entry(table_bits, left_a, left_b, i, j));
    right = displaced_vertex(record, level, right_a, right_b, table_entry(table_bits, right_a, right_b, i, j));
    for (int c = 0; c < 3; c++)
      position[21 * c +: 21] = 21'((position_component(left, c) + position_component(right, c) + 1) >>> 1);
    return position;
  endfunction

  function automatic void corner_normal(input bit [511:0] record, input int level, input bit [2:0] decimate,
                                        input int a, input int b, input int i, input int j,
                                        input bit [703:0] table_bits, output longint normal_x,
                                        output longint normal_y, output longint normal_z);
    /* verilator no_inline_task */
    bit [62:0] centre;
    bit [62:0] ring [0:5];
    longint    e [0:2];
    longint    f [0:2];
    int        ring_a;
    int        ring_b;
    int        size;
    size   = 1 << level;
    centre = vertex_position(record, level, decimate, a, b, i, j, table_bits);
    for (int k = 0; k < 6; k++) begin
      case (k)
        0: begin ring_a = a + 1; ring_b = b;     end
        1: begin ring_a = a;     ring_b = b + 1; end
        2: begin ring_a = a - 1; ring_b = b + 1; end
        3: begin ring_a = a - 1; ring_b = b;     end
        4: begin ring_a = a;     ring_b = b - 1; end
        default: begin ring_a = a + 1; ring_b = b - 1; end
      endcase
      if (ring_a < 0 || ring_b < 0 || ring_a + ring_b > size)
        ring[k] = centre;
      else
        ring[k] = vertex_position(record, level, decimate, ring_a, ring_b, i, j, table_bits);
    end
    for (int c = 0; c < 3; c++) begin
      e[c] = sign_extend(position_component(ring[0], c) - position_component(ring[3], c) +
                         position_component(ring[5], c) - position_component(ring[2], c), 16);
      f[c] = sign_extend(position_component(ring[1], c) - position_component(ring[4], c) +
                         position_component(ring[2], c) - position_component(ring[5], c), 16);
    end
    normal_x = e[1] * f[2] - e[2] * f[1];
    normal_y = e[2] * f[0] - e[0] * f[2];
    normal_z = e[0] * f[1] - e[1] * f[0];
  endfunction

  // value * 2^-scale, round to nearest, ties to even; zero is +0.0
  function automatic bit [31:0] binary32(input longint value, input int scale);
    /* verilator no_inline_task */
    bit              negative;
    longint unsigned magnitude;
    longint unsigned mantissa;
    longint unsigned rest;
    longint unsigned half;
    int              top;
    int              shift;
    if (value == 0)
      return 32'h0;
    negative  = value < 0;
    magnitude = negative ? -value : value;
    top       = 63;
    while (!magnitude[top])
      top = top - 1;
    if (top > 23) begin
      shift    = top - 23;
      mantissa = magnitude >> shift;
      rest     = magnitude & ((64'd1 << shift) - 1);
      half     = 64'd1 << (shift - 1);
      if (rest > half || (rest == half && mantissa[0]))
        mantissa = mantissa + 1;
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        top      = top + 1;
      end
    end else begin
      mantissa = magnitude << (23 - top);
    end
    return {negative, 8'(top - scale + 127), mantissa[22:0]};
  endfunction

  // value / (65535 * 4096), round to nearest, ties to even; zero is +0.0.
  // The magnitude is below 2^37 and is shifted to 42 bits, so the quotient
  // by 65535 keeps 26 bits and the remainder stands in for the rest.
  function automatic bit [31:0] texture_binary32(input longint value);
    /* verilator no_inline_task */
    bit              negative;
    longint unsigned magnitude;
    longint unsigned quotient;
    longint unsigned remainder;
    longint unsigned mantissa;
    longint unsigned rest;
    longint unsigned half;
    int              top;
    int              shift;
    int              scale;
    if (value == 0)
      return 32'h0;
    negative  = value < 0;
    magnitude = negative ? -value : value;
    top       = 63;
    while (!magnitude[top])
      top = top - 1;
    scale     = 41 - top;
    quotient  = (magnitude << scale) / 64'd65535;
    remainder = (magnitude << scale) % 64'd65535;
    top       = 63;
    while (!quotient[top])
      top = top - 1;
    shift    = top - 23;
    mantissa = quotient >> shift;
    rest     = quotient & ((64'd1 << shift) - 1);
    half     = 64'd1 << (shift - 1);
    if (rest > half || (rest == half && (remainder != 0 || mantissa[0])))
      mantissa = mantissa + 1;
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      top      = top + 1;
    end
    return {negative, 8'(top - scale - 12 + 127), mantissa[22:0]};
  endfunction

  function automatic bit [159:0] reference_result(input bit [95:0] hit, input bit [511:0] record,
                                                  input bit [703:0] table_bits);
    /* verilator no_inline_task */
    int       level;
    int       i;
    int       j;
    bit [2:0] decimate;
    longint   weight [0:2];
    int       corner_a [0:2];
    int       corner_b [0:2];
    longint   normal [0:2][0:2];
    longint   shading [0:2];
    longint   texture [0:1];
    level     = hit[47:45];
    i         = hit[52:48];
    j         = hit[57:53];
    decimate  = (level > 0) ? hit[61:59] : 3'b000;
    weight[1] = hit[77:62];
    weight[2] = hit[93:78];
    weight[0] = 65535 - weight[1] - weight[2];
    if (!hit[58]) begin
      corner_a[0] = i;     corner_b[0] = j;
      corner_a[1] = i + 1; corner_b[1] = j;
      corner_a[2] = i;     corner_b[2] = j + 1;
    end else begin
      corner_a[0] = i + 1; corner_b[0] = j + 1;
      corner_a[1] = i;     corner_b[1] = j + 1;
      corner_a[2] = i + 1; corner_b[2] = j;
    end
    for (int corner = 0; corner < 3; corner++)
      corner_normal(record, level, decimate, corner_a[corner], corner_b[corner], i, j, table_bits,
                    normal[corner][0], normal[corner][1], normal[corner][2]);
    for (int c = 0; c < 3; c++) begin
      shading[c] = 0;
      for (int corner = 0; corner < 3; corner++)
        shading[c] = shading[c] + weight[corner] * normal[corner][c];
    end
    for (int c = 0; c < 2; c++) begin
      texture[c] = 0;
      for (int corner = 0; corner < 3; corner++)
        texture[c] = texture[c] + weight[corner] *
                     base_value(record, 360 + 20 * c, 40, level, corner_a[corner], corner_b[corner]);
    end
    return {texture_binary32(texture[1]), texture_binary32(texture[0]), binary32(shading[2], 40),
            binary32(shading[1], 40), binary32(shading[0], 40)};
  endfunction

  // Column 8s + 8 is held by lines s and s + 1. The cases hold only the
  // lines that a hit reads, so either one may be missing. A vertex that
  // the hit needs and no line holds is counted in reference_gaps.
  function automatic bit [159:0] expected_values(input bit [95:0] hit, input bit [511:0] record);
    bit [703:0] table_bits;
    bit [22:0]  triangle;
    bit [30:0]  key;
    int         size;
    int         a;
    int         b;
    int         s;
    triangle   = hit[44:22];
    size       = 1 << hit[47:45];
    table_bits = '0;
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 8; x++) begin
        a = int'(hit[52:48]) - 3 + x;
        b = int'(hit[57:53]) - 3 + y;
        if (a < 0 || b < 0 || a + b > size)
          continue;
        s   = (a % 8 == 0 && a > 0) ? a / 8 - 1 : a / 8;
        key = {triangle, 2'(s), 6'(b)};
        if (!row_lookup.exists(key) && s < a / 8) begin
          s   = a / 8;
          key = {triangle, 2'(s), 6'(b)};
        end
        if (row_lookup.exists(key))
          table_bits[11 * (8 * y + x) +: 11] = row_words[row_lookup[key]][11 * (a - 8 * s) +: 11];
        else if (hit_needs_line_vertex(hit, a, b))
          reference_gaps = reference_gaps + 1;
      end
    return reference_result(hit, record, table_bits);
  endfunction

  // Record held in a slot by setup model 0 or 1, all zero where the slot is not valid
  function automatic bit [511:0] slot_record(input int model, input bit [5:0] slot);
    int first;
    if (!model_slot_valid[model][slot])
      return '0;
    first = model_slot_record[model][slot];
    return {setup_words[first + 3][127:0], setup_words[first + 2][127:0], setup_words[first + 1][127:0],
            setup_words[first][127:0]};
  endfunction

  function automatic void check_reference();
    bit [159:0] expected;
    int         differ;
    differ         = 0;
    reference_gaps = 0;
    for (int k = 0; k < hit_count; k++) begin
      expected = expected_values(hit_words[k], slot_record(1, hit_words[k][21:16]));
      if (expected != result_words[k][159:0]) begin
        differ = differ + 1;
        if (differ <= 5)
          report_error($sformatf("case %s: bench reference differs from results.hex on hit %0d:%s", case_name, k,
                                 result_difference({16'h0, expected}, {16'h0, result_words[k][159:0]})));
      end
    end
    if (reference_gaps != 0)
      report_error($sformatf("case %s: %0d vertices that hits need are in no row line", case_name, reference_gaps));
    $display("case %s: bench reference agrees with results.hex on %0d of %0d hits", case_name,
             hit_count - differ, hit_count);
  endfunction

  // ====================================================================
  // Traffic state
  // ====================================================================

  // Hit channel
  bit [95:0]  hit_queue        [$];
  int         hit_queue_source [$];
  bit         hit_hold;
  int         hit_intervals [$];
  int         hit_interval_next;
  int         hit_gap_percent;
  int         hit_pause_percent;
  int         hit_pause_left;
  bit         trim_hits_at_reset;
  bit         tag_used [0:65535];
  int         fresh_tag;

  // Outstanding hits by tag
  bit [175:0] pending_result [int];
  bit [95:0]  pending_hit    [int];
  longint     pending_accept [int];
  bit         discarded_tag  [int];
  longint     accept_log     [$];
  int         accept_order   [$];
  int         latency_log    [$];
  int         latency_by_tag [int];
  longint     last_hit_edge;
  int         hits_on_phase  [0:1];

  // Fill channel and decoder
  bit [159:0] preload_queue  [$];
  int         preload_source [$];
  longint     answer_due     [$];
  int         answer_row     [$];
  int         fill_kind;
  int         fill_source;
  int         fill_gap_percent;
  int         answer_delay_mode;
  int         requested_lines [bit [30:0]];
  longint     filled_at       [bit [30:0]];
  int         line_demand     [bit [39:0]];
  int         line_requests   [bit [39:0]];
  int         certain_misses  [bit [39:0]];
  int         possible_misses [bit [39:0]];
  bit [95:0]  deferred_hit    [$];
  longint     deferred_accept [$];
  bit         line_bounds;
  bit         resident_run;
  int         answers_sent;

  // Requests held back, and one answer timed against a hit's acceptance
  int         hold_requests;
  int         held_row [$];
  int         timed_row;
  int         timed_tag;
  int         timed_offset;
  longint     timed_accept;
  longint     timed_taken;

  // Result and miss readiness
  int         res_ready_mode;
  int         res_low_left;
  int         miss_ready_percent;
  bit         res_window_armed;
  bit         res_window_waiting;
  int         res_window_offset;
  int         res_window_length;
  int         res_window_start_in;

  // Counts since the last core reset took effect
  int         hits_accepted;
  int         misses_sent;
  int         results_delivered;
  int         expected_mismatches;
  int         expected_invalid_slots;
  bit         expected_error_mismatch;
  bit         expected_error_invalid;
  bit         expected_error_sequence;
  bit         expected_error_reserved;

  // Core reset tracking (clk edges)
  int         core_phase;
  longint     core_r0;
  longint     core_q0;
  bit         core_quiet;
  bit         core_judged;
  longint     hit_ready_return;
  longint     fill_ready_return;
  longint     first_hit_after_reset;
  longint     first_fill_after_reset;

  // Control reset tracking (axi_clk edges)
  int         axi_phase;
  longint     axi_a0;
  longint     axi_b0;
  bit         axi_quiet;
  bit         axi_judged;
  longint     axi_ready_return;
  int         axi_aw_count;
  int         axi_w_count;
  int         axi_b_count;
  int         axi_ar_count;
  int         axi_r_count;

  // Invalidate and sweep observation
  int         fill_ready_low_run;
  int         fill_ready_longest_low;
  int         fill_wait_run;
  int         fill_wait_longest;
  int         hit_ready_low_run;
  int         hit_ready_longest_low;
  longint     sweep_start;
  longint     sweep_end;
  int         sweep_count;
  bit         hit_ready_watch;
  longint     hit_ready_high_log [$];
  int         core_return_limit;

  // ====================================================================
  // Port samples
  // ====================================================================

  // Ports are sampled at the falling edge of clk, half a cycle after the
  // bench drives them, and judged at the next rising edge.
  bit         sample_axi_edge;
  bit         sample_rst_n;
  bit         sample_axi_rst_n;
  bit         sample_hit_fire;
  bit         sample_fill_fire;
  bit         sample_miss_fire;
  bit         sample_res_fire;
  bit         sample_hit_ready;
  bit         sample_fill_ready;
  bit         sample_miss_valid;
  bit         sample_res_valid;
  bit [95:0]  sample_hit_data;
  bit [159:0] sample_fill_data;
  bit [39:0]  sample_miss_data;
  bit [175:0] sample_res_data;
  bit         sample_core_unknown;
  bit         sample_axi_unknown;
  bit         sample_awready;
  bit         sample_wready;
  bit         sample_arready;
  bit         sample_bvalid;
  bit         sample_rvalid;

  // Published for the AXI tasks before each axi_clk rising edge
  longint     axi_edge_cycle;
  bit         axi_aw_fire;
  bit         axi_w_fire;
  bit         axi_b_fire;
  bit         axi_ar_fire;
  bit         axi_r_fire;
  bit         axi_rvalid_seen;
  bit         axi_bvalid_seen;
  bit [1:0]   axi_bresp_seen;
  bit [31:0]  axi_rdata_seen;
  bit [1:0]   axi_rresp_seen;

  function automatic void sample_ports();
    sample_axi_edge     = (axi_clk === 1'b0);
    sample_rst_n        = (rst_n === 1'b1);
    sample_axi_rst_n    = (axi_rst_n === 1'b1);
    sample_hit_ready    = (hit_ready === 1'b1);
    sample_fill_ready   = (fill_ready === 1'b1);
    sample_miss_valid   = (miss_valid === 1'b1);
    sample_res_valid    = (res_valid === 1'b1);
    sample_hit_fire     = hit_valid && sample_hit_ready;
    sample_fill_fire    = fill_valid && sample_fill_ready;
    sample_miss_fire    = sample_miss_valid && miss_ready;
    sample_res_fire     = sample_res_valid && res_ready;
    sample_hit_data     = hit_data;
    sample_fill_data    = fill_data;
    sample_miss_data    = miss_data;
    sample_res_data     = res_data;
    sample_core_unknown = $isunknown({hit_ready, fill_ready, miss_valid, res_valid}) ||
                          (sample_miss_valid && $isunknown(miss_data)) ||
                          (sample_res_valid && $isunknown(res_data));
    sample_axi_unknown  = $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}) ||
                          (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) ||
                          (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rdata, s_axi_rresp}));
    sample_awready      = (s_axi_awready === 1'b1);
    sample_wready       = (s_axi_wready === 1'b1);
    sample_arready      = (s_axi_arready === 1'b1);
    sample_bvalid       = (s_axi_bvalid === 1'b1);
    sample_rvalid       = (s_axi_rvalid === 1'b1);
    if (sample_axi_edge) begin
      axi_edge_cycle  = cycle + 1;
      axi_aw_fire     = s_axi_awvalid && sample_awready;
      axi_w_fire      = s_axi_wvalid && sample_wready;
      axi_b_fire      = sample_bvalid && s_axi_bready;
      axi_ar_fire     = s_axi_arvalid && sample_arready;
      axi_r_fire      = sample_rvalid && s_axi_rready;
      axi_bvalid_seen = sample_bvalid;
      axi_rvalid_seen = sample_rvalid;
      axi_bresp_seen  = s_axi_bresp;
      axi_rdata_seen  = s_axi_rdata;
      axi_rresp_seen  = s_axi_rresp;
    end
  endfunction

  // ====================================================================
  // Reset tracking
  // ====================================================================

  // A core reset takes effect at R3: every hit still outstanding is
  // discarded and the bench's own counts and models start again.
  function automatic void core_reset_takes_effect();
    foreach (pending_result[tag])
      discarded_tag[tag] = 1'b1;
    pending_result.delete();
    pending_hit.delete();
    pending_accept.delete();
    setup_model_clear(0);
    filled_at.delete();
    line_demand.delete();
    line_requests.delete();
    certain_misses.delete();
    possible_misses.delete();
    deferred_hit.delete();
    deferred_accept.delete();
    hits_accepted           = 0;
    misses_sent             = 0;
    results_delivered       = 0;
    expected_mismatches     = 0;
    expected_invalid_slots  = 0;
    expected_error_mismatch = 1'b0;
    expected_error_invalid  = 1'b0;
    expected_error_sequence = 1'b0;
    expected_error_reserved = 1'b0;
    hits_on_phase[0]        = 0;
    hits_on_phase[1]        = 0;
    if (trim_hits_at_reset) begin
      while (hit_queue.size() > 1) begin
        hit_queue.pop_back();
        hit_queue_source.pop_back();
      end
      trim_hits_at_reset = 1'b0;
    end
  endfunction

  function automatic void track_core_reset();
    if (!sample_rst_n) begin
      if (core_phase != 1) begin
        if (core_phase == 2)
          report_error("rst_n asserted again before the sweep ended");
        core_phase            = 1;
        core_r0               = cycle;
        hit_ready_return      = -1;
        fill_ready_return     = -1;
        first_hit_after_reset  = -1;
        first_fill_after_reset = -1;
      end
    end else if (core_phase == 1) begin
      core_phase = 2;
      core_q0    = cycle;
    end
  endfunction

  // Judged on the values sampled before this edge
  function automatic void check_core_outputs();
    if (core_judged && sample_core_unknown)
      report_error("hit_ready, fill_ready, miss_valid or res_valid (or valid data) is unknown");
    if (core_quiet) begin
      if (sample_miss_valid)
        report_error("miss_valid high during a core reset");
      if (sample_res_valid)
        report_error("res_valid high during a core reset");
      if (core_phase == 1 || (core_phase == 2 && cycle <= core_q0 + SWEEP_CYCLES)) begin
        if (sample_hit_ready)
          report_error($sformatf("hit_ready high %0d cycles after R0 of a core reset", cycle - core_r0));
        if (sample_fill_ready)
          report_error($sformatf("fill_ready high %0d cycles after R0 of a core reset", cycle - core_r0));
        // An AXI handshake at the effect edge itself is discarded with the
        // rest, so the readies are judged only at later axi_clk edges.
        if (sample_axi_edge && cycle > core_r0 + CORE_EFFECT && (core_phase == 1 || cycle <= core_q0) &&
            (sample_awready || sample_wready || sample_arready))
          report_error($sformatf("AXI ready high %0d clk edges after R0 of a core reset (awready %b, wready %b, arready %b)",
                                 cycle - core_r0, sample_awready, sample_wready, sample_arready));
      end else begin
        if (sample_hit_ready && hit_ready_return < 0)
          hit_ready_return = cycle;
        if (sample_fill_ready && fill_ready_return < 0)
          fill_ready_return = cycle;
        if (hit_ready_return >= 0 && fill_ready_return >= 0) begin
          core_quiet        = 1'b0;
          core_phase        = 0;
          core_return_limit = SWEEP_CYCLES + SWEEP_SLACK;
          $display("core reset: hit_ready back %0d and fill_ready back %0d cycles after release",
                   hit_ready_return - core_q0, fill_ready_return - core_q0);
        end else if (cycle > core_q0 + core_return_limit) begin
          report_error($sformatf("hit_ready or fill_ready not back %0d cycles after rst_n was released",
                                 cycle - core_q0));
          core_quiet        = 1'b0;
          core_phase        = 0;
          core_return_limit = SWEEP_CYCLES + SWEEP_SLACK;
        end
      end
    end
  endfunction

  function automatic void track_axi();
    int owed_writes;
    if (!sample_axi_rst_n) begin
      if (axi_phase != 1) begin
        axi_phase        = 1;
        axi_a0           = axi_cycle;
        axi_ready_return = -1;
      end
    end else if (axi_phase == 1) begin
      axi_phase = 2;
      axi_b0    = axi_cycle;
    end

    if (axi_judged && sample_axi_unknown)
      report_error("an AXI ready, valid or response is unknown");
    if (axi_quiet) begin
      if (sample_awready || sample_wready || sample_arready || sample_bvalid || sample_rvalid)
        report_error($sformatf("AXI output high %0d axi_clk cycles after R0 of a control reset",
                               axi_cycle - axi_a0));
      if (axi_phase == 2)
        axi_quiet = 1'b0;
    end else if (axi_phase == 2) begin
      if (sample_awready || sample_arready) begin
        axi_ready_return = axi_cycle;
        axi_phase        = 0;
        $display("control reset: AXI ready %0d axi_clk cycles after release", axi_ready_return - axi_b0);
      end
    end

    // Responses only for accepted requests, once the control reset has
    // acted, since the outputs are free until then
    owed_writes = (axi_aw_count < axi_w_count) ? axi_aw_count : axi_w_count;
    if (axi_judged && sample_bvalid && axi_b_count >= owed_writes)
      report_error("s_axi_bvalid high with no write response owed");
    if (axi_judged && sample_rvalid && axi_r_count >= axi_ar_count)
      report_error("s_axi_rvalid high with no read response owed");
    if (axi_b_fire) axi_b_count  = axi_b_count + 1;
    if (axi_r_fire) axi_r_count  = axi_r_count + 1;
    if (axi_aw_fire) axi_aw_count = axi_aw_count + 1;
    if (axi_w_fire) axi_w_count   = axi_w_count + 1;
    if (axi_ar_fire) axi_ar_count = axi_ar_count + 1;

    if (axi_phase == 1 && axi_cycle == axi_a0 + 2) begin
      axi_quiet    = 1'b1;
      axi_judged   = 1'b1;
      axi_aw_count = 0;
      axi_w_count  = 0;
      axi_b_count  = 0;
      axi_ar_count = 0;
      axi_r_count  = 0;
    end
  endfunction

  // ====================================================================
  // Transfers taken
  // ====================================================================

  function automatic bit [175:0] expected_result(input [95:0] hit, input int source,
                                                 output bit mismatch, output bit invalid);
    bit [5:0]   slot;
    bit [5:0]   case_slot;
    bit [175:0] expected;
    slot     = hit[21:16];
    mismatch = 1'b0;
    invalid  = 1'b0;
    if (!model_slot_valid[0][slot]) begin
      invalid = 1'b1;
      return {hit[15:0], 160'b0};
    end
    if (source < 0) begin
      reference_gaps = 0;
      expected       = {hit[15:0], expected_values(hit, slot_record(0, slot))};
      if (reference_gaps != 0)
        report_error($sformatf("bench holds no row line for %0d vertices of hit %h", reference_gaps, hit));
      mismatch = (model_slot_triangle[0][slot] != hit[44:22]);
      return expected;
    end
    case_slot = hit_words[source][21:16];
    if (!model_slot_valid[1][case_slot] ||
        model_slot_record[0][slot] != model_slot_record[1][case_slot]) begin
      report_error($sformatf("hit %0d names slot %0d, whose record is not the one results.hex assumes",
                             source, slot));
      return '0;
    end
    mismatch = (model_slot_triangle[0][slot] != hit[44:22]);
    return {hit[15:0], result_words[source][159:0]};
  endfunction

  function automatic void hit_taken();
    int         tag;
    int         source;
    bit         mismatch;
    bit         invalid;
    bit [175:0] expected;
    if (hit_queue.size() == 0 || hit_queue[0] != sample_hit_data) begin
      report_error("bench hit queue out of step with hit_data");
      return;
    end
    source = hit_queue_source[0];
    void'(hit_queue.pop_front());
    void'(hit_queue_source.pop_front());
    tag = sample_hit_data[15:0];
    if (pending_result.exists(tag))
      report_error($sformatf("bench sent tag %04h while it was outstanding", 16'(tag)));
    expected = expected_result(sample_hit_data, source, mismatch, invalid);
    pending_result[tag] = expected;
    pending_hit[tag]    = sample_hit_data;
    pending_accept[tag] = cycle;
    if (discarded_tag.exists(tag))
      discarded_tag.delete(tag);
    if (invalid) begin
      expected_invalid_slots = expected_invalid_slots + 1;
      expected_error_invalid = 1'b1;
    end
    if (mismatch) begin
      expected_mismatches     = expected_mismatches + 1;
      expected_error_mismatch = 1'b1;
    end
    if (sample_hit_data[95:94] != 2'b00)
      expected_error_reserved = 1'b1;
    if (tag == timed_tag)
      timed_accept = cycle;
    note_line_demand(sample_hit_data);
    deferred_hit.push_back(sample_hit_data);
    deferred_accept.push_back(cycle);
    if (last_hit_edge == cycle - 1)
      report_error("hits accepted at two consecutive edges");
    last_hit_edge = cycle;
    hits_accepted = hits_accepted + 1;
    hit_interval_next = hit_interval_next + 1;
    hits_on_phase[sample_axi_edge] = hits_on_phase[sample_axi_edge] + 1;
    accept_log.push_back(cycle);
    accept_order.push_back(tag);
    if (first_hit_after_reset < 0 && (core_phase == 0 || hit_ready_return >= 0))
      first_hit_after_reset = cycle;
  endfunction

  // Lines that an accepted hit may request, keyed like a miss request. A
  // line filled at least 10 cycles before acceptance is surely resident.
  function automatic void note_line_demand(input [95:0] hit);
    bit [30:0] line;
    bit [39:0] key;
    for (int b = int'(hit[57:53]) - 2; b <= int'(hit[57:53]) + 3; b++)
      for (int s = 0; s < 4; s++)
        if (b >= 0 && hit_needs_line(hit, b, s, 1'b0)) begin
          line = {hit[44:22], 2'(s), 6'(b)};
          key  = {hit[21:16], hit[47:45], line};
          line_demand[key] = line_demand.exists(key) ? line_demand[key] + 1 : 1;
          if (!filled_at.exists(line) || filled_at[line] + 10 > cycle)
            possible_misses[key] = possible_misses.exists(key) ? possible_misses[key] + 1 : 1;
        end
  endfunction

  // The one line that holds vertex (a, b), or -1 where two lines share it
  function automatic int only_line(input int a, input int b, input int size);
    int lines;
    lines = (size - b + 7) / 8;
    if (lines < 1)
      lines = 1;
    if (a % 8 != 0 || a == 0)
      return a / 8;
    return (a / 8 >= lines) ? a / 8 - 1 : -1;
  endfunction

  // Line (s, b) holds a needed vertex that no other line holds, so the
  // hit must read it
  function automatic bit hit_must_read(input [95:0] hit, input int line_b, input int line_s);
    /* verilator no_inline_task */
    int size;
    size = 1 << hit[47:45];
    for (int a = 8 * line_s; a <= 8 * line_s + 8 && a + line_b <= size; a++)
      if (only_line(a, line_b, size) == line_s && hit_needs_line_vertex(hit, a, line_b))
        return 1'b1;
    return 1'b0;
  endfunction

  // Vertex (a, b) is needed: the line test on a one-column line
  function automatic bit hit_needs_line_vertex(input [95:0] hit, input int a, input int b);
    /* verilator no_inline_task */
    int        level;
    int        size;
    int        i;
    int        j;
    int        corner_a;
    int        corner_b;
    int        ring_a;
    int        ring_b;
    bit [2:0]  decimate;
    level    = hit[47:45];
    size     = 1 << level;
    i        = hit[52:48];
    j        = hit[57:53];
    decimate = (level > 0) ? hit[61:59] : 3'b000;
    for (int corner = 0; corner < 3; corner++) begin
      if (!hit[58]) begin
        corner_a = (corner == 1) ? i + 1 : i;
        corner_b = (corner == 2) ? j + 1 : j;
      end else begin
        corner_a = (corner == 1) ? i : i + 1;
        corner_b = (corner == 2) ? j : j + 1;
      end
      for (int k = 0; k < 7; k++) begin
        case (k)
          0: begin ring_a = corner_a;     ring_b = corner_b;     end
          1: begin ring_a = corner_a + 1; ring_b = corner_b;     end
          2: begin ring_a = corner_a;     ring_b = corner_b + 1; end
          3: begin ring_a = corner_a - 1; ring_b = corner_b + 1; end
          4: begin ring_a = corner_a - 1; ring_b = corner_b;     end
          5: begin ring_a = corner_a;     ring_b = corner_b - 1; end
          default: begin ring_a = corner_a + 1; ring_b = corner_b - 1; end
        endcase
        if (ring_a < 0 || ring_b < 0 || ring_a + ring_b > size)
          continue;
        if (decimate[0] && ring_b == 0 && ring_a % 2 == 1 && ring_a < size) begin
          if (b == 0 && (a == ring_a - 1 || a == ring_a + 1)) return 1'b1;
        end else if (decimate[1] && ring_a + ring_b == size && ring_b % 2 == 1 && ring_b < size) begin
          if ((a == ring_a + 1 && b == ring_b - 1) || (a == ring_a - 1 && b == ring_b + 1)) return 1'b1;
        end else if (decimate[2] && ring_a == 0 && ring_b % 2 == 1 && ring_b < size) begin
          if (a == 0 && (b == ring_b - 1 || b == ring_b + 1)) return 1'b1;
        end else if (a == ring_a && b == ring_b) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Three edges after acceptance the hit's tags have been read. A line it
  // must read and that no earlier fill brought is surely requested.
  function automatic void settle_line_bounds();
    bit [95:0] hit;
    longint    accepted;
    bit [30:0] line;
    bit [39:0] key;
    while (deferred_accept.size() > 0 && deferred_accept[0] + 3 <= cycle) begin
      hit      = deferred_hit.pop_front();
      accepted = deferred_accept.pop_front();
      for (int b = int'(hit[57:53]) - 2; b <= int'(hit[57:53]) + 3; b++)
        for (int s = 0; s < 4; s++)
          if (b >= 0 && hit_needs_line(hit, b, s, 1'b0)) begin
            line = {hit[44:22], 2'(s), 6'(b)};
            key  = {hit[21:16], hit[47:45], line};
            if (hit_must_read(hit, b, s) && (!filled_at.exists(line) || filled_at[line] >= accepted + 3))
              certain_misses[key] = certain_misses.exists(key) ? certain_misses[key] + 1 : 1;
          end
    end
  endfunction

  function automatic void check_line_lower_bounds();
    foreach (certain_misses[key])
      if (!line_requests.exists(key) || line_requests[key] < certain_misses[key])
        report_error($sformatf("line %s (level %0d, slot %0d) requested %0d times, but %0d hits found it missing",
                               line_name(key[30:0]), key[33:31], key[39:34],
                               line_requests.exists(key) ? line_requests[key] : 0, certain_misses[key]));
  endfunction

  function automatic void miss_taken();
    bit [30:0] key;
    int        delay;
    key         = miss_line_key(sample_miss_data);
    misses_sent = misses_sent + 1;
    if (requested_lines.exists(key))
      requested_lines[key] = requested_lines[key] + 1;
    else
      requested_lines[key] = 1;
    if (resident_run)
      report_error($sformatf("miss request for line %s although every line was loaded", line_name(key)));

    // A request can leave after its hit has taken the line from an
    // earlier fill, so it is held against every hit accepted since the
    // last core reset. A hit requests a line at most twice.
    if (line_requests.exists(sample_miss_data))
      line_requests[sample_miss_data] = line_requests[sample_miss_data] + 1;
    else
      line_requests[sample_miss_data] = 1;
    if (!line_demand.exists(sample_miss_data))
      report_error($sformatf("miss request %h names line %s, level %0d, slot %0d, which no accepted hit needs",
                             sample_miss_data, line_name(key), sample_miss_data[33:31], sample_miss_data[39:34]));
    else if (line_bounds && (!possible_misses.exists(sample_miss_data) ||
                             line_requests[sample_miss_data] > 2 * possible_misses[sample_miss_data]))
      report_error($sformatf("line %s requested %0d times, but only %0d hits can have found it missing",
                             line_name(key), line_requests[sample_miss_data],
                             possible_misses.exists(sample_miss_data) ? possible_misses[sample_miss_data] : 0));

    if (!row_lookup.exists(key)) begin
      report_error($sformatf("miss request for line %s, which the case does not hold", line_name(key)));
      return;
    end
    if (hold_requests != 0) begin
      held_row.push_back(row_lookup[key]);
      if (hold_requests > 0)
        hold_requests = hold_requests - 1;
      return;
    end
    case (answer_delay_mode)
      0:       delay = random_range(1, 6);
      1:       delay = random_percent(30) ? random_range(36, 44) : random_range(1, 12);
      3:       delay = random_range(38, 42);
      default: delay = random_range(1, 40);
    endcase
    answer_due.push_back(cycle + delay);
    answer_row.push_back(row_lookup[key]);
  endfunction

  function automatic void fill_taken();
    int errors_before;
    if (first_fill_after_reset < 0 && (core_phase == 0 || fill_ready_return >= 0))
      first_fill_after_reset = cycle;
    if (fill_kind == 1)
      answers_sent = answers_sent + 1;
    if (fill_kind == 2) begin
      answers_sent = answers_sent + 1;
      timed_taken  = cycle;
    end
    if (!sample_fill_data[159])
      if (!filled_at.exists(fill_line_key(sample_fill_data)))
        filled_at[fill_line_key(sample_fill_data)] = cycle;
    if (sample_fill_data[159]) begin
      errors_before = model_sequence_errors[0];
      setup_model_step(0, sample_fill_data, fill_source);
      if (model_sequence_errors[0] != errors_before)
        expected_error_sequence = 1'b1;
    end
  endfunction

  function automatic string result_difference(input [175:0] actual, input [175:0] expected);
    string text;
    string names [0:4];
    names[0] = "nx";
    names[1] = "ny";
    names[2] = "nz";
    names[3] = "tu";
    names[4] = "tv";
    text = "";
    for (int field = 0; field < 5; field++)
      if (actual[32 * field +: 32] != expected[32 * field +: 32])
        text = {text, $sformatf(" %s %h (expected %h)", names[field], actual[32 * field +: 32],
                                expected[32 * field +: 32])};
    return text;
  endfunction

  function automatic void result_taken();
    int tag;
    tag = sample_res_data[175:160];

    // With every line resident, results leave in acceptance order
    while (accept_order.size() > 0 && !pending_result.exists(accept_order[0]))
      void'(accept_order.pop_front());
    if (resident_run && pending_result.exists(tag) && accept_order.size() > 0 && accept_order[0] != tag)
      report_error($sformatf("result with tag %04h left before that of the older hit with tag %04h",
                             16'(tag), 16'(accept_order[0])));

    if (pending_result.exists(tag)) begin
      if (sample_res_data != pending_result[tag])
        report_result_error($sformatf("tag %04h (hit %h):%s", 16'(tag), pending_hit[tag],
                               result_difference(sample_res_data, pending_result[tag])));
      latency_log.push_back(int'(cycle - pending_accept[tag]));
      latency_by_tag[tag] = int'(cycle - pending_accept[tag]);
      pending_result.delete(tag);
      pending_hit.delete(tag);
      pending_accept.delete(tag);
      results_delivered = results_delivered + 1;
    end else if (discarded_tag.exists(tag)) begin
      report_error($sformatf("result with tag %04h of a hit that the core reset discarded", 16'(tag)));
    end else begin
      report_error($sformatf("result with tag %04h, which no outstanding hit has (lost or duplicated)", 16'(tag)));
    end
  endfunction

  // ====================================================================
  // Drivers
  // ====================================================================

  function automatic void drive_hit();
    if (hit_valid && !sample_hit_fire)
      return;
    hit_valid = 1'b0;
    hit_data  = {random_next(), random_next(), random_next()};
    if (hit_pause_left > 0) begin
      hit_pause_left = hit_pause_left - 1;
      return;
    end
    if (hit_queue.size() == 0 || hit_hold)
      return;

    // Fixed spacing between acceptances, cycling through the list
    if (hit_intervals.size() > 0 && cycle + 1 - last_hit_edge < hit_intervals[hit_interval_next % hit_intervals.size()])
      return;
    if (random_percent(hit_pause_percent)) begin
      hit_pause_left = random_range(20, 60);
      return;
    end
    if (random_percent(hit_gap_percent))
      return;
    hit_valid = 1'b1;
    hit_data  = hit_queue[0];
  endfunction

  function automatic void drive_fill();
    int best;
    if (fill_valid && !sample_fill_fire)
      return;
    fill_valid = 1'b0;
    fill_data  = {random_next(), random_next(), random_next(), random_next(), random_next()};
    // Offset 0 puts the answer beside the hit, so both can be taken at one edge
    if (timed_row >= 0 &&
        ((timed_offset == 0 && hit_valid && hit_data[15:0] == timed_tag) ||
         (timed_offset > 0 && timed_accept >= 0 && cycle >= timed_accept + timed_offset - 1))) begin
      fill_valid  = 1'b1;
      fill_data   = row_words[timed_row];
      fill_kind   = 2;
      fill_source = timed_row;
      timed_row   = -1;
      return;
    end
    if (random_percent(fill_gap_percent))
      return;
    best = -1;
    for (int k = 0; k < answer_due.size(); k++)
      if (answer_due[k] <= cycle && (best < 0 || answer_due[k] < answer_due[best]))
        best = k;
    if (best >= 0) begin
      fill_valid  = 1'b1;
      fill_data   = row_words[answer_row[best]];
      fill_kind   = 1;
      fill_source = answer_row[best];
      answer_due.delete(best);
      answer_row.delete(best);
    end else if (preload_queue.size() > 0) begin
      fill_valid  = 1'b1;
      fill_data   = preload_queue.pop_front();
      fill_kind   = 0;
      fill_source = preload_source.pop_front();
    end
  endfunction

  function automatic void drive_readies();
    case (res_ready_mode)
      0: res_ready = 1'b1;
      3: res_ready = 1'b0;

      // One low window, placed after the next hit taken
      2: begin
        if (res_window_armed && sample_hit_fire) begin
          res_window_armed    = 1'b0;
          res_window_waiting  = 1'b1;
          res_window_start_in = res_window_offset;
        end
        if (res_window_waiting) begin
          if (res_window_start_in == 0) begin
            res_window_waiting = 1'b0;
            res_low_left       = res_window_length;
          end else begin
            res_window_start_in = res_window_start_in - 1;
          end
        end
        res_ready = (res_low_left == 0);
        if (res_low_left > 0)
          res_low_left = res_low_left - 1;
      end

      default: begin
        if (res_low_left > 0) begin
          res_ready    = 1'b0;
          res_low_left = res_low_left - 1;
        end else begin
          res_ready = 1'b1;
          if (random_percent(10))
            res_low_left = random_percent(20) ? random_range(20, 70) : random_range(1, 4);
        end
      end
    endcase
    miss_ready = random_percent(miss_ready_percent);
  endfunction

  // ====================================================================
  // Cycle engine
  // ====================================================================

  always begin : engine
    @(negedge clk);
    sample_ports();
    @(posedge clk);
    cycle = cycle + 1;
    if (sample_axi_edge)
      axi_cycle = axi_cycle + 1;

    track_core_reset();
    check_core_outputs();
    if (sample_axi_edge)
      track_axi();

    // Miss requests and results count only once the first core reset
    // has acted, since the outputs are free until then
    if (sample_hit_fire)  hit_taken();
    if (sample_fill_fire) fill_taken();
    settle_line_bounds();
    if (sample_miss_fire && core_judged) miss_taken();
    if (sample_res_fire && core_judged)  result_taken();
    if (sample_hit_fire || sample_miss_fire || sample_fill_fire || sample_res_fire ||
        pending_result.num() == 0)
      last_progress_cycle = cycle;

    if (core_phase != 0 && cycle == core_r0 + CORE_EFFECT) begin
      core_reset_takes_effect();
      core_quiet  = 1'b1;
      core_judged = 1'b1;
    end

    // Longest stretches of ready low, for the sweeps
    if (!sample_fill_ready) begin
      fill_ready_low_run = fill_ready_low_run + 1;
      if (fill_ready_low_run > fill_ready_longest_low)
        fill_ready_longest_low = fill_ready_low_run;
    end else begin
      if (fill_ready_low_run >= SWEEP_CYCLES - SWEEP_SLACK) begin
        sweep_start = cycle - fill_ready_low_run;
        sweep_end   = cycle;
        sweep_count = sweep_count + 1;
      end
      fill_ready_low_run = 0;
    end

    // A row fill waits at most 4 cycles for its bank, so an offered fill
    // sees fill_ready low for at most FILL_WAIT cycles outside the sweeps
    if (!sample_fill_ready) begin
      if (fill_valid && core_phase == 0)
        fill_wait_run = fill_wait_run + 1;
    end else begin
      if (sweep_end != cycle) begin
        if (fill_wait_run > fill_wait_longest)
          fill_wait_longest = fill_wait_run;
        if (fill_wait_run > FILL_WAIT)
          report_error($sformatf("fill offered for %0d cycles with fill_ready low, outside a sweep", fill_wait_run));
      end
      fill_wait_run = 0;
    end
    if (hit_ready_watch && sample_hit_ready)
      hit_ready_high_log.push_back(cycle);
    if (!sample_hit_ready) begin
      hit_ready_low_run = hit_ready_low_run + 1;
      if (hit_ready_low_run > hit_ready_longest_low)
        hit_ready_longest_low = hit_ready_low_run;
    end else begin
      hit_ready_low_run = 0;
    end

    if (cycle > watchdog_cycles)
      finish_fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
    if (cycle - last_progress_cycle > 5000)
      finish_fail($sformatf("no transfer for 5000 cycles with %0d hits outstanding", pending_result.num()));

    #(DRIVE_NS);
    drive_hit();
    drive_fill();
    drive_readies();
  end

  // ====================================================================
  // Protocol assertions
  // ====================================================================

  result_held: assert property (@(posedge clk) disable iff (!rst_n)
                                res_valid && !res_ready |=> res_valid && $stable(res_data))
    else report_error("res_valid fell, or res_data changed, before the transfer");

  miss_held: assert property (@(posedge clk) disable iff (!rst_n)
                              miss_valid && !miss_ready |=> miss_valid && $stable(miss_data))
    else report_error("miss_valid fell, or miss_data changed, before the transfer");

  hit_spacing: assert property (@(posedge clk) disable iff (!rst_n)
                                hit_valid && hit_ready |=> !(hit_valid && hit_ready))
    else report_error("hits accepted in consecutive cycles");

  write_response_held: assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
                                        s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else report_error("s_axi_bvalid fell, or s_axi_bresp changed, before the transfer");

  read_response_held: assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
                                       s_axi_rvalid && !s_axi_rready |=>
                                       s_axi_rvalid && $stable(s_axi_rdata) && $stable(s_axi_rresp))
    else report_error("s_axi_rvalid fell, or s_axi_rdata changed, before the transfer");

  write_response_legal: assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
                                         s_axi_bvalid |-> s_axi_bresp == RESP_OKAY || s_axi_bresp == RESP_SLVERR)
    else report_error($sformatf("s_axi_bresp %b is neither OKAY nor SLVERR", s_axi_bresp));

  read_response_okay: assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
                                       s_axi_rvalid |-> s_axi_rresp == RESP_OKAY)
    else report_error($sformatf("s_axi_rresp %b on a read; every read answers OKAY", s_axi_rresp));

  // ====================================================================
  // Sequencing helpers
  // ====================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit traffic_idle();
    return hit_queue.size() == 0 && !hit_valid && pending_result.num() == 0 &&
           answer_due.size() == 0 && !fill_valid && preload_queue.size() == 0 && !sample_miss_valid;
  endfunction

  task automatic wait_idle(input string what, input int limit);
    int waited;
    waited = 0;
    while (!traffic_idle()) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit)
        finish_fail($sformatf("%s not done after %0d cycles: %0d hits queued, %0d outstanding, %0d answers due, %0d fills queued",
                              what, limit, hit_queue.size(), pending_result.num(), answer_due.size(),
                              preload_queue.size()));
    end
    wait_cycles(4);
  endtask

  task automatic wait_fills(input string what, input int limit);
    int waited;
    waited = 0;
    while (preload_queue.size() != 0 || answer_due.size() != 0 || fill_valid) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit)
        finish_fail($sformatf("%s: fills not taken after %0d cycles", what, limit));
    end
  endtask

  function automatic int take_fresh_tag();
    for (int k = 0; k < 65536; k++) begin
      fresh_tag = (fresh_tag + 1) & 16'hFFFF;
      if (!tag_used[fresh_tag]) begin
        tag_used[fresh_tag] = 1'b1;
        return fresh_tag;
      end
    end
    $display("ERROR: every tag has been used");
    return 0;
  endfunction

  // A case hit keeps its own tag the first time and gets a fresh one when
  // it is sent again.
  function automatic int push_hit(input [95:0] hit, input int source);
    bit [95:0] sent;
    sent = hit;
    if (tag_used[hit[15:0]])
      sent[15:0] = take_fresh_tag();
    else
      tag_used[hit[15:0]] = 1'b1;
    hit_queue.push_back(sent);
    hit_queue_source.push_back(source);
    return sent[15:0];
  endfunction

  // Behind the hit now presented, ahead of the rest of the queue
  function automatic int push_hit_soon(input [95:0] hit, input int source);
    bit [95:0] sent;
    int        position;
    sent       = hit;
    sent[15:0] = take_fresh_tag();
    position   = (hit_valid && hit_queue.size() > 0) ? 1 : 0;
    hit_queue.insert(position, sent);
    hit_queue_source.insert(position, source);
    return sent[15:0];
  endfunction

  task automatic wait_result(input int tag, input string what, input int limit);
    int waited;
    waited = 0;
    while (!latency_by_tag.exists(tag)) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit)
        finish_fail($sformatf("%s: no result for tag %04h after %0d cycles", what, 16'(tag), limit));
    end
  endtask

  function automatic void push_case_hits(input int first, input int count);
    for (int k = first; k < first + count && k < hit_count; k++)
      void'(push_hit(hit_words[k], k));
  endfunction

  function automatic void push_setup();
    for (int k = 0; k < setup_count; k++) begin
      preload_queue.push_back(setup_words[k]);
      preload_source.push_back(k);
    end
  endfunction

  function automatic void push_rows();
    for (int k = 0; k < row_count; k++) begin
      preload_queue.push_back(row_words[k]);
      preload_source.push_back(-1);
    end
  endfunction

  // One beat of a case record, with its header changed
  function automatic void push_setup_beat(input int first, input int beat, input [5:0] slot, input [22:0] triangle);
    bit [159:0] word;
    word                = setup_words[first + beat];
    word[158:136]       = triangle;
    word[135:134]       = beat;
    word[133:128]       = slot;
    preload_queue.push_back(word);
    preload_source.push_back(first + beat);
  endfunction

  function automatic void set_quiet_policies();
    hit_hold           = 1'b0;
    hit_gap_percent    = 0;
    hit_pause_percent  = 0;
    fill_gap_percent   = 0;
    answer_delay_mode  = 0;
    res_ready_mode     = 0;
    miss_ready_percent = 100;
  endfunction

  // ====================================================================
  // Bench-made triangles
  // ====================================================================

  bit [22:0] made_triangle;

  // Consecutive IDs differ in bits 2:0, so the lines of up to eight made
  // triangles never share a bank and set.
  function automatic bit [22:0] free_triangle();
    bit used;
    used = 1'b1;
    while (used) begin
      made_triangle = made_triangle + 1;
      used          = row_lookup.exists({made_triangle, 2'd0, 6'd0});
      for (int k = 0; k < hit_count && !used; k++)
        used = (hit_words[k][44:22] == made_triangle);
    end
    return made_triangle;
  endfunction

  function automatic int random_displacement();
    case (random_next() % 8)
      0:       return random_percent(50) ? 0 : 2047;
      1:       return random_percent(50) ? 1023 : 1024;
      default: return random_next() % 2048;
    endcase
  endfunction

  // A record for the slot and every row line of a new triangle. Both are
  // held for the decoder and the reference; nothing is queued.
  function automatic int make_triangle(input int level, input bit [5:0] slot, input int value_bits,
                                       output bit [22:0] triangle);
    triangle = free_triangle();
    return make_named_triangle(level, slot, value_bits, triangle);
  endfunction

  function automatic int make_named_triangle(input int level, input bit [5:0] slot, input int value_bits,
                                             input bit [22:0] triangle);
    bit [511:0] record;
    bit [159:0] word;
    int         size;
    int         lines;
    int         first;
    int         displacement [0:32];
    size     = 1 << level;
    record   = '0;
    for (int field = 0; field < 24; field++)
      record[20 * field +: 20] = 20'(sign_extend(random_next(), value_bits));
    first = setup_total;
    if (first + 4 > SETUP_LIMIT || row_total + 4 * (size + 1) > ROW_LIMIT) begin
      report_error("bench-made triangles overflow the bench's tables");
      return 0;
    end
    for (int beat = 0; beat < 4; beat++)
      setup_words[first + beat] = {1'b1, triangle, 2'(beat), slot, record[128 * beat +: 128]};
    setup_total = first + 4;
    for (int b = 0; b <= size; b++) begin
      for (int a = 0; a <= size - b; a++)
        displacement[a] = random_displacement();
      lines = (size - b + 7) / 8;
      if (lines < 1)
        lines = 1;
      for (int s = 0; s < lines; s++) begin
        // Bits 127:99 are stored but unused, so they get random values
        word          = {1'b0, triangle, 2'(s), 6'(b), 128'b0};
        word[127:96]  = random_next();
        word[98:96]   = 3'b000;
        for (int k = 0; k <= 8; k++)
          if (8 * s + k <= size - b)
            word[11 * k +: 11] = 11'(displacement[8 * s + k]);
        row_words[row_total]                  = word;
        row_lookup[{triangle, 2'(s), 6'(b)}] = row_total;
        row_total                             = row_total + 1;
      end
    end
    return first;
  endfunction

  function automatic void push_record(input int first);
    for (int beat = 0; beat < 4; beat++) begin
      preload_queue.push_back(setup_words[first + beat]);
      preload_source.push_back(first + beat);
    end
  endfunction

  function automatic void push_triangle_lines(input bit [22:0] triangle, input int level);
    bit [30:0] key;
    for (int b = 0; b <= (1 << level); b++)
      for (int s = 0; s < 4; s++) begin
        key = {triangle, 2'(s), 6'(b)};
        if (row_lookup.exists(key)) begin
          preload_queue.push_back(row_words[row_lookup[key]]);
          preload_source.push_back(-1);
        end
      end
  endfunction

  // Lines a hit may read, as keys
  function automatic void hit_lines(input bit [95:0] hit, input bit must_read, ref bit [30:0] keys [$]);
    keys.delete();
    for (int b = int'(hit[57:53]) - 2; b <= int'(hit[57:53]) + 3; b++)
      for (int s = 0; s < 4; s++)
        if (b >= 0 && hit_needs_line(hit, b, s, 1'b0) && (!must_read || hit_must_read(hit, b, s)))
          keys.push_back({hit[44:22], 2'(s), 6'(b)});
  endfunction

  function automatic bit [95:0] hit_word(input bit [5:0] slot, input bit [22:0] triangle, input int level,
                                         input int i, input int j, input bit down, input bit [2:0] decimate,
                                         input bit [31:0] choice, input bit [31:0] first, input bit [31:0] second);
    /* verilator no_inline_task */
    bit [15:0] u;
    bit [15:0] v;
    case (choice % 8)
      0: begin
        u = first;
        v = second;
      end
      1: begin
        u = first[0] ? 16'hFFFF : 16'h0;
        v = 16'hFFFF - u;
      end
      default: begin
        u = first;
        v = second % (32'h10000 - u);
      end
    endcase
    return {2'b00, v, u, decimate, down, 5'(j), 5'(i), 3'(level), triangle, slot, 16'h0};
  endfunction

  function automatic bit [95:0] make_hit(input bit [5:0] slot, input bit [22:0] triangle, input int level,
                                         input int i, input int j, input bit down, input bit [2:0] decimate);
    bit [31:0] choice;
    bit [31:0] first;
    bit [31:0] second;
    choice = random_next();
    first  = random_next();
    second = random_next();
    return hit_word(slot, triangle, level, i, j, down, decimate, choice, first, second);
  endfunction

  // Slots that no case hit names
  function automatic void spare_slots(ref int slots [$]);
    bit named [0:63];
    slots.delete();
    for (int slot = 0; slot < 64; slot++)
      named[slot] = 1'b0;
    for (int k = 0; k < hit_count; k++)
      named[hit_words[k][21:16]] = 1'b1;
    for (int slot = 63; slot >= 0; slot--)
      if (!named[slot])
        slots.push_back(slot);
  endfunction

  task automatic wait_held(input int count, input string what, input int limit);
    int waited;
    waited = 0;
    while (held_row.size() < count) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit)
        finish_fail($sformatf("%s: %0d requests held, %0d expected after %0d cycles", what, held_row.size(), count,
                              limit));
    end
  endtask

  task automatic wait_answers(input int count, input string what, input int limit);
    int waited;
    waited = 0;
    while (answers_sent < count) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit)
        finish_fail($sformatf("%s: fill not taken after %0d cycles", what, limit));
    end
  endtask

  function automatic void release_held(input int index, input int delay);
    answer_due.push_back(cycle + delay);
    answer_row.push_back(held_row[index]);
    held_row.delete(index);
  endfunction

  // ====================================================================
  // AXI4-Lite master
  // ====================================================================

  bit axi_busy;

  task automatic axi_acquire();
    while (axi_busy)
      @(posedge axi_clk);
    axi_busy = 1'b1;
  endtask

  task automatic axi_read(input [7:0] address, output [31:0] data, output [1:0] response,
                          input int ready_delay);
    int waited;
    int valid_cycles;
    bit address_done;
    axi_acquire();
    @(posedge axi_clk);
    #(DRIVE_NS);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    s_axi_rready  = (ready_delay == 0);
    address_done  = 1'b0;
    valid_cycles  = 0;
    waited        = 0;
    forever begin
      @(posedge axi_clk);
      if (axi_ar_fire)
        address_done = 1'b1;
      if (axi_r_fire) begin
        data     = axi_rdata_seen;
        response = axi_rresp_seen;
        #(DRIVE_NS);
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        break;
      end
      if (axi_rvalid_seen)
        valid_cycles = valid_cycles + 1;
      #(DRIVE_NS);
      if (address_done) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr  = random_next();
      end
      if (valid_cycles >= ready_delay)
        s_axi_rready = 1'b1;
      waited = waited + 1;
      if (waited > AXI_TIMEOUT)
        finish_fail($sformatf("AXI read of %h not answered", address));
    end
    axi_busy = 1'b0;
  endtask

  task automatic axi_write(input [7:0] address, input [31:0] data, input [3:0] strobe,
                           output [1:0] response, input int address_delay, input int data_delay,
                           input int ready_delay);
    int waited;
    int valid_cycles;
    bit address_done;
    bit data_done;
    axi_acquire();
    @(posedge axi_clk);
    #(DRIVE_NS);
    s_axi_awvalid = (address_delay == 0);
    s_axi_awaddr  = address;
    s_axi_wvalid  = (data_delay == 0);
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_bready  = (ready_delay == 0);
    address_done  = 1'b0;
    data_done     = 1'b0;
    valid_cycles  = 0;
    waited        = 0;
    forever begin
      @(posedge axi_clk);
      if (axi_aw_fire)
        address_done = 1'b1;
      if (axi_w_fire)
        data_done = 1'b1;
      if (axi_b_fire) begin
        response = axi_bresp_seen;
        #(DRIVE_NS);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
        break;
      end
      if (axi_bvalid_seen)
        valid_cycles = valid_cycles + 1;
      waited = waited + 1;
      #(DRIVE_NS);
      s_axi_awvalid = !address_done && waited >= address_delay;
      s_axi_wvalid  = !data_done && waited >= data_delay;
      if (address_done) s_axi_awaddr = random_next();
      if (data_done)    s_axi_wdata  = random_next();
      if (valid_cycles >= ready_delay)
        s_axi_bready = 1'b1;
      if (waited > AXI_TIMEOUT)
        finish_fail($sformatf("AXI write to %h not answered", address));
    end
    axi_busy = 1'b0;
  endtask

  task automatic read_register(input [7:0] address, output [31:0] data);
    bit [1:0] response;
    axi_read(address, data, response, 0);
    if (response != RESP_OKAY)
      report_error($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic check_register(input [7:0] address, input [31:0] expected, input string name);
    bit [31:0] data;
    read_register(address, data);
    if (data !== expected)
      report_error($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic write_register(input [7:0] address, input [31:0] data, input [3:0] strobe,
                                input [1:0] expected_response);
    bit [1:0] response;
    axi_write(address, data, strobe, response, 0, 0, 0);
    if (response != expected_response)
      report_error($sformatf("write of %h to %h answered %b, expected %b", data, address, response,
                             expected_response));
  endtask

  function automatic bit [31:0] expected_error_bits();
    return {28'b0, expected_error_reserved, expected_error_sequence, expected_error_invalid,
            expected_error_mismatch};
  endfunction

  function automatic bit [31:0] idle_status();
    return {20'b0, 4'(lanes), 8'b0};
  endfunction

  // Every count and sticky bit, with the block idle
  task automatic check_counters();
    if (line_bounds)
      check_line_lower_bounds();
    check_register(REG_HITS,          hits_accepted,          "HITS");
    check_register(REG_MISSES,        misses_sent,            "MISSES");
    check_register(REG_RESULTS,       results_delivered,      "RESULTS");
    check_register(REG_MISMATCHES,    expected_mismatches,    "MISMATCHES");
    check_register(REG_INVALID_SLOTS, expected_invalid_slots, "INVALID_SLOTS");
    check_register(REG_ERROR,         expected_error_bits(),  "ERROR");
    check_register(REG_STATUS,        idle_status(),          "STATUS");
  endtask

  task automatic clear_errors(input [3:0] bits);
    write_register(REG_ERROR, {28'b0, bits}, 4'b0001, RESP_OKAY);
    if (bits[0]) expected_error_mismatch = 1'b0;
    if (bits[1]) expected_error_invalid  = 1'b0;
    if (bits[2]) expected_error_sequence = 1'b0;
    if (bits[3]) expected_error_reserved = 1'b0;
    wait_cycles(4);
  endtask

  // ====================================================================
  // Start of every run
  // ====================================================================

  // Both resets are low from time 0. The STATUS read is offered while the
  // core is in reset and must be answered during the sweep.
  task automatic start_up();
    bit [31:0] status;
    int        waited;
    wait_cycles(6);
    #(DRIVE_NS);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    read_register(REG_STATUS, status);
    if (!status[0])
      report_error($sformatf("STATUS %h read during the reset sweep has bit 0 clear", status));
    lanes = status[11:8];
    if (lanes != 3)
      report_error($sformatf("STATUS gives LANES = %0d, expected 3", lanes));
    if (lanes < 1)
      lanes = 1;
    waited = 0;
    while (core_phase != 0) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 2000)
        finish_fail("hit_ready or fill_ready not back after the first reset");
    end
    wait_cycles(4);
    check_counters();
  endtask

  function automatic void run_summary();
    $display("%s: %0d hits, %0d miss requests, %0d results, %0d cycles", test_name, hits_accepted,
             misses_sent, results_delivered, cycle);
    $display("%s: an offered fill waited up to %0d cycles for fill_ready outside the sweeps", test_name,
             fill_wait_longest);
  endfunction

  // ====================================================================
  // Runs
  // ====================================================================

  // Steady rate on resident rows, printed for the workload and seam cases
  task automatic run_resident_rate(input string name);
    int  warm;
    int  last;
    real rate;
    load_case(name);
    if (rows_conflict)
      finish_fail($sformatf("case %s holds lines that share a bank and set, so they cannot all be resident",
                            name));
    start_up();
    push_setup();
    push_rows();
    wait_fills("preload", 40 * (row_count + setup_count) + 1000);
    wait_cycles(8);
    resident_run = 1'b1;
    accept_log.delete();
    push_case_hits(0, hit_count);
    wait_idle("resident hits", 40 * hit_count + 2000);

    // Warm-up: the first hits find every lane free. Hits enter in groups
    // of one per lane, so the span is cut to whole groups.
    warm = 2 * lanes + 2;
    last = accept_log.size() - 1;
    last = last - (last - warm) % lanes;
    if (last - warm < 8) begin
      report_error($sformatf("case %s has too few hits (%0d) to measure a steady rate", name, hit_count));
    end else begin
      rate = real'(accept_log[last] - accept_log[warm]) / real'(last - warm);
      $display("FIGURE resident_cycles_per_hit %0.2f", rate);
      if (rate > 12.0 / lanes + 0.001)
        report_error($sformatf("resident rate %0.2f cycles per hit, slower than %0.2f", rate, 12.0 / lanes));
    end
    if (name == "seam")
      column_sweep();
    check_counters();
    run_summary();
  endtask

  task automatic run_gather();
    int isolated_low;
    int isolated_high;
    int highest;
    int gather;
    int burst_hits [$];
    load_case("gather");
    if (rows_conflict)
      finish_fail("case gather holds lines that share a bank and set, so they cannot all be resident");
    start_up();
    push_setup();
    push_rows();
    wait_fills("preload", 40 * (row_count + setup_count) + 1000);
    wait_cycles(8);
    resident_run = 1'b1;

    // Isolated hits
    latency_log.delete();
    for (int k = 0; k < hit_count; k++) begin
      void'(push_hit(hit_words[k], k));
      wait_idle("isolated hit", 400);
      wait_cycles(2);
    end
    isolated_low  = latency_log[0];
    isolated_high = latency_log[0];
    foreach (latency_log[k]) begin
      if (latency_log[k] < isolated_low)  isolated_low  = latency_log[k];
      if (latency_log[k] > isolated_high) isolated_high = latency_log[k];
    end
    $display("gather: isolated acceptance-to-result latency %0d to %0d cycles over %0d hits",
             isolated_low, isolated_high, latency_log.size());

    // Bursts of decimated-edge hits, one per free lane
    for (int k = 0; k < hit_count; k++)
      if (hit_needs_line(hit_words[k], 0, 0, 1'b1))
        burst_hits.push_back(k);
    if (burst_hits.size() == 0)
      report_error("case gather has no hit with a decimated vertex");
    latency_log.delete();
    hit_hold = 1'b1;
    for (int k = 0; k < burst_hits.size(); k++) begin
      void'(push_hit(hit_words[burst_hits[k]], burst_hits[k]));
      if ((k + 1) % lanes == 0 || k == burst_hits.size() - 1) begin
        hit_hold = 1'b0;
        wait_idle("decimated burst", 400);
        wait_cycles(2);
        hit_hold = 1'b1;
      end
    end
    hit_hold = 1'b0;
    highest = isolated_high;
    foreach (latency_log[k])
      if (latency_log[k] > highest)
        highest = latency_log[k];
    $display("gather: %0d decimated-edge hits in bursts of %0d, latency up to %0d cycles",
             burst_hits.size(), lanes, highest);

    // The lane latency is not stated at the ports, so the smallest isolated
    // latency is taken as the 6-cycle gather plus the lane latency and
    // every other latency is measured against it.
    gather = 6 + highest - isolated_low;
    $display("FIGURE gather_cycles %0d", gather);
    if (gather > 7)
      report_error($sformatf("gather latency reaches %0d cycles, above 7", gather));
    check_counters();
    run_summary();
  endtask

  // STATUS polled in the background while hits park
  bit status_poll_stop;
  int status_parked_reads;

  task automatic poll_status();
    bit [31:0] status;
    longint    address_cycle;
    status_parked_reads = 0;
    while (!status_poll_stop) begin
      address_cycle = cycle;
      read_register(REG_STATUS, status);
      if (status[1:0] != 2'b00 || status[31:12] != 0 || status[7:3] != 0 || status[11:8] != lanes)
        report_error($sformatf("STATUS reads %h during traffic", status));
      if (status[2]) begin
        status_parked_reads = status_parked_reads + 1;
        if (pending_result.num() == 0 && last_progress_cycle < address_cycle - 4)
          report_error("STATUS shows a parked hit with no hit outstanding");
      end
    end
  endtask

  // A case line that the hit may read and no fill has brought yet
  function automatic bit hit_lacks_line(input [95:0] hit);
    bit [30:0] key;
    for (int b = int'(hit[57:53]) - 2; b <= int'(hit[57:53]) + 3; b++)
      for (int s = 0; s < 4; s++)
        if (b >= 0 && hit_needs_line(hit, b, s, 1'b0)) begin
          key = {hit[44:22], 2'(s), 6'(b)};
          if (row_lookup.exists(key) && !filled_at.exists(key))
            return 1'b1;
        end
    return 1'b0;
  endfunction

  task automatic run_miss();
    bit sent [0:HIT_LIMIT-1];
    int resident;
    int missing;
    int reference_tag;
    int behind_tag;
    int misses_before;
    int behind_miss;
    int gather;
    load_case("miss");
    start_up();
    push_setup();
    wait_fills("setup", 40 * setup_count + 1000);

    // A resident hit right behind one that misses, with a 40-cycle decoder.
    // The resident hit is measured against its own isolated latency.
    for (int k = 0; k < hit_count; k++)
      sent[k] = 1'b0;
    answer_delay_mode = 3;
    behind_miss       = 0;
    gather            = 6;
    for (int pair = 0; pair < 12; pair++) begin
      resident = -1;
      missing  = -1;
      for (int k = 0; k < hit_count && resident < 0; k++)
        if (!sent[k])
          resident = k;
      if (resident < 0)
        break;
      sent[resident] = 1'b1;
      for (int k = 0; k < hit_count && missing < 0; k++)
        if (!sent[k] && hit_lacks_line(hit_words[k]))
          missing = k;
      if (missing < 0)
        break;
      sent[missing] = 1'b1;
      void'(push_hit(hit_words[resident], resident));
      wait_idle("hit that brings its lines", 2000);
      reference_tag = push_hit(hit_words[resident], resident);
      wait_idle("isolated resident hit", 2000);
      misses_before = misses_sent;
      hit_hold      = 1'b1;
      void'(push_hit(hit_words[missing], missing));
      behind_tag    = push_hit(hit_words[resident], resident);
      hit_hold      = 1'b0;
      wait_idle("resident hit behind a miss", 4000);
      if (misses_sent > misses_before)
        behind_miss = behind_miss + 1;
      if (6 + latency_by_tag[behind_tag] - latency_by_tag[reference_tag] > gather)
        gather = 6 + latency_by_tag[behind_tag] - latency_by_tag[reference_tag];
    end
    $display("miss: %0d resident hits sent right behind a hit that missed", behind_miss);
    $display("FIGURE gather_cycles %0d", gather);
    if (behind_miss < 4)
      report_error("fewer than 4 resident hits were sent behind a hit that missed");
    if (gather > 7)
      report_error($sformatf("a resident hit behind a miss reached its lane after %0d cycles, above 7", gather));

    // Every hit, with gaps, so that resident hits fall between the misses
    answer_delay_mode = 1;
    hit_gap_percent   = 30;
    hit_pause_percent = 4;
    status_poll_stop  = 1'b0;
    fork
      poll_status();
    join_none
    push_case_hits(0, hit_count);
    wait_idle("hits on a cold cache", 200 * hit_count + 2000);
    status_poll_stop = 1'b1;
    wait (!axi_busy);
    if (status_parked_reads == 0)
      report_error("STATUS bit 2 never read high while hits waited for fills");
    if (answers_sent != misses_sent)
      report_error($sformatf("%0d requests but %0d answers", misses_sent, answers_sent));
    $display("miss: %0d requests for %0d distinct lines, %0d STATUS reads saw a parked hit",
             misses_sent, requested_lines.num(), status_parked_reads);
    check_counters();

    answer_delay_mode = 0;
    hit_gap_percent   = 0;
    hit_pause_percent = 0;
    fill_around_parking();
    if (answers_sent != misses_sent)
      report_error($sformatf("%0d requests but %0d answers after the timing pairs", misses_sent, answers_sent));
    check_counters();
    replaced_lines();
    check_counters();
    run_summary();
  endtask

  task automatic run_backpressure();
    int        spare;
    int        donor;
    int        first;
    bit [95:0] hit;
    load_case("workload");
    start_up();
    fill_gap_percent   = 30;
    push_setup();
    wait_fills("setup", 80 * setup_count + 1000);
    answer_delay_mode  = 2;
    hit_gap_percent    = 30;
    hit_pause_percent  = 1;
    res_ready_mode     = 1;
    miss_ready_percent = 60;
    push_case_hits(0, hit_count);
    wait_idle("hits under backpressure", 300 * hit_count + 4000);
    $display("backpressure: cold pass done, %0d miss requests", misses_sent);

    // The same hits again, now on resident lines, at full rate. A slot
    // that no case hit names is rewritten meanwhile, each time after the
    // hit that named it has returned.
    hit_gap_percent   = 0;
    hit_pause_percent = 0;
    spare             = unused_slot(-1, 1'b0);
    push_case_hits(0, hit_count);
    for (int round = 0; round < 6; round++) begin
      donor = (round * 97) % hit_count;
      while (!model_slot_valid[1][hit_words[donor][21:16]])
        donor = (donor + 1) % hit_count;
      first = model_slot_record[1][hit_words[donor][21:16]];
      for (int beat = 0; beat < 4; beat++)
        push_setup_beat(first, beat, spare, setup_words[first][158:136]);
      wait_fills("slot rewrite under traffic", 2000);
      hit        = hit_words[donor];
      hit[21:16] = spare;
      wait_result(push_hit_soon(hit, donor), "hit to the rewritten slot", 4000);
    end
    if (hit_queue.size() == 0)
      report_error("the slot rewrites ran after the traffic had ended");
    wait_idle("resident hits under backpressure", 300 * hit_count + 4000);
    check_counters();
    res_ready_windows();
    check_counters();
    late_average_holds();
    check_counters();
    run_summary();
  endtask

  // Slots for the setup tests: one never written, one that no case hit names
  function automatic int unused_slot(input int avoid, input bit never_written);
    bit named [0:63];
    for (int slot = 0; slot < 64; slot++)
      named[slot] = 1'b0;
    for (int k = 0; k < hit_count; k++)
      named[hit_words[k][21:16]] = 1'b1;
    for (int slot = 63; slot >= 0; slot--)
      if (slot != avoid && !(never_written && model_slot_valid[0][slot]) && !(!never_written && named[slot]))
        return slot;
    for (int slot = 63; slot >= 0; slot--)
      if (slot != avoid && !(never_written && model_slot_valid[0][slot]))
        return slot;
    return -1;
  endfunction

  task automatic expect_error_register(input string step);
    bit [31:0] data;
    wait_cycles(6);
    read_register(REG_ERROR, data);
    if (data !== expected_error_bits())
      report_error($sformatf("%s: ERROR reads %h, expected %h", step, data, expected_error_bits()));
  endtask

  task automatic run_errors();
    int        blank;
    int        spare;
    int        donor;
    int        first;
    bit [22:0] triangle;
    bit [95:0] hit;
    load_case("errors");
    start_up();
    push_setup();
    wait_fills("setup", 40 * setup_count + 1000);
    if (!rows_conflict) begin
      push_rows();
      wait_fills("rows", 40 * row_count + 1000);
      resident_run = 1'b1;
    end
    push_case_hits(0, hit_count);
    wait_idle("error case hits", 200 * hit_count + 2000);
    resident_run = 1'b0;
    if (expected_mismatches == 0)
      report_error("case errors has no hit whose record names another triangle");
    if (expected_invalid_slots == 0)
      report_error("case errors has no hit to a slot that was never written");
    $display("errors: %0d mismatches and %0d invalid-slot hits expected", expected_mismatches,
             expected_invalid_slots);
    check_counters();

    // W1C: lane 0 off changes nothing, then one bit at a time
    write_register(REG_ERROR, 32'hFFFF_FFFF, 4'b1110, RESP_OKAY);
    expect_error_register("ERROR write with byte lane 0 off");
    clear_errors(4'b0001);
    expect_error_register("MISMATCH cleared alone");
    clear_errors(4'b1111);
    expect_error_register("all bits cleared");

    // Setup sequences broken on purpose
    blank = unused_slot(-1, 1'b1);
    spare = unused_slot(blank, 1'b0);
    donor = -1;
    for (int k = 0; k < hit_count && donor < 0; k++)
      if (model_slot_valid[1][hit_words[k][21:16]] && hit_words[k][21:16] != spare &&
          hit_words[k][21:16] != blank)
        donor = k;
    if (blank < 0 || spare < 0 || donor < 0)
      finish_fail("case errors leaves no slot free for the setup sequence tests");
    first    = model_slot_record[1][hit_words[donor][21:16]];
    triangle = setup_words[first][158:136];
    $display("errors: setup tests on slots %0d (never written) and %0d, record of hit %0d",
             blank, spare, donor);

    push_setup_beat(first, 0, blank, triangle);
    push_setup_beat(first, 1, blank, triangle);
    push_setup_beat(first, 3, blank, triangle);
    wait_fills("beat 3 after beat 1", 200);
    expect_error_register("beat 3 after beat 1");
    clear_errors(4'b0100);

    push_setup_beat(first, 0, spare, triangle);
    push_setup_beat(first, 1, spare, triangle);
    push_setup_beat(first, 2, blank, triangle);
    push_setup_beat(first, 0, spare, triangle);
    push_setup_beat(first, 1, spare, triangle);
    push_setup_beat(first, 2, spare, triangle);
    push_setup_beat(first, 3, spare, triangle);
    wait_fills("beat of another slot", 200);
    expect_error_register("beat of another slot");
    clear_errors(4'b0100);

    push_setup_beat(first, 0, blank, triangle);
    push_setup_beat(first, 1, blank, triangle);
    push_setup_beat(first, 2, blank, triangle);
    push_setup_beat(first, 3, blank, triangle ^ 23'h1);
    wait_fills("beat of another triangle", 200);
    expect_error_register("beat of another triangle");
    clear_errors(4'b0100);

    push_setup_beat(first, 0, blank, triangle);
    push_setup_beat(first, 0, spare, triangle);
    push_setup_beat(first, 1, spare, triangle);
    push_setup_beat(first, 2, spare, triangle);
    push_setup_beat(first, 3, spare, triangle);
    wait_fills("beat 0 inside a sequence", 200);
    expect_error_register("beat 0 inside a sequence");
    clear_errors(4'b0100);

    push_setup_beat(first, 1, spare, triangle);
    wait_fills("beat 1 with no sequence open", 200);
    expect_error_register("beat 1 with no sequence open");
    clear_errors(4'b0100);

    // The slot never written stays invalid; the spare holds the donor's record
    hit = hit_words[donor];
    hit[21:16] = blank;
    void'(push_hit(hit, donor));
    hit[21:16] = spare;
    void'(push_hit(hit, donor));
    wait_idle("hits to the test slots", 2000);
    expect_error_register("hits to the test slots");
    clear_errors(4'b0011);

    // Reserved hit bits
    hit = hit_words[donor];
    hit[94] = 1'b1;
    void'(push_hit(hit, donor));
    wait_idle("hit with bit 94 set", 2000);
    expect_error_register("hit with bit 94 set");
    clear_errors(4'b1011);
    hit = hit_words[donor];
    hit[95] = 1'b1;
    void'(push_hit(hit, donor));
    wait_idle("hit with bit 95 set", 2000);
    expect_error_register("hit with bit 95 set");
    clear_errors(4'b1011);
    error_clear_meets_hit(donor);
    check_counters();
    run_summary();
  endtask

  // A write of 1 to HIT_RESERVED and a hit with bit 95 set, accepted from
  // 5 clk edges before to 4 after the edge R at which s_axi_bvalid rises.
  // The write acts at R + 1 and the hit's error at its acceptance edge + 1,
  // so the bit must read 1 exactly when the hit was accepted at R or later.
  task automatic error_clear_meets_hit(input int donor);
    bit [95:0] hit;
    bit [31:0] data;
    longint    start;
    longint    planned;
    longint    handshake;
    longint    response;
    int        waited;
    int        set_count;
    bit        expect_set;
    hit     = hit_words[donor];
    hit[95] = 1'b1;
    set_count = 0;
    for (int offset = -5; offset <= 4; offset++) begin
      hit_hold = 1'b1;
      void'(push_hit(hit, donor));
      axi_acquire();
      @(posedge axi_clk);
      #(DRIVE_NS / 2);
      start     = cycle;
      planned   = start + 6 + offset;
      handshake = -1;
      response  = -1;
      waited    = 0;

      // Write driven after edge start + 2, so R is start + 6 with the port idle
      while (response < 0 || hit_queue.size() > 0) begin
        if (cycle == start + 2) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr  = REG_ERROR;
          s_axi_wvalid  = 1'b1;
          s_axi_wdata   = 32'h0000_0008;
          s_axi_wstrb   = 4'b0001;
          s_axi_bready  = 1'b1;
        end
        if (cycle == planned - 1)
          hit_hold = 1'b0;
        @(posedge clk);
        #(DRIVE_NS / 2);
        if (sample_axi_edge && axi_edge_cycle == cycle) begin
          if (axi_aw_fire && axi_w_fire) begin
            handshake     = cycle;
            s_axi_awvalid = 1'b0;
            s_axi_wvalid  = 1'b0;
          end
          if (axi_b_fire) begin
            response     = cycle - 2;
            s_axi_bready = 1'b0;
            if (axi_bresp_seen != RESP_OKAY)
              report_error("ERROR write beside a reserved-bit hit did not answer OKAY");
          end
        end
        waited = waited + 1;
        if (waited > 200)
          finish_fail("ERROR write beside a reserved-bit hit not finished");
      end
      axi_busy = 1'b0;
      hit_hold = 1'b0;
      if (handshake < 0 || handshake + 2 != response)
        report_error($sformatf("ERROR write taken at cycle %0d, s_axi_bvalid rose at %0d", handshake, response));
      expect_set              = last_hit_edge >= response;
      set_count               = set_count + expect_set;
      expected_error_reserved = expect_set;
      wait_cycles(8);
      read_register(REG_ERROR, data);
      if (data[3] != expect_set)
        report_error($sformatf("hit with bit 95 accepted at cycle %0d, ERROR write's bvalid rose at %0d: HIT_RESERVED reads %0d",
                               last_hit_edge, response, data[3]));
      if (offset == 0 && last_hit_edge != response)
        report_error($sformatf("hit planned at the bvalid edge %0d was accepted at %0d", response, last_hit_edge));
      clear_errors(4'b1000);
    end
    wait_idle("hits beside ERROR writes", 2000);
    $display("errors: 10 ERROR writes beside a reserved-bit hit, HIT_RESERVED kept by %0d", set_count);
  endtask

  // STATUS polled until an invalidate has come and gone. The invalidate
  // surely runs from the answer of its first high read to the address of
  // its last, so no hit may be accepted in between.
  task automatic watch_invalidate(input string step, output int rises);
    bit [31:0] status;
    bit        running;
    int        reads_after;
    longint    start;
    longint    address_cycle;
    longint    first_high_answer;
    longint    last_high_address;
    rises             = 0;
    running           = 1'b0;
    reads_after       = 0;
    start             = cycle;
    first_high_answer = -1;
    last_high_address = -1;
    forever begin
      address_cycle = cycle;
      read_register(REG_STATUS, status);
      if (status[1] && !running) begin
        rises = rises + 1;
        if (first_high_answer < 0)
          first_high_answer = cycle;
      end
      if (status[1])
        last_high_address = address_cycle;
      running = status[1];
      if (rises > 0 && !running)
        reads_after = reads_after + 1;
      if (reads_after >= 60)
        break;
      if (rises == 0 && cycle > start + 3000)
        break;
      if (cycle > start + 30000)
        finish_fail($sformatf("%s: STATUS bit 1 still high after 30000 cycles", step));
    end
    foreach (accept_log[k])
      if (accept_log[k] > first_high_answer + 1 && accept_log[k] < last_high_address - 1)
        report_error($sformatf("%s: hit accepted at cycle %0d while the invalidate ran", step, accept_log[k]));
    $display("%s: STATUS bit 1 rose %0d times; longest hit_ready low %0d, fill_ready low %0d cycles",
             step, rises, hit_ready_longest_low, fill_ready_longest_low);
  endtask

  task automatic expect_no_invalidate(input string step);
    bit [31:0] status;
    for (int k = 0; k < 12; k++) begin
      read_register(REG_STATUS, status);
      if (status[1])
        report_error($sformatf("%s: STATUS bit 1 rose", step));
    end
  endtask

  task automatic run_axi();
    bit [31:0] data;
    bit [1:0]  response;
    int        rises;
    int        passes;
    int        misses_before;
    int        cold_lines [bit [30:0]];
    bit        same_lines;
    load_case("workload");
    start_up();

    // Register map, every word and an unaligned address of each
    for (int offset = 0; offset < 256; offset += 4) begin
      case (offset)
        REG_STATUS: check_register(offset, idle_status(), "STATUS");
        default:    check_register(offset, 32'h0, $sformatf("register %h", offset));
      endcase
    end
    check_register(8'h05, idle_status(), "STATUS at 0x05");
    check_register(8'h0F, 32'h0, "HITS at 0x0F");
    write_register(REG_STATUS,        32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    write_register(REG_HITS,          32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    write_register(REG_MISSES,        32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    write_register(REG_RESULTS,       32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    write_register(REG_MISMATCHES,    32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    write_register(REG_INVALID_SLOTS, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    write_register(8'h20,             32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    write_register(8'h44,             32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    write_register(8'hFC,             32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    write_register(REG_ERROR,         32'h0,         4'hF, RESP_OKAY);
    write_register(REG_CONTROL,       32'h0,         4'hF, RESP_OKAY);
    expect_no_invalidate("CONTROL written with 0");
    check_counters();

    // Channel orders and response back-pressure
    axi_write(REG_ERROR, 32'h0, 4'hF, response, 0, 3, 0);
    if (response != RESP_OKAY) report_error("write with data after address failed");
    axi_write(REG_ERROR, 32'h0, 4'hF, response, 3, 0, 0);
    if (response != RESP_OKAY) report_error("write with address after data failed");
    axi_write(8'h30, 32'h0, 4'hF, response, 1, 2, 5);
    if (response != RESP_SLVERR) report_error("write to 0x30 with a late bready did not answer SLVERR");
    axi_read(REG_STATUS, data, response, 5);
    if (data != idle_status() || response != RESP_OKAY) report_error("STATUS read with a late rready failed");

    // Counters with hits on both axi_clk phases
    push_setup();
    wait_fills("setup", 40 * setup_count + 1000);
    hit_gap_percent = 35;
    push_case_hits(0, hit_count);
    wait_idle("cold hits", 200 * hit_count + 2000);
    $display("axi: hits accepted on the two clk phases of axi_clk: %0d and %0d", hits_on_phase[0],
             hits_on_phase[1]);
    if (hits_on_phase[0] < 5 || hits_on_phase[1] < 5)
      report_error("hits were not accepted on both axi_clk phases");
    check_counters();
    cold_lines = requested_lines;

    // Resident now, and strobe-masked or bit-0-clear CONTROL writes keep it so
    resident_run = 1'b1;
    push_case_hits(0, hit_count);
    wait_idle("resident hits", 200 * hit_count + 2000);
    write_register(REG_CONTROL, 32'h0000_0001, 4'b1110, RESP_OKAY);
    expect_no_invalidate("CONTROL bit 0 with byte lane 0 off");
    write_register(REG_CONTROL, 32'hFFFF_FFFE, 4'b1111, RESP_OKAY);
    expect_no_invalidate("CONTROL with bit 0 clear");
    push_case_hits(0, hit_count < 20 ? hit_count : 20);
    wait_idle("resident hits after ignored writes", 4000);
    resident_run = 1'b0;
    check_counters();

    // One invalidate, idle block. The sweep's time is not seen exactly, so
    // request counts are no longer bounded from here on.
    line_bounds = 1'b0;
    requested_lines.delete();
    fill_ready_longest_low = 0;
    hit_ready_longest_low  = 0;
    write_register(REG_CONTROL, 32'h0000_0001, 4'b0001, RESP_OKAY);
    push_case_hits(0, 1);
    watch_invalidate("invalidate", rises);
    if (rises != 1)
      report_error($sformatf("one CONTROL write gave %0d invalidates", rises));
    if (fill_ready_longest_low < SWEEP_CYCLES || fill_ready_longest_low > SWEEP_CYCLES + SWEEP_SLACK)
      report_error($sformatf("fill_ready low for %0d cycles in the invalidate sweep", fill_ready_longest_low));
    wait_idle("hit during the invalidate", 4000);
    misses_before = misses_sent;
    push_case_hits(0, hit_count);
    wait_idle("hits after the invalidate", 200 * hit_count + 2000);
    same_lines = (cold_lines.num() == requested_lines.num());
    foreach (cold_lines[key])
      if (!requested_lines.exists(key))
        same_lines = 1'b0;
    if (!same_lines)
      report_error($sformatf("after the invalidate %0d distinct lines were requested, %0d on the cold cache",
                             requested_lines.num(), cold_lines.num()));
    check_counters();

    // Two writes merge into one invalidate, which waits for parked hits
    requested_lines.delete();
    answer_delay_mode = 1;
    write_register(REG_CONTROL, 32'h0000_0001, 4'b0001, RESP_OKAY);
    wait_idle("first invalidate of the pair", 4000);
    push_case_hits(0, hit_count);
    while (answer_due.size() == 0 && hit_queue.size() > 0)
      @(posedge clk);
    fill_ready_longest_low = 0;
    write_register(REG_CONTROL, 32'h0000_0001, 4'b0001, RESP_OKAY);
    write_register(REG_CONTROL, 32'h0000_0001, 4'b0001, RESP_OKAY);
    watch_invalidate("merged invalidate", rises);
    if (rises != 1)
      report_error($sformatf("two CONTROL writes during one invalidate gave %0d invalidates", rises));
    wait_idle("hits around the merged invalidate", 200 * hit_count + 4000);
    check_counters();

    answer_delay_mode = 0;
    invalidate_with_requests();
    check_counters();
    run_summary();
  endtask

  // One core reset in mid-traffic, with the effect edge on an axi_clk edge or between
  // two of them
  task automatic core_reset_in_traffic(input bit r2_on_axi_edge);
    bit [31:0] status_before;
    bit [31:0] status_during;
    bit [1:0]  response_before;
    bit [1:0]  response_during;
    int        spare;
    int        first_record;
    push_setup();
    wait_fills("setup", 40 * setup_count + 1000);
    spare        = unused_slot(-1, 1'b0);
    first_record = model_slot_record[1][hit_words[0][21:16]];
    if (first_record < 0)
      first_record = 0;

    // Traffic with fills and misses in flight
    answer_delay_mode  = 1;
    res_ready_mode     = 1;
    miss_ready_percent = 50;
    push_case_hits(0, hit_count);
    while (!(hits_accepted >= 12 && answer_due.size() > 0 && pending_result.num() > 1) &&
           hit_queue.size() > 4)
      @(posedge clk);
    if (hit_queue.size() <= 4)
      report_error("no point with misses in flight was found before the hits ran out");
    for (int k = 0; k < 3; k++)
      for (int beat = 0; beat < 4; beat++)
        push_setup_beat(first_record, beat, spare, setup_words[first_record][158:136]);

    // A read whose response is owed across the reset, then one offered in it
    fork
      begin
        axi_read(REG_STATUS, status_before, response_before, 6);
        axi_read(REG_STATUS, status_during, response_during, 0);
      end
    join_none
    // R0 is the next edge, an axi_clk edge when axi_clk is low now
    wait_cycles(4);
    #(DRIVE_NS);
    if ((axi_clk === 1'b0) != r2_on_axi_edge) begin
      @(posedge clk);
      #(DRIVE_NS);
    end
    trim_hits_at_reset = 1'b1;
    rst_n = 1'b0;
    $display("reset_core: rst_n asserted (R2 %s, effect at R3) with %0d hits outstanding, %0d answers due, %0d fills queued, miss_valid %b, res_valid %b",
             r2_on_axi_edge ? "on an axi_clk edge" : "between axi_clk edges", pending_result.num(), answer_due.size(),
             preload_queue.size(), miss_valid, res_valid);
    wait_cycles(6);
    #(DRIVE_NS);
    rst_n = 1'b1;
    while (core_phase != 0)
      @(posedge clk);
    wait (!axi_busy);
    if (response_before != RESP_OKAY)
      report_error("read owed across the core reset did not answer OKAY");
    if (response_during != RESP_OKAY || !status_during[0])
      report_error($sformatf("STATUS read offered during the core reset gave %h (%b), expected bit 0 set",
                             status_during, response_during));
    if (first_hit_after_reset != hit_ready_return)
      report_error($sformatf("hit offered when hit_ready returned at cycle %0d was accepted at cycle %0d",
                             hit_ready_return, first_hit_after_reset));
    if (first_fill_after_reset != fill_ready_return)
      report_error($sformatf("fill offered when fill_ready returned at cycle %0d was accepted at cycle %0d",
                             fill_ready_return, first_fill_after_reset));

    // The first hit names a slot that the reset cleared
    res_ready_mode     = 0;
    miss_ready_percent = 100;
    wait_idle("first hit after the reset", 4000);
    if (expected_invalid_slots != 1)
      report_error("first hit after the reset did not find its slot cleared");
    check_counters();
  endtask

  task automatic run_reset_core();
    load_case("miss");
    start_up();
    core_reset_in_traffic(1'b0);
    core_reset_in_traffic(1'b1);
    for (int round = 0; round < 6; round++)
      reset_between_beats(round % 2, 8 + 2 * (round / 2), round);

    // Setup again, then every hit
    push_setup();
    wait_fills("setup after the reset", 40 * setup_count + 1000);
    push_case_hits(0, hit_count);
    wait_idle("hits after the reset", 200 * hit_count + 2000);
    check_counters();
    run_summary();
  endtask

  task automatic run_reset_axi();
    bit [31:0] data;
    bit [1:0]  response;
    bit [95:0] hit;
    bit        read_done;
    bit        write_done;
    int        hits_before;
    int        accepted_in_reset;
    int        waited;
    load_case("miss");
    start_up();
    push_setup();
    wait_fills("setup", 40 * setup_count + 1000);
    answer_delay_mode = 0;
    hit_gap_percent   = 20;
    hit = hit_words[0];
    hit[95] = 1'b1;
    void'(push_hit(hit, 0));
    push_case_hits(1, hit_count - 1);
    while (hits_accepted < 10)
      @(posedge clk);
    read_register(REG_ERROR, data);
    if (!data[3])
      report_error($sformatf("ERROR %h lacks HIT_RESERVED before the control reset", data));
    read_register(REG_HITS, data);
    if (data > hits_accepted || data == 0)
      report_error($sformatf("HITS reads %0d with %0d hits accepted", data, hits_accepted));

    // Read answer held back and a write address without data, then the reset
    axi_acquire();
    @(posedge axi_clk);
    #(DRIVE_NS);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = REG_HITS;
    s_axi_rready  = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = REG_ERROR;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = 32'h0000_0008;
    s_axi_wstrb   = 4'hF;
    s_axi_bready  = 1'b1;
    waited = 0;
    while (!axi_rvalid_seen && waited < 20) begin
      @(posedge axi_clk);
      #(DRIVE_NS);
      if (axi_ar_fire)
        s_axi_arvalid = 1'b0;
      waited = waited + 1;
    end
    if (!axi_rvalid_seen)
      report_error("read answer not pending before the control reset");
    hits_before = hits_accepted;
    axi_rst_n     = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_bready  = 1'b0;
    repeat (4) @(posedge axi_clk);
    accepted_in_reset = hits_accepted - hits_before;

    // An access in the first cycle after the release
    #(DRIVE_NS);
    axi_rst_n     = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = REG_ERROR;
    s_axi_rready  = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = 8'h40;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = 32'hFFFF_FFFF;
    s_axi_bready  = 1'b1;
    read_done  = 1'b0;
    write_done = 1'b0;
    waited     = 0;
    while (!(read_done && write_done)) begin
      @(posedge axi_clk);
      if (axi_r_fire) begin
        read_done = 1'b1;
        if (axi_rresp_seen != RESP_OKAY || !axi_rdata_seen[3])
          report_error($sformatf("ERROR read after the control reset gave %h (%b), expected HIT_RESERVED set",
                                 axi_rdata_seen, axi_rresp_seen));
      end
      if (axi_b_fire) begin
        write_done = 1'b1;
        if (axi_bresp_seen != RESP_SLVERR)
          report_error($sformatf("write to 0x40 after the control reset answered %b", axi_bresp_seen));
      end
      #(DRIVE_NS);
      if (axi_ar_fire) s_axi_arvalid = 1'b0;
      if (axi_aw_fire) s_axi_awvalid = 1'b0;
      if (axi_w_fire)  s_axi_wvalid  = 1'b0;
      if (read_done)   s_axi_rready  = 1'b0;
      if (write_done)  s_axi_bready  = 1'b0;
      waited = waited + 1;
      if (waited > 50)
        finish_fail("AXI access after the control reset not answered");
    end
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    axi_busy      = 1'b0;
    $display("reset_axi: %0d hits accepted while the control reset was asserted", accepted_in_reset);
    if (accepted_in_reset == 0)
      report_error("no hit accepted while the control reset was asserted");

    wait_idle("hits around the control reset", 200 * hit_count + 2000);
    check_counters();
    clear_errors(4'b1111);
    check_counters();
    run_summary();
  endtask

  task automatic run_corner();
    load_case("corner");
    start_up();
    push_setup();
    wait_fills("setup", 40 * setup_count + 1000);
    if (!rows_conflict) begin
      push_rows();
      wait_fills("rows", 40 * row_count + 1000);
      resident_run = 1'b1;
    end
    push_case_hits(0, hit_count);
    wait_idle("corner hits", 200 * hit_count + 2000);
    resident_run      = 1'b0;
    res_ready_mode    = 1;
    hit_gap_percent   = 20;
    answer_delay_mode = 2;
    push_case_hits(0, hit_count);
    wait_idle("corner hits with result backpressure", 300 * hit_count + 4000);
    check_counters();
    run_summary();
  endtask

  // Texture words at the corners and inside a level-0 triangle and below
  // 2^-12, and corner B lifted by displacements 1, 1023, 1024 and 2046.
  // Each hit first goes alone and fetches its lines, then all go again on
  // resident lines.
  task automatic run_unorm();
    load_case("unorm");
    start_up();
    push_setup();
    wait_fills("setup", 40 * setup_count + 1000);
    for (int k = 0; k < hit_count; k++) begin
      void'(push_hit(hit_words[k], k));
      wait_idle("unorm hit", 2000);
    end
    resident_run = 1'b1;
    push_case_hits(0, hit_count);
    wait_idle("unorm hits on resident lines", 400 * hit_count + 2000);
    check_counters();
    run_summary();
  endtask

  // ====================================================================
  // Directed cases
  // ====================================================================

  // The first hit's answer for its one missing line is held back, then sent
  // so that it is taken 0 to 10 cycles after a second hit that needs the
  // same line, around the second hit's tag read and parking. Offset 0
  // offers the answer beside the second hit.
  task automatic fill_around_parking();
    int        slots [$];
    int        first;
    int        level;
    int        size;
    int        i;
    int        j;
    bit        down;
    bit [22:0] triangle;
    bit [95:0] hit;
    bit [30:0] keys [$];
    bit [30:0] line;
    int        second_tag;
    int        misses_before;
    int        requests;
    int        taken_at;
    string     again;
    spare_slots(slots);
    if (slots.size() == 0)
      finish_fail("no slot left for the fill timing pairs");
    again = "";
    for (int offset = 0; offset <= 10; offset++) begin
      level = 3 + offset % 3;
      size  = 1 << level;
      first = make_triangle(level, slots[0], 20, triangle);
      push_record(first);
      down = random_percent(50);
      j    = random_range(0, size - 1 - down);
      i    = random_range(0, size - 1 - down - j);
      hit  = make_hit(slots[0], triangle, level, i, j, down, 3'(random_next()));
      hit_lines(hit, 1'b1, keys);
      line = keys[offset % keys.size()];
      hit_lines(hit, 1'b0, keys);
      foreach (keys[k])
        if (keys[k] != line) begin
          preload_queue.push_back(row_words[row_lookup[keys[k]]]);
          preload_source.push_back(-1);
        end
      wait_fills("lines of the timing pair", 1000);
      wait_cycles(12);

      // First hit: its one request is held
      misses_before = misses_sent;
      hold_requests = -1;
      void'(push_hit(hit, -1));
      wait_held(1, "first hit of the timing pair", 400);
      wait_cycles(12);
      if (held_row.size() != 1 || fill_line_key(row_words[held_row[0]]) != line)
        report_error($sformatf("offset %0d: first hit sent %0d requests, expected one for line %s", offset,
                               held_row.size(), line_name(line)));

      // Second hit, with the held answer timed against it
      timed_row    = held_row[0];
      held_row.delete(0);
      timed_offset = offset;
      timed_accept = -1;
      timed_taken  = -1;
      second_tag   = push_hit(hit, -1);
      timed_tag    = second_tag;
      while (timed_taken < 0) begin
        @(posedge clk);
        if (cycle > last_progress_cycle + 400)
          finish_fail($sformatf("offset %0d: held answer for line %s not taken", offset, line_name(line)));
      end
      taken_at = int'(timed_taken - timed_accept);
      wait_cycles(16);
      hold_requests = 0;
      while (held_row.size() > 0)
        release_held(0, random_range(1, 6));
      wait_result(second_tag, $sformatf("second hit of the timing pair at offset %0d", offset), 2000);
      wait_idle("timing pair", 2000);
      timed_tag = -1;

      // A tag read three edges after acceptance surely saw the line missing
      requests = misses_sent - misses_before;
      if (requests > 2)
        report_error($sformatf("offset %0d: %0d requests for line %s from two hits", offset, requests,
                               line_name(line)));
      if (taken_at >= 3 && requests < 2)
        report_error($sformatf("offset %0d: fill taken %0d cycles after the second hit (cycle %0d), which did not request line %s",
                               offset, taken_at, timed_taken, line_name(line)));
      if (requests == 2)
        again = {again, $sformatf(" %0d", taken_at)};
      if (taken_at != offset)
        $display("miss: timing pair %0d had its fill taken %0d cycles after the second hit", offset, taken_at);
    end
    $display("miss: second hit requested the line again with the fill taken at offsets%s", again);
  endtask

  // Two triangles whose IDs differ only above bit 7 put every row line in
  // one bank and set. One hit on each is sent in turn, each once the other
  // has finished, so from the third hit on every line that a hit must read
  // has been replaced and must be requested again. Request counts are no
  // longer bounded from here on, since the bench takes a filled line as
  // resident for good.
  task automatic replaced_lines();
    int        slots [$];
    int        first;
    int        size;
    int        i;
    int        j;
    bit        down;
    int        again;
    int        requested [0:3];
    bit [22:0] triangle [0:1];
    bit [95:0] hit [0:1];
    bit [30:0] keys [$];
    int        earlier [bit [30:0]];
    spare_slots(slots);
    if (slots.size() < 2)
      finish_fail("no slots left for the replaced lines");
    first = make_triangle(4, slots[0], 20, triangle[0]);
    push_record(first);
    triangle[1] = triangle[0];
    for (int bit_index = 8; bit_index < 23 && triangle[1] == triangle[0]; bit_index++) begin
      triangle[1] = triangle[0] ^ (23'd1 << bit_index);
      if (row_lookup.exists({triangle[1], 2'd0, 6'd0}))
        triangle[1] = triangle[0];
      for (int k = 0; k < hit_count && triangle[1] != triangle[0]; k++)
        if (hit_words[k][44:22] == triangle[1])
          triangle[1] = triangle[0];
    end
    if (triangle[1] == triangle[0])
      finish_fail("no free triangle ID shares the sets of the first");
    first = make_named_triangle(4, slots[1], 20, triangle[1]);
    push_record(first);
    wait_fills("records for the replaced lines", 400);

    size   = 16;
    down   = random_percent(50);
    j      = random_range(0, size - 1 - down);
    i      = random_range(0, size - 1 - down - j);
    hit[0] = make_hit(slots[0], triangle[0], 4, i, j, down, 3'(random_next()));
    hit[1] = hit[0];
    hit[1][21:16] = slots[1];
    hit[1][44:22] = triangle[1];

    line_bounds       = 1'b0;
    answer_delay_mode = 0;
    for (int round = 0; round < 4; round++) begin
      hit_lines(hit[round % 2], 1'b1, keys);
      earlier.delete();
      foreach (keys[k])
        earlier[keys[k]] = requested_lines.exists(keys[k]) ? requested_lines[keys[k]] : 0;
      void'(push_hit(hit[round % 2], -1));
      wait_idle("hit on replaced lines", 2000);
      again = 0;
      foreach (keys[k])
        if (requested_lines.exists(keys[k]) && requested_lines[keys[k]] > earlier[keys[k]])
          again = again + 1;
      requested[round] = again;
      if (again != keys.size())
        report_error($sformatf("hit %0d on triangle %0d requested %0d of the %0d lines it must read, which the other triangle's lines replaced",
                               round, triangle[round % 2], again, keys.size()));
    end
    $display("miss: lines of triangles %0d and %0d share banks and sets; the hits in turn requested %0d, %0d, %0d and %0d lines",
             triangle[0], triangle[1], requested[0], requested[1], requested[2], requested[3]);
  endtask

  // STATUS read continuously, with the cycles of each read
  bit        status_log_stop;
  longint    status_log_address [$];
  longint    status_log_answer  [$];
  bit [31:0] status_log_value   [$];

  task automatic log_status();
    bit [31:0] status;
    longint    address_cycle;
    while (!status_log_stop) begin
      address_cycle = cycle;
      read_register(REG_STATUS, status);
      status_log_address.push_back(address_cycle);
      status_log_answer.push_back(cycle);
      status_log_value.push_back(status);
    end
  endtask

  // Two hits and a copy of each miss at least five lines, all requests
  // held. After the CONTROL write each line gets one answer, which lets
  // the hits finish, and the duplicate requests are then answered one at a
  // time, so the invalidate waits with 4 to 7 requests open and no hit
  // parked.
  task automatic invalidate_with_requests();
    int        slots [$];
    int        first;
    bit [22:0] triangle;
    bit [95:0] hit [0:1];
    int        tags [$];
    bit [30:0] must [$];
    bit        answered [bit [30:0]];
    int        earlier [bit [30:0]];
    int        held_before;
    int        distinct;
    int        outstanding;
    int        answers_before;
    int        sweeps_before;
    int        stable;
    int        waited;
    int        late_status;
    int        high_reads;
    int        low_reads;
    int        again;
    int        hit_tag;
    int        index;
    int        parked [$];
    longint    release_cycle;
    longint    write_done;
    longint    last_answer;
    bit        reported;
    spare_slots(slots);
    if (slots.size() == 0)
      finish_fail("no slot left for the invalidate with requests open");
    first = make_triangle(5, slots[0], 20, triangle);
    push_record(first);
    wait_fills("record for the invalidate with requests open", 400);
    hit[0] = make_hit(slots[0], triangle, 5, 7, 4, 1'b0, 3'b000);
    hit[1] = make_hit(slots[0], triangle, 5, 16, 9, 1'b1, 3'b000);

    // Up to four hits parked, every request held
    hold_requests = -1;
    for (int k = 0; k < 4; k++)
      tags.push_back(push_hit(hit[k / 2], -1));
    stable      = 0;
    held_before = 0;
    while (stable < 40) begin
      @(posedge clk);
      stable      = (held_row.size() == held_before && !sample_hit_fire) ? stable + 1 : 0;
      held_before = held_row.size();
    end
    foreach (tags[k])
      if (pending_accept.exists(tags[k]))
        parked.push_back(tags[k]);
    $display("axi: %0d of 4 missing hits taken before the CONTROL write", parked.size());
    foreach (held_row[k])
      answered[fill_line_key(row_words[held_row[k]])] = 1'b0;
    distinct    = answered.num();
    outstanding = held_row.size();
    $display("axi: %0d requests for %0d distinct lines open at the CONTROL write", outstanding, distinct);
    if (distinct < 5 || outstanding - distinct < 4)
      report_error($sformatf("only %0d requests for %0d lines open before the invalidate", outstanding, distinct));

    // The write, then a hit on the same lines offered throughout
    hit_lines(hit[0], 1'b1, must);
    foreach (must[k])
      earlier[must[k]] = requested_lines.exists(must[k]) ? requested_lines[must[k]] : 0;
    sweeps_before = sweep_count;
    write_register(REG_CONTROL, 32'h0000_0001, 4'b0001, RESP_OKAY);
    write_done = cycle;
    hit_ready_high_log.delete();
    hit_ready_watch = 1'b1;
    hit_tag = push_hit(hit[0], -1);
    status_log_stop = 1'b0;
    status_log_address.delete();
    status_log_answer.delete();
    status_log_value.delete();
    fork
      log_status();
    join_none
    wait_cycles(40);

    // One answer a line, then the duplicates one at a time
    for (int round = 0; round < 2; round++) begin
      while (held_row.size() > 0) begin
        index = -1;
        for (int k = 0; k < held_row.size() && index < 0; k++)
          if (round == 1 || !answered[fill_line_key(row_words[held_row[k]])])
            index = k;
        if (index < 0)
          break;
        answered[fill_line_key(row_words[held_row[index]])] = 1'b1;
        answers_before = answers_sent;
        release_cycle  = cycle;
        release_held(index, 0);
        wait_answers(answers_before + 1, "answer during the invalidate", 2000);
        last_answer = cycle;
        if (last_answer > release_cycle + 20)
          report_error($sformatf("answer offered at cycle %0d while the invalidate waited was taken only at %0d",
                                 release_cycle, last_answer));
        wait_cycles(round == 0 ? 3 : 16);
      end
      if (round == 0)
        foreach (parked[k])
          wait_result(parked[k], "parked hit during the invalidate", 2000);
    end
    hold_requests = 0;

    // The sweep follows the last answer
    waited = 0;
    while (sweep_count == sweeps_before || sweep_end <= last_answer) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 3000) begin
        report_error($sformatf("no tag sweep after the last answer at cycle %0d", last_answer));
        break;
      end
    end
    wait_result(hit_tag, "hit offered during the invalidate", 4000);
    status_log_stop = 1'b1;
    wait (!axi_busy);
    hit_ready_watch = 1'b0;
    $display("axi: CONTROL write answered at cycle %0d, last answer taken at %0d, sweep from %0d to %0d",
             write_done, last_answer, sweep_start, sweep_end);
    if (sweep_count != sweeps_before + 1)
      report_error($sformatf("%0d tag sweeps after the CONTROL write, expected one", sweep_count - sweeps_before));
    if (sweep_start <= last_answer)
      report_error($sformatf("tag sweep from cycle %0d began before the last answer was taken at %0d",
                             sweep_start, last_answer));
    if (sweep_end - sweep_start < SWEEP_CYCLES || sweep_end - sweep_start > SWEEP_CYCLES + SWEEP_SLACK)
      report_error($sformatf("fill_ready low for %0d cycles in the invalidate sweep", sweep_end - sweep_start));

    // hit_ready stays low from the write to the end of the sweep
    reported = 1'b0;
    foreach (hit_ready_high_log[k])
      if (!reported && hit_ready_high_log[k] > write_done + 1 && hit_ready_high_log[k] < sweep_end - 1) begin
        report_error($sformatf("hit_ready high at cycle %0d, during the invalidate (write answered at %0d, sweep ended at %0d)",
                               hit_ready_high_log[k], write_done, sweep_end));
        reported = 1'b1;
      end

    // STATUS bit 1 stays high until the sweep has run
    high_reads  = 0;
    low_reads   = 0;
    late_status = 0;
    foreach (status_log_value[k]) begin
      if (status_log_address[k] >= write_done + 2 && status_log_answer[k] <= sweep_end - 2) begin
        high_reads = high_reads + 1;
        if (!status_log_value[k][1] && late_status == 0) begin
          report_error($sformatf("STATUS %h read from cycle %0d to %0d, before the sweep ended at %0d",
                                 status_log_value[k], status_log_address[k], status_log_answer[k], sweep_end));
          late_status = 1;
        end
      end
      if (status_log_address[k] >= sweep_end + 4) begin
        low_reads = low_reads + 1;
        if (status_log_value[k][1] && late_status < 2) begin
          report_error($sformatf("STATUS %h read at cycle %0d, after the sweep ended at %0d",
                                 status_log_value[k], status_log_address[k], sweep_end));
          late_status = 2;
        end
      end
    end
    if (high_reads < 10 || low_reads < 1)
      report_error($sformatf("only %0d STATUS reads during the invalidate and %0d after it", high_reads, low_reads));

    // The same lines miss again
    again = 0;
    foreach (must[k])
      if (requested_lines.exists(must[k]) && requested_lines[must[k]] > earlier[must[k]])
        again = again + 1;
    $display("axi: %0d STATUS reads with bit 1 high; %0d of %0d lines requested again after the invalidate",
             high_reads, again, must.size());
    if (again != must.size())
      report_error($sformatf("after the invalidate only %0d of the %0d lines the hit must read were requested again",
                             again, must.size()));
    wait_idle("hits after the invalidate with requests open", 4000);
  endtask

  // CONTROL writes of bit 0 and HITS reads offered at every axi_clk edge
  // across a core reset, until one of each is taken after the sweep has
  // begun. The write taken then must start one invalidate after the sweep.
  bit stream_done;

  task automatic axi_stream_across_reset();
    int     aw_taken;
    int     w_taken;
    int     ar_taken;
    int     b_taken;
    int     r_taken;
    int     pairs;
    int     writes_after;
    int     reads_after;
    int     waited;
    bit     aw_open;
    bit     w_open;
    bit     ar_open;
    bit     offering;
    bit     after;
    longint read_edges [$];
    bit     read_after [$];
    longint taken_edges [$];
    string  taken_names [$];
    longint edge_cycle;
    longint read_edge;
    longint offset;
    string  edges;
    axi_acquire();
    @(posedge axi_clk);
    #(DRIVE_NS);
    s_axi_awaddr  = REG_CONTROL;
    s_axi_wdata   = 32'h0000_0001;
    s_axi_wstrb   = 4'b0001;
    s_axi_araddr  = REG_HITS;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
    aw_open       = 1'b1;
    w_open        = 1'b1;
    ar_open       = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_arvalid = 1'b1;
    offering      = 1'b1;
    aw_taken      = 0;
    w_taken       = 0;
    ar_taken      = 0;
    b_taken       = 0;
    r_taken       = 0;
    pairs         = 0;
    writes_after  = 0;
    reads_after   = 0;
    waited        = 0;
    while (offering || aw_open || w_open || ar_open || b_taken < pairs || r_taken < ar_taken) begin
      @(posedge axi_clk);
      edge_cycle = axi_edge_cycle;
      after      = (core_phase == 2 && edge_cycle > core_q0);
      if (axi_aw_fire) begin
        aw_open  = 1'b0;
        aw_taken = aw_taken + 1;
        taken_edges.push_back(edge_cycle);
        taken_names.push_back("CONTROL write address");
      end
      if (axi_w_fire) begin
        w_open  = 1'b0;
        w_taken = w_taken + 1;
        taken_edges.push_back(edge_cycle);
        taken_names.push_back("CONTROL write data");
      end
      if (axi_ar_fire) begin
        ar_open  = 1'b0;
        ar_taken = ar_taken + 1;
        read_edges.push_back(edge_cycle);
        read_after.push_back(after);
        taken_edges.push_back(edge_cycle);
        taken_names.push_back("HITS read address");
        if (after)
          reads_after = reads_after + 1;
      end
      if ((aw_taken < w_taken ? aw_taken : w_taken) > pairs) begin
        pairs = pairs + 1;
        if (after) begin
          writes_after      = writes_after + 1;
          core_return_limit = 2 * (SWEEP_CYCLES + SWEEP_SLACK) + 8;
        end
      end
      if (axi_b_fire) begin
        b_taken = b_taken + 1;
        if (axi_bresp_seen != RESP_OKAY)
          report_error($sformatf("CONTROL write across the core reset answered %b", axi_bresp_seen));
      end
      if (axi_r_fire) begin
        r_taken   = r_taken + 1;
        read_edge = read_edges.pop_front();
        if (axi_rresp_seen != RESP_OKAY)
          report_error($sformatf("HITS read across the core reset answered %b", axi_rresp_seen));
        if (read_after.pop_front() && axi_rdata_seen != 0)
          report_error($sformatf("HITS read taken at cycle %0d, after the core reset, gave %0d", read_edge,
                                 axi_rdata_seen));
      end
      #(DRIVE_NS);
      if (writes_after > 0 && reads_after > 0)
        offering = 1'b0;
      if (!aw_open && ((offering && aw_taken == w_taken) || aw_taken < w_taken)) aw_open = 1'b1;
      if (!w_open && ((offering && w_taken == aw_taken) || w_taken < aw_taken))  w_open  = 1'b1;
      if (!ar_open && offering)                                                 ar_open = 1'b1;
      s_axi_awvalid = aw_open;
      s_axi_wvalid  = w_open;
      s_axi_arvalid = ar_open;
      waited = waited + 1;
      if (waited > AXI_TIMEOUT)
        finish_fail("AXI traffic across the core reset not finished");
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_busy     = 1'b0;

    // Nothing taken from the effect edge until the sweep begins
    edges = "";
    foreach (taken_edges[k]) begin
      offset = (taken_edges[k] > core_q0) ? taken_edges[k] - core_q0 : taken_edges[k] - core_r0;
      edges  = {edges, $sformatf(" %s%s%0d", (taken_edges[k] > core_q0) ? "Q0" : "R0", (offset < 0) ? "-" : "+",
                                 (offset < 0) ? -offset : offset)};
    end
    foreach (taken_edges[k])
      if (taken_edges[k] > core_r0 + CORE_EFFECT && taken_edges[k] <= core_q0)
        report_error($sformatf("%s taken at cycle %0d, %0d edges after R0 of the core reset (released at %0d)",
                               taken_names[k], taken_edges[k], taken_edges[k] - core_r0, core_q0));
    $display("reset_core: across the reset %0d CONTROL writes and %0d HITS reads taken, %0d and %0d after the sweep began",
             pairs, ar_taken, writes_after, reads_after);
    $display("reset_core: handshakes at%s (R0 is the first edge with rst_n low, Q0 the first with it high)", edges);
    stream_done = 1'b1;
  endtask

  // A core reset between beats 1 and 2 of a record; the decoder then sends
  // beats 2 and 3 as if nothing had happened
  task automatic reset_between_beats(input bit r2_on_axi_edge, input int lead, input int slot_index);
    int        slots [$];
    int        donor;
    int        first;
    int        rises;
    int        waited;
    bit [5:0]  slot;
    bit [22:0] triangle;
    bit [95:0] hit;
    spare_slots(slots);
    donor = -1;
    for (int k = 0; k < hit_count && donor < 0; k++)
      if (model_slot_valid[1][hit_words[k][21:16]])
        donor = k;
    if (slots.size() == 0 || donor < 0)
      finish_fail("no slot or record left for the reset between setup beats");
    slot     = slots[slot_index % slots.size()];
    first    = model_slot_record[1][hit_words[donor][21:16]];
    triangle = setup_words[first][158:136];
    push_setup_beat(first, 0, slot, triangle);
    push_setup_beat(first, 1, slot, triangle);
    wait_fills("beats 0 and 1", 400);
    wait_cycles(2);

    stream_done = 1'b0;
    fork
      axi_stream_across_reset();
    join_none
    wait_cycles(lead);
    #(DRIVE_NS);
    if ((axi_clk === 1'b0) != r2_on_axi_edge) begin
      @(posedge clk);
      #(DRIVE_NS);
    end
    rst_n = 1'b0;
    $display("reset_core: rst_n asserted between setup beats 1 and 2 of slot %0d (R2 %s)", slot,
             r2_on_axi_edge ? "on an axi_clk edge" : "between axi_clk edges");
    wait_cycles(6);
    #(DRIVE_NS);
    rst_n  = 1'b1;
    waited = 0;
    while (!stream_done) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 4000)
        finish_fail("AXI traffic across the core reset not finished");
    end
    watch_invalidate("CONTROL write taken in the reset sweep", rises);
    if (rises != 1)
      report_error($sformatf("CONTROL write taken in the reset sweep gave %0d invalidates", rises));
    while (core_phase != 0)
      @(posedge clk);

    // Beats 2 and 3 open no sequence, so the slot stays invalid
    push_setup_beat(first, 2, slot, triangle);
    push_setup_beat(first, 3, slot, triangle);
    wait_fills("beats 2 and 3 after the reset", 400);
    if (!expected_error_sequence || model_slot_valid[0][slot])
      report_error("bench setup model did not expect a sequence error");
    expect_error_register("beats 2 and 3 after the reset");
    hit        = hit_words[donor];
    hit[21:16] = slot;
    void'(push_hit(hit, donor));
    wait_idle("hit to the slot left invalid", 2000);
    if (expected_invalid_slots != 1)
      report_error("hit to the slot left invalid was not counted");

    // A whole record then makes the slot valid
    for (int beat = 0; beat < 4; beat++)
      push_setup_beat(first, beat, slot, triangle);
    wait_fills("record after the reset", 400);
    void'(push_hit(hit, donor));
    wait_idle("hit to the rewritten slot", 2000);
    check_counters();
  endtask

  // res_ready low for 1 to 30 cycles, starting 0 to 11 cycles after a hit
  // is taken, with hits at full rate on resident lines. The long windows
  // leave every lane with two hits and a full result buffer.
  task automatic res_ready_windows();
    int next_hit;
    int waited;
    int most;
    hit_gap_percent   = 0;
    hit_pause_percent = 0;
    res_ready_mode    = 2;
    next_hit          = 0;
    most              = 0;
    for (int length = 1; length <= 30; length++)
      for (int offset = 0; offset < 12; offset++) begin
        while (hit_queue.size() < 16) begin
          void'(push_hit(hit_words[next_hit], next_hit));
          next_hit = (next_hit + 1) % hit_count;
        end
        res_window_offset = offset;
        res_window_length = length;
        res_window_armed  = 1'b1;
        waited            = 0;
        while (res_window_armed || res_window_waiting || res_low_left > 0) begin
          @(posedge clk);
          waited = waited + 1;
          if (waited > 2000)
            finish_fail($sformatf("res_ready window of %0d cycles at offset %0d not placed", length, offset));
        end
        if (pending_result.num() > most)
          most = pending_result.num();
      end
    res_ready_mode = 0;
    wait_idle("hits around the res_ready windows", 4000);
    $display("backpressure: 360 res_ready windows of 1 to 30 cycles at offsets 0 to 11, up to %0d hits outstanding at a window's end",
             most);
  endtask

  // Hits at the top corner (0, N) with edges a + b = N and a = 0 decimated.
  // Their last vertex completes two averages, and the diagonal one is
  // written a phase after the entry. With res_ready low, a lane's third
  // hit finds a full result buffer at phase 33 and holds the lane, while
  // its fourth hit is 14 to 24 phases behind, so across the sweep the
  // hold falls on that write in every vertex unit. Consecutive hits of a
  // lane alternate between two triangles, so a lost write leaves the
  // other triangle's position in its slot.
  task automatic late_average_holds();
    int        slots [$];
    int        first;
    int        shape_level [$];
    int        shape_i [$];
    int        shape_j [$];
    int        shape_down [$];
    int        accepted;
    int        bursts;
    int        waited;
    int        made;
    bit [22:0] triangle [0:3];
    bit [95:0] hit;
    spare_slots(slots);
    if (slots.size() < 5)
      finish_fail("fewer than five slots left for the late-average holds");

    // Shapes that fetch (0, N), with 3 to 7 entries
    shape_level = {1, 5, 5, 5, 5};
    shape_i     = {0, 0, 0, 1, 0};
    shape_j     = {1, 31, 30, 30, 30};
    shape_down  = {0, 0, 1, 0, 0};
    made = 0;
    foreach (shape_level[shape])
      if (shape == 0 || shape_level[shape] != shape_level[shape - 1])
        for (int copy = 0; copy < 2; copy++) begin
          first = make_triangle(shape_level[shape], slots[1 + made], 20, triangle[made]);
          push_record(first);
          push_triangle_lines(triangle[made], shape_level[shape]);
          made = made + 1;
        end
    wait_fills("lines for the late-average holds", 4000);
    wait_cycles(12);

    hit_gap_percent   = 0;
    hit_pause_percent = 0;
    bursts            = 0;
    foreach (shape_level[shape]) begin
      for (int gap = 14; gap <= 24; gap++) begin
        hit_intervals     = {gap / 3 + (gap % 3 > 0), gap / 3 + (gap % 3 > 1), gap / 3};
        hit_interval_next = 0;
        res_ready_mode    = 3;
        accepted          = hits_accepted;
        for (int k = 0; k < 4 * lanes; k++) begin
          made = 2 * (shape_level[shape] > 1) + k % 2;
          hit  = make_hit(slots[1 + made], triangle[made], shape_level[shape], shape_i[shape], shape_j[shape],
                          shape_down[shape], random_percent(50) ? 3'b110 : 3'b111);
          void'(push_hit(hit, -1));
        end
        waited = 0;
        while (hits_accepted < accepted + 4 * lanes) begin
          @(posedge clk);
          waited = waited + 1;
          if (waited > 1000)
            finish_fail($sformatf("late-average burst at gap %0d not taken", gap));
        end
        wait_cycles(60);
        res_ready_mode = 0;
        hit_intervals.delete();
        wait_idle("late-average burst", 2000);
        bursts = bursts + 1;
      end
    end
    $display("backpressure: %0d bursts of %0d top-corner hits, lane load gaps of 14 to 24 cycles", bursts,
             4 * lanes);
  endtask

  // Every micro-triangle of levels 0 to 5, with random decimation, first
  // on a cold cache and then with every line resident. The row windows
  // start at every column of a line, the last one included.
  task automatic column_sweep();
    int        slots [$];
    int        first;
    int        size;
    int        misses_before;
    int        levels [$];
    bit [22:0] triangle [0:5];
    bit [95:0] sweep [$];
    spare_slots(slots);
    if (slots.size() < 6)
      finish_fail("fewer than six slots left for the column sweep");

    // A queue keeps Verilator from unrolling these loops
    levels = {0, 1, 2, 3, 4, 5};
    foreach (levels[level]) begin
      first = make_triangle(level, slots[level], (level % 2 == 1) ? 20 : 15, triangle[level]);
      push_record(first);
    end
    wait_fills("records for the column sweep", 1000);
    foreach (levels[level]) begin
      size = 1 << level;
      for (int j = 0; j < size; j++)
        for (int i = 0; i + j < size; i++)
          for (int down = 0; down < 2; down++)
            if (i + j + down < size)
              sweep.push_back(make_hit(slots[level], triangle[level], level, i, j, down,
                                       random_percent(50) ? 3'(random_next()) : 3'b000));
    end

    resident_run      = 1'b0;
    answer_delay_mode = 0;
    misses_before     = misses_sent;
    foreach (sweep[k])
      void'(push_hit(sweep[k], -1));
    wait_idle("column sweep on a cold cache", 40 * sweep.size() + 2000);
    $display("seam: column sweep of %0d hits on a cold cache, %0d miss requests", sweep.size(),
             misses_sent - misses_before);

    foreach (levels[level])
      push_triangle_lines(triangle[level], level);
    wait_fills("lines for the column sweep", 4000);
    wait_cycles(12);
    resident_run = 1'b1;
    foreach (sweep[k])
      void'(push_hit(sweep[k], -1));
    wait_idle("column sweep on resident lines", 20 * sweep.size() + 2000);
    resident_run = 1'b0;
  endtask

  // ====================================================================
  // Start
  // ====================================================================

  initial begin : sequencer
    int seed;

    // Ports and bench state from time 0
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    hit_valid     = 1'b0;
    hit_data      = '0;
    fill_valid    = 1'b0;
    fill_data     = '0;
    miss_ready    = 1'b0;
    res_ready     = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    cycle               = 0;
    axi_cycle           = 0;
    last_progress_cycle = 0;
    error_count         = 0;
    result_error_count  = 0;
    lanes               = 3;
    hit_pause_left      = 0;
    hit_interval_next   = 0;
    trim_hits_at_reset  = 1'b0;
    fresh_tag           = 0;
    last_hit_edge       = -10;
    fill_kind           = 0;
    fill_source         = -1;
    answers_sent        = 0;
    res_low_left        = 0;
    resident_run        = 1'b0;
    line_bounds         = 1'b1;
    core_phase          = 0;
    core_r0             = -10;
    core_q0             = -10;
    core_quiet          = 1'b0;
    core_judged         = 1'b0;
    hit_ready_return    = -1;
    fill_ready_return   = -1;
    first_hit_after_reset = -1;
    first_fill_after_reset = -1;
    axi_phase           = 0;
    axi_a0              = -10;
    axi_b0              = -10;
    axi_quiet           = 1'b0;
    axi_judged          = 1'b0;
    axi_ready_return    = -1;
    axi_aw_count        = 0;
    axi_w_count         = 0;
    axi_b_count         = 0;
    axi_ar_count        = 0;
    axi_r_count         = 0;
    axi_busy            = 1'b0;
    fill_ready_low_run     = 0;
    fill_ready_longest_low = 0;
    fill_wait_run          = 0;
    fill_wait_longest      = 0;
    hit_ready_low_run      = 0;
    hit_ready_longest_low  = 0;
    status_poll_stop       = 1'b0;
    status_parked_reads    = 0;
    status_log_stop        = 1'b0;
    hold_requests          = 0;
    timed_row              = -1;
    timed_tag              = -1;
    timed_offset           = 0;
    timed_accept           = -1;
    timed_taken            = -1;
    res_window_armed       = 1'b0;
    res_window_waiting     = 1'b0;
    res_window_offset      = 0;
    res_window_length      = 0;
    res_window_start_in    = 0;
    sweep_start            = -1;
    sweep_end              = -1;
    sweep_count            = 0;
    hit_ready_watch        = 1'b0;
    core_return_limit      = SWEEP_CYCLES + SWEEP_SLACK;
    axi_edge_cycle         = 0;
    stream_done            = 1'b0;
    made_triangle          = 23'h2A_AAA7;
    reference_gaps         = 0;
    for (int tag = 0; tag < 65536; tag++)
      tag_used[tag] = 1'b0;
    setup_model_clear(0);
    setup_model_clear(1);
    core_reset_takes_effect();
    set_quiet_policies();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    foreach (test_name[k])
      random_state = (random_state * 33) ^ test_name[k];
    if (random_state == 0)
      random_state = 1;
    watchdog_cycles = 100000;
    if ($value$plusargs("watchdog=%d", seed))
      watchdog_cycles = seed;

    case (test_name)
      "workload", "seam": run_resident_rate(test_name);
      "gather":       run_gather();
      "miss":         run_miss();
      "backpressure": run_backpressure();
      "errors":       run_errors();
      "axi":          run_axi();
      "reset_core":   run_reset_core();
      "reset_axi":    run_reset_axi();
      "corner":       run_corner();
      "unorm":        run_unorm();
      default:        finish_fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

endmodule
