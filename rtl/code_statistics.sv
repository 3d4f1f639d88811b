// Per-code occupancy and split-error sums for one lane
//
// Entry c is read for every valid code while statistics are enabled, and the
// copy travels with the sample, taking every write to its entry, until the
// accumulate stage. There the occupancy is incremented and the sample's error
// added, both saturating, and the entry is written back on the next edge.

module code_statistics (
  input  logic               clk,
  input  logic               mem_clk,
  input  logic               reset,
  input  logic [6:0]         code,
  input  logic               code_valid,
  input  logic               enable,
  input  logic signed [16:0] error,
  input  logic               access_active,
  input  logic               access_write,
  input  logic [6:0]         access_entry,
  input  logic [63:0]        access_wdata,
  output logic [63:0]        access_rdata
);

  logic               counted;
  logic [6:0]         read_entry;
  logic               read_valid;
  logic               landed_hit;
  logic [63:0]        landed_word;
  logic [63:0]        read_data;

  logic [6:0]         copy_entry;
  logic               copy_valid;
  logic [63:0]        copy_word;

  logic [6:0]         entry_3;
  logic [6:0]         entry_4;
  logic               valid_3;
  logic               valid_4;
  logic [63:0]        word_3;
  logic [63:0]        word_4;
  logic               chain_hit;

  logic [6:0]         write_entry;
  logic               write_enable;
  logic [63:0]        write_word;

  logic [63:0]        current;
  logic signed [31:0] current_error;
  logic [31:0]        occupancy;
  logic signed [32:0] error_sum;
  logic [31:0]        error_sum_saturated;

  assign counted = code_valid && enable;

  // Macro and access steering
  ram_1r1w_128x64 u_statistics (
    .clk           (mem_clk),
    .read_enable   (access_active ? ~access_write : counted),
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
    landed_hit <= write_enable && write_entry == code;
    landed_word <= write_word;
  end

  // Copy stage
  always_ff @(posedge clk) begin
    copy_entry <= read_entry;
    if (write_enable && write_entry == read_entry) begin
      copy_word <= write_word;
    end else if (landed_hit) begin
      copy_word <= landed_word;
    end else begin
      copy_word <= read_data;
    end
  end

  // Travelling copy
  always_ff @(posedge clk) begin
    entry_3 <= copy_entry;
    if (write_enable && write_entry == copy_entry) begin
      word_3 <= write_word;
    end else begin
      word_3 <= copy_word;
    end

    entry_4 <= entry_3;
    if (write_enable && write_entry == entry_3) begin
      word_4 <= write_word;
    end else begin
      word_4 <= word_3;
    end
  end

  // Next-sample compare
  // The previous sample writes back one edge ahead of this one. Comparing the
  // entries here keeps the compare out of the one-cycle accumulate loop.
  always_ff @(posedge clk) begin
    chain_hit <= valid_4 && entry_4 == entry_3;
  end

  // Saturating accumulate
  assign current = chain_hit ? write_word : word_4;
  assign occupancy = (&current[63:32]) ? current[63:32] : current[63:32] + 32'd1;
  assign current_error = current[31:0];
  assign error_sum = 33'(current_error) + 33'(error);

  always_comb begin
    if (error_sum[32:31] == 2'b01) begin
      error_sum_saturated = 32'h7fffffff;
    end else if (error_sum[32:31] == 2'b10) begin
      error_sum_saturated = 32'h80000000;
    end else begin
      error_sum_saturated = error_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    write_entry <= entry_4;
    write_word <= {occupancy, error_sum_saturated};
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      copy_valid <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_valid <= counted;
      copy_valid <= read_valid;
      valid_3 <= copy_valid;
      valid_4 <= valid_3;
      write_enable <= valid_4;
    end
  end

endmodule
