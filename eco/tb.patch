diff -ruN a/tb/rancagua_adc_tb.sv b/tb/rancagua_adc_tb.sv
--- a/tb/rancagua_adc_tb.sv
+++ b/tb/rancagua_adc_tb.sv
@@ -46,6 +46,7 @@
   logic [3:0]  cnv_dither_b;
   logic [15:0] agc_i;
   logic [15:0] agc_q;
+  logic        agc_valid;
   logic        dsp_clk;
   logic        dsp_rst_n;
   logic [31:0] m_axis_tdata;
@@ -216,6 +217,9 @@
   logic [44:0] word_history[4][RING];
   logic [7:0] dither_history[RING];
   logic [31:0] agc_history[RING];
+  logic valid_history[RING];
+  logic [31:0] agc_predicted[RING];
+  bit valid_predicted[RING];
   bit reset_history[RING];
   int dither_used[2][RING];
 
@@ -394,6 +398,9 @@
   bit window_tentative = 0;
   longint valid_count = 0;
   longint checked_agc = 0;
+  longint checked_valid = 0;
+  longint directed_valid = 0;
+  bit sample_predicted_valid = 0;
   longint first_valid_edge = -1;
   longint last_valid_edge = -1;
   longint ambiguous_starts = 0;
@@ -445,6 +452,8 @@
 
     latency = 2 + dither_delay_model;
     observed = agc_history[ring(m + AGC_LATENCY)];
+    sample_predicted_valid = 0;
+    agc_predicted[ring(m + AGC_LATENCY)] = 0;
     near_reset = reset_near(m);
     start = run_start_for(m, latency, ambiguous);
     if (ambiguous) begin
@@ -477,6 +486,7 @@
     average_value[0] = average(y_full[0], y_full[1]);
     average_value[1] = average(y_full[2], y_full[3]);
     expected = {average_value[1][15:0], average_value[0][15:0]};
+    agc_predicted[ring(m + AGC_LATENCY)] = expected;
     if (probe_enable) probe_predicted[m] = int'(expected);
 
     // validity
@@ -519,6 +529,8 @@
       fail($sformatf("sample launched at edge %0d is valid after the stop was acknowledged at edge %0d", m, stop_response_edge));
     end
     checked_agc++;
