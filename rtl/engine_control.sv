// ----------------------------------------------------------------------------
// engine_control.sv
// Read pacing, block framing and CTLE coefficient banks
// ----------------------------------------------------------------------------
module engine_control #(
  parameter int SPECULATED_TAPS = 4,
  parameter int LAST_STAGE      = 17
) (
  input  logic                                 clk,
  input  logic                                 rst_sync_n,

  // input FIFO
  input  logic                                 in_empty,
  output logic                                 in_read,
  input  logic [15:0]                          input_drops,
  input  logic                                 bist_hold,

  // flags travelling with each word
  output logic [LAST_STAGE:0]                  stage_valid,
  output logic [LAST_STAGE:0]                  stage_state,
  output logic [LAST_STAGE:0]                  stage_parity,
  output logic [LAST_STAGE:0]                  stage_first,
  output logic [LAST_STAGE:0]                  stage_last,
  output logic                                 block_zero_start,

  // counters
  output logic [15:0]                          cycle_count,
  output logic [15:0]                          block_number,

  // CTLE coefficient sets
  input  logic                                 coef_write,
  input  logic [23:0]                          coef_value,
  output logic [23:0]                          ctle_active,
  output logic                                 ctle_pending,
  output logic [1:0][7:0]                      b0_bank,
  output logic [1:0][7:0]                      b1_bank,
  output logic [1:0][15:0][9:0]                power_bank,

  // state word fields from the units
  input  logic [9:0]                           state_sample,
  input  logic [15:0]                          state_ctle,
  input  logic [SPECULATED_TAPS-1:0]           state_history,
  input  logic [1:0][SPECULATED_TAPS-1:0][8:0] tap_bank,
  input  logic [1:0][9:0]                      level_bank,
  output logic [319:0]                         state_word
);

  localparam int N = SPECULATED_TAPS;

  // ------------------------------------------------------------------------
  // Read pacing and block framing
  // ------------------------------------------------------------------------
  logic       state_slot;
  logic       started;
  logic [6:0] word_count;
  logic       last_word;

  assign last_word = word_count == 7'd127;
  assign in_read = rst_sync_n & ~in_empty & ~state_slot & ~bist_hold;
  assign block_zero_start = in_read & ~started;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state_slot   <= 1'b0;
      started      <= 1'b0;
      word_count   <= '0;
      block_number <= '0;
    end else begin
      state_slot <= in_read & last_word;
      if (in_read) begin
        started    <= 1'b1;
        word_count <= word_count + 7'd1;
      end
      if (state_slot) begin
        block_number <= block_number + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Word flags by stage
  // ------------------------------------------------------------------------
  assign stage_valid[0]  = in_read;
  assign stage_state[0]  = state_slot;
  assign stage_parity[0] = block_number[0];
  assign stage_first[0]  = word_count == 7'd0;
  assign stage_last[0]   = last_word;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage_valid[LAST_STAGE:1]  <= '0;
      stage_state[LAST_STAGE:1]  <= '0;
      stage_parity[LAST_STAGE:1] <= '0;
      stage_first[LAST_STAGE:1]  <= '0;
      stage_last[LAST_STAGE:1]   <= '0;
    end else begin
      stage_valid[LAST_STAGE:1]  <= stage_valid[LAST_STAGE-1:0];
      stage_state[LAST_STAGE:1]  <= stage_state[LAST_STAGE-1:0];
      stage_parity[LAST_STAGE:1] <= stage_parity[LAST_STAGE-1:0];
      stage_first[LAST_STAGE:1]  <= stage_first[LAST_STAGE-1:0];
      stage_last[LAST_STAGE:1]   <= stage_last[LAST_STAGE-1:0];
    end
  end

  // ------------------------------------------------------------------------
  // Block end capture
  // ------------------------------------------------------------------------
  logic [15:0] closing_block;
  logic [15:0] closing_cycle;
  logic [15:0] closing_drops;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      closing_block <= '0;
      closing_cycle <= '0;
      closing_drops <= '0;
    end else if (in_read && last_word) begin
      closing_block <= block_number;
      closing_cycle <= cycle_count;
      closing_drops <= input_drops;
    end
  end

  // ------------------------------------------------------------------------
  // Powers of a for a written set
  // ------------------------------------------------------------------------
  // P(d) is built one power a cycle from P(d-1), so a set is ready
  // 16 cycles after its write. A new write restarts the sequence.
  logic [7:0]        pending_a;
  logic [7:0]        pending_b0;
  logic [7:0]        pending_b1;
  logic [15:0][9:0]  pending_power;
  logic [9:0]        previous_power;
  logic [3:0]        power_index;
  logic              power_busy;
  logic              set_pending;
  logic [19:0]       power_product;
  logic [9:0]        next_power;

  assign power_product = previous_power * pending_power[0] + 20'd512;
  assign next_power = 10'(power_product >> 10);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending_a      <= '0;
      pending_b0     <= 8'h40;
      pending_b1     <= '0;
      pending_power  <= '0;
      previous_power <= '0;
      power_index    <= '0;
      power_busy     <= 1'b0;
    end else if (coef_write) begin
      pending_a        <= coef_value[7:0];
      pending_b0       <= coef_value[15:8];
      pending_b1       <= coef_value[23:16];
      pending_power[0] <= {coef_value[7:0], 2'b00};
      previous_power   <= {coef_value[7:0], 2'b00};
      power_index      <= 4'd1;
      power_busy       <= 1'b1;
    end else if (power_busy) begin
      pending_power[power_index] <= next_power;
      previous_power             <= next_power;
      power_index                <= power_index + 4'd1;
      power_busy                 <= power_index != 4'd15;
    end
  end

  // ------------------------------------------------------------------------
  // Set choice and banks by block parity
  // ------------------------------------------------------------------------
  // The choice for block b+1 is made in the state slot of block b and is
  // written into the bank of b+1's parity, which block b-1 has left.
  logic [1:0][7:0] a_bank;
  logic            choice;
  logic            choice_bank;
  logic            take_pending;

  assign choice = state_slot | block_zero_start;
  assign choice_bank = block_number[0] ^ state_slot;
  assign take_pending = choice & set_pending & ~power_busy;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      a_bank      <= '0;
      b0_bank     <= {8'h40, 8'h40};
      b1_bank     <= '0;
      power_bank  <= '0;
      set_pending <= 1'b0;
    end else begin
      if (take_pending) begin
        a_bank[choice_bank]     <= pending_a;
        b0_bank[choice_bank]    <= pending_b0;
        b1_bank[choice_bank]    <= pending_b1;
        power_bank[choice_bank] <= pending_power;
      end else if (state_slot) begin
        a_bank[choice_bank]     <= a_bank[~choice_bank];
        b0_bank[choice_bank]    <= b0_bank[~choice_bank];
        b1_bank[choice_bank]    <= b1_bank[~choice_bank];
        power_bank[choice_bank] <= power_bank[~choice_bank];
      end
      set_pending <= coef_write | (set_pending & ~take_pending);
    end
  end

  assign ctle_pending = set_pending;
  assign ctle_active = {b1_bank[block_number[0]], b0_bank[block_number[0]], a_bank[block_number[0]]};

  // ------------------------------------------------------------------------
  // State word
  // ------------------------------------------------------------------------
  // The slot reaches the pack stage long before the next block's banks are
  // rewritten, so the next block's set is read there directly.
  logic next_bank;

  assign next_bank = ~stage_parity[LAST_STAGE-1];

  always_comb begin
    state_word                 = '0;
    state_word[15:0]           = closing_block;
    state_word[63:48]          = closing_drops;
    state_word[79:64]          = closing_cycle;
    state_word[96 +: N]        = state_history;
    state_word[119:104]        = state_ctle;
    state_word[135:120]        = {{6{state_sample[9]}}, state_sample};
    state_word[143:136]        = a_bank[next_bank];
    state_word[151:144]        = b0_bank[next_bank];
    state_word[159:152]        = b1_bank[next_bank];
    state_word[160 +: 9*N]     = tap_bank[next_bank];
    state_word[217:208]        = level_bank[next_bank];
    state_word[231:224]        = 8'(N);
  end

endmodule
