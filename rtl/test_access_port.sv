// ----------------------------------------------------------------------------
// test_access_port.sv
// IEEE 1149.1 TAP with memory BIST registers
// ----------------------------------------------------------------------------

module test_access_port (
  input  logic       tap_tck,
  input  logic       rst_sync_n,
  input  logic       tap_tms,
  input  logic       tap_tdi,
  output logic       tap_tdo,

  // memory BIST
  output logic       bist_start,
  input  logic [9:0] bist_status
);

  // ----------------------------------------------------------------------------
  // Instructions and states
  // ----------------------------------------------------------------------------

  localparam logic [3:0]  IR_CAPTURE     = 4'b0101;
  localparam logic [3:0]  IDCODE         = 4'b0001;
  localparam logic [3:0]  MBIST_CONTROL  = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS   = 4'b1001;
  localparam logic [27:0] IDCODE_FIXED   = 28'hDFE_0001;
  localparam logic [3:0]  IDCODE_VERSION = 4'h4;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR_SCAN   = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR_SCAN   = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [9:0]  status_sync;
  logic        select_idcode;
  logic        select_control;
  logic        select_status;
  logic [3:0]  idcode_version;

  // ----------------------------------------------------------------------------
  // State machine
  // ----------------------------------------------------------------------------

  always_comb begin
    case (state)
      TEST_LOGIC_RESET : state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE    : state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN   : state_next = tap_tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR       : state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR         : state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR         : state_next = tap_tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR         : state_next = tap_tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR         : state_next = tap_tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR        : state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN   : state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR       : state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR         : state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR         : state_next = tap_tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR         : state_next = tap_tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR         : state_next = tap_tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR        : state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default          : state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tap_tck) begin
    if (!rst_sync_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Instruction register
  // ----------------------------------------------------------------------------

  always_ff @(posedge tap_tck) begin
    if (!rst_sync_n) begin
      instruction <= IDCODE;
      ir_shift    <= '0;
    end else begin
      case (state)
        TEST_LOGIC_RESET : instruction <= IDCODE;
        CAPTURE_IR       : ir_shift    <= IR_CAPTURE;
        SHIFT_IR         : ir_shift    <= {tap_tdi, ir_shift[3:1]};
        UPDATE_IR        : instruction <= ir_shift;
        default          : ;
      endcase
    end
  end

  // codes not listed fall back to BYPASS
  assign select_idcode  = instruction == IDCODE;
  assign select_control = instruction == MBIST_CONTROL;
  assign select_status  = instruction == MBIST_STATUS;

  // ----------------------------------------------------------------------------
  // Data registers
  // ----------------------------------------------------------------------------

  revision_field #(
    .WIDTH (4),
    .VALUE (IDCODE_VERSION)
  ) u_revision_version (
    .value (idcode_version)
  );

  sync_2ff #(.WIDTH(10)) u_sync_status (
    .clk        (tap_tck),
    .rst_sync_n (rst_sync_n),
    .d          (bist_status),
    .q          (status_sync)
  );

  // One shift register serves every data register, with TDI entering at
  // the length of the selected one.
  always_ff @(posedge tap_tck) begin
    if (!rst_sync_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= {idcode_version, IDCODE_FIXED};
      end else if (select_status) begin
        dr_shift <= {22'd0, status_sync};
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift <= {tap_tdi, dr_shift[31:1]};
      end else if (select_status) begin
        dr_shift <= {22'd0, tap_tdi, dr_shift[9:1]};
      end else begin
        dr_shift <= {31'd0, tap_tdi};
      end
    end
  end

  // BIST start, one tap_tck period long
  always_ff @(posedge tap_tck) begin
    if (!rst_sync_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= state == UPDATE_DR && select_control && dr_shift[0];
    end
  end

  // ----------------------------------------------------------------------------
  // TDO on the falling edge
  // ----------------------------------------------------------------------------

  always_ff @(negedge tap_tck) begin
    if (!rst_sync_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= dr_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
