// Single-bit synchronizer for clock domain crossings
module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Plain flops in a row and no reset term ahead of the first one, so the chain stays
  // recognizable as a synchronizer (Metastability & Synchronizers, "The 2-FF Synchronizer").
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
