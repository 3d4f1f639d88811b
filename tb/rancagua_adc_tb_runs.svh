// Runs of rancagua_adc_tb, one per +test= value

  // Stimulus

  // Offsets of 4000 to 12000 LSBs and small slopes keep every average well away
  // from 0, which the bench needs to tell valid samples from the idle 0 on agc_*
  task automatic load_safe_tables(input int first_entry, input int last_entry);
    longint offset;
    longint slope;
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = first_entry; entry <= last_entry; entry++) begin
        offset = (longint'(4000 + $urandom % 8000) <<< 16) + longint'($urandom % 65536);
        slope = longint'($urandom % 801) - 400;
        load_entry(0, lane, entry, make_entry(offset, slope, 16'($urandom)));
      end
    end
  endtask

  task automatic clear_statistics(input int first_entry, input int last_entry);
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = first_entry; entry <= last_entry; entry++) load_entry(1, lane, entry, 64'h0);
    end
  endtask

  task automatic use_codes(input int codes[$], input int lane_step);
    converter_mode = CONVERTER_CODES;
    for (int lane = 0; lane < 4; lane++) begin
      pattern_codes[lane].delete();
      foreach (codes[k]) pattern_codes[lane].push_back(codes[k] + lane * lane_step);
    end
    pattern_index = 0;
  endtask

  task automatic use_ring();
    converter_mode = CONVERTER_RING;
  endtask

  // Latency from the converter launch to agc_*, found from the ports alone:
  // the shift at which the recorded agc values repeat the predicted averages
  int measured_latency = -1;

  task automatic measure_agc_latency();
    int match_count;
    int tried;
    measured_latency = -1;
    for (int shift = 1; shift <= 24 && measured_latency < 0; shift++) begin
      match_count = 0;
      tried = 0;
      foreach (probe_predicted[m]) begin
        if (m + shift > adc_edge || m + shift <= adc_edge - RING + 2) continue;
        tried++;
        if (agc_history[ring(m + shift)] == probe_predicted[m]) match_count++;
      end
      if (tried >= 64 && match_count == tried) measured_latency = shift;
    end
    probe_predicted.delete();
  endtask

  function automatic logic [31:0] occupancy_of(input logic [63:0] entry);
    return entry[63:32];
  endfunction

  // Least-squares slope of beat arrival (in adc edges) over beat number
  function automatic real cycles_per_beat(input int first_beat, input int last_beat);
    real mean_x;
    real mean_y;
    real covariance;
    real variance;
    int count;
    count = last_beat - first_beat + 1;
    mean_x = 0;
    mean_y = 0;
    for (int k = first_beat; k <= last_beat; k++) begin
      mean_x += k;
      mean_y += real'(beat_adc_edges[k]);
    end
    mean_x /= count;
    mean_y /= count;
    covariance = 0;
    variance = 0;
    for (int k = first_beat; k <= last_beat; k++) begin
      covariance += (k - mean_x) * (real'(beat_adc_edges[k]) - mean_y);
      variance += (k - mean_x) * (k - mean_x);
    end
    return covariance / variance;
  endfunction

  task automatic wait_beats(input int count, input int limit_edges);
    longint target;
    longint deadline;
    target = observed_beat_count + count;
    deadline = adc_edge + limit_edges;
    while (observed_beat_count < target && adc_edge < deadline) @(posedge adc_clk);
    if (observed_beat_count < target) fail($sformatf("only %0d of %0d stream beats within %0d adc cycles",
                                                     observed_beat_count - (target - count), count, limit_edges));
  endtask

  task automatic stats_off_and_idle();
    write_adc_control(run_model, adapt_model, 0);
    wait_status(ADC_STATUS, 1, 1, 200);
  endtask

  task automatic check_fifo_overflow_clear(input string when);
    read_expect(ADC_STATUS, 0, 32'h4, OKAY);
    if (error_count > 0) note($sformatf("FIFO_OVERFLOW checked %s", when));
  endtask

  // workload: sustained operation with TREADY high

  task automatic run_workload();
    int first_beat;
    int last_beat;
    real cycles;
    longint run_valid;
    longint occupancy;
    logic [63:0] value;
    logic [1:0] response;
    use_ring();
    load_curve_tables(40, 100, 0, 1);
    set_step(8);
    set_dsp_run(1);
    begin_stream(0, 0);

    // latency probe, tables fixed
    probe_enable = 1;
    start_adc(0, 0);
    wait_adc_edges(400);
    probe_enable = 0;
    measure_agc_latency();
    stop_adc();
    $display("FIGURE agc_latency_cycles %0d", measured_latency);
    if (measured_latency != AGC_LATENCY) fail($sformatf("agc latency %0d cycles, specified %0d", measured_latency, AGC_LATENCY));

    // sustained run with calibration and statistics
    run_valid = valid_count;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    start_adc(1, 1);
    wait_beats(40, 1000);
    first_beat = observed_beat_count;
    wait_beats(500, 5000);
    last_beat = observed_beat_count - 1;
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    cycles = cycles_per_beat(first_beat, last_beat);
    $display("FIGURE adc_cycles_per_output %.2f", cycles);
    if (cycles > 8.005 || cycles < 7.995) fail($sformatf("%.4f adc cycles per stream sample, specified 8", cycles));
    stop_adc();
    run_valid = valid_count - run_valid;
    finish_stream_check("after the workload");
    if (skipped_beats != 0) fail($sformatf("%0d stream samples missing with TREADY high", skipped_beats));

    // tables and statistics against the model
    check_entries(0, 40, 100);
    stats_off_and_idle();
    check_entries(1, 40, 100);
    for (int lane = 0; lane < 4; lane++) begin
      occupancy = 0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if ((entry < 40 || entry > 100) && stats_model_entries[lane][entry] != 0) fail("workload codes left the loaded range");
        occupancy += longint'(occupancy_of(stats_model_entries[lane][entry]));
      end
      if (occupancy != run_valid) fail($sformatf("lane %0d: occupancy sum %0d, valid samples %0d", lane, occupancy, run_valid));
    end
    read_expect(ADC_STATUS, 3, 32'h7, OKAY);
    read_expect(DSP_STATUS, 0, 32'hFFFF0006, OKAY);
  endtask

  // idle: both fast clocks running, nothing started

  task automatic run_idle();
    longint beats;
    beats = observed_beat_count;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_adc_edges(4000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (observed_beat_count != beats) fail("stream beats while idle");
    if (dither_candidates.size() != 1 || dither_candidates[0].index != 0) fail("dither moved while stopped");
    read_expect(ADC_STATUS, 3, 32'h7, OKAY);
    read_expect(DSP_STATUS, 1, 32'hFFFF0007, OKAY);
  endtask

  // idle_burst: both domains stopped after a burst, tables loaded, ADAPT and STATS_ENABLE left set

  task automatic check_stopped_between_bursts(input string when);
    read_expect(ADC_CONTROL, 6, 32'hFFFFFFFF, OKAY);
    read_expect(ADC_STATUS, 1, 32'h7, OKAY);
    read_expect(DSP_CONTROL, 0, 32'hFFFFFFFF, OKAY);
    read_expect(DSP_STATUS, 1, 32'hFFFF0003, OKAY);
    if (error_count > 0) note($sformatf("run and status registers checked %s", when));
  endtask

  task automatic run_idle_burst();
    longint beats;
    longint samples;
    logic [7:0] dither;
    int moved;

    // burst with calibration and statistics
    use_codes('{24, 25, 24, 26, 27, 24}, 1);
    load_safe_tables(20, 32);
    clear_statistics(20, 32);
    set_step(8);
    set_dsp_run(1);
    begin_stream(0, 0);
    start_adc(1, 1);
    wait_beats(120, 2000);

    // stop the adc side, let the stream drain, then stop the dsp side
    stop_adc();
    finish_stream_check("after the burst");
    set_dsp_run(0);
    wait_status(DSP_STATUS, 0, 1, 100);
    if (valid_count == 0 || matched_beats < 100)
      fail($sformatf("burst too small: %0d valid samples, %0d beats matched", valid_count, matched_beats));
    check_stopped_between_bursts("before the idle window");

    // idle window: no beat, agc at 0, dither held
    beats = observed_beat_count;
    samples = valid_count;
    dither = {cnv_dither_b, cnv_dither_a};
    moved = 0;
    $display("FIGURE idle_burst_start_ns %0d", longint'($realtime));
    repeat (4000) begin
      @(posedge adc_clk);
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high between bursts");
      if ({agc_q, agc_i} !== 32'h0) fail($sformatf("agc %08h between bursts", {agc_q, agc_i}));
      if ({cnv_dither_b, cnv_dither_a} !== dither) moved++;
    end
    $display("FIGURE idle_burst_end_ns %0d", longint'($realtime));
    if (observed_beat_count != beats) fail($sformatf("%0d stream beats between bursts", observed_beat_count - beats));
    if (valid_count != samples) fail($sformatf("%0d valid samples between bursts", valid_count - samples));
    if (moved != 0) fail($sformatf("dither moved on %0d edges between bursts", moved));
    check_stopped_between_bursts("after the idle window");

    // tables and statistics of the burst
    check_entries(0, 20, 32);
    stats_off_and_idle();
    check_entries(1, 20, 32);
  endtask

  // tables: register and memory access rules

  bit trace_axi = 0;

  task automatic simultaneous_write_read(input logic [13:0] address, input logic [31:0] data,
                                         output logic [31:0] read_data);
    bit write_done;
    bit read_done;
    bit write_taken;
    bit read_taken;
    int waited;
    @(posedge axi_clk);
    #(INPUT_DELAY_NS);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_bready = 1;
    s_axil_rready = 1;
    write_done = 0;
    read_done = 0;
    waited = 0;
    write_outstanding = 1;
    read_outstanding = 1;
    while (!(write_done && read_done) && waited < ACCESS_TIMEOUT_CYCLES) begin
      @(negedge axi_clk);
      waited++;
      if (trace_axi) $display("TRACE %0.3f aw %b%b w %b%b b %b%b ar %b%b r %b%b", $realtime, s_axil_awvalid, s_axil_awready,
                             s_axil_wvalid, s_axil_wready, s_axil_bvalid, s_axil_bready, s_axil_arvalid, s_axil_arready,
                             s_axil_rvalid, s_axil_rready);
      if (s_axil_arready && !write_done) fail("read accepted before the write that came with it had completed");
      if (s_axil_rvalid && !write_done) fail("read answered before the write that came with it");
      if (s_axil_bvalid) write_done = 1;
      if (s_axil_rvalid) begin
        read_done = 1;
        read_data = s_axil_rdata;
      end

      // a transfer takes place on the next rising edge, so VALID stays up through it
      write_taken = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
      read_taken = s_axil_arvalid && s_axil_arready;
      @(posedge axi_clk);
      #(INPUT_DELAY_NS);
      if (write_taken) begin
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
      end
      if (read_taken) s_axil_arvalid = 0;
      if (write_done) write_outstanding = 0;
      if (read_done) read_outstanding = 0;
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    s_axil_bready = 0;
    s_axil_rready = 0;
    write_outstanding = 0;
    read_outstanding = 0;
    if (!(write_done && read_done)) fail("simultaneous write and read did not both complete");
  endtask

  // handshake outputs are sampled just previous_value each rising launch_edge
  task automatic second_access_blocked();
    int cycles;
    @(posedge axi_clk);
    #(INPUT_DELAY_NS);
    s_axil_awaddr = STEP_REGISTER;
    s_axil_wdata = 21;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    s_axil_bready = 0;
    do @(negedge axi_clk); while (!s_axil_awready);
    @(posedge axi_clk);
    write_outstanding = 1;
    #(INPUT_DELAY_NS);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_araddr = STEP_REGISTER;
    s_axil_arvalid = 1;
    cycles = 0;
    // response pending and not taken: no read may be accepted
    while (cycles < 60) begin
      @(negedge axi_clk);
      if (s_axil_arready) fail("read accepted while the write response was not taken");
      cycles++;
    end
    if (!s_axil_bvalid) fail("write response missing");
    @(posedge axi_clk);
    #(INPUT_DELAY_NS);
    s_axil_bready = 1;
    @(posedge axi_clk);
    write_outstanding = 0;
    #(INPUT_DELAY_NS);
    s_axil_bready = 0;
    s_axil_rready = 1;
    read_outstanding = 1;
    do @(negedge axi_clk); while (!s_axil_arready);
    @(posedge axi_clk);
    #(INPUT_DELAY_NS);
    s_axil_arvalid = 0;
    do @(negedge axi_clk); while (!s_axil_rvalid);
    if (s_axil_rdata !== 21) fail($sformatf("read after the blocked write: %0d, expected 21", s_axil_rdata));
    @(posedge axi_clk);
    read_outstanding = 0;
    #(INPUT_DELAY_NS);
    s_axil_rready = 0;
    step_model = 21;
  endtask

  task automatic run_tables();
    logic [63:0] value;
    logic [63:0] loaded;
    logic [63:0] other;
    logic [1:0] response;
    logic [31:0] data;
    int refused;
    int unmapped[$] = '{'h008, 'h00C, 'h0FC, 'h110, 'h1FC, 'h200, 'h800, 'hFFC, 'h3000, 'h3FFC, 'h3800};
    int touched[$];

    // registers: reserved bits, ignored address bits, partial strobes
    write_expect(STEP_REGISTER, 32'hFFFFFFFF, OKAY);
    read_expect(STEP_REGISTER, 31, 32'hFFFFFFFF, OKAY);
    write_expect(STEP_REGISTER + 3, 5, OKAY);
    read_expect(STEP_REGISTER + 2, 5, 32'hFFFFFFFF, OKAY);
    axi_write_strobe(STEP_REGISTER, 9, 4'b0001, response);
    if (response !== SLVERR) fail("partial-strobe write of STEP not refused");
    read_expect(STEP_REGISTER, 5, 32'hFFFFFFFF, OKAY);
    write_expect(DITHER_DELAY, 32'hFFFFFFFF, OKAY);
    read_expect(DITHER_DELAY, 3, 32'hFFFFFFFF, OKAY);
    write_expect(DITHER_DELAY, 0, OKAY);
    write_expect(DSP_CONTROL, 32'hFFFFFFFE, OKAY);
    read_expect(DSP_CONTROL, 0, 32'hFFFFFFFF, OKAY);
    write_expect(ADC_CONTROL, 32'hFFFFFFF8, OKAY);
    read_expect(ADC_CONTROL, 0, 32'hFFFFFFFF, OKAY);
    write_expect(ADC_STATUS, 32'hFFFFFFFF, OKAY);
    read_expect(ADC_STATUS, 3, 32'hFFFFFFFF, OKAY);
    foreach (unmapped[k]) begin
      write_expect(14'(unmapped[k]), 32'hFFFFFFFF, SLVERR);
      read_expect(14'(unmapped[k]), 0, 32'hFFFFFFFF, SLVERR);
    end
    read_expect(STEP_REGISTER, 5, 32'hFFFFFFFF, OKAY);
    read_expect(DITHER_DELAY, 0, 32'hFFFFFFFF, OKAY);
    read_expect(ADC_CONTROL, 0, 32'hFFFFFFFF, OKAY);
    read_expect(DSP_CONTROL, 0, 32'hFFFFFFFF, OKAY);
    trace_axi = $test$plusargs("trace_axi");
    simultaneous_write_read(STEP_REGISTER, 17, data);
    if (data !== 17) fail($sformatf("read presented with a write: %0d, expected the written 17", data));
    second_access_blocked();
    set_step(12);

    // every table and statistics entry while stopped, with slow BREADY and RREADY
    bready_delay_max = 3;
    for (int statistics = 0; statistics < 2; statistics++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          load_entry(statistics, lane, entry, {$urandom, $urandom});
        end
      end
    end
    check_entries(0, 0, ENTRIES - 1);
    check_entries(1, 0, ENTRIES - 1);
    bready_delay_max = 8;
    repeat (6) begin
      write_expect(DSP_CONTROL, 0, OKAY);
      read_expect(DSP_STATUS, 1, 32'hFFFF0003, OKAY);
    end
    bready_delay_max = 0;

    // staging register rules
    loaded = {$urandom, $urandom};
    axi_write(entry_address(0, 2, 9, 0), 32'hDEADBEEF, response);
    axi_write(entry_address(0, 2, 9, 0), loaded[31:0], response);
    axi_write(entry_address(0, 2, 9, 1), loaded[63:32], response);
    table_model[2][9] = loaded;
    other = {$urandom, $urandom};
    axi_write(entry_address(0, 1, 20, 0), other[31:0], response);
    axi_write(entry_address(0, 1, 77, 1), other[63:32], response);
    table_model[1][77] = other;
    axi_write(entry_address(1, 3, 5, 0), 32'h01234567, response);
    axi_write_strobe(entry_address(1, 3, 5, 1), 32'h89ABCDEF, 4'b1100, response);
    if (response !== SLVERR) fail("partial-strobe write of a statistics word not refused");
    entry_read(0, 2, 9, value, response);
    if (value !== loaded) fail($sformatf("two word-0 writes: entry holds %016h, expected %016h", value, loaded));
    entry_read(0, 1, 77, value, response);
    if (value !== other) fail($sformatf("word 1 for another entry: %016h, expected %016h", value, other));
    check_entries(0, 19, 21);
    check_entries(1, 4, 6);

    // table and statistics refused while running, then reachable once stopped
    use_codes('{60, 61, 62, 61, 63, 61, 61, 60}, 0);
    load_safe_tables(55, 68);
    clear_statistics(55, 68);
    set_dsp_run(1);
    begin_stream(cic_words.size(), cic_words.size());
    set_step(6);
    start_adc(1, 1);
    wait_adc_edges(300);
    value = table_model[0][61];
    axi_write(entry_address(0, 0, 61, 0), 32'h0, response);
    if (response !== SLVERR) fail("table word 0 write accepted while running");
    axi_write(entry_address(0, 0, 61, 1), 32'h0, response);
    if (response !== SLVERR) fail("table word 1 write accepted while running");
    read_expect(entry_address(0, 0, 61, 0), 0, 32'hFFFFFFFF, SLVERR);
    read_expect(entry_address(1, 0, 61, 1), 0, 32'hFFFFFFFF, SLVERR);
    axi_write(entry_address(1, 0, 61, 1), 32'h0, response);
    if (response !== SLVERR) fail("statistics write accepted while the window is open");

    // stop with entries in flight and load at once: SLVERR until stopped, then the word stays
    loaded = make_entry(longint'(7777) <<< 16, 100, 16'h5A5A);
    write_adc_control(0, 1, 1);
    refused = 0;
    do begin
      axi_write(entry_address(0, 0, 61, 0), loaded[31:0], response);
      if (response === OKAY) axi_write(entry_address(0, 0, 61, 1), loaded[63:32], response);
      if (response !== OKAY) refused++;
    end while (response !== OKAY && refused < 400);
    read_expect(ADC_STATUS, 1, 32'h1, OKAY);
    note($sformatf("table write refused %0d times after RUN = 0", refused));
    wait_adc_edges(LAG + 4);
    table_model[0][61] = loaded;
    entry_read(0, 0, 61, value, response);
    if (value !== loaded) fail($sformatf("entry loaded after the stop was overwritten: %016h, expected %016h", value, loaded));

    // start again from the loaded word, with a step written while stopped
    set_step(3);
    start_adc(1, 1);
    wait_adc_edges(400);
    stop_adc();
    check_entries(0, 55, 68);
    stats_off_and_idle();
    check_entries(1, 55, 68);

    // without ADAPT the tables stay as they are
    start_adc(0, 0);
    wait_adc_edges(200);
    stop_adc();
    check_entries(0, 55, 68);
    finish_stream_check("in the tables run");
  endtask

  // stats: windows, idle status, saturation

  task automatic run_stats();
    logic [63:0] baseline[4][ENTRIES];
    logic [63:0] read_back[4][ENTRIES];
    logic [63:0] expected;
    logic [1:0] response;
    longint occupancy;
    longint window_valid;
    int first_ok;
    int codes[$];
    int first_sample;
    int last_sample;
    int found_first;
    int found_last;
    int mismatches;
    int mismatch_base;
    logic [31:0] status;

    for (int k = 0; k < 64; k++) codes.push_back(10 + $urandom % 24);
    use_codes(codes, 1);
    load_safe_tables(10, 40);
    clear_statistics(0, ENTRIES - 1);
    set_dsp_run(1);
    begin_stream(0, 0);

    // window opened while stopped: every valid sample counts
    write_adc_control(0, 0, 1);
    read_expect(ADC_STATUS, 1, 32'h3, OKAY);
    read_expect(entry_address(1, 0, 12, 0), 0, 32'hFFFFFFFF, SLVERR);
    window_valid = valid_count;
    start_adc(0, 1);
    wait_adc_edges(500);
    stop_adc();
    window_valid = valid_count - window_valid;
    write_adc_control(0, 0, 0);
    // statistics reads: SLVERR until STATS_IDLE, then OKAY for good
    first_ok = -1;
    for (int k = 0; k < 100 && first_ok < 0; k++) begin
      entry_read(1, 0, 12, expected, response);
      if (response === OKAY) first_ok = k;
    end
    read_expect(ADC_STATUS, 2, 32'h2, OKAY);
    check_entries(1, 0, ENTRIES - 1);
    for (int lane = 0; lane < 4; lane++) begin
      occupancy = 0;
      for (int entry = 0; entry < ENTRIES; entry++) occupancy += longint'(occupancy_of(stats_model_entries[lane][entry]));
      if (occupancy != window_valid) fail($sformatf("lane %0d: occupancy sum %0d, valid samples %0d", lane, occupancy, window_valid));
    end

    // window opened and closed while running: one contiguous stretch of samples counts
    for (int lane = 0; lane < 4; lane++) for (int entry = 0; entry < ENTRIES; entry++) baseline[lane][entry] = stats_model_entries[lane][entry];
    sample_log.delete();
    keep_sample_log = 1;
    start_adc(0, 0);
    wait_adc_edges(200);
    axi_write(ADC_CONTROL, 32'h5, response);
    wait_adc_edges(300);
    axi_write(ADC_CONTROL, 32'h1, response);
    wait_adc_edges(200);
    stop_adc();
    keep_sample_log = 0;
    wait_status(ADC_STATUS, 1, 1, 200);
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_read(1, lane, entry, read_back[lane][entry], response);
      end
    end
    // Slide the window start and grow its end, counting entries that still differ from the readback
    mismatch_base = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < ENTRIES; entry++) if (read_back[lane][entry] !== baseline[lane][entry]) mismatch_base++;
    end
    found_first = -1;
    found_last = -1;
    for (first_sample = 0; first_sample < sample_log.size() && found_first < 0; first_sample++) begin
      logic [63:0] sums[4][int];
      for (int lane = 0; lane < 4; lane++) sums[lane].delete();
      mismatches = mismatch_base;
      for (last_sample = first_sample; last_sample < sample_log.size() && last_sample - first_sample <= 450; last_sample++) begin
        for (int lane = 0; lane < 4; lane++) begin
          int code;
          logic [63:0] entry_before;
          logic [63:0] entry_after;
          code = sample_log[last_sample].codes[lane];
          entry_before = sums[lane].exists(code) ? sums[lane][code] : baseline[lane][code];
          entry_after = statistics_add(entry_before, (lane % 2 == 0) ? sample_log[last_sample].error[lane / 2]
                                                                     : -sample_log[last_sample].error[lane / 2]);
          mismatches += int'(entry_after !== read_back[lane][code]) - int'(entry_before !== read_back[lane][code]);
          sums[lane][code] = entry_after;
        end
        if (mismatches == 0 && last_sample - first_sample >= 200) begin
          found_first = first_sample;
          found_last = last_sample;
          break;
        end
      end
    end
    if (found_first < 0) fail("statistics after a window opened and closed while running match no contiguous stretch of samples");
    else note($sformatf("statistics window covered samples %0d to %0d of %0d", found_first, found_last, sample_log.size()));
    for (int lane = 0; lane < 4; lane++) for (int entry = 0; entry < ENTRIES; entry++) stats_model_entries[lane][entry] = read_back[lane][entry];

    // saturation: a constant code collides on every cycle and drives both sums to their limits
    use_codes('{30}, 0);
    load_entry(0, 0, 30, make_entry(longint'(20000) <<< 16, 0, 0));
    load_entry(0, 1, 30, make_entry(longint'(2000) <<< 16, 0, 0));
    load_entry(0, 2, 30, make_entry(longint'(3000) <<< 16, 0, 0));
    load_entry(0, 3, 30, make_entry(longint'(21000) <<< 16, 0, 0));
    load_entry(1, 0, 30, {32'hFFFFFFF0, 32'h7FFF0000});
    load_entry(1, 1, 30, {32'hFFFFFF00, 32'h80010000});
    load_entry(1, 2, 30, {32'h00000005, 32'h80008000});
    load_entry(1, 3, 30, {32'h7FFFFFFF, 32'h7FFFF000});
    write_adc_control(0, 0, 1);
    start_adc(0, 1);
    wait_adc_edges(300);
    stop_adc();
    stats_off_and_idle();
    check_entries(1, 29, 31);
    finish_stream_check("in the statistics run");
  endtask

  // backpressure: TREADY patterns, drops and their count

  task automatic run_backpressure();
    logic [1:0] response;
    logic [31:0] status;
    longint matched_before;
    longint skipped_before;
    int words_at_stop;
    int words_at_start;
    use_ring();
    load_curve_tables(40, 100, 0, 0);
    set_step(8);
    set_dsp_run(1);
    begin_stream(0, 0);
    start_adc(1, 0);

    // random TREADY at half rate: nothing may be lost
    ready_mode = READY_RANDOM;
    wait_beats(150, 3000);
    read_expect(DSP_STATUS, 0, 32'hFFFF0002, OKAY);
    if (skipped_beats != 0) fail("stream samples lost with TREADY high half of the time");

    // long stall: the four oldest stay, the newer ones are dropped and counted
    drops_allowed = 1;
    ready_mode = READY_LOW;
    wait_adc_edges(40);
    matched_before = matched_beats;
    skipped_before = skipped_beats;
    first_skip_after = -1;
    wait_adc_edges(600);
    ready_mode = READY_HIGH;
    wait_beats(20, 400);
    if (matched_beats - matched_before < 20) fail("stream did not resume after the stall");
    axi_read(DSP_STATUS, status, response);
    if (status[1] !== 1'b1) fail("STREAM_OVERFLOW not set after dropped samples");
    if (status[31:16] != skipped_beats) fail($sformatf("DROP_COUNT %0d, samples missing from the stream %0d", status[31:16], skipped_beats));
    if (skipped_beats - skipped_before < 50) fail($sformatf("only %0d samples dropped during a 500 ns stall", skipped_beats - skipped_before));
    if (first_skip_after - matched_before != 4) fail($sformatf("%0d beats delivered from the buffer before the first drop, expected 4",
                                                               first_skip_after - matched_before));
    write_expect(DSP_STATUS, 32'h2, OKAY);
    read_expect(DSP_STATUS, 0, 32'hFFFF0002, OKAY);
    skipped_beats = 0;

    // bursts of TREADY low: drops and count agree
    ready_mode = READY_BURSTS;
    wait_beats(200, 4000);
    ready_mode = READY_HIGH;
    wait_adc_edges(100);
    axi_read(DSP_STATUS, status, response);
    if (status[31:16] != skipped_beats) fail($sformatf("DROP_COUNT %0d after bursts, missing %0d", status[31:16], skipped_beats));
    if (status[1] !== (skipped_beats != 0)) fail("STREAM_OVERFLOW does not match the drops");
    write_expect(DSP_STATUS, 32'h2, OKAY);
    skipped_beats = 0;
    drops_allowed = 0;

    // dsp_clk held: the FIFO fills, words are lost on the adc side and FIFO_OVERFLOW sets
    read_expect(ADC_STATUS, 0, 32'h4, OKAY);
    @(posedge adc_clk);
    words_at_stop = cic_words.size();
    pll_hold = 1;
    #30.0;
    pll_hold = 0;
    request_stream_break(0, words_at_stop - 10, words_at_stop + 30, words_at_stop, words_at_stop + 60);
    wait_beats(60, 1500);
    read_expect(ADC_STATUS, 4, 32'h4, OKAY);
    write_expect(ADC_STATUS, 32'hFFFFFFFB, OKAY);
    read_expect(ADC_STATUS, 4, 32'h4, OKAY);
    write_expect(ADC_STATUS, 32'h4, OKAY);
    read_expect(ADC_STATUS, 0, 32'h4, OKAY);
    if (skipped_beats != 0) fail("stream samples dropped at the port with TREADY high");

    // dsp stop with a beat waiting: it is still delivered, and nothing after it
    ready_mode = READY_LOW;
    do @(negedge dsp_clk); while (!m_axis_tvalid);
    words_at_stop = cic_words.size();
    set_dsp_run(0);
    wait_status(DSP_STATUS, 0, 1, 100);
    wait_adc_edges(60);
    matched_before = matched_beats;
    ready_mode = READY_HIGH;
    wait_adc_edges(60);
    if (matched_beats == matched_before) fail("the beat waiting at the dsp stop was not delivered");
    if (observed_beats.size() != 0) fail("beats after the dsp stop that no sample explains");
    matched_before = observed_beat_count;
    wait_adc_edges(200);
    if (observed_beat_count != matched_before) fail("stream beats while the dsp domain is stopped");
    read_expect(DSP_STATUS, 1, 32'hFFFF0003, OKAY);
    words_at_start = cic_words.size();
    request_stream_break(0, words_at_stop - 16, words_at_stop + 40, words_at_start - 8, words_at_start + 40);
    set_dsp_run(1);
    wait_beats(60, 1500);
    short_dsp_runs();
    stop_adc();
    finish_stream_check("after the dsp restart");
    read_expect(ADC_STATUS, 1, 32'h5, OKAY);
    read_expect(DSP_STATUS, 0, 32'hFFFF0003, OKAY);
  endtask

  // Shortest dsp runs: DSP_RUN = 1 and DSP_RUN = 0 written back to back, and with one and two axi_clk
  // cycles between them. Emptied half-bands before each run make its beats depend only on the words it took.

  function automatic bit short_run_explained(input int first_low, input int first_high, output int first, output int count);
    stream_state_t state;
    logic [31:0] beat;
    int produced;
    for (first = first_low < 0 ? 0 : first_low; first <= first_high; first++) begin
      stream_fresh(state, hb1_taps_found);
      produced = 0;
      for (count = 1; first + count <= cic_words.size() && produced < recorded_beats.size(); count++) begin
        if (stream_feed(state, cic_words[first + count - 1], beat)) begin
          if (beat != recorded_beats[produced]) break;
          produced++;
        end
      end
      if (produced == recorded_beats.size()) begin
        count--;
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic short_dsp_runs();
    int words_at_start;
    int beats_at_stop;
    int first;
    int count;
    set_dsp_run(0);
    wait_status(DSP_STATUS, 0, 1, 100);
    wait_adc_edges(60);
    stream_try_lock(1);
    if (observed_beats.size() != 0) fail("beats left unmatched before the short dsp runs");
    stream_checking = 0;
    for (int gap = 0; gap < 3; gap++) begin
      pulse_resets(0, 1, 0, 0.0);
      wait_adc_edges(60);
      dsp_reset_models();
      recorded_beats.delete();
      recording_beats = 1;
      words_at_start = cic_words.size();
      write_expect(DSP_CONTROL, 1, OKAY);
      repeat (gap) @(posedge axi_clk);
      write_expect(DSP_CONTROL, 0, OKAY);
      wait_status(DSP_STATUS, 0, 1, 50);
      beats_at_stop = recorded_beats.size();
      wait_adc_edges(120);
      recording_beats = 0;
      if (recorded_beats.size() != beats_at_stop)
        fail($sformatf("short dsp run (%0d axi cycles between the writes): %0d beats after DSP_STOPPED read 1",
                       gap, recorded_beats.size() - beats_at_stop));
      if (beats_at_stop == 0) fail($sformatf("short dsp run (%0d axi cycles between the writes) delivered no beat", gap));
      else if (!short_run_explained(words_at_start - 24, cic_words.size() - 1, first, count))
        fail($sformatf("short dsp run (%0d axi cycles between the writes): %0d beats from %08h match no run of accepted words",
                       gap, beats_at_stop, recorded_beats[0]));
      else note($sformatf("short dsp run (%0d axi cycles between the writes): %0d beats from words %0d to %0d",
                          gap, beats_at_stop, first, first + count - 1));
    end

    // a fresh start for the checks that follow
    pulse_resets(0, 1, 0, 0.0);
    wait_adc_edges(60);
    dsp_reset_models();
    stream_checking = 1;
    set_dsp_run(1);
    request_stream_break(1, 0, 0, cic_words.size() - 8, cic_words.size() + 160);
    wait_beats(60, 1500);
  endtask

  // lms: loop distances, collisions, convergence, step limits

  task automatic run_lms();
    int codes[$];
    longint before_sum;
    longint after_sum;
    longint count;
    longint difference;
    logic [63:0] value;
    logic [63:0] loaded[4][ENTRIES];
    logic [1:0] response;
    longint run_valid;
    longint occupancy;
    bit visited[4][ENTRIES];

    // recurrence at every distance 1 to 8, a constant stretch and a random stretch
    for (int distance = 1; distance <= 8; distance++) begin
      repeat (6) begin
        codes.push_back(30 + distance);
        for (int k = 1; k < distance; k++) codes.push_back(50 + k);
      end
    end
    repeat (40) codes.push_back(44);
    repeat (60) codes.push_back(20 + $urandom % 4);
    use_codes(codes, 1);
    load_safe_tables(16, 70);
    clear_statistics(16, 70);
    set_dsp_run(1);
    begin_stream(0, 0);
    set_step(4);
    run_valid = valid_count;
    start_adc(1, 1);
    wait_adc_edges(2 * codes.size());
    stop_adc();
    run_valid = valid_count - run_valid;
    check_entries(0, 16, 70);
    stats_off_and_idle();
    check_entries(1, 16, 70);
    for (int lane = 0; lane < 4; lane++) begin
      occupancy = 0;
      for (int entry = 16; entry <= 70; entry++) occupancy += longint'(occupancy_of(stats_model_entries[lane][entry]));
      if (occupancy != run_valid) fail($sformatf("lane %0d: occupancy sum %0d, valid samples %0d", lane, occupancy, run_valid));
    end

    // limits of STEP: 31 (floor of small errors), 0 (clamped deltas)
    set_step(31);
    start_adc(1, 0);
    wait_adc_edges(150);
    stop_adc();
    codes.delete();
    for (int k = 0; k < 20; k++) codes.push_back(80 + k);
    use_codes(codes, 0);
    for (int entry = 80; entry < 100; entry++) begin
      load_entry(0, 0, entry, make_entry(64'sd2147483647, 0, 0));
      load_entry(0, 1, entry, make_entry(-(64'sd1073741824), 0, 0));
      load_entry(0, 2, entry, make_entry(64'sd2147483647, 0, 0));
      load_entry(0, 3, entry, make_entry(-(64'sd1073741824), 0, 0));
    end
    set_step(0);
    start_adc(1, 0);
    wait_adc_edges(100);
    stop_adc();
    check_entries(0, 80, 99);

    // full-scale square wave: averages, half-bands and stream limit at both ends
    codes.delete();
    repeat (40) codes.push_back(102);
    repeat (40) codes.push_back(103);
    use_codes(codes, 0);
    for (int lane = 0; lane < 4; lane++) begin
      load_entry(0, lane, 102, make_entry(64'sd2147483647, -32768, 0));
      load_entry(0, lane, 103, make_entry(-(64'sd2147483648), 32767, 0));
    end
    start_adc(0, 0);
    wait_adc_edges(1200);
    stop_adc();

    // convergence toward the tuning curves, slopes as loaded
    use_ring();
    load_curve_tables(40, 100, 1200, 0);
    for (int lane = 0; lane < 4; lane++) for (int entry = 40; entry <= 100; entry++) loaded[lane][entry] = table_model[lane][entry];
    set_step(6);
    start_adc(1, 0);
    wait_adc_edges(6000);
    stop_adc();
    check_entries(0, 40, 100);
    foreach (recent_updates[k]) visited[recent_updates[k].lane][recent_updates[k].code] = 1;
    before_sum = 0;
    after_sum = 0;
    count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 40; entry <= 100; entry++) begin
        if (table_model[lane][entry] == loaded[lane][entry]) continue;
        if (table_model[lane][entry][31:0] !== loaded[lane][entry][31:0]) fail("slope or reserved bits changed by calibration");
        difference = (entry_offset(loaded[lane][entry]) >>> 16) - ideal_offset[lane][entry];
        before_sum += difference * difference;
        difference = (entry_offset(table_model[lane][entry]) >>> 16) - ideal_offset[lane][entry];
        after_sum += difference * difference;
        count++;
      end
    end
    if (count < 40) fail($sformatf("only %0d entries adapted", count));
    else begin
      note($sformatf("rms distance of %0d adapted offsets to the tuning curves: %.0f LSB before, %.0f LSB after",
                     count, $sqrt(real'(before_sum) / count), $sqrt(real'(after_sum) / count)));
      if (real'(after_sum) > 0.36 * real'(before_sum)) fail("offsets did not converge toward the tuning curves");
    end
    finish_stream_check("in the calibration run");
  endtask

  // dither: every latency setting with a converter of that latency

  task automatic run_dither();
    use_ring();
    load_curve_tables(40, 100, 300, 0);
    set_step(7);
    set_dsp_run(1);
    begin_stream(0, 0);
    for (int delay = 0; delay < 4; delay++) begin
      set_dither_delay(delay);
      read_expect(DITHER_DELAY, delay, 32'hFFFFFFFF, OKAY);
      start_adc(1, 0);
      wait_adc_edges(1000);
      stop_adc();
      if (first_valid_edge < 0) fail("no valid sample");
      note($sformatf("L = %0d: first valid sample at edge %0d, run start %0d", 2 + delay, first_valid_edge, window_start));
    end
    check_entries(0, 40, 100);
    finish_stream_check("in the dither run");
  endtask

  // resets: each alone in traffic, minimum lengths at every phase of both crossings

  int resets_done = 0;

  task automatic restart_after_reset(input bit adc, input bit dsp, input int cut_low, input bit stats_used);
    int words_before;
    logic [31:0] data;
    logic [1:0] response;
    // after a dsp reset every beat belongs to the new start; beats that leave
    // before the synchronized reset acts still belong to the old one
    if (dsp) begin
      repeat (RESET_SETTLE_EDGES) @(posedge dsp_clk);
      request_stream_break(1, 0, 0, cic_words.size() - 8, cic_words.size() + 160);
    end
    wait_adc_edges(LAG + 24);
    words_before = cic_words.size();
    if (adc) begin
      adc_reset_models();
      resolve_reset_entries(stats_used);
      read_expect(ADC_CONTROL, 0, 32'hFFFFFFFF, OKAY);
      read_expect(ADC_STATUS, 3, 32'h3, OKAY);
      read_expect(DITHER_DELAY, 0, 32'hFFFFFFFF, OKAY);
      write_expect(ADC_STATUS, 32'h4, OKAY);
    end
    if (dsp) begin
      dsp_reset_models();
      read_expect(DSP_STATUS, 1, 32'hFFFF0007, OKAY);
      set_dsp_run(1);
    end else if (adc) begin
      request_stream_break(0, cut_low, words_before, words_before, words_before);
    end
    if (adc) begin
      set_step(8);
      start_adc(1, stats_used);
    end
    wait_adc_edges(700);
    if (!stream_locked) fail("stream did not resume after the reset");
    resets_done++;
  endtask

  // The first access may still meet the bridge in reset (SLVERR, read 0); once
  // answered with OKAY the register must hold its value
  task automatic first_access_after_reset(input logic [13:0] address, input logic [31:0] expected);
    logic [1:0] response;
    logic [31:0] data;
    int refused;
    refused = 0;
    do begin
      axi_read(address, data, response);
      if (response === SLVERR) refused++;
      else if (response !== OKAY) fail($sformatf("read of %04h after a reset: response %0d", address, response));
    end while (response === SLVERR && refused < 50);
    if (response !== OKAY) fail($sformatf("read of %04h refused %0d times after a reset", address, refused));
    else if (data !== expected) fail($sformatf("read of %04h after a reset: %08h, expected %08h", address, data, expected));
    if (refused > 0) note($sformatf("read of %04h refused %0d times right after the reset", address, refused));
  endtask

  // Release edges
  //
  // Every pin is released at eight phases. A read is placed so that the register port judges it on the
  // first edge at which the rule lets it pass, or one axi_clk edge before, while the edges of the release
  // are counted. The axi read is instead held up through the whole release.

  localparam int RELEASE_PHASES = 8;
  localparam real RELEASE_STEP_NS = 0.25;
  localparam real ADC_RELEASE_LOW_NS = 40.0;
  localparam real EDGE_MARGIN_NS = 0.02;

  task automatic clock_edge_after(input int domain, input int count, output realtime at);
    repeat (count) begin
      case (domain)
        0: @(posedge adc_clk);
        1: @(posedge dsp_clk);
        default: @(posedge axi_clk);
      endcase
    end
    at = $realtime;
  endtask

  // ARVALID rises just after the axi_clk edge at present_at; judged_at is the edge after the handshake
  task automatic judged_read(input logic [13:0] address, input realtime present_at, output realtime judged_at,
                             output logic [1:0] response);
    int waited;
    judged_at = 0.0;
    response = ABORTED;
    if (present_at < $realtime) begin
      fail($sformatf("directed read of %04h planned for %0.3f ns, which has passed", address, present_at));
      return;
    end
    #(present_at + INPUT_DELAY_NS - $realtime);
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_rready = 1;
    waited = 0;
    do begin
      @(negedge axi_clk);
      waited++;
    end while (!s_axil_arready && waited < 100);
    if (!s_axil_arready) begin
      fail($sformatf("directed read of %04h not accepted", address));
      s_axil_arvalid = 0;
      s_axil_rready = 0;
      return;
    end
    @(posedge axi_clk);
    read_outstanding = 1;
    #(INPUT_DELAY_NS);
    s_axil_arvalid = 0;
    @(posedge axi_clk);
    judged_at = $realtime;
    waited = 0;
    while (!s_axil_rvalid && waited < ACCESS_TIMEOUT_CYCLES) begin
      @(negedge axi_clk);
      waited++;
    end
    if (!s_axil_rvalid) fail($sformatf("no response to the directed read of %04h", address));
    else begin
      response = s_axil_rresp;
      if (response !== OKAY && s_axil_rdata !== 0) fail($sformatf("read of %04h with SLVERR returned %08h", address, s_axil_rdata));
    end
    @(posedge axi_clk);
    read_outstanding = 0;
    #(INPUT_DELAY_NS);
    s_axil_rready = 0;
  endtask

  // axi: a read held up through the release gets ARREADY in the cycle after edge 5
  task automatic release_axi(input real phase_ns);
    int ready_edge;
    int waited;
    logic [1:0] response;
    @(posedge axi_clk);
    #(INPUT_DELAY_NS);
    axi_rst_n = 0;

    // raised once the port is in reset, so that no handshake slips in before the reset acts
    repeat (3) @(posedge axi_clk);
    #(INPUT_DELAY_NS);
    s_axil_araddr = DSP_STATUS;
    s_axil_arvalid = 1;
    s_axil_rready = 1;
    repeat (2) @(posedge axi_clk);
    #(phase_ns);
    axi_rst_n = 1;
    ready_edge = 0;
    for (int edge_number = 1; edge_number <= 8 && ready_edge == 0; edge_number++) begin
      @(posedge axi_clk);
      @(negedge axi_clk);
      if (s_axil_arready) ready_edge = edge_number;
    end
    if (ready_edge != 5) fail($sformatf("axi release at phase %.2f ns: ARREADY first high after axi_clk edge %0d, specified 5",
                                        phase_ns, ready_edge));
    @(posedge axi_clk);
    read_outstanding = 1;
    #(INPUT_DELAY_NS);
    s_axil_arvalid = 0;
    waited = 0;
    do begin
      @(negedge axi_clk);
      waited++;
    end while (!s_axil_rvalid && waited < 100);
    response = s_axil_rresp;
    if (!s_axil_rvalid || response !== OKAY) fail($sformatf("DSP_STATUS read taken at the axi release: response %0d", response));
    @(posedge axi_clk);
    read_outstanding = 0;
    #(INPUT_DELAY_NS);
    s_axil_rready = 0;
    #40.0;
  endtask

  // dsp: DSP_STATUS passes when judged on dsp_clk edge 5 or later
  task automatic release_dsp(input real phase_ns, input bit early);
    realtime base;
    realtime release_time;
    realtime fifth_edge;
    realtime open_edge;
    realtime judged;
    logic [1:0] response;
    logic [1:0] expected;
    @(posedge axi_clk);
    base = $realtime;
    #(INPUT_DELAY_NS);
    dsp_rst_n = 0;

    // dsp_clk edges fall on base + whole ns, axi_clk edges on every second one
    release_time = base + 4.0 + phase_ns;
    fifth_edge = base + $ceil(4.0 + phase_ns) + 4.0;
    open_edge = base + 2.0 * $ceil((fifth_edge - base) / 2.0);
    fork
      begin
        #(release_time - $realtime);
        dsp_rst_n = 1;
        clock_edge_after(1, 5, fifth_edge);
      end
      judged_read(DSP_STATUS, open_edge - (early ? 8.0 : 6.0), judged, response);
    join
    expected = judged >= fifth_edge - 0.001 ? OKAY : SLVERR;
    if (response !== expected)
      fail($sformatf("dsp release at phase %.2f ns: DSP_STATUS judged %.3f ns after dsp_clk edge 5 answered %0d, expected %0d",
                     phase_ns, judged - fifth_edge, response, expected));
    dsp_reset_models();
    #30.0;
  endtask

  // adc: the bridge opens on the third axi_clk edge after adc_clk edge 5, so an adc access judged on the fourth
  // passes. The release is placed so that adc_clk edge 5 falls offset_ns before an axi_clk edge.
  task automatic release_adc(input real offset_ns, input real lead_ns, input bit early);
    realtime base;
    realtime release_time;
    realtime candidate;
    realtime fifth_edge;
    realtime sync_edge;
    realtime judged;
    real best;
    logic [1:0] response;
    logic [1:0] expected;
    @(posedge axi_clk);
    base = $realtime;
    #(INPUT_DELAY_NS);
    adc_rst_n = 0;
    #(ADC_RELEASE_LOW_NS - 2.0);

    // adc_clk keeps its own phase to axi_clk, so pick the edge 5 that comes closest to the wanted offset
    best = 10.0;
    candidate = adc_rise_time + 6.0 * adc_period_ns;
    repeat (24) begin
      sync_edge = base + 2.0 * $floor((candidate - base) / 2.0) + 2.0;
      if ((sync_edge - candidate - offset_ns) ** 2 < best) begin
        best = (sync_edge - candidate - offset_ns) ** 2;
        fifth_edge = candidate;
      end
      candidate += adc_period_ns;
    end
    release_time = fifth_edge - 4.0 * adc_period_ns - lead_ns;
    sync_edge = base + 2.0 * $floor((fifth_edge - base) / 2.0) + 2.0;
    if (sync_edge - fifth_edge < EDGE_MARGIN_NS || sync_edge - fifth_edge > 2.0 - EDGE_MARGIN_NS)
      fail($sformatf("adc release: no adc_clk edge clear of the axi_clk edges near an offset of %.2f ns", offset_ns));
    fork
      begin
        #(release_time - $realtime);
        adc_rst_n = 1;
        clock_edge_after(0, 5, fifth_edge);
        clock_edge_after(2, 1, sync_edge);
      end
      judged_read(ADC_STATUS, sync_edge - (early ? 2.0 : 0.0), judged, response);
    join
    expected = judged >= sync_edge + 6.0 - 0.001 ? OKAY : SLVERR;
    if (response !== expected)
      fail($sformatf("adc release %.2f ns before an adc_clk edge: ADC_STATUS judged %.3f ns after the first axi_clk edge past adc_clk edge 5 (%.3f ns after it) answered %0d, expected %0d",
                     lead_ns, judged - sync_edge, sync_edge - fifth_edge, response, expected));
    adc_reset_models();
    recent_updates.delete();
    #20.0;
  endtask

  task automatic check_release_edges();
    for (int phase = 0; phase < RELEASE_PHASES; phase++) begin
      release_axi(0.1 + RELEASE_STEP_NS * phase);
      for (int early = 0; early < 2; early++) begin
        release_dsp(0.1 + RELEASE_STEP_NS * phase, early);
        release_adc(0.15 + 0.24 * phase, 0.05 + 0.1 * phase, early);
      end
    end
    first_access_after_reset(ADC_CONTROL, 0);
    note($sformatf("release edges checked at %0d phases", RELEASE_PHASES));
  endtask

  task automatic run_resets();
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] control_before;
    int cut_low;
    int kind;
    int step_written;
    bit access_done;
    logic [63:0] entry_value;
    logic [63:0] entry_after;

    use_ring();
    load_curve_tables(40, 100, 0, 1);
    set_step(8);
    set_dsp_run(1);
    begin_stream(0, 0);
    start_adc(1, 1);
    wait_adc_edges(1200);

    // adc alone, with a write in the first axi cycle after it
    cut_low = checkpoint_pointer;
    adc_rst_n = 0;
    #(ADC_RESET_MIN_NS);
    adc_rst_n = 1;
    axi_write(STEP_REGISTER, 7, response);
    wait_adc_edges(40);
    if (response === OKAY) read_expect(STEP_REGISTER, 7, 32'hFFFFFFFF, OKAY);
    else if (response === SLVERR) read_expect(STEP_REGISTER, 12, 32'hFFFFFFFF, OKAY);
    else fail($sformatf("write right after the adc reset: response %0d", response));
    restart_after_reset(1, 0, cut_low, 1);

    // dsp alone, with a write of DSP_CONTROL in the first cycle after it
    dsp_rst_n = 0;
    #(DSP_RESET_MIN_NS);
    dsp_rst_n = 1;
    fork
      begin
        repeat (RESET_SETTLE_EDGES) @(posedge dsp_clk);
        request_stream_break(1, 0, 0, cic_words.size() - 8, cic_words.size() + 60);
      end
      axi_write(DSP_CONTROL, 1, response);
    join
    if (response !== OKAY) fail($sformatf("DSP_CONTROL write right after the dsp reset: response %0d", response));
    wait_adc_edges(40);
    read_expect(DSP_CONTROL, 1, 32'hFFFFFFFF, OKAY);
    wait_adc_edges(700);
    if (!stream_locked) fail("stream did not resume after the dsp reset");
    write_expect(ADC_STATUS, 32'h4, OKAY);

    // axi alone in the middle of a bridge access: the access is dropped, nothing else moves
    axi_read(ADC_CONTROL, control_before, response);
    fork
      axi_read(ADC_STATUS, data, response);
      begin
        repeat (3) @(posedge axi_clk);
        axi_rst_n = 0;
        #(AXI_RESET_MIN_NS);
        axi_rst_n = 1;
      end
    join
    first_access_after_reset(ADC_CONTROL, control_before);
    wait_adc_edges(300);

    // adc reset in each cycle of a bridge access; the port always answers
    stop_adc();
    for (int offset = 0; offset < 14; offset++) begin
      kind = offset % 3;
      step_written = 1 + offset;
      fork
        axi_write(STEP_REGISTER, step_written, response);
        begin
          repeat (offset) @(posedge axi_clk);
          #(($urandom % 1000) / 1000.0);
          if (kind != 1) adc_rst_n = 0;
          if (kind != 0) axi_rst_n = 0;
          #(kind == 0 ? ADC_RESET_MIN_NS : (ADC_RESET_MIN_NS > AXI_RESET_MIN_NS ? ADC_RESET_MIN_NS : AXI_RESET_MIN_NS));
          adc_rst_n = 1;
          axi_rst_n = 1;
        end
      join
      if (kind == 0 && response === ABORTED) fail("an access met by an adc reset was dropped instead of answered");
      wait_adc_edges(60);
      axi_read(STEP_REGISTER, data, response);
      if (response !== OKAY) fail($sformatf("STEP read after a reset in a bridge access: response %0d", response));
      else if (kind != 1 && data != 12 && data != step_written) fail($sformatf("STEP %0d after an adc reset during its write", data));
      else if (kind == 1 && data != step_model && data != step_written) fail($sformatf("STEP %0d after an axi reset during its write", data));
      if (kind != 1) begin
        adc_reset_models();
        recent_updates.delete();
      end
      step_model = data;
    end

    // a refused statistics write met by an adc reset in each cycle: always SLVERR, entry unchanged
    entry_read(1, 0, 50, entry_value, response);
    for (int offset = 0; offset < 14; offset++) begin
      write_expect(ADC_CONTROL, 32'h4, OKAY);
      fork
        axi_write(entry_address(1, 0, 50, 1), 32'h5A5A0000 + offset, response);
        begin
          repeat (offset) @(posedge axi_clk);
          #(($urandom % 1000) / 1000.0);
          adc_rst_n = 0;
          #(ADC_RESET_MIN_NS);
          adc_rst_n = 1;
        end
      join
      if (response !== SLVERR) fail($sformatf("statistics write with the window open, met by an adc reset: response %0d", response));
      wait_adc_edges(80);
    end
    adc_reset_models();
    entry_read(1, 0, 50, entry_after, response);
    if (response !== OKAY || entry_after !== entry_value)
      fail($sformatf("refused statistics write changed the entry: %016h, expected %016h", entry_after, entry_value));

    // minimum-length resets alone and together at every cycle of a FIFO transfer
    set_step(8);
    start_adc(1, 0);
    wait_adc_edges(600);
    for (int offset = 0; offset < 12; offset++) begin
      kind = offset % 3;
      wait_adc_edges(200 + $urandom % 50);
      // a word leaves the CIC on every second valid sample: sweep the reset across one transfer
      while (valid_count % 2 != 0) @(posedge adc_clk);
      wait_adc_edges(offset / 2);
      #((offset % 2) * 0.4 + ($urandom % 100) / 1000.0);
      cut_low = checkpoint_pointer;
      pulse_resets(kind != 1, kind != 0, kind == 2, 0.0);
      restart_after_reset(kind != 1, kind != 0, cut_low, 0);
    end
    stop_adc();
    check_entries(0, 40, 100);
    note($sformatf("%0d resets with recovery", resets_done));

    // exact release edges of each domain, both fast domains stopped
    set_dsp_run(0);
    wait_status(DSP_STATUS, 0, 1, 100);
    check_release_edges();
  endtask

  // reset_tables: adc resets at random phases never corrupt an entry

  task automatic run_reset_tables();
    int codes[$];
    for (int k = 0; k < 37; k++) codes.push_back(16 + $urandom % 16);
    use_codes(codes, 2);
    load_safe_tables(0, ENTRIES - 1);
    clear_statistics(0, 40);
    set_dsp_run(1);
    begin_stream(0, 0);
    for (int iteration = 0; iteration < 10; iteration++) begin
      set_step(4);
      start_adc(1, 1);
      wait_adc_edges(80 + $urandom % 200);
      #(($urandom % 833) / 1000.0);
      adc_rst_n = 0;
      #(ADC_RESET_MIN_NS + ($urandom % 3000) / 1000.0);
      adc_rst_n = 1;
      wait_adc_edges(LAG + 24);
      adc_reset_models();
      resolve_reset_entries(1);
      request_stream_break(0, checkpoint_pointer, cic_words.size(), cic_words.size(), cic_words.size());
      if (iteration % 5 == 4) begin
        check_entries(0, 0, ENTRIES - 1);
        check_entries(1, 0, 40);
      end
    end
  endtask

  // capture: shift, then exactly two functional pulses per fast domain

  int capture_index = 0;

  function automatic real distance_ns(input real a, input real b);
    return a > b ? a - b : b - a;
  endfunction

  task automatic capture_once(input logic [15:0] pattern_kind, output bit functional_shift);
    logic [7:0] previous_value;
    logic [7:0] values[$];
    realtime adc_change_times[$];
    realtime dsp_change_times[$];
    int index;
    int shifts;
    logic [7:0] last_dither;
    logic [32:0] last_stream;
    realtime start;
    string mode_text;

    // shift: everything on scan_clk
    scan_mode = 1;
    scan_en = 1;
    scan_clock_on = 1;
    functional_shift = 1;
    index = capture_index;
    shifts = 0;
    while (shifts < 24 || (functional_shift && (dither_sequence[index + 1] == dither_sequence[index]
                                                 || dither_sequence[index + 2] == dither_sequence[index + 1]))) begin
      @(negedge scan_clk);
      scan_in = pattern_kind == 0 ? 16'h0000 : pattern_kind == 1 ? 16'hFFFF : 16'($urandom);
      @(posedge scan_clk);
      #1.0;
      // the switch to scan_clk may add an edge, so the first step may skip a value
      if (shifts == 0) begin
        for (int j = index + 1; j <= index + 4; j++) begin
          if ({cnv_dither_b, cnv_dither_a} == dither_sequence[j]) begin
            index = j;
            break;
          end
        end
      end
      if ({cnv_dither_b, cnv_dither_a} == dither_sequence[index + 1]) index++;
      else if ({cnv_dither_b, cnv_dither_a} != dither_sequence[index]) functional_shift = 0;
      shifts++;
      if (shifts > 200) break;
    end

    // capture: scan_en falls while scan_clk is low
    @(negedge scan_clk);
    scan_clock_on = 0;
    #1.0;
    scan_en = 0;
    ready_mode = READY_HIGH;
    last_dither = {cnv_dither_b, cnv_dither_a};
    last_stream = {m_axis_tvalid, m_axis_tdata};
    start = $realtime;
    while ($realtime - start < 60.0) begin
      #0.005;
      if ({cnv_dither_b, cnv_dither_a} != last_dither) begin
        values.push_back({cnv_dither_b, cnv_dither_a});
        last_dither = {cnv_dither_b, cnv_dither_a};
        if (adc_change_times.size() == 0 || adc_change_times[$] != $realtime) adc_change_times.push_back($realtime);
      end
      if ({m_axis_tvalid, m_axis_tdata} != last_stream) begin
        last_stream = {m_axis_tvalid, m_axis_tdata};
        if (dsp_change_times.size() == 0 || dsp_change_times[$] != $realtime) dsp_change_times.push_back($realtime);
      end
    end

    // pulses one functional period apart, at most two per domain
    if (adc_change_times.size() > 2) fail($sformatf("adc outputs changed at %0d instants in capture", adc_change_times.size()));
    if (adc_change_times.size() == 2 && (distance_ns(adc_change_times[1] - adc_change_times[0], adc_period_ns) > 0.01))
      fail($sformatf("adc capture pulses %.3f ns apart", adc_change_times[1] - adc_change_times[0]));
    if (dsp_change_times.size() > 2) fail($sformatf("stream outputs changed at %0d instants in capture", dsp_change_times.size()));
    if (dsp_change_times.size() == 2 && (distance_ns(dsp_change_times[1] - dsp_change_times[0], 1.0) > 0.01))
      fail($sformatf("dsp capture pulses %.3f ns apart", dsp_change_times[1] - dsp_change_times[0]));
    if (functional_shift) begin
      if (values.size() != 2 || values[0] != dither_sequence[index + 1] || values[1] != dither_sequence[index + 2])
        fail($sformatf("capture advanced the dither by %0d values instead of exactly two", values.size()));
      if (dsp_change_times.size() != 2) fail($sformatf("capture took %0d stream beats instead of exactly two", dsp_change_times.size()));
      capture_index = index + 2;
    end
    mode_text = functional_shift ? "functional shift" : "scan chains present";
    note($sformatf("capture after %0d shifts of pattern %0d (%s): adc changes %0d, dsp changes %0d", shifts, pattern_kind,
                   mode_text, adc_change_times.size(), dsp_change_times.size()));
    scan_in = 0;
    scan_mode = 0;
    wait_adc_edges(10);
  endtask

  task automatic run_capture();
    bit functional_shift;
    use_codes('{24, 25, 27, 24, 26, 25}, 1);
    // every entry: a shift and a capture read entries that the codes never reach, and an entry
    // never written is unknown in a four-state simulator, where it would reach agc_* and the stream
    load_safe_tables(0, 127);
    set_dsp_run(1);
    begin_stream(0, 0);
    start_adc(0, 0);
    wait_adc_edges(200);
    for (int pattern_kind = 0; pattern_kind < 3; pattern_kind++) begin
      // keep stream beats waiting, so that each dsp pulse takes one
      ready_mode = READY_LOW;
      wait_adc_edges(80);
      scoreboard_enable = 0;
      stream_checking = 0;
      capture_index = dither_candidates.size() > 0 ? dither_candidates[0].index : 0;
      dither_tracking = 0;
      capture_once(16'(pattern_kind), functional_shift);
      // back to a known state
      pulse_resets(1, 1, 1, 10.0);
      wait_adc_edges(40);
      dither_track_reset();
      adc_reset_models();
      dsp_reset_models();
      recent_updates.delete();
      cic_words.delete();
      checkpoint_pointer = 0;
      stream_locked = 0;
      observed_beats.delete();
      scoreboard_enable = 1;
      check_outputs_known("after capture and reset");
      load_safe_tables(20, 32);
      set_dsp_run(1);
      begin_stream(0, 0);
      start_adc(0, 0);
      wait_adc_edges(300);
    end
    stop_adc();
    finish_stream_check("after capture");
  endtask

  // fourstate: no control output unknown after reset or in operation

  task automatic run_fourstate();
    use_codes('{24, 25, 24, 26, 27, 24}, 1);
    load_safe_tables(20, 32);
    clear_statistics(20, 32);
    set_dsp_run(1);
    begin_stream(0, 0);
    set_step(5);
    start_adc(1, 1);
    wait_adc_edges(400);
    stop_adc();
    check_entries(0, 20, 32);
    stats_off_and_idle();
    check_entries(1, 20, 32);
    finish_stream_check("in the four-state run");
    pulse_resets(1, 1, 1, 0.0);
    wait_adc_edges(40);
    check_outputs_known("after minimum-length resets");
  endtask
