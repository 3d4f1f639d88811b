// Static clock select from SLVT NAND2 cells (select 1 gives clk_b)
module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic select_n;
  logic branch_a_n;
  logic branch_b_n;

  INVx2_ASAP7_75t_SL u_select_inv (
    .A (select),
    .Y (select_n)
  );

  NAND2x2_ASAP7_75t_SL u_nand_a (
    .A (clk_a),
    .B (select_n),
    .Y (branch_a_n)
  );

  NAND2x2_ASAP7_75t_SL u_nand_b (
    .A (clk_b),
    .B (select),
    .Y (branch_b_n)
  );

  NAND2x2_ASAP7_75t_SL u_nand_out (
    .A (branch_a_n),
    .B (branch_b_n),
    .Y (clk_out)
  );

endmodule
