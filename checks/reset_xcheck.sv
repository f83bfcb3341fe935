// ----------------------------------------------------------------------------
// reset_xcheck.sv
// Four-state check of the outputs after reset
// ----------------------------------------------------------------------------

module reset_xcheck;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CLK_PERIOD = 1.0;
  localparam real DIG_PERIOD = 1.0667;
  localparam real REG_PERIOD = 10.0;
  localparam real TCK_PERIOD = 10.0;

  localparam real RESET_NS      = 200.0;
  localparam int  RESET_EDGES   = 4;
  localparam int  WINDOW_CYCLES = 1000;
  localparam real SAMPLE_NS     = 0.25;
  localparam real WATCHDOG_NS   = 5000.0;
  localparam int  REPORT_LIMIT  = 10;

  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_CONTROL    = 8'h01;
  localparam logic [7:0] REG_STATUS     = 8'h02;
  localparam logic [7:0] REG_DATA_LEVEL = 8'h05;
  localparam logic [7:0] REG_DROPS      = 8'h06;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk        = 1'b0;
  logic         rst_n      = 1'b0;
  logic         dig_clk    = 1'b0;
  logic         dig_rst_n  = 1'b0;
  logic [191:0] dig_data   = '0;
  logic         dig_valid  = 1'b0;
  logic [319:0] mem_data;
  logic         mem_last;
  logic         mem_valid;
  logic         mem_ready  = 1'b1;
  logic         reg_clk    = 1'b0;
  logic         reg_rst_n  = 1'b0;
  logic         reg_req    = 1'b0;
  logic         reg_we     = 1'b0;
  logic [7:0]   reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tap_tck    = 1'b0;
  logic         tap_trst_n = 1'b0;
  logic         tap_tms    = 1'b1;
  logic         tap_tdi    = 1'b0;
  logic         tap_tdo;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [43:0]  scan_in    = '0;
  logic [43:0]  scan_out;

  dfe_engine dut (.*);

  always #(CLK_PERIOD / 2) clk     = !clk;
  always #(DIG_PERIOD / 2) dig_clk = !dig_clk;
  always #(REG_PERIOD / 2) reg_clk = !reg_clk;
  always #(TCK_PERIOD / 2) tap_tck = !tap_tck;

  // ==========================================================================
  // Output sampling
  // ==========================================================================

  bit checking;
  int samples;
  int control_x;
  int data_x;
  int valid_samples;
  int ack_samples;

  task automatic report_x(string what);
    if (control_x + data_x <= REPORT_LIMIT) begin
      $display("X at %0.2f ns: %s", $realtime, what);
    end
  endtask

  // Outputs are read on a grid finer than the fastest clock and offset from
  // every edge of the clocks that update them, so that no read races an
  // update.
  initial begin
    #(SAMPLE_NS / 2);
    forever begin
      #(SAMPLE_NS);
      if (checking) begin
        samples++;
        if ($isunknown(mem_valid)) begin control_x++; report_x($sformatf("mem_valid %b", mem_valid)); end
        if ($isunknown(mem_last))  begin control_x++; report_x($sformatf("mem_last %b", mem_last)); end
        if ($isunknown(reg_ack))   begin control_x++; report_x($sformatf("reg_ack %b", reg_ack)); end
        if ($isunknown(tap_tdo))   begin control_x++; report_x($sformatf("tap_tdo %b", tap_tdo)); end
        if ($isunknown(scan_out))  begin control_x++; report_x($sformatf("scan_out %h", scan_out)); end
        if (mem_valid === 1'b1) begin
          valid_samples++;
          if ($isunknown(mem_data)) begin data_x++; report_x($sformatf("mem_data %h", mem_data)); end
        end
        if (reg_ack === 1'b1) begin
          ack_samples++;
          if ($isunknown(reg_rdata)) begin data_x++; report_x($sformatf("reg_rdata %h", reg_rdata)); end
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  // TMS and TDI change on the falling edge, away from the sampling edge
  task automatic tap_step(input logic tms, input logic tdi);
    @(negedge tap_tck);
    tap_tms <= tms;
    tap_tdi <= tdi;
  endtask

  always @(posedge dig_clk) begin
    if (checking) begin
      dig_valid <= 1'b1;
      for (int part = 0; part < 6; part++) begin
        dig_data[32 * part +: 32] <= $urandom;
      end
    end
  end

  initial begin
    #(WATCHDOG_NS);
    $error("watchdog: the run did not end within %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  initial begin
    // All four resets from time 0, so that every flop with a reset gets it
    #(RESET_NS);
    rst_n      = 1'b1;
    dig_rst_n  = 1'b1;
    reg_rst_n  = 1'b1;
    tap_trst_n = 1'b1;
    fork
      repeat (RESET_EDGES + 1) @(posedge clk);
      repeat (RESET_EDGES + 1) @(posedge dig_clk);
      repeat (RESET_EDGES + 1) @(posedge reg_clk);
      repeat (RESET_EDGES + 1) @(posedge tap_tck);
    join
    checking = 1'b1;
    $display("resets released at %0.2f ns, outputs checked from %0.2f ns", RESET_NS, $realtime);

    fork
      begin
        register_access(1'b0, REG_ID, '0);
        register_access(1'b1, REG_DATA_LEVEL, 32'h0000_0090);
        register_access(1'b0, REG_CONTROL, '0);
        register_access(1'b0, REG_STATUS, '0);
        register_access(1'b0, REG_DROPS, '0);
      end
      begin
        // Test-Logic-Reset, Run-Test/Idle, Select-DR, Capture-DR, Shift-DR
        repeat (5) tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        repeat (31) tap_step(1'b0, 1'b1);
        tap_step(1'b1, 1'b1);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
      end
      repeat (WINDOW_CYCLES) @(posedge clk);
    join

    checking = 1'b0;
    $display("samples %0d over %0d clk cycles, mem_valid high in %0d, reg_ack high in %0d",
             samples, WINDOW_CYCLES, valid_samples, ack_samples);
    $display("X on control outputs %0d, X on data outputs while qualified %0d", control_x, data_x);
    if (control_x + data_x != 0) begin
      $error("RESET X FAIL: %0d samples with X", control_x + data_x);
    end else if (valid_samples == 0 || ack_samples == 0) begin
      $error("RESET X FAIL: no word or no register acknowledge in the window, the data outputs went unchecked");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
