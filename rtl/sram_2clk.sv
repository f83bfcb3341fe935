// ----------------------------------------------------------------------------
// sram_2clk.sv
// Two-clock 64-bit register file wrapper
// ----------------------------------------------------------------------------

module sram_2clk #(
  parameter int DEPTH      = 64,
  parameter int ADDR_WIDTH = (DEPTH == 64) ? 6 : 7
) (
  input  logic                  wclk,
  input  logic                  wen,
  input  logic [ADDR_WIDTH-1:0] waddr,
  input  logic [63:0]           wdata,
  input  logic                  rclk,
  input  logic                  ren,
  input  logic [ADDR_WIDTH-1:0] raddr,
  output logic [63:0]           rdata
);

  if (DEPTH == 64) begin : g_depth_64
    fakeregfile_64x64 u_macro (
      .rclk      (rclk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (wclk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}})
    );
  end else begin : g_depth_128
    fakeregfile_128x64 u_macro (
      .rclk      (rclk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (wclk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}})
    );
  end

  initial begin
    assert (DEPTH == 64 || DEPTH == 128);
  end

endmodule
