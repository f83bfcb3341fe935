// ----------------------------------------------------------------------------
// ctle.sv
// CTLE filter with Sklansky pole prefix
// ----------------------------------------------------------------------------
module ctle (
  input  logic                  clk,
  input  logic                  rst_sync_n,

  // input word at stage 2
  input  logic [15:0][9:0]      sample,

  // word flags
  input  logic                  valid_s2,
  input  logic                  state_s2,
  input  logic [6:1]            parity,
  input  logic                  valid_s7,
  input  logic                  state_s8,

  // coefficient banks
  input  logic [1:0][7:0]       b0_bank,
  input  logic [1:0][7:0]       b1_bank,
  input  logic [1:0][15:0][9:0] power_bank,

  // outputs at stage 9
  output logic [15:0][8:0]      ctle_sample,
  output logic [15:0][10:0]     slicer,

  // state word fields
  output logic [9:0]            state_sample,
  output logic [15:0]           state_ctle
);

  // ------------------------------------------------------------------------
  // FIR zero, stage 2
  // ------------------------------------------------------------------------
  // b0 and b1 are picked from their bank a stage early and held once per
  // lane, so no multiplier input fans out in the multiply cycle. The
  // prefix powers and sources below follow the same rule.
  logic [15:0][7:0]  b0;
  logic [15:0][7:0]  b1;
  logic [9:0]        previous_sample;
  logic [15:0][15:0] fir_next;
  logic [15:0][15:0] value_s3;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      b0[lane] <= b0_bank[parity[1]];
      b1[lane] <= b1_bank[parity[1]];
    end
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_fir
    logic [9:0]         earlier;
    logic signed [18:0] sum;

    if (lane == 0) begin : g_first
      assign earlier = previous_sample;
    end else begin : g_rest
      assign earlier = sample[lane-1];
    end

    assign sum = signed'(b0[lane]) * signed'(sample[lane]) + signed'(b1[lane]) * signed'(earlier);
    assign fir_next[lane] = 16'(sum >>> 4);
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      previous_sample <= '0;
    end else if (valid_s2) begin
      previous_sample <= sample[15];
    end
  end

  always_ff @(posedge clk) begin
    value_s3 <= fir_next;
  end

  // ------------------------------------------------------------------------
  // Pole prefix, stages 3 to 6
  // ------------------------------------------------------------------------
  logic [4:0][15:0][15:0] prefix_value;
  logic [3:0][15:0][15:0] prefix_next;

  assign prefix_value[0] = value_s3;

  for (genvar level = 0; level < 4; level++) begin : g_level
    localparam int HALF = 1 << level;

    logic [7:0][15:0] source;
    logic [7:0][9:0]  power;

    for (genvar m = 0; m < 8; m++) begin : g_multiplier
      localparam int SOURCE = (m / HALF) * 2 * HALF + HALF - 1;
      localparam int DISTANCE = m % HALF + 1;

      always_ff @(posedge clk) begin
        power[m] <= power_bank[parity[2+level]][DISTANCE-1];
      end

      // Copy of the source lane's register for this multiplier alone
      if (level == 0) begin : g_direct
        assign source[m] = prefix_value[0][SOURCE];
      end else begin : g_copy
        always_ff @(posedge clk) begin
          source[m] <= prefix_next[level-1][SOURCE];
        end
      end
    end

    ctle_prefix_level #(
      .LEVEL      (level)
    ) u_level (
      .value      (prefix_value[level]),
      .source     (source),
      .power      (power),
      .value_next (prefix_next[level])
    );

    always_ff @(posedge clk) begin
      prefix_value[level+1] <= prefix_next[level];
    end
  end

  // ------------------------------------------------------------------------
  // State loop and projection, stage 7
  // ------------------------------------------------------------------------
  // The loop register has one twin per group of four lanes. The twins drive
  // the projection multipliers and lane 15, which keeps their load off the
  // one-cycle loop.
  logic [15:0][9:0]   state_power;
  logic [15:0][15:0]  value_s7;
  logic [15:0]        ctle_last;
  logic [3:0][15:0]   ctle_last_copy;
  logic signed [26:0] loop_product;
  logic signed [17:0] loop_sum;
  logic [15:0]        loop_next;
  logic [14:0][16:0]  projection_next;
  logic [14:0][16:0]  projection_s8;
  logic [14:0][15:0]  value_s8;

  assign value_s7 = prefix_value[4];

  always_ff @(posedge clk) begin
    state_power <= power_bank[parity[6]];
  end

  assign loop_product = signed'({1'b0, state_power[15]}) * signed'(ctle_last);
  assign loop_sum = 18'(signed'(value_s7[15])) + 18'(loop_product >>> 10);

  always_comb begin
    if (loop_sum[17:15] == 3'b000 || loop_sum[17:15] == 3'b111) begin
      loop_next = loop_sum[15:0];
    end else if (loop_sum[17]) begin
      loop_next = 16'h8000;
    end else begin
      loop_next = 16'h7fff;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ctle_last      <= '0;
      ctle_last_copy <= '0;
    end else if (valid_s7) begin
      ctle_last <= loop_next;
      for (int group = 0; group < 4; group++) begin
        ctle_last_copy[group] <= loop_next;
      end
    end
  end

  for (genvar lane = 0; lane < 15; lane++) begin : g_projection
    logic signed [26:0] product;

    assign product = signed'({1'b0, state_power[lane]}) * signed'(ctle_last_copy[lane/4]);
    assign projection_next[lane] = 17'(product >>> 10);
  end

  always_ff @(posedge clk) begin
    projection_s8 <= projection_next;
    for (int lane = 0; lane < 15; lane++) begin
      value_s8[lane] <= value_s7[lane];
    end
  end

  // ------------------------------------------------------------------------
  // CTLE value, sample and slicer value, stage 8
  // ------------------------------------------------------------------------
  logic [15:0][15:0] ctle_value;
  logic [15:0][8:0]  ctle_sample_next;
  logic [15:0][10:0] slicer_next;

  for (genvar lane = 0; lane < 16; lane++) begin : g_output
    logic signed [16:0] rounded_sample;
    logic signed [16:0] rounded_slicer;
    logic signed [13:0] shifted_sample;
    logic signed [14:0] shifted_slicer;

    if (lane == 15) begin : g_last
      assign ctle_value[lane] = ctle_last_copy[3];
    end else begin : g_projected
      logic signed [17:0] sum;

      assign sum = 18'(signed'(value_s8[lane])) + 18'(signed'(projection_s8[lane]));

      always_comb begin
        if (sum[17:15] == 3'b000 || sum[17:15] == 3'b111) begin
          ctle_value[lane] = sum[15:0];
        end else if (sum[17]) begin
          ctle_value[lane] = 16'h8000;
        end else begin
          ctle_value[lane] = 16'h7fff;
        end
      end
    end

    assign rounded_sample = 17'(signed'(ctle_value[lane])) + 17'sd4;
    assign rounded_slicer = 17'(signed'(ctle_value[lane])) + 17'sd2;
    assign shifted_sample = 14'(rounded_sample >>> 3);
    assign shifted_slicer = 15'(rounded_slicer >>> 2);

    always_comb begin
      if (shifted_sample[13:8] == 6'b000000 || shifted_sample[13:8] == 6'b111111) begin
        ctle_sample_next[lane] = shifted_sample[8:0];
      end else if (shifted_sample[13]) begin
        ctle_sample_next[lane] = 9'h100;
      end else begin
        ctle_sample_next[lane] = 9'h0ff;
      end
    end

    always_comb begin
      if (shifted_slicer[14:10] == 5'b00000 || shifted_slicer[14:10] == 5'b11111) begin
        slicer_next[lane] = shifted_slicer[10:0];
      end else if (shifted_slicer[14]) begin
        slicer_next[lane] = 11'h400;
      end else begin
        slicer_next[lane] = 11'h3ff;
      end
    end
  end

  always_ff @(posedge clk) begin
    ctle_sample <= ctle_sample_next;
    slicer      <= slicer_next;
  end

  // ------------------------------------------------------------------------
  // State word capture
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state_sample <= '0;
      state_ctle   <= '0;
    end else begin
      if (state_s2) begin
        state_sample <= previous_sample;
      end
      if (state_s8) begin
        state_ctle <= ctle_last;
      end
    end
  end

endmodule
