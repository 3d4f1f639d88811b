// Run and stop sequencing for one fast domain (adc or dsp).
// A start opens the root gate and, once the pipeline holds fresh data, raises sample_valid. A stop
// drops sample_valid at once and keeps the gate open for a fixed drain, and in the dsp domain
// also until the half-bands report empty, before the gate closes and stopped is set. The adc
// copy raises sample_valid with the capture output of the sample launched at g + L,
// where g is the first gated edge. The dsp copy uses sample_valid as the accept enable of the
// FIFO output, so the FIFO is read and its words dropped while the domain is stopped.
module run_control #(
  parameter string DOMAIN = "adc"
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       reset_hold,
  input  logic       run,
  input  logic [1:0] delay_select,
  input  logic       busy,
  output logic       root_enable,
  output logic       stopped,
  output logic       sample_valid
);

  // In the adc domain the last valid sample writes its table entry ten edges after valid
  // falls and the CIC and FIFO need at most 16 more, so 32 covers them with margin.
  localparam int          DRAIN_CYCLES = (DOMAIN == "adc") ? 32 : 8;
  localparam logic [5:0]  DRAIN_LOAD = 6'(DRAIN_CYCLES - 1);

  typedef enum logic [1:0] {
    STOPPED  = 2'd0,
    STARTING = 2'd1,
    RUNNING  = 2'd2,
    DRAINING = 2'd3
  } state_t;

  state_t     state;
  logic       gate_enable;
  logic [3:0] start_count;
  logic [5:0] drain_count;
  logic [3:0] start_load;

  // Gate edge g follows the edge that sets gate_enable. The adc sample launched at g + L
  // leaves the capture on edge g + L + 2, which is L + 3 edges after the start.
  assign start_load = (DOMAIN == "adc") ? 4'd5 + 4'(delay_select) : 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STOPPED;
      gate_enable <= 1'b0;
      stopped <= 1'b1;
      sample_valid <= 1'b0;
      start_count <= 4'd0;
      drain_count <= 6'd0;
    end else begin
      case (state)
        STOPPED: begin
          if (run) begin
            state <= STARTING;
            gate_enable <= 1'b1;
            stopped <= 1'b0;
            start_count <= start_load;
          end
        end

        // A stop requested while starting waits until the pipeline is full
        STARTING: begin
          if (start_count == 4'd1) begin
            if (run) begin
              state <= RUNNING;
              sample_valid <= 1'b1;
            end else begin
              state <= DRAINING;
              drain_count <= DRAIN_LOAD;
            end
          end else begin
            start_count <= start_count - 4'd1;
          end
        end

        RUNNING: begin
          if (!run) begin
            state <= DRAINING;
            sample_valid <= 1'b0;
            drain_count <= DRAIN_LOAD;
          end
        end

        // A start requested while draining waits for the gate to close once
        DRAINING: begin
          if (drain_count != 6'd0) begin
            drain_count <= drain_count - 6'd1;
          end else if (!busy) begin
            state <= STOPPED;
            gate_enable <= 1'b0;
            stopped <= 1'b1;
          end
        end

        default: begin
          state <= STOPPED;
        end
      endcase
    end
  end

  // Open the gate while the reset is held and while the retimed reset is up. reset_hold opens it
  // at once, and the reset term keeps it open for every edge on which the ungated logic sees the
  // reset, even after a reset pulse that set only the second flop of the synchronizer.
  assign root_enable = gate_enable || reset_hold || reset;

endmodule
