// AXI4-Stream output of the decimated samples
//
// Each 19-bit sample pair is rounded to 16 bits and queued in a four-entry skid
// buffer whose head drives the stream directly. A sample that finds the buffer full
// is dropped and counted, and the count saturates.

module stream_out (
  input  logic        clk,
  input  logic        reset,
  input  logic [18:0] in_i,
  input  logic [18:0] in_q,
  input  logic        in_valid,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        overflow,
  output logic [15:0] drop_count,
  input  logic        clear_overflow
);

  localparam int DEPTH = 4;

  logic [15:0]      rounded [2];
  logic [31:0]      word;
  logic [31:0]      entry [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [31:0]      shifted [DEPTH];
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] load;
  logic             pop;
  logic             drop;

  // Round to 16 bits
  always_comb begin
    logic signed [19:0] scaled [2];
    scaled[0] = ($signed({in_i[18], in_i}) + 20'sd4) >>> 3;
    scaled[1] = ($signed({in_q[18], in_q}) + 20'sd4) >>> 3;
    for (int c = 0; c < 2; c++) begin
      if (scaled[c] > 20'sd32767) begin
        rounded[c] = 16'h7fff;
      end else if (scaled[c] < -20'sd32768) begin
        rounded[c] = 16'h8000;
      end else begin
        rounded[c] = scaled[c][15:0];
      end
    end
  end

  assign word = {rounded[1], rounded[0]};

  // Skid buffer, head at entry 0
  assign pop = entry_valid[0] & m_axis_tready;

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      shifted[i] = pop ? entry[i+1] : entry[i];
    end
    shifted[DEPTH-1] = entry[DEPTH-1];
    shifted_valid = pop ? {1'b0, entry_valid[DEPTH-1:1]} : entry_valid;
    for (int i = 0; i < DEPTH; i++) begin
      load[i] = in_valid & ~shifted_valid[i] & ((i == 0) || shifted_valid[i-1]);
    end
  end

  assign drop = in_valid & shifted_valid[DEPTH-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid | load;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= load[i] ? word : shifted[i];
    end
  end

  // tvalid is forced low from the first reset cycle, before the entries have cleared
  assign m_axis_tdata = entry[0];
  assign m_axis_tvalid = entry_valid[0] & ~reset;

  // Drop count and sticky overflow
  always_ff @(posedge clk) begin
    if (reset) begin
      overflow <= 1'b0;
      drop_count <= '0;
    end else if (drop) begin
      overflow <= 1'b1;
      if (clear_overflow) begin
        drop_count <= 16'd1;
      end else if (drop_count != 16'hffff) begin
        drop_count <= drop_count + 1'b1;
      end
    end else if (clear_overflow) begin
      overflow <= 1'b0;
      drop_count <= '0;
    end
  end

endmodule
