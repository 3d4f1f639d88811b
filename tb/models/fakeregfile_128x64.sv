// Simulation model of the ASAP7 fakeregfile_128x64 macro

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Masked write
  // An unknown enable or address leaves unknown data behind, so a four-state run
  // shows a write that the design did not control.
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if ($isunknown(waddr_in)) begin
        for (int entry = 0; entry < 128; entry++) begin
          memory[entry] <= 'x;
        end
      end else begin
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
          if (wen_in === 1'b1 && wmask_in[bit_index] === 1'b1) begin
            memory[waddr_in][bit_index] <= wdata_in[bit_index];
          end else if (wmask_in[bit_index] !== 1'b0) begin
            memory[waddr_in][bit_index] <= 1'bx;
          end
        end
      end
    end
  end

  // Registered read
  // The read checks the write pins as they stand on its own edge. Both clocks are
  // one net wherever the macro is used here, so this finds every read that meets
  // a write to its entry, and such a read returns X in every bit.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if ($isunknown(raddr_in)) begin
        rdata_out <= 'x;
      end else if (wen_in !== 1'b0 && (waddr_in == raddr_in) !== 1'b0) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
