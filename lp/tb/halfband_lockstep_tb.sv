// Lock-step testbench of the clock-gated half-band decimator against release 1.1's
`timescale 1ns/1ps

// One parameter set: the gated unit beside release 1.1's, on the same stimulus
module halfband_lockstep_unit #(
  parameter int TAPS = 47,
  parameter int STAGE = 1,
  parameter int CYCLES = 20000
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int WIDTH = 19;
  localparam int ODD_ENTRIES = (TAPS + 1) / 2 - 1;
  localparam int EVEN_ENTRIES = (TAPS - 3) / 4 + 1;
  localparam int PAIRS = (TAPS + 1) / 4;
  localparam int MAX_NODES = 512;
  localparam int MAX_STAGES = 8;
  localparam int SHOWN = 10;
  localparam int RESET_ODDS = 700;
  localparam int SCAN_ODDS = 1000;

  localparam int CONTROL = 0;
  localparam int LINES = 1;
  localparam int PAIR = 2;
  localparam int TREE = 3;
  localparam int OUTPUT = 4;
  localparam int SCAN = 5;
  localparam int GROUPS = 6;

  logic             reset = 1'b1;
  logic             scan_en = 1'b0;
  logic [WIDTH-1:0] in_i = '0;
  logic [WIDTH-1:0] in_q = '0;
  logic             in_valid = 1'b0;

  logic [WIDTH-1:0] gated_i;
  logic [WIDTH-1:0] gated_q;
  logic             gated_out_valid;
  logic             gated_busy;
  logic [WIDTH-1:0] reference_i;
  logic [WIDTH-1:0] reference_q;
  logic             reference_out_valid;
  logic             reference_busy;

  halfband_decimator #(.TAPS(TAPS), .STAGE(STAGE)) gated (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_valid  (in_valid),
    .out_i     (gated_i),
    .out_q     (gated_q),
    .out_valid (gated_out_valid),
    .busy      (gated_busy)
  );

  halfband_decimator_reference #(.TAPS(TAPS), .STAGE(STAGE)) reference (
    .clk       (clk),
    .reset     (reset),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_valid  (in_valid),
    .out_i     (reference_i),
    .out_q     (reference_q),
    .out_valid (reference_out_valid),
    .busy      (reference_busy)
  );

  // Random numbers
  // A generator of our own gives the same stimulus for a seed in every simulator.
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // Results
  int     cycle;
  longint compared [GROUPS];
  int     skipped;
  int     error_count = 0;
  string  first_error = "";
  logic   finished = 1'b0;

  assign done = finished;
  assign errors = error_count;

  function automatic void check(input int group, input string name, input int row, input int column,
                                input logic [63:0] gated_value, input logic [63:0] reference_value);
    string where;
    compared[group]++;
    if (gated_value !== reference_value) begin
      where = name;
      if (row >= 0) where = $sformatf("%s[%0d]", where, row);
      if (column >= 0) where = $sformatf("%s[%0d]", where, column);
      error_count++;
      if (first_error == "") first_error = $sformatf("hb%0d cycle %0d %s", STAGE, cycle, where);
      if (error_count <= SHOWN) begin
        $display("ERROR hb%0d cycle %0d: %s is %0h in the gated unit, expected %0h", STAGE, cycle, where, gated_value,
                 reference_value);
      end
    end
  endfunction

  // Adder tree layout
  // The tree has two adder levels per registered stage, and its last level is registered too. The
  // leaf count is found from the size of staged, and each registered node is given its stage.
  int node_stage [MAX_NODES];
  int nodes;
  int stages;

  task automatic find_tree_layout();
    int leaves;
    int levels;
    int total;
    int offset;
    int count;
    nodes = $size(reference.staged, 2);
    leaves = 0;
    for (int candidate = 1; candidate <= nodes && leaves == 0; candidate++) begin
      total = 0;
      for (int level = 0; level <= $clog2(candidate); level++) total += (candidate + (1 << level) - 1) >> level;
      if (total == nodes) leaves = candidate;
    end
    levels = $clog2(leaves);
    stages = (levels + 1) / 2;
    offset = 0;
    for (int level = 0; level <= levels; level++) begin
      count = (leaves + (1 << level) - 1) >> level;
      for (int node = offset; node < offset + count; node++) begin
        node_stage[node] = (level > 0 && (level % 2 == 0 || level == levels)) ? (level - 1) / 2 : -1;
      end
      offset += count;
    end
    if (leaves == 0 || nodes > MAX_NODES || stages > MAX_STAGES || stages != $bits(reference.tree_valid)
        || $bits(gated.tree_valid) != $bits(reference.tree_valid)) begin
      error_count++;
      first_error = $sformatf("hb%0d: no tree layout for %0d nodes and %0d stages", STAGE, nodes,
                              $bits(reference.tree_valid));
      $display("ERROR %s", first_error);
    end
  endtask

  // Which groups must agree
  // Both units hold a group's value when they loaded it at the same edge from agreeing inputs. With
  // scan_en high the gated unit loads every group at every edge, so a delay line that shifted once
  // more is not compared until reset or enough common loads have flushed it, and the pair and output
  // registers not until their next common load. The tree stages load at every edge in release 1.1,
  // so they are compared after every scan edge as well.
  logic             reset_seen = 1'b0;
  int               odd_stale = ODD_ENTRIES;
  int               even_stale = EVEN_ENTRIES;
  logic             pair_same = 1'b0;
  logic [MAX_STAGES-1:0] tree_same = '0;
  logic             out_loaded = 1'b0;
  logic             out_same = 1'b0;
  logic             scan_shifted = 1'b0;
  logic [WIDTH-1:0] last_sample [2];
  logic             scan_result = 1'b0;
  logic [WIDTH-1:0] last_result [2];

  task automatic compare_cycle();
    if (reset_seen) begin
      check(CONTROL, "phase", -1, -1, gated.phase, reference.phase);
      check(CONTROL, "pair_valid", -1, -1, gated.pair_valid, reference.pair_valid);
      for (int s = 0; s < stages; s++) check(CONTROL, "tree_valid", s, -1, gated.tree_valid[s], reference.tree_valid[s]);
      check(CONTROL, "out_valid", -1, -1, gated_out_valid, reference_out_valid);
      check(CONTROL, "busy", -1, -1, gated_busy, reference_busy);
    end

    // Delay lines
    for (int c = 0; c < 2; c++) begin
      if (reset_seen && odd_stale == 0) begin
        for (int i = 0; i < ODD_ENTRIES; i++) check(LINES, "odd_line", c, i, gated.odd_line[c][i], reference.odd_line[c][i]);
      end
      if (reset_seen && even_stale == 0) begin
        for (int i = 0; i < EVEN_ENTRIES; i++) check(LINES, "even_line", c, i, gated.even_line[c][i], reference.even_line[c][i]);
      end
      if (scan_shifted) begin
        check(SCAN, "odd_line after scan edge", c, 0, gated.odd_line[c][0], last_sample[c]);
        check(SCAN, "even_line after scan edge", c, 0, gated.even_line[c][0], last_sample[c]);
      end
    end

    // Pair sums and centre
    if (reference.pair_valid === 1'b1) begin
      if (pair_same) begin
        for (int c = 0; c < 2; c++) begin
          for (int p = 0; p < PAIRS; p++) check(PAIR, "pair_sum", c, p, gated.pair_sum[c][p], reference.pair_sum[c][p]);
          check(PAIR, "center", c, -1, gated.center[c], reference.center[c]);
        end
      end else begin
        skipped++;
      end
    end

    // Tree stages
    for (int s = 0; s < stages; s++) begin
      if (reference.tree_valid[s] === 1'b1 && !tree_same[s]) skipped++;
    end
    for (int c = 0; c < 2; c++) begin
      for (int node = 0; node < nodes; node++) begin
        if (node_stage[node] >= 0 && tree_same[node_stage[node]]) begin
          check(TREE, "staged", c, node, gated.staged[c][node], reference.staged[c][node]);
        end
      end
    end

    // Outputs
    if (out_loaded && out_same) begin
      check(OUTPUT, "out_i", -1, -1, gated_i, reference_i);
      check(OUTPUT, "out_q", -1, -1, gated_q, reference_q);
    end else if (out_loaded && reference_out_valid === 1'b1) begin
      skipped++;
    end
    if (scan_result) begin
      check(SCAN, "out_i after scan edge", -1, -1, gated_i, last_result[0]);
      check(SCAN, "out_q after scan edge", -1, -1, gated_q, last_result[1]);
    end
  endtask

  // Next edge
  // Taken from release 1.1's own state, which the control comparison holds to the gated unit's.
  task automatic plan_edge();
    logic                  start;
    logic                  odd_load;
    logic                  even_load;
    logic                  tree_load;
    logic [MAX_STAGES-1:0] tree_next;
    tree_next = '0;
    start = in_valid & reference.phase;
    odd_load = reset | start;
    even_load = reset | (in_valid & ~reference.phase);

    for (int s = 0; s < stages; s++) begin
      tree_load = (s == 0) ? reference.pair_valid : reference.tree_valid[s-1];
      if (tree_load === 1'b1 || scan_en) tree_next[s] = (s == 0) ? pair_same : tree_same[s-1];
      else tree_next[s] = 1'b0;
    end

    // Release 1.1 holds its outputs here, so the gated unit's are held to the rounded sum that it would load
    scan_result = scan_en && reference.tree_valid[stages-1] !== 1'b1 && tree_same[stages-1];
    last_result[0] = reference.result[0];
    last_result[1] = reference.result[1];

    if (reference.tree_valid[stages-1] === 1'b1) begin
      out_loaded = 1'b1;
      out_same = tree_same[stages-1];
    end else if (scan_en) begin
      out_same = 1'b0;
    end

    if (start === 1'b1) pair_same = (odd_stale == 0 && even_stale == 0);
    else if (scan_en) pair_same = 1'b0;

    tree_same = tree_next;

    if (reset) odd_stale = 0;
    else if (odd_load === 1'b1) odd_stale = (odd_stale > 0) ? odd_stale - 1 : 0;
    else if (scan_en) odd_stale = ODD_ENTRIES;

    if (reset) even_stale = 0;
    else if (even_load === 1'b1) even_stale = (even_stale > 0) ? even_stale - 1 : 0;
    else if (scan_en) even_stale = EVEN_ENTRIES;

    scan_shifted = scan_en & ~reset;
    last_sample[0] = in_i;
    last_sample[1] = in_q;
    reset_seen = reset_seen | reset;
  endtask

  // Stimulus
  // Bursts of random length, each with its own valid pattern and sample range. Resets and scan_en
  // windows of one to four cycles fall anywhere, in_valid keeps toggling under them.
  int burst_left = 0;
  int density = 0;
  int spacing = 2;
  int data_mode = 0;
  int reset_left = 3;
  int scan_left = 0;
  int resets = 0;
  int scan_windows = 0;
  int outputs = 0;

  function automatic logic [WIDTH-1:0] sample_value();
    case (data_mode)
      0: return WIDTH'(next_random());
      1: return below(2) == 1 ? {1'b0, {(WIDTH-1){1'b1}}} : {1'b1, {(WIDTH-1){1'b0}}};
      2: return WIDTH'(below(512) - 256);
      default: return below(4) == 0 ? WIDTH'(next_random()) : {below(2) == 1, {(WIDTH-1){1'b0}}} - WIDTH'(below(8));
    endcase
  endfunction

  task automatic drive_cycle();
    if (burst_left == 0) begin
      density = below(6);
      spacing = 2 + below(4);
      data_mode = below(4);
      burst_left = (density == 0) ? 16 + below(1000) : 8 + below(200);
    end
    burst_left--;

    case (density)
      0: in_valid = 1'b1;
      1: in_valid = below(8) != 0;
      2: in_valid = below(2) != 0;
      3: in_valid = below(16) == 0;
      4: in_valid = 1'b0;
      default: in_valid = (cycle % spacing) == 0;
    endcase
    in_i = sample_value();
    in_q = sample_value();

    if (reset_left == 0 && below(RESET_ODDS) == 0) begin
      reset_left = 1 + below(4);
      resets++;
    end
    reset = reset_left > 0;
    if (reset_left > 0) reset_left--;

    if (scan_left == 0 && below(SCAN_ODDS) == 0) begin
      scan_left = 1 + below(4);
      scan_windows++;
    end
    scan_en = scan_left > 0;
    if (scan_left > 0) scan_left--;
  endtask

  initial begin
    int seed;
    foreach (compared[group]) compared[group] = 0;
    skipped = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = (32'(seed) * 32'd2654435761) ^ (32'(STAGE) * 32'd40503) ^ 32'h5bd1e995;
    find_tree_layout();

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      compare_cycle();
      if (reference_out_valid === 1'b1) outputs++;
      drive_cycle();
      plan_edge();
    end
    @(negedge clk);
    compare_cycle();

    $display("NOTE halfband-lockstep hb%0d: %0d cycles, %0d resets, %0d scan windows, %0d outputs; compared control %0d, lines %0d, pair %0d, tree %0d, outputs %0d, scan loads %0d; %0d valid groups not compared after scan",
             STAGE, CYCLES, resets, scan_windows, outputs, compared[CONTROL], compared[LINES], compared[PAIR],
             compared[TREE], compared[OUTPUT], compared[SCAN], skipped);
    finished = 1'b1;
  end

endmodule

module halfband_lockstep_tb;

  localparam real PERIOD_NS = 1.0;
  localparam int CYCLES = 20000;
  localparam int HB1_TAPS = 47;

  logic clk = 1'b0;
  logic hb1_done;
  logic hb2_done;
  int   hb1_errors;
  int   hb2_errors;
  int   seed;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // The two instances of the receiver's top, HB1_TAPS as set there
  halfband_lockstep_unit #(.TAPS(HB1_TAPS), .STAGE(1), .CYCLES(CYCLES)) u_hb1 (
    .clk    (clk),
    .done   (hb1_done),
    .errors (hb1_errors)
  );

  halfband_lockstep_unit #(.TAPS(halfband_coefficients_pkg::HB2_TAPS), .STAGE(2), .CYCLES(CYCLES)) u_hb2 (
    .clk    (clk),
    .done   (hb2_done),
    .errors (hb2_errors)
  );

  initial begin
    #(4.0 * CYCLES * PERIOD_NS);
    $display("FAIL halfband-lockstep: watchdog at %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    longint total;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    @(posedge clk);
    wait (hb1_done === 1'b1 && hb2_done === 1'b1);
    total = 0;
    foreach (u_hb1.compared[group]) total += u_hb1.compared[group] + u_hb2.compared[group];
    if (hb1_errors + hb2_errors == 0 && total > 0) begin
      $display("PASS halfband-lockstep: seed %0d, %0d cycles on each unit, %0d values compared, none differ",
               seed, CYCLES, total);
      $display("BENCH PASS");
    end else begin
      $display("FAIL halfband-lockstep: seed %0d, %0d mismatches in %0d values compared, first in %s", seed,
               hb1_errors + hb2_errors, total, (hb1_errors > 0) ? u_hb1.first_error : u_hb2.first_error);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
