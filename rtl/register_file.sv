// ----------------------------------------------------------------------------
// register_file.sv
// Control and status registers in the core domain
// ----------------------------------------------------------------------------

module register_file #(
  parameter int SPECULATED_TAPS = 4
) (
  input  logic                         clk,
  input  logic                         rst_sync_n,

  // register port
  input  logic                         access_request,
  input  logic                         access_write,
  input  logic [7:0]                   access_address,
  input  logic [23:0]                  access_data,
  output logic                         access_done,
  output logic [31:0]                  access_rdata,

  // equalizer
  output logic [11:0]                  control,
  output logic                         coef_write,
  output logic [23:0]                  coef_value,
  output logic [SPECULATED_TAPS-1:0]   tap_write,
  output logic [8:0]                   tap_value,
  output logic                         level_write,
  output logic [9:0]                   level_value,
  input  logic [23:0]                  ctle_active,
  input  logic                         ctle_pending,
  input  logic [SPECULATED_TAPS*9-1:0] taps_newest,
  input  logic [9:0]                   level_newest,
  input  logic [15:0]                  block_number,

  // status
  input  logic [15:0]                  input_drops,
  input  logic [15:0]                  output_drops,
  input  logic                         bist_hold
);

  // ----------------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------------

  localparam logic [7:0]  ADDRESS_ID          = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL     = 8'h01;
  localparam logic [7:0]  ADDRESS_STATUS      = 8'h02;
  localparam logic [7:0]  ADDRESS_CTLE_COEF   = 8'h03;
  localparam logic [7:0]  ADDRESS_CTLE_ACTIVE = 8'h04;
  localparam logic [7:0]  ADDRESS_DATA_LEVEL  = 8'h05;
  localparam logic [7:0]  ADDRESS_DROPS       = 8'h06;
  localparam logic [7:0]  ADDRESS_BLOCKS      = 8'h07;
  localparam logic [7:0]  ADDRESS_TAP         = 8'h08;

  localparam logic [23:0] ID_FIXED            = 24'hDFE000 | 24'(SPECULATED_TAPS);
  localparam logic [7:0]  ID_REVISION         = 8'h04;
  localparam logic [9:0]  CONTROL_RESET       = 10'b0001_0001_11;
  localparam logic [23:0] COEF_RESET          = 24'h00_40_00;

  logic        access_start;
  logic [9:0]  control_bits;
  logic [23:0] coef;
  logic [9:0]  value_staged;
  logic [31:0] read_value;
  logic [7:0]  id_revision;

  assign access_start = access_request && !access_done;

  // ----------------------------------------------------------------------------
  // Writes
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      control_bits <= CONTROL_RESET;
      coef         <= COEF_RESET;
      value_staged <= '0;
      coef_write   <= 1'b0;
      tap_write    <= '0;
      level_write  <= 1'b0;
    end else begin
      coef_write  <= 1'b0;
      tap_write   <= '0;
      level_write <= 1'b0;
      if (access_start && access_write) begin
        if (access_address == ADDRESS_CONTROL) begin
          control_bits <= {access_data[11:4], access_data[1:0]};
        end
        if (access_address == ADDRESS_CTLE_COEF) begin
          coef       <= access_data[23:0];
          coef_write <= 1'b1;
        end
        if (access_address == ADDRESS_DATA_LEVEL) begin
          value_staged <= access_data[9:0];
          level_write  <= 1'b1;
        end
        for (int k = 0; k < SPECULATED_TAPS; k++) begin
          if (access_address == ADDRESS_TAP + 8'(k)) begin
            value_staged <= access_data[9:0];
            tap_write[k] <= 1'b1;
          end
        end
      end
    end
  end

  assign control     = {control_bits[9:2], 2'b00, control_bits[1:0]};
  assign coef_value  = coef;
  assign tap_value   = value_staged[8:0];
  assign level_value = value_staged;

  // ----------------------------------------------------------------------------
  // Reads and handshake
  // ----------------------------------------------------------------------------

  revision_field #(
    .WIDTH (8),
    .VALUE (ID_REVISION)
  ) u_revision_id (
    .value (id_revision)
  );

  always_comb begin
    read_value = '0;
    case (access_address)
      ADDRESS_ID          : read_value = {ID_FIXED, id_revision};
      ADDRESS_CONTROL     : read_value = {20'd0, control};
      ADDRESS_STATUS      : read_value = {30'd0, bist_hold, ctle_pending};
      ADDRESS_CTLE_COEF   : read_value = {8'd0, coef};
      ADDRESS_CTLE_ACTIVE : read_value = {8'd0, ctle_active};
      ADDRESS_DATA_LEVEL  : read_value = {22'd0, level_newest};
      ADDRESS_DROPS       : read_value = {output_drops, input_drops};
      ADDRESS_BLOCKS      : read_value = {16'd0, block_number};
      default             : read_value = '0;
    endcase
    for (int k = 0; k < SPECULATED_TAPS; k++) begin
      if (access_address == ADDRESS_TAP + 8'(k)) begin
        read_value = {23'd0, taps_newest[9*k +: 9]};
      end
    end
  end

  // The core reset sets the completion, so that a request still up from
  // before the reset is not carried out until it has been seen low.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      access_done <= 1'b1;
    end else if (access_start) begin
      access_done <= 1'b1;
    end else if (!access_request) begin
      access_done <= 1'b0;
    end
  end

  // The read data take no reset, because the register port may still be
  // taking them when a core reset comes. They change only at the next access.
  always_ff @(posedge clk) begin
    if (access_start) begin
      access_rdata <= access_write ? 32'd0 : read_value;
    end
  end

endmodule
