// ----------------------------------------------------------------------------
// dfe_model_pkg.sv
// Bit-exact reference model of the equalizer datapath
// ----------------------------------------------------------------------------

package dfe_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAPS        = 3;
  localparam int LANES       = 16;
  localparam int BLOCK_WORDS = 128;
  localparam int LATENCY     = 17;

  // Coefficients in force for one block
  typedef struct {
    int a;
    int b0;
    int b1;
    int tap [TAPS];
    int level;
  } coef_t;

  // Datapath state carried across words
  typedef struct {
    int x_last;
    int y_last;
    int history;
  } state_t;

  // Block correlations
  typedef struct {
    int tap [TAPS];
    int level;
  } corr_t;

  typedef struct {
    int power [17];
    int threshold [1 << TAPS];
  } tables_t;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic int sat(int value, int width);
    int high;
    int low;
    high = (1 << (width - 1)) - 1;
    low  = -(1 << (width - 1));
    if (value > high) return high;
    if (value < low)  return low;
    return value;
  endfunction

  function automatic int sign_of(int value);
    if (value > 0) return 1;
    if (value < 0) return -1;
    return 0;
  endfunction

  function automatic int signed_field(logic [31:0] bits, int width);
    int value;
    value = int'(bits & ((32'd1 << width) - 1));
    if (value >= (1 << (width - 1))) value -= (1 << width);
    return value;
  endfunction

  // ==========================================================================
  // Coefficient sets
  // ==========================================================================

  function automatic coef_t reset_coef();
    coef_t c;
    c.a  = 0;
    c.b0 = 64;
    c.b1 = 0;
    foreach (c.tap[k]) c.tap[k] = 0;
    c.level = 128;
    return c;
  endfunction

  // CTLE_COEF layout: 7:0 a, 15:8 b0, 23:16 b1
  function automatic void unpack_ctle(logic [31:0] value, inout coef_t c);
    c.a  = int'(value[7:0]);
    c.b0 = signed_field({24'd0, value[15:8]}, 8);
    c.b1 = signed_field({24'd0, value[23:16]}, 8);
  endfunction

  function automatic logic [31:0] pack_ctle(coef_t c);
    logic [31:0] value;
    value = 32'd0;
    value[7:0]   = c.a[7:0];
    value[15:8]  = c.b0[7:0];
    value[23:16] = c.b1[7:0];
    return value;
  endfunction

  function automatic bit same_ctle(coef_t x, coef_t y);
    return x.a == y.a && x.b0 == y.b0 && x.b1 == y.b1;
  endfunction

  function automatic tables_t make_tables(coef_t c);
    tables_t t;
    t.power[0] = 1024;
    t.power[1] = 4 * c.a;
    for (int d = 2; d <= 16; d++)
      t.power[d] = (t.power[d-1] * t.power[1] + 512) >> 10;
    for (int h = 0; h < (1 << TAPS); h++) begin
      t.threshold[h] = 0;
      for (int k = 1; k <= TAPS; k++)
        t.threshold[h] += (((h >> (k - 1)) & 1) != 0) ? c.tap[k-1] : -c.tap[k-1];
    end
    return t;
  endfunction

  // Sign-sign LMS step from the correlations of the block two back
  function automatic coef_t adapt(coef_t next, corr_t cr, int tap_step, int level_step);
    coef_t r;
    int level;
    r = next;
    for (int k = 0; k < TAPS; k++)
      r.tap[k] = sat(next.tap[k] + tap_step * sign_of(cr.tap[k]), 9);
    level = next.level + level_step * sign_of(cr.level);
    if (level < 0)    level = 0;
    if (level > 1023) level = 1023;
    r.level = level;
    return r;
  endfunction

  function automatic corr_t zero_corr();
    corr_t cr;
    foreach (cr.tap[k]) cr.tap[k] = 0;
    cr.level = 0;
    return cr;
  endfunction

  // ==========================================================================
  // One digitizer word through CTLE, DFE and LMS
  // ==========================================================================

  // history8 keeps eight decisions, of which the datapath uses the low TAPS
  function automatic logic [319:0] run_word(coef_t c, tables_t t, logic [191:0] word,
                                            inout state_t st, inout corr_t cr,
                                            inout int history8);
    logic [319:0] out;
    int x [LANES];
    int v [LANES];
    int w [LANES];
    int y [LANES];
    int previous;
    int half;
    int group;
    int p;
    int z;
    int threshold;
    int decision;
    int symbol;
    int equalized;
    int error;
    int g;

    out = '0;
    for (int i = 0; i < LANES; i++)
      x[i] = signed_field({22'd0, word[10*i +: 10]}, 10);

    // FIR zero
    for (int i = 0; i < LANES; i++) begin
      previous = (i == 0) ? st.x_last : x[i-1];
      v[i] = (c.b0 * x[i] + c.b1 * previous) >>> 4;
    end

    // Pole prefix
    for (int level = 0; level < 4; level++) begin
      w = v;
      half  = 1 << level;
      group = 2 * half;
      for (int base = 0; base < LANES; base += group) begin
        p = base + half - 1;
        for (int i = p + 1; i < base + group; i++)
          w[i] = sat(v[i] + ((t.power[i-p] * v[p]) >>> 10), 16);
      end
      v = w;
    end

    // State loop
    for (int i = 0; i < LANES; i++)
      y[i] = sat(v[i] + ((t.power[i+1] * st.y_last) >>> 10), 16);
    st.y_last = y[LANES-1];
    st.x_last = x[LANES-1];

    // Slicer, equalizer and error
    for (int i = 0; i < LANES; i++) begin
      out[9*i +: 9] = 9'(sat((y[i] + 4) >>> 3, 9));
      z = sat((y[i] + 2) >>> 2, 11);
      threshold = t.threshold[st.history];
      decision  = (z >= threshold) ? 1 : 0;
      symbol    = 2 * decision - 1;
      equalized = z - threshold;
      out[144 + 8*i +: 8] = 8'(sat((equalized + 2) >>> 2, 8));
      out[272 + i] = decision[0];

      error = equalized - symbol * c.level;
      g = (error >= 0) ? 1 : -1;
      for (int k = 1; k <= TAPS; k++)
        cr.tap[k-1] += g * ((((st.history >> (k - 1)) & 1) != 0) ? 1 : -1);
      cr.level += g * symbol;

      st.history = ((st.history << 1) | decision) & ((1 << TAPS) - 1);
      history8   = ((history8 << 1) | decision) & 8'hff;
    end
    out[319:288] = word[191:160];
    return out;
  endfunction

endpackage
