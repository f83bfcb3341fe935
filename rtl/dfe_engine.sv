// ----------------------------------------------------------------------------
// dfe_engine.sv
// Top level of the CTLE/DFE receiver-emulation engine
// ----------------------------------------------------------------------------

module dfe_engine #(
  parameter int SPECULATED_TAPS = 3
) (
  // core
  input  logic         clk,
  input  logic         rst_n,

  // digitizer
  input  logic         dig_clk,
  input  logic         dig_rst_n,
  input  logic [191:0] dig_data,
  input  logic         dig_valid,

  // memory link
  output logic [319:0] mem_data,
  output logic         mem_last,
  output logic         mem_valid,
  input  logic         mem_ready,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // test access port
  input  logic         tap_tck,
  input  logic         tap_trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  // scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [43:0]  scan_in,
  output logic [43:0]  scan_out
);

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  logic core_rst_async_n;
  logic core_rst_sync_n;
  logic core_dig_rst_sync_n;
  logic core_reg_rst_async_n;
  logic dig_rst_sync_n;
  logic reg_rst_async_n;
  logic reg_rst_sync_n;
  logic tap_rst_sync_n;

  reset_sync u_reset_core (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_async_n (core_rst_async_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  // core reset for the input FIFO's write side
  reset_sync u_reset_core_dig (
    .clk         (dig_clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_async_n (),
    .rst_sync_n  (core_dig_rst_sync_n)
  );

  // core reset as the register port sees it, asserted at once
  reset_sync u_reset_core_reg (
    .clk         (reg_clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_async_n (core_reg_rst_async_n),
    .rst_sync_n  ()
  );

  reset_sync u_reset_dig (
    .clk         (dig_clk),
    .rst_in_n    (dig_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (),
    .rst_sync_n  (dig_rst_sync_n)
  );

  reset_sync u_reset_reg (
    .clk         (reg_clk),
    .rst_in_n    (reg_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (reg_rst_async_n),
    .rst_sync_n  (reg_rst_sync_n)
  );

  reset_sync u_reset_tap (
    .clk         (tap_tck),
    .rst_in_n    (tap_trst_n),
    .test_mode   (test_mode),
    .rst_async_n (),
    .rst_sync_n  (tap_rst_sync_n)
  );

  // ----------------------------------------------------------------------------
  // Input macros' write clock
  // ----------------------------------------------------------------------------

  logic input_macro_wclk;
  logic bist_hold;

  clock_switch u_clock_switch (
    .functional_clk  (dig_clk),
    .bist_clk        (clk),
    .bist_rst_sync_n (core_rst_sync_n),
    .select_bist     (bist_hold),
    .test_mode       (test_mode),
    .switched_clk    (input_macro_wclk)
  );

  // ----------------------------------------------------------------------------
  // Datapath
  // ----------------------------------------------------------------------------

  logic                         in_empty;
  logic                         in_read;
  logic [191:0]                 in_word;
  logic [15:0]                  input_drops;
  logic                         pack_valid;
  logic                         pack_state;
  logic                         pack_block_start;
  logic [319:0]                 pack_word;
  logic [15:0]                  cycle_count;
  logic [15:0]                  output_drops;
  logic [11:0]                  control;
  logic                         coef_write;
  logic [23:0]                  coef_value;
  logic [SPECULATED_TAPS-1:0]   tap_write;
  logic [8:0]                   tap_value;
  logic                         level_write;
  logic [9:0]                   level_value;
  logic [23:0]                  ctle_active;
  logic                         ctle_pending;
  logic [SPECULATED_TAPS*9-1:0] taps_newest;
  logic [9:0]                   level_newest;
  logic [15:0]                  block_number;
  logic                         bist_write;
  logic                         bist_read;
  logic [6:0]                   bist_address;
  logic                         bist_pattern;
  logic [319:0]                 bist_word;

  input_buffer u_input_buffer (
    .dig_clk             (dig_clk),
    .dig_rst_sync_n      (dig_rst_sync_n),
    .core_dig_rst_sync_n (core_dig_rst_sync_n),
    .dig_data            (dig_data),
    .dig_valid           (dig_valid),
    .macro_wclk          (input_macro_wclk),
    .clk                 (clk),
    .rst_sync_n          (core_rst_sync_n),
    .in_read             (in_read),
    .in_empty            (in_empty),
    .in_word             (in_word),
    .input_drops         (input_drops),
    .bist_hold           (bist_hold),
    .bist_write          (bist_write),
    .bist_read           (bist_read),
    .bist_address        (bist_address),
    .bist_pattern        (bist_pattern),
    .scan_en             (scan_en)
  );

  equalizer #(
    .SPECULATED_TAPS (SPECULATED_TAPS)
  ) u_equalizer (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_sync_n       (core_rst_sync_n),
    .in_empty         (in_empty),
    .in_read          (in_read),
    .in_word          (in_word),
    .input_drops      (input_drops),
    .bist_hold        (bist_hold),
    .pack_valid       (pack_valid),
    .pack_state       (pack_state),
    .pack_block_start (pack_block_start),
    .pack_word        (pack_word),
    .cycle_count      (cycle_count),
    .control          (control),
    .coef_write       (coef_write),
    .coef_value       (coef_value),
    .tap_write        (tap_write),
    .tap_value        (tap_value),
    .level_write      (level_write),
    .level_value      (level_value),
    .ctle_active      (ctle_active),
    .ctle_pending     (ctle_pending),
    .taps_newest      (taps_newest),
    .level_newest     (level_newest),
    .block_number     (block_number)
  );

  output_buffer u_output_buffer (
    .clk              (clk),
    .rst_sync_n       (core_rst_sync_n),
    .rst_async_n      (core_rst_async_n),
    .pack_valid       (pack_valid),
    .pack_state       (pack_state),
    .pack_block_start (pack_block_start),
    .pack_word        (pack_word),
    .cycle_count      (cycle_count),
    .output_drops     (output_drops),
    .mem_data         (mem_data),
    .mem_last         (mem_last),
    .mem_valid        (mem_valid),
    .mem_ready        (mem_ready),
    .bist_hold        (bist_hold),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_pattern     (bist_pattern),
    .bist_word        (bist_word),
    .scan_en          (scan_en)
  );

  // ----------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------

  logic        access_request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [23:0] access_data;
  logic        access_done;
  logic [31:0] access_rdata;

  register_port u_register_port (
    .reg_clk          (reg_clk),
    .reg_rst_sync_n   (reg_rst_sync_n),
    .reg_rst_async_n  (reg_rst_async_n),
    .core_rst_async_n (core_reg_rst_async_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_rdata     (access_rdata)
  );

  register_file #(
    .SPECULATED_TAPS (SPECULATED_TAPS)
  ) u_register_file (
    .clk            (clk),
    .rst_sync_n     (core_rst_sync_n),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .control        (control),
    .coef_write     (coef_write),
    .coef_value     (coef_value),
    .tap_write      (tap_write),
    .tap_value      (tap_value),
    .level_write    (level_write),
    .level_value    (level_value),
    .ctle_active    (ctle_active),
    .ctle_pending   (ctle_pending),
    .taps_newest    (taps_newest),
    .level_newest   (level_newest),
    .block_number   (block_number),
    .input_drops    (input_drops),
    .output_drops   (output_drops),
    .bist_hold      (bist_hold)
  );

  // ----------------------------------------------------------------------------
  // Test
  // ----------------------------------------------------------------------------

  logic       bist_start;
  logic [9:0] bist_status;

  test_access_port u_test_access_port (
    .tap_tck     (tap_tck),
    .rst_sync_n  (tap_rst_sync_n),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .bist_start  (bist_start),
    .bist_status (bist_status)
  );

  memory_bist u_memory_bist (
    .clk           (clk),
    .rst_sync_n    (core_rst_sync_n),
    .start_request (bist_start),
    .status        (bist_status),
    .bist_hold     (bist_hold),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_pattern  (bist_pattern),
    .input_word    (in_word),
    .output_word   (bist_word)
  );

  // Chains are stitched in layout, which connects these ports.
  assign scan_out = '0;

endmodule
