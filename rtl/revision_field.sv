// ----------------------------------------------------------------------------
// revision_field.sv
// Revision bits from tie cells, set by metal
// ----------------------------------------------------------------------------

module revision_field #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  // Every bit has a high and a low tie cell, and only the one that gives
  // VALUE drives the bit. A metal change steps the bit by moving its net to
  // the other cell, whose output is left open.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    assign value[i] = VALUE[i] ? high : low;
  end

endmodule
