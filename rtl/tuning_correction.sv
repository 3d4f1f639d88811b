// Tuning table lookup, correction and offset update for one lane
//
// Entry c of the table is read for every valid code, and a copy of it travels
// with the sample until the write-back stage, picking up every write to its
// entry on the way. The correction y = O - S * d * 2^12 is computed from that
// copy, so an update reaches the correction five samples later. The write-back
// adds the offset delta from the pair logic to the newest value of the entry.

module tuning_correction (
  input  logic               clk,
  input  logic               mem_clk,
  input  logic               reset,
  input  logic [6:0]         code,
  input  logic               code_valid,
  input  logic signed [3:0]  dither,
  output logic signed [33:0] y_full,
  output logic               y_valid,
  input  logic signed [31:0] delta,
  input  logic               delta_valid,
  input  logic               access_active,
  input  logic               access_write,
  input  logic [6:0]         access_entry,
  input  logic [63:0]        access_wdata,
  output logic [63:0]        access_rdata
);

  logic [6:0]         read_entry;
  logic               read_valid;
  logic signed [3:0]  read_dither;
  logic               landed_hit;
  logic [63:0]        landed_word;
  logic [63:0]        read_data;

  logic [6:0]         copy_entry;
  logic               copy_valid;
  logic signed [3:0]  copy_dither;
  logic [63:0]        copy_word;

  logic [6:0]         entry_3;
  logic [6:0]         entry_4;
  logic [6:0]         entry_5;
  logic               valid_4;
  logic               valid_5;
  logic [31:0]        offset_3;
  logic [31:0]        offset_4;
  logic [31:0]        offset_5;
  logic [31:0]        lower_3;
  logic [31:0]        lower_4;
  logic [31:0]        lower_5;
  logic               chain_hit;

  logic [6:0]         write_entry;
  logic               write_enable;
  logic [63:0]        write_word;

  logic signed [31:0] copy_offset;
  logic signed [15:0] copy_slope;
  logic signed [19:0] slope_product;

  // Macro and access steering
  ram_1r1w_128x64 u_table (
    .clk           (mem_clk),
    .read_enable   (access_active ? ~access_write : code_valid),
    .read_address  (access_active ? access_entry : code),
    .read_data     (read_data),
    .write_enable  (access_active ? access_write : write_enable),
    .write_address (access_active ? access_entry : write_entry),
    .write_data    (access_active ? access_wdata : write_word)
  );

  assign access_rdata = read_data;

  // Read stage
  // A write that lands on the read's own edge is missing from the read data (the
  // macro returns X), so the written word is kept here for the copy stage.
  always_ff @(posedge clk) begin
    read_entry <= code;
    read_dither <= dither;
    landed_hit <= write_enable && write_entry == code;
    landed_word <= write_word;
  end

  // Copy stage
  always_ff @(posedge clk) begin
    copy_entry <= read_entry;
    copy_dither <= read_dither;
    if (write_enable && write_entry == read_entry) begin
      copy_word <= write_word;
    end else if (landed_hit) begin
      copy_word <= landed_word;
    end else begin
      copy_word <= read_data;
    end
  end

  // Correction
  assign copy_offset = copy_word[63:32];
  assign copy_slope = copy_word[15:0];
  assign slope_product = copy_slope * copy_dither;

  always_ff @(posedge clk) begin
    y_full <= 34'(copy_offset) - (34'(slope_product) <<< 12);
  end

  // Travelling copy
  // Only the offset changes while the lane runs, so later writes replace the
  // offset alone and the lower half rides along.
  always_ff @(posedge clk) begin
    entry_3 <= copy_entry;
    lower_3 <= copy_word[31:0];
    if (write_enable && write_entry == copy_entry) begin
      offset_3 <= write_word[63:32];
    end else begin
      offset_3 <= copy_word[63:32];
    end

    entry_4 <= entry_3;
    lower_4 <= lower_3;
    if (write_enable && write_entry == entry_3) begin
      offset_4 <= write_word[63:32];
    end else begin
      offset_4 <= offset_3;
    end

    entry_5 <= entry_4;
    lower_5 <= lower_4;
    if (write_enable && write_entry == entry_4) begin
      offset_5 <= write_word[63:32];
    end else begin
      offset_5 <= offset_4;
    end
  end

  // Next-sample compare
  // The previous sample writes back one edge ahead of this one. Comparing the
  // entries here keeps the compare out of the one-cycle write-back loop.
  always_ff @(posedge clk) begin
    chain_hit <= delta_valid && valid_5 && entry_5 == entry_4;
  end

  // Write-back
  always_ff @(posedge clk) begin
    write_entry <= entry_5;
    write_word[31:0] <= lower_5;
    write_word[63:32] <= (chain_hit ? write_word[63:32] : offset_5) + delta;
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      copy_valid <= 1'b0;
      y_valid <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_valid <= code_valid;
      copy_valid <= read_valid;
      y_valid <= copy_valid;
      valid_4 <= y_valid;
      valid_5 <= valid_4;
      write_enable <= valid_5 && delta_valid;
    end
  end

endmodule
