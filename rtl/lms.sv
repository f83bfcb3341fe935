// ----------------------------------------------------------------------------
// lms.sv
// Sign-sign LMS for taps and data level
// ----------------------------------------------------------------------------
module lms #(
  parameter int SPECULATED_TAPS = 4
) (
  input  logic                                            clk,
  input  logic                                            rst_sync_n,
  input  logic                                            scan_en,

  // registers
  input  logic [11:0]                                     control,
  input  logic [SPECULATED_TAPS-1:0]                      tap_write,
  input  logic [8:0]                                      tap_value,
  input  logic                                            level_write,
  input  logic [9:0]                                      level_value,
  output logic [SPECULATED_TAPS*9-1:0]                    taps_newest,
  output logic [9:0]                                      level_newest,

  // block framing
  input  logic                                            block_zero_start,
  input  logic                                            parity_s14,
  input  logic                                            valid_s16,
  input  logic                                            first_s16,
  input  logic                                            last_s16,
  input  logic                                            parity_s16,

  // equalized word
  input  logic [15:0][12:0]                               equalized_s14,
  input  logic [15:0]                                     decision_s14,
  input  logic [15:0]                                     decision_s15,
  input  logic [SPECULATED_TAPS-1:0]                      history_s15,

  // coefficient banks
  output logic [3:0][1:0][(1<<SPECULATED_TAPS)-1:0][11:0] threshold,
  output logic [1:0][SPECULATED_TAPS-1:0][8:0]            tap_bank,
  output logic [1:0][9:0]                                 level_bank
);

  localparam int N = SPECULATED_TAPS;
  localparam int HISTORIES = 1 << N;

  // ------------------------------------------------------------------------
  // Error sign, stage 14
  // ------------------------------------------------------------------------
  logic [9:0]  level;
  logic [15:0] error_sign_next;
  logic [15:0] error_sign;

  assign level = level_bank[parity_s14];

  for (genvar lane = 0; lane < 16; lane++) begin : g_error
    logic signed [13:0] bound;

    assign bound = decision_s14[lane] ? signed'({4'b0000, level}) : -signed'({4'b0000, level});
    assign error_sign_next[lane] = 14'(signed'(equalized_s14[lane])) >= bound;
  end

  always_ff @(posedge clk) begin
    error_sign <= error_sign_next;
  end

  // ------------------------------------------------------------------------
  // Agreement counts, stage 15
  // ------------------------------------------------------------------------
  // Count k is the number of lanes where g(n) and s(n-k) agree, so the
  // block correlation is twice the block total less 2048.
  logic [N+15:0]   symbol;
  logic [N:0][4:0] agree_next;
  logic [N:0][4:0] agree;

  assign symbol[N +: 16] = decision_s15;

  for (genvar k = 1; k <= N; k++) begin : g_symbol
    assign symbol[N-k] = history_s15[k-1];
  end

  always_comb begin
    agree_next = '0;
    for (int k = 0; k <= N; k++) begin
      for (int lane = 0; lane < 16; lane++) begin
        agree_next[k] = agree_next[k] + {4'd0, error_sign[lane] ~^ symbol[N+lane-k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    agree <= agree_next;
  end

  // ------------------------------------------------------------------------
  // Block totals, stage 16
  // ------------------------------------------------------------------------
  logic [N:0][11:0] total;
  logic             update;
  logic             update_parity;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      total         <= '0;
      update        <= 1'b0;
      update_parity <= 1'b0;
    end else begin
      if (valid_s16) begin
        for (int k = 0; k <= N; k++) begin
          total[k] <= (first_s16 ? 12'd0 : total[k]) + 12'(agree[k]);
        end
      end
      update        <= valid_s16 & last_s16;
      update_parity <= parity_s16;
    end
  end

  // ------------------------------------------------------------------------
  // Update of the set two blocks ahead
  // ------------------------------------------------------------------------
  logic [3:0]                 tap_step;
  logic [3:0]                 level_step;
  logic [N-1:0][8:0]          tap_newest;
  logic [N-1:0]               tap_pending;
  logic [N-1:0][8:0]          tap_next;
  logic                       level_pending;
  logic [9:0]                 level_next;
  logic [1:0]                 threshold_load;

  assign tap_step = control[0] ? control[7:4] : 4'd0;
  assign level_step = control[1] ? control[11:8] : 4'd0;

  for (genvar k = 0; k < N; k++) begin : g_tap
    logic signed [10:0] sum;

    always_comb begin
      if (total[k+1] > 12'd1024) begin
        sum = 11'(signed'(tap_newest[k])) + 11'(tap_step);
      end else if (total[k+1] < 12'd1024) begin
        sum = 11'(signed'(tap_newest[k])) - 11'(tap_step);
      end else begin
        sum = 11'(signed'(tap_newest[k]));
      end
    end

    always_comb begin
      if (tap_pending[k]) begin
        tap_next[k] = tap_newest[k];
      end else if (sum > 11'sd255) begin
        tap_next[k] = 9'h0ff;
      end else if (sum < -11'sd256) begin
        tap_next[k] = 9'h100;
      end else begin
        tap_next[k] = sum[8:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        tap_newest[k]  <= '0;
        tap_pending[k] <= 1'b0;
      end else if (tap_write[k]) begin
        tap_newest[k]  <= tap_value;
        tap_pending[k] <= 1'b1;
      end else if (update) begin
        tap_newest[k]  <= tap_next[k];
        tap_pending[k] <= 1'b0;
      end else if (block_zero_start) begin
        tap_pending[k] <= 1'b0;
      end
    end

    assign taps_newest[9*k +: 9] = tap_newest[k];
  end

  logic signed [11:0] level_sum;

  always_comb begin
    if (total[0] > 12'd1024) begin
      level_sum = 12'(level_newest) + 12'(level_step);
    end else if (total[0] < 12'd1024) begin
      level_sum = 12'(level_newest) - 12'(level_step);
    end else begin
      level_sum = 12'(level_newest);
    end
  end

  always_comb begin
    if (level_pending) begin
      level_next = level_newest;
    end else if (level_sum < 12'sd0) begin
      level_next = 10'd0;
    end else if (level_sum > 12'sd1023) begin
      level_next = 10'd1023;
    end else begin
      level_next = level_sum[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      level_newest  <= 10'd128;
      level_pending <= 1'b0;
    end else if (level_write) begin
      level_newest  <= level_value;
      level_pending <= 1'b1;
    end else if (update) begin
      level_newest  <= level_next;
      level_pending <= 1'b0;
    end else if (block_zero_start) begin
      level_pending <= 1'b0;
    end
  end

  // Blocks 0 and 1 take the register values at the first read. Later sets
  // go to the bank of the block whose correlations gave them.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tap_bank       <= '0;
      level_bank     <= {10'd128, 10'd128};
      threshold_load <= '0;
    end else begin
      threshold_load <= '0;
      if (block_zero_start) begin
        tap_bank       <= {tap_newest, tap_newest};
        level_bank     <= {level_newest, level_newest};
        threshold_load <= 2'b11;
      end else if (update) begin
        tap_bank[update_parity]   <= tap_next;
        level_bank[update_parity] <= level_next;
        threshold_load            <= update_parity ? 2'b10 : 2'b01;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Thresholds
  // ------------------------------------------------------------------------
  // T(h) is the sum of a low-tap partial sum and a high-tap partial sum,
  // so the 2^N thresholds share 2^(N/2) partial sums each side.
  localparam int LOW = (N + 1) / 2;
  localparam int HIGH = N - LOW;

  logic [(1<<LOW)-1:0][11:0]  low_sum;
  logic [(1<<HIGH)-1:0][11:0] high_sum;
  logic [HISTORIES-1:0][11:0] threshold_next;
  logic [N-1:0][8:0]          tap_target;

  // Both banks hold the same taps when both load
  assign tap_target = tap_bank[threshold_load[1]];

  for (genvar pattern = 0; pattern < (1 << LOW); pattern++) begin : g_low
    always_comb begin
      low_sum[pattern] = '0;
      for (int k = 0; k < LOW; k++) begin
        if (((pattern >> k) & 1) == 1) begin
          low_sum[pattern] = low_sum[pattern] + 12'(signed'(tap_target[k]));
        end else begin
          low_sum[pattern] = low_sum[pattern] - 12'(signed'(tap_target[k]));
        end
      end
    end
  end

  for (genvar pattern = 0; pattern < (1 << HIGH); pattern++) begin : g_high
    always_comb begin
      high_sum[pattern] = '0;
      for (int k = LOW; k < N; k++) begin
        if (((pattern >> (k - LOW)) & 1) == 1) begin
          high_sum[pattern] = high_sum[pattern] + 12'(signed'(tap_target[k]));
        end else begin
          high_sum[pattern] = high_sum[pattern] - 12'(signed'(tap_target[k]));
        end
      end
    end
  end

  for (genvar h = 0; h < HISTORIES; h++) begin : g_threshold
    assign threshold_next[h] = low_sum[h % (1 << LOW)] + high_sum[h >> LOW];
  end

  // A bank loads once every two blocks, so each group's bank has its own
  // clock gate. The banks take no reset because both are loaded at the
  // first read, before any word reaches the comparators.
  for (genvar group = 0; group < 4; group++) begin : g_group
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic                       bank_clock;
      logic [HISTORIES-1:0][11:0] bank_value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (threshold_load[bank]),
        .test_enable (scan_en),
        .gated_clk   (bank_clock)
      );

      always_ff @(posedge bank_clock) begin
        bank_value <= threshold_next;
      end

      assign threshold[group][bank] = bank_value;
    end
  end

endmodule
