// Gray counters to a 7-bit code per sample
//
// Each of the 15 three-bit Gray counters is converted to binary and differenced
// modulo 8 against the same counter of the previous sample. The 15 increments are
// summed into the code (0 to 105) one cycle later. The previous sample is taken
// whether or not it is valid, because only run control knows when the stored
// counts are fresh.

module front_end (
  input  logic        clk,
  input  logic        reset,
  input  logic [44:0] count_in,
  input  logic        sample_valid,
  output logic [6:0]  code,
  output logic        code_valid
);

  localparam int COUNTERS = 15;

  logic [2:0] binary [COUNTERS];
  logic [2:0] previous [COUNTERS];
  logic [2:0] increment [COUNTERS];
  logic       increment_valid;
  logic [6:0] increment_sum;

  // Gray to binary
  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      binary[k][2] = count_in[3*k+2];
      binary[k][1] = count_in[3*k+2] ^ count_in[3*k+1];
      binary[k][0] = count_in[3*k+2] ^ count_in[3*k+1] ^ count_in[3*k];
    end
  end

  // Increments modulo 8
  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      previous[k] <= binary[k];
      increment[k] <= binary[k] - previous[k];
    end
  end

  // Sum of increments
  always_comb begin
    increment_sum = '0;
    for (int k = 0; k < COUNTERS; k++) begin
      increment_sum = increment_sum + 7'(increment[k]);
    end
  end

  always_ff @(posedge clk) begin
    code <= increment_sum;
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      increment_valid <= 1'b0;
      code_valid <= 1'b0;
    end else begin
      increment_valid <= sample_valid;
      code_valid <= increment_valid;
    end
  end

endmodule
