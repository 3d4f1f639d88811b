// Directed testbench of the code that each lane forms from its fifteen Gray counters
`timescale 1ns/1ps

module front_end_tb;

  localparam int COUNTERS = 15;
  localparam int ENTRIES = 128;
  localparam int AGC_LATENCY = 9;
  localparam int RING = 64;
  localparam int ACCESS_TIMEOUT_CYCLES = 200;
  localparam int START_TIMEOUT_EDGES = 200;
  localparam real WATCHDOG_NS = 60000.0;
  localparam real CONVERTER_DELAY_NS = 0.15;
  localparam real INPUT_DELAY_NS = 0.2;

  localparam logic [13:0] ADC_CONTROL = 14'h100;
  localparam logic [13:0] ADC_STATUS = 14'h104;
  localparam logic [13:0] TABLES = 14'h1000;
  localparam logic [1:0] OKAY = 2'b00;

  // Ports

  logic        adc_clk;
  logic        adc_rst_n;
  logic [44:0] cnv_count_ia;
  logic [44:0] cnv_count_ib;
  logic [44:0] cnv_count_qa;
  logic [44:0] cnv_count_qb;
  logic [3:0]  cnv_dither_a;
  logic [3:0]  cnv_dither_b;
  logic [15:0] agc_i;
  logic [15:0] agc_q;
  logic        agc_valid;
  logic        dsp_clk;
  logic        dsp_rst_n;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        axi_clk;
  logic        axi_rst_n;
  logic [13:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [13:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  rancagua_adc dut (.*);

  // Results

  int error_count = 0;
  string phase_name = "power-up";

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20) $display("ERROR %0.3f ns [%s] %s", $realtime, phase_name, message);
    if (error_count == 20) $display("ERROR further errors not printed");
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog at %0.3f ns [%s]", $realtime, phase_name);
    $display("BENCH FAIL");
    $finish;
  end

  // Clocks

  real adc_period_ns = 0.7142;

  initial begin : adc_clock
    real period;
    real next_edge;
    if ($value$plusargs("period_ns=%f", period)) adc_period_ns = period;
    adc_clk = 0;
    #0.05;
    next_edge = $realtime;
    forever begin
      next_edge += adc_period_ns / 2.0;
      #(next_edge - $realtime);
      adc_clk = ~adc_clk;
    end
  end

  // axi_clk rises with every second dsp_clk edge
  initial begin : dsp_and_axi_clocks
    bit axi_turn;
    dsp_clk = 0;
    axi_clk = 0;
    axi_turn = 1;
    #0.3217;
    forever begin
      dsp_clk = 1;
      if (axi_turn) axi_clk = 1;
      #0.5;
      dsp_clk = 0;
      #0.5;
      if (axi_turn) axi_clk = 0;
      axi_turn = !axi_turn;
    end
  end

  assign scan_clk = 1'b0;

  // Reference code

  function automatic logic [2:0] gray_of(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] binary_of(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic int reference_code(input logic [44:0] previous_word, input logic [44:0] word);
    int code;
    logic [2:0] increment;
    code = 0;
    for (int k = 0; k < COUNTERS; k++) begin
      increment = binary_of(word[3*k +: 3]) - binary_of(previous_word[3*k +: 3]);
      code += int'(increment);
    end
    return code;
  endfunction

  // Converter
  //
  // Every counter of every lane gets its own increment on each edge. The pattern
  // decides how the increments are chosen.

  typedef enum int {
    PATTERN_RANDOM,
    PATTERN_ZERO,
    PATTERN_MAXIMUM,
    PATTERN_SINGLE,
    PATTERN_COLUMN,
    PATTERN_ALTERNATE,
    PATTERN_SWEEP
  } pattern_t;

  pattern_t pattern = PATTERN_RANDOM;
  int pattern_step = 0;
  longint adc_edge = 0;
  logic [2:0] counter_value[4][COUNTERS];
  logic [44:0] word_history[4][RING];
  int chosen_code[4][RING];
  bit wrapped[4][COUNTERS];

  function automatic logic [2:0] pick_increment(input int lane, input int k, input int remaining);
    int position;
    int low;
    int high;
    case (pattern)
      PATTERN_ZERO: return 3'd0;
      PATTERN_MAXIMUM: return 3'd7;

      // one counter at a time, each value 1 to 7, the others still
      PATTERN_SINGLE: begin
        position = pattern_step + 11 * lane;
        return k == (position / 7) % COUNTERS ? 3'(position % 7 + 1) : 3'd0;
      end

      // one increment bit in a chosen set of counters, so that each carry-save
      // column sees every count of ones from 0 to 15
      PATTERN_COLUMN: begin
        position = pattern_step + 5 * lane;
        return ((position / 3) % 16 > k) ? 3'(1 << (position % 3)) : 3'd0;
      end

      PATTERN_ALTERNATE: return ((pattern_step + k + lane) % 2 == 0) ? 3'd7 : 3'd0;

      // every code from 0 to 105, spread at random over the counters
      PATTERN_SWEEP: begin
        low = remaining - 7 * (COUNTERS - 1 - k);
        if (low < 0) low = 0;
        high = remaining < 7 ? remaining : 7;
        return 3'(low + int'($urandom % (high - low + 1)));
      end

      default: return 3'($urandom % 8);
    endcase
  endfunction

  function automatic void converter_step();
    int index;
    int total;
    logic [2:0] increment;
    logic [44:0] word;
    index = int'(adc_edge % RING);
    for (int lane = 0; lane < 4; lane++) begin
      total = 0;
      for (int k = 0; k < COUNTERS; k++) begin
        increment = pick_increment(lane, k, (pattern_step + 37 * lane) % 106 - total);
        total += int'(increment);
        if (int'(counter_value[lane][k]) + int'(increment) > 7) wrapped[lane][k] = 1;
        counter_value[lane][k] = counter_value[lane][k] + increment;
        word[3*k +: 3] = gray_of(counter_value[lane][k]);
      end
      word_history[lane][index] = word;
      chosen_code[lane][index] = total;
    end
    pattern_step++;
    cnv_count_ia = word_history[0][index];
    cnv_count_ib = word_history[1][index];
    cnv_count_qa = word_history[2][index];
    cnv_count_qb = word_history[3][index];
  endfunction

  // Scoreboard
  //
  // Table A of each pair holds O = 128 c and table B O = c, in output LSBs, with
  // zero slopes, so agc_i reads 128 cIA + cIB and agc_q 128 cQA + cQB.

  bit converter_running = 0;
  bit expect_steady = 0;
  bit expect_quiet = 0;
  longint checked_samples = 0;
  int code_seen[106];

  always @(posedge adc_clk) begin
    longint m;
    int codes[4];
    int index;
    int previous_index;
    logic [31:0] expected;
    #(CONVERTER_DELAY_NS);
    adc_edge++;

    if (agc_valid === 1'b1) begin
      m = adc_edge - AGC_LATENCY;
      index = int'(m % RING);
      previous_index = int'((m - 1) % RING);
      for (int lane = 0; lane < 4; lane++) begin
        codes[lane] = reference_code(word_history[lane][previous_index], word_history[lane][index]);
        if (codes[lane] != chosen_code[lane][index]) begin
          fail($sformatf("reference code %0d of lane %0d at edge %0d differs from the driven increments (%0d)",
                         codes[lane], lane, m, chosen_code[lane][index]));
        end
        code_seen[codes[lane]]++;
      end
      expected = {16'(128 * codes[2] + codes[3]), 16'(128 * codes[0] + codes[1])};
      checked_samples++;
      if ({agc_q, agc_i} !== expected) begin
        fail($sformatf("sample launched at edge %0d: agc_i %0d agc_q %0d, expected codes %0d %0d %0d %0d (agc_i %0d agc_q %0d)",
                       m, agc_i, agc_q, codes[0], codes[1], codes[2], codes[3], expected[15:0], expected[31:16]));
      end
    end else begin
      if (expect_steady) fail($sformatf("agc_valid %b at edge %0d in the middle of a run", agc_valid, adc_edge));
      if ({agc_q, agc_i} !== 32'h0) fail($sformatf("agc %08h without agc_valid at edge %0d", {agc_q, agc_i}, adc_edge));
    end
    if (expect_quiet && agc_valid !== 1'b0) fail($sformatf("agc_valid %b at edge %0d while stopped or in reset", agc_valid, adc_edge));

    if (converter_running) converter_step();
  end

  // AXI4-Lite master

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    @(posedge axi_clk);
    #(INPUT_DELAY_NS);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    response = 2'b11;
    waited = 0;
    do begin
      @(negedge axi_clk);
      if (++waited > ACCESS_TIMEOUT_CYCLES) begin
        fail($sformatf("write to %04h not accepted", address));
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        return;
      end
    end while (!(s_axil_awready && s_axil_wready));
    @(posedge axi_clk);
    #(INPUT_DELAY_NS);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 1;
    waited = 0;
    do begin
      @(negedge axi_clk);
      if (++waited > ACCESS_TIMEOUT_CYCLES) begin
        fail($sformatf("no write response from %04h", address));
        s_axil_bready = 0;
        return;
      end
    end while (!s_axil_bvalid);
    response = s_axil_bresp;
    @(posedge axi_clk);
    #(INPUT_DELAY_NS);
    s_axil_bready = 0;
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(posedge axi_clk);
    #(INPUT_DELAY_NS);
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    response = 2'b11;
    data = 0;
    waited = 0;
    do begin
      @(negedge axi_clk);
      if (++waited > ACCESS_TIMEOUT_CYCLES) begin
        fail($sformatf("read of %04h not accepted", address));
        s_axil_arvalid = 0;
        return;
      end
    end while (!s_axil_arready);
    @(posedge axi_clk);
    #(INPUT_DELAY_NS);
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    waited = 0;
    do begin
      @(negedge axi_clk);
      if (++waited > ACCESS_TIMEOUT_CYCLES) begin
        fail($sformatf("no read response from %04h", address));
        s_axil_rready = 0;
        return;
      end
    end while (!s_axil_rvalid);
    response = s_axil_rresp;
    data = s_axil_rdata;
    @(posedge axi_clk);
    #(INPUT_DELAY_NS);
    s_axil_rready = 0;
  endtask

  task automatic write_okay(input logic [13:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== OKAY) fail($sformatf("write %08h to %04h: response %0d", data, address, response));
  endtask

  // Run control

  // An adc reset also resets the access bridge, so the first writes after it may
  // complete with SLVERR. Retry until RUN is taken.
  task automatic start_adc();
    logic [1:0] response;
    int tries;
    expect_quiet = 0;
    tries = 0;
    do begin
      axi_write(ADC_CONTROL, 32'h1, response);
      tries++;
    end while (response !== OKAY && tries < 20);
    if (response !== OKAY) fail($sformatf("RUN = 1 not taken: response %0d", response));
    wait_first_valid();
  endtask

  task automatic wait_first_valid();
    int waited;
    waited = 0;
    while (agc_valid !== 1'b1 && waited < START_TIMEOUT_EDGES) begin
      @(posedge adc_clk);
      waited++;
    end
    if (agc_valid !== 1'b1) fail("no valid sample after the start");
    @(posedge adc_clk);
    expect_steady = 1;
  endtask

  task automatic stop_adc();
    logic [31:0] data;
    logic [1:0] response;
    int tries;
    expect_steady = 0;
    write_okay(ADC_CONTROL, 32'h0);
    tries = 0;
    do begin
      axi_read(ADC_STATUS, data, response);
      tries++;
    end while (!(response === OKAY && data[0] === 1'b1) && tries < 50);
    if (!(response === OKAY && data[0] === 1'b1)) fail("ADC_STOPPED never set after RUN = 0");
    repeat (2) @(posedge adc_clk);
    expect_quiet = 1;
  endtask

  // Table write while running, with an adc reset pulse placed offset_ns after the write starts.
  // The write must never complete with OKAY, because RUN = 1 refuses it and an access that an
  // adc reset meets in the bridge completes with SLVERR.
  task automatic reset_across_table_write(input real offset_ns);
    logic [1:0] response;
    int tries;
    tries = 0;
    do begin
      axi_write(ADC_CONTROL, 32'h1, response);
      tries++;
    end while (response !== OKAY && tries < 20);
    if (response !== OKAY) fail($sformatf("RUN = 1 not taken: response %0d", response));
    repeat (4) @(posedge adc_clk);
    fork
      axi_write(TABLES + 14'd4, 32'h0, response);
      begin
        #(offset_ns);
        adc_rst_n = 0;
        #1.5;
        adc_rst_n = 1;
      end
    join
    if (response === OKAY) fail($sformatf("table write with RUN = 1 and an adc reset %0.1f ns into it completed with OKAY", offset_ns));
  endtask

  task automatic run_pattern(input string name, input pattern_t kind, input int edges);
    phase_name = name;
    @(posedge adc_clk);
    pattern = kind;
    pattern_step = 0;
    repeat (edges) @(posedge adc_clk);
  endtask

  // Tables
  //
  // Word 0 stays in the staging register, so one write of it serves every entry.
  task automatic load_code_tables();
    write_okay(TABLES, 32'h0);
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        write_okay(TABLES + 14'(lane) * 14'h400 + 14'(entry) * 14'd8 + 14'd4,
                   lane % 2 == 0 ? 32'(entry) << 24 : 32'(entry) << 17);
      end
    end
  endtask

  // Sequence

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    adc_rst_n = 0;
    dsp_rst_n = 0;
    axi_rst_n = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
    m_axis_tready = 1;
    s_axil_awaddr = 0;
    s_axil_awvalid = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    cnv_count_ia = 0;
    cnv_count_ib = 0;
    cnv_count_qa = 0;
    cnv_count_qb = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < COUNTERS; k++) counter_value[lane][k] = 3'($urandom % 8);
    end
    #50;
    adc_rst_n = 1;
    dsp_rst_n = 1;
    axi_rst_n = 1;
    repeat (40) @(posedge adc_clk);
    expect_quiet = 1;

    phase_name = "tables";
    load_code_tables();

    // counters move from here on, also while the adc domain is stopped
    converter_running = 1;
    phase_name = "start";
    start_adc();

    run_pattern("random", PATTERN_RANDOM, 400);
    run_pattern("zero", PATTERN_ZERO, 20);
    run_pattern("maximum", PATTERN_MAXIMUM, 20);
    run_pattern("single", PATTERN_SINGLE, 7 * COUNTERS);
    run_pattern("column", PATTERN_COLUMN, 3 * 16 + 8);
    run_pattern("alternate", PATTERN_ALTERNATE, 20);
    run_pattern("sweep", PATTERN_SWEEP, 106);
    run_pattern("random", PATTERN_RANDOM, 200);

    // stop and start: the first sample after the start differences against a
    // count that moved while the clock was off
    phase_name = "stop";
    stop_adc();
    pattern = PATTERN_RANDOM;
    repeat (30) @(posedge adc_clk);
    phase_name = "restart";
    start_adc();
    run_pattern("random after restart", PATTERN_RANDOM, 100);

    // adc reset in the middle of the stream
    phase_name = "adc reset";
    expect_steady = 0;
    #(0.3 * adc_period_ns);
    adc_rst_n = 0;
    #1.5;
    adc_rst_n = 1;
    repeat (20) @(posedge adc_clk);
    expect_quiet = 1;
    repeat (20) @(posedge adc_clk);
    phase_name = "start after reset";
    start_adc();
    run_pattern("maximum after reset", PATTERN_MAXIMUM, 10);
    run_pattern("random after reset", PATTERN_RANDOM, 200);

    phase_name = "reset across a table write";
    expect_steady = 0;
    pattern = PATTERN_RANDOM;
    for (real offset = 0.0; offset < 24.0; offset += 0.3) reset_across_table_write(offset);

    phase_name = "end";
    expect_steady = 0;
    repeat (AGC_LATENCY + 4) @(posedge adc_clk);
    report();
  end

  task automatic report();
    int codes_reached;
    codes_reached = 0;
    foreach (code_seen[c]) if (code_seen[c] > 0) codes_reached++;
    if (code_seen[0] == 0) fail("code 0 never checked");
    if (code_seen[105] == 0) fail("code 105 never checked");
    if (checked_samples < 1000) fail($sformatf("only %0d samples checked", checked_samples));
    foreach (wrapped[lane, k]) if (!wrapped[lane][k]) fail($sformatf("counter %0d of lane %0d never wrapped", k, lane));
    $display("SUMMARY samples checked %0d, codes reached %0d of 106", checked_samples, codes_reached);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

endmodule
