// Control outputs after reset from an unknown start, four-state RTL
`timescale 1ns/1ps

module fourstate_tb;

  import clock_periods_pkg::*;

  localparam real RESET_NS = 20.0;
  localparam int  WATCH_AXI_CYCLES = 200;

  logic        adc_clk = 0;
  logic        dsp_clk = 0;
  logic        axi_clk = 0;
  logic        adc_rst_n;
  logic        dsp_rst_n;
  logic        axi_rst_n;
  logic [13:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 0;
  logic        s_axil_bready = 0;
  logic [13:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 0;
  logic        s_axil_rready = 0;
  logic [15:0] scan_out;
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
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always #(ADC_PERIOD_NS / 2.0) adc_clk = ~adc_clk;
  always #(DSP_PERIOD_NS / 2.0) dsp_clk = ~dsp_clk;
  always #(AXI_PERIOD_NS / 2.0) axi_clk = ~axi_clk;

  // Control outputs by name
  typedef struct {
    string name;
    logic [15:0] value;
  } output_t;

  function automatic void control_outputs(output output_t list[$]);
    list = '{'{"m_axis_tvalid", 16'(m_axis_tvalid)}, '{"s_axil_awready", 16'(s_axil_awready)},
             '{"s_axil_wready", 16'(s_axil_wready)}, '{"s_axil_arready", 16'(s_axil_arready)},
             '{"s_axil_bvalid", 16'(s_axil_bvalid)}, '{"s_axil_rvalid", 16'(s_axil_rvalid)},
             '{"s_axil_bresp", 16'(s_axil_bresp)}, '{"s_axil_rresp", 16'(s_axil_rresp)},
             '{"cnv_dither_a", 16'(cnv_dither_a)}, '{"cnv_dither_b", 16'(cnv_dither_b)},
             '{"agc_i", agc_i}, '{"agc_q", agc_q}};
`ifdef AGC_VALID
    list.push_back('{"agc_valid", 16'(agc_valid)});
`endif
  endfunction

  bit checking = 0;
  int unknown_samples[string];
  real first_unknown[string];

  always @(negedge axi_clk) begin
    output_t list[$];
    if (checking) begin
      control_outputs(list);
      foreach (list[index]) begin
        if ($isunknown(list[index].value)) begin
          if (!unknown_samples.exists(list[index].name)) first_unknown[list[index].name] = $realtime;
          unknown_samples[list[index].name]++;
        end
      end
    end
  end

`ifdef AGC_VALID
  // The bench never sets RUN, so agc_valid must stay 0 from reset on. It is watched on every
  // adc_clk cycle, since a pulse of one cycle falls between two axi_clk samples.
  int  agc_valid_high = 0;
  real first_high;

  always @(negedge adc_clk) begin
    if (checking && agc_valid === 1'b1) begin
      if (agc_valid_high == 0) first_high = $realtime;
      agc_valid_high++;
    end
  end
`endif

  // Handshakes are judged on the values ahead of each rising edge
  task automatic axi_write(input logic [13:0] address, input logic [31:0] data);
    bit accepted;
    bit answered;
    @(posedge axi_clk);
    #0.2;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    s_axil_bready = 1;
    answered = 0;
    for (int cycle = 0; cycle < 100 && !answered; cycle++) begin
      @(negedge axi_clk);
      accepted = s_axil_awready;
      answered = s_axil_bvalid;
      @(posedge axi_clk);
      #0.2;
      if (accepted) begin
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
      end
    end
    s_axil_bready = 0;
    if (!answered) $display("NOTE write of %h not answered", address);
  endtask

  task automatic axi_read(input logic [13:0] address);
    bit accepted;
    bit answered;
    @(posedge axi_clk);
    #0.2;
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_rready = 1;
    answered = 0;
    for (int cycle = 0; cycle < 100 && !answered; cycle++) begin
      @(negedge axi_clk);
      accepted = s_axil_arready;
      answered = s_axil_rvalid;
      @(posedge axi_clk);
      #0.2;
      if (accepted) s_axil_arvalid = 0;
    end
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    if (!answered) $display("NOTE read of %h not answered", address);
  endtask

  initial begin
    output_t list[$];
    int unknown_at_start;
    int failures;

    // Every register and memory starts unknown, and so do the reset pins
    #2;
    control_outputs(list);
    unknown_at_start = 0;
    foreach (list[index]) if ($isunknown(list[index].value)) unknown_at_start++;
    adc_rst_n = 0;
    dsp_rst_n = 0;
    axi_rst_n = 0;
    #(RESET_NS);
    adc_rst_n = 1;
    dsp_rst_n = 1;
    axi_rst_n = 1;

    // Watch from the last reset cycle on, while the port sees ordinary traffic
    checking = 1;
    repeat (20) @(posedge axi_clk);
    axi_write(14'h108, 32'd9);
    axi_read(14'h108);
    axi_write(14'h000, 32'd0);
    axi_read(14'h004);
    repeat (WATCH_AXI_CYCLES) @(posedge axi_clk);
    checking = 0;

    failures = judge_periods("fourstate", '{"adc_clk", "dsp_clk", "axi_clk"});
    if (unknown_at_start == 0) begin
      $display("FAIL fourstate start: no control output was unknown before reset");
      failures++;
    end else begin
      $display("PASS fourstate start: %0d of %0d control outputs unknown before reset", unknown_at_start, list.size());
    end
    control_outputs(list);
    foreach (list[index]) begin
      static string name;
      name = list[index].name;
      if (unknown_samples.exists(name)) begin
        $display("FAIL fourstate %s: unknown in %0d axi_clk cycles after reset, first at %.3f ns", name,
                 unknown_samples[name], first_unknown[name]);
        failures++;
      end else begin
        $display("PASS fourstate %s: known in every cycle after reset", name);
      end
    end
`ifdef AGC_VALID
    if (agc_valid_high > 0) begin
      $display("FAIL fourstate agc_valid low: 1 in %0d adc_clk cycles after reset, first at %.3f ns", agc_valid_high,
               first_high);
      failures++;
    end else begin
      $display("PASS fourstate agc_valid low: 0 in every adc_clk cycle after reset");
    end
`endif
    if (failures == 0) $display("PASS fourstate: every control output known after reset");
    else $display("FAIL fourstate: %0d findings", failures);
    $finish;
  end

endmodule
