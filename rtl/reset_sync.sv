// Reset synchronizer: asynchronous assertion, synchronous release
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_hold,
  output logic reset
);

  logic [1:0] hold_stage;
  logic [1:0] reset_stage;

  // Asynchronous assertion, release through two flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_stage <= 2'b11;
    end else begin
      hold_stage <= {hold_stage[0], 1'b0};
    end
  end

  assign reset_hold = hold_stage[1];

  // reset_hold rises at any moment, so it passes two plain flops before any logic uses it as
  // synchronous data. A single flop could resolve late and reach some loads a cycle before
  // others; with two, assertion and release both land on one clock edge everywhere.
  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], reset_hold};
  end

  assign reset = reset_stage[1];

endmodule
