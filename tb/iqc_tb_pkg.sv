// Reference arithmetic of the channel, the NCO, the correlator and the LMS for the testbench
`timescale 1ns / 1ps
package iqc_tb_pkg;

  localparam int MAX_TAPS = 6;
  localparam int MAX_CAPTURE = 512;

  typedef struct {
    int ar;
    int ai;
    int mu;
    int mu6;
    int br [MAX_TAPS];
    int bi [MAX_TAPS];
  } coef_set_t;

  // One hypothesis of a channel's state just before sample m
  typedef struct {
    longint acc_i;
    longint acc_q;
    int     uq [3];
    int     ui [2];
    int     zr [MAX_TAPS];
    int     zi [MAX_TAPS];
    int     cur;
    bit     en;
    int     en_at;
    bit     armed;
    int     cnt;
    bit     dc_en;
    int     dc_k;
    longint round_i;
    longint round_q;
  } chan_state_t;

  function automatic longint rnd(longint x, int k);
    if (k <= 0) begin
      return x;
    end
    return (x + (64'sd1 <<< (k - 1))) >>> k;
  endfunction

  function automatic longint sat(longint x, int width);
    longint top;
    longint bottom;
    top = (64'sd1 <<< (width - 1)) - 1;
    bottom = -(64'sd1 <<< (width - 1));
    if (x > top) begin
      return top;
    end
    if (x < bottom) begin
      return bottom;
    end
    return x;
  endfunction

  // satW with a symmetric range (sat14s at 14 bits): the most negative code leaves as the one above it
  function automatic longint sat_symmetric(longint x, int width);
    longint top;
    top = (64'sd1 <<< (width - 1)) - 1;
    if (x > top) begin
      return top;
    end
    if (x < -top) begin
      return -top;
    end
    return x;
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int signed12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int signed14(logic [13:0] value);
    return int'($signed(value));
  endfunction

  function automatic coef_set_t decode_set(logic [63:0] w0, logic [63:0] w1, logic [63:0] w2, logic [63:0] w3);
    coef_set_t s;
    logic [63:0] words [4];
    words[0] = w0;
    words[1] = w1;
    words[2] = w2;
    words[3] = w3;
    s.ar = signed16(w0[15:0]);
    s.ai = signed16(w0[31:16]);
    s.mu = signed16(w0[47:32]);
    s.mu6 = int'(rnd(longint'(s.mu) * 43691, 16));
    for (int k = 0; k < MAX_TAPS; k++) begin
      logic [31:0] half;
      half = (k % 2 == 0) ? words[1 + k / 2][31:0] : words[1 + k / 2][63:32];
      s.br[k] = signed16(half[15:0]);
      s.bi[k] = signed16(half[31:16]);
    end
    return s;
  endfunction

  function automatic bit same_set(coef_set_t a, coef_set_t b, int taps);
    if (a.ar != b.ar || a.ai != b.ai || a.mu != b.mu) begin
      return 0;
    end
    for (int k = 0; k < taps; k++) begin
      if (a.br[k] != b.br[k] || a.bi[k] != b.bi[k]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic chan_state_t reset_state();
    chan_state_t st;
    st.acc_i = 0;
    st.acc_q = 0;
    for (int k = 0; k < 3; k++) begin
      st.uq[k] = 0;
    end
    for (int k = 0; k < 2; k++) begin
      st.ui[k] = 0;
    end
    for (int k = 0; k < MAX_TAPS; k++) begin
      st.zr[k] = 0;
      st.zi[k] = 0;
    end
    st.cur = -1;
    st.en = 0;
    st.en_at = 0;
    st.armed = 0;
    st.cnt = 0;
    st.dc_en = 0;
    st.dc_k = 0;
    st.round_i = 0;
    st.round_q = 0;
    return st;
  endfunction

  function automatic bit same_state(chan_state_t a, chan_state_t b);
    if (a.acc_i != b.acc_i || a.acc_q != b.acc_q || a.cur != b.cur) begin
      return 0;
    end
    if (a.en != b.en || a.armed != b.armed || a.cnt != b.cnt) begin
      return 0;
    end
    if (a.dc_en != b.dc_en || a.dc_k != b.dc_k || a.en_at != b.en_at) begin
      return 0;
    end
    for (int k = 0; k < 3; k++) begin
      if (a.uq[k] != b.uq[k]) begin
        return 0;
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (a.ui[k] != b.ui[k]) begin
        return 0;
      end
    end
    for (int k = 0; k < MAX_TAPS; k++) begin
      if (a.zr[k] != b.zr[k] || a.zi[k] != b.zi[k]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Farrow interpolation of Q at the set's mu, from q(m-3) .. q(m)
  function automatic int farrow(int p_m, int p_0, int p_1, int p_2, int mu, int mu6);
    longint f0;
    longint f1;
    longint f2;
    longint f3;
    longint h3;
    longint h2;
    longint h1;
    f0 = p_0;
    f1 = -2 * longint'(p_m) - 3 * longint'(p_0) + 6 * longint'(p_1) - longint'(p_2);
    f2 = 3 * longint'(p_m) - 6 * longint'(p_0) + 3 * longint'(p_1);
    f3 = -longint'(p_m) + 3 * longint'(p_0) - 3 * longint'(p_1) + longint'(p_2);
    h3 = rnd(f3, 5);
    h2 = sat(rnd(f2, 5) + rnd(longint'(mu) * h3, 15), 16);
    h1 = sat(rnd(f1, 5) + rnd(longint'(mu) * h2, 15), 16);
    return int'(sat(f0 + rnd(longint'(mu6) * h1, 12), 16));
  endfunction

  // One sample through DC removal, Farrow and FIR. The caller applies any swap
  // or valid change of this sample to the state first. The rounded sums before
  // the output clamp stay in round_i and round_q.
  function automatic void step(inout chan_state_t st, input coef_set_t cs, input int taps,
                               input int adc_i, input int adc_q,
                               output bit valid, output int out_i, output int out_q);
    longint x_i;
    longint x_q;
    longint u_i;
    longint u_q;
    int     y;
    int     z_r [MAX_TAPS];
    int     z_i [MAX_TAPS];
    longint w_r;
    longint w_i;
    int     centre;

    // DC removal
    x_i = longint'(adc_i) * 16;
    x_q = longint'(adc_q) * 16;
    if (st.dc_en) begin
      longint d_i;
      longint d_q;
      d_i = x_i - sat(st.acc_i >>> st.dc_k, 17);
      d_q = x_q - sat(st.acc_q >>> st.dc_k, 17);
      u_i = sat(d_i, 16);
      u_q = sat(d_q, 16);
      if (st.en) begin
        st.acc_i = st.acc_i + d_i;
        st.acc_q = st.acc_q + d_q;
      end
    end else begin
      u_i = x_i;
      u_q = x_q;
      if (st.en) begin
        st.acc_i = 0;
        st.acc_q = 0;
      end
    end

    // Farrow on Q, I delayed by two
    y = farrow(st.uq[2], st.uq[1], st.uq[0], int'(u_q), cs.mu, cs.mu6);
    z_r[0] = st.ui[1];
    z_i[0] = y;
    for (int k = 1; k < MAX_TAPS; k++) begin
      z_r[k] = st.zr[k - 1];
      z_i[k] = st.zi[k - 1];
    end

    // widely-linear FIR
    centre = (taps - 1) / 2;
    w_r = longint'(cs.ar) * z_r[centre] - longint'(cs.ai) * z_i[centre];
    w_i = longint'(cs.ar) * z_i[centre] + longint'(cs.ai) * z_r[centre];
    for (int k = 0; k < taps; k++) begin
      w_r = w_r + longint'(cs.br[k]) * z_r[k] + longint'(cs.bi[k]) * z_i[k];
      w_i = w_i + longint'(cs.bi[k]) * z_r[k] - longint'(cs.br[k]) * z_i[k];
    end

    // output valid
    if (st.en && st.armed) begin
      if (st.cnt < 1000000) begin
        st.cnt = st.cnt + 1;
      end
    end else begin
      st.cnt = 0;
    end
    valid = (st.cnt >= taps + 3);
    st.round_i = rnd(w_r, 16);
    st.round_q = rnd(w_i, 16);
    out_i = valid ? int'(sat_symmetric(st.round_i, 14)) : 0;
    out_q = valid ? int'(sat_symmetric(st.round_q, 14)) : 0;

    // history
    st.uq[2] = st.uq[1];
    st.uq[1] = st.uq[0];
    st.uq[0] = int'(u_q);
    st.ui[1] = st.ui[0];
    st.ui[0] = int'(u_i);
    for (int k = 0; k < MAX_TAPS; k++) begin
      st.zr[k] = z_r[k];
      st.zi[k] = z_i[k];
    end
  endfunction

  // NCO quarter-wave table and lookup
  function automatic int nco_quarter(int i);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * real'(i) / 256.0;
    return int'(2047.0 * $sin(angle));
  endfunction

  function automatic int nco_sin(int k);
    int i;
    i = k % 64;
    case (k / 64)
      0: return nco_quarter(i);
      1: return nco_quarter(64 - i);
      2: return -nco_quarter(i);
      default: return -nco_quarter(64 - i);
    endcase
  endfunction

  function automatic int nco_cos(int k);
    return nco_sin((k + 64) % 256);
  endfunction

  // Correlation of the first length corrected words against the tone, results as
  // {D real, D imaginary, I real, I imaginary}. Each sum is divided by length * 2**10, so both
  // capture depths give results on one scale.
  function automatic void correlate(input int y_r [MAX_CAPTURE], input int y_i [MAX_CAPTURE], input int length,
                                    input int tone_inc, output int result [4]);
    longint d_r;
    longint d_i;
    longint i_r;
    longint i_i;
    int     shift;
    d_r = 0;
    d_i = 0;
    i_r = 0;
    i_i = 0;
    for (int n = 0; n < length; n++) begin
      int k;
      longint c;
      longint s;
      k = ((n * tone_inc) % 65536) / 256;
      c = nco_cos(k);
      s = nco_sin(k);
      d_r = d_r + y_r[n] * c + y_i[n] * s;
      d_i = d_i + y_i[n] * c - y_r[n] * s;
      i_r = i_r + y_r[n] * c - y_i[n] * s;
      i_i = i_i + y_i[n] * c + y_r[n] * s;
    end
    shift = 10 + $clog2(length);
    result[0] = int'(sat(rnd(d_r, shift), 16));
    result[1] = int'(sat(rnd(d_i, shift), 16));
    result[2] = int'(sat(rnd(i_r, shift), 16));
    result[3] = int'(sat(rnd(i_i, shift), 16));
  endfunction

  // LMS step on the centre image tap of word 1 + centre / 2
  function automatic logic [63:0] lms_word(logic [63:0] word, int centre, int corr [4], int shift);
    logic [63:0] updated;
    logic [31:0] half;
    longint g_r;
    longint g_i;
    int b_r;
    int b_i;
    updated = word;
    half = (centre % 2 == 0) ? word[31:0] : word[63:32];
    g_r = longint'(corr[2]) * corr[0] - longint'(corr[3]) * corr[1];
    g_i = longint'(corr[2]) * corr[1] + longint'(corr[3]) * corr[0];
    b_r = int'(sat(longint'(signed16(half[15:0])) - rnd(g_r, shift), 16));
    b_i = int'(sat(longint'(signed16(half[31:16])) - rnd(g_i, shift), 16));
    half = {b_i[15:0], b_r[15:0]};
    if (centre % 2 == 0) begin
      updated[31:0] = half;
    end else begin
      updated[63:32] = half;
    end
    return updated;
  endfunction

endpackage
