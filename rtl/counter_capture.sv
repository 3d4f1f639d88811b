// Converter count capture, falling edge then two rising edges

module counter_capture (
  input  logic        clk,
  input  logic [44:0] count_in,
  output logic [44:0] count_out
);

  logic [44:0] count_falling;
  logic [44:0] count_resolved;

  // The first stage runs on the falling edge to give the converter hold margin
  // against our clock insertion delay. Half a period alone left a mean time between
  // upsets of about a day and a half at the slow corner for 180 free-running bits, so
  // a second rising-edge stage gives a full period more before the code logic.
  always_ff @(negedge clk) begin
    count_falling <= count_in;
  end

  always_ff @(posedge clk) begin
    count_resolved <= count_falling;
    count_out <= count_resolved;
  end

endmodule
