// Scan shift through every chain of the layout netlist
`timescale 1ns/1ps

module scan_shift_tb;

  import clock_periods_pkg::*;

  `include "chains.svh"

  localparam int PATTERN_BITS = 96;

  logic        adc_clk = 0;
  logic        dsp_clk = 0;
  logic        axi_clk = 0;
  logic        scan_clk = 0;
  logic        adc_rst_n = 0;
  logic        dsp_rst_n = 0;
  logic        axi_rst_n = 0;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [3:0]  cnv_dither_a;
  logic [3:0]  cnv_dither_b;
  logic [15:0] agc_i;
  logic [15:0] agc_q;
  logic        agc_valid;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;

  rancagua_adc dut (
    .adc_clk        (adc_clk),
    .adc_rst_n      (adc_rst_n),
    .cnv_count_ia   (45'd0),
    .cnv_count_ib   (45'd0),
    .cnv_count_qa   (45'd0),
    .cnv_count_qb   (45'd0),
    .cnv_dither_a   (cnv_dither_a),
    .cnv_dither_b   (cnv_dither_b),
    .agc_i          (agc_i),
    .agc_q          (agc_q),
`ifdef AGC_VALID
    .agc_valid      (agc_valid),
`endif
    .dsp_clk        (dsp_clk),
    .dsp_rst_n      (dsp_rst_n),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .s_axil_awaddr  (14'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (14'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Functional clocks keep running, so the clock switch must hold them off the chains
  always #(ADC_PERIOD_NS / 2.0) adc_clk = ~adc_clk;
  always #(DSP_PERIOD_NS / 2.0) dsp_clk = ~dsp_clk;
  always #(AXI_PERIOD_NS / 2.0) axi_clk = ~axi_clk;

  // Alternating bits, a walking one and a walking zero, placed differently in every chain
  function automatic logic pattern(input int chain, input int position);
    if (position < 0 || position >= PATTERN_BITS) return 1'b0;
    if (position < 32) return 1'((position + chain) % 2);
    if (position < 64) return position - 32 == chain;
    return position - 64 != 31 - chain;
  endfunction

  // Shift long enough for the pattern to leave the longest chain, with room to find it when it comes late
  localparam int CYCLES = 2 * PATTERN_BITS + LONGEST_LATENCY;
  logic [CHAINS-1:0] observed [CYCLES];

  initial begin
    int errors;
    int failed_chains;
    int wrong_periods;
    int found;
    bit match;

    // Mode changes only while scan_clk is low
    #20;
    adc_rst_n = 1;
    dsp_rst_n = 1;
    axi_rst_n = 1;
    scan_mode = 1;
    scan_en = 1;
    #20;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_clk = 1;
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, cycle);
      #(SCAN_PERIOD_NS / 2.0 - 1.0);
      scan_clk = 0;
      #(SCAN_PERIOD_NS / 2.0 - 1.0);
      observed[cycle] = scan_out;
      #1.0;
    end

    wrong_periods = judge_periods("scan-shift", '{"adc_clk", "dsp_clk", "axi_clk", "scan_clk"});
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      for (int cycle = CHAIN_LATENCY[chain]; cycle < CYCLES; cycle++) begin
        if (observed[cycle][chain] !== (pattern(chain, cycle - CHAIN_LATENCY[chain]) ^ CHAIN_INVERTS[chain])) errors++;
      end

      // Where the pattern came out instead, for the report
      found = -1;
      for (int delay = 0; delay < CYCLES - PATTERN_BITS && found < 0; delay++) begin
        match = 1;
        for (int position = 0; position < PATTERN_BITS && match; position++) begin
          if (observed[delay + position][chain] !== (pattern(chain, position) ^ CHAIN_INVERTS[chain])) match = 0;
        end
        if (match) found = delay;
      end

      if (errors == 0) begin
        $display("PASS scan-shift chain %0d: %0d flops, pattern out after %0d cycles", chain, CHAIN_FLOPS[chain],
                 CHAIN_LATENCY[chain]);
      end else begin
        failed_chains++;
        $display("FAIL scan-shift chain %0d: %0d flops, expected after %0d cycles, %0d wrong bits, pattern found %s",
                 chain, CHAIN_FLOPS[chain], CHAIN_LATENCY[chain], errors,
                 found < 0 ? "nowhere" : $sformatf("after %0d cycles", found));
      end
    end

    if (failed_chains == 0 && wrong_periods == 0) begin
      $display("PASS scan-shift: %0d of %0d chains shift their pattern", CHAINS, CHAINS);
    end else begin
      $display("FAIL scan-shift: %0d of %0d chains wrong, %0d wrong clock periods", failed_chains, CHAINS,
               wrong_periods);
    end
    $finish;
  end

endmodule
