// Dither sequences for the A and B halves
//
// Two Fibonacci LFSRs (23 and 31 bits) advance four steps per edge, and the pin
// registers take their low four bits one edge later. A delay line then hands each
// lane the dither that the converter applied to the sample whose code is
// registered now, which was launched 4 + L edges earlier (L = 2 + delay_select).

module dither_gen (
  input  logic       clk,
  input  logic       reset,
  input  logic [1:0] delay_select,
  output logic [3:0] dither_a_out,
  output logic [3:0] dither_b_out,
  output logic [3:0] dither_a_code,
  output logic [3:0] dither_b_code
);

  localparam int TAPS = 8;

  logic [22:0] lfsr_a;
  logic [30:0] lfsr_b;
  logic [22:0] lfsr_a_next;
  logic [30:0] lfsr_b_next;
  logic [3:0]  delay_a [1:TAPS];
  logic [3:0]  delay_b [1:TAPS];

  // Four steps per edge
  always_comb begin
    lfsr_a_next = lfsr_a;
    lfsr_b_next = lfsr_b;
    for (int step = 0; step < 4; step++) begin
      lfsr_a_next = {lfsr_a_next[21:0], lfsr_a_next[22] ^ lfsr_a_next[17]};
      lfsr_b_next = {lfsr_b_next[29:0], lfsr_b_next[30] ^ lfsr_b_next[27]};
    end
  end

  // Generators and pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      lfsr_a <= 23'h000001;
      lfsr_b <= 31'h00000001;
      dither_a_out <= 4'd0;
      dither_b_out <= 4'd0;
    end else begin
      lfsr_a <= lfsr_a_next;
      lfsr_b <= lfsr_b_next;
      dither_a_out <= lfsr_a[3:0];
      dither_b_out <= lfsr_b[3:0];
    end
  end

  // Delay line
  always_ff @(posedge clk) begin
    delay_a[1] <= dither_a_out;
    delay_b[1] <= dither_b_out;
    for (int tap = 2; tap <= TAPS; tap++) begin
      delay_a[tap] <= delay_a[tap-1];
      delay_b[tap] <= delay_b[tap-1];
    end
  end

  // Tap 5 + delay_select, registered, gives a total of 6 + delay_select edges
  always_ff @(posedge clk) begin
    dither_a_code <= delay_a[4'd5 + 4'(delay_select)];
    dither_b_code <= delay_b[4'd5 + 4'(delay_select)];
  end

endmodule