+    sample_predicted_valid = 1;
+    if (window_state == WINDOW_NONE) check_first_valid(m, start, latency, ambiguous);
     if (observed !== expected && observed != 0) begin
       fail($sformatf("agc for the sample launched at edge %0d: expected {q %0d, i %0d}, got {q %0d, i %0d} (codes %0d %0d %0d %0d, d %0d %0d)",
                      m, average_value[1], average_value[0], $signed(observed[31:16]), $signed(observed[15:0]),
@@ -540,6 +552,46 @@
     end
   endfunction
 
+  // agc_valid of every judged edge against the scoreboard
+  function automatic void check_valid_flag(input longint m);
+    int index;
+    index = ring(m + AGC_LATENCY);
+    valid_predicted[index] = sample_predicted_valid;
+    checked_valid++;
+    if (valid_history[index] !== sample_predicted_valid) begin
+      fail($sformatf("agc_valid %b at edge %0d (sample launched at edge %0d), expected %0d",
+                     valid_history[index], m + AGC_LATENCY, m, sample_predicted_valid));
+    end
+  endfunction
+
+  function automatic void expect_agc_edge(input longint launch_edge, input bit valid, input string when);
+    logic [31:0] expected;
+    int index;
+    index = ring(launch_edge);
+    expected = valid ? agc_predicted[index] : 32'h0;
+    directed_valid++;
+    if (valid && !valid_predicted[index]) begin
+      fail($sformatf("edge %0d %s: the scoreboard holds no valid sample there", launch_edge, when));
+    end
+    if (valid_history[index] !== valid || agc_history[index] !== expected) begin
+      fail($sformatf("edge %0d %s: agc_valid %b agc %08h, expected %0d and %08h",
+                     launch_edge, when, valid_history[index], agc_history[index], valid, expected));
+    end
+  endfunction
+
+  // First valid sample of a start: launched L edges after the first dither of the run
+  function automatic void check_first_valid(input longint m, input longint start, input int latency, input bit ambiguous);
+    if (!ambiguous && start >= 0 && m != start + latency) begin
+      fail($sformatf("first valid sample of the run launched at edge %0d, expected %0d", m, start + latency));
+    end
+    if (valid_history[ring(m + AGC_LATENCY)] !== 1'b1 || valid_history[ring(m + AGC_LATENCY - 1)] !== 1'b0) begin
+      fail($sformatf("agc_valid %b%b at edges %0d and %0d around the first valid sample of the run, expected 01",
+                     valid_history[ring(m + AGC_LATENCY - 1)], valid_history[ring(m + AGC_LATENCY)],
+                     m + AGC_LATENCY - 1, m + AGC_LATENCY));
+    end
+    directed_valid++;
+  endfunction
+
   // Calibration and statistics of one sample
   function automatic void apply_updates(input longint m, input int codes[4], input longint y_full[4], input bit tentative);
     longint delta;
@@ -589,6 +641,7 @@
     adc_edge++;
     dither_history[ring(adc_edge)] = {cnv_dither_b, cnv_dither_a};
     agc_history[ring(adc_edge)] = {agc_q, agc_i};
+    valid_history[ring(adc_edge)] = agc_valid;
     reset_history[ring(adc_edge)] = !adc_rst_n;
     if (!adc_rst_n) begin
       reset_low_edges++;
@@ -598,6 +651,7 @@
       if (reset_low_edges >= 4 && scan_mode == 0 && reset_acted) begin
         if ({cnv_dither_b, cnv_dither_a} !== 8'h00) fail($sformatf("cnv_dither %02h while the adc domain is in reset", {cnv_dither_b, cnv_dither_a}));
         if ({agc_q, agc_i} !== 32'h0) fail($sformatf("agc %08h while the adc domain is in reset", {agc_q, agc_i}));
+        if (agc_valid !== 1'b0) fail($sformatf("agc_valid %b while the adc domain is in reset", agc_valid));
       end
     end else begin
       if (reset_low_edges > 0) begin
@@ -615,12 +669,16 @@
       end
       if (scan_mode == 0) dither_track_edge(adc_edge, {cnv_dither_b, cnv_dither_a});
     end
-    if ($isunknown({cnv_dither_a, cnv_dither_b, agc_i, agc_q}) && adc_rst_n && reset_release_edge >= 0
+    if ($isunknown({cnv_dither_a, cnv_dither_b, agc_i, agc_q, agc_valid}) && adc_rst_n && reset_release_edge >= 0
         && adc_edge > reset_release_edge + 4 && scan_mode == 0) begin
-      fail($sformatf("unknown bits on cnv_dither_* or agc_*: %h %h %h %h", cnv_dither_a, cnv_dither_b, agc_i, agc_q));
+      fail($sformatf("unknown bits on cnv_dither_* or agc_*: %h %h %h %h %b", cnv_dither_a, cnv_dither_b, agc_i, agc_q,
+                     agc_valid));
     end
     if (converter_enable) converter_step();
-    if (adc_edge - LAG > armed_edge && reset_acted && scan_mode == 0 && scoreboard_enable) process_sample(adc_edge - LAG);
+    if (adc_edge - LAG > armed_edge && reset_acted && scan_mode == 0 && scoreboard_enable) begin
+      process_sample(adc_edge - LAG);
+      check_valid_flag(adc_edge - LAG);
+    end
   end
 
   // Stream scoreboard
@@ -1317,9 +1375,34 @@
   endtask
 
   task automatic stop_adc();
+    bit was_running;
+    was_running = run_model;
     write_adc_control(0, adapt_model, stats_model);
     wait_status(ADC_STATUS, 0, 1, 200);
     wait_adc_edges(LAG + 4);
+    if (was_running) check_valid_after_stop();
+  endtask
+
+  // agc_valid falls right after the last valid sample of a stop
+  // A run with no valid sample near the stop request has nothing to judge here.
+  task automatic check_valid_after_stop();
+    if (last_valid_edge < stop_request_edge - LAG) return;
+    expect_agc_edge(last_valid_edge + AGC_LATENCY, 1, "last valid sample of the stop");
+    expect_agc_edge(last_valid_edge + AGC_LATENCY + 1, 0, "after the last valid sample of the stop");
+  endtask
+
+  // agc_* around a reset asserted between edges fall_edge and fall_edge + 1 in the middle of a run
+  // The adc logic sees its reset from fall_edge + 3 and leaves it on edge 5 after the release. The
+  // other resets leave agc_* running, up to last_edge past the end of their own reset.
+  task automatic check_agc_reset(input longint fall_edge, input bit adc, input longint last_edge);
+    wait_adc_edges(LAG + 24);
+    expect_agc_edge(fall_edge + 1, 1, "first after the reset");
+    expect_agc_edge(fall_edge + 2, 1, "second after the reset");
+    if (adc) begin
+      for (longint e = fall_edge + 3; e <= reset_release_edge + 4; e++) expect_agc_edge(e, 0, "in the adc reset");
+    end else begin
+      for (longint e = fall_edge + 3; e <= last_edge; e++) expect_agc_edge(e, 1, "across the reset");
+    end
   endtask
 
   task automatic set_dsp_run(input bit run);
@@ -1552,7 +1635,7 @@
 
   // Four-state check of every control output
   function automatic void check_outputs_known(input string when);
-    if ($isunknown({cnv_dither_a, cnv_dither_b, agc_i, agc_q})) fail($sformatf("converter side outputs unknown %s", when));
+    if ($isunknown({cnv_dither_a, cnv_dither_b, agc_i, agc_q, agc_valid})) fail($sformatf("converter side outputs unknown %s", when));
     if ($isunknown(m_axis_tvalid)) fail($sformatf("m_axis_tvalid unknown %s", when));
     if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
       fail($sformatf("AXI4-Lite handshake outputs unknown %s", when));
@@ -1560,6 +1643,7 @@
     if (m_axis_tvalid !== 1'b0) fail($sformatf("m_axis_tvalid high %s", when));
     if ({cnv_dither_a, cnv_dither_b} !== 8'h00) fail($sformatf("cnv_dither_* not 0 %s", when));
     if ({agc_i, agc_q} !== 32'h0) fail($sformatf("agc_* not 0 %s", when));
+    if (agc_valid !== 1'b0) fail($sformatf("agc_valid not 0 %s", when));
   endfunction
 
   // Streams of the run: the dsp side is started before the adc side, so every word counts
@@ -1603,8 +1687,9 @@
 
   task automatic report();
     wait_adc_edges(20);
-    $display("SUMMARY [%s] agc checked %0d, valid samples %0d, stream beats %0d matched %0d skipped %0d, dither edges %0d",
-             test_name, checked_agc, valid_count, observed_beat_count, matched_beats, skipped_beats, dither_checked_edges);
+    $display("SUMMARY [%s] agc checked %0d, valid samples %0d, agc_valid checked %0d directed %0d, stream beats %0d matched %0d skipped %0d, dither edges %0d",
+             test_name, checked_agc, valid_count, checked_valid, directed_valid, observed_beat_count, matched_beats,
+             skipped_beats, dither_checked_edges);
     if (ambiguous_starts > 0) note($sformatf("%0d samples with an ambiguous run start", ambiguous_starts));
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", error_count);
diff -ruN a/tb/rancagua_adc_tb_runs.svh b/tb/rancagua_adc_tb_runs.svh
--- a/tb/rancagua_adc_tb_runs.svh
+++ b/tb/rancagua_adc_tb_runs.svh
@@ -1178,6 +1178,8 @@
     bit access_done;
     logic [63:0] entry_value;
     logic [63:0] entry_after;
+    longint fall_edge;
+    longint rise_edge;
 
     use_ring();
     load_curve_tables(40, 100, 0, 1);
@@ -1188,21 +1190,28 @@
     wait_adc_edges(1200);
 
     // adc alone, with a write in the first axi cycle after it
+    // The pin falls half a period after an edge, away from the synchronizer's setup window.
     cut_low = checkpoint_pointer;
+    @(posedge adc_clk);
+    #(adc_period_ns / 2.0);
+    fall_edge = adc_edge;
     adc_rst_n = 0;
     #(ADC_RESET_MIN_NS);
     adc_rst_n = 1;
     axi_write(STEP_REGISTER, 7, response);
     wait_adc_edges(40);
+    check_agc_reset(fall_edge, 1, 0);
     if (response === OKAY) read_expect(STEP_REGISTER, 7, 32'hFFFFFFFF, OKAY);
     else if (response === SLVERR) read_expect(STEP_REGISTER, 12, 32'hFFFFFFFF, OKAY);
     else fail($sformatf("write right after the adc reset: response %0d", response));
     restart_after_reset(1, 0, cut_low, 1);
 
     // dsp alone, with a write of DSP_CONTROL in the first cycle after it
+    fall_edge = adc_edge;
     dsp_rst_n = 0;
     #(DSP_RESET_MIN_NS);
     dsp_rst_n = 1;
+    rise_edge = adc_edge;
     fork
       begin
         repeat (RESET_SETTLE_EDGES) @(posedge dsp_clk);
@@ -1211,6 +1220,7 @@
       axi_write(DSP_CONTROL, 1, response);
     join
     if (response !== OKAY) fail($sformatf("DSP_CONTROL write right after the dsp reset: response %0d", response));
+    check_agc_reset(fall_edge, 0, rise_edge + 8);
     wait_adc_edges(40);
     read_expect(DSP_CONTROL, 1, 32'hFFFFFFFF, OKAY);
     wait_adc_edges(700);
@@ -1223,11 +1233,14 @@
       axi_read(ADC_STATUS, data, response);
       begin
         repeat (3) @(posedge axi_clk);
+        fall_edge = adc_edge;
         axi_rst_n = 0;
         #(AXI_RESET_MIN_NS);
         axi_rst_n = 1;
+        rise_edge = adc_edge;
       end
     join
+    check_agc_reset(fall_edge, 0, rise_edge + 14);
     first_access_after_reset(ADC_CONTROL, control_before);
     wait_adc_edges(300);
 
