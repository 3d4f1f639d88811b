// Self-checking top-level testbench of rancagua_adc
`timescale 1ns/1ps

module rancagua_adc_tb;

  import rancagua_adc_tb_pkg::*;
  import halfband_coefficients_pkg::*;

  // Minimum reset length of each pin
  parameter real ADC_RESET_MIN_NS = 1.0;
  parameter real DSP_RESET_MIN_NS = 1.0;
  parameter real AXI_RESET_MIN_NS = 2.0;
  parameter real WATCHDOG_NS = 400000.0;

  localparam int RING = 1024;
  localparam int AGC_LATENCY = 9;
  // The validity check looks up to four edges past the agc edge of a sample
  localparam int LAG = AGC_LATENCY + 4;
  localparam int LOCK_BEATS = 8;
  localparam int SETTLE_BEATS = 48;
  localparam int ACCESS_TIMEOUT_CYCLES = 2000;
  // The synchronized reset outlasts a short pulse on the pin by a few edges
  localparam int RESET_SETTLE_EDGES = 4;
  localparam real CONVERTER_DELAY_NS = 0.15;
  localparam real INPUT_DELAY_NS = 0.2;

  localparam logic [13:0] DSP_CONTROL = 14'h000;
  localparam logic [13:0] DSP_STATUS = 14'h004;
  localparam logic [13:0] ADC_CONTROL = 14'h100;
  localparam logic [13:0] ADC_STATUS = 14'h104;
  localparam logic [13:0] STEP_REGISTER = 14'h108;
  localparam logic [13:0] DITHER_DELAY = 14'h10C;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] ABORTED = 2'b11;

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

  // Result bookkeeping

  int error_count = 0;
  string test_name = "workload";
  int seed = 1;

  // Outputs are judged only once the power-up reset has reached every flop
  bit reset_acted = 0;
  longint armed_edge = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 25) $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    if (error_count == 25) $display("ERROR further errors not printed");
  endfunction

  function automatic void note(input string message);
    $display("NOTE  %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog at %0.3f ns [%s]", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // Clocks

  real adc_period_ns = 0.833333;
  bit scan_clock_on = 0;
  int axi_phase = 0;
  longint axi_cycle = 0;
  longint dsp_cycle = 0;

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

  // axi_clk rises with every second dsp_clk rising launch_edge
  // pll_hold stops both clocks, as a PLL that loses lock would
  bit pll_hold = 0;

  initial begin : dsp_and_axi_clocks
    dsp_clk = 0;
    axi_clk = 0;
    #0.3217;
    forever begin
      if (!pll_hold) begin
        dsp_clk = 1;
        axi_clk = (axi_phase == 0);
        axi_phase ^= 1;
      end
      #0.5;
      dsp_clk = 0;
      #0.5;
    end
  end

  initial begin : scan_clock
    scan_clk = 0;
    forever begin
      #5.0;
      scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
    end
  end

  always @(posedge axi_clk) axi_cycle++;
  always @(posedge dsp_clk) dsp_cycle++;

  realtime adc_rise_time = 0.0;
  always @(posedge adc_clk) adc_rise_time = $realtime;

  // Dither sequence and half-band coefficients

  logic [7:0] dither_sequence[];
  int hb1_lengths[7] = '{23, 27, 31, 35, 39, 43, 47};

  initial fill_dither_sequence(dither_sequence);

  // Converter model
  //
  // Each lane is a ring oscillator with its own cubic tuning curve, or a direct
  // code source. The dither that it applies to the sample launched at launch_edge m is
  // the one seen on cnv_dither_* at launch_edge m - converter_latency.

  typedef enum int {CONVERTER_RING, CONVERTER_CODES} converter_mode_t;

  converter_mode_t converter_mode = CONVERTER_RING;
  int converter_latency = 2;
  longint converter_phase[4];
  longint converter_total[4];
  real input_dc = 0.45;
  real input_amplitude = 0.25;
  real input_frequency = 0.0013;
  int pattern_codes[4][$];
  longint pattern_index = 0;
  longint curve[4][4] = '{'{3440640, 2621440, -196608, -262144},
                           '{3407872, 2686976, -131072, -327680},
                           '{3473408, 2588672, -229376, -196608},
                           '{3424256, 2654208, -163840, -294912}};
  localparam longint DITHER_GAIN = 512;

  function automatic longint oscillator_frequency(input int lane, input longint u);
    longint u2;
    longint u3;
    u2 = (u * u) >>> 15;
    u3 = (u2 * u) >>> 15;
    return curve[lane][0] + ((curve[lane][1] * u) >>> 15) + ((curve[lane][2] * u2) >>> 15)
           + ((curve[lane][3] * u3) >>> 15);
  endfunction

  function automatic longint converter_input(input int lane, input longint launch_edge);
    real phase;
    real value;
    phase = 6.283185307 * input_frequency * real'(launch_edge);
    if (lane < 2) value = input_dc + input_amplitude * $sin(phase);
    else value = input_dc + input_amplitude * $cos(phase);
    value += 0.04 * $sin(0.37 * real'(launch_edge) + real'(lane));
    return longint'(value * 32768.0);
  endfunction

  // Edge history

  longint adc_edge = 0;
  logic [44:0] word_history[4][RING];
  logic [7:0] dither_history[RING];
  logic [31:0] agc_history[RING];
  bit reset_history[RING];
  int dither_used[2][RING];

  function automatic int ring(input longint launch_edge);
    return int'(launch_edge % RING);
  endfunction

  function automatic int dither_at(input longint launch_edge, input int half);
    if (launch_edge < 1 || launch_edge <= adc_edge - RING) return 0;
    return half == 0 ? signed4(dither_history[ring(launch_edge)][3:0]) : signed4(dither_history[ring(launch_edge)][7:4]);
  endfunction

  function automatic void converter_step();
    int index;
    int dither;
    int code;
    int length;
    int position;
    logic [44:0] word;
    index = ring(adc_edge);
    for (int lane = 0; lane < 4; lane++) begin
      dither = dither_at(adc_edge - converter_latency, lane % 2);
      if (lane == 0) dither_used[0][index] = dither;
      if (lane == 1) dither_used[1][index] = dither;
      if (converter_mode == CONVERTER_RING) begin
        converter_phase[lane] += oscillator_frequency(lane, converter_input(lane, adc_edge) + DITHER_GAIN * dither);
        converter_total[lane] = converter_phase[lane] >>> 16;
      end else begin
        length = pattern_codes[lane].size();
        code = 0;
        if (length > 0) begin
          position = int'(pattern_index % length);
          code = pattern_codes[lane][position];
        end
        converter_total[lane] += code;
      end
      word = counters_to_word(converter_total[lane]);
      word_history[lane][index] = word;
    end
    pattern_index++;
    cnv_count_ia = word_history[0][index];
    cnv_count_ib = word_history[1][index];
    cnv_count_qa = word_history[2][index];
    cnv_count_qb = word_history[3][index];
  endfunction

  // Dither tracking
  //
  // The port either holds (gate closed) or shows the next value of the sequence
  // (gate open). Equal neighbours make the two alike, so every reading that the
  // port allows is kept until the values tell them apart.

  typedef struct {
    int index;
    bit open;
    longint start;
    longint previous_start;
  } dither_candidate_t;

  dither_candidate_t dither_candidates[$];
  bit dither_tracking = 0;
  longint dither_checked_edges = 0;

  // Samples launched before the reset still belong to the run that was cut
  function automatic void dither_track_reset();
    dither_candidate_t candidate;
    candidate.index = 0;
    candidate.open = 0;
    candidate.start = -1;
    candidate.previous_start = -1;
    if (dither_candidates.size() > 0) begin
      candidate.previous_start = dither_candidates[0].start >= 0 ? dither_candidates[0].start : dither_candidates[0].previous_start;
    end
    dither_candidates = {candidate};
    dither_tracking = 1;
  endfunction

  function automatic void dither_track_add(ref dither_candidate_t list[$], input dither_candidate_t candidate);
    foreach (list[k]) begin
      if (list[k].index == candidate.index && list[k].open == candidate.open && list[k].start == candidate.start) return;
    end
    if (list.size() < 32) list.push_back(candidate);
  endfunction

  function automatic void dither_track_edge(input longint launch_edge, input logic [7:0] value);
    dither_candidate_t next[$];
    dither_candidate_t candidate;
    if (!dither_tracking) return;
    foreach (dither_candidates[k]) begin
      if (dither_sequence[dither_candidates[k].index] == value) begin
        candidate = dither_candidates[k];
        candidate.open = 0;
        dither_track_add(next, candidate);
      end
      if (dither_candidates[k].index + 1 < DITHER_OUTPUTS
          && dither_sequence[dither_candidates[k].index + 1] == value) begin
        candidate = dither_candidates[k];
        candidate.index++;
        if (!dither_candidates[k].open) begin
          candidate.previous_start = dither_candidates[k].start;
          candidate.start = launch_edge;
        end
        candidate.open = 1;
        dither_track_add(next, candidate);
      end
    end
    if (next.size() == 0) begin
      fail($sformatf("dither port %02h at edge %0d is neither the held value nor the next of the sequence (after %0d, index %0d)",
                     value, launch_edge, dither_sequence[dither_candidates[0].index], dither_candidates[0].index));
      dither_tracking = 0;
      return;
    end
    dither_candidates = next;
    dither_checked_edges++;
  endfunction

  // First gated launch_edge of the run that a sample launched at launch_edge m belongs to, or -1
  function automatic longint run_start_for(input longint m, input int latency, output bit ambiguous);
    longint start;
    longint first;
    ambiguous = 0;
    first = -2;
    foreach (dither_candidates[k]) begin
      start = (dither_candidates[k].start >= 0 && dither_candidates[k].start <= m - latency)
              ? dither_candidates[k].start : dither_candidates[k].previous_start;
      if (start >= 0 && start > m - latency) start = -1;
      if (first == -2) first = start;
      else if (first != start) ambiguous = 1;
    end
    return first == -2 ? -1 : first;
  endfunction

  // Register model of the bench

  bit run_model = 0;
  bit adapt_model = 0;
  bit stats_model = 0;
  int step_model = 12;
  int dither_delay_model = 0;
  bit dsp_run_model = 0;
  longint stop_request_edge = 64'h7fffffffffffffff;
  longint stop_response_edge = 64'h7fffffffffffffff;

  // Lane scoreboard

  longint reset_assert_edge = -1;
  longint reset_release_edge = -1;
  longint reset_low_edges = 0;

  typedef struct {
    longint launch_edge;
    int lane;
    int code;
    logic [63:0] table_before;
    logic [63:0] table_after;
    logic [63:0] stats_before;
    logic [63:0] stats_after;
    bit stats_touched;
    bit tentative;
  } update_t;

  typedef struct {
    longint launch_edge;
    int codes[4];
    longint error[2];
  } sample_record_t;

  logic [63:0] table_model[4][ENTRIES];
  logic [63:0] stats_model_entries[4][ENTRIES];
  update_t recent_updates[$];
  sample_record_t sample_log[$];
  bit keep_sample_log = 0;
  longint window_start = -1;
  typedef enum int {WINDOW_NONE, WINDOW_ACTIVE, WINDOW_ENDED} window_t;
  window_t window_state = WINDOW_NONE;
  bit window_tentative = 0;
  longint valid_count = 0;
  longint checked_agc = 0;
  longint first_valid_edge = -1;
  longint last_valid_edge = -1;
  longint ambiguous_starts = 0;
  int probe_predicted[longint];
  bit probe_enable = 0;

  cic_state_t cic_i;
  cic_state_t cic_q;
  logic [37:0] cic_words[$];

  function automatic logic [63:0] visible_entry(input int lane, input int code, input longint m);
    logic [63:0] entry;
    entry = table_model[lane][code];
    for (int k = recent_updates.size() - 1; k >= 0; k--) begin
      if (recent_updates[k].launch_edge <= m - LOOP_DISTANCE) break;
      if (recent_updates[k].lane == lane && recent_updates[k].code == code) entry = recent_updates[k].table_before;
    end
    return entry;
  endfunction

  function automatic bit reset_near(input longint m);
    for (longint e = m - 4; e <= m + AGC_LATENCY + 3; e++) begin
      if (e >= 1 && e <= adc_edge && e > adc_edge - RING && reset_history[ring(e)]) return 1;
    end
    return 0;
  endfunction

  function automatic void process_sample(input longint m);
    int codes[4];
    int dithers[4];
    longint y_full[4];
    longint average_value[2];
    logic [31:0] observed;
    logic [31:0] expected;
    longint start;
    bit ambiguous;
    bit eligible;
    bit valid;
    bit near_reset;
    int latency;
    longint delta;
    longint error16;
    update_t update;
    sample_record_t record;
    longint z_i;
    longint z_q;
    bit word_ready;
    string what;

    latency = 2 + dither_delay_model;
    observed = agc_history[ring(m + AGC_LATENCY)];
    near_reset = reset_near(m);
    start = run_start_for(m, latency, ambiguous);
    if (ambiguous) begin
      ambiguous_starts++;
      eligible = (observed != 0);
    end else begin
      eligible = (start >= 0) && (m - latency >= start);
    end
    if (reset_assert_edge >= 0 && m >= reset_assert_edge && start >= 0 && start < reset_assert_edge) eligible = 0;
    if (start != window_start) begin
      window_start = start;
      window_state = WINDOW_NONE;
      window_tentative = 0;
    end

    if (!eligible || (window_state == WINDOW_ENDED && !(window_tentative && near_reset))) begin
      if (observed != 0) begin
        fail($sformatf("agc %08h for the sample launched at edge %0d, expected 0 (no valid sample; run start %0d, L %0d)",
                       observed, m, start, latency));
      end
      return;
    end

    // prediction
    for (int lane = 0; lane < 4; lane++) begin
      codes[lane] = code_from_words(word_history[lane][ring(m - 1)], word_history[lane][ring(m)]);
      dithers[lane] = dither_at(m - latency, lane % 2);
      y_full[lane] = correct(visible_entry(lane, codes[lane], m), dithers[lane]);
    end
    average_value[0] = average(y_full[0], y_full[1]);
    average_value[1] = average(y_full[2], y_full[3]);
    expected = {average_value[1][15:0], average_value[0][15:0]};
    if (probe_enable) probe_predicted[m] = int'(expected);

    // validity
    if (observed != 0) begin
      valid = 1;
    end else if (expected != 0) begin
      valid = 0;
    end else begin
      valid = 0;
      for (int k = 1; k <= 4; k++) if (agc_history[ring(m + AGC_LATENCY + k)] != 0) valid = 1;
      if (!valid && !near_reset && m < stop_request_edge) begin
        fail($sformatf("sample at edge %0d predicts agc 0 and is followed by zeros: validity cannot be told", m));
      end
    end

    // a sample whose agc a reset cleared may still have written its entries
    if (!valid && near_reset && window_state != WINDOW_NONE && (window_state != WINDOW_ENDED || window_tentative)) begin
      apply_updates(m, codes, y_full, 1);
      window_state = WINDOW_ENDED;
      window_tentative = 1;
      return;
    end
    if (valid && window_tentative) begin
      fail($sformatf("sample launched at edge %0d is valid after an invalid one in the same run", m));
    end

    // agc 0 in the middle of a run is a lost or wrong sample; the model carries on as if it were valid
    if (!valid) begin
      if (!near_reset && m < stop_request_edge) begin
        what = window_state == WINDOW_NONE ? "the first valid sample of the run is missing" : "value lost";
        fail($sformatf("agc for the sample launched at edge %0d: expected %08h, got 0 (%s)", m, expected, what));
        valid = 1;
      end else begin
        window_state = WINDOW_ENDED;
        return;
      end
    end

    if (m > stop_response_edge) begin
      fail($sformatf("sample launched at edge %0d is valid after the stop was acknowledged at edge %0d", m, stop_response_edge));
    end
    checked_agc++;
    if (observed !== expected && observed != 0) begin
      fail($sformatf("agc for the sample launched at edge %0d: expected {q %0d, i %0d}, got {q %0d, i %0d} (codes %0d %0d %0d %0d, d %0d %0d)",
                     m, average_value[1], average_value[0], $signed(observed[31:16]), $signed(observed[15:0]),
                     codes[0], codes[1], codes[2], codes[3], dithers[0], dithers[1]));
    end
    if (window_state == WINDOW_NONE) first_valid_edge = m;
    last_valid_edge = m;
    window_state = WINDOW_ACTIVE;
    valid_count++;

    apply_updates(m, codes, y_full, 0);

    // decimation
    word_ready = cic_push(cic_i, average_value[0], z_i);
    void'(cic_push(cic_q, average_value[1], z_q));
    if (word_ready) begin
      cic_words.push_back({z_q[18:0], z_i[18:0]});
      stream_words_added();
    end
  endfunction

  // Calibration and statistics of one sample
  function automatic void apply_updates(input longint m, input int codes[4], input longint y_full[4], input bit tentative);
    longint delta;
    longint error16;
    update_t update;
    sample_record_t record;
    for (int pair = 0; pair < 2; pair++) begin
      delta = lms_delta(y_full[2*pair] - y_full[2*pair+1], step_model);
      error16 = output16(y_full[2*pair]) - output16(y_full[2*pair+1]);
      record.error[pair] = error16;
      for (int half = 0; half < 2; half++) begin
        update.launch_edge = m;
        update.lane = 2 * pair + half;
        update.code = codes[update.lane];
        update.table_before = table_model[update.lane][update.code];
        update.table_after = adapt_model ? add_offset(update.table_before, half == 0 ? -delta : delta) : update.table_before;
        update.stats_before = stats_model_entries[update.lane][update.code];
        update.stats_after = stats_model ? statistics_add(update.stats_before, half == 0 ? error16 : -error16)
                                         : update.stats_before;
        update.stats_touched = stats_model;
        update.tentative = tentative;
        table_model[update.lane][update.code] = update.table_after;
        stats_model_entries[update.lane][update.code] = update.stats_after;
        recent_updates.push_back(update);
      end
    end
    while (recent_updates.size() > 64) void'(recent_updates.pop_front());
    if (keep_sample_log && !tentative) begin
      record.launch_edge = m;
      record.codes = codes;
      sample_log.push_back(record);
    end
  endfunction

  // Per adc launch_edge: history, dither check, converter, scoreboard

  bit converter_enable = 1;
  bit scoreboard_enable = 1;

  // A short pulse is released before the synchronized reset reaches the
  // logic, so the port may show its old value for a few edges after the pin rises
  localparam int DITHER_CLEAR_EDGES = 4;
  int dither_clear_wait = 0;

  always @(posedge adc_clk) begin
    #(CONVERTER_DELAY_NS);
    adc_edge++;
    dither_history[ring(adc_edge)] = {cnv_dither_b, cnv_dither_a};
    agc_history[ring(adc_edge)] = {agc_q, agc_i};
    reset_history[ring(adc_edge)] = !adc_rst_n;
    if (!adc_rst_n) begin
      reset_low_edges++;
      if (reset_low_edges == 1) reset_assert_edge = adc_edge;
      dither_tracking = 0;
      dither_clear_wait = 0;
      if (reset_low_edges >= 4 && scan_mode == 0 && reset_acted) begin
        if ({cnv_dither_b, cnv_dither_a} !== 8'h00) fail($sformatf("cnv_dither %02h while the adc domain is in reset", {cnv_dither_b, cnv_dither_a}));
        if ({agc_q, agc_i} !== 32'h0) fail($sformatf("agc %08h while the adc domain is in reset", {agc_q, agc_i}));
      end
    end else begin
      if (reset_low_edges > 0) begin
        reset_release_edge = adc_edge;
        dither_clear_wait = DITHER_CLEAR_EDGES;
      end
      reset_low_edges = 0;
      if (dither_clear_wait > 0 && scan_mode == 0) begin
        if ({cnv_dither_b, cnv_dither_a} === 8'h00) begin
          dither_clear_wait = 0;
          dither_track_reset();
        end else if (--dither_clear_wait == 0) begin
          fail($sformatf("cnv_dither %02h: the adc reset did not clear the port", {cnv_dither_b, cnv_dither_a}));
        end
      end
      if (scan_mode == 0) dither_track_edge(adc_edge, {cnv_dither_b, cnv_dither_a});
    end
    if ($isunknown({cnv_dither_a, cnv_dither_b, agc_i, agc_q}) && adc_rst_n && reset_release_edge >= 0
        && adc_edge > reset_release_edge + 4 && scan_mode == 0) begin
      fail($sformatf("unknown bits on cnv_dither_* or agc_*: %h %h %h %h", cnv_dither_a, cnv_dither_b, agc_i, agc_q));
    end
    if (converter_enable) converter_step();
    if (adc_edge - LAG > armed_edge && reset_acted && scan_mode == 0 && scoreboard_enable) process_sample(adc_edge - LAG);
  end

  // Stream scoreboard
  //
  // The half-bands see the FIFO words that the dsp domain accepted. After a
  // start, stop or reset the first accepted word and the last one before the
  // break are not known from the ports, so each reading is tried against the
  // beats until exactly the ones that fit remain.

  typedef struct {
    halfband_state_t hb1_i;
    halfband_state_t hb1_q;
    halfband_state_t hb2_i;
    halfband_state_t hb2_q;
  } stream_state_t;

  typedef struct {
    int taps;
    bit clear;
    int cut;
    int resume;
  } hypothesis_t;

  stream_state_t stream_model;
  int stream_pointer = 0;
  bit stream_locked = 0;
  bit stream_checking = 1;
  bit drops_allowed = 0;
  longint skipped_beats = 0;
  longint first_skip_after = -1;
  longint matched_beats = 0;
  longint observed_beat_count = 0;
  int hb1_taps_found = 0;
  logic [31:0] expected_beats[$];
  stream_state_t expected_states[$];
  int expected_pointers[$];
  stream_state_t checkpoint_state;
  int checkpoint_pointer = 0;
  logic [31:0] observed_beats[$];
  hypothesis_t hypotheses[$];

  longint hb1_coefficients[7][MAX_TAPS];
  longint hb2_coefficients[MAX_TAPS];

  initial begin : coefficient_tables
    for (int t = 0; t < 7; t++) begin
      for (int j = 0; j < MAX_TAPS; j++) begin
        hb1_coefficients[t][j] = j < hb1_lengths[t] ? longint'(halfband_coefficient(1, hb1_lengths[t], j)) : 0;
        if (t == 0) hb2_coefficients[j] = j < HB2_TAPS ? longint'(halfband_coefficient(2, HB2_TAPS, j)) : 0;
      end
    end
  end

  function automatic void stream_fresh(ref stream_state_t state, input int taps);
    int length_index;
    length_index = (taps - 23) / 4;
    state.hb1_i.taps = taps;
    state.hb2_i.taps = HB2_TAPS;
    for (int j = 0; j < MAX_TAPS; j++) begin
      state.hb1_i.coefficients[j] = hb1_coefficients[length_index][j];
      state.hb2_i.coefficients[j] = hb2_coefficients[j];
    end
    halfband_clear(state.hb1_i);
    halfband_clear(state.hb2_i);
    state.hb1_q = state.hb1_i;
    state.hb2_q = state.hb2_i;
  endfunction

  function automatic bit stream_feed(ref stream_state_t state, input logic [37:0] word, output logic [31:0] beat);
    longint v_i;
    longint v_q;
    longint w_i;
    longint w_q;
    bit produced;
    beat = 0;
    produced = halfband_push(state.hb1_i, longint'(signed'(word[18:0])), v_i);
    void'(halfband_push(state.hb1_q, longint'(signed'(word[37:19])), v_q));
    if (!produced) return 0;
    produced = halfband_push(state.hb2_i, v_i, w_i);
    void'(halfband_push(state.hb2_q, v_q, w_q));
    if (!produced) return 0;
    beat = {stream_value(w_q), stream_value(w_i)};
    return 1;
  endfunction

  function automatic void stream_advance();
    logic [31:0] beat;
    while (stream_locked && stream_pointer < cic_words.size()) begin
      if (stream_feed(stream_model, cic_words[stream_pointer], beat)) begin
        expected_beats.push_back(beat);
        expected_states.push_back(stream_model);
        expected_pointers.push_back(stream_pointer + 1);
      end
      stream_pointer++;
    end
  endfunction

  function automatic void stream_compare();
    int found;
    while (stream_locked && observed_beats.size() > 0 && expected_beats.size() > 0) begin
      if (observed_beats[0] == expected_beats[0]) begin
        checkpoint_state = expected_states[0];
        checkpoint_pointer = expected_pointers[0];
        void'(observed_beats.pop_front());
        void'(expected_beats.pop_front());
        void'(expected_states.pop_front());
        void'(expected_pointers.pop_front());
        matched_beats++;
        continue;
      end
      found = -1;
      if (drops_allowed) begin
        for (int k = 1; k < expected_beats.size() && k < 256; k++) begin
          if (expected_beats[k] == observed_beats[0]) begin
            found = k;
            break;
          end
        end
      end
      if (found > 0) begin
        repeat (found) begin
          void'(expected_beats.pop_front());
          void'(expected_states.pop_front());
          void'(expected_pointers.pop_front());
        end
        skipped_beats += found;
        if (first_skip_after < 0) first_skip_after = matched_beats;
        continue;
      end
      fail($sformatf("stream beat %0d: expected %08h, got %08h", observed_beat_count - observed_beats.size() + 1,
                     expected_beats[0], observed_beats[0]));
      void'(observed_beats.pop_front());
      void'(expected_beats.pop_front());
      void'(expected_states.pop_front());
      void'(expected_pointers.pop_front());
    end
    if (stream_locked && observed_beats.size() > 64) begin
      fail($sformatf("%0d stream beats arrived that no accepted sample explains", observed_beats.size()));
      observed_beats.delete();
    end
  endfunction

  // 0: no match, 1: match_count every observed beat, 2: match_count so far but too few words yet
  function automatic int hypothesis_replay(input hypothesis_t hypothesis, input bit keep, output stream_state_t state,
                                           output int matched);
    logic [31:0] beat;
    int position;
    matched = 0;
    if (hypothesis.clear) stream_fresh(state, hypothesis.taps);
    else state = checkpoint_state;
    if (keep) begin
      expected_beats.delete();
      expected_states.delete();
      expected_pointers.delete();
    end
    position = hypothesis.clear ? hypothesis.resume : checkpoint_pointer;
    while (position < cic_words.size()) begin
      if (!hypothesis.clear && position == hypothesis.cut) begin
        position = hypothesis.resume;
        if (position >= cic_words.size()) break;
      end
      if (stream_feed(state, cic_words[position], beat)) begin
        if (matched < observed_beats.size()) begin
          if (beat != observed_beats[matched]) return 0;
          matched++;
          if (keep) begin
            checkpoint_state = state;
            checkpoint_pointer = position + 1;
          end
        end else if (keep) begin
          expected_beats.push_back(beat);
          expected_states.push_back(state);
          expected_pointers.push_back(position + 1);
        end else begin
          return 1;
        end
      end
      position++;
    end
    if (keep) stream_pointer = position;
    return matched >= observed_beats.size() ? 1 : 2;
  endfunction

  // For the report: the reading that explains the longest prefix of the beats
  function automatic void stream_explain_miss();
    stream_state_t state;
    logic [31:0] beat;
    int best;
    int best_length;
    int length;
    int position;
    string text;
    best = -1;
    best_length = -1;
    foreach (hypotheses[k]) begin
      if (hypotheses[k].clear) stream_fresh(state, hypotheses[k].taps);
      else state = checkpoint_state;
      position = hypotheses[k].clear ? hypotheses[k].resume : checkpoint_pointer;
      length = 0;
      while (position < cic_words.size() && length < observed_beats.size()) begin
        if (!hypotheses[k].clear && position == hypotheses[k].cut) position = hypotheses[k].resume;
        if (position >= cic_words.size()) break;
        if (stream_feed(state, cic_words[position], beat)) begin
          if (beat != observed_beats[length]) break;
          length++;
        end
        position++;
      end
      if (length > best_length) begin
        best_length = length;
        best = k;
      end
    end
    if (best < 0) return;
    if (hypotheses[best].clear) stream_fresh(state, hypotheses[best].taps);
    else state = checkpoint_state;
    position = hypotheses[best].clear ? hypotheses[best].resume : checkpoint_pointer;
    text = "";
    length = 0;
    while (position < cic_words.size() && length < 8) begin
      if (!hypotheses[best].clear && position == hypotheses[best].cut) position = hypotheses[best].resume;
      if (position >= cic_words.size()) break;
      if (stream_feed(state, cic_words[position], beat)) begin
        text = {text, $sformatf(" %08h", beat)};
        length++;
      end
      position++;
    end
    note($sformatf("closest reading (cut %0d, resume %0d of %0d words, %0d beats alike) expects%s", hypotheses[best].cut,
                   hypotheses[best].resume, cic_words.size(), best_length, text));
  endfunction

  // Readings that contradict a beat are dropped for good. Lock on the first that
  // fits once it is the only one left, once the break has passed through both
  // half-bands, or when forced (a new break or the end of the check).
  function automatic void stream_try_lock(input bit force_choice = 0);
    int result;
    int matched;
    int winner;
    int fits;
    bit waiting;
    hypothesis_t survivors[$];
    stream_state_t state;
    if (stream_locked || !stream_checking || observed_beats.size() < LOCK_BEATS || hypotheses.size() == 0) return;
    winner = -1;
    waiting = 0;
    fits = 0;
    foreach (hypotheses[k]) begin
      result = hypothesis_replay(hypotheses[k], 0, state, matched);
      if (result == 0) continue;
      survivors.push_back(hypotheses[k]);
      if (result == 1) begin
        fits++;
        if (winner < 0) winner = survivors.size() - 1;
      end
      if (result == 2) waiting = 1;
    end

    // A word that differs at the break first sits under the small outer taps,
    // so readings that fit the first beats may still part later
    if (!force_choice && (fits > 1 || waiting) && observed_beats.size() < SETTLE_BEATS) begin
      if (survivors.size() > 0) hypotheses = survivors;
      return;
    end
    if (winner < 0) begin
      if (force_choice && waiting) return;
      fail($sformatf("stream: none of %0d readings of the accepted samples explains the beats %08h %08h %08h %08h %08h %08h %08h %08h",
                     hypotheses.size(), observed_beats[0], observed_beats[1], observed_beats[2], observed_beats[3],
                     observed_beats[4], observed_beats[5], observed_beats[6], observed_beats[7]));
      stream_explain_miss();
      stream_checking = 0;
      observed_beats.delete();
      return;
    end
    hypotheses = survivors;
    result = hypothesis_replay(hypotheses[winner], 1, stream_model, matched);
    matched_beats += matched;
    if (hb1_taps_found == 0) begin
      hb1_taps_found = hypotheses[winner].taps;
      note($sformatf("stream locked, HB1 with %0d taps", hb1_taps_found));
    end
    if (hypotheses[winner].clear || hypotheses[winner].cut != 0) begin
      note($sformatf("stream locked: cut %0d, resume %0d, %0d of %0d readings fit %0d beats",
                     hypotheses[winner].cut, hypotheses[winner].resume, fits, hypotheses.size(), matched));
    end
    repeat (matched) void'(observed_beats.pop_front());
    stream_locked = 1;
  endfunction

  function automatic void stream_words_added();
    stream_advance();
    stream_compare();
    stream_try_lock();
  endfunction

  // A break in the accepted words: clear (dsp reset) or keep the half-band
  // state, the last word before the break in [cut_low, cut_high] and the first
  // after it in [resume_low, resume_high]
  function automatic void stream_expect_break(input bit clear, input int cut_low, input int cut_high,
                                              input int resume_low, input int resume_high);
    hypothesis_t hypothesis;
    // beats already matched stay, unmatched expectations are dropped
    stream_try_lock(1);
    stream_locked = 0;
    stream_checking = 1;
    expected_beats.delete();
    expected_states.delete();
    expected_pointers.delete();
    hypotheses.delete();
    if (cut_low < checkpoint_pointer) cut_low = checkpoint_pointer;
    if (resume_low < 0) resume_low = 0;
    for (int t = 0; t < 7; t++) begin
      if (hb1_taps_found != 0 && hb1_lengths[t] != hb1_taps_found) continue;
      if (!clear && hb1_taps_found == 0) continue;
      hypothesis.taps = hb1_lengths[t];
      hypothesis.clear = clear;
      for (int resume = resume_low; resume <= resume_high; resume++) begin
        if (clear) begin
          hypothesis.cut = 0;
          hypothesis.resume = resume;
          hypotheses.push_back(hypothesis);
        end else begin
          for (int cut = cut_low; cut <= cut_high && cut <= resume; cut++) begin
            hypothesis.cut = cut;
            hypothesis.resume = resume;
            hypotheses.push_back(hypothesis);
          end
        end
      end
    end
    if (!clear && hb1_taps_found == 0) begin
      fail("stream break without a locked stream");
    end
    stream_try_lock();
  endfunction

  // Breaks are served by one process, so that the search is not copied into every caller
  bit break_pending = 0;
  bit break_clear;
  int break_cut_low;
  int break_cut_high;
  int break_resume_low;
  int break_resume_high;

  initial begin : stream_break_server
    forever begin
      wait (break_pending);
      stream_expect_break(break_clear, break_cut_low, break_cut_high, break_resume_low, break_resume_high);
      break_pending = 0;
    end
  end

  task automatic request_stream_break(input bit clear, input int cut_low, input int cut_high,
                                      input int resume_low, input int resume_high);
    break_clear = clear;
    break_cut_low = cut_low;
    break_cut_high = cut_high;
    break_resume_low = resume_low;
    break_resume_high = resume_high;
    break_pending = 1;
    wait (!break_pending);
  endtask

  // Stream monitor: a transfer happens at the rising launch_edge after a falling launch_edge
  // that sees TVALID and TREADY high

  logic [31:0] held_data;
  bit held_valid = 0;
  longint beat_adc_edges[$];
  bit recording_beats = 0;
  logic [31:0] recorded_beats[$];

  always @(negedge dsp_clk) if (reset_acted) begin
    if (dsp_rst_n && scan_mode == 0) begin
      if (held_valid && !m_axis_tvalid) fail("m_axis_tvalid fell before the beat was taken");
      if (held_valid && m_axis_tvalid && m_axis_tdata !== held_data) fail("m_axis_tdata changed while TREADY was low");
    end
    held_valid = m_axis_tvalid && !m_axis_tready && dsp_rst_n;
    held_data = m_axis_tdata;
    if (m_axis_tvalid && m_axis_tready && scan_mode == 0) begin
      observed_beat_count++;
      beat_adc_edges.push_back(adc_edge);
      if ($isunknown(m_axis_tdata)) fail("unknown bits on m_axis_tdata during a transfer");
      if (stream_checking) begin
        observed_beats.push_back(m_axis_tdata);
        stream_compare();
        stream_try_lock();
      end
      if (recording_beats) recorded_beats.push_back(m_axis_tdata);
    end
  end

  // dsp reset: no stream transfer while in reset
  int dsp_reset_edges = 0;
  always @(posedge dsp_clk) begin
    dsp_reset_edges = dsp_rst_n ? 0 : dsp_reset_edges + 1;
    if (reset_acted && dsp_reset_edges >= 3 && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high while the dsp domain is in reset");
  end

  // TREADY patterns
  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW, READY_BURSTS} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_low_run = 0;

  always @(posedge dsp_clk) begin
    #(INPUT_DELAY_NS);
    case (ready_mode)
      READY_HIGH: m_axis_tready = 1;
      READY_LOW: m_axis_tready = 0;
      READY_RANDOM: m_axis_tready = ($urandom % 2) == 0;
      READY_BURSTS: begin
        if (ready_low_run > 0) begin
          ready_low_run--;
          m_axis_tready = 0;
        end else if (($urandom % 16) == 0) begin
          ready_low_run = 1 + $urandom % 16;
          m_axis_tready = 0;
        end else begin
          m_axis_tready = 1;
        end
      end
      default: m_axis_tready = 1;
    endcase
  end

  // AXI4-Lite protocol checks

  bit write_outstanding = 0;
  bit read_outstanding = 0;
  bit previous_bvalid_waiting = 0;
  bit previous_rvalid_waiting = 0;
  logic [1:0] previous_bresp;
  logic [1:0] previous_rresp;
  logic [31:0] previous_rdata;
  int axi_reset_edges = 0;

  always @(negedge axi_clk) begin
    if (scan_mode == 0 && reset_acted) begin
      if (s_axil_awready !== s_axil_wready) fail("AWREADY and WREADY differ");
      if (axi_reset_edges >= 2 && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
        fail("AXI4-Lite port not idle while the axi domain is in reset");
      if (axi_rst_n && axi_reset_edges == 0 && axi_edges_since_reset > RESET_SETTLE_EDGES) begin
        if (previous_bvalid_waiting && (!s_axil_bvalid || s_axil_bresp !== previous_bresp)) fail("BVALID or BRESP changed before BREADY");
        if (previous_rvalid_waiting && (!s_axil_rvalid || s_axil_rresp !== previous_rresp || s_axil_rdata !== previous_rdata))
          fail("RVALID, RRESP or RDATA changed before RREADY");
        if (s_axil_bvalid && !write_outstanding) fail("BVALID without a write in progress");
        if (s_axil_rvalid && !read_outstanding) fail("RVALID without a read in progress");
      end
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}) && axi_rst_n
          && axi_cycle > 40)
        fail("unknown AXI4-Lite handshake output");
    end
    previous_bvalid_waiting = s_axil_bvalid && !s_axil_bready;
    previous_rvalid_waiting = s_axil_rvalid && !s_axil_rready;
    previous_bresp = s_axil_bresp;
    previous_rresp = s_axil_rresp;
    previous_rdata = s_axil_rdata;
  end

  int axi_edges_since_reset = 0;
  int axi_reset_count = 0;

  always @(posedge axi_clk) begin
    axi_reset_edges = axi_rst_n ? 0 : axi_reset_edges + 1;
    axi_edges_since_reset = axi_rst_n ? axi_edges_since_reset + 1 : 0;
  end

  always @(negedge axi_rst_n) axi_reset_count++;

  // AXI4-Lite master

  int bready_delay_max = 0;

  task automatic engine_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response);
    int waited;
    int resets_seen;
    @(posedge axi_clk);
    resets_seen = axi_reset_count;
    #(INPUT_DELAY_NS);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    waited = 0;
    response = ABORTED;
    forever begin
      @(negedge axi_clk);
      if (!axi_rst_n || axi_reset_count != resets_seen) begin
        @(posedge axi_clk);
        #(INPUT_DELAY_NS);
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        write_outstanding = 0;
        return;
      end
      if (s_axil_awready && s_axil_wready) break;
      if (++waited > ACCESS_TIMEOUT_CYCLES) begin
        fail($sformatf("write to %04h not accepted: the port hangs", address));
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        return;
      end
    end
    @(posedge axi_clk);
    write_outstanding = 1;
    #(INPUT_DELAY_NS);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    if (bready_delay_max > 0) repeat ($urandom % (bready_delay_max + 1)) @(posedge axi_clk);
    #(INPUT_DELAY_NS);
    s_axil_bready = 1;
    waited = 0;
    forever begin
      @(negedge axi_clk);
      if (!axi_rst_n || axi_reset_count != resets_seen) begin
        write_outstanding = 0;
        s_axil_bready = 0;
        return;
      end
      if (s_axil_bvalid) break;
      if (++waited > ACCESS_TIMEOUT_CYCLES) begin
        fail($sformatf("no write response from %04h: the port hangs", address));
        s_axil_bready = 0;
        write_outstanding = 0;
        return;
      end
    end
    response = s_axil_bresp;
    @(posedge axi_clk);
    write_outstanding = 0;
    #(INPUT_DELAY_NS);
    s_axil_bready = 0;
  endtask

  task automatic engine_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    int resets_seen;
    @(posedge axi_clk);
    resets_seen = axi_reset_count;
    #(INPUT_DELAY_NS);
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    waited = 0;
    response = ABORTED;
    data = 0;
    forever begin
      @(negedge axi_clk);
      if (!axi_rst_n || axi_reset_count != resets_seen) begin
        @(posedge axi_clk);
        #(INPUT_DELAY_NS);
        s_axil_arvalid = 0;
        return;
      end
      if (s_axil_arready) break;
      if (++waited > ACCESS_TIMEOUT_CYCLES) begin
        fail($sformatf("read of %04h not accepted: the port hangs", address));
        s_axil_arvalid = 0;
        return;
      end
    end
    @(posedge axi_clk);
    read_outstanding = 1;
    #(INPUT_DELAY_NS);
    s_axil_arvalid = 0;
    if (bready_delay_max > 0) repeat ($urandom % (bready_delay_max + 1)) @(posedge axi_clk);
    #(INPUT_DELAY_NS);
    s_axil_rready = 1;
    waited = 0;
    forever begin
      @(negedge axi_clk);
      if (!axi_rst_n || axi_reset_count != resets_seen) begin
        read_outstanding = 0;
        s_axil_rready = 0;
        return;
      end
      if (s_axil_rvalid) break;
      if (++waited > ACCESS_TIMEOUT_CYCLES) begin
        fail($sformatf("no read response from %04h: the port hangs", address));
        s_axil_rready = 0;
        read_outstanding = 0;
        return;
      end
    end
    response = s_axil_rresp;
    data = s_axil_rdata;
    @(posedge axi_clk);
    read_outstanding = 0;
    #(INPUT_DELAY_NS);
    s_axil_rready = 0;
    if (response != OKAY && data != 0) fail($sformatf("read of %04h with SLVERR returned %08h, not 0", address, data));
  endtask

  // One process drives the pins, so that the access tasks stay small where
  // they are called (the simulator copies a task into every caller)

  bit request_pending = 0;
  bit request_write;
  logic [13:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  logic [1:0] answer_response;
  logic [31:0] answer_data;

  initial begin : axi_engine
    forever begin
      wait (request_pending);
      if (request_write) engine_write(request_address, request_data, request_strobe, answer_response);
      else engine_read(request_address, answer_data, answer_response);
      request_pending = 0;
    end
  end

  task automatic axi_write_strobe(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  output logic [1:0] response);
    request_write = 1;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_pending = 1;
    wait (!request_pending);
    response = answer_response;
  endtask

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, output logic [1:0] response);
    axi_write_strobe(address, data, 4'hF, response);
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
    request_write = 0;
    request_address = address;
    request_pending = 1;
    wait (!request_pending);
    data = answer_data;
    response = answer_response;
  endtask

  task automatic write_expect(input logic [13:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== expected) fail($sformatf("write %08h to %04h: response %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic read_expect(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input logic [1:0] expected_response);
    logic [1:0] response;
    logic [31:0] data;
    axi_read(address, data, response);
    if (response !== expected_response) fail($sformatf("read of %04h: response %0d, expected %0d", address, response, expected_response));
    else if ((data & mask) !== (expected & mask)) fail($sformatf("read of %04h: %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  // Registers and run control

  task automatic write_adc_control(input bit run, input bit adapt, input bit stats);
    logic [1:0] response;
    if (!run && run_model) stop_request_edge = adc_edge;
    if (run && !run_model) begin
      stop_request_edge = 64'h7fffffffffffffff;
      stop_response_edge = 64'h7fffffffffffffff;
    end
    axi_write(ADC_CONTROL, {29'b0, stats, adapt, run}, response);
    if (response !== OKAY) fail($sformatf("ADC_CONTROL write: response %0d", response));
    if (!run && run_model) stop_response_edge = adc_edge;
    run_model = run;
    adapt_model = adapt;
    stats_model = stats;
  endtask

  task automatic set_step(input int step);
    write_expect(STEP_REGISTER, step, OKAY);
    step_model = step;
  endtask

  task automatic set_dither_delay(input int delay);
    write_expect(DITHER_DELAY, delay, OKAY);
    dither_delay_model = delay;
    converter_latency = 2 + delay;
  endtask

  task automatic wait_status(input logic [13:0] address, input int bit_index, input bit value, input int limit);
    logic [1:0] response;
    logic [31:0] data;
    for (int k = 0; k < limit; k++) begin
      axi_read(address, data, response);
      if (response == OKAY && data[bit_index] == value) return;
    end
    fail($sformatf("status %04h bit %0d did not become %0d", address, bit_index, value));
  endtask

  task automatic start_adc(input bit adapt, input bit stats);
    write_adc_control(1, adapt, stats);
  endtask

  task automatic stop_adc();
    write_adc_control(0, adapt_model, stats_model);
    wait_status(ADC_STATUS, 0, 1, 200);
    wait_adc_edges(LAG + 4);
  endtask

  task automatic set_dsp_run(input bit run);
    write_expect(DSP_CONTROL, {31'b0, run}, OKAY);
    dsp_run_model = run;
  endtask

  task automatic wait_adc_edges(input int count);
    repeat (count) @(posedge adc_clk);
  endtask

  // Table and statistics access

  function automatic logic [13:0] entry_address(input bit statistics, input int lane, input int entry, input int word);
    return (statistics ? 14'h2000 : 14'h1000) + 14'(lane) * 14'h400 + 14'(entry) * 14'd8 + 14'(word) * 14'd4;
  endfunction

  task automatic entry_write(input bit statistics, input int lane, input int entry, input logic [63:0] value,
                             output logic [1:0] response);
    logic [1:0] first;
    axi_write(entry_address(statistics, lane, entry, 0), value[31:0], first);
    axi_write(entry_address(statistics, lane, entry, 1), value[63:32], response);
    if (first !== response) fail($sformatf("entry write %0d/%0d/%0d: word responses %0d and %0d", statistics, lane, entry, first, response));
    if (response === OKAY) begin
      if (statistics) stats_model_entries[lane][entry] = value;
      else table_model[lane][entry] = value;
    end
  endtask

  task automatic entry_read(input bit statistics, input int lane, input int entry, output logic [63:0] value,
                            output logic [1:0] response);
    logic [1:0] first;
    axi_read(entry_address(statistics, lane, entry, 0), value[31:0], first);
    axi_read(entry_address(statistics, lane, entry, 1), value[63:32], response);
    if (first !== response) fail($sformatf("entry read %0d/%0d/%0d: word responses %0d and %0d", statistics, lane, entry, first, response));
  endtask

  task automatic load_entry(input bit statistics, input int lane, input int entry, input logic [63:0] value);
    logic [1:0] response;
    entry_write(statistics, lane, entry, value, response);
    if (response !== OKAY) fail($sformatf("%s entry %0d of lane %0d: write response %0d", statistics ? "statistics" : "table", entry, lane, response));
  endtask

  task automatic check_entries(input bit statistics, input int first_entry, input int last_entry);
    logic [63:0] value;
    logic [63:0] expected;
    logic [1:0] response;
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = first_entry; entry <= last_entry; entry++) begin
        entry_read(statistics, lane, entry, value, response);
        expected = statistics ? stats_model_entries[lane][entry] : table_model[lane][entry];
        if (response !== OKAY) fail($sformatf("%s entry %0d of lane %0d: read response %0d", statistics ? "statistics" : "table", entry, lane, response));
        else if (value !== expected) fail($sformatf("%s entry %0d of lane %0d: expected %016h, got %016h",
                                                    statistics ? "statistics" : "table", entry, lane, expected, value));
      end
    end
  endtask

  longint ideal_offset[4][ENTRIES];

  // Tables that invert each lane's tuning curve, offsets moved by up to +-spread LSBs
  task automatic load_curve_tables(input int first_entry, input int last_entry, input int spread, input bit statistics_too);
    longint best_u;
    longint best_error;
    longint error;
    longint offset;
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = first_entry; entry <= last_entry; entry++) begin
        best_u = 0;
        best_error = 64'h7fffffffffffffff;
        for (longint u = -32768; u < 32768; u += 64) begin
          error = oscillator_frequency(lane, u) - (longint'(entry) <<< 16);
          if (error < 0) error = -error;
          if (error < best_error) begin
            best_error = error;
            best_u = u;
          end
        end
        offset = best_u;
        if (spread > 0) offset += longint'($urandom % (2 * spread + 1)) - spread;
        ideal_offset[lane][entry] = best_u;
        load_entry(0, lane, entry, make_entry(offset <<< 16, DITHER_GAIN * 16, 16'(lane * 256 + entry)));
        if (statistics_too) load_entry(1, lane, entry, 64'h0);
      end
    end
  endtask

  // After an adc reset, entries touched by samples near the reset hold either
  // the value before or after each update; all that landed must form a prefix
  task automatic resolve_reset_entries(input bit check_statistics);
    logic [63:0] value;
    logic [1:0] response;
    logic [63:0] expected;
    int cut;
    int found;
    update_t updates[$];
    for (int k = 0; k < recent_updates.size(); k++) begin
      if (recent_updates[k].launch_edge >= reset_assert_edge - 24) updates.push_back(recent_updates[k]);
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int statistics = 0; statistics < 2; statistics++) begin
        logic [63:0] read_values[int];
        if (statistics == 1 && !check_statistics) continue;
        foreach (updates[k]) begin
          if (updates[k].lane != lane || read_values.exists(updates[k].code)) continue;
          entry_read(statistics, lane, updates[k].code, value, response);
          if (response !== OKAY) fail($sformatf("read after adc reset: response %0d", response));
          read_values[updates[k].code] = value;
        end
        // cut: number of trailing updates of this lane that did not land
        found = -1;
        for (cut = 0; cut <= updates.size() && found < 0; cut++) begin
          logic [63:0] model_values[int];
          bit same;
          foreach (read_values[code]) model_values[code] = statistics ? stats_model_entries[lane][code] : table_model[lane][code];
          for (int k = updates.size() - 1, skipped = 0; k >= 0 && skipped < cut; k--) begin
            if (updates[k].lane != lane) continue;
            model_values[updates[k].code] = statistics ? updates[k].stats_before : updates[k].table_before;
            skipped++;
          end
          same = 1;
          foreach (read_values[code]) if (read_values[code] !== model_values[code]) same = 0;
          if (same) found = cut;
        end
        if (found < 0) begin
          foreach (read_values[code]) begin
            expected = statistics ? stats_model_entries[lane][code] : table_model[lane][code];
            fail($sformatf("after the adc reset %s entry %0d of lane %0d holds %016h, which is no prefix of its updates (last %016h)",
                           statistics ? "statistics" : "table", code, lane, read_values[code], expected));
          end
        end
        foreach (read_values[code]) begin
          if (statistics) stats_model_entries[lane][code] = read_values[code];
          else table_model[lane][code] = read_values[code];
        end
        if (found > 0) note($sformatf("lane %0d %s: the last %0d updates before the reset did not land",
                                      lane, statistics ? "statistics" : "table", found));
      end
    end
    recent_updates.delete();
  endtask

  // Resets

  task automatic pulse_resets(input bit adc, input bit dsp, input bit axi, input real extra_ns);
    real length;
    length = 0.0;
    if (adc && ADC_RESET_MIN_NS > length) length = ADC_RESET_MIN_NS;
    if (dsp && DSP_RESET_MIN_NS > length) length = DSP_RESET_MIN_NS;
    if (axi && AXI_RESET_MIN_NS > length) length = AXI_RESET_MIN_NS;
    fork
      if (adc) begin adc_rst_n = 0; #(ADC_RESET_MIN_NS + extra_ns); adc_rst_n = 1; end
      if (dsp) begin dsp_rst_n = 0; #(DSP_RESET_MIN_NS + extra_ns); dsp_rst_n = 1; end
      if (axi) begin axi_rst_n = 0; #(AXI_RESET_MIN_NS + extra_ns); axi_rst_n = 1; end
    join
  endtask

  // Models follow a reset of the adc domain: registers, CIC, valid window
  task automatic adc_reset_models();
    run_model = 0;
    adapt_model = 0;
    stats_model = 0;
    step_model = 12;
    dither_delay_model = 0;
    converter_latency = 2;
    cic_clear(cic_i);
    cic_clear(cic_q);
  endtask

  task automatic dsp_reset_models();
    dsp_run_model = 0;
  endtask

  task automatic check_reset_values(input bit adc_side);
    read_expect(DSP_CONTROL, 0, 32'hFFFFFFFF, OKAY);
    read_expect(DSP_STATUS, 1, 32'hFFFFFFFF, OKAY);
    if (adc_side) begin
      read_expect(ADC_CONTROL, 0, 32'hFFFFFFFF, OKAY);
      read_expect(ADC_STATUS, 3, 32'hFFFFFFFF, OKAY);
      read_expect(STEP_REGISTER, 12, 32'hFFFFFFFF, OKAY);
      read_expect(DITHER_DELAY, 0, 32'hFFFFFFFF, OKAY);
    end
  endtask

  // Power-up: every reset asserted with the clocks running, released together
  task automatic power_up();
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
      converter_phase[lane] = 0;
      converter_total[lane] = 0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        table_model[lane][entry] = 0;
        stats_model_entries[lane][entry] = 0;
      end
    end

    // the synchronized resets act within a few edges of each clock
    #20;
    reset_acted = 1;
    armed_edge = adc_edge;
    #30;
    adc_rst_n = 1;
    dsp_rst_n = 1;
    axi_rst_n = 1;
    wait_adc_edges(40);
    adc_reset_models();
    dsp_reset_models();
    check_outputs_known("after reset");
    check_reset_values(1);
  endtask

  // Four-state check of every control output
  function automatic void check_outputs_known(input string when);
    if ($isunknown({cnv_dither_a, cnv_dither_b, agc_i, agc_q})) fail($sformatf("converter side outputs unknown %s", when));
    if ($isunknown(m_axis_tvalid)) fail($sformatf("m_axis_tvalid unknown %s", when));
    if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
      fail($sformatf("AXI4-Lite handshake outputs unknown %s", when));
    if ($isunknown(scan_out)) fail($sformatf("scan_out unknown %s", when));
    if (m_axis_tvalid !== 1'b0) fail($sformatf("m_axis_tvalid high %s", when));
    if ({cnv_dither_a, cnv_dither_b} !== 8'h00) fail($sformatf("cnv_dither_* not 0 %s", when));
    if ({agc_i, agc_q} !== 32'h0) fail($sformatf("agc_* not 0 %s", when));
  endfunction

  // Streams of the run: the dsp side is started before the adc side, so every word counts
  task automatic begin_stream(input int resume_low, input int resume_high);
    checkpoint_pointer = resume_low;
    request_stream_break(1, 0, 0, resume_low, resume_high);
  endtask

  task automatic finish_stream_check(input string when);
    wait_adc_edges(200);
    stream_try_lock(1);
    if (!stream_locked && stream_checking) fail($sformatf("stream never locked %s (%0d beats seen)", when, observed_beat_count));
    if (observed_beats.size() > 0) fail($sformatf("%0d stream beats left unmatched %s", observed_beats.size(), when));
  endtask

  // Runs

  initial begin
    string requested;
    if ($value$plusargs("test=%s", requested)) test_name = requested;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    else void'($urandom(seed));
    power_up();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "idle_burst": run_idle_burst();
      "tables": run_tables();
      "stats": run_stats();
      "backpressure": run_backpressure();
      "lms": run_lms();
      "dither": run_dither();
      "resets": run_resets();
      "reset_tables": run_reset_tables();
      "capture": run_capture();
      "fourstate": run_fourstate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    report();
  end

  task automatic report();
    wait_adc_edges(20);
    $display("SUMMARY [%s] agc checked %0d, valid samples %0d, stream beats %0d matched %0d skipped %0d, dither edges %0d",
             test_name, checked_agc, valid_count, observed_beat_count, matched_beats, skipped_beats, dither_checked_edges);
    if (ambiguous_starts > 0) note($sformatf("%0d samples with an ambiguous run start", ambiguous_starts));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  `include "rancagua_adc_tb_runs.svh"

endmodule
