// ----------------------------------------------------------------------------
// dfe.sv
// Look-ahead DFE slicer, history loop and equalizer
// ----------------------------------------------------------------------------
module dfe #(
  parameter int SPECULATED_TAPS = 4
) (
  input  logic                                            clk,
  input  logic                                            rst_sync_n,

  // slicer values at stage 9
  input  logic [15:0][10:0]                               slicer,

  // word flags
  input  logic                                            parity_s9,
  input  logic                                            valid_s12,
  input  logic                                            state_s12,
  input  logic                                            parity_s13,

  // coefficient banks, thresholds once per group of four lanes
  input  logic [3:0][1:0][(1<<SPECULATED_TAPS)-1:0][11:0] threshold,
  input  logic [1:0][SPECULATED_TAPS-1:0][8:0]            tap_bank,

  // equalized word
  output logic [15:0][12:0]                               equalized_s14,
  output logic [15:0]                                     decision_s14,
  output logic [15:0]                                     decision_s15,
  output logic [SPECULATED_TAPS-1:0]                      history_s15,
  output logic [15:0][7:0]                                equalized_sample,
  output logic [15:0]                                     decision,

  // state word field
  output logic [SPECULATED_TAPS-1:0]                      state_history
);

  localparam int N = SPECULATED_TAPS;
  localparam int HISTORIES = 1 << N;

  // ------------------------------------------------------------------------
  // Comparators, stage 9
  // ------------------------------------------------------------------------
  logic [15:0][HISTORIES-1:0] compare_s10;
  logic [15:0][10:0]          slicer_s10;

  for (genvar lane = 0; lane < 16; lane++) begin : g_compare
    logic [HISTORIES-1:0][11:0] lane_threshold;
    logic [HISTORIES-1:0]       compare_next;

    assign lane_threshold = threshold[lane/4][parity_s9];

    for (genvar h = 0; h < HISTORIES; h++) begin : g_history
      assign compare_next[h] = 12'(signed'(slicer[lane])) >= signed'(lane_threshold[h]);
    end

    always_ff @(posedge clk) begin
      compare_s10[lane] <= compare_next;
    end
  end

  always_ff @(posedge clk) begin
    slicer_s10 <= slicer;
  end

  // ------------------------------------------------------------------------
  // Segment chains, stage 10
  // ------------------------------------------------------------------------
  // Each group of four lanes resolves its four decisions for every history
  // that can enter it, so the groups work side by side.
  logic [3:0][HISTORIES-1:0][3:0] segment_s11;
  logic [15:0][10:0]              slicer_s11;

  for (genvar segment = 0; segment < 4; segment++) begin : g_segment
    logic [HISTORIES-1:0][3:0] segment_next;
    logic [3:0]                chain;
    logic [N-1:0]              running;

    always_comb begin
      segment_next = '0;
      chain = '0;
      running = '0;
      for (int entering = 0; entering < HISTORIES; entering++) begin
        running = N'(entering);
        for (int offset = 0; offset < 4; offset++) begin
          chain[offset] = compare_s10[4*segment+offset][running];
          running = {running[N-2:0], chain[offset]};
        end
        segment_next[entering] = chain;
      end
    end

    always_ff @(posedge clk) begin
      segment_s11[segment] <= segment_next;
    end
  end

  always_ff @(posedge clk) begin
    slicer_s11 <= slicer_s10;
  end

  // ------------------------------------------------------------------------
  // Word candidates, stage 11
  // ------------------------------------------------------------------------
  logic [HISTORIES-1:0][15:0] candidate_next;
  logic [HISTORIES-1:0][15:0] candidate_s12;
  logic [15:0][10:0]          slicer_s12;
  logic [N-1:0]               segment_history;
  logic [3:0]                 segment_chain;

  always_comb begin
    candidate_next = '0;
    segment_history = '0;
    segment_chain = '0;
    for (int entering = 0; entering < HISTORIES; entering++) begin
      segment_history = N'(entering);
      for (int segment = 0; segment < 4; segment++) begin
        segment_chain = segment_s11[segment][segment_history];
        candidate_next[entering][4*segment +: 4] = segment_chain;
        for (int offset = 0; offset < 4; offset++) begin
          segment_history = {segment_history[N-2:0], segment_chain[offset]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_s12 <= candidate_next;
    slicer_s12    <= slicer_s11;
  end

  // ------------------------------------------------------------------------
  // History loop, stage 12
  // ------------------------------------------------------------------------
  // One history register per group of four lanes. Each copy closes its own
  // loop and drives only its group's decision selects.
  logic [3:0][N-1:0] group_history;
  logic [15:0]       decision_s13;
  logic [N-1:0]      history_s13;
  logic [15:0][10:0] slicer_s13;

  for (genvar group = 0; group < 4; group++) begin : g_loop
    logic [3:0]   chosen_decision;
    logic [N-1:0] history_next;

    assign chosen_decision = candidate_s12[group_history[group]][4*group +: 4];

    for (genvar k = 1; k <= N; k++) begin : g_bit
      assign history_next[k-1] = candidate_s12[group_history[group]][16-k];
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        group_history[group] <= '0;
      end else if (valid_s12) begin
        group_history[group] <= history_next;
      end
    end

    always_ff @(posedge clk) begin
      decision_s13[4*group +: 4] <= chosen_decision;
    end
  end

  always_ff @(posedge clk) begin
    history_s13 <= group_history[0];
    slicer_s13  <= slicer_s12;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state_history <= '0;
    end else if (state_s12) begin
      state_history <= group_history[0];
    end
  end

  // ------------------------------------------------------------------------
  // Equalized value, stage 13
  // ------------------------------------------------------------------------
  // E = z - T(h) is summed from the taps of the word's block with the real
  // history of each lane, which is cheaper than a 2^N-way threshold select.
  // A tap subtracted enters as its complement plus one.
  logic [N-1:0][8:0] word_tap;
  logic [N-1:0]      history_s14;

  assign word_tap = tap_bank[parity_s13];

  for (genvar lane = 0; lane < 16; lane++) begin : g_equalize
    logic [N-1:0]       lane_history;
    logic [N-1:0][12:0] term;
    logic [12:0]        complement_count;
    logic [12:0]        equalized_next;

    for (genvar k = 1; k <= N; k++) begin : g_bit
      if (lane - k >= 0) begin : g_word
        assign lane_history[k-1] = decision_s13[lane-k];
      end else begin : g_entering
        assign lane_history[k-1] = history_s13[k-lane-1];
      end
      assign term[k-1] = 13'(signed'(word_tap[k-1] ^ {9{lane_history[k-1]}}));
    end

    always_comb begin
      complement_count = '0;
      equalized_next = 13'(signed'(slicer_s13[lane]));
      for (int k = 0; k < N; k++) begin
        complement_count = complement_count + {12'd0, lane_history[k]};
        equalized_next = equalized_next + term[k];
      end
      equalized_next = equalized_next + complement_count;
    end

    always_ff @(posedge clk) begin
      equalized_s14[lane] <= equalized_next;
    end
  end

  always_ff @(posedge clk) begin
    decision_s14 <= decision_s13;
    history_s14  <= history_s13;
  end

  // ------------------------------------------------------------------------
  // Equalized sample, stage 14
  // ------------------------------------------------------------------------
  logic [15:0][7:0] equalized_sample_s15;

  for (genvar lane = 0; lane < 16; lane++) begin : g_sample
    logic signed [13:0] rounded;
    logic signed [11:0] shifted;
    logic [7:0]         sample_next;

    assign rounded = 14'(signed'(equalized_s14[lane])) + 14'sd2;
    assign shifted = 12'(rounded >>> 2);

    always_comb begin
      if (shifted[11:7] == 5'b00000 || shifted[11:7] == 5'b11111) begin
        sample_next = shifted[7:0];
      end else if (shifted[11]) begin
        sample_next = 8'h80;
      end else begin
        sample_next = 8'h7f;
      end
    end

    always_ff @(posedge clk) begin
      equalized_sample_s15[lane] <= sample_next;
    end
  end

  always_ff @(posedge clk) begin
    decision_s15         <= decision_s14;
    history_s15          <= history_s14;
    equalized_sample     <= equalized_sample_s15;
    decision             <= decision_s15;
  end

endmodule
