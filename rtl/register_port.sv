// ----------------------------------------------------------------------------
// register_port.sv
// Four-phase register port on reg_clk
// ----------------------------------------------------------------------------

module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_sync_n,
  input  logic        reg_rst_async_n,
  input  logic        core_rst_async_n,

  // host
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  input  logic        clk,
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
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
    end else if (!request && reg_req) begin
      access_write   <= reg_we;
      access_address <= reg_addr;
      access_data    <= reg_wdata[23:0];
    end
  end

  // The request falls at the acknowledge, or when the core reset is seen,
  // and rises again for an access not yet acknowledged once the core is up
  // and its completion has cleared. The core reset falls here between
  // reg_clk edges, so only these two flops take it, and no enable of the
  // request fields or the read data.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      request <= 1'b0;
      ack     <= 1'b0;
    end else begin
      request <= core_rst_async_n && !done_sync && (request || reg_req && !ack);
      ack     <= reg_req && (ack || request && done_sync && core_rst_async_n);
    end
  end

  // A core reset leaves this synchronizer running, so that the core sees the
  // request as it stands when the reset ends.
  sync_2ff #(.WIDTH(1)) u_sync_request (
    .clk        (clk),
    .rst_sync_n (1'b1),
    .d          (request),
    .q          (access_request)
  );

  sync_2ff #(.WIDTH(1)) u_sync_done (
    .clk        (reg_clk),
    .rst_sync_n (reg_rst_sync_n),
    .d          (access_done),
    .q          (done_sync)
  );

  // The core holds its read data from the completion until the next access,
  // so they are taken with the synchronized completion.
  always_ff @(posedge reg_clk) begin
    if (request && done_sync) begin
      rdata <= access_rdata;
    end
  end

  assign reg_ack   = ack && reg_rst_async_n;
  assign reg_rdata = rdata & {32{reg_ack}};

endmodule
