// ----------------------------------------------------------------------------
// dfe_engine_tb.sv
// Self-checking top-level testbench of the equalizer engine
// ----------------------------------------------------------------------------

module dfe_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dfe_model_pkg::*;

  // ==========================================================================
  // Constants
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

  localparam logic [3:0] IR_IDCODE        = 4'b0001;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS  = 4'b1001;
  localparam logic [3:0] IR_BYPASS        = 4'b1111;
  localparam logic [3:0] IR_CAPTURE       = 4'b0101;

  localparam logic [31:0] ID_VALUE      = 32'hDFE0_0001 | (32'(TAPS) << 8);
  localparam logic [31:0] IDCODE_VALUE  = 32'h1DFE_0001;
  localparam logic [31:0] CONTROL_MASK  = 32'h0000_0FF3;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0113;

  localparam real REG_PERIOD  = 10.0;
  localparam real TCK_PERIOD  = 10.0;
  localparam real SAMPLE_LEAD = 0.05;

  localparam int unsigned MARKER_MULTIPLIER = 32'h9E37_79B1;
  localparam int unsigned MARKER_KEY        = 32'h5A3C_96E1;

  // ISI channel of the adaptation run, main cursor first; the fourth post-cursor lies beyond the taps
  localparam int CHANNEL [5] = '{360, 80, 40, -20, 10};

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_SINGLE = 2;
  localparam int READY_RANDOM = 3;

  localparam int WORDS_RANDOM  = 0;
  localparam int WORDS_CHANNEL = 1;

  localparam realtime NEVER = 1.0e15;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         dig_clk;
  logic         dig_rst_n;
  logic [191:0] dig_data;
  logic         dig_valid;
  wire  [319:0] mem_data;
  wire          mem_last;
  wire          mem_valid;
  logic         mem_ready;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         tap_tck;
  logic         tap_trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  wire          tap_tdo;
  logic         test_mode;
  logic         scan_en;
  logic [43:0]  scan_in;
  wire  [43:0]  scan_out;

  dfe_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .dig_clk    (dig_clk),
    .dig_rst_n  (dig_rst_n),
    .dig_data   (dig_data),
    .dig_valid  (dig_valid),
    .mem_data   (mem_data),
    .mem_last   (mem_last),
    .mem_valid  (mem_valid),
    .mem_ready  (mem_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .tap_tck    (tap_tck),
    .tap_trst_n (tap_trst_n),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run options and random numbers
  // ==========================================================================

  string       test_name  = "";
  int unsigned seed       = 1;
  real         clk_period = 1.0;
  real         dig_period = 1.0667;
  real         dig_phase  = 0.29;
  real         watchdog_ns = 100000.0;
  bit          configured = 1'b0;
  int unsigned rng;
  int unsigned marker_inverse;

  function automatic int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % $unsigned(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    if (test_name == "throughput") begin
      dig_period = clk_period;
      dig_phase  = 0.413 * clk_period;
    end
    rng = seed * 32'h2545_F491 + 32'h1234_5679;
    if (rng == 0) rng = 1;
    marker_inverse = MARKER_MULTIPLIER;
    repeat (5) marker_inverse = marker_inverse * (32'd2 - MARKER_MULTIPLIER * marker_inverse);
    $display("RUN test=%s seed=%0d clk_period=%0.4f ns dig_period=%0.4f ns",
             test_name, seed, clk_period, dig_period);
    configured = 1'b1;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    wait (configured);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Edges are placed on an absolute grid so that 1.0667 ns does not drift
  initial begin
    longint edges;
    dig_clk = 1'b0;
    wait (configured);
    #(dig_phase);
    edges = 0;
    forever begin
      dig_clk = ~dig_clk;
      edges++;
      #(dig_phase + edges * dig_period / 2.0 - $realtime);
    end
  end

  initial begin
    reg_clk = 1'b0;
    #0.7;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  initial begin
    tap_tck = 1'b0;
    #2.3;
    forever #(TCK_PERIOD / 2.0) tap_tck = ~tap_tck;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic realtime next_dig_edge(realtime after);
    longint m;
    m = longint'((after - dig_phase) / dig_period) + 1;
    while (dig_phase + m * dig_period <= after) m++;
    return dig_phase + m * dig_period;
  endfunction

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int    fail_count = 0;
  string first_failure = "";
  bit    ending = 1'b0;

  function automatic void fail(string message);
    fail_count++;
    if (first_failure == "") first_failure = message;
    if (fail_count <= 40)
      $display("[%0.3f ns] FAIL %s", $realtime, message);
    if (fail_count == 40)
      $display("[%0.3f ns] further failures are counted, not printed", $realtime);
  endfunction

  // ==========================================================================
  // Stimulus state
  // ==========================================================================

  bit judging      = 1'b0;
  bit traffic_on   = 1'b0;
  bit traffic_seen = 1'b0;
  int valid_percent = 100;
  int word_mode     = WORDS_RANDOM;
  int ready_mode    = READY_HIGH;
  int ready_percent = 50;
  int ready_drop_percent = 10;
  bit bist_hold     = 1'b0;
  int symbols [5]   = '{-1, -1, -1, -1, -1};

  // Every word offered with dig_valid, by index, with the time of its capture edge
  logic [191:0] sent_word [$];
  realtime      sent_time [$];

  // Intervals in which a sent word may be lost (counted: input drop count)
  realtime window_from [$];
  realtime window_to   [$];
  bit      window_counted [$];
  realtime must_drop_from [$];
  realtime must_drop_to   [$];

  function automatic logic [31:0] marker_of(int index);
    return ($unsigned(index) * MARKER_MULTIPLIER) ^ MARKER_KEY;
  endfunction

  function automatic longint index_of(logic [31:0] marker);
    int unsigned value;
    value = (marker ^ MARKER_KEY) * marker_inverse;
    return longint'(value);
  endfunction

  function automatic int channel_sample();
    int x;
    for (int j = 4; j > 0; j--) symbols[j] = symbols[j-1];
    symbols[0] = chance(50) ? 1 : -1;
    x = 0;
    for (int j = 0; j < 5; j++) x += CHANNEL[j] * symbols[j];
    return x;
  endfunction

  function automatic logic [191:0] make_word(int index);
    logic [191:0] word;
    int unsigned bits;
    for (int i = 0; i < LANES; i++) begin
      if (word_mode == WORDS_CHANNEL) word[10*i +: 10] = 10'(channel_sample());
      else begin
        bits = random32();
        word[10*i +: 10] = bits[9:0];
      end
    end
    word[191:160] = marker_of(index);
    return word;
  endfunction

  function automatic int skip_kind(int index);
    for (int w = 0; w < window_from.size(); w++)
      if (sent_time[index] >= window_from[w] && sent_time[index] <= window_to[w])
        return window_counted[w] ? 1 : 2;
    return 0;
  endfunction

  // ==========================================================================
  // Digitizer and link drivers
  // ==========================================================================

  always @(negedge dig_clk) begin
    if (traffic_on && chance(valid_percent)) begin
      dig_data  = make_word(sent_word.size());
      dig_valid = 1'b1;
      sent_word.push_back(dig_data);
      sent_time.push_back($realtime + dig_period / 2.0);
    end else begin
      dig_valid = 1'b0;
    end
  end

  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH:   mem_ready = 1'b1;
      READY_LOW:    mem_ready = 1'b0;
      READY_SINGLE: mem_ready = (mem_ready !== 1'b1) ? 1'b1 : !chance(ready_drop_percent);
      default:      mem_ready = chance(ready_percent);
    endcase
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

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
  int  max_lost_seen = 0;
  int  sets_applied = 0;
  int  overrides_applied = 0;
  longint last_transfer_cycle = 0;
  event state_word_seen;

  function automatic void reset_epoch();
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
    state_time.delete();
    state_cycle.delete();
    for (int k = 0; k <= TAPS; k++) pending_override[k].delete();
    pending_set.delete();
  endfunction

  function automatic bit entry_due(realtime ack_time, int block);
    return state_time.exists(block - 2) && ack_time < state_time[block - 2];
  endfunction

  // Tap or level in a state word against the model and the pending overrides
  function automatic void resolve_override(int slot, int seen, int computed, int block, string name);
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

  function automatic void resolve_set(coef_t seen, coef_t computed, int block);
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

  function automatic coef_t check_next_set(logic [319:0] sw, coef_t expected, int block);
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
  function automatic int locate_word(logic [319:0] word, int block, int position);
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
    return int'(index);
  endfunction

  function automatic string lane_differences(logic [319:0] seen, logic [319:0] expected);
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

  function automatic void check_state_fields(logic [319:0] sw, int block, int lost);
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

    input_drops = int'(sw[63:48]);
    if (have_input_drops && previous_input_drops > counted_skips)
      fail($sformatf("state word %0d: the previous state word counted %0d input drops, only %0d words are missing",
                     block, previous_input_drops, counted_skips));
    if (input_drops < counted_skips)
      fail($sformatf("state word %0d: input drop count %0d, but %0d counted words are missing",
                     block, input_drops, counted_skips));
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
  function automatic void check_block(bit has_sw, logic [319:0] sw, int lost, bit partial,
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
      state_cycle[block] = cycle;
    end
    previous_corr = corr;
    block_coef    = seen_next;
    next_block++;
  endfunction

  function automatic void take_state_word(logic [319:0] sw);
    logic [319:0] none [$];
    int gap;
    gap = int'(16'(sw[15:0] - 16'(next_block)));
    if (gap > 1024) begin
      fail($sformatf("state word of block %0d out of order, next expected %0d", sw[15:0], next_block));
      data_buffer.delete();
      return;
    end
    for (int i = 0; i < gap; i++) check_block(1'b0, '0, 0, 1'b0, none);
    check_block(1'b1, sw, gap, 1'b0, data_buffer);
    data_buffer.delete();
    state_words_total++;
    -> state_word_seen;
  endfunction

  function automatic void flush_partial();
    if (data_buffer.size() > 0) check_block(1'b0, '0, 0, 1'b1, data_buffer);
    data_buffer.delete();
  endfunction

  // ==========================================================================
  // Link monitor
  // ==========================================================================

  bit           holding = 1'b0;
  logic [319:0] held_data;
  logic         held_last;

  initial begin
    wait (configured);
    forever begin
      @(posedge clk);
      #(clk_period - SAMPLE_LEAD);
      sample_link();
    end
  end

  function automatic void sample_link();
    if (!judging) return;
    if (scan_out !== '0) fail("scan_out is not 0 while test_mode is 0");
    if (rst_n !== 1'b1) begin
      if (mem_valid !== 1'b0) fail("mem_valid is not 0 during the core reset");
      holding = 1'b0;
      return;
    end
    if ($isunknown(mem_valid)) fail("mem_valid is unknown");
    if (holding) begin
      if (mem_valid !== 1'b1)
        fail("mem_valid fell while the word waited for mem_ready");
      else if (mem_data !== held_data || mem_last !== held_last)
        fail("mem_data or mem_last changed while the word waited for mem_ready");
    end
    if (mem_valid === 1'b1 && mem_ready === 1'b1) begin
      last_transfer_cycle = cycle;
      if (bist_hold)
        fail("a word was delivered while the memory BIST holds the datapath");
      else if ($isunknown(mem_last) || $isunknown(mem_data))
        fail("unknown bits in a delivered word");
      else if (mem_last) take_state_word(mem_data);
      else begin
        data_buffer.push_back(mem_data);
        data_words_total++;
      end
    end
    holding   = (mem_valid === 1'b1 && mem_ready !== 1'b1);
    held_data = mem_data;
    held_last = mem_last;
  endfunction

  // Register port rules that hold at every edge
  always @(negedge reg_clk) begin
    if (judging && reg_rst_n === 1'b1) begin
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      else if (reg_ack === 1'b0 && reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata is %08h while reg_ack is 0", reg_rdata));
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  realtime last_ack_time;

  function automatic int note_request(logic [7:0] address, logic [31:0] data, bit replaces);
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

  function automatic void note_ack(int id, realtime ack_time);
    foreach (pending_set[i]) if (pending_set[i].id == id) pending_set[i].ack_time = ack_time;
    for (int k = 0; k <= TAPS; k++)
      for (int i = 0; i < pending_override[k].size(); i++)
        if (pending_override[k][i].id == id) pending_override[k][i].ack_time = ack_time;
  endfunction

  // Four-phase access; immediate raises reg_req without waiting for an edge
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit immediate = 1'b0,
                            input bit replaces = 1'b0);
    int waited;
    int id;
    if (!immediate) @(negedge reg_clk);
    id = write ? note_request(address, data, replaces) : 0;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = write ? data : 32'd0;
    reg_req   = 1'b1;
    read_data = 32'd0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 2000);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register %s of address %02h was not acknowledged", write ? "write" : "read", address));
      reg_req = 1'b0;
      return;
    end
    read_data = reg_rdata;
    last_ack_time = $realtime;
    if (write) note_ack(id, last_ack_time);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 100);
    if (reg_ack !== 1'b0) fail("reg_ack did not fall after reg_req fell");
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data, bit replaces = 1'b0);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused, 1'b0, replaces);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register %s reads %08h, expected %08h", name, value, expected));
  endtask

  // ==========================================================================
  // Test access port
  // ==========================================================================

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle();
    bit tdo;
    tap_step(1'b0, 1'b0, tdo);
    if (tdo !== 1'b0) fail($sformatf("tap_tdo is %b outside the shift states", tdo));
  endtask

  // TMS stays 1 until the synchronized test reset ends, then the first edge goes to Run-Test/Idle
  task automatic tap_after_reset();
    bit unused;
    repeat (4) tap_step(1'b1, 1'b0, unused);
    tap_idle();
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift-DR (or Shift-IR) and back to Run-Test/Idle
  task automatic tap_shift(input bit instruction, input int length, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [31:0] captured;
    tap_shift(1'b1, 4, {28'd0, code}, captured);
    if (captured[3:0] !== IR_CAPTURE)
      fail($sformatf("instruction register captured %04b, expected %04b", captured[3:0], IR_CAPTURE));
  endtask

  task automatic tap_expect_idcode(string when);
    logic [31:0] value;
    tap_shift(1'b0, 32, 32'd0, value);
    if (value !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s reads %08h, expected %08h", when, value, IDCODE_VALUE));
  endtask

  task automatic bist_start();
    logic [31:0] unused;
    tap_instruction(IR_MBIST_CONTROL);
    tap_shift(1'b0, 1, 32'd1, unused);
  endtask

  task automatic bist_wait_done();
    logic [31:0] status;
    int polls;
    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      repeat (20) tap_idle();
      tap_shift(1'b0, 10, 32'd0, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 400);
    if (status[0] !== 1'b1) fail($sformatf("memory BIST not done after %0d polls (status %03h)", polls, status[9:0]));
    else if (status[9:1] !== '0) fail($sformatf("memory BIST reports a fault, status %03h", status[9:0]));
    else $display("[%0.3f ns] memory BIST done, status %03h", $realtime, status[9:0]);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic start_up();
    rst_n      = 1'b0;
    dig_rst_n  = 1'b0;
    reg_rst_n  = 1'b0;
    tap_trst_n = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    dig_valid  = 1'b0;
    dig_data   = '0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    tap_tms    = 1'b1;
    tap_tdi    = 1'b0;
    ready_mode = READY_HIGH;
    reset_epoch();
    #60.3;
    rst_n = 1'b1;
    #3.1;
    dig_rst_n = 1'b1;
    #5.7;
    reg_rst_n = 1'b1;
    #4.9;
    tap_trst_n = 1'b1;
    judging = 1'b1;
    repeat (3) @(negedge reg_clk);
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONTROL, CONTROL_RESET, "CONTROL");
    reg_expect(REG_CTLE_COEF, 32'h0000_4000, "CTLE_COEF");
    reg_expect(REG_DATA_LEVEL, 32'h0000_0080, "DATA_LEVEL");
  endtask

  task automatic start_traffic();
    traffic_seen = 1'b1;
    traffic_on   = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_blocks(int count);
    int target;
    longint limit;
    target = state_words_total + count;
    limit  = cycle + count * 800 + 3000;
    while (state_words_total < target && cycle < limit) @(posedge clk);
    if (state_words_total < target)
      fail($sformatf("only %0d of %0d expected state words arrived", count - (target - state_words_total), count));
  endtask

  task automatic wait_quiet(int count);
    longint limit;
    limit = cycle + 20000;
    while (cycle - last_transfer_cycle < count && cycle < limit) @(posedge clk);
    if (cycle >= limit) fail("the link never went quiet");
  endtask

  // Stops traffic, drains the link and checks the totals of the epoch
  task automatic drain_and_check();
    logic [31:0] value;
    int missing;
    int first_missing;
    traffic_on = 1'b0;
    ready_mode = READY_HIGH;
    wait_quiet(400);
    flush_partial();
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
    reg_read(REG_DROPS, value);
    if (value[15:0] !== 16'(counted_skips))
      fail($sformatf("DROPS input count %0d, but %0d words were lost in digitizer resets", value[15:0], counted_skips));
    if (value[31:16] !== 16'(output_dropped))
      fail($sformatf("DROPS output count %0d, but %0d data words were not delivered", value[31:16], output_dropped));
    reg_expect(REG_BLOCKS, 32'(16'(next_block)), "BLOCKS");
    $display("[%0.3f ns] drained: %0d blocks, %0d data words checked, %0d output drops, %0d counted and %0d uncounted input losses",
             $realtime, next_block, data_words_checked, output_dropped, counted_skips, uncounted_skips);
  endtask

  task automatic end_run();
    if (ending) return;
    ending = 1'b1;
    if (state_words_total == 0) fail("no state word was delivered");
    else $display("FIGURE latency_cycles %0d", latency_first);
    $display("[%0.3f ns] %0d state words, %0d data words delivered, %0d checked against the model",
             $realtime, state_words_total, data_words_total, data_words_checked);
    if (fail_count == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d failures, first: %s", fail_count, first_failure);
      $error("BENCH FAIL %s", first_failure);
    end
    $finish;
  endtask

  // Core reset pulse with the scoreboard restarted at block 0
  task automatic core_reset_assert();
    rst_n = 1'b0;
    flush_partial();
    reset_epoch();
  endtask

  task automatic core_reset_release();
    realtime from;
    rst_n = 1'b1;
    from = (input_pointer < sent_word.size()) ? sent_time[input_pointer] : $realtime - 1000.0;
    window_from.push_back(from);
    window_to.push_back($realtime + 5.5 * dig_period);
    window_counted.push_back(1'b0);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    expect_no_drops = 1'b1;
    start_up();
    word_mode = WORDS_RANDOM;
    valid_percent = 100;
    start_traffic();
    wait_cycles(20000);
    drain_and_check();
  endtask

  task automatic run_throughput();
    longint cycles;
    longint words;
    int first;
    int last;
    real ui;
    expect_no_drops = 1'b1;
    start_up();
    valid_percent = 100;
    start_traffic();
    wait_blocks(40);
    drain_and_check();
    first = 8;
    last  = 39;
    if (!state_cycle.exists(first) || !state_cycle.exists(last)) begin
      fail("throughput window blocks were not delivered");
      return;
    end
    cycles = state_cycle[last] - state_cycle[first];
    words  = longint'(last - first) * BLOCK_WORDS;
    ui = 16.0 * words / cycles;
    $display("throughput: %0d data words in %0d cycles (state words of blocks %0d and %0d)", words, cycles, first, last);
    $display("FIGURE ui_per_cycle %0.3f", ui);
    if (ui < 15.8) fail($sformatf("%0.3f UI per cycle, below the specification's 15.8", ui));
  endtask

  task automatic check_convergence(string when);
    int step;
    step = int'(control_value[7:4]);
    for (int k = 0; k < TAPS; k++)
      if (block_coef.tap[k] < CHANNEL[k+1] - 3 * step || block_coef.tap[k] > CHANNEL[k+1] + 3 * step)
        fail($sformatf("%s: tap %0d is %0d, channel post-cursor %0d", when, k + 1, block_coef.tap[k], CHANNEL[k+1]));
    step = int'(control_value[11:8]);
    if (block_coef.level < CHANNEL[0] - 3 * step || block_coef.level > CHANNEL[0] + 3 * step)
      fail($sformatf("%s: data level is %0d, main cursor %0d", when, block_coef.level, CHANNEL[0]));
    $display("[%0.3f ns] %s: block %0d taps %0d %0d %0d level %0d", $realtime, when, next_block,
             block_coef.tap[0], block_coef.tap[1], block_coef.tap[2], block_coef.level);
  endtask

  task automatic run_adaptation();
    coef_t expected;
    expect_no_drops = 1'b1;
    start_up();
    reg_write(REG_CONTROL, 32'h0000_0C43);
    word_mode = WORDS_CHANNEL;
    valid_percent = 100;
    start_traffic();
    wait_blocks(50);
    check_convergence("after 50 blocks");

    // Large tap step right after a block boundary
    @(state_word_seen);
    reg_write(REG_TAP, 32'h0000_00C8);
    wait_blocks(4);
    if (overrides_applied != 1) fail("the tap 1 override was not seen in force");
    wait_blocks(41);
    check_convergence("45 blocks after the tap step");
    drain_and_check();

    expected = adapt(block_coef, previous_corr, int'(control_value[7:4]), int'(control_value[11:8]));
    for (int k = 0; k < TAPS; k++)
      reg_expect(REG_TAP + 8'(k), {23'd0, 9'(expected.tap[k])}, $sformatf("TAP%0d", k + 1));
    reg_expect(REG_DATA_LEVEL, 32'(expected.level), "DATA_LEVEL");
  endtask

  task automatic coefficient_write(int choice);
    logic [31:0] value;
    if (choice < 40) begin
      value = {8'd0, 8'(random32()), 8'(random32()), 8'(random32())};
      reg_write(REG_CTLE_COEF, value);
    end else if (choice < 75) begin
      reg_write(REG_TAP + 8'(random_range(0, TAPS - 1)), {23'd0, 9'(random_range(-256, 255))});
    end else begin
      reg_write(REG_DATA_LEVEL, 32'(random_range(0, 1023)));
    end
  endtask

  task automatic run_coefficients();
    longint period;
    int offset;
    expect_no_drops = 1'b1;
    start_up();
    word_mode = WORDS_RANDOM;
    valid_percent = 60;
    start_traffic();
    wait_blocks(2);
    period = 230;
    for (int round = 0; round < 34; round++) begin
      @(state_word_seen);
      if (state_cycle.exists(next_block - 2))
        period = state_cycle[next_block - 1] - state_cycle[next_block - 2];
      if (round == 10) begin
        // Two CTLE writes in one block: only the second may ever be used
        wait_cycles(15);
        reg_write(REG_CTLE_COEF, 32'h0011_2233);
        reg_write(REG_CTLE_COEF, 32'h00F0_48C0, 1'b1);
      end else if (round == 20) begin
        // Two writes of one tap before an update: the later one wins
        wait_cycles(15);
        reg_write(REG_TAP + 8'd1, 32'h0000_0055);
        reg_write(REG_TAP + 8'd1, 32'h0000_01A0, 1'b1);
      end else begin
        // Random point, a third of them aimed at the last cycles of the block
        if (chance(33)) offset = int'(period) - LATENCY - 4 - random_range(0, 30);
        else            offset = random_range(0, int'(period) - 20);
        if (offset < 0) offset = 0;
        wait_cycles(offset);
        coefficient_write(random_range(0, 99));
        if (chance(30)) coefficient_write(random_range(0, 99));
      end
    end
    wait_blocks(4);
    drain_and_check();
    $display("[%0.3f ns] %0d written CTLE sets and %0d overrides seen in force", $realtime, sets_applied, overrides_applied);
    if (sets_applied < 5 || overrides_applied < 5) fail("too few coefficient writes reached the datapath");
    reg_expect(REG_CTLE_COEF, ctle_written, "CTLE_COEF");
    reg_expect(REG_CTLE_ACTIVE, pack_ctle(block_coef), "CTLE_ACTIVE");
  endtask

  task automatic run_backpressure();
    longint dropped_before;
    start_up();
    valid_percent = 100;
    start_traffic();
    wait_blocks(2);

    // Single-cycle drops
    ready_drop_percent = 10;
    ready_mode = READY_SINGLE;
    wait_blocks(6);
    ready_mode = READY_HIGH;
    wait_blocks(3);
    if (output_dropped != 0) fail($sformatf("%0d data words dropped under single-cycle mem_ready drops", output_dropped));

    // Random drops, heavy enough to overflow
    ready_percent = 55;
    ready_mode = READY_RANDOM;
    wait_cycles(8 * 137);
    ready_mode = READY_HIGH;
    wait_blocks(3);

    // Low across one block end
    dropped_before = output_dropped;
    ready_mode = READY_LOW;
    wait_cycles(300);
    ready_mode = READY_HIGH;
    wait_blocks(3);
    if (output_dropped == dropped_before) fail("mem_ready low across a block end dropped no data word");

    // Stall of more than three blocks
    ready_mode = READY_LOW;
    wait_cycles(140 + 4 * 137);
    ready_mode = READY_HIGH;
    wait_blocks(4);
    if (max_lost_seen < 1) fail("the long stall lost no state word");

    ready_percent = 70;
    ready_mode = READY_RANDOM;
    wait_cycles(3 * 137);
    ready_mode = READY_HIGH;
    wait_blocks(3);
    drain_and_check();
    $display("[%0.3f ns] most state words replaced in one stall: %0d", $realtime, max_lost_seen);
  endtask

  task automatic run_reset_core();
    realtime released;
    bit written;
    start_up();
    valid_percent = 100;
    ready_percent = 80;
    ready_mode = READY_RANDOM;
    start_traffic();
    wait_blocks(3);

    // Let the output FIFO hold words, then assert between clock edges
    ready_mode = READY_LOW;
    wait_cycles(40);
    @(posedge clk);
    #(0.3 * clk_period);
    if (mem_valid !== 1'b1) fail("no word was offered when the core reset was asserted");
    core_reset_assert();
    #(0.2 * clk_period);
    if (mem_valid !== 1'b0) fail("mem_valid did not fall at once on the core reset");

    // A register write during the reset waits for its end
    written = 1'b0;
    fork
      begin
        reg_write(REG_CONTROL, 32'h0000_0213);
        written = 1'b1;
      end
    join_none
    #57.0;
    @(posedge clk);
    #(0.25 * clk_period);
    core_reset_release();
    released = $realtime;
    ready_mode = READY_HIGH;
    wait (written);
    if (last_ack_time < released) fail("a register write was acknowledged during the core reset");
    reg_expect(REG_CONTROL, 32'h0000_0213, "CONTROL after the core reset");
    reg_expect(REG_CTLE_COEF, 32'h0000_4000, "CTLE_COEF after the core reset");
    wait_blocks(4);
    ready_mode = READY_RANDOM;
    wait_blocks(2);
    drain_and_check();
  endtask

  task automatic run_reset_dig();
    realtime target;
    realtime asserted;
    realtime released;
    realtime offsets [10] = '{-0.040, -0.010, -0.003, -0.001, 0.0, 0.001, 0.003, 0.010, 0.040, 0.2};
    start_up();
    valid_percent = 100;
    start_traffic();
    wait_blocks(2);

    // The reset acts from the third edge after the fall to the fourth after the rise
    for (int r = 0; r < 12; r++) begin
      target = next_dig_edge($realtime + 2.0) + offsets[r % 10];
      #(target - $realtime);
      dig_rst_n = 1'b0;
      asserted = $realtime;
      target = next_dig_edge($realtime + random_range(1, 10) * dig_period) + offsets[(r * 7 + 3) % 10];
      #(target - $realtime);
      dig_rst_n = 1'b1;
      released = $realtime;
      window_from.push_back(asserted + 1.0 * dig_period);
      window_to.push_back(released + 5.0 * dig_period);
      window_counted.push_back(1'b1);
      must_drop_from.push_back(asserted + 4.0 * dig_period);
      must_drop_to.push_back(released + 3.0 * dig_period);
      wait_cycles(random_range(150, 400));
    end
    wait_blocks(2);
    drain_and_check();
    if (counted_skips == 0) fail("the digitizer resets dropped no word");
  endtask

  task automatic run_reset_reg();
    logic [31:0] value;
    int waited;
    start_up();
    valid_percent = 100;
    start_traffic();
    wait_blocks(1);
    reg_write(REG_CTLE_COEF, 32'h00F0_38A0);
    wait_blocks(2);

    // Reset while reg_ack is high
    @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = REG_CONTROL;
    reg_wdata = control_value;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1) fail("register write not acknowledged before the register-port reset");
    #(0.23 * REG_PERIOD);
    reg_rst_n = 1'b0;
    #0.2;
    if (reg_ack !== 1'b0) fail("reg_ack did not fall at once on the register-port reset");
    reg_req = 1'b0;
    repeat (3) @(negedge reg_clk);
    @(posedge reg_clk);
    #1.7;
    reg_rst_n = 1'b1;
    reg_access(1'b0, REG_CTLE_COEF, 32'd0, value, 1'b1);
    if (value !== 32'h00F0_38A0) fail($sformatf("CTLE_COEF reads %08h after the register-port reset", value));

    // Reset while the request waits for its acknowledge
    @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = REG_CONTROL;
    reg_wdata = control_value;
    reg_req = 1'b1;
    @(posedge reg_clk);
    #3.3;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) fail("reg_ack rose during the register-port reset");
    end
    #3.9;
    reg_rst_n = 1'b1;
    reg_access(1'b0, REG_CONTROL, 32'd0, value, 1'b1);
    if (value !== control_value) fail($sformatf("CONTROL reads %08h after the register-port reset", value));

    // The port works normally afterwards
    reg_write(REG_TAP + 8'd2, 32'h0000_01F0);
    reg_expect(REG_ID, ID_VALUE, "ID");
    wait_blocks(4);
    drain_and_check();
  endtask

  task automatic run_reset_tap();
    bit tdo;
    start_up();
    valid_percent = 100;
    start_traffic();
    tap_idle();
    tap_expect_idcode("after tap_trst_n");
    wait_blocks(1);

    // Reset in the middle of a data-register scan
    tap_instruction(IR_MBIST_STATUS);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    repeat (4) tap_step(1'b0, 1'b1, tdo);
    @(posedge tap_tck);
    #(0.35 * TCK_PERIOD);
    tap_trst_n = 1'b0;
    repeat (2) @(posedge tap_tck);
    #1.3;
    tap_trst_n = 1'b1;
    tap_after_reset();
    tap_expect_idcode("after a reset during a scan");
    tap_reset_by_tms();
    tap_instruction(IR_BYPASS);
    tap_reset_by_tms();
    tap_expect_idcode("after five TMS ones");
    wait_blocks(2);
    drain_and_check();

    // A running BIST survives the TAP reset
    bist_hold = 1'b1;
    bist_start();
    repeat (20) @(posedge tap_tck);
    #(0.6 * TCK_PERIOD);
    tap_trst_n = 1'b0;
    repeat (2) @(posedge tap_tck);
    #2.2;
    tap_trst_n = 1'b1;
    tap_after_reset();
    bist_wait_done();
  endtask

  task automatic run_mbist();
    logic [31:0] value;
    logic [31:0] status;
    start_up();
    valid_percent = 100;
    start_traffic();
    wait_blocks(2);
    drain_and_check();

    tap_idle();
    tap_expect_idcode("after tap_trst_n");
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("after loading IDCODE");
    bist_hold = 1'b1;
    bist_start();

    // Digitizer words are dropped and counted while the BIST runs
    traffic_on = 1'b1;
    repeat (40) @(posedge tap_tck);
    reg_read(REG_STATUS, value);
    if (value[1] !== 1'b1) fail($sformatf("STATUS %08h: bit 1 not set while the BIST runs", value));
    bist_wait_done();
    traffic_on = 1'b0;
    reg_read(REG_DROPS, value);
    if (value[15:0] == 16'd0) fail("no digitizer word was counted as dropped during the BIST");

    // Core reset, then normal traffic
    repeat (5) @(posedge clk);
    #(0.4 * clk_period);
    core_reset_assert();
    repeat (30) @(posedge clk);
    #(0.6 * clk_period);
    bist_hold = 1'b0;
    core_reset_release();
    tap_shift(1'b0, 10, 32'd0, status);
    if (status[9:0] !== 10'd0) fail($sformatf("MBIST_STATUS %03h after the core reset, expected 0", status[9:0]));
    reg_read(REG_STATUS, value);
    if (value[1] !== 1'b0) fail($sformatf("STATUS %08h: BIST still holds the datapath after the core reset", value));
    start_traffic();
    wait_blocks(4);
    drain_and_check();
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  initial begin
    wait (configured);
    case (test_name)
      "workload":     watchdog_ns = 40000.0;
      "throughput":   watchdog_ns = 20000.0;
      "adaptation":   watchdog_ns = 40000.0;
      "coefficients": watchdog_ns = 40000.0;
      "backpressure": watchdog_ns = 30000.0;
      default:        watchdog_ns = 25000.0;
    endcase
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s not finished after %0.0f ns", test_name, watchdog_ns));
    end_run();
  end

  initial begin
    wait (configured);
    case (test_name)
      "workload":     run_workload();
      "throughput":   run_throughput();
      "adaptation":   run_adaptation();
      "coefficients": run_coefficients();
      "backpressure": run_backpressure();
      "reset_core":   run_reset_core();
      "reset_dig":    run_reset_dig();
      "reset_reg":    run_reset_reg();
      "reset_tap":    run_reset_tap();
      "mbist":        run_mbist();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
