--- a/design.json
+++ b/design.json
@@ -89,7 +89,8 @@
       "+test=reset_reg",
       "+test=reset_tap",
       "+test=reset_test_mode",
-      "+test=mbist"
+      "+test=mbist",
+      "+test=saturation"
     ],
     "timescale": "1ns/1ps"
   },
--- a/model/dfe_model.py
+++ b/model/dfe_model.py
@@ -157,6 +157,20 @@
     return taps, level
 
 
+# ---- Drop counts ------------------------------------------------------------
+
+DROP_COUNT_LIMIT = 0xFFFF
+
+
+def drop_count(dropped):
+    """Count read after that many drops since the core reset; it stops at 0xFFFF."""
+    return min(dropped, DROP_COUNT_LIMIT)
+
+
+def drops_register(input_dropped, output_dropped):
+    return drop_count(input_dropped) | drop_count(output_dropped) << 16
+
+
 # ---- Output words -----------------------------------------------------------
 
 def pack_data_word(ctle_samples, equalized, decisions, markers):
@@ -168,10 +182,11 @@
     return word
 
 
-def pack_state_word(block, history, y_last, last_sample, coef, taps, level):
-    """State word of a run without drops, with bits 95:48 left 0."""
+def pack_state_word(block, history, y_last, last_sample, coef, taps, level, input_dropped=0):
+    """State word with bits 95:64 left 0 and no output drops or lost state words."""
     fields = [
         (0,   16, block),
+        (48,  16, drop_count(input_dropped)),
         (96,   8, history),
         (104, 16, y_last),
         (120, 16, last_sample),
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -10,9 +10,9 @@
 import tempfile
 from pathlib import Path
 
-from dfe_model import (BLOCK_WORDS, CONTROL, CTLE_COEF, DATA_LEVEL, LANES, TAP_BASE,
-                       ctle_set, ctle_word, dfe_word, make_input_word, run, signed,
-                       thresholds)
+from dfe_model import (BLOCK_WORDS, CONTROL, CTLE_COEF, DATA_LEVEL, DROP_COUNT_LIMIT, LANES,
+                       TAP_BASE, ctle_set, ctle_word, dfe_word, drop_count, drops_register,
+                       make_input_word, pack_state_word, run, signed, thresholds)
 import make_trace
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
@@ -143,6 +143,26 @@
     assert sets[3][0][0] == 40 and sets[3][1] == 90
 
 
+# ---- Drop counts ------------------------------------------------------------
+
+def test_drop_counts_stop_at_limit():
+    assert drops_register(0, 0) == 0
+    assert drops_register(0xFFFE, 0x1234) == 0x1234_FFFE
+    assert drops_register(0x1_0000, 0xFFFF) == 0xFFFF_FFFF
+    assert drops_register(0x2_0003, 0x1_0001) == 0xFFFF_FFFF
+
+    # a wrapping count would fall back to 0 after 0xFFFF drops
+    counts = [drop_count(n) for n in range(0xFFF0, 0x3_0000)]
+    assert counts == sorted(counts)
+    assert counts[-1] == DROP_COUNT_LIMIT
+
+    coef = ctle_set(0x004000)
+    for dropped, field in ((0, 0), (0x1234, 0x1234), (0xFFFF, 0xFFFF), (0x1_0000, 0xFFFF), (0x5_4321, 0xFFFF)):
+        word = pack_state_word(3, 0, 0, 0, coef, [0, 0, 0], 128, input_dropped=dropped)
+        assert (word >> 48) & 0xFFFF == field, f"{dropped} drops: field {(word >> 48) & 0xFFFF:04X}"
+        assert word & ~(0xFFFF << 48) == pack_state_word(3, 0, 0, 0, coef, [0, 0, 0], 128)
+
+
 # ---- Trace files ------------------------------------------------------------
 
 def test_trace_files_match_model():
--- a/tb/dfe_engine_tb.sv
+++ b/tb/dfe_engine_tb.sv
@@ -20,9 +20,6 @@
   localparam logic [3:0] IR_BYPASS        = 4'b1111;
   localparam logic [3:0] IR_CAPTURE       = 4'b0101;
 
-  localparam logic [31:0] ID_VALUE      = 32'hDFE0_0001 | (32'(TAPS) << 8);
-  localparam logic [31:0] IDCODE_VALUE  = 32'h1DFE_0001;
-
   localparam real REG_PERIOD  = 10.0;
   localparam real TCK_PERIOD  = 10.0;
   localparam real SAMPLE_LEAD = 0.05;
