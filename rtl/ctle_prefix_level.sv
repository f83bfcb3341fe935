// ----------------------------------------------------------------------------
// ctle_prefix_level.sv
// One Sklansky level of the CTLE pole prefix
// ----------------------------------------------------------------------------
module ctle_prefix_level #(
  parameter int LEVEL = 0
) (
  input  logic [15:0][15:0] value,
  input  logic [7:0][15:0]  source,
  input  logic [7:0][9:0]   power,
  output logic [15:0][15:0] value_next
);

  localparam int HALF = 1 << LEVEL;

  // ------------------------------------------------------------------------
  // Lower halves pass
  // ------------------------------------------------------------------------
  for (genvar lane = 0; lane < 16; lane++) begin : g_lower
    if ((lane / HALF) % 2 == 0) begin : g_pass
      assign value_next[lane] = value[lane];
    end
  end

  // ------------------------------------------------------------------------
  // Upper halves add the projected source
  // ------------------------------------------------------------------------
  // Multiplier m serves lane (m / HALF) * 2 * HALF + HALF + m % HALF, at a
  // distance of m % HALF + 1 from its source lane.
  for (genvar m = 0; m < 8; m++) begin : g_multiplier
    localparam int LANE = (m / HALF) * 2 * HALF + HALF + m % HALF;

    logic signed [26:0] product;
    logic signed [17:0] sum;

    assign product = signed'({1'b0, power[m]}) * signed'(source[m]);
    assign sum = 18'(signed'(value[LANE])) + 18'(product >>> 10);

    always_comb begin
      if (sum[17:15] == 3'b000 || sum[17:15] == 3'b111) begin
        value_next[LANE] = sum[15:0];
      end else if (sum[17]) begin
        value_next[LANE] = 16'h8000;
      end else begin
        value_next[LANE] = 16'h7fff;
      end
    end
  end

endmodule
