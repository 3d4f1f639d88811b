// Digital back end of one antenna path's ring-oscillator ADC.
// Four lanes turn Gray counter samples into codes, correct them through calibrated tuning tables
// and average each pair. The averaged I and Q samples leave on agc_* and, after the CIC, cross to
// the dsp domain for two half-band stages and the AXI4-Stream output. Each fast domain is clocked
// through its clock controller and root gate, and the tables and statistics sit behind a macro
// gate. AXI4-Lite reaches the dsp registers directly and the adc side through the access bridge.
module rancagua_adc #(
  parameter int HB1_TAPS = 47
) (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [44:0] cnv_count_ia,
  input  logic [44:0] cnv_count_ib,
  input  logic [44:0] cnv_count_qa,
  input  logic [44:0] cnv_count_qb,
  output logic [3:0]  cnv_dither_a,
  output logic [3:0]  cnv_dither_b,
  output logic [15:0] agc_i,
  output logic [15:0] agc_q,
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic [13:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [13:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Clocks and resets
  logic adc_ctrl_clk;
  logic adc_gclk;
  logic adc_mclk;
  logic adc_reset_hold;
  logic adc_reset;
  logic adc_root_enable;
  logic adc_macro_enable;
  logic dsp_ctrl_clk;
  logic dsp_gclk;
  logic dsp_reset_hold;
  logic dsp_reset;
  logic dsp_root_enable;
  logic axi_clk_int;
  logic axi_reset_hold;
  logic axi_reset;

  // Run control
  logic adc_stopped;
  logic adc_sample_valid;
  logic dsp_stopped;
  logic dsp_accept;
  logic dsp_busy;

  // adc registers
  logic        run;
  logic        adapt;
  logic        stats_enable;
  logic [4:0]  step;
  logic [1:0]  dither_delay;
  logic        access_active;
  logic [3:0]  table_access_active;
  logic [3:0]  stats_access_active;
  logic        access_write;
  logic [6:0]  access_entry;
  logic [63:0] access_wdata;
  logic [3:0][63:0] table_rdata;
  logic [3:0][63:0] stats_rdata;

  // Access bridge
  logic        bridge_down;
  logic        bridge_request;
  logic        bridge_write;
  logic [13:2] bridge_address;
  logic [31:0] bridge_wdata;
  logic        bridge_response;
  logic        bridge_error;
  logic [31:0] bridge_rdata;
  logic        adc_ready;
  logic        adc_request;
  logic        adc_request_write;
  logic [13:2] adc_request_address;
  logic [31:0] adc_request_wdata;
  logic        adc_response;
  logic        adc_response_error;
  logic [31:0] adc_response_rdata;

  // Lanes, in the order IA, IB, QA, QB
  logic [3:0][44:0]        count_captured;
  logic [3:0][6:0]         code;
  logic [3:0]              code_valid;
  logic [3:0][33:0]        y_full;
  logic [3:0]              y_valid;
  logic [3:0][31:0]        delta;
  logic [3:0][16:0]        error;
  logic [3:0]              dither_a_code;
  logic [3:0]              dither_b_code;
  logic [15:0]             average_i;
  logic [15:0]             average_q;
  logic                    average_valid_i;
  logic                    average_valid_q;
  logic                    delta_valid_i;
  logic                    delta_valid_q;

  // Decimation and stream
  logic [18:0] cic_i;
  logic [18:0] cic_q;
  logic        cic_valid;
  logic        fifo_overflow;
  logic [37:0] fifo_data;
  logic        fifo_valid;
  logic [18:0] hb1_i;
  logic [18:0] hb1_q;
  logic        hb1_valid;
  logic        hb1_busy;
  logic [18:0] hb2_i;
  logic [18:0] hb2_q;
  logic        hb2_valid;
  logic        hb2_busy;
  logic        dsp_run;
  logic        stream_overflow;
  logic [15:0] drop_count;
  logic        clear_overflow;

  // Test ports
  // The scan chains are stitched into the netlist after placement, so the RTL only ties
  // the chain outputs low.
  logic unused_scan_in;

  assign unused_scan_in = ^{scan_in, axi_reset_hold};
  assign scan_out = 16'd0;

  // adc clocks and reset
  clock_controller u_adc_clock_controller (
    .fast_clk  (adc_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (adc_ctrl_clk)
  );

  reset_sync u_adc_reset_sync (
    .clk        (adc_ctrl_clk),
    .rst_n      (adc_rst_n),
    .reset_hold (adc_reset_hold),
    .reset      (adc_reset)
  );

  clock_gate u_adc_root_gate (
    .clk         (adc_ctrl_clk),
    .enable      (adc_root_enable),
    .test_enable (scan_en),
    .gated_clk   (adc_gclk)
  );

  // The root enable already covers running, draining and reset hold
  assign adc_macro_enable = adc_root_enable || access_active;

  clock_gate u_adc_macro_gate (
    .clk         (adc_ctrl_clk),
    .enable      (adc_macro_enable),
    .test_enable (scan_en),
    .gated_clk   (adc_mclk)
  );

  // dsp clocks and reset
  clock_controller u_dsp_clock_controller (
    .fast_clk  (dsp_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (dsp_ctrl_clk)
  );

  reset_sync u_dsp_reset_sync (
    .clk        (dsp_ctrl_clk),
    .rst_n      (dsp_rst_n),
    .reset_hold (dsp_reset_hold),
    .reset      (dsp_reset)
  );

  clock_gate u_dsp_root_gate (
    .clk         (dsp_ctrl_clk),
    .enable      (dsp_root_enable),
    .test_enable (scan_en),
    .gated_clk   (dsp_gclk)
  );

  // axi clock and reset
  clock_mux u_axi_clock_mux (
    .clk_a   (axi_clk),
    .clk_b   (scan_clk),
    .select  (scan_mode),
    .clk_out (axi_clk_int)
  );

  reset_sync u_axi_reset_sync (
    .clk        (axi_clk_int),
    .rst_n      (axi_rst_n),
    .reset_hold (axi_reset_hold),
    .reset      (axi_reset)
  );

  // Run control
  run_control #(
    .DOMAIN ("adc")
  ) u_run_control_adc (
    .clk          (adc_ctrl_clk),
    .reset        (adc_reset),
    .reset_hold   (adc_reset_hold),
    .run          (run),
    .delay_select (dither_delay),
    .busy         (1'b0),
    .root_enable  (adc_root_enable),
    .stopped      (adc_stopped),
    .sample_valid (adc_sample_valid)
  );

  assign dsp_busy = hb1_busy || hb2_busy;

  run_control #(
    .DOMAIN ("dsp")
  ) u_run_control_dsp (
    .clk          (dsp_ctrl_clk),
    .reset        (dsp_reset),
    .reset_hold   (dsp_reset_hold),
    .run          (dsp_run),
    .delay_select (2'd0),
    .busy         (dsp_busy),
    .root_enable  (dsp_root_enable),
    .stopped      (dsp_stopped),
    .sample_valid (dsp_accept)
  );

  // Register port and access bridge
  axil_regs u_axil_regs (
    .clk             (axi_clk_int),
    .reset           (axi_reset),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .dsp_clk         (dsp_ctrl_clk),
    .dsp_reset       (dsp_reset),
    .dsp_run         (dsp_run),
    .dsp_stopped     (dsp_stopped),
    .stream_overflow (stream_overflow),
    .drop_count      (drop_count),
    .clear_overflow  (clear_overflow),
    .bridge_down     (bridge_down),
    .bridge_request  (bridge_request),
    .bridge_write    (bridge_write),
    .bridge_address  (bridge_address),
    .bridge_wdata    (bridge_wdata),
    .bridge_response (bridge_response),
    .bridge_error    (bridge_error),
    .bridge_rdata    (bridge_rdata)
  );

  access_bridge u_access_bridge (
    .axi_clk      (axi_clk_int),
    .axi_reset    (axi_reset),
    .axi_down     (bridge_down),
    .axi_request  (bridge_request),
    .axi_write    (bridge_write),
    .axi_address  (bridge_address),
    .axi_wdata    (bridge_wdata),
    .axi_response (bridge_response),
    .axi_error    (bridge_error),
    .axi_rdata    (bridge_rdata),
    .adc_clk      (adc_ctrl_clk),
    .adc_reset    (adc_reset),
    .adc_ready    (adc_ready),
    .adc_request  (adc_request),
    .adc_write    (adc_request_write),
    .adc_address  (adc_request_address),
    .adc_wdata    (adc_request_wdata),
    .adc_response (adc_response),
    .adc_error    (adc_response_error),
    .adc_rdata    (adc_response_rdata)
  );

  adc_registers u_adc_registers (
    .clk                 (adc_ctrl_clk),
    .reset               (adc_reset),
    .request             (adc_request),
    .request_write       (adc_request_write),
    .request_address     (adc_request_address),
    .request_wdata       (adc_request_wdata),
    .ready               (adc_ready),
    .response            (adc_response),
    .response_error      (adc_response_error),
    .response_rdata      (adc_response_rdata),
    .run                 (run),
    .adapt               (adapt),
    .stats_enable        (stats_enable),
    .step                (step),
    .dither_delay        (dither_delay),
    .adc_stopped         (adc_stopped),
    .fifo_overflow       (fifo_overflow),
    .access_active       (access_active),
    .table_access_active (table_access_active),
    .stats_access_active (stats_access_active),
    .access_write        (access_write),
    .access_entry        (access_entry),
    .access_wdata        (access_wdata),
    .table_rdata         (table_rdata),
    .stats_rdata         (stats_rdata)
  );

  // Capture and front end
  counter_capture u_counter_capture_ia (
    .clk       (adc_gclk),
    .count_in  (cnv_count_ia),
    .count_out (count_captured[0])
  );

  counter_capture u_counter_capture_ib (
    .clk       (adc_gclk),
    .count_in  (cnv_count_ib),
    .count_out (count_captured[1])
  );

  counter_capture u_counter_capture_qa (
    .clk       (adc_gclk),
    .count_in  (cnv_count_qa),
    .count_out (count_captured[2])
  );

  counter_capture u_counter_capture_qb (
    .clk       (adc_gclk),
    .count_in  (cnv_count_qb),
    .count_out (count_captured[3])
  );

  front_end u_front_end_ia (
    .clk          (adc_gclk),
    .reset        (adc_reset),
    .count_in     (count_captured[0]),
    .sample_valid (adc_sample_valid),
    .code         (code[0]),
    .code_valid   (code_valid[0])
  );

  front_end u_front_end_ib (
    .clk          (adc_gclk),
    .reset        (adc_reset),
    .count_in     (count_captured[1]),
    .sample_valid (adc_sample_valid),
    .code         (code[1]),
    .code_valid   (code_valid[1])
  );

  front_end u_front_end_qa (
    .clk          (adc_gclk),
    .reset        (adc_reset),
    .count_in     (count_captured[2]),
    .sample_valid (adc_sample_valid),
    .code         (code[2]),
    .code_valid   (code_valid[2])
  );

  front_end u_front_end_qb (
    .clk          (adc_gclk),
    .reset        (adc_reset),
    .count_in     (count_captured[3]),
    .sample_valid (adc_sample_valid),
    .code         (code[3]),
    .code_valid   (code_valid[3])
  );

  // Dither
  dither_gen u_dither_gen (
    .clk           (adc_gclk),
    .reset         (adc_reset),
    .delay_select  (dither_delay),
    .dither_a_out  (cnv_dither_a),
    .dither_b_out  (cnv_dither_b),
    .dither_a_code (dither_a_code),
    .dither_b_code (dither_b_code)
  );

  // Tuning tables
  tuning_correction u_tuning_correction_ia (
    .clk           (adc_gclk),
    .mem_clk       (adc_mclk),
    .reset         (adc_reset),
    .code          (code[0]),
    .code_valid    (code_valid[0]),
    .dither        (dither_a_code),
    .y_full        (y_full[0]),
    .y_valid       (y_valid[0]),
    .delta         (delta[0]),
    .delta_valid   (delta_valid_i),
    .access_active (table_access_active[0]),
    .access_write  (access_write),
    .access_entry  (access_entry),
    .access_wdata  (access_wdata),
    .access_rdata  (table_rdata[0])
  );

  tuning_correction u_tuning_correction_ib (
    .clk           (adc_gclk),
    .mem_clk       (adc_mclk),
    .reset         (adc_reset),
    .code          (code[1]),
    .code_valid    (code_valid[1]),
    .dither        (dither_b_code),
    .y_full        (y_full[1]),
    .y_valid       (y_valid[1]),
    .delta         (delta[1]),
    .delta_valid   (delta_valid_i),
    .access_active (table_access_active[1]),
    .access_write  (access_write),
    .access_entry  (access_entry),
    .access_wdata  (access_wdata),
    .access_rdata  (table_rdata[1])
  );

  tuning_correction u_tuning_correction_qa (
    .clk           (adc_gclk),
    .mem_clk       (adc_mclk),
    .reset         (adc_reset),
    .code          (code[2]),
    .code_valid    (code_valid[2]),
    .dither        (dither_a_code),
    .y_full        (y_full[2]),
    .y_valid       (y_valid[2]),
    .delta         (delta[2]),
    .delta_valid   (delta_valid_q),
    .access_active (table_access_active[2]),
    .access_write  (access_write),
    .access_entry  (access_entry),
    .access_wdata  (access_wdata),
    .access_rdata  (table_rdata[2])
  );

  tuning_correction u_tuning_correction_qb (
    .clk           (adc_gclk),
    .mem_clk       (adc_mclk),
    .reset         (adc_reset),
    .code          (code[3]),
    .code_valid    (code_valid[3]),
    .dither        (dither_b_code),
    .y_full        (y_full[3]),
    .y_valid       (y_valid[3]),
    .delta         (delta[3]),
    .delta_valid   (delta_valid_q),
    .access_active (table_access_active[3]),
    .access_write  (access_write),
    .access_entry  (access_entry),
    .access_wdata  (access_wdata),
    .access_rdata  (table_rdata[3])
  );

  // Pairs
  split_pair u_split_pair_i (
    .clk           (adc_gclk),
    .reset         (adc_reset),
    .y_a           (y_full[0]),
    .y_b           (y_full[1]),
    .valid         (y_valid[0] && y_valid[1]),
    .step          (step),
    .adapt         (adapt),
    .average       (average_i),
    .average_valid (average_valid_i),
    .error_a       (error[0]),
    .error_b       (error[1]),
    .delta_a       (delta[0]),
    .delta_b       (delta[1]),
    .delta_valid   (delta_valid_i),
    .agc           (agc_i)
  );

  split_pair u_split_pair_q (
    .clk           (adc_gclk),
    .reset         (adc_reset),
    .y_a           (y_full[2]),
    .y_b           (y_full[3]),
    .valid         (y_valid[2] && y_valid[3]),
    .step          (step),
    .adapt         (adapt),
    .average       (average_q),
    .average_valid (average_valid_q),
    .error_a       (error[2]),
    .error_b       (error[3]),
    .delta_a       (delta[2]),
    .delta_b       (delta[3]),
    .delta_valid   (delta_valid_q),
    .agc           (agc_q)
  );

  // Statistics
  code_statistics u_code_statistics_ia (
    .clk           (adc_gclk),
    .mem_clk       (adc_mclk),
    .reset         (adc_reset),
    .code          (code[0]),
    .code_valid    (code_valid[0]),
    .enable        (stats_enable),
    .error         (error[0]),
    .access_active (stats_access_active[0]),
    .access_write  (access_write),
    .access_entry  (access_entry),
    .access_wdata  (access_wdata),
    .access_rdata  (stats_rdata[0])
  );

  code_statistics u_code_statistics_ib (
    .clk           (adc_gclk),
    .mem_clk       (adc_mclk),
    .reset         (adc_reset),
    .code          (code[1]),
    .code_valid    (code_valid[1]),
    .enable        (stats_enable),
    .error         (error[1]),
    .access_active (stats_access_active[1]),
    .access_write  (access_write),
    .access_entry  (access_entry),
    .access_wdata  (access_wdata),
    .access_rdata  (stats_rdata[1])
  );

  code_statistics u_code_statistics_qa (
    .clk           (adc_gclk),
    .mem_clk       (adc_mclk),
    .reset         (adc_reset),
    .code          (code[2]),
    .code_valid    (code_valid[2]),
    .enable        (stats_enable),
    .error         (error[2]),
    .access_active (stats_access_active[2]),
    .access_write  (access_write),
    .access_entry  (access_entry),
    .access_wdata  (access_wdata),
    .access_rdata  (stats_rdata[2])
  );

  code_statistics u_code_statistics_qb (
    .clk           (adc_gclk),
    .mem_clk       (adc_mclk),
    .reset         (adc_reset),
    .code          (code[3]),
    .code_valid    (code_valid[3]),
    .enable        (stats_enable),
    .error         (error[3]),
    .access_active (stats_access_active[3]),
    .access_write  (access_write),
    .access_entry  (access_entry),
    .access_wdata  (access_wdata),
    .access_rdata  (stats_rdata[3])
  );

  // CIC and crossing to the dsp domain
  cic_decimator u_cic_decimator (
    .clk       (adc_gclk),
    .reset     (adc_reset),
    .in_i      (average_i),
    .in_q      (average_q),
    .in_valid  (average_valid_i && average_valid_q),
    .out_i     (cic_i),
    .out_q     (cic_q),
    .out_valid (cic_valid)
  );

  sample_fifo u_sample_fifo (
    .wr_clk      (adc_ctrl_clk),
    .wr_reset    (adc_reset),
    .wr_data     ({cic_q, cic_i}),
    .wr_valid    (cic_valid),
    .wr_overflow (fifo_overflow),
    .rd_clk      (dsp_ctrl_clk),
    .rd_reset    (dsp_reset),
    .rd_data     (fifo_data),
    .rd_valid    (fifo_valid)
  );

  // Half-bands and stream
  halfband_decimator #(
    .TAPS  (HB1_TAPS),
    .STAGE (1)
  ) u_halfband_decimator_1 (
    .clk       (dsp_gclk),
    .reset     (dsp_reset),
    .in_i      (fifo_data[18:0]),
    .in_q      (fifo_data[37:19]),
    .in_valid  (fifo_valid && dsp_accept),
    .out_i     (hb1_i),
    .out_q     (hb1_q),
    .out_valid (hb1_valid),
    .busy      (hb1_busy)
  );

  halfband_decimator #(
    .TAPS  (halfband_coefficients_pkg::HB2_TAPS),
    .STAGE (2)
  ) u_halfband_decimator_2 (
    .clk       (dsp_gclk),
    .reset     (dsp_reset),
    .in_i      (hb1_i),
    .in_q      (hb1_q),
    .in_valid  (hb1_valid),
    .out_i     (hb2_i),
    .out_q     (hb2_q),
    .out_valid (hb2_valid),
    .busy      (hb2_busy)
  );

  stream_out u_stream_out (
    .clk            (dsp_ctrl_clk),
    .reset          (dsp_reset),
    .in_i           (hb2_i),
    .in_q           (hb2_q),
    .in_valid       (hb2_valid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .overflow       (stream_overflow),
    .drop_count     (drop_count),
    .clear_overflow (clear_overflow)
  );

endmodule
