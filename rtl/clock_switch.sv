// ----------------------------------------------------------------------------
// clock_switch.sv
// Glitch-free switch between functional and BIST clocks
// ----------------------------------------------------------------------------

module clock_switch (
  input  logic functional_clk,
  input  logic bist_clk,
  input  logic bist_rst_sync_n,
  input  logic select_bist,
  input  logic test_mode,
  output logic switched_clk
);

  logic functional_meta;
  logic functional_enable;
  logic bist_meta;
  logic bist_enable;
  logic functional_gated;
  logic bist_gated;

  // Each side turns on only after the other side's enable has been seen low
  // through its own synchronizer, so the two gated clocks never overlap.
  // The functional side takes no reset, so that the write clock runs through
  // a core reset and serves the first write after it. The core reset clears
  // the select and the BIST side, which turns the functional side on within
  // two edges.
  always_ff @(posedge functional_clk) begin
    functional_meta   <= !select_bist && !bist_enable;
    functional_enable <= functional_meta;
  end

  always_ff @(posedge bist_clk) begin
    if (!bist_rst_sync_n) begin
      bist_meta   <= 1'b0;
      bist_enable <= 1'b0;
    end else begin
      bist_meta   <= select_bist && !functional_enable;
      bist_enable <= bist_meta;
    end
  end

  // test mode forces the functional source
  clock_gate u_functional_gate (
    .clk         (functional_clk),
    .enable      (functional_enable),
    .test_enable (test_mode),
    .gated_clk   (functional_gated)
  );

  clock_gate u_bist_gate (
    .clk         (bist_clk),
    .enable      (bist_enable && !test_mode),
    .test_enable (1'b0),
    .gated_clk   (bist_gated)
  );

  assign switched_clk = functional_gated | bist_gated;

endmodule
