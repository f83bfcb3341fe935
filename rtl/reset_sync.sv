// ----------------------------------------------------------------------------
// reset_sync.sv
// Reset synchronizer with clock-aligned level
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic release_meta;
  logic release_stage;
  logic level_meta;
  logic level_stage;

  // release, asserted asynchronously
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_meta  <= 1'b0;
      release_stage <= 1'b0;
    end else begin
      release_meta  <= 1'b1;
      release_stage <= release_meta;
    end
  end

  // The first of these flops can go metastable when the stage above clears
  // asynchronously, so the level is taken from the second.
  always_ff @(posedge clk) begin
    level_meta  <= release_stage;
    level_stage <= level_meta;
  end

  // scan bypass
  assign rst_async_n = test_mode ? rst_in_n : release_stage;
  assign rst_sync_n  = test_mode ? rst_in_n : level_stage;

endmodule
