// Converter count capture, falling edge then rising edge

module counter_capture (
  input  logic        clk,
  input  logic [44:0] count_in,
  output logic [44:0] count_out
);

  logic [44:0] count_falling;

  // The first stage runs on the falling edge to give the converter hold margin
  // against our clock insertion delay. The second gives half a period to resolve.
  always_ff @(negedge clk) begin
    count_falling <= count_in;
  end

  always_ff @(posedge clk) begin
    count_out <= count_falling;
  end

endmodule
