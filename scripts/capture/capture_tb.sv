// Capture pulses of both fast clock controllers after shifting fixed and random patterns
`timescale 1ns/1ps

// In a flat netlist the controller output is the output pin of its clock switch
`ifdef NETLIST
`define ADC_CLOCK_OUT dut.\u_adc_clock_controller.u_clock_switch.u_nand_out .Y
`define DSP_CLOCK_OUT dut.\u_dsp_clock_controller.u_clock_switch.u_nand_out .Y
`else
`define ADC_CLOCK_OUT dut.u_adc_clock_controller.clk_out
`define DSP_CLOCK_OUT dut.u_dsp_clock_controller.clk_out
`endif

module capture_tb;

  import clock_periods_pkg::*;

  localparam real TOLERANCE = 0.02;
  localparam int SHIFT_CYCLES = 800;
  localparam real CAPTURE_WINDOW_NS = 60.0;

  logic        adc_clk = 0;
  logic        dsp_clk = 0;
  logic        axi_clk = 0;
  logic        scan_clk = 0;
  logic        adc_rst_n = 0;
  logic        dsp_rst_n = 0;
  logic        axi_rst_n = 0;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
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

  always #(ADC_PERIOD_NS / 2.0) adc_clk = ~adc_clk;
  always #(DSP_PERIOD_NS / 2.0) dsp_clk = ~dsp_clk;
  always #(AXI_PERIOD_NS / 2.0) axi_clk = ~axi_clk;

  // Edges at the controller outputs inside the capture window
  bit  capturing = 0;
  real adc_rises[$];
  real adc_falls[$];
  real dsp_rises[$];
  real dsp_falls[$];

  always @(posedge `ADC_CLOCK_OUT) if (capturing) adc_rises.push_back($realtime);
  always @(negedge `ADC_CLOCK_OUT) if (capturing) adc_falls.push_back($realtime);
  always @(posedge `DSP_CLOCK_OUT) if (capturing) dsp_rises.push_back($realtime);
  always @(negedge `DSP_CLOCK_OUT) if (capturing) dsp_falls.push_back($realtime);

  int failures = 0;
  int wrong_periods = 0;

  function automatic bit near(input real value, input real target);
    return value > target * (1.0 - TOLERANCE) && value < target * (1.0 + TOLERANCE);
  endfunction

  function automatic void judge(input string domain, input string pattern, input real period, input real rises[$],
                                input real falls[$]);
    string figures;
    bit good;
    figures = $sformatf("%0d pulses", rises.size());
    good = rises.size() == 2 && falls.size() == 2;
    if (rises.size() >= 2) begin
      figures = {figures, $sformatf(", rising at %.3f and %.3f ns, %.3f ns apart", rises[0], rises[1],
                                    rises[1] - rises[0])};
    end
    if (good) begin
      figures = {figures, $sformatf(", high %.3f and %.3f ns", falls[0] - rises[0], falls[1] - rises[1])};
      good = near(rises[1] - rises[0], period) && near(falls[0] - rises[0], period / 2.0)
             && near(falls[1] - rises[1], period / 2.0) && falls[0] > rises[0] && falls[1] > rises[1];
    end
    if (good) begin
      $display("PASS capture %s after %s shift: %s (period %.4f ns)", domain, pattern, figures, period);
    end else begin
      $display("FAIL capture %s after %s shift: %s, expected 2 pulses of period %.4f ns", domain, pattern, figures,
               period);
      failures++;
    end
  endfunction

  task automatic shift(input string pattern);
    scan_en = 1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      case (pattern)
        "all-zero": scan_in = '0;
        "all-one":  scan_in = '1;
        default:    scan_in = 16'($urandom);
      endcase
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 0;
    end
  endtask

  task automatic capture(input string pattern);
    adc_rises.delete();
    adc_falls.delete();
    dsp_rises.delete();
    dsp_falls.delete();
    #(SCAN_PERIOD_NS / 2.0);
    capturing = 1;
    scan_en = 0;
    #(CAPTURE_WINDOW_NS);
    capturing = 0;
    judge("adc_clk", pattern, SPEC_ADC_PERIOD_NS, adc_rises, adc_falls);
    judge("dsp_clk", pattern, SPEC_DSP_PERIOD_NS, dsp_rises, dsp_falls);
  endtask

  initial begin
    static string patterns[3] = '{"all-zero", "all-one", "random"};
    wrong_periods = judge_periods("capture", '{"adc_clk", "dsp_clk", "axi_clk", "scan_clk"});
    void'($urandom(7));
    #20;
    adc_rst_n = 1;
    dsp_rst_n = 1;
    axi_rst_n = 1;
    scan_mode = 1;
    scan_en = 1;
    #20;
    foreach (patterns[index]) begin
      shift(patterns[index]);
      capture(patterns[index]);
    end
    if (failures == 0 && wrong_periods == 0) begin
      $display("PASS capture: two pulses per fast domain after each of %0d patterns", $size(patterns));
    end else begin
      $display("FAIL capture: %0d wrong captures, %0d wrong clock periods", failures, wrong_periods);
    end
    $finish;
  end

endmodule
