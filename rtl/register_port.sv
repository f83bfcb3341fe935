// ----------------------------------------------------------------------------
// register_port.sv
// Four-phase register port on reg_clk
// ----------------------------------------------------------------------------

module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_sync_n,
  input  logic        reg_rst_async_n,

  // host
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  input  logic        clk,
  input  logic        rst_sync_n,
  output logic        access_request,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [23:0] access_data,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        request;
  logic        done_sync;
  logic        ack;
  logic [31:0] rdata;

  // request fields, frozen while the request is up
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      request        <= 1'b0;
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
    end else if (!request) begin
      if (reg_req && !done_sync) begin
        request        <= 1'b1;
        access_write   <= reg_we;
        access_address <= reg_addr;
        access_data    <= reg_wdata[23:0];
      end
    end else if (!reg_req && done_sync) begin
      request <= 1'b0;
    end
  end

  sync_2ff #(.WIDTH(1)) u_sync_request (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .d          (request),
    .q          (access_request)
  );

  sync_2ff #(.WIDTH(1)) u_sync_done (
    .clk        (reg_clk),
    .rst_sync_n (reg_rst_sync_n),
    .d          (access_done),
    .q          (done_sync)
  );

  // Read data are stable in the core while access_done is 1, so they are
  // taken when the synchronized acknowledge arrives.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      ack   <= 1'b0;
      rdata <= '0;
    end else if (request && done_sync && reg_req) begin
      ack   <= 1'b1;
      if (!ack) begin
        rdata <= access_rdata;
      end
    end else begin
      ack   <= 1'b0;
      rdata <= '0;
    end
  end

  assign reg_ack   = ack && reg_rst_async_n;
  assign reg_rdata = rdata & {32{reg_rst_async_n}};

endmodule
