// AXI4-Stream output of the decimated samples
//
// Each 19-bit sample pair is rounded to 16 bits and queued in a four-entry buffer: a head
// register that drives the stream and three spare entries behind it. A sample that finds all
// four full, with no beat leaving in that cycle, is dropped and counted, and the count saturates.

module stream_out (
  input  logic        clk,
  input  logic        reset,
  input  logic [18:0] in_i,
  input  logic [18:0] in_q,
  input  logic        in_valid,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        overflow,
  output logic [15:0] drop_count,
  input  logic        clear_overflow
);

  localparam int SPARE = 3;

  logic [15:0] rounded [2];
  logic [31:0] word;
  logic [31:0] head;
  logic        head_valid;
  logic [31:0] spare [SPARE];
  logic [31:0] spare_word;
  logic [1:0]  spare_count;
  logic [1:0]  read_index;
  logic [1:0]  write_index;
  logic        head_free;
  logic        take_spare;
  logic        take_word;
  logic        store_word;
  logic        drop;

  // Round to 16 bits
  always_comb begin
    logic signed [19:0] scaled [2];
    scaled[0] = ($signed({in_i[18], in_i}) + 20'sd4) >>> 3;
    scaled[1] = ($signed({in_q[18], in_q}) + 20'sd4) >>> 3;
    for (int c = 0; c < 2; c++) begin
      if (scaled[c] > 20'sd32767) begin
        rounded[c] = 16'h7fff;
      end else if (scaled[c] < -20'sd32768) begin
        rounded[c] = 16'h8000;
      end else begin
        rounded[c] = scaled[c][15:0];
      end
    end
  end

  assign word = {rounded[1], rounded[0]};

  // Head register and three spare entries
  // TREADY arrives late in the cycle, so it only enables the head register and steps the
  // read index. Which word refills the head is decided from registered state alone.
  assign head_free = ~head_valid | m_axis_tready;
  assign take_spare = head_free & (spare_count != 2'd0);
  assign take_word = head_free & (spare_count == 2'd0) & in_valid;
  assign store_word = in_valid & ~take_word & ((spare_count != 2'(SPARE)) | take_spare);
  assign drop = in_valid & ~take_word & ~store_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_count <= '0;
      read_index <= '0;
      write_index <= '0;
    end else begin
      if (head_free) begin
        head_valid <= take_spare | take_word;
      end
      if (take_spare) begin
        read_index <= (read_index == 2'(SPARE - 1)) ? 2'd0 : read_index + 2'd1;
      end
      if (store_word) begin
        write_index <= (write_index == 2'(SPARE - 1)) ? 2'd0 : write_index + 2'd1;
      end
      spare_count <= spare_count + 2'(store_word) - 2'(take_spare);
    end
  end

  // The indices count 0 to 2, so the select names each entry and no index falls outside
  always_comb begin
    case (read_index)
      2'd0: spare_word = spare[0];
      2'd1: spare_word = spare[1];
      default: spare_word = spare[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= (spare_count != 2'd0) ? spare_word : word;
    end
    for (int entry = 0; entry < SPARE; entry++) begin
      if (store_word && write_index == 2'(entry)) begin
        spare[entry] <= word;
      end
    end
  end

  // tvalid is forced low from the first reset cycle, before the head has cleared
  assign m_axis_tdata = head;
  assign m_axis_tvalid = head_valid & ~reset;

  // Drop count and sticky overflow
  always_ff @(posedge clk) begin
    if (reset) begin
      overflow <= 1'b0;
      drop_count <= '0;
    end else if (drop) begin
      overflow <= 1'b1;
      if (clear_overflow) begin
        drop_count <= 16'd1;
      end else if (drop_count != 16'hffff) begin
        drop_count <= drop_count + 1'b1;
      end
    end else if (clear_overflow) begin
      overflow <= 1'b0;
      drop_count <= '0;
    end
  end

endmodule
