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

  localparam logic [3:0] IR_IDCODE        = 4'b0001;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS  = 4'b1001;
  localparam logic [3:0] IR_BYPASS        = 4'b1111;
  localparam logic [3:0] IR_CAPTURE       = 4'b0101;

  localparam real REG_PERIOD  = 10.0;
  localparam real TCK_PERIOD  = 10.0;
  localparam real SAMPLE_LEAD = 0.05;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_SINGLE = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_PULSE  = 4;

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

  string       test_name    = "";
  int unsigned seed         = 1;
  int          revision     = 0;
  logic [31:0] id_value;
  logic [31:0] idcode_value;
  real         clk_period   = 1.0;
  real         dig_period   = 1.0667;
  real         dig_phase    = 0.29;
  real         watchdog_ns  = 100000.0;
  bit          configured   = 1'b0;

  // Scoreboard, model state and random numbers
  dfe_scoreboard board = new();

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    if ($value$plusargs("dig_period_ns=%f", period)) dig_period = period;

    // Throughput and saturation set the digitizer clock from the core's
    if (test_name == "throughput") begin
      dig_period = clk_period;
      dig_phase  = 0.413 * clk_period;
    end
    if (test_name == "saturation") dig_period = 0.5 * clk_period;
    board.seed_random(seed);

    // The design file gives the revision of the netlist under test, and
    // +revision=N names an earlier release's (1 for 1.2, 2 for 1.2.1, 3 for 1.3).
`ifdef EXPECTED_REVISION
    revision = `EXPECTED_REVISION;
