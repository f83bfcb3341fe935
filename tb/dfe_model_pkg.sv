// ----------------------------------------------------------------------------
// dfe_model_pkg.sv
// Reference model and scoreboard of the equalizer bench
// ----------------------------------------------------------------------------

package dfe_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAPS        = 3;
  localparam int LANES       = 16;
  localparam int BLOCK_WORDS = 128;
  localparam int LATENCY     = 17;

  // Coefficients in force for one block
  typedef struct {
    int a;
    int b0;
    int b1;
    int tap [TAPS];
    int level;
  } coef_t;

  // Datapath state carried across words
  typedef struct {
    int x_last;
    int y_last;
    int history;
  } state_t;

  // Block correlations
  typedef struct {
    int tap [TAPS];
    int level;
  } corr_t;

  typedef struct {
    int power [17];
    int threshold [1 << TAPS];
  } tables_t;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  // Called for every lane, so Verilator keeps them out of line
  function automatic int sat(int value, int width);
    /*verilator no_inline_task*/
    int high;
    int low;
    high = (1 << (width - 1)) - 1;
    low  = -(1 << (width - 1));
    if (value > high) return high;
    if (value < low)  return low;
    return value;
  endfunction

  function automatic int sign_of(int value);
    if (value > 0) return 1;
    if (value < 0) return -1;
    return 0;
  endfunction

  function automatic int signed_field(logic [31:0] bits, int width);
    /*verilator no_inline_task*/
    int value;
    value = int'(bits & ((32'd1 << width) - 1));
    if (value >= (1 << (width - 1))) value -= (1 << width);
    return value;
  endfunction

  // ==========================================================================
  // Coefficient sets
  // ==========================================================================

  function automatic coef_t reset_coef();
    coef_t c;
    c.a  = 0;
    c.b0 = 64;
    c.b1 = 0;
    foreach (c.tap[k]) c.tap[k] = 0;
    c.level = 128;
    return c;
  endfunction

  // CTLE_COEF layout: 7:0 a, 15:8 b0, 23:16 b1
  function automatic void unpack_ctle(logic [31:0] value, inout coef_t c);
    c.a  = int'(value[7:0]);
    c.b0 = signed_field({24'd0, value[15:8]}, 8);
    c.b1 = signed_field({24'd0, value[23:16]}, 8);
  endfunction

  function automatic logic [31:0] pack_ctle(coef_t c);
    logic [31:0] value;
    value = 32'd0;
    value[7:0]   = c.a[7:0];
    value[15:8]  = c.b0[7:0];
    value[23:16] = c.b1[7:0];
    return value;
  endfunction

  function automatic bit same_ctle(coef_t x, coef_t y);
    return x.a == y.a && x.b0 == y.b0 && x.b1 == y.b1;
  endfunction

  function automatic tables_t make_tables(coef_t c);
    tables_t t;
    t.power[0] = 1024;
    t.power[1] = 4 * c.a;
    for (int d = 2; d <= 16; d++)
      t.power[d] = (t.power[d-1] * t.power[1] + 512) >> 10;
    for (int h = 0; h < (1 << TAPS); h++) begin
      t.threshold[h] = 0;
      for (int k = 1; k <= TAPS; k++)
        t.threshold[h] += (((h >> (k - 1)) & 1) != 0) ? c.tap[k-1] : -c.tap[k-1];
    end
    return t;
  endfunction

  // Sign-sign LMS step from the correlations of the block two back
  function automatic coef_t adapt(coef_t next, corr_t cr, int tap_step, int level_step);
    coef_t r;
    int level;
    r = next;
    for (int k = 0; k < TAPS; k++)
      r.tap[k] = sat(next.tap[k] + tap_step * sign_of(cr.tap[k]), 9);
    level = next.level + level_step * sign_of(cr.level);
    if (level < 0)    level = 0;
    if (level > 1023) level = 1023;
    r.level = level;
    return r;
  endfunction

  function automatic corr_t zero_corr();
    corr_t cr;
    foreach (cr.tap[k]) cr.tap[k] = 0;
    cr.level = 0;
    return cr;
  endfunction

  // ==========================================================================
  // One digitizer word through CTLE, DFE and LMS
  // ==========================================================================

  // history8 keeps eight decisions, of which the datapath uses the low TAPS
  function automatic logic [319:0] run_word(coef_t c, tables_t t, logic [191:0] word,
                                            inout state_t st, inout corr_t cr,
                                            inout int history8);
    /*verilator no_inline_task*/
    logic [319:0] out;
    int x [LANES];
    int v [LANES];
    int w [LANES];
    int y [LANES];
    int previous;
    int half;
    int group;
    int p;
    int z;
    int threshold;
    int decision;
    int symbol;
    int equalized;
    int error;
    int g;

    out = '0;
    for (int i = 0; i < LANES; i++)
      x[i] = signed_field({22'd0, word[10*i +: 10]}, 10);

    // FIR zero
    for (int i = 0; i < LANES; i++) begin
      previous = (i == 0) ? st.x_last : x[i-1];
      v[i] = (c.b0 * x[i] + c.b1 * previous) >>> 4;
    end

    // Pole prefix
    for (int level = 0; level < 4; level++) begin
      w = v;
      half  = 1 << level;
      group = 2 * half;
      for (int base = 0; base < LANES; base += group) begin
        p = base + half - 1;
        for (int i = p + 1; i < base + group; i++)
          w[i] = sat(v[i] + ((t.power[i-p] * v[p]) >>> 10), 16);
      end
      v = w;
    end

    // State loop
    for (int i = 0; i < LANES; i++)
      y[i] = sat(v[i] + ((t.power[i+1] * st.y_last) >>> 10), 16);
    st.y_last = y[LANES-1];
    st.x_last = x[LANES-1];

    // Slicer, equalizer and error
    for (int i = 0; i < LANES; i++) begin
      out[9*i +: 9] = 9'(sat((y[i] + 4) >>> 3, 9));
      z = sat((y[i] + 2) >>> 2, 11);
      threshold = t.threshold[st.history];
      decision  = (z >= threshold) ? 1 : 0;
      symbol    = 2 * decision - 1;
      equalized = z - threshold;
      out[144 + 8*i +: 8] = 8'(sat((equalized + 2) >>> 2, 8));
      out[272 + i] = decision[0];

      error = equalized - symbol * c.level;
      g = (error >= 0) ? 1 : -1;
      for (int k = 1; k <= TAPS; k++)
        cr.tap[k-1] += g * ((((st.history >> (k - 1)) & 1) != 0) ? 1 : -1);
      cr.level += g * symbol;

      st.history = ((st.history << 1) | decision) & ((1 << TAPS) - 1);
      history8   = ((history8 << 1) | decision) & 8'hff;
    end
    out[319:288] = word[191:160];
    return out;
  endfunction

  // ==========================================================================
  // Register map and bench constants
  // ==========================================================================

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CONTROL     = 8'h01;
  localparam logic [7:0] REG_STATUS      = 8'h02;
  localparam logic [7:0] REG_CTLE_COEF   = 8'h03;
  localparam logic [7:0] REG_CTLE_ACTIVE = 8'h04;
  localparam logic [7:0] REG_DATA_LEVEL  = 8'h05;
  localparam logic [7:0] REG_DROPS       = 8'h06;
  localparam logic [7:0] REG_BLOCKS      = 8'h07;
  localparam logic [7:0] REG_TAP         = 8'h08;

  localparam logic [31:0] CONTROL_MASK  = 32'h0000_0FF3;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0113;

  localparam int unsigned MARKER_MULTIPLIER = 32'h9E37_79B1;
  localparam int unsigned MARKER_KEY        = 32'h5A3C_96E1;

  // ISI channel of the adaptation run, main cursor first; the fourth post-cursor lies beyond the taps
  localparam int CHANNEL [5] = '{360, 80, 40, -20, 10};

  localparam int WORDS_RANDOM  = 0;
  localparam int WORDS_CHANNEL = 1;
  localparam int WORDS_SWING   = 2;
  localparam int WORDS_FIXED   = 3;

  // Both DROPS counts and the state word's input drop field stop here
  localparam int DROP_COUNT_LIMIT = 32'h0000_FFFF;

  localparam realtime NEVER = 1.0e15;

  function automatic int drop_count(longint dropped);
    return (dropped > DROP_COUNT_LIMIT) ? DROP_COUNT_LIMIT : int'(dropped);
  endfunction

  // Pending register writes
  typedef struct {
    int      id;
    int      value;
    realtime ack_time;
    bit      superseded;
    bit      seen_once;
  } override_t;

  typedef struct {
    int      id;
    coef_t   value;
    realtime ack_time;
    bit      superseded;
    bit      seen_once;
  } set_entry_t;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // A class and not module code, because Verilator keeps every method as a
  // function of its own instead of inlining it into each caller.
  class dfe_scoreboard;

    // Random numbers and failure log
    int unsigned rng;
    int unsigned marker_inverse;
    int          fail_count = 0;
    string       first_failure = "";

    // Stimulus
    bit           traffic_seen = 1'b0;
    int           word_mode    = WORDS_RANDOM;
    int           symbols [5]  = '{-1, -1, -1, -1, -1};
    logic [159:0] fixed_samples = '0;

    // Every word offered with dig_valid, by index, with the time of its capture edge
    logic [191:0] sent_word [$];
    realtime      sent_time [$];

    // Intervals in which a sent word may be lost (counted: input drop count)
    realtime window_from [$];
    realtime window_to   [$];
    bit      window_counted [$];
    realtime must_drop_from [$];
    realtime must_drop_to   [$];

    // First capture edge of the epoch at the digitizer port
    realtime epoch_edge = 0.0;
    realtime epoch_from = 0.0;

    // Model and bookkeeping of the epoch since the last core reset
    int           next_block;
    int           input_pointer = 0;
    state_t       model_state;
    int           model_history8;
    corr_t        previous_corr;
    coef_t        init_coef;
    coef_t        block_coef;
    logic [31:0]  control_value;
    logic [31:0]  ctle_written;
    logic [319:0] data_buffer [$];
    int           counted_skips;
    int           uncounted_skips;
    longint       output_dropped;
    longint       reported_dropped;
    bit           have_input_drops;
    int           previous_input_drops;
    bit           position_guessed;
    realtime      state_time [int];
    longint       state_cycle [int];
    override_t    pending_override [TAPS+1][$];
    set_entry_t   pending_set [$];
    int           next_entry_id = 0;

    // Totals over the run
    int  state_words_total = 0;
    int  data_words_total  = 0;
    int  data_words_checked = 0;
    int  latency_first = -1;
    bit  expect_no_drops = 1'b0;
    bit  input_overflow  = 1'b0;
    int  max_lost_seen = 0;
    int  sets_applied = 0;
    int  overrides_applied = 0;

    // clk cycle of the state word being checked
    longint link_cycle = 0;

    function void seed_random(int unsigned seed);
      rng = seed * 32'h2545_F491 + 32'h1234_5679;
      if (rng == 0) rng = 1;
      marker_inverse = MARKER_MULTIPLIER;
      repeat (5) marker_inverse = marker_inverse * (32'd2 - MARKER_MULTIPLIER * marker_inverse);
    endfunction

    function int unsigned random32();
      rng ^= rng << 13;
      rng ^= rng >> 17;
      rng ^= rng << 5;
      return rng;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % $unsigned(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(random32() % 100) < percent;
    endfunction

    function void fail(string message);
      fail_count++;
      if (first_failure == "") first_failure = $sformatf("%s, at %0.3f ns", message, $realtime);
      if (fail_count <= 40)
        $display("[%0.3f ns] FAIL %s", $realtime, message);
      if (fail_count == 40)
        $display("[%0.3f ns] further failures are counted, not printed", $realtime);
    endfunction

    function logic [31:0] marker_of(int index);
      return ($unsigned(index) * MARKER_MULTIPLIER) ^ MARKER_KEY;
    endfunction

    function longint index_of(logic [31:0] marker);
      int unsigned value;
      value = (marker ^ MARKER_KEY) * marker_inverse;
      return longint'(value);
    endfunction

    function int channel_sample();
      int x;
      for (int j = 4; j > 0; j--) symbols[j] = symbols[j-1];
      symbols[0] = chance(50) ? 1 : -1;
      x = 0;
      for (int j = 0; j < 5; j++) x += CHANNEL[j] * symbols[j];
      return x;
    endfunction

    // Swing words hold one full-scale sample, of a random sign, in every lane.
    // Fixed words repeat fixed_samples, so the model gives the same words
    // whichever of them the engine read.
    function logic [191:0] make_word(int index);
      logic [191:0] word;
      int unsigned bits;
      int swing;
      swing = chance(50) ? 511 : -512;
      for (int i = 0; i < LANES; i++) begin
        if (word_mode == WORDS_CHANNEL) word[10*i +: 10] = 10'(channel_sample());
        else if (word_mode == WORDS_SWING) word[10*i +: 10] = 10'(swing);
        else if (word_mode == WORDS_FIXED) word[10*i +: 10] = fixed_samples[10*i +: 10];
        else begin
          bits = random32();
          word[10*i +: 10] = bits[9:0];
        end
      end
      word[191:160] = marker_of(index);
      return word;
    endfunction

    function int skip_kind(int index);
      for (int w = 0; w < window_from.size(); w++)
        if (sent_time[index] >= window_from[w] && sent_time[index] <= window_to[w])
          return window_counted[w] ? 1 : 2;
      return 0;
    endfunction

    function void reset_epoch();
      next_block     = 0;
      model_state    = '{x_last: 0, y_last: 0, history: 0};
      model_history8 = 0;
      previous_corr  = zero_corr();
      init_coef      = reset_coef();
      block_coef     = init_coef;
      control_value  = CONTROL_RESET;
      ctle_written   = pack_ctle(init_coef);
      data_buffer.delete();
      counted_skips    = 0;
      uncounted_skips  = 0;
      output_dropped   = 0;
      reported_dropped = 0;
      have_input_drops = 1'b0;
      previous_input_drops = 0;
      position_guessed = 1'b0;
      state_time.delete();
      state_cycle.delete();
      for (int k = 0; k <= TAPS; k++) pending_override[k].delete();
      pending_set.delete();
    endfunction

    function bit entry_due(realtime ack_time, int block);
      return state_time.exists(block - 2) && ack_time < state_time[block - 2];
    endfunction

    // Tap or level in a state word against the model and the pending overrides
    function void resolve_override(int slot, int seen, int computed, int block, string name);
      int found;
      found = -1;
      for (int i = 0; i < pending_override[slot].size(); i++)
        if (pending_override[slot][i].value == seen) pending_override[slot][i].seen_once = 1'b1;
      if (seen != computed) begin
        for (int i = pending_override[slot].size() - 1; i >= 0 && found < 0; i--)
          if (pending_override[slot][i].value == seen) found = i;
        if (found < 0)
          fail($sformatf("state word %0d: %s for block %0d is %0d, model gives %0d and no override is pending",
                         block, name, block + 1, seen, computed));
        else begin
          if (pending_override[slot][found].superseded)
            fail($sformatf("state word %0d: %s took %0d, a write that a later write replaced",
                           block, name, seen));
          for (int i = 0; i <= found; i++) void'(pending_override[slot].pop_front());
          overrides_applied++;
        end
      end
      while (pending_override[slot].size() > 0 && entry_due(pending_override[slot][0].ack_time, block)) begin
        if (pending_override[slot].size() == 1 && !pending_override[slot][0].seen_once)
          fail($sformatf("state word %0d: %s override %0d, acknowledged at %0.3f ns, was never applied",
                         block, name, pending_override[slot][0].value, pending_override[slot][0].ack_time));
        void'(pending_override[slot].pop_front());
      end
    endfunction

    function void resolve_set(coef_t seen, coef_t computed, int block);
      int found;
      found = -1;
      for (int i = 0; i < pending_set.size(); i++)
        if (same_ctle(pending_set[i].value, seen)) pending_set[i].seen_once = 1'b1;
      if (!same_ctle(seen, computed)) begin
        for (int i = pending_set.size() - 1; i >= 0 && found < 0; i--)
          if (same_ctle(pending_set[i].value, seen)) found = i;
        if (found < 0)
          fail($sformatf("state word %0d: CTLE set for block %0d is a=%0d b0=%0d b1=%0d, expected a=%0d b0=%0d b1=%0d or a written set",
                         block, block + 1, seen.a, seen.b0, seen.b1, computed.a, computed.b0, computed.b1));
        else begin
          if (pending_set[found].superseded)
            fail($sformatf("state word %0d: CTLE set a=%0d b0=%0d b1=%0d applied after a second write replaced it",
                           block, seen.a, seen.b0, seen.b1));
          for (int i = 0; i <= found; i++) void'(pending_set.pop_front());
          sets_applied++;
        end
      end
      while (pending_set.size() > 0 && entry_due(pending_set[0].ack_time, block)) begin
        if (pending_set.size() == 1 && !pending_set[0].seen_once)
          fail($sformatf("state word %0d: CTLE set a=%0d b0=%0d b1=%0d, acknowledged at %0.3f ns, was never applied",
                         block, pending_set[0].value.a, pending_set[0].value.b0, pending_set[0].value.b1,
                         pending_set[0].ack_time));
        void'(pending_set.pop_front());
      end
    endfunction

    function coef_t check_next_set(logic [319:0] sw, coef_t expected, int block);
      coef_t seen;
      seen = expected;
      seen.a  = int'(sw[143:136]);
      seen.b0 = signed_field({24'd0, sw[151:144]}, 8);
      seen.b1 = signed_field({24'd0, sw[159:152]}, 8);
      for (int k = 0; k < TAPS; k++)
        seen.tap[k] = signed_field({23'd0, sw[160 + 9*k +: 9]}, 9);
      seen.level = int'(sw[217:208]);
      resolve_set(seen, expected, block);
      for (int k = 0; k < TAPS; k++)
        resolve_override(k, seen.tap[k], expected.tap[k], block, $sformatf("tap %0d", k + 1));
      resolve_override(TAPS, seen.level, expected.level, block, "data level");
      return seen;
    endfunction

    // Position of a delivered word in the input stream, with loss accounting
    function int locate_word(logic [319:0] word, int block, int position);
      longint index;
      int lost;
      int first_lost;
      index = index_of(word[319:288]);
      if (index >= sent_word.size()) begin
        fail($sformatf("block %0d word %0d: markers %08h match no digitizer word that was sent",
                       block, position, word[319:288]));
        return input_pointer;
      end
      for (int w = 0; w < must_drop_from.size(); w++)
        if (sent_time[index] >= must_drop_from[w] && sent_time[index] <= must_drop_to[w])
          fail($sformatf("block %0d word %0d: digitizer word %0d, captured at %0.3f ns while the digitizer reset was in effect, was accepted",
                         block, position, index, sent_time[index]));
      if (sent_time[index] < epoch_from)
        fail($sformatf("block %0d word %0d: digitizer word %0d, captured at %0.3f ns, is older than the fifth dig_clk edge after the core reset (%0.3f ns), which starts block 0",
                       block, position, index, sent_time[index], epoch_edge));
      if (index < input_pointer) begin
        fail($sformatf("block %0d word %0d: digitizer word %0d delivered again or out of order (next expected %0d)",
                       block, position, index, input_pointer));
        return int'(index);
      end
      lost = 0;
      first_lost = -1;
      for (int i = input_pointer; i < index; i++) begin
        case (skip_kind(i))
          1:       counted_skips++;
          2:       uncounted_skips++;
          default: begin
            lost++;
            if (first_lost < 0) first_lost = i;
          end
        endcase
      end
      if (lost > 0)
        fail($sformatf("block %0d word %0d: %0d digitizer words lost before word %0d (first %0d, captured at %0.3f ns); data of a block must be its first words",
                       block, position, lost, index, first_lost, sent_time[first_lost]));
      position_guessed = 1'b0;
      return int'(index);
    endfunction

    function string lane_differences(logic [319:0] seen, logic [319:0] expected);
      string text;
      text = "";
      for (int i = 0; i < LANES; i++) begin
        if (seen[9*i +: 9] !== expected[9*i +: 9])
          text = {text, $sformatf(" ctle[%0d]=%0d/%0d", i, $signed(seen[9*i +: 9]), $signed(expected[9*i +: 9]))};
        if (seen[144 + 8*i +: 8] !== expected[144 + 8*i +: 8])
          text = {text, $sformatf(" eq[%0d]=%0d/%0d", i, $signed(seen[144 + 8*i +: 8]), $signed(expected[144 + 8*i +: 8]))};
        if (seen[272 + i] !== expected[272 + i])
          text = {text, $sformatf(" d[%0d]=%0b/%0b", i, seen[272 + i], expected[272 + i])};
      end
      if (seen[319:288] !== expected[319:288]) text = {text, " markers"};
      return text;
    endfunction

    function void check_state_fields(logic [319:0] sw, int block, int lost);
      int latency;
      int input_drops;
      if (sw[15:0] !== 16'(block))
        fail($sformatf("state word: block number %0d, expected %0d", sw[15:0], block));
      if (int'(sw[47:32]) != lost)
        fail($sformatf("state word %0d: lost count %0d, but %0d state words are missing before it",
                       block, sw[47:32], lost));
      if (lost > max_lost_seen) max_lost_seen = lost;

      if (reported_dropped > output_dropped)
        fail($sformatf("state word %0d: earlier state words reported %0d output drops, only %0d data words are missing up to this block",
                       block, reported_dropped, output_dropped));
      reported_dropped += sw[31:16];
      if (reported_dropped < output_dropped)
        fail($sformatf("state word %0d: output drops reported so far %0d, but %0d data words of blocks up to %0d are missing",
                       block, reported_dropped, output_dropped, block));

      // Undelivered words of an overflowing input are placed by guess, which
      // undercounts the missing words until the next delivered word, so the
      // upper bound is left out until then.
      input_drops = int'(sw[63:48]);
      if (have_input_drops && !position_guessed && previous_input_drops > counted_skips)
        fail($sformatf("state word %0d: the previous state word counted %0d input drops, only %0d words are missing",
                       block, previous_input_drops, counted_skips));
      if (have_input_drops && input_drops < previous_input_drops)
        fail($sformatf("state word %0d: input drop count %0d, below the previous state word's %0d",
                       block, input_drops, previous_input_drops));
      if (input_drops < drop_count(counted_skips))
        fail($sformatf("state word %0d: input drop count %0d, but %0d counted words are missing (the count stops at %0d)",
                       block, input_drops, counted_skips, DROP_COUNT_LIMIT));
      have_input_drops = 1'b1;
      previous_input_drops = input_drops;
      if (expect_no_drops && (sw[31:16] != 0 || sw[63:48] != 0))
        fail($sformatf("state word %0d: drops reported (output %0d, input %0d) in a run without drops",
                       block, sw[31:16], sw[63:48]));

      latency = int'(16'(sw[95:80] - sw[79:64]));
      if (latency_first < 0) latency_first = latency;
      if (latency != LATENCY || latency != latency_first)
        fail($sformatf("state word %0d: latency %0d cycles (read at %0d, written at %0d), expected %0d",
                       block, latency, sw[79:64], sw[95:80], LATENCY));

      if (sw[103:96] !== 8'(model_state.history) && sw[103:96] !== 8'(model_history8))
        fail($sformatf("state word %0d: decision history %02h, model %02h", block, sw[103:96], model_history8));
      if (signed_field({16'd0, sw[119:104]}, 16) != model_state.y_last)
        fail($sformatf("state word %0d: y_last %0d, model %0d", block,
                       signed_field({16'd0, sw[119:104]}, 16), model_state.y_last));
      if (sw[135:120] !== 16'(model_state.x_last))
        fail($sformatf("state word %0d: last sample %0d, model %0d", block,
                       signed_field({16'd0, sw[135:120]}, 16), model_state.x_last));
      if (sw[204:160 + 9*TAPS] !== '0 || sw[207:205] !== '0 || sw[223:218] !== '0 || sw[319:232] !== '0)
        fail($sformatf("state word %0d: reserved bits or unused taps are not 0", block));
      if (sw[231:224] !== 8'(TAPS))
        fail($sformatf("state word %0d: SPECULATED_TAPS field %0d, expected %0d", block, sw[231:224], TAPS));
    endfunction

    // Replays one block in the model and checks what the link delivered for it
    function void check_block(bit has_sw, logic [319:0] sw, int lost, bit partial,
                                        logic [319:0] words [$]);
      coef_t   expected_next;
      coef_t   seen_next;
      tables_t tables;
      corr_t   corr;
      logic [319:0] expected_word;
      int      block;
      int      count;
      int      index;
      int      mismatches;
      int      tap_step;
      int      level_step;

      block      = next_block;
      tap_step   = control_value[0] ? int'(control_value[7:4]) : 0;
      level_step = control_value[1] ? int'(control_value[11:8]) : 0;

      // Set in force for the next block
      if (!partial) begin
        if (block == 0) expected_next = init_coef;
        else            expected_next = adapt(block_coef, previous_corr, tap_step, level_step);
        seen_next = has_sw ? check_next_set(sw, expected_next, block) : expected_next;
        if (block == 0 && has_sw) begin
          block_coef.tap   = seen_next.tap;
          block_coef.level = seen_next.level;
        end
      end

      // Words of the block
      if (words.size() > BLOCK_WORDS) begin
        fail($sformatf("block %0d: %0d data words before its state word", block, words.size()));
        while (words.size() > BLOCK_WORDS) void'(words.pop_back());
      end
      tables = make_tables(block_coef);
      corr = zero_corr();
      count = partial ? words.size() : BLOCK_WORDS;
      mismatches = 0;
      for (int j = 0; j < count; j++) begin
        index = (j < words.size()) ? locate_word(words[j], block, j) : input_pointer;
        if (j >= words.size() && input_overflow) position_guessed = 1'b1;
        if (index >= sent_word.size()) begin
          fail($sformatf("block %0d: word %0d would be digitizer word %0d, which was never sent", block, j, index));
          return;
        end
        input_pointer = index + 1;
        expected_word = run_word(block_coef, tables, sent_word[index], model_state, corr, model_history8);
        if (j < words.size() && words[j] !== expected_word) begin
          mismatches++;
          if (mismatches <= 2)
            fail($sformatf("block %0d word %0d (digitizer word %0d): data differ from the model (seen/model):%s",
                           block, j, index, lane_differences(words[j], expected_word)));
        end
      end
      if (mismatches > 2)
        fail($sformatf("block %0d: %0d data words differ from the model", block, mismatches));
      data_words_checked += words.size();
      if (partial) return;

      output_dropped += BLOCK_WORDS - words.size();
      if (expect_no_drops && words.size() != BLOCK_WORDS)
        fail($sformatf("block %0d: %0d of %0d data words delivered in a run without drops",
                       block, words.size(), BLOCK_WORDS));
      if (has_sw) begin
        check_state_fields(sw, block, lost);
        state_time[block]  = $realtime;
        state_cycle[block] = link_cycle;
      end
      previous_corr = corr;
      block_coef    = seen_next;
      next_block++;
    endfunction

    // Returns 1 once the block is checked, so the caller can signal it
    function bit take_state_word(logic [319:0] sw, longint at_cycle);
      logic [319:0] none [$];
      int gap;
      gap = int'(16'(sw[15:0] - 16'(next_block)));
      if (gap > 1024) begin
        fail($sformatf("state word of block %0d out of order, next expected %0d", sw[15:0], next_block));
        data_buffer.delete();
        return 1'b0;
      end
      link_cycle = at_cycle;
      for (int i = 0; i < gap; i++) check_block(1'b0, '0, 0, 1'b0, none);
      check_block(1'b1, sw, gap, 1'b0, data_buffer);
      data_buffer.delete();
      state_words_total++;
      return 1'b1;
    endfunction

    function void flush_partial();
      if (data_buffer.size() > 0) check_block(1'b0, '0, 0, 1'b1, data_buffer);
      data_buffer.delete();
    endfunction

    // Data words delivered after a memory BIST started in block 0. The
    // datapath wrote every word sent since the epoch began, and any of those
    // that the engine held may be missing, so the delivered words must be
    // some of them, in order.
    function void check_kept_words();
      tables_t      tables;
      corr_t        corr;
      logic [319:0] expected;
      int           next;
      tables = make_tables(block_coef);
      corr = zero_corr();
      next = 0;
      for (int i = input_pointer; i < sent_word.size() && next < data_buffer.size(); i++) begin
        expected = run_word(block_coef, tables, sent_word[i], model_state, corr, model_history8);
        if (data_buffer[next][319:288] === expected[319:288]) begin
          if (data_buffer[next] !== expected)
            fail($sformatf("data word %0d after the memory BIST started (digitizer word %0d): data differ from the model (seen/model):%s",
                           next, i, lane_differences(data_buffer[next], expected)));
          next++;
        end
      end
      if (next < data_buffer.size())
        fail($sformatf("data word %0d of %0d after the memory BIST started, markers %08h, is no word that the datapath wrote, or is out of order",
                       next, data_buffer.size(), data_buffer[next][319:288]));
      data_words_checked += data_buffer.size();
      data_buffer.delete();
      input_pointer = sent_word.size();
    endfunction

    // Every word after the last delivered one must lie in a loss window
    function void check_undelivered();
      int missing;
      int first_missing;
      missing = 0;
      first_missing = -1;
      for (int i = input_pointer; i < sent_word.size(); i++) begin
        case (skip_kind(i))
          1:       counted_skips++;
          2:       uncounted_skips++;
          default: begin
            missing++;
            if (first_missing < 0) first_missing = i;
          end
        endcase
      end
      if (missing > 0)
        fail($sformatf("%0d digitizer words were never delivered (first %0d, captured at %0.3f ns)",
                       missing, first_missing, sent_time[first_missing]));
      input_pointer = sent_word.size();
    endfunction

    function void check_drops(logic [31:0] value);
      if (value[15:0] !== 16'(drop_count(counted_skips)))
        fail($sformatf("DROPS input count %0d, expected %0d for %0d counted input losses",
                       value[15:0], drop_count(counted_skips), counted_skips));
      if (value[31:16] !== 16'(drop_count(output_dropped)))
        fail($sformatf("DROPS output count %0d, expected %0d for %0d data words not delivered",
                       value[31:16], drop_count(output_dropped), output_dropped));
    endfunction

    function int note_request(logic [7:0] address, logic [31:0] data, bit replaces);
      override_t  entry;
      set_entry_t set_entry;
      int slot;
      next_entry_id++;
      slot = -1;
      if (address == REG_CONTROL) control_value = data & CONTROL_MASK;
      if (address == REG_CTLE_COEF) begin
        ctle_written = data & 32'h00FF_FFFF;
        set_entry.id = next_entry_id;
        set_entry.value = block_coef;
        unpack_ctle(data, set_entry.value);
        set_entry.ack_time = NEVER;
        set_entry.superseded = 1'b0;
        set_entry.seen_once = 1'b0;
        if (!traffic_seen) unpack_ctle(data, init_coef);
        else begin
          if (replaces && pending_set.size() > 0) pending_set[pending_set.size() - 1].superseded = 1'b1;
          pending_set.push_back(set_entry);
        end
      end
      if (address == REG_DATA_LEVEL) slot = TAPS;
      if (address >= REG_TAP && address < REG_TAP + TAPS) slot = int'(address - REG_TAP);
      if (slot >= 0) begin
        entry.id = next_entry_id;
        entry.value = (slot == TAPS) ? int'(data[9:0]) : signed_field({23'd0, data[8:0]}, 9);
        entry.ack_time = NEVER;
        entry.superseded = 1'b0;
        entry.seen_once = 1'b0;
        if (!traffic_seen) begin
          if (slot == TAPS) init_coef.level = entry.value;
          else init_coef.tap[slot] = entry.value;
        end else begin
          if (replaces && pending_override[slot].size() > 0)
            pending_override[slot][pending_override[slot].size() - 1].superseded = 1'b1;
          pending_override[slot].push_back(entry);
        end
      end
      return next_entry_id;
    endfunction

    function void note_ack(int id, realtime ack_time);
      foreach (pending_set[i]) if (pending_set[i].id == id) pending_set[i].ack_time = ack_time;
      for (int k = 0; k <= TAPS; k++)
        for (int i = 0; i < pending_override[k].size(); i++)
          if (pending_override[k][i].id == id) pending_override[k][i].ack_time = ack_time;
    endfunction

  endclass

endpackage
