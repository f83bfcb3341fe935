# ----------------------------------------------------------------------------
# metal_patch.tcl
# Release 1.2.1 on release 1.2's final layout
# ----------------------------------------------------------------------------

# In release 1.2's netlist each drop count's increment condition reaches the
# count's own logic at one cell. The input count keeps its value where the
# AND3 u_input_buffer/_1416_ is high (no capture loss, no blocked word, out
# of reset), and the output count where u_output_buffer/_04646_ is high (no
# data word lost, out of reset). The fix forces the hold terms at 0xFFFF: the
# scan flops give QN, so an OR4 on each nibble is high while some bit is 0,
# and a NAND2 of the inverted hold term with their OR4 is the hold term or
# the full count. Reset keeps its own input of each cell, so it still
# clears a full count.

# Gate name, spare kind, inputs and their sources, loads moved onto it
set metal_gates {
  input_count_open_0     or4    {A u_input_buffer/_0033_  B u_input_buffer/_0034_  C u_input_buffer/_0035_  D u_input_buffer/_0036_}
                                {}
  input_count_open_1     or4    {A u_input_buffer/_0037_  B u_input_buffer/_0038_  C u_input_buffer/_0039_  D u_input_buffer/_0040_}
                                {}
  input_count_open_2     or4    {A u_input_buffer/_0041_  B u_input_buffer/_0042_  C u_input_buffer/_0043_  D u_input_buffer/_0044_}
                                {}
  input_count_open_3     or4    {A u_input_buffer/_0045_  B u_input_buffer/_0046_  C u_input_buffer/_0047_  D u_input_buffer/_0048_}
                                {}
  input_count_open       or4    {A input_count_open_0  B input_count_open_1  C input_count_open_2  D input_count_open_3}
                                {}
  input_capture_loss     inv    {A u_input_buffer/_0682_}
                                {}
  input_capture_hold     nand2  {A input_capture_loss  B input_count_open}
                                {u_input_buffer/_1416_/A}
  input_blocked_loss     inv    {A u_input_buffer/_0297_}
                                {}
  input_blocked_hold     nand2  {A input_blocked_loss  B input_count_open}
                                {u_input_buffer/_1416_/B}

  output_count_open_0    or4    {A _0108_  B _0109_  C _0110_  D _0111_}
                                {}
  output_count_open_1    or4    {A _0112_  B _0113_  C _0114_  D _0115_}
                                {}
  output_count_open_2    or4    {A _0116_  B _0117_  C _0118_  D _0119_}
                                {}
  output_count_open_3    or4    {A _0120_  B _0121_  C _0122_  D _0123_}
                                {}
  output_count_open      or4    {A output_count_open_0  B output_count_open_1  C output_count_open_2  D output_count_open_3}
                                {}
  output_data_loss       inv    {A u_output_buffer/_01870_}
                                {}
  output_data_hold       nand2  {A output_data_loss  B output_count_open}
                                {u_output_buffer/_04646_/A}
}

# ID bits 7:0 from 0x01 to 0x02, and the IDCODE version from 1 to 2: the
# tie cell that leaves each bit's net, and the one that takes it
set metal_ties {
  {u_register_file/u_revision_id.g_bit\[0\].u_high}          {u_register_file/u_revision_id.g_bit\[0\].u_low}
  {u_register_file/u_revision_id.g_bit\[1\].u_low}           {u_register_file/u_revision_id.g_bit\[1\].u_high}
  {u_test_access_port/u_revision_version.g_bit\[0\].u_high}  {u_test_access_port/u_revision_version.g_bit\[0\].u_low}
  {u_test_access_port/u_revision_version.g_bit\[1\].u_low}   {u_test_access_port/u_revision_version.g_bit\[1\].u_high}
}
