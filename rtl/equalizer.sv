// ----------------------------------------------------------------------------
// equalizer.sv
// Core-clock equalizer datapath from FIFO read to pack
// ----------------------------------------------------------------------------
module equalizer #(
  parameter int SPECULATED_TAPS = 4
) (
  input  logic                         clk,
  input  logic                         rst_sync_n,
  input  logic                         scan_en,

  // input FIFO read side
  input  logic                         in_empty,
  output logic                         in_read,
  input  logic [191:0]                 in_word,
  input  logic [15:0]                  input_drops,
  input  logic                         bist_hold,

  // output buffer write side
  output logic                         pack_valid,
  output logic                         pack_state,
  output logic                         pack_block_start,
  output logic [319:0]                 pack_word,
  output logic [15:0]                  cycle_count,

  // register file
  input  logic [11:0]                  control,
  input  logic                         coef_write,
  input  logic [23:0]                  coef_value,
  input  logic [SPECULATED_TAPS-1:0]   tap_write,
  input  logic [8:0]                   tap_value,
  input  logic                         level_write,
  input  logic [9:0]                   level_value,
  output logic [23:0]                  ctle_active,
  output logic                         ctle_pending,
  output logic [SPECULATED_TAPS*9-1:0] taps_newest,
  output logic [9:0]                   level_newest,
  output logic [15:0]                  block_number
);

  localparam int N = SPECULATED_TAPS;
  localparam int HISTORIES = 1 << N;
  localparam int PACK_STAGE = 17;

  // ------------------------------------------------------------------------
  // Control and coefficient banks
  // ------------------------------------------------------------------------
  logic [PACK_STAGE:0]    stage_valid;
  logic [PACK_STAGE:0]    stage_state;
  logic [PACK_STAGE:0]    stage_parity;
  logic [PACK_STAGE:0]    stage_first;
  logic [PACK_STAGE:0]    stage_last;
  logic                   block_zero_start;
  logic [1:0][7:0]        b0_bank;
  logic [1:0][7:0]        b1_bank;
  logic [1:0][15:0][9:0]  power_bank;
  logic [9:0]             state_sample;
  logic [15:0]            state_ctle;
  logic [N-1:0]           state_history;
  logic [1:0][N-1:0][8:0] tap_bank;
  logic [1:0][9:0]        level_bank;
  logic [319:0]           state_word;

  engine_control #(
    .SPECULATED_TAPS  (N),
    .LAST_STAGE       (PACK_STAGE)
  ) u_control (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .in_empty         (in_empty),
    .in_read          (in_read),
    .input_drops      (input_drops),
    .bist_hold        (bist_hold),
    .stage_valid      (stage_valid),
    .stage_state      (stage_state),
    .stage_parity     (stage_parity),
    .stage_first      (stage_first),
    .stage_last       (stage_last),
    .block_zero_start (block_zero_start),
    .cycle_count      (cycle_count),
    .block_number     (block_number),
    .coef_write       (coef_write),
    .coef_value       (coef_value),
    .ctle_active      (ctle_active),
    .ctle_pending     (ctle_pending),
    .b0_bank          (b0_bank),
    .b1_bank          (b1_bank),
    .power_bank       (power_bank),
    .state_sample     (state_sample),
    .state_ctle       (state_ctle),
    .state_history    (state_history),
    .tap_bank         (tap_bank),
    .level_bank       (level_bank),
    .state_word       (state_word)
  );

  // ------------------------------------------------------------------------
  // CTLE, stages 2 to 9
  // ------------------------------------------------------------------------
  logic [15:0][8:0]  ctle_sample;
  logic [15:0][10:0] slicer;

  ctle u_ctle (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .sample       (in_word[159:0]),
    .valid_s2     (stage_valid[2]),
    .state_s2     (stage_state[2]),
    .parity       (stage_parity[6:1]),
    .valid_s7     (stage_valid[7]),
    .state_s8     (stage_state[8]),
    .b0_bank      (b0_bank),
    .b1_bank      (b1_bank),
    .power_bank   (power_bank),
    .ctle_sample  (ctle_sample),
    .slicer       (slicer),
    .state_sample (state_sample),
    .state_ctle   (state_ctle)
  );

  // ------------------------------------------------------------------------
  // DFE, stages 9 to 16
  // ------------------------------------------------------------------------
  logic [3:0][1:0][HISTORIES-1:0][11:0] threshold;
  logic [15:0][12:0]                    equalized_s14;
  logic [15:0]                          decision_s14;
  logic [15:0]                          decision_s15;
  logic [N-1:0]                         history_s15;
  logic [15:0][7:0]                     equalized_sample;
  logic [15:0]                          decision;

  dfe #(
    .SPECULATED_TAPS  (N)
  ) u_dfe (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .slicer           (slicer),
    .parity_s9        (stage_parity[9]),
    .valid_s12        (stage_valid[12]),
    .state_s12        (stage_state[12]),
    .parity_s13       (stage_parity[13]),
    .threshold        (threshold),
    .tap_bank         (tap_bank),
    .equalized_s14    (equalized_s14),
    .decision_s14     (decision_s14),
    .decision_s15     (decision_s15),
    .history_s15      (history_s15),
    .equalized_sample (equalized_sample),
    .decision         (decision),
    .state_history    (state_history)
  );

  // ------------------------------------------------------------------------
  // LMS
  // ------------------------------------------------------------------------
  lms #(
    .SPECULATED_TAPS  (N)
  ) u_lms (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .control          (control),
    .tap_write        (tap_write),
    .tap_value        (tap_value),
    .level_write      (level_write),
    .level_value      (level_value),
    .taps_newest      (taps_newest),
    .level_newest     (level_newest),
    .block_zero_start (block_zero_start),
    .parity_s14       (stage_parity[14]),
    .valid_s16        (stage_valid[16]),
    .first_s16        (stage_first[16]),
    .last_s16         (stage_last[16]),
    .parity_s16       (stage_parity[16]),
    .equalized_s14    (equalized_s14),
    .decision_s14     (decision_s14),
    .decision_s15     (decision_s15),
    .history_s15      (history_s15),
    .threshold        (threshold),
    .tap_bank         (tap_bank),
    .level_bank       (level_bank)
  );

  // ------------------------------------------------------------------------
  // Delay lines to the pack stage
  // ------------------------------------------------------------------------
  logic [16:2][31:0]      marker;
  logic [16:9][15:0][8:0] ctle_delayed;

  assign marker[2] = in_word[191:160];
  assign ctle_delayed[9] = ctle_sample;

  always_ff @(posedge clk) begin
    marker[16:3]        <= marker[15:2];
    ctle_delayed[16:10] <= ctle_delayed[15:9];
  end

  // ------------------------------------------------------------------------
  // Pack register, stage 16
  // ------------------------------------------------------------------------
  logic [319:0] data_word;

  always_comb begin
    data_word = '0;
    for (int lane = 0; lane < 16; lane++) begin
      data_word[9*lane +: 9]     = ctle_delayed[16][lane];
      data_word[144+8*lane +: 8] = equalized_sample[lane];
    end
    data_word[287:272] = decision;
    data_word[319:288] = marker[16];
  end

  always_ff @(posedge clk) begin
    if (stage_state[PACK_STAGE-1]) begin
      pack_word <= state_word;
    end else begin
      pack_word <= data_word;
    end
  end

  assign pack_valid = stage_valid[PACK_STAGE] | stage_state[PACK_STAGE];
  assign pack_state = stage_state[PACK_STAGE];
  assign pack_block_start = stage_valid[PACK_STAGE] & stage_first[PACK_STAGE];

endmodule
