// ----------------------------------------------------------------------------
// input_buffer.sv
// Digitizer capture and 64-word asynchronous input FIFO
// ----------------------------------------------------------------------------

module input_buffer (
  // digitizer side
  input  logic         dig_clk,
  input  logic         dig_rst_sync_n,
  input  logic         core_dig_rst_sync_n,
  input  logic [191:0] dig_data,
  input  logic         dig_valid,
  input  logic         macro_wclk,

  // core side
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         in_read,
  output logic         in_empty,
  output logic [191:0] in_word,
  output logic [15:0]  input_drops,

  // memory BIST
  input  logic         bist_hold,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [6:0]   bist_address,
  input  logic         bist_pattern,

  input  logic         scan_en
);

  // --------------------------------------------------------------------------
  // Write side (dig_clk)
  // --------------------------------------------------------------------------

  logic         bist_hold_dig;
  logic         capture_valid;
  logic [191:0] capture_data;
  logic         blocked_valid;
  logic [6:0]   write_bin;
  logic [6:0]   write_gray;
  logic [6:0]   write_bin_next;
  logic [6:0]   read_gray_dig;
  logic         full;
  logic         write_enable;
  logic         drop;
  logic [15:0]  drop_bin;
  logic [15:0]  drop_gray;
  logic [15:0]  drop_bin_next;
  logic [6:0]   read_bin;
  logic [6:0]   read_gray;
  logic [6:0]   read_bin_next;
  logic [6:0]   read_gray_next;
  logic [6:0]   write_gray_core;
  logic [15:0]  drop_gray_core;
  logic [15:0]  drop_bin_core;

  sync_2ff #(.WIDTH(1)) u_sync_bist_hold (
    .clk        (dig_clk),
    .rst_sync_n (core_dig_rst_sync_n),
    .d          (bist_hold),
    .q          (bist_hold_dig)
  );

  sync_2ff #(.WIDTH(7)) u_sync_read_pointer (
    .clk        (dig_clk),
    .rst_sync_n (core_dig_rst_sync_n),
    .d          (read_gray),
    .q          (read_gray_dig)
  );

  // A word taken at the last edge of a core reset is not written, because
  // the core reset still holds the write side at that edge.
  always_ff @(posedge dig_clk) begin
    if (!dig_rst_sync_n) begin
      capture_valid <= 1'b0;
      capture_data  <= '0;
    end else begin
      capture_valid <= dig_valid && core_dig_rst_sync_n;
      capture_data  <= dig_data;
    end
  end

  // words arriving while the digitizer reset holds the capture register
  always_ff @(posedge dig_clk) begin
    if (!core_dig_rst_sync_n) begin
      blocked_valid <= 1'b0;
    end else begin
      blocked_valid <= dig_valid && !dig_rst_sync_n;
    end
  end

  assign full           = write_gray == {~read_gray_dig[6:5], read_gray_dig[4:0]};
  assign write_enable   = capture_valid && !full && !bist_hold_dig && core_dig_rst_sync_n;
  assign write_bin_next = write_bin + 7'd1;

  // write pointer
  always_ff @(posedge dig_clk) begin
    if (!core_dig_rst_sync_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // The input drop count stops at all ones in its own domain, so that its
  // Gray code still changes one bit at a time into the core domain.
  assign drop          = (capture_valid && (full || bist_hold_dig)) || blocked_valid;
  assign drop_bin_next = drop_bin + 16'd1;

  always_ff @(posedge dig_clk) begin
    if (!core_dig_rst_sync_n) begin
      drop_bin  <= '0;
      drop_gray <= '0;
    end else if (drop && drop_bin != 16'hFFFF) begin
      drop_bin  <= drop_bin_next;
      drop_gray <= drop_bin_next ^ (drop_bin_next >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Read side (clk)
  // --------------------------------------------------------------------------

  sync_2ff #(.WIDTH(7)) u_sync_write_pointer (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .d          (write_gray),
    .q          (write_gray_core)
  );

  sync_2ff #(.WIDTH(16)) u_sync_drop_count (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .d          (drop_gray),
    .q          (drop_gray_core)
  );

  assign read_bin_next  = read_bin + {6'd0, in_read};
  assign read_gray_next = read_bin_next ^ (read_bin_next >> 1);

  // The empty flag compares with the write pointer of the previous cycle,
  // which only delays a new word by one cycle and keeps the flag a register.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_bin  <= '0;
      read_gray <= '0;
      in_empty  <= 1'b1;
    end else begin
      read_bin  <= read_bin_next;
      read_gray <= read_gray_next;
      in_empty  <= read_gray_next == write_gray_core;
    end
  end

  // Gray to binary
  for (genvar i = 0; i < 16; i++) begin : g_gray_to_binary
    assign drop_bin_core[i] = ^drop_gray_core[15:i];
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      input_drops <= '0;
    end else begin
      input_drops <= drop_bin_core;
    end
  end

  // --------------------------------------------------------------------------
  // Macros and BIST muxes
  // --------------------------------------------------------------------------

  logic         macro_wen;
  logic [5:0]   macro_waddr;
  logic [191:0] macro_wdata;
  logic         macro_ren;
  logic [5:0]   macro_raddr;
  logic [191:0] macro_rdata;
  logic         macro_ren_d1;
  logic         word_clk;

  // The select is static while either side writes, so the mux on the
  // dig_clk write pins carries no timed crossing.
  assign macro_wen   = bist_hold ? (bist_write && !bist_address[6]) : write_enable;
  assign macro_waddr = bist_hold ? bist_address[5:0] : write_bin[5:0];
  assign macro_wdata = bist_hold ? {192{bist_pattern}} : capture_data;
  assign macro_ren   = bist_hold ? (bist_read && !bist_address[6]) : in_read;
  assign macro_raddr = bist_hold ? bist_address[5:0] : read_bin[5:0];

  for (genvar m = 0; m < 3; m++) begin : g_macro
    sram_2clk #(.DEPTH(64)) u_sram (
      .wclk  (macro_wclk),
      .wen   (macro_wen),
      .waddr (macro_waddr),
      .wdata (macro_wdata[64*m +: 64]),
      .rclk  (clk),
      .ren   (macro_ren),
      .raddr (macro_raddr),
      .rdata (macro_rdata[64*m +: 64])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      macro_ren_d1 <= 1'b0;
    end else begin
      macro_ren_d1 <= macro_ren;
    end
  end

  // output word register beside the macros
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (macro_ren_d1 || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_sync_n) begin
      in_word <= '0;
    end else begin
      in_word <= macro_rdata;
    end
  end

  read_when_empty : assert property (@(posedge clk) disable iff (!rst_sync_n) in_read |-> !in_empty);

endmodule
