// Split error, average and offset deltas for one pair of lanes
//
// The two corrected samples of a pair give the split error e = yA - yB and the
// average (yA + yB) / 2. One cycle later the error is scaled by 2^-STEP into the
// LMS delta, which lowers the A offset and raises the B offset. The average is
// also registered for the gain-control pins, forced to 0 for invalid samples.

module split_pair (
  input  logic               clk,
  input  logic               reset,
  input  logic signed [33:0] y_a,
  input  logic signed [33:0] y_b,
  input  logic               valid,
  input  logic [4:0]         step,
  input  logic               adapt,
  output logic signed [15:0] average,
  output logic               average_valid,
  output logic signed [16:0] error_a,
  output logic signed [16:0] error_b,
  output logic signed [31:0] delta_a,
  output logic signed [31:0] delta_b,
  output logic               delta_valid,
  output logic signed [15:0] agc
);

  localparam logic signed [17:0] OUTPUT_MAX = 18'sd32767;
  localparam logic signed [17:0] OUTPUT_MIN = -18'sd32768;
  localparam logic signed [34:0] DELTA_MAX = 35'sd2147483647;
  localparam logic signed [34:0] DELTA_MIN = -35'sd2147483647;

  logic signed [34:0] pair_sum;
  logic signed [17:0] sum_scaled;
  logic signed [17:0] y_a_scaled;
  logic signed [17:0] y_b_scaled;
  logic signed [15:0] average_next;
  logic signed [15:0] y_a_16;
  logic signed [15:0] y_b_16;
  logic signed [34:0] split_error;
  logic signed [34:0] error_shifted;
  logic signed [31:0] delta_next;
  logic signed [15:0] agc_out;

  // Average and 16-bit samples, floored then clamped
  assign pair_sum = y_a + y_b;
  assign sum_scaled = 18'(pair_sum >>> 17);
  assign y_a_scaled = 18'(y_a >>> 16);
  assign y_b_scaled = 18'(y_b >>> 16);

  always_comb begin
    if (sum_scaled > OUTPUT_MAX) begin
      average_next = OUTPUT_MAX[15:0];
    end else if (sum_scaled < OUTPUT_MIN) begin
      average_next = OUTPUT_MIN[15:0];
    end else begin
      average_next = sum_scaled[15:0];
    end

    if (y_a_scaled > OUTPUT_MAX) begin
      y_a_16 = OUTPUT_MAX[15:0];
    end else if (y_a_scaled < OUTPUT_MIN) begin
      y_a_16 = OUTPUT_MIN[15:0];
    end else begin
      y_a_16 = y_a_scaled[15:0];
    end

    if (y_b_scaled > OUTPUT_MAX) begin
      y_b_16 = OUTPUT_MAX[15:0];
    end else if (y_b_scaled < OUTPUT_MIN) begin
      y_b_16 = OUTPUT_MIN[15:0];
    end else begin
      y_b_16 = y_b_scaled[15:0];
    end
  end

  always_ff @(posedge clk) begin
    split_error <= y_a - y_b;
    average <= average_next;
    error_a <= y_a_16 - y_b_16;
    error_b <= y_b_16 - y_a_16;
  end

  // LMS delta
  assign error_shifted = split_error >>> step;

  always_comb begin
    if (error_shifted > DELTA_MAX) begin
      delta_next = DELTA_MAX[31:0];
    end else if (error_shifted < DELTA_MIN) begin
      delta_next = DELTA_MIN[31:0];
    end else begin
      delta_next = error_shifted[31:0];
    end
  end

  always_ff @(posedge clk) begin
    delta_a <= -delta_next;
    delta_b <= delta_next;
  end

  // Gain-control output register
  always_ff @(posedge clk) begin
    if (reset) begin
      agc_out <= 16'sd0;
    end else if (average_valid) begin
      agc_out <= average;
    end else begin
      agc_out <= 16'sd0;
    end
  end

  assign agc = agc_out;

  // Valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      average_valid <= 1'b0;
      delta_valid <= 1'b0;
    end else begin
      average_valid <= valid;
      delta_valid <= average_valid && adapt;
    end
  end

endmodule
