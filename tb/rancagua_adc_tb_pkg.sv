// Reference arithmetic of the testbench's scoreboard

package rancagua_adc_tb_pkg;

  localparam int ENTRIES = 128;
  localparam int LOOP_DISTANCE = 5;
  localparam int MAX_TAPS = 64;
  localparam int DITHER_OUTPUTS = 1 << 20;

  // Counters and code

  function automatic logic [2:0] gray_encode(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    logic [2:0] value;
    value[2] = gray[2];
    value[1] = gray[2] ^ gray[1];
    value[0] = gray[2] ^ gray[1] ^ gray[0];
    return value;
  endfunction

  // Counter k holds floor((N + k) / 15), so the increments add up to the change of N
  function automatic logic [44:0] counters_to_word(input longint count_total);
    logic [44:0] word;
    longint value;
    for (int k = 0; k < 15; k++) begin
      value = (count_total + k) / 15;
      word[3*k +: 3] = gray_encode(value[2:0]);
    end
    return word;
  endfunction

  function automatic int code_from_words(input logic [44:0] previous_word, input logic [44:0] word);
    int code;
    logic [2:0] increment;
    code = 0;
    for (int k = 0; k < 15; k++) begin
      increment = gray_to_binary(word[3*k +: 3]) - gray_to_binary(previous_word[3*k +: 3]);
      code += int'(increment);
    end
    return code;
  endfunction

  // Dither port values

  function automatic logic [22:0] lfsr_a_edge(input logic [22:0] state);
    for (int step = 0; step < 4; step++) begin
      state = {state[21:0], state[22] ^ state[17]};
    end
    return state;
  endfunction

  function automatic logic [30:0] lfsr_b_edge(input logic [30:0] state);
    for (int step = 0; step < 4; step++) begin
      state = {state[29:0], state[30] ^ state[27]};
    end
    return state;
  endfunction

  // Entry 0 is the reset value, entry j the port after the j-th gated edge; the
  // port register takes the state that the edge before left behind.
  function automatic void fill_dither_sequence(ref logic [7:0] values[]);
    logic [22:0] state_a;
    logic [30:0] state_b;
    values = new[DITHER_OUTPUTS];
    state_a = 23'h000001;
    state_b = 31'h00000001;
    values[0] = 8'h00;
    for (int j = 1; j < DITHER_OUTPUTS; j++) begin
      values[j] = {state_b[3:0], state_a[3:0]};
      state_a = lfsr_a_edge(state_a);
      state_b = lfsr_b_edge(state_b);
    end
  endfunction

  // Correction, pair, calibration and statistics

  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint entry_offset(input logic [63:0] entry);
    return longint'(signed'(entry[63:32]));
  endfunction

  function automatic longint entry_slope(input logic [63:0] entry);
    return longint'(signed'(entry[15:0]));
  endfunction

  function automatic logic [63:0] make_entry(input longint offset, input longint slope, input logic [15:0] reserved);
    logic [31:0] offset_bits;
    logic [15:0] slope_bits;
    offset_bits = offset[31:0];
    slope_bits = slope[15:0];
    return {offset_bits, reserved, slope_bits};
  endfunction

  function automatic longint correct(input logic [63:0] entry, input int dither);
    return entry_offset(entry) - entry_slope(entry) * longint'(dither) * 4096;
  endfunction

  function automatic longint output16(input longint y_full);
    return clamp(y_full >>> 16, -32768, 32767);
  endfunction

  function automatic longint average(input longint y_a, input longint y_b);
    return clamp((y_a + y_b) >>> 17, -32768, 32767);
  endfunction

  function automatic longint lms_delta(input longint error, input int step);
    return clamp(error >>> step, -(64'sd2147483647), 64'sd2147483647);
  endfunction

  function automatic logic [63:0] add_offset(input logic [63:0] entry, input longint delta);
    logic [31:0] offset;
    offset = entry[63:32] + delta[31:0];
    return {offset, entry[31:0]};
  endfunction

  function automatic logic [63:0] statistics_add(input logic [63:0] entry, input longint error);
    longint occupancy;
    longint total;
    occupancy = longint'(entry[63:32]) + 1;
    if (occupancy > 64'sd4294967295) occupancy = 64'sd4294967295;
    total = clamp(longint'(signed'(entry[31:0])) + error, -(64'sd2147483648), 64'sd2147483647);
    return {occupancy[31:0], total[31:0]};
  endfunction

  function automatic int signed4(input logic [3:0] bits);
    return int'(signed'(bits));
  endfunction

  // Decimation

  typedef struct {
    longint history[3];
    longint count;
  } cic_state_t;

  function automatic void cic_clear(ref cic_state_t state);
    state.history[0] = 0;
    state.history[1] = 0;
    state.history[2] = 0;
    state.count = 0;
  endfunction

  // Returns 1 with the 19-bit output on every second input
  function automatic bit cic_push(ref cic_state_t state, input longint x, output longint z);
    longint y;
    logic [18:0] wrapped;
    y = x + 3 * state.history[0] + 3 * state.history[1] + state.history[2];
    state.history[2] = state.history[1];
    state.history[1] = state.history[0];
    state.history[0] = x;
    state.count++;
    wrapped = y[18:0];
    z = longint'(signed'(wrapped));
    return (state.count % 2) == 0;
  endfunction

  typedef struct {
    longint coefficients[MAX_TAPS];
    int taps;
    longint inputs[MAX_TAPS];
    longint count;
  } halfband_state_t;

  function automatic void halfband_clear(ref halfband_state_t state);
    for (int j = 0; j < MAX_TAPS; j++) state.inputs[j] = 0;
    state.count = 0;
  endfunction

  function automatic bit halfband_push(ref halfband_state_t state, input longint u, output longint v);
    longint total;
    for (int j = MAX_TAPS - 1; j > 0; j--) state.inputs[j] = state.inputs[j-1];
    state.inputs[0] = u;
    state.count++;
    v = 0;
    if ((state.count % 2) != 0) return 0;
    total = 0;
    for (int j = 0; j < state.taps; j++) total += state.coefficients[j] * state.inputs[j];
    v = clamp((total + 65536) >>> 17, -262144, 262143);
    return 1;
  endfunction

  function automatic logic [15:0] stream_value(input longint w);
    longint q;
    q = clamp((w + 4) >>> 3, -32768, 32767);
    return q[15:0];
  endfunction

endpackage
