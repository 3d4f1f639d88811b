// On-chip clock controller for one fast domain: pulse gate, then the switch to scan_clk.
// In func the pulse gate is held open by scan_mode alone. In capture it opens for exactly two
// edges of the fast clock once the synchronized scan_en has fallen. The counter that times the
// two pulses runs on the raw port clock, stays off the scan chains and is cleared while the
// synchronized scan_en is high, so no shift pattern can preload it.
module clock_controller (
  input  logic fast_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic       scan_en_sync;
  logic [1:0] pulse_count;
  logic       pulse_enable;
  logic       fast_enable;
  logic       fast_gated;
  logic       scan_select;

  sync_bit #(
    .STAGES (2)
  ) u_scan_en_sync (
    .clk (fast_clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  // Capture pulse counter
  always_ff @(posedge fast_clk) begin
    if (scan_en_sync) begin
      pulse_count <= 2'd0;
    end else if (pulse_count != 2'd3) begin
      pulse_count <= pulse_count + 2'd1;
    end
  end

  // Open for the edges that follow counts 1 and 2
  always_ff @(posedge fast_clk) begin
    pulse_enable <= !scan_en_sync && (pulse_count == 2'd1 || pulse_count == 2'd2);
  end

  assign fast_enable = !scan_mode || pulse_enable;

  clock_gate u_pulse_gate (
    .clk         (fast_clk),
    .enable      (fast_enable),
    .test_enable (1'b0),
    .gated_clk   (fast_gated)
  );

  // Clock switch
  assign scan_select = scan_mode && scan_en;

  clock_mux u_clock_switch (
    .clk_a   (fast_gated),
    .clk_b   (scan_clk),
    .select  (scan_select),
    .clk_out (clk_out)
  );

endmodule
