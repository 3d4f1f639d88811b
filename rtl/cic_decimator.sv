// Third-order CIC decimator by two for the averaged I and Q samples
//
// Three integrators run at the sample rate and advance only on valid samples, one
// integrator per cycle so that each loop holds a single 19-bit adder. Every second
// valid sample feeds three combs at half rate. Arithmetic wraps at 19 bits, which is
// exact because the output range of a gain-of-eight CIC on 16-bit input fits 19 bits.

module cic_decimator (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_valid,
  output logic [18:0] out_i,
  output logic [18:0] out_q,
  output logic        out_valid
);

  localparam int WIDTH = 19;
  localparam int ORDER = 3;

  logic [WIDTH-1:0] sample [2];
  logic [WIDTH-1:0] integrator [2][ORDER];
  logic [ORDER-1:0] integrator_valid;
  logic             phase;
  logic [WIDTH-1:0] comb_delay [2][ORDER];
  logic [WIDTH-1:0] comb [2][ORDER];
  logic [ORDER-1:0] comb_valid;

  assign sample[0] = {{(WIDTH-16){in_i[15]}}, in_i};
  assign sample[1] = {{(WIDTH-16){in_q[15]}}, in_q};

  // Integrators
  always_ff @(posedge clk) begin
    if (reset) begin
      integrator_valid <= '0;
      for (int c = 0; c < 2; c++) begin
        for (int s = 0; s < ORDER; s++) begin
          integrator[c][s] <= '0;
        end
      end
    end else begin
      integrator_valid <= {integrator_valid[ORDER-2:0], in_valid};
      for (int c = 0; c < 2; c++) begin
        if (in_valid) begin
          integrator[c][0] <= integrator[c][0] + sample[c];
        end
        for (int s = 1; s < ORDER; s++) begin
          if (integrator_valid[s-1]) begin
            integrator[c][s] <= integrator[c][s] + integrator[c][s-1];
          end
        end
      end
    end
  end

  // Decimation phase, odd samples go on
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else if (integrator_valid[ORDER-1]) begin
      phase <= ~phase;
    end
  end

  // Combs at half rate
  always_ff @(posedge clk) begin
    if (reset) begin
      comb_valid <= '0;
      for (int c = 0; c < 2; c++) begin
        for (int s = 0; s < ORDER; s++) begin
          comb_delay[c][s] <= '0;
        end
      end
    end else begin
      comb_valid <= {comb_valid[ORDER-2:0], integrator_valid[ORDER-1] & phase};
      for (int c = 0; c < 2; c++) begin
        if (integrator_valid[ORDER-1] && phase) begin
          comb_delay[c][0] <= integrator[c][ORDER-1];
        end
        for (int s = 1; s < ORDER; s++) begin
          if (comb_valid[s-1]) begin
            comb_delay[c][s] <= comb[c][s-1];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (integrator_valid[ORDER-1] && phase) begin
        comb[c][0] <= integrator[c][ORDER-1] - comb_delay[c][0];
      end
      for (int s = 1; s < ORDER; s++) begin
        if (comb_valid[s-1]) begin
          comb[c][s] <= comb[c][s-1] - comb_delay[c][s];
        end
      end
    end
  end

  assign out_i = comb[0][ORDER-1];
  assign out_q = comb[1][ORDER-1];
  assign out_valid = comb_valid[ORDER-1];

endmodule