@@ -31,6 +28,7 @@
   localparam int READY_LOW    = 1;
   localparam int READY_SINGLE = 2;
   localparam int READY_RANDOM = 3;
+  localparam int READY_PULSE  = 4;
 
   // ==========================================================================
   // Ports and design
@@ -98,13 +96,16 @@
   // Run options and random numbers
   // ==========================================================================
 
-  string       test_name  = "";
-  int unsigned seed       = 1;
-  real         clk_period = 1.0;
-  real         dig_period = 1.0667;
-  real         dig_phase  = 0.29;
-  real         watchdog_ns = 100000.0;
-  bit          configured = 1'b0;
+  string       test_name    = "";
+  int unsigned seed         = 1;
+  int          revision     = 2;
+  logic [31:0] id_value;
+  logic [31:0] idcode_value;
+  real         clk_period   = 1.0;
+  real         dig_period   = 1.0667;
+  real         dig_phase    = 0.29;
+  real         watchdog_ns  = 100000.0;
+  bit          configured   = 1'b0;
 
   // Scoreboard, model state and random numbers
   dfe_scoreboard board = new();
@@ -118,9 +119,16 @@
       dig_period = clk_period;
       dig_phase  = 0.413 * clk_period;
     end
+    if (test_name == "saturation") dig_period = 0.5 * clk_period;
     board.seed_random(seed);
