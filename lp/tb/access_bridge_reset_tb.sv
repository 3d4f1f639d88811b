// Register accesses through the access bridge caught by an adc reset, in every order of acknowledge and reset
`timescale 1ns/1ps

module access_bridge_reset_tb;

  import clock_periods_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int WAIT_CYCLES = 400;
  localparam int ACK_CYCLES[3] = '{1, 4, 9};
  localparam real ADC_SHIFTS_NS[3] = '{0.0, 0.071, 0.313};
  localparam int RESET_DELAY_MAX = 44;

  logic        adc_clk = 0;
  logic        dsp_clk = 0;
  logic        axi_clk = 0;
  logic        adc_reset = 1;
  logic        axi_reset = 1;
  logic        dsp_reset = 1;

  // AXI master
  logic [13:0] awaddr = '0;
  logic        awvalid = 0;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 0;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 0;
  logic [13:0] araddr = '0;
  logic        arvalid = 0;
  logic        arready;
  logic        awready;
  logic        wready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 0;

  // Register port to bridge
  logic        bridge_down;
  logic        bridge_request;
  logic        bridge_write;
  logic [13:2] bridge_address;
  logic [31:0] bridge_wdata;
  logic        bridge_response;
  logic        bridge_error;
  logic [31:0] bridge_rdata;

  // Bridge to adc register model
  logic        adc_ready;
  logic        adc_request;
  logic        adc_write;
  logic [13:2] adc_address;
  logic [31:0] adc_wdata;
  logic        adc_response = 0;
  logic        adc_error = 0;
  logic [31:0] adc_rdata = '0;

  logic        dsp_run;
  logic        clear_overflow;

  axil_regs u_axil_regs (
    .clk             (axi_clk),
    .reset           (axi_reset),
    .s_axil_awaddr   (awaddr),
    .s_axil_awvalid  (awvalid),
    .s_axil_awready  (awready),
    .s_axil_wdata    (wdata),
    .s_axil_wstrb    (wstrb),
    .s_axil_wvalid   (wvalid),
    .s_axil_wready   (wready),
    .s_axil_bresp    (bresp),
    .s_axil_bvalid   (bvalid),
    .s_axil_bready   (bready),
    .s_axil_araddr   (araddr),
    .s_axil_arvalid  (arvalid),
    .s_axil_arready  (arready),
    .s_axil_rdata    (rdata),
    .s_axil_rresp    (rresp),
    .s_axil_rvalid   (rvalid),
    .s_axil_rready   (rready),
    .dsp_clk         (dsp_clk),
    .dsp_reset       (dsp_reset),
    .dsp_run         (dsp_run),
    .dsp_stopped     (1'b1),
    .stream_overflow (1'b0),
    .drop_count      (16'd0),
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
    .axi_clk      (axi_clk),
    .axi_reset    (axi_reset),
    .axi_down     (bridge_down),
    .axi_request  (bridge_request),
    .axi_write    (bridge_write),
    .axi_address  (bridge_address),
    .axi_wdata    (bridge_wdata),
    .axi_response (bridge_response),
    .axi_error    (bridge_error),
    .axi_rdata    (bridge_rdata),
    .adc_clk      (adc_clk),
    .adc_reset    (adc_reset),
    .adc_ready    (adc_ready),
    .adc_request  (adc_request),
    .adc_write    (adc_write),
    .adc_address  (adc_address),
    .adc_wdata    (adc_wdata),
    .adc_response (adc_response),
    .adc_error    (adc_error),
    .adc_rdata    (adc_rdata)
  );

  // Clocks
  // adc_clk can be shifted against axi_clk between trials by stretching one low phase.
  real adc_shift_ns = 0.0;

  initial begin : adc_clock
    real next_edge;
    #0.05;
    next_edge = $realtime;
    forever begin
      next_edge += ADC_PERIOD_NS / 2.0;
      if (adc_clk && adc_shift_ns != 0.0) begin
        next_edge += adc_shift_ns;
        adc_shift_ns = 0.0;
      end
      #(next_edge - $realtime);
      adc_clk = ~adc_clk;
    end
  end

  // axi_clk rises with every second dsp_clk edge, as on the chip
  localparam real AXI_START_NS = 0.3217;

  initial begin : dsp_clock
    #(AXI_START_NS);
    forever begin
      dsp_clk = ~dsp_clk;
      #(DSP_PERIOD_NS / 2.0);
    end
  end

  initial begin : axi_clock
    #(AXI_START_NS);
    forever begin
      axi_clk = ~axi_clk;
      #(AXI_PERIOD_NS / 2.0);
    end
  end

  // adc register model
  // A write lands on the edge that takes the request, the answer follows after ack_cycles. The
  // words keep their value through adc_reset, as the table memories do, so that the bench can
  // tell whether a write caught by the reset took effect.
  int          ack_cycles = 1;
  logic [31:0] model_words[4];
  logic        model_busy = 0;
  int          model_count = 0;
  int          model_requests = 0;

  assign adc_ready = !model_busy && !adc_request;

  always @(posedge adc_clk) begin
    adc_response <= 1'b0;
    if (adc_reset) begin
      model_busy <= 1'b0;
    end else if (adc_request) begin
      model_requests++;
      adc_rdata <= adc_write ? 32'd0 : model_words[adc_address[3:2]];
      if (adc_write) begin
        model_words[adc_address[3:2]] <= adc_wdata;
      end
      if (ack_cycles <= 1) begin
        adc_response <= 1'b1;
      end else begin
        model_busy <= 1'b1;
        model_count <= ack_cycles - 1;
      end
    end else if (model_busy) begin
      model_count <= model_count - 1;
      if (model_count == 1) begin
        model_busy <= 1'b0;
        adc_response <= 1'b1;
      end
    end
  end

  // Arrival of acknowledge and reset at the axi end
  // The bridge raises ack on the adc edge that takes the model's answer, and freezes on the adc
  // edge that takes adc_reset. Both cross through like synchronizers, so the order in which the
  // axi end sees them is the order of the first axi_clk edge after each of these adc edges.
  // An axi_clk edge at the same instant as the adc edge takes the old value.
  realtime ack_time = -1.0;
  realtime cause_time = -1.0;
  realtime ack_arrival = -1.0;
  realtime cause_arrival = -1.0;

  always @(posedge adc_clk) begin
    if (adc_reset && cause_time < 0.0) begin
      cause_time = $realtime;
    end
    if (adc_response && !adc_reset && cause_time < 0.0 && ack_time < 0.0) begin
      ack_time = $realtime;
    end
  end

  always @(posedge axi_clk) begin
    if (ack_time >= 0.0 && ack_arrival < 0.0 && $realtime > ack_time) begin
      ack_arrival = $realtime;
    end
    if (cause_time >= 0.0 && cause_arrival < 0.0 && $realtime > cause_time) begin
      cause_arrival = $realtime;
    end
  end

  // Every response on the bus belongs to an access
  int accesses_issued = 0;
  int responses_seen = 0;

  always @(posedge axi_clk) begin
    if ((bvalid && bready) || (rvalid && rready)) begin
      responses_seen++;
      assert (responses_seen <= accesses_issued)
      else fail($sformatf("response at %.3f ns with no access open", $realtime));
    end
  end

  // Checks
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL bridge-reset: %s", message);
    end
  endtask

  // AXI accesses
  // The master drives on the clock edge and samples the values from before it, as the port does.
  typedef struct {
    logic [1:0]  response;
    logic [31:0] data;
    realtime     valid_time;
    realtime     done_time;
    bit          timed_out;
  } result_t;

  task automatic wait_accept(input bit write, output bit timed_out);
    int cycles = 0;
    do begin
      @(posedge axi_clk);
      cycles++;
    end while (!(write ? awready : arready) && cycles < WAIT_CYCLES);
    timed_out = (cycles >= WAIT_CYCLES);
  endtask

  task automatic access(input bit write, input logic [13:0] address, input logic [31:0] data,
                        input int ready_delay, output result_t result);
    int cycles = 0;
    bit timed_out;
    result.timed_out = 0;
    accesses_issued++;

    if (write) begin
      awaddr <= address;
      wdata <= data;
      wstrb <= 4'b1111;
      awvalid <= 1'b1;
      wvalid <= 1'b1;
    end else begin
      araddr <= address;
      arvalid <= 1'b1;
    end
    wait_accept(write, timed_out);
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    arvalid <= 1'b0;

    do begin
      @(posedge axi_clk);
      cycles++;
    end while (!(write ? bvalid : rvalid) && cycles < WAIT_CYCLES);
    result.valid_time = $realtime;
    if (timed_out || cycles >= WAIT_CYCLES) begin
      result.timed_out = 1;
      fail($sformatf("%s of 0x%03h got no response", write ? "write" : "read", address));
      return;
    end

    repeat (ready_delay) @(posedge axi_clk);
    bready <= write;
    rready <= !write;
    @(posedge axi_clk);
    result.response = write ? bresp : rresp;
    result.data = write ? 32'd0 : rdata;
    result.done_time = $realtime;
    bready <= 1'b0;
    rready <= 1'b0;
  endtask

  task automatic wait_bridge_up;
    int cycles = 0;
    while (bridge_down && cycles < WAIT_CYCLES) begin
      @(posedge axi_clk);
      cycles++;
    end
    assert (!bridge_down) else fail($sformatf("bridge still down at %.3f ns", $realtime));
    @(posedge axi_clk);
  endtask

  // Tally of orders
  int held_reads = 0;
  int held_writes = 0;
  int held_before_valid = 0;
  int held_on_bus = 0;
  int error_reads = 0;
  int error_ties = 0;
  int error_writes_done = 0;
  int error_writes_lost = 0;
  int after_access = 0;
  int refused = 0;
  int normal = 0;

  // Phase of each reset against axi_clk, in 10 ps steps
  bit reset_phases[int];

  function automatic void note_phase(input realtime time_ns);
    real offset = time_ns - AXI_START_NS;
    offset -= AXI_PERIOD_NS * $floor(offset / AXI_PERIOD_NS);
    reset_phases[int'($floor(offset / 0.01))] = 1;
  endfunction

  // One trial
  // An access starts, adc_reset rises reset_delay adc cycles later and stays up while one more
  // access is refused, and after the bridge is back a write and a read must pass normally.
  task automatic trial(input bit write, input int reset_delay, input int ready_delay, input int index);
    logic [13:0] address = 14'h100 + 14'(4 * (index % 4));
    logic [31:0] token = $urandom;
    logic [31:0] previous;
    logic [31:0] expected_data;
    int requests_before;
    bit ack_first;
    bit reset_during;
    result_t result;
    result_t extra;
    result_t check_write;
    result_t check_read;
    string label;

    for (int word = 0; word < 4; word++) begin
      model_words[word] = $urandom;
    end
    previous = model_words[address[3:2]];
    ack_time = -1.0;
    cause_time = -1.0;
    ack_arrival = -1.0;
    cause_arrival = -1.0;
    label = $sformatf("%s 0x%03h, ack after %0d, reset after %0d adc cycles", write ? "write" : "read", address,
                      ack_cycles, reset_delay);

    @(posedge axi_clk);
    fork
      access(write, address, token, ready_delay, result);
      begin
        repeat (reset_delay) @(posedge adc_clk);
        adc_reset <= 1'b1;
      end
    join
    if (result.timed_out) return;

    if (cause_time >= 0.0) note_phase(cause_time);
    ack_first = (ack_arrival >= 0.0) && (cause_arrival < 0.0 || ack_arrival < cause_arrival);
    reset_during = (cause_arrival >= 0.0) && (cause_arrival <= result.done_time);

    // Held response, or SLVERR with a write that may have landed
    if (ack_first) begin
      expected_data = write ? 32'd0 : previous;
      assert (result.response == OKAY && result.data == expected_data)
      else fail($sformatf("%s: acknowledge first, got resp %0d data 0x%08h, expected OKAY 0x%08h",
                          label, result.response, result.data, expected_data));
      if (write) begin
        assert (model_words[address[3:2]] == token)
        else fail($sformatf("%s: OKAY but the write did not take effect", label));
      end
      if (reset_during) begin
        if (write) held_writes++; else held_reads++;
        if (cause_arrival < result.valid_time) held_before_valid++; else held_on_bus++;
      end else begin
        after_access++;
      end
    end else begin
      assert (cause_arrival >= 0.0 && result.response == SLVERR && result.data == 32'd0)
      else fail($sformatf("%s: reset first, got resp %0d data 0x%08h, expected SLVERR 0", label,
                          result.response, result.data));
      if (ack_arrival >= 0.0 && ack_arrival == cause_arrival) error_ties++;
      if (!write) error_reads++;
      else if (model_words[address[3:2]] == token) error_writes_done++;
      else error_writes_lost++;
    end

    // Refused while the adc end is held in reset
    requests_before = model_requests;
    repeat (4) @(posedge adc_clk);
    @(posedge axi_clk);
    access(!write, address ^ 14'h4, token ^ 32'hffff_ffff, 0, extra);
    assert (extra.timed_out || (extra.response == SLVERR && extra.data == 32'd0 && model_requests == requests_before))
    else fail($sformatf("%s: access during reset got resp %0d data 0x%08h, %0d requests reached the adc end",
                        label, extra.response, extra.data, model_requests - requests_before));
    refused++;

    @(posedge adc_clk);
    adc_reset <= 1'b0;

    // Back to normal
    wait_bridge_up();
    token = $urandom;
    access(1'b1, address, token, 0, check_write);
    access(1'b0, address, 32'd0, 1, check_read);
    assert (!check_write.timed_out && !check_read.timed_out && check_write.response == OKAY
            && check_read.response == OKAY && check_read.data == token && model_words[address[3:2]] == token)
    else fail($sformatf("%s: access after the reset got resp %0d/%0d data 0x%08h, expected OKAY 0x%08h",
                        label, check_write.response, check_read.response, check_read.data, token));
    normal++;
  endtask

  // Run
  initial begin : run
    realtime start_ns;
    int index;

    if (judge_periods("bridge-reset", '{"adc_clk", "dsp_clk", "axi_clk"}) != 0) begin
      failures++;
    end

    repeat (20) @(posedge axi_clk);
    dsp_reset <= 1'b0;
    adc_reset <= 1'b0;
    repeat (4) @(posedge axi_clk);
    axi_reset <= 1'b0;
    wait_bridge_up();
    start_ns = $realtime;
    index = 0;

    foreach (ADC_SHIFTS_NS[shift]) begin
      foreach (ACK_CYCLES[delay]) begin
        ack_cycles = ACK_CYCLES[delay];
        for (int reset_delay = 0; reset_delay <= RESET_DELAY_MAX; reset_delay++) begin
          for (int write = 0; write < 2; write++) begin
            adc_shift_ns = ADC_SHIFTS_NS[shift] * (reset_delay % 3);
            trial(write, reset_delay, (reset_delay % 4 == 1) ? 3 : 0, index);
            index++;
          end
        end
      end
    end

    repeat (2) @(posedge axi_clk);
    $display("NOTE bridge-reset: %0d trials in %.1f us of simulated time", index, ($realtime - start_ns) / 1000.0);
    $display("NOTE bridge-reset: held response: %0d reads, %0d writes (reset seen %0d times before VALID, %0d times while VALID waited for READY)",
             held_reads, held_writes, held_before_valid, held_on_bus);
    $display("NOTE bridge-reset: SLVERR: %0d reads, %0d writes that took effect, %0d writes that did not (%0d with both on one axi_clk edge)",
             error_reads, error_writes_done, error_writes_lost, error_ties);
    $display("NOTE bridge-reset: %0d resets after the access, %0d accesses refused during reset, %0d normal write and read pairs after",
             after_access, refused, normal);

    // Each order must have been reached, or the sweep has drifted off the handshake
    assert (held_reads > 0 && held_writes > 0 && held_before_valid > 0 && held_on_bus > 0)
    else fail("no trial had the acknowledge reach the axi end first with the reset during the access");
    assert (error_reads > 0 && error_writes_done > 0 && error_writes_lost > 0 && error_ties > 0)
    else fail("no trial had the reset reach the axi end first for both reads and writes");
    assert (after_access > 0) else fail("no trial reset the adc end with no access open");
    assert (responses_seen == accesses_issued)
    else fail($sformatf("%0d responses to %0d accesses", responses_seen, accesses_issued));
    assert (reset_phases.num() >= 12) else fail($sformatf("resets fell at only %0d phases of axi_clk", reset_phases.num()));

    if (failures == 0) begin
      $display("PASS bridge-reset: %0d accesses with an adc reset in every order, at %0d phases of axi_clk",
               index, reset_phases.num());
      $finish;
    end
    $display("FAIL bridge-reset: %0d failures", failures);
    $fatal(1, "bridge-reset failed");
  end

  initial begin : watchdog
    #2ms;
    $display("FAIL bridge-reset: watchdog at %.1f us", $realtime / 1000.0);
    $fatal(1, "bridge-reset watchdog");
  end

endmodule
