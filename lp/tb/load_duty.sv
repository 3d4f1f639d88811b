// Load duty of the register groups of release 1.1 over the power window of the workload run
//
// Bound into the bench top, the monitor counts for every group the edges of the group's clock on
// which its load condition holds, and for every domain the edges of its ungated clock, inside the
// window of +load_duty_from_ns and +load_duty_to_ns. Where the RTL loads a register on every edge
// but only a value with its valid bit is used (the half-band adder tree, the lane pipelines), the
// condition is that valid bit. The table goes to +load_duty_file.

module load_duty;

  real from_ns = 0.0;
  real to_ns = 0.0;
  bit enabled = 0;
  string file_name = "load_duty.txt";

  initial begin
    enabled = $value$plusargs("load_duty_from_ns=%f", from_ns) && $value$plusargs("load_duty_to_ns=%f", to_ns);
    void'($value$plusargs("load_duty_file=%s", file_name));
    if (enabled && to_ns <= from_ns) begin
      $display("FAIL load-duty: empty window %0.3f to %0.3f ns", from_ns, to_ns);
      enabled = 0;
    end
  end

  function automatic bit in_window();
    return enabled && $realtime >= from_ns && $realtime < to_ns;
  endfunction

  // Counters by group name, in the order of their first edge
  longint loads[string];
  string domain_of[string];
  string order[$];
  longint unknown_edges = 0;
  string first_unknown = "";

  function automatic void count(input string name, input string domain, input logic condition);
    if (!loads.exists(name)) begin
      loads[name] = 0;
      domain_of[name] = domain;
      order.push_back(name);
    end
    if (!in_window()) return;
    if (condition === 1'b1) begin
      loads[name]++;
    end else if (condition !== 1'b0) begin
      unknown_edges++;
      if (first_unknown == "") first_unknown = name;
    end
  endfunction

  // Domain edges, ungated
  longint adc_cycles = 0;
  longint dsp_cycles = 0;
  longint axi_cycles = 0;

  always @(posedge rancagua_adc_tb.dut.adc_ctrl_clk) if (in_window()) adc_cycles++;
  always @(posedge rancagua_adc_tb.dut.dsp_ctrl_clk) if (in_window()) dsp_cycles++;
  always @(posedge rancagua_adc_tb.dut.axi_clk_int) if (in_window()) axi_cycles++;

  // Root gates
  always @(posedge rancagua_adc_tb.dut.adc_gclk) count("adc_root_gate", "adc_clk", 1'b1);
  always @(posedge rancagua_adc_tb.dut.dsp_gclk) count("dsp_root_gate", "dsp_clk", 1'b1);

  // Half-bands
`define LOAD_DUTY_HALFBAND(NAME, UNIT) \
  always @(posedge UNIT.clk) begin \
    count($sformatf("%s.phase", NAME), "dsp_clk", UNIT.reset | UNIT.in_valid); \
    count($sformatf("%s.odd_line", NAME), "dsp_clk", UNIT.reset | (UNIT.in_valid & UNIT.phase)); \
    count($sformatf("%s.even_line", NAME), "dsp_clk", UNIT.reset | (UNIT.in_valid & ~UNIT.phase)); \
    count($sformatf("%s.pair_sum", NAME), "dsp_clk", UNIT.start); \
    for (int stage = 0; stage < $bits(UNIT.tree_valid); stage++) begin \
      count($sformatf("%s.tree%0d", NAME, stage), "dsp_clk", (stage == 0) ? UNIT.pair_valid : UNIT.tree_valid[stage - 1]); \
    end \
    count($sformatf("%s.output", NAME), "dsp_clk", UNIT.tree_valid[$bits(UNIT.tree_valid) - 1]); \
    count($sformatf("%s.valid", NAME), "dsp_clk", UNIT.reset | UNIT.start | UNIT.busy); \
  end

  `LOAD_DUTY_HALFBAND("hb1", rancagua_adc_tb.dut.u_halfband_decimator_1)
  `LOAD_DUTY_HALFBAND("hb2", rancagua_adc_tb.dut.u_halfband_decimator_2)

  // CIC, one row for each integrator and comb stage
  always @(posedge rancagua_adc_tb.dut.u_cic_decimator.clk) begin
    count("cic.integrator0", "adc_clk", rancagua_adc_tb.dut.u_cic_decimator.reset | rancagua_adc_tb.dut.u_cic_decimator.in_valid);
    count("cic.integrator1", "adc_clk", rancagua_adc_tb.dut.u_cic_decimator.reset | rancagua_adc_tb.dut.u_cic_decimator.integrator_valid[0]);
    count("cic.integrator2", "adc_clk", rancagua_adc_tb.dut.u_cic_decimator.reset | rancagua_adc_tb.dut.u_cic_decimator.integrator_valid[1]);
    count("cic.comb0", "adc_clk", rancagua_adc_tb.dut.u_cic_decimator.reset
          | (rancagua_adc_tb.dut.u_cic_decimator.integrator_valid[2] & rancagua_adc_tb.dut.u_cic_decimator.phase));
    count("cic.comb1", "adc_clk", rancagua_adc_tb.dut.u_cic_decimator.reset | rancagua_adc_tb.dut.u_cic_decimator.comb_valid[0]);
    count("cic.comb2", "adc_clk", rancagua_adc_tb.dut.u_cic_decimator.reset | rancagua_adc_tb.dut.u_cic_decimator.comb_valid[1]);
    count("cic.valid", "adc_clk", rancagua_adc_tb.dut.u_cic_decimator.reset | rancagua_adc_tb.dut.u_cic_decimator.in_valid
          | (|rancagua_adc_tb.dut.u_cic_decimator.integrator_valid) | (|rancagua_adc_tb.dut.u_cic_decimator.comb_valid));
  end

  // Sample FIFO, storage words on the ungated write clock
  always @(posedge rancagua_adc_tb.dut.u_sample_fifo.wr_clk) begin
    for (int word = 0; word < 8; word++) begin
      count($sformatf("fifo.word%0d", word), "adc_clk", rancagua_adc_tb.dut.u_sample_fifo.write_enable
            & (rancagua_adc_tb.dut.u_sample_fifo.write_binary[2:0] == 3'(word)));
    end
  end

  always @(posedge rancagua_adc_tb.dut.u_sample_fifo.rd_clk) begin
    count("fifo.read", "dsp_clk", rancagua_adc_tb.dut.u_sample_fifo.read_enable | rancagua_adc_tb.dut.u_sample_fifo.rd_valid);
  end

  // Stream output
  // The head loads on every free edge, but takes a word only with take_spare or take_word.
  always @(posedge rancagua_adc_tb.dut.u_stream_out.clk) begin
    count("stream.head", "dsp_clk", rancagua_adc_tb.dut.u_stream_out.head_free
          & (rancagua_adc_tb.dut.u_stream_out.take_spare | rancagua_adc_tb.dut.u_stream_out.take_word));
    for (int entry = 0; entry < 3; entry++) begin
      count($sformatf("stream.spare%0d", entry), "dsp_clk", rancagua_adc_tb.dut.u_stream_out.store_word
            & (rancagua_adc_tb.dut.u_stream_out.write_index == 2'(entry)));
    end
  end

  // Control registers
  always @(posedge rancagua_adc_tb.dut.u_adc_registers.clk) begin
    count("adc_registers", "adc_clk", rancagua_adc_tb.dut.u_adc_registers.reset | rancagua_adc_tb.dut.u_adc_registers.request
          | (rancagua_adc_tb.dut.u_adc_registers.engine != 0) | rancagua_adc_tb.dut.u_adc_registers.response);
  end

  always @(posedge rancagua_adc_tb.dut.u_axil_regs.clk) begin
    count("axil_regs", "axi_clk", rancagua_adc_tb.dut.u_axil_regs.reset | (rancagua_adc_tb.dut.u_axil_regs.state != 0)
          | rancagua_adc_tb.dut.u_axil_regs.s_axil_awvalid | rancagua_adc_tb.dut.u_axil_regs.s_axil_arvalid
          | rancagua_adc_tb.dut.u_axil_regs.bridge_request | rancagua_adc_tb.dut.u_axil_regs.dsp_write);
  end

  always @(posedge rancagua_adc_tb.dut.u_axil_regs.dsp_clk) begin
    count("axil_regs.dsp", "dsp_clk", rancagua_adc_tb.dut.u_axil_regs.dsp_reset | rancagua_adc_tb.dut.u_axil_regs.dsp_write
          | rancagua_adc_tb.dut.u_axil_regs.dsp_write_seen | rancagua_adc_tb.dut.u_axil_regs.clear_overflow);
  end

  // Lane pipelines, one gate for each lane's statistics and tuning registers
`define LOAD_DUTY_STATISTICS(NAME, UNIT) \
  always @(posedge UNIT.clk) begin \
    count(NAME, "adc_clk", UNIT.reset | UNIT.counted | UNIT.read_valid | UNIT.copy_valid | UNIT.valid_3 \
          | UNIT.valid_4 | UNIT.write_enable); \
  end

`define LOAD_DUTY_TUNING(NAME, UNIT) \
  always @(posedge UNIT.clk) begin \
    count(NAME, "adc_clk", UNIT.reset | UNIT.code_valid | UNIT.read_valid | UNIT.copy_valid | UNIT.y_valid \
          | UNIT.valid_4 | UNIT.valid_5 | UNIT.write_enable); \
  end

  `LOAD_DUTY_STATISTICS("statistics.ia", rancagua_adc_tb.dut.u_code_statistics_ia)
  `LOAD_DUTY_STATISTICS("statistics.ib", rancagua_adc_tb.dut.u_code_statistics_ib)
  `LOAD_DUTY_STATISTICS("statistics.qa", rancagua_adc_tb.dut.u_code_statistics_qa)
  `LOAD_DUTY_STATISTICS("statistics.qb", rancagua_adc_tb.dut.u_code_statistics_qb)
  `LOAD_DUTY_TUNING("tuning.ia", rancagua_adc_tb.dut.u_tuning_correction_ia)
  `LOAD_DUTY_TUNING("tuning.ib", rancagua_adc_tb.dut.u_tuning_correction_ib)
  `LOAD_DUTY_TUNING("tuning.qa", rancagua_adc_tb.dut.u_tuning_correction_qa)
  `LOAD_DUTY_TUNING("tuning.qb", rancagua_adc_tb.dut.u_tuning_correction_qb)

  // Table
  function automatic longint domain_cycles(input string domain);
    case (domain)
      "adc_clk": return adc_cycles;
      "dsp_clk": return dsp_cycles;
      default: return axi_cycles;
    endcase
  endfunction

  // A measured period off the design's by more than half a percent means the bench ran at
  // another clock than the one the power was signed off at.
  function automatic bit period_fails(input string domain, input real expected_ns);
    real measured_ns;
    if (domain_cycles(domain) == 0) return 1;
    measured_ns = (to_ns - from_ns) / real'(domain_cycles(domain));
    if (expected_ns > 0.0 && (measured_ns > 1.005 * expected_ns || measured_ns < 0.995 * expected_ns)) begin
      $display("FAIL load-duty: %s measured at %0.4f ns in the window, the design's period is %0.4f ns",
               domain, measured_ns, expected_ns);
      return 1;
    end
    return 0;
  endfunction

  final begin
    int handle;
    bit failed;
    if (!enabled) begin
      $display("NOTE load-duty: no window given, nothing counted");
    end else begin
      failed = 0;
`ifdef ADC_PERIOD_NS
      failed |= period_fails("adc_clk", `ADC_PERIOD_NS);
      failed |= period_fails("dsp_clk", `DSP_PERIOD_NS);
      failed |= period_fails("axi_clk", `AXI_PERIOD_NS);
`else
      failed |= period_fails("adc_clk", 0.0) | period_fails("dsp_clk", 0.0) | period_fails("axi_clk", 0.0);
`endif
      if (unknown_edges != 0) begin
        $display("FAIL load-duty: %0d edges with an unknown load condition, first in %s", unknown_edges, first_unknown);
        failed = 1;
      end
      if (!failed) begin
        handle = $fopen(file_name, "w");
        if (handle == 0) begin
          $display("FAIL load-duty: cannot write %s", file_name);
        end else begin
          $fdisplay(handle, "# window_ns %0.3f %0.3f", from_ns, to_ns);
          $fdisplay(handle, "# domain adc_clk %0d cycles %0.4f ns", adc_cycles, (to_ns - from_ns) / real'(adc_cycles));
          $fdisplay(handle, "# domain dsp_clk %0d cycles %0.4f ns", dsp_cycles, (to_ns - from_ns) / real'(dsp_cycles));
          $fdisplay(handle, "# domain axi_clk %0d cycles %0.4f ns", axi_cycles, (to_ns - from_ns) / real'(axi_cycles));
          $fdisplay(handle, "group\tdomain\tload_cycles\tdomain_cycles\tduty");
          foreach (order[index]) begin
            $fdisplay(handle, "%s\t%s\t%0d\t%0d\t%0.4f", order[index], domain_of[order[index]], loads[order[index]],
                      domain_cycles(domain_of[order[index]]),
                      real'(loads[order[index]]) / real'(domain_cycles(domain_of[order[index]])));
          end
          $fclose(handle);
          $display("NOTE load-duty: %0d groups over %0.3f to %0.3f ns written to %s", order.size(), from_ns, to_ns, file_name);
        end
      end
    end
  end

endmodule

bind rancagua_adc_tb load_duty u_load_duty ();
