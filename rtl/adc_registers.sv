// adc-domain registers and the engine that serves bridge accesses to them and to the lane macros.
// Control and status registers answer in one cycle. A table or statistics access is first judged
// against the window rules (tables only while stopped, statistics only while idle), then drives
// the lane's access port for three macro edges, reading or committing a whole 64-bit entry.
// Writes to word 0 of an entry only load a staging register, so word 1 commits both halves.
module adc_registers (
  input  logic                  clk,
  input  logic                  reset,

  // Bridge port
  input  logic                  request,
  input  logic                  request_write,
  input  logic [13:2]           request_address,
  input  logic [31:0]           request_wdata,
  output logic                  ready,
  output logic                  response,
  output logic                  response_error,
  output logic [31:0]           response_rdata,

  // Control and status
  output logic                  run,
  output logic                  adapt,
  output logic                  stats_enable,
  output logic [4:0]            step,
  output logic [1:0]            dither_delay,
  input  logic                  adc_stopped,
  input  logic                  fifo_overflow,

  // Lane access ports
  output logic                  access_active,
  output logic [3:0]            table_access_active,
  output logic [3:0]            stats_access_active,
  output logic                  access_write,
  output logic [6:0]            access_entry,
  output logic [63:0]           access_wdata,
  input  logic [3:0][63:0]      table_rdata,
  input  logic [3:0][63:0]      stats_rdata
);

  localparam logic [4:0] STEP_RESET = 5'd12;

  // Last statistics write lands six edges after the code register, well inside this count
  localparam logic [3:0] STATS_DRAIN = 4'd15;

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    MACRO = 2'd1
  } engine_t;

  engine_t     engine;
  logic [1:0]  macro_count;
  logic        macro_stats;
  logic        macro_word;
  logic [1:0]  macro_lane;
  logic        fifo_overflow_flag;
  logic [3:0]  stats_drain_count;
  logic [31:0] table_stage;
  logic [31:0] stats_stage;
  logic [63:0] entry_rdata;

  logic        is_register;
  logic        is_table;
  logic        is_stats;
  logic [1:0]  lane;
  logic [6:0]  entry;
  logic        word;
  logic        window_open;
  logic [31:0] register_rdata;
  logic        stats_idle;

  // Address decode
  assign is_register = (request_address[13:4] == 10'h010);
  assign is_table = (request_address[13:12] == 2'b01);
  assign is_stats = (request_address[13:12] == 2'b10);
  assign lane = request_address[11:10];
  assign entry = request_address[9:3];
  assign word = request_address[2];

  // Tables are refused while RUN is set even if the lanes have not left the stopped state yet
  assign window_open = is_table ? (adc_stopped && !run) : stats_idle;

  always_comb begin
    case (request_address[3:2])
      2'd0: register_rdata = {29'd0, stats_enable, adapt, run};
      2'd1: register_rdata = {29'd0, fifo_overflow_flag, stats_idle, adc_stopped};
      2'd2: register_rdata = {27'd0, step};
      default: register_rdata = {30'd0, dither_delay};
    endcase
  end

  assign ready = (engine == IDLE) && !request;

  // Statistics drain
  always_ff @(posedge clk) begin
    if (reset) begin
      stats_drain_count <= 4'd0;
    end else if (stats_enable) begin
      stats_drain_count <= STATS_DRAIN;
    end else if (stats_drain_count != 4'd0) begin
      stats_drain_count <= stats_drain_count - 4'd1;
    end
  end

  assign stats_idle = !stats_enable && (stats_drain_count == 4'd0);

  // Access engine
  always_ff @(posedge clk) begin
    response <= 1'b0;

    if (reset) begin
      engine <= IDLE;
      access_active <= 1'b0;
      table_access_active <= 4'd0;
      stats_access_active <= 4'd0;
      access_write <= 1'b0;
      run <= 1'b0;
      adapt <= 1'b0;
      stats_enable <= 1'b0;
      step <= STEP_RESET;
      dither_delay <= 2'd0;
      fifo_overflow_flag <= 1'b0;
    end else begin
      if (fifo_overflow) begin
        fifo_overflow_flag <= 1'b1;
      end

      case (engine)
        IDLE: begin
          if (request) begin
            response_error <= 1'b0;
            response_rdata <= 32'd0;

            if (is_register && request_write) begin
              response <= 1'b1;
              case (request_address[3:2])
                2'd0: begin
                  run <= request_wdata[0];
                  adapt <= request_wdata[1];
                  stats_enable <= request_wdata[2];
                end
                2'd1: begin
                  if (request_wdata[2] && !fifo_overflow) begin
                    fifo_overflow_flag <= 1'b0;
                  end
                end
                2'd2: begin
                  step <= request_wdata[4:0];
                end
                default: begin
                  dither_delay <= request_wdata[1:0];
                end
              endcase
            end else if (is_register) begin
              response <= 1'b1;
              response_rdata <= register_rdata;
            end else if ((is_table || is_stats) && !window_open) begin
              response <= 1'b1;
              response_error <= 1'b1;
            end else if ((is_table || is_stats) && request_write && !word) begin
              response <= 1'b1;
              if (is_table) begin
                table_stage <= request_wdata;
              end else begin
                stats_stage <= request_wdata;
              end
            end else if (is_table || is_stats) begin
              engine <= MACRO;
              macro_count <= 2'd2;
              macro_stats <= is_stats;
              macro_word <= word;
              macro_lane <= lane;
              access_active <= 1'b1;
              table_access_active <= is_table ? 4'(1) << lane : 4'd0;
              stats_access_active <= is_stats ? 4'(1) << lane : 4'd0;
              access_write <= request_write;
              access_entry <= entry;
              access_wdata <= {request_wdata, is_table ? table_stage : stats_stage};
            end else begin
              response <= 1'b1;
              response_error <= 1'b1;
            end
          end
        end

        // The macro gate opens on the edge after access_active rises, so the macro sees the
        // access on three edges. Repeating a read or the same write is harmless, and the read
        // data taken here comes from the second of them.
        MACRO: begin
          if (macro_count != 2'd0) begin
            macro_count <= macro_count - 2'd1;
          end else begin
            engine <= IDLE;
            access_active <= 1'b0;
            table_access_active <= 4'd0;
            stats_access_active <= 4'd0;
            access_write <= 1'b0;
            response <= 1'b1;
            response_rdata <= macro_word ? entry_rdata[63:32] : entry_rdata[31:0];
          end
        end

        default: begin
          engine <= IDLE;
        end
      endcase
    end
  end

  assign entry_rdata = macro_stats ? stats_rdata[macro_lane] : table_rdata[macro_lane];

endmodule
