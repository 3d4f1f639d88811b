// Polyphase half-band decimator by two for I and Q
//
// Even input samples feed the center tap's delay line and odd samples the delay line of
// the non-zero taps. Each odd sample starts one output: symmetric pairs are pre-added,
// every coefficient is split into signed power-of-two digits, and the resulting terms
// are summed by a registered adder tree with two adder levels per stage. The result is
// rounded and clamped to 19 bits.

module halfband_decimator #(
  parameter int TAPS = 31,
  parameter int STAGE = 1
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [18:0] in_i,
  input  logic [18:0] in_q,
  input  logic        in_valid,
  output logic [18:0] out_i,
  output logic [18:0] out_q,
  output logic        out_valid,
  output logic        busy
);

  import halfband_coefficients_pkg::*;

  localparam int WIDTH = 19;
  localparam int SUM_WIDTH = WIDTH + 1;
  localparam int ODD_TAPS = (TAPS + 1) / 2;
  localparam int PAIRS = (TAPS + 1) / 4;
  localparam int CENTER_DELAY = (TAPS - 3) / 4;
  localparam int OUTPUT_SHIFT = 17;
  localparam int ADDS_PER_STAGE = 2;
  localparam int DIGIT_LIMIT = 20;

  // Coefficient digits
  function automatic int pair_coefficient(input int pair);
    return halfband_coefficient(STAGE, TAPS, 2 * pair);
  endfunction

  function automatic int term_count();
    int count;
    int rest;
    count = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      rest = pair_coefficient(pair);
      for (int position = 0; position < DIGIT_LIMIT; position++) begin
        if ((rest & 1) != 0) begin
          rest = rest - ((((rest & 3) == 1)) ? 1 : -1);
          count = count + 1;
        end
        rest = rest >>> 1;
      end
    end
    return count;
  endfunction

  // Digit code of a term: pair * 64 + position * 2 + negative
  function automatic int term_code(input int term);
    int index;
    int rest;
    int digit;
    int code;
    index = 0;
    code = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      rest = pair_coefficient(pair);
      for (int position = 0; position < DIGIT_LIMIT; position++) begin
        if ((rest & 1) != 0) begin
          digit = ((rest & 3) == 1) ? 1 : -1;
          if (index == term) begin
            code = pair * 64 + position * 2 + ((digit < 0) ? 1 : 0);
          end
          index = index + 1;
          rest = rest - digit;
        end
        rest = rest >>> 1;
      end
    end
    return code;
  endfunction

  localparam int TERMS = term_count();
  localparam int LEAVES = TERMS + 2;
  localparam int LEVELS = $clog2(LEAVES);
  localparam int TREE_STAGES = (LEVELS + ADDS_PER_STAGE - 1) / ADDS_PER_STAGE;

  // A negative digit enters as the inverted pair sum, and the +1 that completes each
  // negation joins the rounding constant 2^16 in one constant leaf, so the tree only adds.
  function automatic longint offset_constant();
    longint total;
    int code;
    total = longint'(1) << (OUTPUT_SHIFT - 1);
    for (int term = 0; term < TERMS; term++) begin
      code = term_code(term);
      if ((code & 1) != 0) begin
        total = total + (longint'(1) << ((code / 2) % 32));
      end
    end
    return total;
  endfunction

  function automatic int accumulator_width();
    longint bound;
    int code;
    int width;
    bound = (longint'(1) << (WIDTH - 1)) * (longint'(1) << (OUTPUT_SHIFT - 1)) + offset_constant();
    for (int term = 0; term < TERMS; term++) begin
      code = term_code(term);
      bound = bound + ((longint'(1) << SUM_WIDTH) + 1) * (longint'(1) << ((code / 2) % 32));
    end
    width = 1;
    while ((longint'(1) << (width - 1)) <= bound) begin
      width = width + 1;
    end
    return width;
  endfunction

  function automatic int node_count(input int level);
    return (LEAVES + (1 << level) - 1) >> level;
  endfunction

  function automatic int node_offset(input int level);
    int offset;
    offset = 0;
    for (int l = 0; l < level; l++) begin
      offset = offset + node_count(l);
    end
    return offset;
  endfunction

  // With two levels per stage a combinational level always reads registers
  function automatic bit registered_level(input int level);
    return (level % ADDS_PER_STAGE == 0) || (level == LEVELS);
  endfunction

  localparam int ACC_WIDTH = accumulator_width();
  localparam longint OFFSET = offset_constant();
  localparam int NODES = node_offset(LEVELS + 1);

  logic [WIDTH-1:0]            sample [2];
  logic                        phase;
  logic [WIDTH-1:0]            odd_line [2][ODD_TAPS-1];
  logic [WIDTH-1:0]            even_line [2][CENTER_DELAY+1];
  logic [WIDTH-1:0]            newest [2][ODD_TAPS];
  logic                        start;
  logic signed [SUM_WIDTH-1:0] pair_sum [2][PAIRS];
  logic signed [WIDTH-1:0]     center [2];
  logic                        pair_valid;
  logic signed [ACC_WIDTH-1:0] leaf [2][LEAVES];
  logic signed [ACC_WIDTH-1:0] partial [2][NODES];
  logic signed [ACC_WIDTH-1:0] staged [2][NODES];
  logic [TREE_STAGES-1:0]      tree_valid;
  logic signed [ACC_WIDTH-1:0] accumulator [2];
  logic signed [ACC_WIDTH-OUTPUT_SHIFT-1:0] quotient [2];
  logic [WIDTH-1:0]            result [2];

  assign sample[0] = in_i;
  assign sample[1] = in_q;
  assign start = in_valid & phase;

  // Delay lines
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < ODD_TAPS - 1; i++) begin
          odd_line[c][i] <= '0;
        end
        for (int i = 0; i <= CENTER_DELAY; i++) begin
          even_line[c][i] <= '0;
        end
      end
    end else if (in_valid) begin
      phase <= ~phase;
      for (int c = 0; c < 2; c++) begin
        if (phase) begin
          odd_line[c][0] <= sample[c];
          for (int i = 1; i < ODD_TAPS - 1; i++) begin
            odd_line[c][i] <= odd_line[c][i-1];
          end
        end else begin
          even_line[c][0] <= sample[c];
          for (int i = 1; i <= CENTER_DELAY; i++) begin
            even_line[c][i] <= even_line[c][i-1];
          end
        end
      end
    end
  end

  // Symmetric pre-adds on the line as it will be after this odd sample
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      newest[c][0] = sample[c];
      for (int i = 1; i < ODD_TAPS; i++) begin
        newest[c][i] = odd_line[c][i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int c = 0; c < 2; c++) begin
        for (int p = 0; p < PAIRS; p++) begin
          pair_sum[c][p] <= $signed({newest[c][p][WIDTH-1], newest[c][p]})
                          + $signed({newest[c][ODD_TAPS-1-p][WIDTH-1], newest[c][ODD_TAPS-1-p]});
        end
        center[c] <= even_line[c][CENTER_DELAY];
      end
    end
  end

  // Tree leaves
  for (genvar c = 0; c < 2; c++) begin : g_channel
    for (genvar t = 0; t < TERMS; t++) begin : g_term
      localparam int CODE = term_code(t);
      localparam int PAIR = CODE / 64;
      localparam int POSITION = (CODE / 2) % 32;
      localparam bit NEGATIVE = (CODE % 2) != 0;

      logic signed [ACC_WIDTH-1:0] extended;

      assign extended = ACC_WIDTH'(pair_sum[c][PAIR]);
      assign leaf[c][t] = NEGATIVE ? (~extended) <<< POSITION : extended <<< POSITION;
    end

    assign leaf[c][TERMS] = ACC_WIDTH'(center[c]) <<< (OUTPUT_SHIFT - 1);
    assign leaf[c][TERMS+1] = ACC_WIDTH'(OFFSET);

    // Adder tree, registered after every second level
    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
      localparam int BELOW = node_offset(level - 1);
      localparam int HERE = node_offset(level);
      localparam int BELOW_COUNT = node_count(level - 1);

      for (genvar i = 0; i < node_count(level); i++) begin : g_node
        logic signed [ACC_WIDTH-1:0] left;
        logic signed [ACC_WIDTH-1:0] right;

        if (level == 1) begin : g_from_leaves
          assign left = leaf[c][2*i];
          assign right = (2 * i + 1 < BELOW_COUNT) ? leaf[c][2*i+1] : '0;
        end else if (registered_level(level - 1)) begin : g_from_staged
          assign left = staged[c][BELOW + 2*i];
          assign right = (2 * i + 1 < BELOW_COUNT) ? staged[c][BELOW + 2*i + 1] : '0;
        end else begin : g_from_partial
          assign left = partial[c][BELOW + 2*i];
          assign right = (2 * i + 1 < BELOW_COUNT) ? partial[c][BELOW + 2*i + 1] : '0;
        end

        if (registered_level(level)) begin : g_register
          always_ff @(posedge clk) begin
            staged[c][HERE + i] <= left + right;
          end
        end else begin : g_wire
          assign partial[c][HERE + i] = left + right;
        end
      end
    end

    assign accumulator[c] = staged[c][NODES - 1];
  end

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
      tree_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      pair_valid <= start;
      tree_valid[0] <= pair_valid;
      for (int s = 1; s < TREE_STAGES; s++) begin
        tree_valid[s] <= tree_valid[s-1];
      end
      out_valid <= tree_valid[TREE_STAGES-1];
    end
  end

  // Round and clamp
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      quotient[c] = accumulator[c][ACC_WIDTH-1:OUTPUT_SHIFT];
      if (quotient[c] > $signed((ACC_WIDTH-OUTPUT_SHIFT)'((1 << (WIDTH - 1)) - 1))) begin
        result[c] = {1'b0, {(WIDTH-1){1'b1}}};
      end else if (quotient[c] < $signed(-(ACC_WIDTH-OUTPUT_SHIFT)'(1 << (WIDTH - 1)))) begin
        result[c] = {1'b1, {(WIDTH-1){1'b0}}};
      end else begin
        result[c] = quotient[c][WIDTH-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tree_valid[TREE_STAGES-1]) begin
      out_i <= result[0];
      out_q <= result[1];
    end
  end

  assign busy = pair_valid | (|tree_valid) | out_valid;

endmodule
