// Register access crossing from the axi domain to the adc domain.
// One access at a time travels as a 4-phase request/acknowledge: the axi end holds the request
// fields while req is up, the adc end holds the response fields while ack is up, and only req,
// ack and the reset flags pass through synchronizers. A reset of either domain resets both ends
// together through a flag handshake in which each end clears its own handshake flop only after
// it has seen the other end frozen, and the adc end is released before the axi end. An access
// caught by such a reset is answered on the axi side with an error.
module access_bridge (
  // axi end
  input  logic        axi_clk,
  input  logic        axi_reset,
  output logic        axi_down,
  input  logic        axi_request,
  input  logic        axi_write,
  input  logic [13:2] axi_address,
  input  logic [31:0] axi_wdata,
  output logic        axi_response,
  output logic        axi_error,
  output logic [31:0] axi_rdata,

  // adc end
  input  logic        adc_clk,
  input  logic        adc_reset,
  input  logic        adc_ready,
  output logic        adc_request,
  output logic        adc_write,
  output logic [13:2] adc_address,
  output logic [31:0] adc_wdata,
  input  logic        adc_response,
  input  logic        adc_error,
  input  logic [31:0] adc_rdata
);

  typedef enum logic [1:0] {
    AXI_RUN   = 2'd0,
    AXI_ENTER = 2'd1,
    AXI_LEAVE = 2'd2
  } axi_phase_t;

  typedef enum logic [1:0] {
    ADC_RUN    = 2'd0,
    ADC_FROZEN = 2'd1,
    ADC_RESET  = 2'd2
  } adc_phase_t;

  axi_phase_t  axi_phase;
  logic        pending;
  logic        req;
  logic        request_write;
  logic [13:2] request_address;
  logic [31:0] request_wdata;
  logic        ack_seen;
  logic        adc_flag_seen;
  logic        adc_cause_seen;
  logic        axi_flag;

  adc_phase_t  adc_phase;
  logic        busy;
  logic        ack;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        req_seen;
  logic        axi_flag_seen;
  logic        adc_flag;
  logic        adc_cause;

  // Crossing synchronizers
  sync_bit u_ack_sync (
    .clk (axi_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  sync_bit u_adc_flag_sync (
    .clk (axi_clk),
    .d   (adc_flag),
    .q   (adc_flag_seen)
  );

  sync_bit u_adc_cause_sync (
    .clk (axi_clk),
    .d   (adc_cause),
    .q   (adc_cause_seen)
  );

  sync_bit u_req_sync (
    .clk (adc_clk),
    .d   (req),
    .q   (req_seen)
  );

  sync_bit u_axi_flag_sync (
    .clk (adc_clk),
    .d   (axi_flag),
    .q   (axi_flag_seen)
  );

  // axi end
  // axi_reset is a cause here, not a reset: req must stay as it is until the adc end is seen
  // frozen, or a request could vanish under the adc end or appear twice to it.
  // The flags cross as single state flops (AXI_ENTER is the only state with bit 0 set, ADC_FROZEN
  // and ADC_RESET the only ones with bits 0 and 1). A decode of the state ahead of a synchronizer
  // could glitch while the state changes, and the other end might catch the glitch.
  assign axi_flag = axi_phase[0];
  assign axi_down = (axi_phase != AXI_RUN) || axi_reset || adc_cause_seen;

  always_ff @(posedge axi_clk) begin
    axi_response <= 1'b0;
    axi_error <= 1'b0;

    case (axi_phase)
      AXI_RUN: begin
        if (axi_reset || adc_cause_seen) begin
          axi_phase <= AXI_ENTER;
          pending <= 1'b0;
          axi_response <= pending || axi_request;
          axi_error <= 1'b1;
        end else begin
          if (axi_request) begin
            pending <= 1'b1;
            request_write <= axi_write;
            request_address <= axi_address;
            request_wdata <= axi_wdata;
          end

          if (pending && !req && !ack_seen) begin
            req <= 1'b1;
          end

          if (pending && req && ack_seen) begin
            req <= 1'b0;
            pending <= 1'b0;
            axi_response <= 1'b1;
            axi_error <= response_error;
            axi_rdata <= response_rdata;
          end
        end
      end

      // A request that arrives here anyway is refused at once
      AXI_ENTER: begin
        pending <= 1'b0;
        axi_response <= axi_request;
        axi_error <= 1'b1;
        if (adc_flag_seen) begin
          req <= 1'b0;
          if (!axi_reset && !adc_cause_seen) begin
            axi_phase <= AXI_LEAVE;
          end
        end
      end

      AXI_LEAVE: begin
        pending <= 1'b0;
        axi_response <= axi_request;
        axi_error <= 1'b1;
        if (adc_cause_seen) begin
          axi_phase <= AXI_ENTER;
        end else if (!adc_flag_seen) begin
          axi_phase <= AXI_RUN;
        end
      end

      default: begin
        axi_phase <= AXI_ENTER;
        pending <= 1'b0;
        axi_response <= axi_request;
        axi_error <= 1'b1;
      end
    endcase

    if (axi_reset) begin
      axi_phase <= AXI_ENTER;
    end
  end

  // adc end
  assign adc_flag = adc_phase[1];
  assign adc_cause = adc_phase[0];
  assign adc_write = request_write;
  assign adc_address = request_address;
  assign adc_wdata = request_wdata;

  always_ff @(posedge adc_clk) begin
    adc_request <= 1'b0;

    case (adc_phase)
      ADC_RUN: begin
        if (adc_reset) begin
          adc_phase <= ADC_FROZEN;
          busy <= 1'b0;
        end else if (axi_flag_seen) begin
          adc_phase <= ADC_RESET;
          busy <= 1'b0;
          ack <= 1'b0;
        end else begin
          if (req_seen && !ack && !busy && adc_ready) begin
            adc_request <= 1'b1;
            busy <= 1'b1;
          end

          if (busy && adc_response) begin
            busy <= 1'b0;
            ack <= 1'b1;
            response_error <= adc_error;
            response_rdata <= adc_rdata;
          end

          if (ack && !req_seen) begin
            ack <= 1'b0;
          end
        end
      end

      // Frozen with ack untouched until the axi end is seen in reset
      ADC_FROZEN: begin
        busy <= 1'b0;
        if (axi_flag_seen) begin
          adc_phase <= ADC_RESET;
          ack <= 1'b0;
        end
      end

      // Released once the axi end has dropped its flag and the register file is idle, so an
      // access abandoned here can never run on with request fields of the next one.
      ADC_RESET: begin
        busy <= 1'b0;
        ack <= 1'b0;
        if (!axi_flag_seen && !adc_reset && adc_ready) begin
          adc_phase <= ADC_RUN;
        end
      end

      default: begin
        adc_phase <= ADC_FROZEN;
        busy <= 1'b0;
      end
    endcase
  end

endmodule