`endif
    void'($value$plusargs("revision=%d", revision));
    if (revision < 1 || revision > 15)
      board.fail($sformatf("revision %0d, expected 1 to 15 from EXPECTED_REVISION or +revision", revision));
    id_value     = 32'hDFE0_0000 | (32'(TAPS) << 8) | 32'(revision[7:0]);
    idcode_value = {revision[3:0], 28'hDFE_0001};
    $display("RUN test=%s seed=%0d revision=%0d clk_period=%0.4f ns dig_period=%0.4f ns",
             test_name, seed, revision, clk_period, dig_period);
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
    m = longint'($floor((after - dig_phase) / dig_period));
    while (dig_phase + m * dig_period <= after) m++;
    return dig_phase + m * dig_period;
  endfunction

  // ==========================================================================
  // Stimulus state
  // ==========================================================================

  bit judging      = 1'b0;
  bit traffic_on   = 1'b0;
  int valid_percent = 100;
  int ready_mode    = READY_HIGH;
  int ready_percent = 50;
  int ready_drop_percent = 10;
  int ready_pulse_period = BLOCK_WORDS + 1;
  bit bist_hold     = 1'b0;
  bit ending        = 1'b0;

  // ==========================================================================
  // Digitizer and link drivers
  // ==========================================================================

  always @(negedge dig_clk) begin
    if (traffic_on && board.chance(valid_percent)) begin
      dig_data  = board.make_word(board.sent_word.size());
      dig_valid = 1'b1;
      board.sent_word.push_back(dig_data);
      board.sent_time.push_back($realtime + dig_period / 2.0);
    end else begin
      dig_valid = 1'b0;
    end
  end

  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH:   mem_ready = 1'b1;
      READY_LOW:    mem_ready = 1'b0;
      READY_SINGLE: mem_ready = (mem_ready !== 1'b1) ? 1'b1 : !board.chance(ready_drop_percent);
      READY_PULSE:  mem_ready = (cycle % ready_pulse_period) == 0;
      default:      mem_ready = board.chance(ready_percent);
    endcase
  end

  // ==========================================================================
  // Link monitor
  // ==========================================================================

  bit           holding = 1'b0;
  logic [319:0] held_data;
  logic         held_last;
  longint       last_transfer_cycle = 0;
  event         state_word_seen;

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
    if (test_mode === 1'b0 && scan_out !== '0) board.fail("scan_out is not 0 while test_mode is 0");
    if (rst_n !== 1'b1) begin
      if (mem_valid !== 1'b0) board.fail("mem_valid is not 0 during the core reset");
      holding = 1'b0;
      return;
    end
    if ($isunknown(mem_valid)) board.fail("mem_valid is unknown");
    if (holding) begin
      if (mem_valid !== 1'b1)
        board.fail("mem_valid fell while the word waited for mem_ready");
      else if (mem_data !== held_data || mem_last !== held_last)
        board.fail("mem_data or mem_last changed while the word waited for mem_ready");
    end
    if (mem_valid === 1'b1 && mem_ready === 1'b1) begin
      last_transfer_cycle = cycle;
      if (bist_hold)
        board.fail("a word was delivered while the memory BIST holds the datapath");
      else if ($isunknown(mem_last) || $isunknown(mem_data))
        board.fail("unknown bits in a delivered word");
      else if (mem_last) begin
        if (board.take_state_word(mem_data, cycle)) -> state_word_seen;
      end else begin
        board.data_buffer.push_back(mem_data);
        board.data_words_total++;
      end
    end
    holding   = (mem_valid === 1'b1 && mem_ready !== 1'b1);
    held_data = mem_data;
    held_last = mem_last;
  endfunction

  // Register port rules that hold at every edge
  always @(negedge reg_clk) begin
    if (judging && reg_rst_n === 1'b1) begin
      if ($isunknown(reg_ack)) board.fail("reg_ack is unknown");
      else if (reg_ack === 1'b0 && reg_rdata !== 32'd0)
        board.fail($sformatf("reg_rdata is %08h while reg_ack is 0", reg_rdata));
    end
  end

  // Only reg_rst_n takes reg_ack away while reg_req is 1
  realtime ack_rise_time = 0.0;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    if (judging && reg_rst_n === 1'b1 && reg_ack === 1'b1 && reg_req !== 1'b1)
      board.fail("reg_ack rose while reg_req was 0");
  end

  always @(negedge reg_ack) begin
    if (judging && reg_rst_n === 1'b1 && reg_req === 1'b1)
      board.fail("reg_ack fell while reg_req was still 1");
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  realtime last_ack_time;

  // Every access runs in the one process below, so the handshake and its
  // checks are generated once and not at each call. Only one access can be
  // in flight.
  bit          access_pending = 1'b0;
  bit          access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] access_read_data;
  bit          access_immediate;
  bit          access_replaces;

  // Four-phase access; immediate raises reg_req without waiting for an edge
  initial forever begin
    int waited;
    int id;
    wait (access_pending);
    if (!access_immediate) @(negedge reg_clk);
    id = access_write ? board.note_request(access_address, access_data, access_replaces) : 0;
    reg_we    = access_write;
    reg_addr  = access_address;
    reg_wdata = access_write ? access_data : 32'd0;
    reg_req   = 1'b1;
    access_read_data = 32'd0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 2000);
    if (reg_ack !== 1'b1) begin
      board.fail($sformatf("register %s of address %02h was not acknowledged",
                           access_write ? "write" : "read", access_address));
      reg_req = 1'b0;
    end else begin
      access_read_data = reg_rdata;
      if (!access_write && $isunknown(reg_rdata))
        board.fail($sformatf("read of address %02h returns reg_rdata %08h with unknown bits", access_address, reg_rdata));
      last_ack_time = $realtime;
      if (access_write) board.note_ack(id, last_ack_time);
      reg_req = 1'b0;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (reg_ack !== 1'b0 && waited < 100);
      if (reg_ack !== 1'b0) board.fail("reg_ack did not fall after reg_req fell");
    end
    access_pending = 1'b0;
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit immediate = 1'b0,
                            input bit replaces = 1'b0);
    access_write     = write;
    access_address   = address;
    access_data      = data;
    access_immediate = immediate;
    access_replaces  = replaces;
    access_pending   = 1'b1;
    wait (!access_pending);
    read_data = access_read_data;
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
      board.fail($sformatf("register %s reads %08h, expected %08h", name, value, expected));
  endtask

  // ==========================================================================
  // Test access port
  // ==========================================================================

  int tdo_unknown_edges = 0;

  // TDO is kept four-state, so an unknown BIST status does not read as 0.
  // The unknown edges are also counted for the summary, because the failure
  // itself may come after the printed ones.
  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
    if (judging && $isunknown(tdo)) begin
      tdo_unknown_edges++;
      board.fail("tap_tdo is unknown at the rising tap_tck edge");
    end
  endtask

  task automatic tap_idle();
    logic tdo;
    tap_step(1'b0, 1'b0, tdo);
    if (tdo !== 1'b0) board.fail($sformatf("tap_tdo is %b outside the shift states", tdo));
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

  // Scans run in one process for the same reason as the register accesses
  bit          scan_pending = 1'b0;
  bit          scan_instruction;
  int          scan_length;
  logic [31:0] scan_data_in;
  logic [31:0] scan_data_out;
  realtime     scan_capture_time;
  realtime     scan_update_time;

  // From Run-Test/Idle through Shift-DR (or Shift-IR) and back to Run-Test/Idle.
  // The capture time is the edge that leaves Capture-DR, the update time the
  // edge that enters Update-DR, the earliest one that can act on the data.
  initial forever begin
    logic tdo;
    wait (scan_pending);
    scan_data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (scan_instruction) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    scan_capture_time = $realtime;
    for (int i = 0; i < scan_length; i++) begin
      tap_step(i == scan_length - 1, scan_data_in[i], tdo);
      scan_data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    scan_update_time = $realtime;
    tap_step(1'b0, 1'b0, tdo);
    scan_pending = 1'b0;
  end

  task automatic tap_shift(input bit instruction, input int length, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    scan_instruction = instruction;
    scan_length      = length;
    scan_data_in     = data_in;
    scan_pending     = 1'b1;
    wait (!scan_pending);
    data_out = scan_data_out;
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [31:0] captured;
    tap_shift(1'b1, 4, {28'd0, code}, captured);
    if (captured[3:0] !== IR_CAPTURE)
      board.fail($sformatf("instruction register captured %04b, expected %04b", captured[3:0], IR_CAPTURE));
  endtask

  task automatic tap_expect_idcode(string when);
    logic [31:0] value;
    tap_shift(1'b0, 32, 32'd0, value);
    if (value !== idcode_value)
      board.fail($sformatf("IDCODE %s reads %08h, expected %08h", when, value, idcode_value));
  endtask

  realtime bist_start_time;
  realtime bist_done_time;

  task automatic bist_start();
    logic [31:0] unused;
    tap_instruction(IR_MBIST_CONTROL);
    tap_shift(1'b0, 1, 32'd1, unused);
    bist_start_time = scan_update_time;
  endtask

  // Polls MBIST_STATUS with idle cycles between the scans
  task automatic bist_wait_done(int idle = 20);
    logic [31:0] status;
    int polls;
    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      repeat (idle) tap_idle();
      tap_shift(1'b0, 10, 32'd0, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 400);
    bist_done_time = scan_capture_time;
    if (status[0] !== 1'b1) board.fail($sformatf("memory BIST not done after %0d polls (status %03h)", polls, status[9:0]));
    else if (status[9:1] !== '0) board.fail($sformatf("memory BIST reports a fault, status %03h", status[9:0]));
    else $display("[%0.3f ns] memory BIST done, status %03h, seen %0.1f ns after the start",
                  $realtime, status[9:0], bist_done_time - bist_start_time);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic start_up(bit test = 1'b0);
    rst_n      = 1'b0;
    dig_rst_n  = 1'b0;
    reg_rst_n  = 1'b0;
    tap_trst_n = 1'b0;
    test_mode  = test;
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
    board.reset_epoch();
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
    reg_expect(REG_ID, id_value, "ID");
    reg_expect(REG_CONTROL, CONTROL_RESET, "CONTROL");
    reg_expect(REG_CTLE_COEF, 32'h0000_4000, "CTLE_COEF");
    reg_expect(REG_DATA_LEVEL, 32'h0000_0080, "DATA_LEVEL");
  endtask

  task automatic start_traffic();
    board.traffic_seen = 1'b1;
    traffic_on         = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_blocks(int count);
    int target;
    longint limit;
    target = board.state_words_total + count;
    limit  = cycle + count * 800 + 3000;
    while (board.state_words_total < target && cycle < limit) @(posedge clk);
    if (board.state_words_total < target)
      board.fail($sformatf("only %0d of %0d expected state words arrived",
                           count - (target - board.state_words_total), count));
  endtask

  task automatic wait_quiet(int count);
    longint limit;
    limit = cycle + 20000;
    while (cycle - last_transfer_cycle < count && cycle < limit) @(posedge clk);
    if (cycle >= limit) board.fail("the link never went quiet");
  endtask

  // Stops traffic, drains the link and checks the totals of the epoch
  task automatic drain_and_check();
    logic [31:0] value;
    traffic_on = 1'b0;
    ready_mode = READY_HIGH;
    wait_quiet(400);
    board.flush_partial();
    board.check_undelivered();
    reg_read(REG_DROPS, value);
    board.check_drops(value);
    reg_expect(REG_BLOCKS, 32'(16'(board.next_block)), "BLOCKS");
    $display("[%0.3f ns] drained: %0d blocks, %0d data words checked, %0d output drops, %0d counted and %0d uncounted input losses",
             $realtime, board.next_block, board.data_words_checked, board.output_dropped, board.counted_skips, board.uncounted_skips);
  endtask

  task automatic end_run();
    if (ending) return;
    ending = 1'b1;
    if (board.state_words_total == 0) board.fail("no state word was delivered");
    else $display("FIGURE latency_cycles %0d", board.latency_first);
    $display("[%0.3f ns] %0d state words, %0d data words delivered, %0d checked against the model",
             $realtime, board.state_words_total, board.data_words_total, board.data_words_checked);
    if (tdo_unknown_edges > 0) $display("tap_tdo unknown at %0d rising tap_tck edges", tdo_unknown_edges);
    if (board.fail_count == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d failures, first: %s", board.fail_count, board.first_failure);
      $error("BENCH FAIL %s", board.first_failure);
    end
    $finish;
  endtask

  // Core reset pulse with the scoreboard restarted at block 0
  task automatic core_reset_assert();
    rst_n = 1'b0;
    board.flush_partial();
    board.reset_epoch();
  endtask

  // Block 0 starts with the word of the fifth dig_clk edge after the release.
  // Words not delivered before the reset and words of the first four edges
  // are lost uncounted. In test mode the reset acts at the first edge, and
  // words of the first five edges may be lost.
  task automatic core_reset_release();
    realtime from;
    realtime fifth_edge;
    rst_n = 1'b1;
    from = (board.input_pointer < board.sent_word.size()) ? board.sent_time[board.input_pointer] : $realtime - 1000.0;
    fifth_edge = $realtime;
    repeat (5) fifth_edge = next_dig_edge(fifth_edge);
    board.window_from.push_back(from);
    board.window_counted.push_back(1'b0);
    if (test_mode === 1'b1) begin
      board.window_to.push_back($realtime + 5.5 * dig_period);
    end else begin
      board.window_to.push_back(fifth_edge - 0.25 * dig_period);
      board.epoch_edge = fifth_edge;
      board.epoch_from = fifth_edge - 0.25 * dig_period;
    end
  endtask

  realtime core_reset_fall;
  realtime core_reset_end;

  // The reset ends at the fourth clk edge after rst_n rises
  task automatic core_reset_pulse(real width);
    core_reset_assert();
    core_reset_fall = $realtime;
    #(width);
    core_reset_release();
    repeat (4) @(posedge clk);
    core_reset_end = $realtime;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    board.expect_no_drops = 1'b1;
    start_up();
    board.word_mode = WORDS_RANDOM;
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
    board.expect_no_drops = 1'b1;
    start_up();
    valid_percent = 100;
    start_traffic();
    wait_blocks(40);
    drain_and_check();
    first = 8;
    last  = 39;
    if (!board.state_cycle.exists(first) || !board.state_cycle.exists(last)) begin
      board.fail("throughput window blocks were not delivered");
      return;
    end
    cycles = board.state_cycle[last] - board.state_cycle[first];
    words  = longint'(last - first) * BLOCK_WORDS;
    ui = 16.0 * words / cycles;
    $display("throughput: %0d data words in %0d cycles (state words of blocks %0d and %0d)", words, cycles, first, last);
    $display("FIGURE ui_per_cycle %0.3f", ui);
    if (ui < 15.8) board.fail($sformatf("%0.3f UI per cycle, below the specification's 15.8", ui));
  endtask

  task automatic check_convergence(string when);
    int step;
    step = int'(board.control_value[7:4]);
    for (int k = 0; k < TAPS; k++)
      if (board.block_coef.tap[k] < CHANNEL[k+1] - 3 * step || board.block_coef.tap[k] > CHANNEL[k+1] + 3 * step)
        board.fail($sformatf("%s: tap %0d is %0d, channel post-cursor %0d", when, k + 1, board.block_coef.tap[k], CHANNEL[k+1]));
    step = int'(board.control_value[11:8]);
    if (board.block_coef.level < CHANNEL[0] - 3 * step || board.block_coef.level > CHANNEL[0] + 3 * step)
      board.fail($sformatf("%s: data level is %0d, main cursor %0d", when, board.block_coef.level, CHANNEL[0]));
    $display("[%0.3f ns] %s: block %0d taps %0d %0d %0d level %0d", $realtime, when, board.next_block,
             board.block_coef.tap[0], board.block_coef.tap[1], board.block_coef.tap[2], board.block_coef.level);
  endtask

  task automatic run_adaptation();
    coef_t expected;
    board.expect_no_drops = 1'b1;
    start_up();
    reg_write(REG_CONTROL, 32'h0000_0C43);
    board.word_mode = WORDS_CHANNEL;
    valid_percent = 100;
    start_traffic();
    wait_blocks(50);
    check_convergence("after 50 blocks");

    // Large tap step right after a block boundary
    @(state_word_seen);
    reg_write(REG_TAP, 32'h0000_00C8);
    wait_blocks(4);
    if (board.overrides_applied != 1) board.fail("the tap 1 override was not seen in force");
    wait_blocks(41);
    check_convergence("45 blocks after the tap step");
    drain_and_check();

    expected = adapt(board.block_coef, board.previous_corr, int'(board.control_value[7:4]), int'(board.control_value[11:8]));
    for (int k = 0; k < TAPS; k++)
      reg_expect(REG_TAP + 8'(k), {23'd0, 9'(expected.tap[k])}, $sformatf("TAP%0d", k + 1));
    reg_expect(REG_DATA_LEVEL, 32'(expected.level), "DATA_LEVEL");
  endtask

  task automatic coefficient_write(int choice);
    logic [31:0] value;
    if (choice < 40) begin
      value = {8'd0, 8'(board.random32()), 8'(board.random32()), 8'(board.random32())};
      reg_write(REG_CTLE_COEF, value);
    end else if (choice < 75) begin
      reg_write(REG_TAP + 8'(board.random_range(0, TAPS - 1)), {23'd0, 9'(board.random_range(-256, 255))});
    end else begin
      reg_write(REG_DATA_LEVEL, 32'(board.random_range(0, 1023)));
    end
  endtask

  task automatic run_coefficients();
    longint period;
    int offset;
    board.expect_no_drops = 1'b1;
    start_up();
    board.word_mode = WORDS_RANDOM;
    valid_percent = 60;
    start_traffic();
    wait_blocks(2);
    period = 230;
    for (int round = 0; round < 34; round++) begin
      @(state_word_seen);
      if (board.state_cycle.exists(board.next_block - 2))
        period = board.state_cycle[board.next_block - 1] - board.state_cycle[board.next_block - 2];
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
        if (board.chance(33)) offset = int'(period) - LATENCY - 4 - board.random_range(0, 30);
        else            offset = board.random_range(0, int'(period) - 20);
        if (offset < 0) offset = 0;
        wait_cycles(offset);
        coefficient_write(board.random_range(0, 99));
        if (board.chance(30)) coefficient_write(board.random_range(0, 99));
      end
    end

    // Prefix saturation at every level: a of 255/256, b0 and b1 at one limit,
    // full-scale words of either sign
    wait_blocks(1);
    board.word_mode = WORDS_SWING;
    reg_write(REG_CTLE_COEF, 32'h007F_7FFF);
    wait_blocks(3);
    reg_write(REG_CTLE_COEF, 32'h0080_80FF);
    wait_blocks(4);
    drain_and_check();
    $display("[%0.3f ns] %0d written CTLE sets and %0d overrides seen in force", $realtime, board.sets_applied, board.overrides_applied);
    if (board.sets_applied < 5 || board.overrides_applied < 5) board.fail("too few coefficient writes reached the datapath");
    reg_expect(REG_CTLE_COEF, board.ctle_written, "CTLE_COEF");
    reg_expect(REG_CTLE_ACTIVE, pack_ctle(board.block_coef), "CTLE_ACTIVE");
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
    if (board.output_dropped != 0) board.fail($sformatf("%0d data words dropped under single-cycle mem_ready drops", board.output_dropped));

    // Random drops, heavy enough to overflow
    ready_percent = 55;
    ready_mode = READY_RANDOM;
    wait_cycles(8 * 137);
    ready_mode = READY_HIGH;
    wait_blocks(3);

    // Low across one block end
    dropped_before = board.output_dropped;
    ready_mode = READY_LOW;
    wait_cycles(300);
    ready_mode = READY_HIGH;
    wait_blocks(3);
    if (board.output_dropped == dropped_before) board.fail("mem_ready low across a block end dropped no data word");

    // Stall of more than three blocks
    ready_mode = READY_LOW;
    wait_cycles(140 + 4 * 137);
    ready_mode = READY_HIGH;
    wait_blocks(4);
    if (board.max_lost_seen < 1) board.fail("the long stall lost no state word");

    ready_percent = 70;
    ready_mode = READY_RANDOM;
    wait_cycles(3 * 137);
    ready_mode = READY_HIGH;
    wait_blocks(3);
    drain_and_check();
    $display("[%0.3f ns] most state words replaced in one stall: %0d", $realtime, board.max_lost_seen);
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
    if (mem_valid !== 1'b1) board.fail("no word was offered when the core reset was asserted");
    core_reset_assert();
    #(0.2 * clk_period);
    if (mem_valid !== 1'b0) board.fail("mem_valid did not fall at once on the core reset");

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
    if (last_ack_time < released) board.fail("a register write was acknowledged during the core reset");
    reg_expect(REG_CONTROL, 32'h0000_0213, "CONTROL after the core reset");
    reg_expect(REG_CTLE_COEF, 32'h0000_4000, "CTLE_COEF after the core reset");
    wait_blocks(4);
    ready_mode = READY_RANDOM;
    wait_blocks(2);

    // Restarts in continuous traffic, rst_n rising at six phases of dig_clk
    ready_mode = READY_HIGH;
    for (int r = 0; r < 6; r++) begin
      released = next_dig_edge($realtime + 20.0) + (0.12 + 0.15 * r) * dig_period;
      #(released - 5.0 - $realtime);
      core_reset_assert();
      #(released - $realtime);
      core_reset_release();
      wait_blocks(1);
    end
    drain_and_check();

    // Core reset swept across a CONTROL read, then across an ID read
    for (int k = 0; k < 12; k++)
      read_across_core_reset(REG_CONTROL, 12.0 + 3.0 * k, 0.15 + 0.06 * k,
                             32'h0000_0800 | (32'(k) << 4) | 32'(k % 4));
    for (int k = 0; k < 6; k++)
      read_across_core_reset(REG_ID, 28.0 + 1.7 * k, 0.2 + 0.12 * k, 32'h0000_0C42 | (32'(k) << 4));

    // Core reset while reg_req is held after the acknowledge of a write
    held_write_across_core_reset(12.3, 5.0, 32'h0000_0A52);
    held_write_across_core_reset(29.6, 7.3, 32'h0000_0BE1);
    held_write_across_core_reset(47.2, 10.0, 32'h0000_0C73);
    held_write_across_core_reset(63.4, 6.1, 32'h0000_0D30);
  endtask

  // A read that a core reset meets, then a write of CONTROL raised as soon
  // as reg_ack is seen low, and its read-back. The read must return the
  // value from before the reset if reg_ack rose before rst_n fell, and the
  // reset value if reg_ack rose more than one reg_clk period after the reset
  // ended. An acknowledge between the two may belong to either side of the
  // reset, so either value passes there, and no other.
  task automatic read_across_core_reset(logic [7:0] address, real delay, real phase, logic [31:0] next_control);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] reset_value;
    old_value   = (address == REG_ID) ? id_value : board.control_value;
    reset_value = (address == REG_ID) ? id_value : CONTROL_RESET;

    // rst_n low for five clk cycles, from the given phase of clk
    @(negedge reg_clk);
    fork
      reg_access(1'b0, address, 32'd0, value, 1'b1);
      begin
        #(delay);
        @(posedge clk);
        #(phase * clk_period);
        core_reset_pulse(5.0 * clk_period);
      end
    join

    if (value !== old_value && value !== reset_value)
      board.fail($sformatf("read of address %02h across a core reset (rst_n low from %0.3f ns) returns %08h, neither %08h from before the reset nor %08h after it",
                           address, core_reset_fall, value, old_value, reset_value));
    else if (ack_rise_time < core_reset_fall && value !== old_value)
      board.fail($sformatf("read of address %02h acknowledged at %0.3f ns, before rst_n fell at %0.3f ns, returns %08h, expected %08h",
                           address, ack_rise_time, core_reset_fall, value, old_value));
    else if (ack_rise_time > core_reset_end + REG_PERIOD && value !== reset_value)
      board.fail($sformatf("read of address %02h acknowledged at %0.3f ns, after the core reset ended at %0.3f ns, returns %08h, expected the reset value %08h",
                           address, ack_rise_time, core_reset_end, value, reset_value));

    reg_access(1'b1, REG_CONTROL, next_control, value, 1'b1);
    reg_expect(REG_CONTROL, next_control, "CONTROL written after a read across a core reset");
  endtask

  // A write of CONTROL acknowledged before a core reset, with reg_req held
  // for 80 ns after reg_ack. The reset clears the write, which is not
  // carried out again.
  task automatic held_write_across_core_reset(real delay, real width, logic [31:0] data);
    int waited;
    bit dropped;
    @(negedge reg_clk);
    reg_we    = 1'b1;
    reg_addr  = REG_CONTROL;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1) board.fail("register write not acknowledged before the core reset");

    // reg_req held for eight reg_clk cycles
    dropped = 1'b0;
    fork
      begin
        #(delay);
        core_reset_pulse(width);
      end
      repeat (8) begin
        @(negedge reg_clk);
        if (reg_ack !== 1'b1 && !dropped) begin
          dropped = 1'b1;
          board.fail($sformatf("reg_ack is %b while reg_req is held after a write's acknowledge, with a core reset of %0.1f ns from %0.1f ns after it",
                               reg_ack, width, delay));
        end
      end
    join

    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 100);
    if (reg_ack !== 1'b0) board.fail("reg_ack did not fall after reg_req fell");
    reg_expect(REG_CONTROL, CONTROL_RESET, "CONTROL after a write acknowledged before a core reset");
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
      target = next_dig_edge($realtime + board.random_range(1, 10) * dig_period) + offsets[(r * 7 + 3) % 10];
      #(target - $realtime);
      dig_rst_n = 1'b1;
      released = $realtime;
      board.window_from.push_back(asserted + 1.0 * dig_period);
      board.window_to.push_back(released + 5.0 * dig_period);
      board.window_counted.push_back(1'b1);
      board.must_drop_from.push_back(asserted + 4.0 * dig_period);
      board.must_drop_to.push_back(released + 3.0 * dig_period);
      wait_cycles(board.random_range(150, 400));
    end
    wait_blocks(2);
    drain_and_check();
    if (board.counted_skips == 0) board.fail("the digitizer resets dropped no word");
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
    reg_wdata = board.control_value;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1) board.fail("register write not acknowledged before the register-port reset");
    #(0.23 * REG_PERIOD);
    reg_rst_n = 1'b0;
    #0.2;
    if (reg_ack !== 1'b0) board.fail("reg_ack did not fall at once on the register-port reset");
    reg_req = 1'b0;
    repeat (3) @(negedge reg_clk);
    @(posedge reg_clk);
    #1.7;
    reg_rst_n = 1'b1;
    reg_access(1'b0, REG_CTLE_COEF, 32'd0, value, 1'b1);
    if (value !== 32'h00F0_38A0) board.fail($sformatf("CTLE_COEF reads %08h after the register-port reset", value));

    // Reset while the request waits for its acknowledge
    @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = REG_CONTROL;
    reg_wdata = board.control_value;
    reg_req = 1'b1;
    @(posedge reg_clk);
    #3.3;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) board.fail("reg_ack rose during the register-port reset");
    end
    #3.9;
    reg_rst_n = 1'b1;
    reg_access(1'b0, REG_CONTROL, 32'd0, value, 1'b1);
    if (value !== board.control_value) board.fail($sformatf("CONTROL reads %08h after the register-port reset", value));

    // The port works normally afterwards
    reg_write(REG_TAP + 8'd2, 32'h0000_01F0);
    reg_expect(REG_ID, id_value, "ID");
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

  // With test_mode at 1 the reset synchronizers pass their ports through, so
  // every reset acts at the first rising edge while its port is low and the
  // domain works normally from the first rising edge after the port rises.
  task automatic run_reset_test_mode();
    logic [31:0] value;
    realtime target;
    realtime asserted;
    realtime released;
    int waited;
    int edges;
    int expected_drops;
    start_up(1'b1);
    valid_percent = 100;
    start_traffic();
    wait_blocks(1);

    // Register-port reset while a read is acknowledged
    @(negedge reg_clk);
    reg_we    = 1'b0;
    reg_addr  = REG_ID;
    reg_wdata = 32'd0;
    reg_req   = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1 || reg_rdata !== id_value)
      board.fail($sformatf("ID read before the register-port reset: reg_ack %b, reg_rdata %08h", reg_ack, reg_rdata));
    #(0.23 * REG_PERIOD);
    reg_rst_n = 1'b0;
    #0.2;
    if (reg_ack !== 1'b0 || reg_rdata !== 32'd0)
      board.fail($sformatf("reg_ack %b and reg_rdata %08h at once after reg_rst_n fell in test mode", reg_ack, reg_rdata));
    reg_req = 1'b0;
    repeat (2) @(posedge reg_clk);
    #1.7;
    reg_rst_n = 1'b1;
    reg_access(1'b0, REG_ID, 32'd0, value, 1'b1);
    if (value !== id_value) board.fail($sformatf("ID reads %08h after the register-port reset in test mode", value));

    // Core reset while words wait on the link
    ready_mode = READY_LOW;
    wait_cycles(40);
    @(posedge clk);
    #(0.3 * clk_period);
    if (mem_valid !== 1'b1) board.fail("no word was offered when the core reset was asserted");
    core_reset_assert();
    #(0.2 * clk_period);
    if (mem_valid !== 1'b0) board.fail("mem_valid did not fall at once on the core reset in test mode");
    wait_cycles(3);
    #(0.5 * clk_period);
    core_reset_release();
    ready_mode = READY_HIGH;
    wait_blocks(2);

    // Digitizer resets over one to three edges. Only the words of those edges
    // are dropped and counted, and the word captured just before the fall
    // may be cleared with the capture register.
    expected_drops = 0;
    for (int r = 0; r < 6; r++) begin
      edges = 1 + r % 3;
      target = next_dig_edge($realtime + 20.0) + 0.4 * dig_period;
      #(target - $realtime);
      dig_rst_n = 1'b0;
      asserted = $realtime;
      #(edges * dig_period);
      dig_rst_n = 1'b1;
      released = $realtime;
      board.window_from.push_back(asserted - dig_period);
      board.window_to.push_back(released);
      board.window_counted.push_back(1'b1);
      board.must_drop_from.push_back(asserted);
      board.must_drop_to.push_back(released);
      expected_drops += edges;
      wait_cycles(board.random_range(100, 200));
    end
    wait_blocks(2);
    drain_and_check();
    if (board.counted_skips < expected_drops)
      board.fail($sformatf("%0d words dropped in the digitizer resets, expected at least %0d", board.counted_skips, expected_drops));

    // Test reset over a single tck edge, with TMS at 0 from the next edge on
    tap_idle();
    tap_instruction(IR_BYPASS);
    @(posedge tap_tck);
    #(0.3 * TCK_PERIOD);
    tap_trst_n = 1'b0;
    @(posedge tap_tck);
    #(0.3 * TCK_PERIOD);
    tap_trst_n = 1'b1;
    tap_idle();
    tap_expect_idcode("after a test reset over one tck edge in test mode");
  endtask

  // March C- reads and writes every word ten times in all, one operation a
  // clk cycle, so done cannot come sooner on the 128-word macros
  localparam int BIST_MIN_CYCLES = 10 * 128;

  bit bist_polling = 1'b0;

  // STATUS bit 1 set and the input drop count growing until done is seen
  task automatic check_bist_hold();
    logic [31:0] value;
    int drops;
    int reads;
    drops = -1;
    reads = 0;

    // The start crosses from tap_tck into the core domain, so the first read waits
    repeat (40) @(posedge tap_tck);
    while (bist_polling) begin
      reg_read(REG_STATUS, value);
      if (value[1] !== 1'b1) board.fail($sformatf("STATUS %08h: bit 1 not set while the BIST runs", value));
      reg_read(REG_DROPS, value);
      if (int'(value[15:0]) <= drops)
        board.fail($sformatf("input drop count %0d, no higher than %0d at the previous read during the BIST", value[15:0], drops));
      drops = int'(value[15:0]);
      reads++;
    end
    $display("[%0.3f ns] %0d reads of STATUS and DROPS during the BIST, input drop count %0d", $realtime, reads, drops);
    if (reads < 2) board.fail($sformatf("only %0d register reads while the BIST ran", reads));
  endtask

  // BIST started while mem_ready is low and the output FIFO holds block 0's
  // first words. Words that leave afterwards must be some of those, in order.
  task automatic bist_over_waiting_words();
    int words;
    int state_words;
    words = board.random_range(60, 110);

    // Block 0's first words wait in the output FIFO
    ready_mode = READY_LOW;
    valid_percent = 100;
    start_traffic();
    while (board.sent_word.size() < words) @(posedge dig_clk);
    traffic_on = 1'b0;
    wait_cycles(40);
    if (mem_valid !== 1'b1) board.fail("no word was offered when the memory BIST was started");

    // Start, then mem_ready high 200 cycles later until done
    state_words = board.state_words_total;
    bist_start();
    wait_cycles(200);
    ready_mode = READY_HIGH;
    bist_wait_done(0);
    if (board.state_words_total != state_words)
      board.fail("a state word was delivered after a memory BIST started in block 0");
    $display("[%0.3f ns] %0d words sent before the memory BIST started, %0d delivered",
             $realtime, words, board.data_buffer.size());
    board.check_kept_words();

    core_reset_assert();
    wait_cycles(30);
    core_reset_release();
  endtask

  task automatic run_mbist();
    logic [31:0] value;
    logic [31:0] status;
    real elapsed;
    start_up();
    tap_idle();
    tap_expect_idcode("after tap_trst_n");
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("after loading IDCODE");
    bist_over_waiting_words();

    valid_percent = 100;
    start_traffic();
    wait_blocks(2);
    drain_and_check();
    bist_hold = 1'b1;
    bist_start();

    // Hold seen from the register port while the TAP polls for done
    traffic_on = 1'b1;
    bist_polling = 1'b1;
    fork
      begin
        bist_wait_done(0);
        bist_polling = 1'b0;
      end
      check_bist_hold();
    join
    elapsed = (bist_done_time - bist_start_time) / clk_period;
    if (elapsed < real'(BIST_MIN_CYCLES))
      board.fail($sformatf("memory BIST done %0.0f core cycles after Update-DR, sooner than the %0d operations of March C-",
                           elapsed, BIST_MIN_CYCLES));
    reg_read(REG_STATUS, value);
    if (value[1] !== 1'b1) board.fail($sformatf("STATUS %08h: bit 1 cleared after the BIST, before the core reset", value));
    traffic_on = 1'b0;
    reg_read(REG_DROPS, value);
    if (value[15:0] == 16'd0) board.fail("no digitizer word was counted as dropped during the BIST");

    // Core reset, then normal traffic
    repeat (5) @(posedge clk);
    #(0.4 * clk_period);
    core_reset_assert();
    repeat (30) @(posedge clk);
    #(0.6 * clk_period);
    bist_hold = 1'b0;
    core_reset_release();
    tap_shift(1'b0, 10, 32'd0, status);
    if (status[9:0] !== 10'd0) board.fail($sformatf("MBIST_STATUS %03h after the core reset, expected 0", status[9:0]));
    reg_read(REG_STATUS, value);
    if (value[1] !== 1'b0) board.fail($sformatf("STATUS %08h: BIST still holds the datapath after the core reset", value));
    start_traffic();
    wait_blocks(4);
    drain_and_check();
    bist_cut_by_core_reset();
  endtask

  // A running BIST stopped by the shortest core reset, rst_n low between two
  // clk edges, in read elements of both data values and at both phases of
  // the read and write steps. The reset stops the BIST and clears its status.
  task automatic bist_cut_by_core_reset();
    logic [31:0] status;
    logic [31:0] value;
    int offsets [5] = '{250, 500, 501, 1000, 1001};
    traffic_on = 1'b0;
    foreach (offsets[k]) begin
      bist_start();
      while ($realtime < bist_start_time + offsets[k] * clk_period) @(posedge clk);
      #(0.2 * clk_period);
      core_reset_assert();
      #(0.6 * clk_period);
      core_reset_release();
      repeat (10) @(posedge clk);
      tap_instruction(IR_MBIST_STATUS);
      tap_shift(1'b0, 10, 32'd0, status);
      if (status[9:0] !== 10'd0)
        board.fail($sformatf("MBIST_STATUS %03h after a core reset %0d cycles after the BIST's Update-DR, expected 0",
                             status[9:0], offsets[k]));
      reg_read(REG_STATUS, value);
      if (value[1] !== 1'b0)
        board.fail($sformatf("STATUS %08h: the BIST still holds the datapath after a core reset %0d cycles after its Update-DR",
                             value, offsets[k]));
    end
  endtask

  // The output count rises by at most one data word a core cycle, 128 of
  // every 129-cycle block, once the first block has filled the output FIFO,
  // so it passes 0xFFFF after 513 blocks at the soonest, and the run gives
  // up after 560. A digitizer clock at twice the core's overflows the input
  // FIFO fast enough for the input count to pass 0xFFFF sooner. One
  // mem_ready cycle a block lets each state word out, so that no field of a
  // waiting state word counts past 16 bits, while every later data word is
  // dropped.
  localparam int SATURATION_BLOCKS = 560;

  task automatic run_saturation();
    logic [31:0] value;
    logic [31:0] previous;
    longint      start;
    start_up();
    board.word_mode      = WORDS_FIXED;
    board.fixed_samples  = {board.random32(), board.random32(), board.random32(), board.random32(), board.random32()};
    board.input_overflow = 1'b1;

    // Every input loss of the run is counted
    board.window_from.push_back($realtime);
    board.window_to.push_back(NEVER);
    board.window_counted.push_back(1'b1);
    ready_mode    = READY_PULSE;
    valid_percent = 100;
    start_traffic();
    start = cycle;

    // DROPS read back to back until both counts stop
    previous = '0;
    do begin
      reg_read(REG_DROPS, value);
      if (value[15:0] < previous[15:0])
        board.fail($sformatf("DROPS input count fell from %0d to %0d instead of stopping at 65535", previous[15:0], value[15:0]));
      if (value[31:16] < previous[31:16])
        board.fail($sformatf("DROPS output count fell from %0d to %0d instead of stopping at 65535", previous[31:16], value[31:16]));
      previous = value;
    end while (value !== 32'hFFFF_FFFF && cycle - start < SATURATION_BLOCKS * (BLOCK_WORDS + 1));
    $display("[%0.3f ns] DROPS %08h after %0d core cycles of traffic", $realtime, value, cycle - start);

    // One more block, so that a state word is taken after both counts stopped
    wait_cycles(BLOCK_WORDS + 1);
    reg_read(REG_DROPS, value);
    if (value !== 32'hFFFF_FFFF)
      board.fail($sformatf("DROPS reads %08h after %0d core cycles of traffic, expected FFFFFFFF", value, cycle - start));
    drain_and_check();
    if (board.counted_skips <= DROP_COUNT_LIMIT || board.output_dropped <= DROP_COUNT_LIMIT)
      board.fail($sformatf("%0d input and %0d output drops, which do not pass 65535", board.counted_skips, board.output_dropped));
    if (board.previous_input_drops != DROP_COUNT_LIMIT)
      board.fail($sformatf("input drop field %0d in the last state word, expected 65535", board.previous_input_drops));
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
      "saturation":   watchdog_ns = 90000.0;
      default:        watchdog_ns = 25000.0;
    endcase
    #(watchdog_ns);
    board.fail($sformatf("watchdog: run %s not finished after %0.0f ns", test_name, watchdog_ns));
    end_run();
  end

  // Every run has a process of its own, which keeps the generated code of one
  // run apart from the others.
  initial begin
    wait (configured);
    case (test_name)
      "workload", "throughput", "adaptation", "coefficients", "backpressure",
      "reset_core", "reset_dig", "reset_reg", "reset_tap", "reset_test_mode", "mbist",
      "saturation": ;
      default: begin
        board.fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
  end

  initial begin wait (configured); if (test_name == "workload")      begin run_workload();     end_run(); end end
  initial begin wait (configured); if (test_name == "throughput")    begin run_throughput();   end_run(); end end
  initial begin wait (configured); if (test_name == "adaptation")    begin run_adaptation();   end_run(); end end
  initial begin wait (configured); if (test_name == "coefficients")  begin run_coefficients(); end_run(); end end
  initial begin wait (configured); if (test_name == "backpressure")  begin run_backpressure(); end_run(); end end
  initial begin wait (configured); if (test_name == "reset_core")    begin run_reset_core();   end_run(); end end
  initial begin wait (configured); if (test_name == "reset_dig")     begin run_reset_dig();    end_run(); end end
  initial begin wait (configured); if (test_name == "reset_reg")     begin run_reset_reg();    end_run(); end end
  initial begin wait (configured); if (test_name == "reset_tap")     begin run_reset_tap();    end_run(); end end
  initial begin wait (configured); if (test_name == "reset_test_mode") begin run_reset_test_mode(); end_run(); end end
  initial begin wait (configured); if (test_name == "mbist")         begin run_mbist();        end_run(); end end
  initial begin wait (configured); if (test_name == "saturation")    begin run_saturation();   end_run(); end end

endmodule