-    $display("RUN test=%s seed=%0d clk_period=%0.4f ns dig_period=%0.4f ns",
-             test_name, seed, clk_period, dig_period);
+
+    // Revision 1 is release 1.2, revision 2 release 1.2.1
+    if (!$value$plusargs("revision=%d", revision)) revision = 2;
+    if (revision < 1 || revision > 15) board.fail($sformatf("revision %0d, expected 1 to 15", revision));
+    id_value     = 32'hDFE0_0000 | (32'(TAPS) << 8) | 32'(revision[7:0]);
+    idcode_value = {revision[3:0], 28'hDFE_0001};
+    $display("RUN test=%s seed=%0d revision=%0d clk_period=%0.4f ns dig_period=%0.4f ns",
+             test_name, seed, revision, clk_period, dig_period);
     configured = 1'b1;
   end
 
@@ -180,6 +188,7 @@
   int ready_mode    = READY_HIGH;
   int ready_percent = 50;
   int ready_drop_percent = 10;
+  int ready_pulse_period = BLOCK_WORDS + 1;
   bit bist_hold     = 1'b0;
   bit ending        = 1'b0;
 
@@ -203,6 +212,7 @@
       READY_HIGH:   mem_ready = 1'b1;
       READY_LOW:    mem_ready = 1'b0;
       READY_SINGLE: mem_ready = (mem_ready !== 1'b1) ? 1'b1 : !board.chance(ready_drop_percent);
+      READY_PULSE:  mem_ready = (cycle % ready_pulse_period) == 0;
       default:      mem_ready = board.chance(ready_percent);
     endcase
   end
@@ -443,8 +453,8 @@
   task automatic tap_expect_idcode(string when);
     logic [31:0] value;
     tap_shift(1'b0, 32, 32'd0, value);
-    if (value !== IDCODE_VALUE)
-      board.fail($sformatf("IDCODE %s reads %08h, expected %08h", when, value, IDCODE_VALUE));
+    if (value !== idcode_value)
+      board.fail($sformatf("IDCODE %s reads %08h, expected %08h", when, value, idcode_value));
   endtask
 
   realtime bist_start_time;
@@ -507,7 +517,7 @@
     tap_trst_n = 1'b1;
     judging = 1'b1;
     repeat (3) @(negedge reg_clk);
-    reg_expect(REG_ID, ID_VALUE, "ID");
+    reg_expect(REG_ID, id_value, "ID");
     reg_expect(REG_CONTROL, CONTROL_RESET, "CONTROL");
     reg_expect(REG_CTLE_COEF, 32'h0000_4000, "CTLE_COEF");
     reg_expect(REG_DATA_LEVEL, 32'h0000_0080, "DATA_LEVEL");
@@ -905,7 +915,7 @@
 
     // The port works normally afterwards
     reg_write(REG_TAP + 8'd2, 32'h0000_01F0);
-    reg_expect(REG_ID, ID_VALUE, "ID");
+    reg_expect(REG_ID, id_value, "ID");
     wait_blocks(4);
     drain_and_check();
   endtask
@@ -980,7 +990,7 @@
       @(negedge reg_clk);
       waited++;
     end while (reg_ack !== 1'b1 && waited < 200);
-    if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE)
+    if (reg_ack !== 1'b1 || reg_rdata !== id_value)
       board.fail($sformatf("ID read before the register-port reset: reg_ack %b, reg_rdata %08h", reg_ack, reg_rdata));
     #(0.23 * REG_PERIOD);
     reg_rst_n = 1'b0;
@@ -992,7 +1002,7 @@
     #1.7;
     reg_rst_n = 1'b1;
     reg_access(1'b0, REG_ID, 32'd0, value, 1'b1);
-    if (value !== ID_VALUE) board.fail($sformatf("ID reads %08h after the register-port reset in test mode", value));
+    if (value !== id_value) board.fail($sformatf("ID reads %08h after the register-port reset in test mode", value));
 
     // Core reset while words wait on the link
     ready_mode = READY_LOW;
@@ -1131,6 +1141,58 @@
     drain_and_check();
   endtask
 
+  // The output count rises by at most one data word a core cycle, 128 of
+  // every 129-cycle block, once the first block has filled the output FIFO,
+  // so it passes 0xFFFF after 513 blocks at the soonest, and the run gives
+  // up after 560. A digitizer clock at twice the core's overflows the input
+  // FIFO fast enough for the input count to pass 0xFFFF sooner. One
+  // mem_ready cycle a block lets each state word out, so that no field of a
+  // waiting state word counts past 16 bits, while every later data word is
+  // dropped.
+  localparam int SATURATION_BLOCKS = 560;
+
+  task automatic run_saturation();
+    logic [31:0] value;
+    logic [31:0] previous;
+    longint      start;
+    start_up();
+    board.word_mode      = WORDS_FIXED;
+    board.fixed_samples  = {board.random32(), board.random32(), board.random32(), board.random32(), board.random32()};
+    board.input_overflow = 1'b1;
+
+    // Every input loss of the run is counted
+    board.window_from.push_back($realtime);
+    board.window_to.push_back(NEVER);
+    board.window_counted.push_back(1'b1);
+    ready_mode    = READY_PULSE;
+    valid_percent = 100;
+    start_traffic();
+    start = cycle;
+
+    // DROPS read back to back until both counts stop
+    previous = '0;
+    do begin
+      reg_read(REG_DROPS, value);
+      if (value[15:0] < previous[15:0])
+        board.fail($sformatf("DROPS input count fell from %0d to %0d instead of stopping at 65535", previous[15:0], value[15:0]));
+      if (value[31:16] < previous[31:16])
+        board.fail($sformatf("DROPS output count fell from %0d to %0d instead of stopping at 65535", previous[31:16], value[31:16]));
+      previous = value;
+    end while (value !== 32'hFFFF_FFFF && cycle - start < SATURATION_BLOCKS * (BLOCK_WORDS + 1));
+    $display("[%0.3f ns] DROPS %08h after %0d core cycles of traffic", $realtime, value, cycle - start);
+
+    // One more block, so that a state word is taken after both counts stopped
+    wait_cycles(BLOCK_WORDS + 1);
+    reg_read(REG_DROPS, value);
+    if (value !== 32'hFFFF_FFFF)
+      board.fail($sformatf("DROPS reads %08h after %0d core cycles of traffic, expected FFFFFFFF", value, cycle - start));
+    drain_and_check();
+    if (board.counted_skips <= DROP_COUNT_LIMIT || board.output_dropped <= DROP_COUNT_LIMIT)
+      board.fail($sformatf("%0d input and %0d output drops, which do not pass 65535", board.counted_skips, board.output_dropped));
+    if (board.previous_input_drops != DROP_COUNT_LIMIT)
+      board.fail($sformatf("input drop field %0d in the last state word, expected 65535", board.previous_input_drops));
+  endtask
+
   // ==========================================================================
   // Run selection and watchdog
   // ==========================================================================
@@ -1143,6 +1205,7 @@
       "adaptation":   watchdog_ns = 40000.0;
       "coefficients": watchdog_ns = 40000.0;
       "backpressure": watchdog_ns = 30000.0;
+      "saturation":   watchdog_ns = 90000.0;
       default:        watchdog_ns = 25000.0;
     endcase
     #(watchdog_ns);
@@ -1156,7 +1219,8 @@
     wait (configured);
     case (test_name)
       "workload", "throughput", "adaptation", "coefficients", "backpressure",
-      "reset_core", "reset_dig", "reset_reg", "reset_tap", "reset_test_mode", "mbist": ;
+      "reset_core", "reset_dig", "reset_reg", "reset_tap", "reset_test_mode", "mbist",
+      "saturation": ;
       default: begin
         board.fail($sformatf("unknown test %s", test_name));
         end_run();
@@ -1175,5 +1239,6 @@
   initial begin wait (configured); if (test_name == "reset_tap")     begin run_reset_tap();    end_run(); end end
   initial begin wait (configured); if (test_name == "reset_test_mode") begin run_reset_test_mode(); end_run(); end end
   initial begin wait (configured); if (test_name == "mbist")         begin run_mbist();        end_run(); end end
+  initial begin wait (configured); if (test_name == "saturation")    begin run_saturation();   end_run(); end end
 
 endmodule
--- a/tb/dfe_model_pkg.sv
+++ b/tb/dfe_model_pkg.sv
@@ -244,9 +244,17 @@
   localparam int WORDS_RANDOM  = 0;
   localparam int WORDS_CHANNEL = 1;
   localparam int WORDS_SWING   = 2;
+  localparam int WORDS_FIXED   = 3;
+
+  // Both DROPS counts and the state word's input drop field stop here
+  localparam int DROP_COUNT_LIMIT = 32'h0000_FFFF;
 
   localparam realtime NEVER = 1.0e15;
 
+  function automatic int drop_count(longint dropped);
+    return (dropped > DROP_COUNT_LIMIT) ? DROP_COUNT_LIMIT : int'(dropped);
+  endfunction
+
   // Pending register writes
   typedef struct {
     int      id;
@@ -279,9 +287,10 @@
     string       first_failure = "";
 
     // Stimulus
-    bit traffic_seen = 1'b0;
-    int word_mode    = WORDS_RANDOM;
-    int symbols [5]  = '{-1, -1, -1, -1, -1};
+    bit           traffic_seen = 1'b0;
+    int           word_mode    = WORDS_RANDOM;
+    int           symbols [5]  = '{-1, -1, -1, -1, -1};
+    logic [159:0] fixed_samples = '0;
 
     // Every word offered with dig_valid, by index, with the time of its capture edge
     logic [191:0] sent_word [$];
@@ -311,6 +320,7 @@
     longint       reported_dropped;
     bit           have_input_drops;
     int           previous_input_drops;
+    bit           position_guessed;
     realtime      state_time [int];
     longint       state_cycle [int];
     override_t    pending_override [TAPS+1][$];
@@ -323,6 +333,7 @@
     int  data_words_checked = 0;
     int  latency_first = -1;
     bit  expect_no_drops = 1'b0;
+    bit  input_overflow  = 1'b0;
     int  max_lost_seen = 0;
     int  sets_applied = 0;
     int  overrides_applied = 0;
@@ -380,7 +391,9 @@
       return x;
     endfunction
 
-    // Swing words hold one full-scale sample, of a random sign, in every lane
+    // Swing words hold one full-scale sample, of a random sign, in every lane.
+    // Fixed words repeat fixed_samples, so the model gives the same words
+    // whichever of them the engine read.
     function logic [191:0] make_word(int index);
       logic [191:0] word;
       int unsigned bits;
@@ -389,6 +402,7 @@
       for (int i = 0; i < LANES; i++) begin
         if (word_mode == WORDS_CHANNEL) word[10*i +: 10] = 10'(channel_sample());
         else if (word_mode == WORDS_SWING) word[10*i +: 10] = 10'(swing);
+        else if (word_mode == WORDS_FIXED) word[10*i +: 10] = fixed_samples[10*i +: 10];
         else begin
           bits = random32();
           word[10*i +: 10] = bits[9:0];
@@ -421,6 +435,7 @@
       reported_dropped = 0;
       have_input_drops = 1'b0;
       previous_input_drops = 0;
+      position_guessed = 1'b0;
       state_time.delete();
       state_cycle.delete();
       for (int k = 0; k <= TAPS; k++) pending_override[k].delete();
@@ -538,6 +553,7 @@
       if (lost > 0)
         fail($sformatf("block %0d word %0d: %0d digitizer words lost before word %0d (first %0d, captured at %0.3f ns); data of a block must be its first words",
                        block, position, lost, index, first_lost, sent_time[first_lost]));
+      position_guessed = 1'b0;
       return int'(index);
     endfunction
 
@@ -574,13 +590,19 @@
         fail($sformatf("state word %0d: output drops reported so far %0d, but %0d data words of blocks up to %0d are missing",
                        block, reported_dropped, output_dropped, block));
 
+      // Undelivered words of an overflowing input are placed by guess, which
+      // undercounts the missing words until the next delivered word, so the
+      // upper bound is left out until then.
       input_drops = int'(sw[63:48]);
-      if (have_input_drops && previous_input_drops > counted_skips)
+      if (have_input_drops && !position_guessed && previous_input_drops > counted_skips)
         fail($sformatf("state word %0d: the previous state word counted %0d input drops, only %0d words are missing",
                        block, previous_input_drops, counted_skips));
-      if (input_drops < counted_skips)
-        fail($sformatf("state word %0d: input drop count %0d, but %0d counted words are missing",
-                       block, input_drops, counted_skips));
+      if (have_input_drops && input_drops < previous_input_drops)
+        fail($sformatf("state word %0d: input drop count %0d, below the previous state word's %0d",
+                       block, input_drops, previous_input_drops));
+      if (input_drops < drop_count(counted_skips))
+        fail($sformatf("state word %0d: input drop count %0d, but %0d counted words are missing (the count stops at %0d)",
+                       block, input_drops, counted_skips, DROP_COUNT_LIMIT));
       have_input_drops = 1'b1;
       previous_input_drops = input_drops;
       if (expect_no_drops && (sw[31:16] != 0 || sw[63:48] != 0))
@@ -648,6 +670,7 @@
       mismatches = 0;
       for (int j = 0; j < count; j++) begin
         index = (j < words.size()) ? locate_word(words[j], block, j) : input_pointer;
+        if (j >= words.size() && input_overflow) position_guessed = 1'b1;
         if (index >= sent_word.size()) begin
           fail($sformatf("block %0d: word %0d would be digitizer word %0d, which was never sent", block, j, index));
           return;
@@ -726,10 +749,12 @@
     endfunction
 
     function void check_drops(logic [31:0] value);
-      if (value[15:0] !== 16'(counted_skips))
-        fail($sformatf("DROPS input count %0d, but %0d words were lost in digitizer resets", value[15:0], counted_skips));
-      if (value[31:16] !== 16'(output_dropped))
-        fail($sformatf("DROPS output count %0d, but %0d data words were not delivered", value[31:16], output_dropped));
+      if (value[15:0] !== 16'(drop_count(counted_skips)))
+        fail($sformatf("DROPS input count %0d, expected %0d for %0d counted input losses",
+                       value[15:0], drop_count(counted_skips), counted_skips));
+      if (value[31:16] !== 16'(drop_count(output_dropped)))
+        fail($sformatf("DROPS output count %0d, expected %0d for %0d data words not delivered",
+                       value[31:16], drop_count(output_dropped), output_dropped));
     endfunction
 
     function int note_request(logic [7:0] address, logic [31:0] data, bit replaces);
