// Self-checking top-level testbench of mwanza_iqc and mwanza_iqc_deep
`timescale 1ns / 1ps
module mwanza_iqc_tb;

  import iqc_tb_pkg::*;

  // capture words per channel and kind
`ifdef MWANZA_IQC_DEEP
  localparam int CAPTURE_DEPTH = 512;
`else
  localparam int CAPTURE_DEPTH = 256;
`endif

  localparam int NCH = 4;
  localparam int MAXH = 160;
  localparam int MAXB = 1400;
  localparam int MAXEV = 6;
  localparam int MAXID = 16384;
  localparam int MAXSETS = 2048;
  localparam int INF = 32'h3fff_ffff;
  localparam int OBS = 131072;

  // event kinds of the channel model
  localparam int EV_RELOAD = 0;
  localparam int EV_ENABLE = 1;
  localparam int EV_VALID_ON = 2;
  localparam int EV_VALID_OFF = 3;

  // ring codes
  localparam int RD = 1;
  localparam int WR = 2;
  localparam int OK = 8;
  localparam int NOT_READY = 9;
  localparam int BUSY = 10;
  localparam int ERROR = 11;

  // register map
  localparam int A_ID = 'h0000;
  localparam int A_TAPS = 'h0001;
  localparam int A_COEF_DATA = 'h0080;
  localparam int A_COEF_ADDR = 'h0088;
  localparam int A_COEF_CMD = 'h0089;
  localparam int A_CAL_CTRL = 'h00A0;
  localparam int A_CAL_STATUS = 'h00A1;
  localparam int A_TONE_INC = 'h00A2;
  localparam int A_LMS_SHIFT = 'h00A4;
  localparam int A_CORR = 'h00C0;
  localparam int A_CAP_ADDR = 'h00E0;
  localparam int A_CAP_SEL = 'h00E1;
  localparam int A_CAP_ADDR_HI = 'h00E2;
  localparam int A_CAP_DATA = 'h00E4;

  function automatic int a_ctrl(int c);
    return 'h10 + 'h10 * c;
  endfunction

  function automatic int a_band(int c);
    return 'h11 + 'h10 * c;
  endfunction

  function automatic int a_status(int c);
    return 'h12 + 'h10 * c;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks, resets and the design

  logic clk_dsp = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_dsp_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  logic [11:0] adc_i [NCH];
  logic [11:0] adc_q [NCH];
  wire  [13:0] bf_i [NCH];
  wire  [13:0] bf_q [NCH];
  wire         bf_valid [NCH];

  logic tone_ack = 1'b0;
  logic tone_sync = 1'b0;
  wire  tone_req;

  logic [7:0] ring_in = 8'h00;
  logic       ring_in_valid = 1'b0;
  wire  [7:0] ring_out;
  wire        ring_out_valid;

  initial begin
    for (int c = 0; c < NCH; c++) begin
      adc_i[c] = '0;
      adc_q[c] = '0;
    end
  end

`ifdef MWANZA_IQC_DEEP
  mwanza_iqc_deep dut (
`else
  mwanza_iqc dut (
`endif
    .clk_dsp        (clk_dsp),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .rst_dsp_n      (rst_dsp_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .adc0_i         (adc_i[0]),
    .adc0_q         (adc_q[0]),
    .adc1_i         (adc_i[1]),
    .adc1_q         (adc_q[1]),
    .adc2_i         (adc_i[2]),
    .adc2_q         (adc_q[2]),
    .adc3_i         (adc_i[3]),
    .adc3_q         (adc_q[3]),
    .bf0_i          (bf_i[0]),
    .bf0_q          (bf_q[0]),
    .bf0_valid      (bf_valid[0]),
    .bf1_i          (bf_i[1]),
    .bf1_q          (bf_q[1]),
    .bf1_valid      (bf_valid[1]),
    .bf2_i          (bf_i[2]),
    .bf2_q          (bf_q[2]),
    .bf2_valid      (bf_valid[2]),
    .bf3_i          (bf_i[3]),
    .bf3_q          (bf_q[3]),
    .bf3_valid      (bf_valid[3]),
    .tone_req       (tone_req),
    .tone_ack       (tone_ack),
    .tone_sync      (tone_sync),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid)
  );

  localparam int DSP_FIRST_PS = 1000;
  localparam int RING_FIRST_PS = 3217;
  localparam int RING_PERIOD_PS = 40000;

  int  dsp_period_ps = 6667;
  int  cyc = 0;
  int  rcyc = 0;
  int  ring_edge_dc = 0;
  real dsp_edge_time = 0.0;

  // The divider may lengthen clk_dsp or hold it low between cycles. Each half takes the period
  // as it stands when the half begins, so both halves of a cycle are at least half the shorter
  // period. dsp_period_ps stays the nominal period, from which ring edges are mapped to cycles.
  int  dsp_running_ps = 6667;
  bit  dsp_hold = 0;
  bit  dsp_held = 0;

  // clk_dsp from +period_ns; clk_ring at 40 ns with its own phase
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      dsp_period_ps = int'(period_ns * 1000.0);
    end
    dsp_running_ps = dsp_period_ps;
    #(DSP_FIRST_PS * 1ps);
    forever begin
      clk_dsp = 1'b1;
      #((dsp_running_ps / 2) * 1ps);
      clk_dsp = 1'b0;
      #((dsp_running_ps - dsp_running_ps / 2) * 1ps);
      if (dsp_hold) begin
        dsp_held = 1;
        wait (!dsp_hold);
        dsp_held = 0;
      end
    end
  end

  initial begin
    #(RING_FIRST_PS * 1ps);
    forever begin
      clk_ring = 1'b1;
      #((RING_PERIOD_PS / 2) * 1ps);
      clk_ring = 1'b0;
      #((RING_PERIOD_PS / 2) * 1ps);
    end
  end

  function automatic longint ring_edge_ps(int rc);
    return RING_FIRST_PS + RING_PERIOD_PS * longint'(rc - 1);
  endfunction

  // clk_dsp edges up to and including ring edge rc, which is cyc as that ring edge sees it
  function automatic int ring_edge_cycle(int rc);
    return int'((ring_edge_ps(rc) - DSP_FIRST_PS) / dsp_period_ps) + 1;
  endfunction

  always @(posedge clk_dsp) begin
    cyc = cyc + 1;
    dsp_edge_time = $realtime;
  end

  always @(posedge clk_ring) begin
    rcyc = rcyc + 1;
    ring_edge_dc = cyc;
  end

  // ---------------------------------------------------------------------------
  // Run control

  string test_name = "";
  bit    debug = 0;
  int    seed = 1;
  int    errors = 0;
  int    shown = 0;
  int    taps = 5;
  int    centre = 2;

  function automatic void fail(string text);
    errors = errors + 1;
    if (shown < 60) begin
      $display("ERROR %0.1f ns [%s] %s", $realtime / 1ns, test_name, text);
      shown = shown + 1;
    end else if (shown == 60) begin
      $display("ERROR further errors not shown");
      shown = shown + 1;
    end
  endfunction

  task automatic finish_run();
    repeat (4) @(negedge clk_dsp);
    band_change_report();
    if (errors == 0) begin
      $display("[%s] %0d cycles of clk_dsp, no errors", test_name, cyc);
      $display("BENCH PASS");
    end else begin
      $display("[%s] %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // ---------------------------------------------------------------------------
  // Pseudo-random numbers, the same in every simulator

  int unsigned rng [NCH + 2];

  function automatic int unsigned next_random(int stream);
    int unsigned x;
    x = rng[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng[stream] = x;
    return x;
  endfunction

  // a value in [low, high]
  function automatic int pick(int low, int high);
    return low + int'(next_random(NCH) % (high - low + 1));
  endfunction

  function automatic int pick_stream(int stream, int low, int high);
    return low + int'(next_random(stream) % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // ADC sources

  localparam int SRC_ZERO = 0;
  localparam int SRC_RANDOM = 1;
  localparam int SRC_TONE = 2;
  localparam int SRC_MIX = 3;
  localparam int SRC_FULL = 4;
  localparam int SRC_FILE = 5;
  localparam int SRC_IMPULSE = 6;
  localparam int SRC_CONST = 7;
  localparam int SRC_TABLE = 8;

  int  src_mode [NCH];
  int  src_amp [NCH];
  int  src_inc [NCH];
  int  src_ref [NCH];
  real src_image_r [NCH];
  real src_image_i [NCH];
  int  src_dc_i [NCH];
  int  src_dc_q [NCH];
  int  src_noise [NCH];
  int  src_start [NCH];
  int  src_value_i [NCH];
  int  src_value_q [NCH];
  bit  src_armed [NCH];
  int  src_armed_mode [NCH];

  // vector samples played by SRC_FILE
  int  vec_len = 0;
  int  vec_in_i [4096];
  int  vec_in_q [4096];

  // samples played by SRC_TABLE, one table per channel
  int  tab_len = 0;
  int  tab_i [NCH][64];
  int  tab_q [NCH][64];

  initial begin
    for (int c = 0; c < NCH; c++) begin
      src_mode[c] = SRC_ZERO;
      src_amp[c] = 0;
      src_inc[c] = 0;
      src_ref[c] = 0;
      src_image_r[c] = 0.0;
      src_image_i[c] = 0.0;
      src_dc_i[c] = 0;
      src_dc_q[c] = 0;
      src_noise[c] = 0;
      src_start[c] = 0;
      src_value_i[c] = 0;
      src_value_q[c] = 0;
      src_armed[c] = 0;
      src_armed_mode[c] = SRC_ZERO;
    end
  end

  function automatic int clip12(int value);
    return int'(sat(value, 12));
  endfunction

  function automatic void tone_sample(int c, int m, output int x_i, output int x_q);
    real theta;
    real a;
    real c_t;
    real s_t;
    a = real'(src_amp[c]);
    theta = 2.0 * 3.14159265358979323846 * real'((longint'(m - src_ref[c]) * src_inc[c]) % 65536) / 65536.0;
    c_t = $cos(theta);
    s_t = $sin(theta);
    x_i = int'(a * c_t + src_image_r[c] * c_t + src_image_i[c] * s_t) + src_dc_i[c];
    x_q = int'(a * s_t + src_image_i[c] * c_t - src_image_r[c] * s_t) + src_dc_q[c];
    if (src_noise[c] > 0) begin
      x_i = x_i + pick_stream(c, -src_noise[c], src_noise[c]);
      x_q = x_q + pick_stream(c, -src_noise[c], src_noise[c]);
    end
    x_i = clip12(x_i);
    x_q = clip12(x_q);
  endfunction

  function automatic void full_sample(int c, int m, output int x_i, output int x_q);
    int phase;
    phase = (m / 37) % 6;
    case (phase)
      0: begin
        x_i = (next_random(c) & 1) ? 2047 : -2048;
        x_q = (next_random(c) & 1) ? 2047 : -2048;
      end
      1: begin
        x_i = (m % 2) ? 2047 : -2048;
        x_q = (m % 2) ? -2048 : 2047;
      end
      2: begin
        x_i = 2047;
        x_q = -2048;
      end
      3: begin
        x_i = -2048;
        x_q = 2047;
      end
      4: begin
        x_i = ((m / 3) % 2) ? 2047 : -2048;
        x_q = ((m / 2) % 2) ? 2047 : -2048;
      end
      default: begin
        x_i = pick_stream(c, -2048, 2047);
        x_q = pick_stream(c, -2048, 2047);
      end
    endcase
  endfunction

  function automatic void source_sample(int c, int m, output int x_i, output int x_q);
    x_i = 0;
    x_q = 0;
    case (src_mode[c])
      SRC_RANDOM: begin
        x_i = pick_stream(c, -src_amp[c], src_amp[c]);
        x_q = pick_stream(c, -src_amp[c], src_amp[c]);
      end
      SRC_TONE: begin
        tone_sample(c, m, x_i, x_q);
      end
      SRC_MIX: begin
        if (((m - src_start[c]) / 211) % 2 == 0) begin
          tone_sample(c, m, x_i, x_q);
        end else begin
          x_i = clip12(pick_stream(c, -src_amp[c], src_amp[c]) + src_dc_i[c]);
          x_q = clip12(pick_stream(c, -src_amp[c], src_amp[c]) + src_dc_q[c]);
        end
      end
      SRC_FULL: begin
        full_sample(c, m, x_i, x_q);
      end
      SRC_FILE: begin
        if (m >= src_start[c] && m - src_start[c] < vec_len) begin
          x_i = vec_in_i[m - src_start[c]];
          x_q = vec_in_q[m - src_start[c]];
        end
      end
      SRC_IMPULSE: begin
        if (m == src_start[c]) begin
          x_i = src_value_i[c];
          x_q = src_value_q[c];
        end
      end
      SRC_CONST: begin
        x_i = src_value_i[c];
        x_q = src_value_q[c];
      end
      SRC_TABLE: begin
        if (m >= src_start[c] && m - src_start[c] < tab_len) begin
          x_i = tab_i[c][m - src_start[c]];
          x_q = tab_q[c][m - src_start[c]];
        end
      end
      default: begin
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Coefficient sets known to the model

  coef_set_t set_table [MAXSETS];
  int        set_count = 0;

  function automatic int set_index(coef_set_t s);
    for (int k = 0; k < set_count; k++) begin
      if (same_set(set_table[k], s, MAX_TAPS)) begin
        return k;
      end
    end
    if (set_count == MAXSETS) begin
      fail("bench: set table full");
      return 0;
    end
    set_table[set_count] = s;
    set_count = set_count + 1;
    return set_count - 1;
  endfunction

  function automatic coef_set_t set_of(int index);
    coef_set_t s;
    if (index < 0) begin
      s = decode_set('0, '0, '0, '0);
      return s;
    end
    return set_table[index];
  endfunction

  // ---------------------------------------------------------------------------
  // Channel model: every hypothesis that the outputs so far allow

  chan_state_t hyp_st [NCH][MAXH];
  int          hyp_flo [NCH][MAXH][MAXEV];
  int          hyp_fhi [NCH][MAXH][MAXEV];
  int          hyp_n [NCH];

  chan_state_t br_st [MAXB];
  int          br_flo [MAXB][MAXEV];
  int          br_fhi [MAXB][MAXEV];
  int          br_swaps [MAXB];
  int          br_n = 0;

  bit    ev_used [NCH][MAXEV];
  int    ev_kind [NCH][MAXEV];
  int    ev_lo [NCH][MAXEV];
  int    ev_hi [NCH][MAXEV];
  bit    ev_mand [NCH][MAXEV];
  int    ev_cont [NCH][MAXEV][3];
  int    ev_ncont [NCH][MAXEV];
  int    ev_dc [NCH][MAXEV];
  int    ev_late [NCH][MAXEV];
  int    ev_gid [NCH][MAXEV];
  string ev_name [NCH][MAXEV];

  int    id_count = 0;
  int    id_chan [MAXID];
  int    id_slot [MAXID];
  bit    id_live [MAXID];
  bit    id_done [MAXID];
  int    id_lo [MAXID];
  int    id_hi [MAXID];
  bit    id_unfired [MAXID];
  bit    id_fired_all [MAXID];

  bit    model_on [NCH];
  int    model_m [NCH];
  int    mismatches [NCH];
  int    smp_i [NCH][64];
  int    smp_q [NCH][64];
  bit    obs_v [NCH][OBS];
  int    obs_i [NCH][OBS];
  int    obs_q [NCH][OBS];
  int    adc_hist_i [NCH][OBS];
  int    adc_hist_q [NCH][OBS];

  initial begin
    for (int c = 0; c < NCH; c++) begin
      hyp_n[c] = 0;
      model_on[c] = 0;
      model_m[c] = 0;
      mismatches[c] = 0;
      for (int s = 0; s < MAXEV; s++) begin
        ev_used[c][s] = 0;
        ev_gid[c][s] = -1;
      end
    end
  end

  function automatic void model_reset(int c, int m);
    for (int s = 0; s < MAXEV; s++) begin
      if (ev_used[c][s]) begin
        id_live[ev_gid[c][s]] = 0;
        id_done[ev_gid[c][s]] = 1;
        id_unfired[ev_gid[c][s]] = 1;
        id_lo[ev_gid[c][s]] = -1;
        id_hi[ev_gid[c][s]] = -1;
      end
      ev_used[c][s] = 0;
    end
    hyp_st[c][0] = reset_state();
    for (int s = 0; s < MAXEV; s++) begin
      hyp_flo[c][0][s] = -1;
      hyp_fhi[c][0][s] = -1;
    end
    hyp_n[c] = 1;
    model_on[c] = 1;
    model_m[c] = m;
  endfunction

  // Register an expected change of channel c, somewhere in samples lo .. hi
  function automatic int ev_add(int c, int kind, int lo, int hi, bit mandatory, int cont0, int cont1, int cont2,
                                int dc, string name);
    int slot;
    int id;
    slot = -1;
    for (int s = 0; s < MAXEV; s++) begin
      if (!ev_used[c][s] && slot < 0) begin
        slot = s;
      end
    end
    id = id_count;
    id_count = (id_count + 1) % MAXID;
    id_chan[id] = c;
    id_done[id] = 0;
    id_live[id] = 0;
    id_fired_all[id] = 0;
    id_unfired[id] = 0;
    id_lo[id] = -1;
    id_hi[id] = -1;
    if (slot < 0) begin
      fail($sformatf("bench: too many pending events on channel %0d", c));
      id_done[id] = 1;
      return id;
    end
    if (lo <= model_m[c]) begin
      lo = model_m[c] + 1;
    end
    ev_used[c][slot] = 1;
    ev_kind[c][slot] = kind;
    ev_lo[c][slot] = lo;
    ev_hi[c][slot] = hi;
    ev_mand[c][slot] = mandatory;
    ev_cont[c][slot][0] = cont0;
    ev_cont[c][slot][1] = cont1;
    ev_cont[c][slot][2] = cont2;
    ev_ncont[c][slot] = (cont2 >= 0) ? 3 : (cont1 >= 0) ? 2 : 1;
    ev_dc[c][slot] = dc;
    ev_late[c][slot] = 0;
    ev_gid[c][slot] = id;
    ev_name[c][slot] = name;
    id_slot[id] = slot;
    id_live[id] = 1;
    for (int h = 0; h < hyp_n[c]; h++) begin
      hyp_flo[c][h][slot] = -1;
      hyp_fhi[c][h][slot] = -1;
    end
    return id;
  endfunction

  function automatic void ev_set_hi(int id, int hi);
    if (id < 0 || !id_live[id]) begin
      return;
    end
    ev_hi[id_chan[id]][id_slot[id]] = hi;
  endfunction

  // An enable reload that a commit to the current band restarts swaps up to cycles after m + 8
  function automatic void ev_set_late(int id, int cycles);
    if (id < 0 || !id_live[id]) begin
      return;
    end
    ev_late[id_chan[id]][id_slot[id]] = cycles;
  endfunction

  function automatic void ev_set_optional(int id);
    if (id < 0 || !id_live[id]) begin
      return;
    end
    ev_mand[id_chan[id]][id_slot[id]] = 0;
  endfunction

  function automatic bit ev_resolved(int id);
    return id < 0 || id_done[id];
  endfunction

  // every surviving hypothesis has taken the event
  function automatic bit ev_taken(int id);
    int c;
    int s;
    if (id < 0) begin
      return 0;
    end
    if (id_done[id]) begin
      return !id_unfired[id];
    end
    c = id_chan[id];
    s = id_slot[id];
    for (int h = 0; h < hyp_n[c]; h++) begin
      if (hyp_flo[c][h][s] < 0) begin
        return 0;
      end
    end
    return hyp_n[c] > 0;
  endfunction

  function automatic void model_set_dc(int c, int dc);
    for (int h = 0; h < hyp_n[c]; h++) begin
      chan_state_t st;
      st = hyp_st[c][h];
      st.dc_en = dc[1];
      st.dc_k = (dc >> 4) & 15;
      hyp_st[c][h] = st;
    end
  endfunction

  // Struct members are changed on a local copy: array elements of a struct
  // written member by member were seen to keep their old value in Verilator.
  function automatic void apply_event(int b, int c, int s, int m, int choice);
    chan_state_t st;
    st = br_st[b];
    br_flo[b][s] = m;
    br_fhi[b][s] = m;
    case (ev_kind[c][s])
      EV_RELOAD: begin
        st.cur = ev_cont[c][s][choice];
        br_swaps[b] = br_swaps[b] + 1;
      end
      EV_ENABLE: begin
        st.cur = ev_cont[c][s][choice];
        st.en_at = -1;
        st.armed = 1;
        st.cnt = 0;
        br_swaps[b] = br_swaps[b] + 1;
      end
      EV_VALID_ON: begin
        st.en = 1;
        st.en_at = m;
        if (ev_dc[c][s] >= 0) begin
          st.dc_en = ev_dc[c][s][1];
          st.dc_k = (ev_dc[c][s] >> 4) & 15;
        end
      end
      default: begin
        st.en = 0;
        st.armed = 0;
        if (ev_dc[c][s] >= 0) begin
          st.dc_en = ev_dc[c][s][1];
          st.dc_k = (ev_dc[c][s] >> 4) & 15;
        end
      end
    endcase
    br_st[b] = st;
  endfunction

  function automatic bit eligible(int b, int c, int s, int m);
    if (br_flo[b][s] >= 0) begin
      return 0;
    end
    case (ev_kind[c][s])
      EV_ENABLE: return br_st[b].en && br_st[b].en_at >= 0 && m >= br_st[b].en_at + 8 &&
                        m <= br_st[b].en_at + 8 + ev_late[c][s];
      EV_VALID_ON: return !br_st[b].en;
      EV_VALID_OFF: return br_st[b].en;
      default: return 1;
    endcase
  endfunction

  function automatic void copy_branch(int to, int from);
    br_st[to] = br_st[from];
    for (int s = 0; s < MAXEV; s++) begin
      br_flo[to][s] = br_flo[from][s];
      br_fhi[to][s] = br_fhi[from][s];
    end
    br_swaps[to] = br_swaps[from];
  endfunction

  function automatic string pending_names(int c);
    string text;
    text = "";
    for (int s = 0; s < MAXEV; s++) begin
      if (ev_used[c][s]) begin
        text = {text, " ", ev_name[c][s]};
      end
    end
    return text;
  endfunction

  // Check output m of channel c against every hypothesis
  function automatic void model_step(int c, int m, int x_i, int x_q, bit seen_v, int seen_i, int seen_q);
    int  first;
    int  kept;
    bit  want_v;
    int  want_i;
    int  want_q;
    bit  ref_v;
    int  ref_i;
    int  ref_q;
    bit  ref_set;
    chan_state_t probe;

    br_n = 0;
    ref_set = 0;
    ref_v = 0;
    ref_i = 0;
    ref_q = 0;

    // branches: every hypothesis, with and without each event that may fire here
    for (int h = 0; h < hyp_n[c]; h++) begin
      first = br_n;
      br_st[br_n] = hyp_st[c][h];
      for (int s = 0; s < MAXEV; s++) begin
        br_flo[br_n][s] = hyp_flo[c][h][s];
        br_fhi[br_n][s] = hyp_fhi[c][h][s];
      end
      br_swaps[br_n] = 0;
      br_n = br_n + 1;
      for (int s = 0; s < MAXEV; s++) begin
        if (ev_used[c][s] && m >= ev_lo[c][s] && m <= ev_hi[c][s]) begin
          int last;
          last = br_n;
          for (int b = first; b < last; b++) begin
            if (eligible(b, c, s, m)) begin
              for (int k = 0; k < ev_ncont[c][s]; k++) begin
                if (br_n < MAXB) begin
                  copy_branch(br_n, b);
                  apply_event(br_n, c, s, m, k);
                  br_n = br_n + 1;
                end else begin
                  fail("bench: too many model branches");
                end
              end
            end
          end
        end
      end
    end

    // step each branch and keep those that match the port
    kept = 0;
    for (int b = 0; b < br_n; b++) begin
      bit dead;
      dead = (br_swaps[b] > 1);
      for (int s = 0; s < MAXEV; s++) begin
        if (ev_used[c][s] && ev_mand[c][s] && m >= ev_hi[c][s] && br_flo[b][s] < 0) begin
          dead = 1;
        end
      end
      if (!dead) begin
        chan_state_t st;
        st = br_st[b];
        step(st, set_of(st.cur), taps, x_i, x_q, want_v, want_i, want_q);
        br_st[b] = st;
        if (!ref_set) begin
          ref_set = 1;
          ref_v = want_v;
          ref_i = want_i;
          ref_q = want_q;
        end
        if (want_v == seen_v && want_i == seen_i && want_q == seen_q) begin
          bit merged;
          merged = 0;
          for (int h = 0; h < kept && !merged; h++) begin
            bit same;
            same = same_state(hyp_st[c][h], br_st[b]);
            for (int s = 0; s < MAXEV; s++) begin
              if (ev_used[c][s] && ((hyp_flo[c][h][s] < 0) != (br_flo[b][s] < 0))) begin
                same = 0;
              end
            end
            if (same) begin
              merged = 1;
              for (int s = 0; s < MAXEV; s++) begin
                if (br_flo[b][s] >= 0 && br_flo[b][s] < hyp_flo[c][h][s]) begin
                  hyp_flo[c][h][s] = br_flo[b][s];
                end
                if (br_fhi[b][s] > hyp_fhi[c][h][s]) begin
                  hyp_fhi[c][h][s] = br_fhi[b][s];
                end
              end
            end
          end
          if (!merged) begin
            if (kept < MAXH) begin
              hyp_st[c][kept] = br_st[b];
              for (int s = 0; s < MAXEV; s++) begin
                hyp_flo[c][kept][s] = br_flo[b][s];
                hyp_fhi[c][kept][s] = br_fhi[b][s];
              end
              kept = kept + 1;
            end else begin
              fail($sformatf("bench: more than %0d hypotheses on channel %0d", MAXH, c));
            end
          end
        end
      end
    end

    if (kept == 0) begin
      mismatches[c] = mismatches[c] + 1;
      if (mismatches[c] <= 6) begin
        fail($sformatf("ch%0d output %0d at bf%0d (cycle %0d): expected valid %0d i %0d q %0d, seen valid %0d i %0d q %0d (%0d hypotheses, pending:%s)",
                       c, m, c, m + 17, ref_v, ref_i, ref_q, seen_v, seen_i, seen_q, br_n, pending_names(c)));
      end
      // carry on from the first branch so that one fault is not reported for ever
      hyp_st[c][0] = br_st[0];
      for (int s = 0; s < MAXEV; s++) begin
        hyp_flo[c][0][s] = br_flo[0][s];
        hyp_fhi[c][0][s] = br_fhi[0][s];
      end
      kept = 1;
    end
    hyp_n[c] = kept;
    model_m[c] = m;

    // retire events whose window has closed
    for (int s = 0; s < MAXEV; s++) begin
      if (ev_used[c][s] && m >= ev_hi[c][s]) begin
        int id;
        int low;
        int high;
        bit unfired;
        id = ev_gid[c][s];
        low = INF;
        high = -1;
        unfired = 0;
        for (int h = 0; h < hyp_n[c]; h++) begin
          if (hyp_flo[c][h][s] < 0) begin
            unfired = 1;
          end else begin
            if (hyp_flo[c][h][s] < low) begin
              low = hyp_flo[c][h][s];
            end
            if (hyp_fhi[c][h][s] > high) begin
              high = hyp_fhi[c][h][s];
            end
          end
          hyp_flo[c][h][s] = -1;
          hyp_fhi[c][h][s] = -1;
        end
        id_lo[id] = (high < 0) ? -1 : low;
        id_hi[id] = high;
        if (debug) begin
          $display("[%s] ch%0d %s taken at sample %0d..%0d%s (window %0d..%0d)", test_name, c, ev_name[c][s], low, high,
                   unfired ? ", or not at all" : "", ev_lo[c][s], ev_hi[c][s]);
        end
        id_unfired[id] = unfired;
        id_done[id] = 1;
        id_live[id] = 0;
        ev_used[c][s] = 0;
      end
    end
  endfunction

  // Per cycle: compare the beamformer ports with the model, then drive the next samples
  bit dsp_reset_pending = 0;
  bit vec_check_on [NCH];
  int vec_start [NCH];
  int vec_out [4096];
  int vec_errors = 0;
  bit port_check_on = 0;

  initial begin
    for (int c = 0; c < NCH; c++) begin
      vec_check_on[c] = 0;
      vec_start[c] = 0;
    end
  end

  always @(negedge rst_dsp_n) begin
    dsp_reset_pending = 1;
  end

  // rst_dsp_n acts at once: before the next clk_dsp edge every output is 0 and not valid
  always @(negedge rst_dsp_n) begin
    int edge_count;
    edge_count = cyc;
    #(200ps);
    if (port_check_on && cyc == edge_count) begin
      for (int c = 0; c < NCH; c++) begin
        if (bf_valid[c] !== 1'b0 || bf_i[c] !== 14'd0 || bf_q[c] !== 14'd0) begin
          fail($sformatf("bf%0d not cleared at once by rst_dsp_n: valid %b i %h q %h", c, bf_valid[c], bf_i[c], bf_q[c]));
        end
      end
      if (tone_req !== 1'b0) begin
        fail("tone_req not cleared at once by rst_dsp_n");
      end
    end
  end

`ifdef IQC_TB_PARTITION_PORTS
  // partition outputs at the first clk_dsp edge after rst_dsp_n falls
  // Only tb/sim.mk sets the define. Sign-off refuses a bench that reaches inside the design, and its
  // top-level mutants flatten the partitions, so these names would not exist there.
  property cleared_by_reset(logic out_valid, logic raw_valid);
    @(posedge clk_dsp) port_check_on && $fell(rst_dsp_n) |-> !out_valid && !raw_valid;
  endproperty

  function automatic string reset_rule(int c);
    return $sformatf("u_channel%0d out_valid or raw_valid still 1 at the first clk_dsp edge after rst_dsp_n fell, %s", c,
                     "but the reset asserts asynchronously in each level");
  endfunction

  rst_dsp_n_async_channel0: assert property (cleared_by_reset(dut.u_channel0.out_valid, dut.u_channel0.raw_valid))
    else fail(reset_rule(0));
  rst_dsp_n_async_channel1: assert property (cleared_by_reset(dut.u_channel1.out_valid, dut.u_channel1.raw_valid))
    else fail(reset_rule(1));
  rst_dsp_n_async_channel2: assert property (cleared_by_reset(dut.u_channel2.out_valid, dut.u_channel2.raw_valid))
    else fail(reset_rule(2));
  rst_dsp_n_async_channel3: assert property (cleared_by_reset(dut.u_channel3.out_valid, dut.u_channel3.raw_valid))
    else fail(reset_rule(3));
`endif

  always @(negedge clk_dsp) begin
    int m;
    m = cyc - 17;
    for (int c = 0; c < NCH && m >= 0; c++) begin
      bit v;
      int oi;
      int oq;
      v = (bf_valid[c] === 1'b1);
      oi = signed14(bf_i[c]);
      oq = signed14(bf_q[c]);
      if (port_check_on && ($isunknown(bf_valid[c]) || $isunknown(bf_i[c]) || $isunknown(bf_q[c]))) begin
        fail($sformatf("bf%0d carries an unknown value at cycle %0d", c, cyc));
      end
      if (port_check_on && (bf_i[c] === 14'h2000 || bf_q[c] === 14'h2000)) begin
        fail($sformatf("bf%0d carries -8192 at cycle %0d, outside the output range of -8191 to +8191", c, cyc));
      end
      obs_v[c][m % OBS] = v;
      obs_i[c][m % OBS] = oi;
      obs_q[c][m % OBS] = oq;
      if (!rst_dsp_n || dsp_reset_pending) begin
        model_reset(c, m - 1);
      end
      if (model_on[c] && m > model_m[c]) begin
        model_step(c, m, smp_i[c][m % 64], smp_q[c][m % 64], v, oi, oq);
      end
      if (vec_check_on[c] && m >= vec_start[c] && m - vec_start[c] < vec_len) begin
        int word;
        int want;
        word = vec_out[m - vec_start[c]];
        want = {3'b000, v, oi[13:0], oq[13:0]};
        if (want != word) begin
          vec_errors = vec_errors + 1;
          if (vec_errors <= 8) begin
            fail($sformatf("ch%0d vector line %0d: file %08h, seen %08h (valid %0d i %0d q %0d)",
                           c, m - vec_start[c] + 1, word, want, v, oi, oq));
          end
        end
      end
    end
    if (rst_dsp_n) begin
      dsp_reset_pending = 0;
    end
    for (int c = 0; c < NCH; c++) begin
      start_armed(c);
    end
    for (int c = 0; c < NCH; c++) begin
      int x_i;
      int x_q;
      source_sample(c, cyc + 1, x_i, x_q);
      smp_i[c][(cyc + 1) % 64] = x_i;
      smp_q[c][(cyc + 1) % 64] = x_q;
      adc_hist_i[c][(cyc + 1) % OBS] = x_i;
      adc_hist_q[c][(cyc + 1) % OBS] = x_q;
      adc_i[c] = x_i[11:0];
      adc_q[c] = x_q[11:0];
    end
  end

  // output m of channel c has been compared
  task automatic wait_checked(int c, int m);
    while (!(model_on[c] && model_m[c] >= m)) begin
      @(negedge clk_dsp);
    end
  endtask

  task automatic wait_resolved(int id);
    while (!ev_resolved(id)) begin
      @(negedge clk_dsp);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ring monitor: every byte leaving the node, grouped into frames

  typedef struct {
    logic [7:0] b [4];
    int         rc [4];
    int         dc [4];
  } frame_t;

  frame_t     frames [$];
  logic [7:0] part_b [4];
  int         part_rc [4];
  int         part_dc [4];
  int         part_n = 0;
  bit         ring_check_on = 0;

  always @(negedge clk_ring) begin
    if (!rst_ring_n) begin
      if (ring_check_on && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is not 0 while rst_ring_n is asserted");
      end
      part_n = 0;
    end else if (ring_check_on) begin
      if ($isunknown(ring_out_valid)) begin
        fail($sformatf("ring_out_valid unknown at ring cycle %0d", rcyc));
      end else if (ring_out_valid) begin
        if ($isunknown(ring_out)) begin
          fail($sformatf("ring_out unknown at ring cycle %0d", rcyc));
        end
        part_b[part_n] = ring_out;
        part_rc[part_n] = rcyc;
        part_dc[part_n] = ring_edge_dc;
        part_n = part_n + 1;
        if (part_n == 4) begin
          frame_t f;
          for (int k = 0; k < 4; k++) begin
            f.b[k] = part_b[k];
            f.rc[k] = part_rc[k];
            f.dc[k] = part_dc[k];
          end
          frames.push_back(f);
          part_n = 0;
        end
      end
    end
  end

  function automatic string frame_text(frame_t f);
    return $sformatf("%02h %02h %02h %02h", f.b[0], f.b[1], f.b[2], f.b[3]);
  endfunction

  // ---------------------------------------------------------------------------
  // Ring master: one process sends every frame, tests post requests to it

  int acc_rq_dc = 0;
  int acc_rq_rc = 0;
  int acc_resp_dc = 0;
  int acc_resp_rc = 0;
  int sent_rc [4];
  int sent_dc [4];

  int mreq_kind = 0;
  int mreq_header = 0;
  int mreq_addr = 0;
  int mreq_data = 0;
  bit mreq_gaps = 0;
  int mreq_posted = 0;
  int mreq_served = 0;
  int mresp_status = 0;
  int mresp_data = 0;

  task automatic ring_wait(input int limit, output frame_t f, output bit got);
    int start;
    start = rcyc;
    got = 0;
    while (frames.size() == 0 && rcyc - start < limit) begin
      @(posedge clk_ring);
    end
    if (frames.size() > 0) begin
      f = frames.pop_front();
      got = 1;
    end
  endtask

  task automatic ring_flush(string where);
    while (frames.size() > 0) begin
      frame_t f;
      f = frames.pop_front();
      fail($sformatf("unexpected frame %s on ring_out %s", frame_text(f), where));
    end
  endtask

  function automatic void check_response(frame_t f, int code, int addr, int data);
    int status;
    status = f.b[0][3:0];
    if (f.b[0][7:4] != 0) begin
      fail($sformatf("response %s to %0h at %04h has hop count %0d", frame_text(f), code, addr, f.b[0][7:4]));
    end
    if (status < OK || status > ERROR) begin
      fail($sformatf("response %s to %0h at %04h has code %0h", frame_text(f), code, addr, status));
    end
    if ({f.b[1], f.b[2]} != addr[15:0]) begin
      fail($sformatf("response %s does not echo address %04h", frame_text(f), addr));
    end
    for (int k = 1; k < 4; k++) begin
      if (f.rc[k] != f.rc[0] + k) begin
        fail($sformatf("response %s to %04h is not on four consecutive cycles", frame_text(f), addr));
      end
    end
    if (status == OK && code == WR && f.b[3] != data[7:0]) begin
      fail($sformatf("response %s to a write of %02h at %04h does not carry the written data", frame_text(f), data,
                     addr));
    end
    if (status != OK && f.b[3] != 0) begin
      fail($sformatf("response %s with status %0h carries data, not 0", frame_text(f), status));
    end
  endfunction

  // Each byte is driven at a falling edge and taken at the next rising edge.
  initial begin
    forever begin
      logic [7:0] bytes [4];
      int         gaps [4];
      frame_t     f;
      bit         got;

      wait (mreq_posted != mreq_served);
      if (mreq_kind == 0) begin
        ring_flush($sformatf("before the access to %04h", mreq_addr));
      end
      bytes[0] = mreq_header[7:0];
      bytes[1] = mreq_addr[15:8];
      bytes[2] = mreq_addr[7:0];
      bytes[3] = mreq_data[7:0];
      // a read's data byte carries nothing, so it gets a random value
      if (mreq_kind == 0 && mreq_header == RD) begin
        bytes[3] = next_random(NCH + 1) & 8'hff;
      end
      for (int k = 0; k < 4; k++) begin
        gaps[k] = mreq_gaps ? pick(0, 2) : 0;
        sent_rc[k] = -1;
        sent_dc[k] = -1;
      end
      for (int k = 0; k < 4; k++) begin
        for (int g = 0; g < gaps[k]; g++) begin
          @(negedge clk_ring);
          ring_in_valid = 1'b0;
          ring_in = next_random(NCH + 1) & 8'hff;
        end
        @(negedge clk_ring);
        // the master shares the node's reset, so it stops sending in it
        if (!rst_ring_n) begin
          break;
        end
        ring_in = bytes[k];
        ring_in_valid = 1'b1;
        @(posedge clk_ring);
        #(1ps);
        sent_rc[k] = rcyc;
        sent_dc[k] = ring_edge_dc;
      end
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in = 8'h00;
      acc_rq_dc = sent_dc[3];
      acc_rq_rc = sent_rc[3];

      if (mreq_kind == 0) begin
        ring_wait(400, f, got);
        if (!got) begin
          fail($sformatf("no response to code %0h at %04h", mreq_header, mreq_addr));
          mresp_status = -1;
          mresp_data = 0;
          acc_resp_dc = cyc;
          acc_resp_rc = rcyc;
        end else begin
          check_response(f, mreq_header, mreq_addr, mreq_data);
          mresp_status = f.b[0][3:0];
          mresp_data = f.b[3];
          acc_resp_dc = f.dc[0];
          acc_resp_rc = f.rc[0];
        end
      end
      mreq_served = mreq_posted;
    end
  end

  task automatic ring_frame(input int header, input int addr, input int data, input bit gaps);
    mreq_kind = 1;
    mreq_header = header;
    mreq_addr = addr;
    mreq_data = data;
    mreq_gaps = gaps;
    mreq_posted = mreq_posted + 1;
    wait (mreq_served == mreq_posted);
  endtask

  task automatic ring_access(input int code, input int addr, input int data, output int status, output int rdata,
                             input bit gaps = 0);
    mreq_kind = 0;
    mreq_header = code;
    mreq_addr = addr;
    mreq_data = data;
    mreq_gaps = gaps;
    mreq_posted = mreq_posted + 1;
    wait (mreq_served == mreq_posted);
    status = mresp_status;
    rdata = mresp_data;
  endtask

  function automatic string code_text(int status);
    case (status)
      OK: return "OK";
      NOT_READY: return "NOT_READY";
      BUSY: return "BUSY";
      ERROR: return "ERROR";
      default: return $sformatf("code %0d", status);
    endcase
  endfunction

  task automatic reg_write(input int addr, input int data, input int expect_status = OK);
    int status;
    int rdata;
    ring_access(WR, addr, data, status, rdata);
    if (status >= 0 && status != expect_status) begin
      fail($sformatf("write of %02h to %04h answered %s, expected %s", data & 255, addr, code_text(status),
                     code_text(expect_status)));
    end
  endtask

  task automatic reg_read(input int addr, output int data, input int expect_status = OK);
    int status;
    ring_access(RD, addr, 0, status, data);
    if (status >= 0 && status != expect_status) begin
      fail($sformatf("read of %04h answered %s, expected %s", addr, code_text(status), code_text(expect_status)));
    end
  endtask

  task automatic reg_expect(input int addr, input int want, input string what);
    int data;
    reg_read(addr, data);
    if (data != want) begin
      fail($sformatf("%s: register %04h reads %02h, expected %02h", what, addr, data, want));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register shadows, coefficient RAMs and write buffers as the bench expects them

  logic [63:0] ram_sh [NCH][256];
  bit          ram_known [NCH][256];
  int          buf_band [NCH];
  int          buf_mask [NCH];
  logic [63:0] buf_word [NCH][3];
  logic [63:0] coef_data_sh = '0;
  bit          coef_data_known = 0;
  int          coef_addr_sh = 0;
  bit          coef_addr_known = 0;
  int          ctrl_sh [NCH];
  int          band_sh [NCH];
  int          tone_inc_sh = 0;
  int          lms_shift_sh = 14;

  initial begin
    for (int c = 0; c < NCH; c++) begin
      for (int a = 0; a < 256; a++) begin
        ram_sh[c][a] = '0;
        ram_known[c][a] = 0;
      end
      buf_band[c] = 0;
      buf_mask[c] = 0;
      ctrl_sh[c] = 0;
      band_sh[c] = 0;
    end
  end

  function automatic int band_content(int c, int band);
    for (int w = 0; w < 4; w++) begin
      if (!ram_known[c][band * 4 + w]) begin
        fail($sformatf("bench: set of band %0d on channel %0d is not known", band, c));
        return -1;
      end
    end
    return set_index(decode_set(ram_sh[c][band * 4], ram_sh[c][band * 4 + 1], ram_sh[c][band * 4 + 2],
                                ram_sh[c][band * 4 + 3]));
  endfunction

  // Register values after rst_dsp_n
  function automatic void shadow_reset();
    for (int c = 0; c < NCH; c++) begin
      ctrl_sh[c] = 0;
      band_sh[c] = 0;
      buf_mask[c] = 0;
    end
    coef_data_sh = '0;
    coef_data_known = 1;
    coef_addr_sh = 0;
    coef_addr_known = 1;
    tone_inc_sh = 0;
    lms_shift_sh = 14;
  endfunction

  // The swap of a band write must fall between E+7 and E+8, where E lies between
  // two cycles after the request was taken and five cycles before the response.
  task automatic check_swap_bounds(int id, int request, int response, string what);
    wait_resolved(id);
    if (id_lo[id] < 0) begin
      return;
    end
    if (id_hi[id] < request + 9) begin
      fail($sformatf("%s: new set from sample %0d, only %0d cycles after the request was taken", what, id_lo[id],
                     id_hi[id] - request));
    end
    if (id_lo[id] > response + 3) begin
      fail($sformatf("%s: new set from sample %0d, %0d cycles after the response started, more than 8 after the write",
                     what, id_lo[id], id_lo[id] - response));
    end
  endtask

  // band change figure, from the write edge E to the swap edge
  int band_changes = 0;
  int band_changes_unplaced = 0;
  int band_change_least = INF;
  int band_change_most = -1;

  // E is the fourth clk_dsp edge after the ring edge that follows the request's last byte. An edge
  // at the same instant as that ring edge counts as after it, since a simulator may order the two
  // either way, and a late synchronizer only moves E later, so the count stays an upper bound.
  function automatic int earliest_write_edge(int last_byte_rc);
    longint raise_ps;
    raise_ps = ring_edge_ps(last_byte_rc + 1);
    return int'((raise_ps - DSP_FIRST_PS + dsp_period_ps - 1) / dsp_period_ps) + 1 + 3;
  endfunction

  // First sample that a request not yet sent can change. Its last byte reaches the node no earlier
  // than the fourth clk_ring edge from now, so the bound holds at any clk_dsp period.
  function automatic int first_changed_sample();
    return earliest_write_edge(rcyc + 4) + 1;
  endfunction

  task automatic note_band_change(int id, int write_edge, string what);
    int count;
    wait_resolved(id);
    if (id_lo[id] < 0) begin
      return;
    end
    if (id_lo[id] != id_hi[id]) begin
      band_changes_unplaced = band_changes_unplaced + 1;
      return;
    end
    count = id_lo[id] - write_edge;
    band_changes = band_changes + 1;
    band_change_least = (count < band_change_least) ? count : band_change_least;
    band_change_most = (count > band_change_most) ? count : band_change_most;
    if (debug) begin
      $display("[%s] %s: write edge %0d at the earliest, new set from edge %0d, %0d edges", test_name, what,
               write_edge, id_lo[id], count);
    end
  endtask

  int swap_ids [$];
  int swap_requests [$];
  int swap_responses [$];
  int swap_write_edges [$];

  // writes to a disabled channel or of the same set show no swap and are not counted
  task automatic band_change_report();
    int start;
    start = cyc;
    while (swap_ids.size() > 0 && cyc - start < 2000) begin
      @(negedge clk_dsp);
    end
    if (band_changes + band_changes_unplaced == 0) begin
      return;
    end
    $display("[%s] band writes: %0d swaps placed at %0d to %0d edges after the write edge, %0d not placed on one sample",
             test_name, band_changes, band_change_least, band_change_most, band_changes_unplaced);
    if (band_changes > 0) begin
      $display("FIGURE band_change_cycles %0d", band_change_most);
    end
  endtask

  initial begin
    forever begin
      wait (swap_ids.size() > 0);
      check_swap_bounds(swap_ids[0], swap_requests[0], swap_responses[0], "band write");
      note_band_change(swap_ids[0], swap_write_edges[0], "band write");
      void'(swap_ids.pop_front());
      void'(swap_requests.pop_front());
      void'(swap_responses.pop_front());
      void'(swap_write_edges.pop_front());
    end
  end

  task automatic band_body(input int c, input int band, output int id, input bit mandatory);
    int status;
    int rdata;
    id = -1;
    if (ctrl_sh[c][0]) begin
      id = ev_add(c, EV_RELOAD, first_changed_sample(), INF, mandatory, band_content(c, band), -1, -1, -1,
                  $sformatf("band%0d", band));
    end
    ring_access(WR, a_band(c), band, status, rdata);
    if (status != OK) begin
      fail($sformatf("band write to channel %0d answered %s", c, code_text(status)));
      ev_set_optional(id);
    end
    ev_set_hi(id, acc_resp_dc + 20);
    band_sh[c] = band;
    if (id >= 0 && mandatory) begin
      swap_ids.push_back(id);
      swap_requests.push_back(acc_rq_dc);
      swap_responses.push_back(acc_resp_dc);
      swap_write_edges.push_back(earliest_write_edge(acc_rq_rc));
    end
  endtask

  // the last enable's first-sample event and the cycle its request was taken
  int ctrl_on_id = -1;
  int ctrl_request = 0;

  task automatic ctrl_body(input int c, input int value);
    int old;
    int id_on;
    int id_enable;
    int id_off;
    int status;
    int rdata;
    old = ctrl_sh[c];
    id_on = -1;
    id_enable = -1;
    id_off = -1;
    if (!old[0] && value[0]) begin
      id_on = ev_add(c, EV_VALID_ON, first_changed_sample(), INF, 1, -1, -1, -1, value, "enable");
      id_enable = ev_add(c, EV_ENABLE, first_changed_sample(), INF, 1, band_content(c, band_sh[c]), -1, -1, -1,
                         "enable-reload");
    end else if (old[0] && !value[0]) begin
      id_off = ev_add(c, EV_VALID_OFF, first_changed_sample(), INF, 1, -1, -1, -1, value, "disable");
    end else if (!value[0]) begin
      model_set_dc(c, value);
    end else if ((old ^ value) & 8'hf2) begin
      fail("bench: DC fields changed while the channel is enabled");
    end
    ring_access(WR, a_ctrl(c), value, status, rdata);
    if (status != OK) begin
      fail($sformatf("CH_CTRL write to channel %0d answered %s", c, code_text(status)));
    end
    ev_set_hi(id_on, acc_resp_dc + 20);
    ev_set_hi(id_enable, acc_resp_dc + 32);
    ev_set_hi(id_off, acc_resp_dc + 4);
    ctrl_sh[c] = value;
    ctrl_on_id = id_on;
    ctrl_request = acc_rq_dc;
  endtask

  // Coefficient write through COEF_DATA, COEF_ADDR and COEF_CMD
  task automatic coef_write_body(input int c, input int band, input int word, input logic [63:0] value,
                                 output int status, input bit refusal_expected);
    int          rdata;
    int          id;
    logic [63:0] words [4];
    for (int k = 0; k < 8; k++) begin
      if (!coef_data_known || coef_data_sh[8 * k +: 8] != value[8 * k +: 8]) begin
        reg_write(A_COEF_DATA + k, value[8 * k +: 8]);
      end
    end
    coef_data_sh = value;
    coef_data_known = 1;
    if (!coef_addr_known || coef_addr_sh != band * 4 + word) begin
      reg_write(A_COEF_ADDR, band * 4 + word);
    end
    coef_addr_sh = band * 4 + word;
    coef_addr_known = 1;

    // what a commit of word 3 leaves in the RAM
    id = -1;
    for (int w = 0; w < 4; w++) begin
      words[w] = ram_sh[c][band * 4 + w];
    end
    if (word == 3) begin
      if (buf_mask[c] != 0 && buf_band[c] == band) begin
        for (int w = 0; w < 3; w++) begin
          if (buf_mask[c][w]) begin
            words[w] = buf_word[c][w];
          end
        end
      end
      words[3] = value;
      if (ctrl_sh[c][0] && band_sh[c] == band && !refusal_expected) begin
        id = ev_add(c, EV_RELOAD, first_changed_sample(), INF, 1,
                    set_index(decode_set(words[0], words[1], words[2], words[3])), -1, -1, -1, "commit-reload");
      end
    end

    ring_access(WR, A_COEF_CMD, 8'h10 | c, status, rdata);
    if (status == OK && !refusal_expected) begin
      if (word < 3) begin
        if (buf_mask[c] != 0 && buf_band[c] != band) begin
          buf_mask[c] = 0;
        end
        buf_band[c] = band;
        buf_word[c][word] = value;
        buf_mask[c] = buf_mask[c] | (1 << word);
      end else begin
        for (int w = 0; w < 3; w++) begin
          if (buf_mask[c] != 0 && buf_band[c] == band && buf_mask[c][w]) begin
            ram_known[c][band * 4 + w] = 1;
          end
        end
        for (int w = 0; w < 4; w++) begin
          ram_sh[c][band * 4 + w] = words[w];
        end
        ram_known[c][band * 4 + 3] = 1;
        buf_mask[c] = 0;
      end
      ev_set_hi(id, acc_resp_dc + 20);
    end else begin
      if (!(refusal_expected && status == BUSY)) begin
        fail($sformatf("coefficient write to channel %0d word %0d answered %s", c, band * 4 + word,
                       code_text(status)));
      end
      ev_set_optional(id);
      ev_set_hi(id, acc_resp_dc + 20);
    end
  endtask

  task automatic coef_read_body(input int c, input int band, input int word, output logic [63:0] value,
                                input bit compare);
    int data;
    if (!coef_addr_known || coef_addr_sh != band * 4 + word) begin
      reg_write(A_COEF_ADDR, band * 4 + word);
    end
    coef_addr_sh = band * 4 + word;
    coef_addr_known = 1;
    reg_write(A_COEF_CMD, c);
    for (int k = 0; k < 8; k++) begin
      reg_read(A_COEF_DATA + k, data);
      value[8 * k +: 8] = data[7:0];
    end
    coef_data_sh = value;
    coef_data_known = 1;
    if (compare && ram_known[c][band * 4 + word] && value != ram_sh[c][band * 4 + word]) begin
      fail($sformatf("channel %0d coefficient word %0d reads %016h, expected %016h", c, band * 4 + word, value,
                     ram_sh[c][band * 4 + word]));
    end
  endtask

  task automatic load_set(input int c, input int band, input logic [63:0] words [4]);
    int status;
    for (int w = 0; w < 4; w++) begin
      coef_write(c, band, w, words[w], status);
    end
  endtask

  task automatic check_set(input int c, input int band);
    logic [63:0] value;
    for (int w = 0; w < 4; w++) begin
      coef_read(c, band, w, value);
    end
  endtask

  // Coefficient sets for tests
  function automatic logic [63:0] pack_word(int low_r, int low_i, int high_r, int high_i);
    return {high_i[15:0], high_r[15:0], low_i[15:0], low_r[15:0]};
  endfunction

  function automatic void random_set(output logic [63:0] words [4], input int spread);
    int t [12];
    for (int k = 0; k < 12; k++) begin
      t[k] = pick(-spread, spread);
    end
    words[0] = {16'(pick(0, 65535)), 16'(pick(-16000, 16000)), 16'(pick(-3000, 3000)), 16'(16384 + pick(-3000, 3000))};
    words[1] = pack_word(t[0], t[1], t[2], t[3]);
    words[2] = pack_word(t[4], t[5], t[6], t[7]);
    words[3] = pack_word(t[8], t[9], t[10], t[11]);
  endfunction

  function automatic void plain_set(output logic [63:0] words [4], input int a_r, input int a_i, input int mu);
    words[0] = {16'h0000, 16'(mu), 16'(a_i), 16'(a_r)};
    words[1] = '0;
    words[2] = '0;
    words[3] = '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Channel control

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_dsp);
  endtask

  function automatic bit seen_valid(int c);
    return model_on[c] && model_m[c] >= 0 && obs_v[c][model_m[c] % OBS] && hyp_n[c] == 1;
  endfunction

  function automatic void start_armed(int c);
    if (src_armed[c] && seen_valid(c)) begin
      src_mode[c] = src_armed_mode[c];
      src_start[c] = cyc + 1;
      src_armed[c] = 0;
    end
  endfunction

  task automatic wait_valid(int c, int limit = 400);
    int start;
    start = cyc;
    while (!seen_valid(c) && cyc - start < limit) begin
      @(negedge clk_dsp);
    end
    start_armed(c);
    if (cyc - start >= limit) begin
      fail($sformatf("channel %0d output did not become valid", c));
    end
  endtask

  task automatic wait_invalid(int c, int limit = 200);
    int start;
    start = cyc;
    while (model_m[c] >= 0 && obs_v[c][model_m[c] % OBS] && cyc - start < limit) begin
      @(negedge clk_dsp);
    end
    if (cyc - start >= limit) begin
      fail($sformatf("channel %0d output did not become invalid", c));
    end
  endtask

  // every pending event of every channel has been resolved
  task automatic settle();
    bit busy;
    busy = 1;
    while (busy) begin
      busy = 0;
      for (int c = 0; c < NCH; c++) begin
        for (int s = 0; s < MAXEV; s++) begin
          busy = busy | ev_used[c][s];
        end
      end
      if (busy) begin
        @(negedge clk_dsp);
      end
    end
  endtask

  // the source starts once the output is valid
  task automatic enable_channel(int c, int ctrl, int mode);
    src_mode[c] = SRC_ZERO;
    src_armed[c] = 1;
    src_armed_mode[c] = mode;
    set_ctrl(c, ctrl | 1);
  endtask

  task automatic disable_channel(int c);
    set_ctrl(c, ctrl_sh[c] & 8'hfe);
  endtask

  // CH_STATUS against bf_valid, where bf_valid held still over the access
  task automatic check_status(int c);
    int data;
    bit steady;
    bit level;
    reg_read(a_status(c), data);
    level = obs_v[c][(acc_rq_dc - 17) % OBS];
    steady = 1;
    for (int t = acc_rq_dc - 4; t <= acc_resp_dc + 4; t++) begin
      if (obs_v[c][(t - 17) % OBS] != level) begin
        steady = 0;
      end
    end
    if (steady && data != level) begin
      fail($sformatf("CH_STATUS of channel %0d reads %02h while bf%0d_valid is %0d", c, data, c, level));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // the minimum length of either reset
  localparam int RESET_PS = 160000;

  // rst_dsp_n and rst_ring_n at the pins; the dsp side of the node is served
  // again from the fourth clk_ring edge after the third clk_dsp edge of release.
  task automatic pulse_resets(bit dsp, bit ring, int length_ps);
    if (dsp) begin
      rst_dsp_n = 1'b0;
    end
    if (ring) begin
      rst_ring_n = 1'b0;
    end
    #(length_ps * 1ps);
    if (dsp) begin
      rst_dsp_n = 1'b1;
      shadow_reset();
    end
    if (ring) begin
      rst_ring_n = 1'b1;
      frames.delete();
    end
  endtask

  // Ring edge at which the first byte of a request may arrive after a release
  // that has just happened: the third clk_ring edge after rst_ring_n rises, or
  // the fourth clk_ring edge after the third clk_dsp edge after rst_dsp_n rises.
  task automatic ready_edge(input bit dsp, input bit ring, output int first_rc);
    int ring_rc;
    ring_rc = ring ? rcyc + 3 : 0;
    first_rc = ring_rc;
    if (dsp) begin
      repeat (3) @(posedge clk_dsp);
      #(1ps);
      if (rcyc + 4 > first_rc) begin
        first_rc = rcyc + 4;
      end
    end
  endtask

  // keeps a reset's assertion, and so its release, clear of a clk_ring edge
  task automatic clear_of_ring_edge();
    real phase;
    phase = ($realtime / 1ps - RING_FIRST_PS) - RING_PERIOD_PS * $floor(($realtime / 1ps - RING_FIRST_PS) / RING_PERIOD_PS);
    if (phase < 300.0 || phase > 39700.0) begin
      #(700ps);
    end
  endtask

  task automatic wait_ring_edge(int rc);
    while (rcyc < rc - 1) begin
      @(posedge clk_ring);
      #(1ps);
    end
  endtask

  task automatic reset_all();
    pulse_resets(1, 1, 200000);
    port_check_on = 1;
    ring_check_on = 1;
    wait_cycles(4);
    for (int c = 0; c < NCH; c++) begin
      src_mode[c] = SRC_ZERO;
    end
    repeat (10) @(posedge clk_ring);
  endtask

  task automatic read_taps();
    int data;
    reg_expect(A_ID, 8'h1c, "ID");
    reg_read(A_TAPS, data);
    if (data < 2 || data > 6) begin
      fail($sformatf("TAPS reads %0d, outside 2 to 6", data));
      data = 5;
    end
    taps = data;
    centre = (taps - 1) / 2;
    $display("[%s] IMAGE_TAPS %0d, latency %0d cycles by the specification", test_name, taps, 20 + centre);
  endtask

  // ---------------------------------------------------------------------------
  // Calibration tone and runs

  bit tone_allowed = 0;

  always @(negedge clk_dsp) begin
    if (port_check_on) begin
      if ($isunknown(tone_req)) begin
        fail($sformatf("tone_req unknown at cycle %0d", cyc));
      end else if (tone_req && (!tone_allowed || !rst_dsp_n)) begin
        fail($sformatf("tone_req high at cycle %0d with no calibration run", cyc));
      end
    end
  end

  localparam int PH_NONE = 0;
  localparam int PH_BEFORE = 1;
  localparam int PH_CAPTURE = 2;
  localparam int PH_CORRELATE = 3;
  localparam int PH_AFTER_FIRST = 4;
  localparam int PH_DISABLE = 5;
  localparam int PH_AIMED_ABORT = 6;
  localparam int PH_AIMED_FINISH = 7;

  // write edge, in edges after T, of the band write of an aimed phase
  int cal_aim_edge = 0;

  // The LMS raises its first write request on this edge after T less D, with the coefficient ports
  // free, and a masked channel's band write before it aborts the run.
`ifdef MWANZA_IQC_DEEP
  localparam int RUN_WRITE_EDGE = 1580;
`else
  localparam int RUN_WRITE_EDGE = 556;
`endif

  int cal_T = 0;
  int cal_corr [NCH][4];
  int cal_wb_id [NCH];

  // tone_req edges, each as the clk_dsp edge after which the port shows the new level
  int   tone_rise = -1;
  int   tone_fall = -1;
  logic tone_level = 1'b0;

  always @(negedge clk_dsp) begin
    if (tone_req === 1'b1 && tone_level !== 1'b1) begin
      tone_rise = cyc;
    end else if (tone_req !== 1'b1 && tone_level === 1'b1) begin
      tone_fall = cyc;
    end
    tone_level = tone_req;
  end

  task automatic tone_sources(int amplitude, int dc);
    for (int c = 0; c < NCH; c++) begin
      src_amp[c] = amplitude - 100 * c;
      src_inc[c] = tone_inc_sh;
      src_ref[c] = 0;
      src_image_r[c] = 90.0 + 25.0 * c;
      src_image_i[c] = -40.0 + 30.0 * c;
      src_dc_i[c] = dc * (c + 1);
      src_dc_q[c] = -dc * (c + 2);
      src_noise[c] = 3;
    end
  endtask

  // TONE_INC and LMS_SHIFT as the start of the current run latched them
  int run_tone_inc = 0;
  int run_lms_shift = 14;

  task automatic cal_start(input int mask);
    int data;
    tone_allowed = 1;
    run_tone_inc = tone_inc_sh;
    run_lms_shift = lms_shift_sh;
    reg_write(A_CAL_CTRL, 8'h80 | mask);
    reg_read(A_CAL_STATUS, data);
    if (!data[0]) begin
      fail($sformatf("CAL_STATUS reads %02h after a start, busy not set", data));
    end
    reg_expect(A_CAL_CTRL, mask, "CAL_CTRL during a run");
  endtask

  task automatic wait_tone_req();
    int start;
    start = cyc;
    while (tone_req !== 1'b1 && cyc - start < 400) begin
      @(negedge clk_dsp);
    end
    if (tone_req !== 1'b1) begin
      fail("tone_req did not rise after the start of a calibration run");
    end
  endtask

  task automatic pulse_tone_sync();
    tone_sync = 1'b1;
    @(negedge clk_dsp);
    tone_sync = 1'b0;
  endtask

  // tone_ack after a delay, a tone_sync pulse before it that must be ignored,
  // then tone_sync at the tone's phase zero. T is the capture start cycle.
  task automatic tone_capture(input int ack_delay, output int T);
    int period;
    wait_tone_req();
    wait_cycles(2);
    pulse_tone_sync();
    wait_cycles(ack_delay);
    tone_ack = 1'b1;
    period = (run_tone_inc > 0) ? 65536 / run_tone_inc : 16;
    T = cyc + 5;
    T = T + ((period - (T - src_ref[0]) % period) % period);
    while (cyc + 1 < T) begin
      @(negedge clk_dsp);
    end
    pulse_tone_sync();
  endtask

  // Capture start T placed so that a request whose last byte the node takes at ring edge rc_last has
  // its earliest write edge at T + aim. The request must start by ring edge rc_last - 3.
  task automatic aimed_capture_start(input int aim, output int rc_last, output int T);
    wait_tone_req();
    tone_ack = 1'b1;
    rc_last = rcyc + 8;
    while (earliest_write_edge(rc_last) - aim < cyc + 12) begin
      rc_last = rc_last + 1;
    end
    T = earliest_write_edge(rc_last) - aim;
  endtask

  task automatic aimed_band_write(input int c, input int band, input int rc_last, input int T, output int id);
    wait_ring_edge(rc_last - 3);
    set_band(c, band, id);
    if (acc_rq_rc != rc_last) begin
      fail($sformatf("bench: band write taken at ring edge %0d, aimed at %0d", acc_rq_rc, rc_last));
    end
    if (debug) begin
      $display("[%s] band write to channel %0d with its write edge at %0d to %0d edges after capture start", test_name,
               c, earliest_write_edge(acc_rq_rc) - T, earliest_write_edge(acc_rq_rc) + 1 - T);
    end
  endtask

  // The fall is read from the monitor, so the bench's own ring accesses after capture start
  // cannot move it.
  task automatic wait_tone_fall(input int T, input bit early);
    while (tone_fall < tone_rise && cyc < T + 3000) begin
      @(negedge clk_dsp);
    end
    if (tone_fall < tone_rise) begin
      fail("tone_req did not fall after the capture");
    end else if (!early && tone_fall != T + CAPTURE_DEPTH + 20 + centre) begin
      fail($sformatf("tone_req fell %0d cycles after capture start, the last corrected word sets it at %0d",
                     tone_fall - T, CAPTURE_DEPTH + 20 + centre));
    end else if (!early && debug) begin
      $display("[%s] tone_req fell %0d cycles after capture start", test_name, tone_fall - T);
    end
    tone_ack = 1'b0;
  endtask

  // correlation and updated set that the run must produce for channel c
  task automatic cal_expect(input int c, input int T, input int latched, output bit skipped, output int corr [4],
                            output logic [63:0] words [4]);
    int y_r [MAX_CAPTURE];
    int y_i [MAX_CAPTURE];
    wait_checked(c, T + CAPTURE_DEPTH - 1 + 2 + centre);
    skipped = 0;
    for (int n = 0; n < CAPTURE_DEPTH; n++) begin
      int m;
      m = T + n + 2 + centre;
      if (!obs_v[c][m % OBS]) begin
        skipped = 1;
      end
      y_r[n] = obs_i[c][m % OBS];
      y_i[n] = obs_q[c][m % OBS];
    end
    correlate(y_r, y_i, CAPTURE_DEPTH, run_tone_inc, corr);
    for (int w = 0; w < 4; w++) begin
      words[w] = ram_sh[c][latched * 4 + w];
    end
    words[1 + centre / 2] = lms_word(words[1 + centre / 2], centre, corr, run_lms_shift);
  endtask

  task automatic poll_idle(output int status);
    int start;
    start = cyc;
    status = 1;
    while (status[0] && cyc - start < 20000) begin
      reg_read(A_CAL_STATUS, status);
    end
    if (status[0]) begin
      fail("calibration run still busy after 20000 cycles");
    end
  endtask

  task automatic check_corr(input int c, input int corr [4]);
    int low;
    int high;
    for (int k = 0; k < 4; k++) begin
      reg_read(A_CORR + 8 * c + 2 * k, low);
      reg_read(A_CORR + 8 * c + 2 * k + 1, high);
      if ({high[7:0], low[7:0]} != corr[k][15:0]) begin
        fail($sformatf("CORR %0d of channel %0d reads %04h, expected %04h", k, c, {high[7:0], low[7:0]}, corr[k][15:0]));
      end
    end
  endtask

  function automatic longint image_power(int corr [4]);
    return longint'(corr[2]) * corr[2] + longint'(corr[3]) * corr[3];
  endfunction

  // image of channel c over a capture's length of outputs from output index first, as the correlator
  // measures it
  function automatic longint output_image(int c, int first);
    int y_r [MAX_CAPTURE];
    int y_i [MAX_CAPTURE];
    int corr [4];
    for (int n = 0; n < CAPTURE_DEPTH; n++) begin
      y_r[n] = obs_i[c][(first + n) % OBS];
      y_i[n] = obs_q[c][(first + n) % OBS];
    end
    correlate(y_r, y_i, CAPTURE_DEPTH, tone_inc_sh, corr);
    return image_power(corr);
  endfunction

  // capture word n of RAM sel as the specification gives it, from the ports seen in a run from T
  function automatic logic [31:0] capture_want(int sel, int n, int T);
    int c;
    int m;
    c = sel / 2;
    if (sel % 2 == 0) begin
      m = T + n;
      return {1'b1, 3'b000, 12'(adc_hist_q[c][m % OBS]), 4'b0000, 12'(adc_hist_i[c][m % OBS])};
    end
    m = T + n + 2 + centre;
    return {obs_v[c][m % OBS], 1'b0, 14'(obs_q[c][m % OBS]), 2'b00, 14'(obs_i[c][m % OBS])};
  endfunction

  task automatic capture_read(input int sel, input int n, output logic [31:0] word);
    int data;
    reg_write(A_CAP_ADDR, n % 256);
    if (CAPTURE_DEPTH > 256) begin
      reg_write(A_CAP_ADDR_HI, n / 256);
    end
    reg_write(A_CAP_SEL, sel);
    for (int b = 0; b < 4; b++) begin
      reg_read(A_CAP_DATA + b, data);
      word[8 * b +: 8] = data[7:0];
    end
  endtask

  // A channel disabled in mid-capture: its raw words hold live samples before the disable, and
  // once its gate has closed the input register no longer moves, so every later word is the
  // same stopped sample with raw_valid 0. The disable's write edge lies at least five cycles before
  // its response, cfg_enable falls within two more and the gate closes 20 after that, so the word
  // 20 cycles after the response has stopped at any clk_dsp period.
  task automatic check_frozen_capture(input int c, input int T, input int answer);
    logic [31:0] first;
    logic [31:0] late;
    logic [31:0] last;
    int          stopped;
    stopped = answer + 20 - T;
    if (stopped > CAPTURE_DEPTH - 2) begin
      fail($sformatf("bench: channel %0d was disabled too late in the capture, its raw words stop after word %0d", c,
                     stopped));
      return;
    end
    if (debug) begin
      $display("[%s] channel %0d disable answered %0d cycles after capture start, raw words stopped from word %0d",
               test_name, c, answer - T, stopped);
    end
    capture_read(2 * c, 0, first);
    capture_read(2 * c, stopped, late);
    capture_read(2 * c, CAPTURE_DEPTH - 1, last);
    if (first != capture_want(2 * c, 0, T)) begin
      fail($sformatf("raw capture word 0 of channel %0d reads %08h, expected %08h", c, first, capture_want(2 * c, 0, T)));
    end
    if (late[31] || late != last) begin
      fail($sformatf("raw capture of channel %0d, disabled in mid-capture, still moves: words %0d and %0d read %08h and %08h",
                     c, stopped, CAPTURE_DEPTH - 1, late, last));
    end
  endtask

  // One calibration run over the channels in mask, with an optional disturbance:
  // a band write to channel target in one phase of the run, or a disable of it.
  task automatic cal_body(input int mask, input int phase, input int target, input int new_band,
                          input bit busy_checks);
    int          T;
    int          status;
    int          id;
    int          latched [NCH];
    bit          skipped [NCH];
    int          corr [4];
    logic [63:0] words [NCH][4];
    logic [63:0] value;
    bit          abort_expected;
    int          skip_expected;
    int          first;
    int          other;
    int          disable_answer [NCH];
    int          rc_last;
    bit          aimed;
    bit          early_write;

    abort_expected = (phase == PH_CAPTURE || phase == PH_CORRELATE || phase == PH_AIMED_ABORT);
    skip_expected = 0;
    first = -1;
    other = -1;
    for (int c = NCH - 1; c >= 0; c--) begin
      cal_wb_id[c] = -1;
      skipped[c] = 0;
      latched[c] = 0;
      if (mask[c]) begin
        first = c;
      end else begin
        other = c;
      end
    end
    if (busy_checks) begin
      value = 64'h0123_4567_89ab_cdef;
      for (int k = 0; k < 8; k++) begin
        reg_write(A_COEF_DATA + k, value[8 * k +: 8]);
      end
      reg_write(A_COEF_ADDR, 8'd61 * 4);
      coef_data_sh = value;
      coef_addr_sh = 8'd61 * 4;
    end

    cal_start(mask);

    // TONE_INC and LMS_SHIFT rewritten while the run holds its latched copies
    if (busy_checks) begin
      tone_inc_sh = run_tone_inc ^ 16'h35C3;
      lms_shift_sh = run_lms_shift ^ 5'h05;
      reg_write(A_TONE_INC, tone_inc_sh & 8'hff);
      reg_write(A_TONE_INC + 1, tone_inc_sh >> 8);
      reg_write(A_LMS_SHIFT, lms_shift_sh);
      reg_expect(A_TONE_INC, tone_inc_sh & 8'hff, "TONE_INC written during a run");
    end
    if (phase == PH_BEFORE) begin
      wait_tone_req();
      set_band(target, new_band, id);
    end
    // An aimed write up to the tone's fall goes out while the capture starts. The band of cycle T
    // is latched, which a write on edge T or later no longer changes.
    aimed = (phase == PH_AIMED_ABORT || phase == PH_AIMED_FINISH);
    early_write = aimed && cal_aim_edge <= CAPTURE_DEPTH + 20 + centre + 2;
    for (int c = 0; c < NCH; c++) begin
      latched[c] = band_sh[c];
    end
    if (aimed && cal_aim_edge < 0) begin
      latched[target] = new_band;
    end
    if (aimed) begin
      aimed_capture_start(cal_aim_edge, rc_last, T);
      fork
        if (early_write) begin
          aimed_band_write(target, new_band, rc_last, T, id);
        end
        begin
          while (cyc + 1 < T) begin
            @(negedge clk_dsp);
          end
          pulse_tone_sync();
        end
      join
    end else begin
      tone_capture(6, T);
      for (int c = 0; c < NCH; c++) begin
        latched[c] = band_sh[c];
      end
    end
    cal_T = T;

    // refusals while the run is busy
    if (busy_checks) begin
      reg_read(A_CAP_DATA, status, BUSY);
      coef_write(first, 61, 0, value, status, 1);
      if (other >= 0) begin
        coef_write(other, 61, 0, value, status);
      end
      reg_write(A_CAL_CTRL, 8'h80 | (1 << other));
    end
    if (phase == PH_CAPTURE) begin
      while (cyc < T + 60) begin
        @(negedge clk_dsp);
      end
      set_band(target, new_band, id);
      if (acc_resp_dc >= T + CAPTURE_DEPTH + 20 + centre) begin
        fail("bench: the band write meant for the capture was answered after it");
      end
    end

    // A ring write takes up to about 100 clk_dsp cycles at 5 ns, so the disables start soon after
    // capture start. That leaves stopped raw words in the capture at periods down to about 4 ns.
    if (phase == PH_DISABLE) begin
      while (cyc < T + 10) begin
        @(negedge clk_dsp);
      end
      for (int c = 0; c < NCH; c++) begin
        if (target[c]) begin
          disable_channel(c);
          disable_answer[c] = acc_resp_dc;
        end
      end
      skip_expected = target;
    end

    wait_tone_fall(T, phase == PH_CAPTURE || (phase == PH_AIMED_ABORT && early_write));
    if (phase == PH_CORRELATE) begin
      set_band(target, new_band, id);
    end
    if (busy_checks) begin
      coef_write(first, 61, 0, value, status, 1);
    end

    // expected correlations, sets and write-back reloads
    if (!abort_expected) begin
      for (int c = 0; c < NCH; c++) begin
        if (mask[c]) begin
          cal_expect(c, T, latched[c], skipped[c], cal_corr[c], words[c]);
          if (skipped[c] != skip_expected[c]) begin
            fail($sformatf("bench: channel %0d capture %s valid, not as the test intended", c,
                           skipped[c] ? "not all" : "all"));
          end
          if (!skipped[c] && words[c][1 + centre / 2] == ram_sh[c][latched[c] * 4 + 1 + centre / 2]) begin
            fail($sformatf("bench: the LMS step of channel %0d is zero, so its write-back shows nothing", c));
          end
          if (!skipped[c] && ctrl_sh[c][0] && band_sh[c] == latched[c]) begin
            cal_wb_id[c] = ev_add(c, EV_RELOAD, model_m[c] + 1, INF,
                                  !((phase == PH_AFTER_FIRST || phase == PH_AIMED_FINISH) && c == target),
                                  set_index(decode_set(words[c][0], words[c][1], words[c][2], words[c][3])), -1, -1,
                                  -1, "write-back");
          end
        end
      end
    end
    if (aimed && !early_write) begin
      aimed_band_write(target, new_band, rc_last, T, id);
    end
    if (phase == PH_AFTER_FIRST) begin
      int start;
      start = cyc;
      while (!ev_taken(cal_wb_id[first]) && cyc - start < 20000) begin
        @(negedge clk_dsp);
      end
      if (!ev_taken(cal_wb_id[first])) begin
        fail("the first write-back never showed at the outputs");
      end
      set_band(target, new_band, id);
    end

    // end of the run
    poll_idle(status);
    if (busy_checks) begin
      tone_inc_sh = run_tone_inc;
      lms_shift_sh = run_lms_shift;
      reg_write(A_TONE_INC, tone_inc_sh & 8'hff);
      reg_write(A_TONE_INC + 1, tone_inc_sh >> 8);
      reg_write(A_LMS_SHIFT, lms_shift_sh);
    end
    for (int c = 0; c < NCH; c++) begin
      ev_set_hi(cal_wb_id[c], acc_resp_dc + 12);
    end
    if (abort_expected) begin
      if (status != 8'h04) begin
        fail($sformatf("CAL_STATUS reads %02h after an aborted run, expected 04", status));
      end
    end else begin
      if (status != (8'h02 | (skip_expected << 4))) begin
        fail($sformatf("CAL_STATUS reads %02h at the end of the run, expected %02h", status, 8'h02 | (skip_expected << 4)));
      end
      for (int c = 0; c < NCH; c++) begin
        if (mask[c] && !skipped[c]) begin
          for (int w = 0; w < 4; w++) begin
            ram_sh[c][latched[c] * 4 + w] = words[c][w];
          end
          buf_mask[c] = 0;
          check_corr(c, cal_corr[c]);
        end
      end
    end
    tone_allowed = 0;
    for (int c = 0; c < NCH; c++) begin
      if (mask[c]) begin
        check_set(c, latched[c]);
      end
    end
    if (phase == PH_DISABLE) begin
      for (int c = 0; c < NCH; c++) begin
        if (target[c]) begin
          check_frozen_capture(c, T, disable_answer[c]);
        end
      end
    end
    settle();
  endtask

  // ---------------------------------------------------------------------------
  // One process runs each composite operation, so that the simulator builds it once

  localparam int OP_BAND = 1;
  localparam int OP_CTRL = 2;
  localparam int OP_COEF_WRITE = 3;
  localparam int OP_COEF_READ = 4;
  localparam int OP_CAL = 5;

  int          op_code = 0;
  int          op_c = 0;
  int          op_band = 0;
  int          op_word = 0;
  int          op_ctrl = 0;
  int          op_phase = 0;
  int          op_target = 0;
  logic [63:0] op_value = '0;
  bit          op_flag = 0;
  int          op_id = 0;
  int          op_status = 0;
  logic [63:0] op_result = '0;
  int          op_posted = 0;
  int          op_served = 0;
  int          cal_posted = 0;
  int          cal_served = 0;

  initial begin
    forever begin
      wait (op_posted != op_served);
      case (op_code)
        OP_BAND: band_body(op_c, op_band, op_id, op_flag);
        OP_CTRL: ctrl_body(op_c, op_ctrl);
        OP_COEF_WRITE: coef_write_body(op_c, op_band, op_word, op_value, op_status, op_flag);
        default: coef_read_body(op_c, op_band, op_word, op_result, op_flag);
      endcase
      op_served = op_posted;
    end
  end

  initial begin
    forever begin
      wait (cal_posted != cal_served);
      cal_body(op_c, op_phase, op_target, op_band, op_flag);
      cal_served = cal_posted;
    end
  end

  task automatic post_op(int code);
    op_code = code;
    op_posted = op_posted + 1;
    wait (op_served == op_posted);
  endtask

  task automatic set_band(input int c, input int band, output int id, input bit mandatory = 1);
    op_c = c;
    op_band = band;
    op_flag = mandatory;
    post_op(OP_BAND);
    id = op_id;
  endtask

  task automatic set_ctrl(input int c, input int value);
    op_c = c;
    op_ctrl = value;
    post_op(OP_CTRL);
  endtask

  task automatic coef_write(input int c, input int band, input int word, input logic [63:0] value, output int status,
                            input bit refusal_expected = 0);
    op_c = c;
    op_band = band;
    op_word = word;
    op_value = value;
    op_flag = refusal_expected;
    post_op(OP_COEF_WRITE);
    status = op_status;
  endtask

  task automatic coef_read(input int c, input int band, input int word, output logic [63:0] value,
                           input bit compare = 1);
    op_c = c;
    op_band = band;
    op_word = word;
    op_flag = compare;
    post_op(OP_COEF_READ);
    value = op_result;
  endtask

  task automatic cal_run(input int mask, input int phase, input int target, input int new_band,
                         input bit busy_checks = 0);
    op_c = mask;
    op_phase = phase;
    op_target = target;
    op_band = new_band;
    op_flag = busy_checks;
    cal_posted = cal_posted + 1;
    wait (cal_served == cal_posted);
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic start_bench();
    reset_all();
    read_taps();
  endtask

  task automatic load_random_bands(int bands, int spread);
    logic [63:0] words [4];
    for (int c = 0; c < NCH; c++) begin
      for (int b = 0; b < bands; b++) begin
        random_set(words, spread);
        load_set(c, b, words);
      end
    end
  endtask

  task automatic wait_all_valid();
    for (int c = 0; c < NCH; c++) begin
      if (ctrl_sh[c][0]) begin
        wait_valid(c);
      end
    end
    settle();
  endtask

  // Sustained load, latency and the power phases
  task automatic test_workload();
    logic [63:0] words [4];
    int          id;
    int          latency [NCH];
    int          drive_cycle;
    int          low;
    int          high;
    int          ctrl [NCH];
    int          mode [NCH];
    int          counted [NCH];
    int          window_start;
    real         rate;
    real         least;

    start_bench();
    for (int c = 0; c < NCH; c++) begin
      plain_set(words, 16384, 0, 0);
      load_set(c, 1, words);
      random_set(words, 2500);
      load_set(c, 2, words);
    end

    // impulse through a = 1.0 with zero taps and mu = 0
    for (int c = 0; c < NCH; c++) begin
      set_band(c, 1, id);
      set_ctrl(c, 8'h01);
    end
    wait_all_valid();
    drive_cycle = cyc + 4;
    for (int c = 0; c < NCH; c++) begin
      latency[c] = -1;
      src_mode[c] = SRC_IMPULSE;
      src_start[c] = drive_cycle + 1;
      src_value_i[c] = 1000 + 100 * c;
      src_value_q[c] = -700 + 50 * c;
    end
    while (cyc < drive_cycle + 60) begin
      @(negedge clk_dsp);
      for (int c = 0; c < NCH; c++) begin
        if (latency[c] < 0 && (bf_i[c] !== 14'd0 || bf_q[c] !== 14'd0)) begin
          latency[c] = cyc - drive_cycle;
          if (bf_i[c] !== 14'(4 * src_value_i[c]) || bf_q[c] !== 14'(4 * src_value_q[c])) begin
            fail($sformatf("impulse on channel %0d came out as i %0d q %0d, expected %0d and %0d", c,
                           signed14(bf_i[c]), signed14(bf_q[c]), 4 * src_value_i[c], 4 * src_value_q[c]));
          end
        end
      end
    end
    low = INF;
    high = -1;
    for (int c = 0; c < NCH; c++) begin
      if (latency[c] < 0) begin
        fail($sformatf("impulse on channel %0d never reached bf%0d", c, c));
        latency[c] = 99;
      end
      if (latency[c] != 20 + centre) begin
        fail($sformatf("channel %0d latency is %0d cycles, the specification gives %0d", c, latency[c], 20 + centre));
      end
      low = (latency[c] < low) ? latency[c] : low;
      high = (latency[c] > high) ? latency[c] : high;
    end
    $display("FIGURE latency_cycles %0d", high);
    $display("FIGURE latency_spread_cycles %0d", high - low);

    // the workload sets, with DC removal on two channels
    for (int c = 0; c < NCH; c++) begin
      src_mode[c] = SRC_ZERO;
      disable_channel(c);
    end
    for (int c = 0; c < NCH; c++) begin
      wait_invalid(c);
    end
    wait_cycles(30);
    ctrl[0] = 8'ha2;
    ctrl[1] = 8'h00;
    ctrl[2] = 8'h82;
    ctrl[3] = 8'h00;
    mode[0] = SRC_RANDOM;
    mode[1] = SRC_TONE;
    mode[2] = SRC_MIX;
    mode[3] = SRC_TONE;
    for (int c = 0; c < NCH; c++) begin
      src_amp[c] = 1900 - 150 * c;
      src_inc[c] = 1111 + 2345 * c;
      src_image_r[c] = 30.0 * c;
      src_image_i[c] = -20.0 * c;
      src_dc_i[c] = 37 * c - 50;
      src_dc_q[c] = 60 - 29 * c;
      src_noise[c] = 40 * (c % 2);
      set_band(c, 2, id);
      enable_channel(c, ctrl[c], mode[c]);
    end
    wait_all_valid();

    // full load: every channel valid on every cycle of the window
    $display("FIGURE load_start_ns %0.1f", $realtime / 1ns);
    wait_cycles(200);
    window_start = cyc - 17;
    wait_cycles(2000);
    for (int c = 0; c < NCH; c++) begin
      counted[c] = 0;
      for (int m = window_start; m < window_start + 2000; m++) begin
        counted[c] = counted[c] + obs_v[c][m % OBS];
      end
    end
    wait_cycles(200);
    $display("FIGURE load_end_ns %0.1f", $realtime / 1ns);
    least = 2.0;
    for (int c = 0; c < NCH; c++) begin
      rate = real'(counted[c]) / 2000.0;
      least = (rate < least) ? rate : least;
    end
    $display("FIGURE samples_per_cycle %0.3f", least);
    if (least < 1.0) begin
      fail($sformatf("throughput %0.3f samples per cycle, below one", least));
    end

    // idle: every channel disabled and no calibration, ADC inputs still moving
    for (int c = 0; c < NCH; c++) begin
      disable_channel(c);
    end
    for (int c = 0; c < NCH; c++) begin
      wait_invalid(c);
    end
    wait_cycles(60);
    $display("FIGURE idle_start_ns %0.1f", $realtime / 1ns);
    wait_cycles(2000);
    $display("FIGURE idle_end_ns %0.1f", $realtime / 1ns);
    for (int c = 0; c < NCH; c++) begin
      check_status(c);
    end
  endtask

  // Vector files of the model, played into all four channels
  int vec_coef [4];
  string cases_dir = "tests/cases";

  task automatic read_hex_lines(input string path, output int count, input int limit, output int values [4096]);
    int    fd;
    string line;
    int    value;
    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd) && count < limit) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() > 1 && $sscanf(line, "%h", value) == 1) begin
        values[count] = value;
        count = count + 1;
      end
    end
    $fclose(fd);
  endtask

  task automatic read_words(input string path, output logic [63:0] words [4]);
    int    fd;
    string line;
    int    count;
    logic [63:0] value;
    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd) && count < 4) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() > 1 && $sscanf(line, "%h", value) == 1) begin
        words[count] = value;
        count = count + 1;
      end
    end
    $fclose(fd);
    if (count != 4) begin
      fail($sformatf("%s holds %0d words, not 4", path, count));
    end
  endtask

  task automatic play_case(input string name, input int band, input bit first);
    logic [63:0] words [4];
    int          cfg [4096];
    int          input_words [4096];
    int          count;
    int          out_count;
    int          id;
    int          start;
    int          first_rc;

    $display("[%s] case %s", test_name, name);
    read_words({cases_dir, "/", name, ".coef.hex"}, words);
    read_hex_lines({cases_dir, "/", name, ".cfg.hex"}, count, 1, cfg);
    if (count != 1) begin
      fail($sformatf("%s.cfg.hex holds no configuration", name));
      return;
    end
    read_hex_lines({cases_dir, "/", name, ".in.hex"}, vec_len, 4096, input_words);
    read_hex_lines({cases_dir, "/", name, ".out.hex"}, out_count, 4096, vec_out);
    if (vec_len == 0 || vec_len != out_count) begin
      fail($sformatf("case %s has %0d input and %0d output lines", name, vec_len, out_count));
      return;
    end
    for (int n = 0; n < vec_len; n++) begin
      vec_in_i[n] = signed12(input_words[n][23:12]);
      vec_in_q[n] = signed12(input_words[n][11:0]);
    end

    // a reset clears the DC accumulators and keeps the RAMs
    if (!first) begin
      #(1.3ns);
      pulse_resets(1, 0, 200000);
      ready_edge(1, 0, first_rc);
      wait_ring_edge(first_rc + 2);
    end
    for (int c = 0; c < NCH; c++) begin
      load_set(c, band, words);
      set_band(c, band, id);
      src_mode[c] = SRC_ZERO;
      set_ctrl(c, (cfg[0] & 8'hf0) | ((cfg[0] & 1) << 1) | 1);
    end
    wait_all_valid();
    start = cyc + 30;
    for (int c = 0; c < NCH; c++) begin
      src_start[c] = start + 7 * c;
      vec_start[c] = start + 7 * c;
      src_mode[c] = SRC_FILE;
      vec_check_on[c] = 1;
    end
    while (cyc < start + 21 + 17 + vec_len + 20) begin
      @(negedge clk_dsp);
    end
    for (int c = 0; c < NCH; c++) begin
      vec_check_on[c] = 0;
      src_mode[c] = SRC_ZERO;
    end
  endtask

  task automatic test_vectors();
    string list;
    string name;
    int    index;
    start_bench();
    if (!$value$plusargs("cases=%s", list)) begin
      list = "chan_mix";
    end
    void'($value$plusargs("cases_dir=%s", cases_dir));
    name = "";
    index = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == ",") begin
        if (name.len() > 0) begin
          play_case(name, 10 + index, index == 0);
          index = index + 1;
        end
        name = "";
      end else begin
        name = {name, string'(list[k])};
      end
    end
    if (index == 0) begin
      fail("no vector case given");
    end
  endtask

  // Band changes
  task automatic test_band();
    logic [63:0] words [4];
    logic [63:0] value;
    int          id;
    int          status;
    int          spare;

    start_bench();
    load_random_bands(3, 3000);
    src_amp[0] = 1500;
    src_amp[1] = 1700;
    src_inc[1] = 2900;
    src_image_r[1] = 80.0;
    src_amp[2] = 1200;
    src_inc[2] = 700;
    src_amp[3] = 2047;
    enable_channel(0, 8'ha2, SRC_RANDOM);
    enable_channel(1, 8'h82, SRC_TONE);
    enable_channel(2, 8'h00, SRC_MIX);
    enable_channel(3, 8'h00, SRC_RANDOM);
    wait_all_valid();

    // single changes with idle time between them
    for (int k = 0; k < 8; k++) begin
      set_band(k % NCH, (band_sh[k % NCH] + 1 + k / NCH) % 3, id);
      repeat (pick(0, 30)) @(posedge clk_ring);
    end

    // back to back on one channel, then across channels
    set_band(0, (band_sh[0] + 1) % 3, id);
    set_band(0, (band_sh[0] + 1) % 3, id);
    set_band(0, (band_sh[0] + 1) % 3, id);
    set_band(1, (band_sh[1] + 2) % 3, id);
    set_band(2, (band_sh[2] + 1) % 3, id);
    set_band(3, (band_sh[3] + 2) % 3, id);
    set_band(1, (band_sh[1] + 1) % 3, id);

    // words 0 to 2 wait in the buffer, word 3 commits the whole set to the active band
    random_set(words, 3000);
    for (int w = 0; w < 3; w++) begin
      coef_write(2, band_sh[2], w, words[w], status);
    end
    wait_cycles(100);
    coef_write(2, band_sh[2], 3, words[3], status);

    // a band write while the buffer fills reads the old set
    spare = (band_sh[3] + 1) % 3;
    random_set(words, 3000);
    coef_write(3, spare, 0, words[0], status);
    coef_write(3, spare, 1, words[1], status);
    set_band(3, spare, id);
    coef_write(3, spare, 2, words[2], status);
    coef_write(3, spare, 3, words[3], status);

    // the stored words of another band are dropped
    random_set(words, 3000);
    coef_write(1, 0, 0, words[0], status);
    coef_write(1, 1, 1, words[1], status);
    coef_write(1, 0, 3, words[3], status);
    coef_write(1, 1, 3, words[3], status);
    check_set(1, 0);
    check_set(1, 1);

    // a write of the same band reloads the same set
    set_band(2, band_sh[2], id);
    set_band(0, (band_sh[0] + 1) % 3, id);
    settle();
    wait_cycles(100);
    for (int c = 0; c < NCH; c++) begin
      check_status(c);
    end

    if (band_changes < 12) begin
      fail($sformatf("only %0d band swaps were placed on one sample", band_changes));
    end
  endtask

  // Enable and disable
  task automatic test_enable();
    int id;
    int data;

    start_bench();
    load_random_bands(4, 3000);
    for (int c = 0; c < NCH; c++) begin
      src_amp[c] = 1800;
      src_inc[c] = 1500 + 900 * c;
      src_image_r[c] = 50.0;
      src_noise[c] = 20;
    end

    // band change while disabled, then enable
    set_band(0, 2, id);
    enable_channel(0, 8'h62, SRC_RANDOM);
    set_band(1, 3, id);
    src_mode[1] = SRC_TONE;
    set_ctrl(1, 8'h01);
    set_band(2, 1, id);
    src_mode[2] = SRC_RANDOM;
    set_ctrl(2, 8'h01);
    wait_all_valid();
    reg_expect(a_ctrl(0), 8'h63, "CH_CTRL of channel 0");
    reg_expect(a_band(0), 2, "CH_BAND of channel 0");
    wait_cycles(200);

    // constant input until the DC mean of channel 0 has settled
    src_mode[0] = SRC_CONST;
    src_value_i[0] = 731;
    src_value_q[0] = -402;
    wait_cycles(1500);

    // disable in mid-traffic, move the band, enable again with the same input
    disable_channel(0);
    disable_channel(1);
    wait_invalid(0);
    wait_invalid(1);
    check_status(0);
    set_band(0, 3, id);
    set_band(1, 0, id);
    wait_cycles(50);
    set_ctrl(0, 8'h63);
    set_ctrl(1, 8'h01);
    wait_valid(0);
    wait_valid(1);
    src_mode[0] = SRC_RANDOM;
    wait_cycles(300);
    check_status(1);

    // disable and enable as fast as the ring allows
    disable_channel(2);
    set_ctrl(2, 8'h01);
    wait_valid(2);
    disable_channel(2);
    set_band(2, 2, id);
    set_ctrl(2, 8'h01);
    wait_valid(2);

    // DC removal off on one enable, on the next
    src_mode[3] = SRC_RANDOM;
    set_ctrl(3, 8'h01);
    wait_valid(3);
    wait_cycles(100);
    disable_channel(3);
    wait_invalid(3);
    wait_cycles(30);
    set_ctrl(3, 8'h82);
    wait_cycles(20);
    set_ctrl(3, 8'h83);
    wait_valid(3);
    src_mode[3] = SRC_TONE;
    wait_cycles(300);

    // every channel off together, then on with new bands
    for (int c = 0; c < NCH; c++) begin
      disable_channel(c);
    end
    for (int c = 0; c < NCH; c++) begin
      wait_invalid(c);
      check_status(c);
    end
    for (int c = 0; c < NCH; c++) begin
      set_band(c, (band_sh[c] + 1) % 4, id);
    end
    set_ctrl(0, 8'h00);
    set_ctrl(3, 8'h00);
    for (int c = 0; c < NCH; c++) begin
      set_ctrl(c, ctrl_sh[c] | 1);
    end
    wait_all_valid();
    src_mode[0] = SRC_RANDOM;
    src_mode[3] = SRC_RANDOM;
    wait_cycles(300);
    for (int c = 0; c < NCH; c++) begin
      check_status(c);
    end
  endtask

  // Full-scale and saturating inputs
  task automatic test_fullscale();
    logic [63:0] words [4];
    int          id;
    int          hits [NCH][4];
    int          stop;

    start_bench();
    words[0] = {16'h0000, 16'h7fff, 16'h7fff, 16'h7fff};
    words[1] = {16'h8000, 16'h7fff, 16'h8000, 16'h7fff};
    words[2] = {16'h7fff, 16'h7fff, 16'h8000, 16'h8000};
    words[3] = {16'h7fff, 16'h8000, 16'h7fff, 16'h8000};
    load_set(0, 0, words);
    words[0] = {16'hffff, 16'h8000, 16'h8000, 16'h8000};
    words[1] = {16'h7fff, 16'h7fff, 16'h7fff, 16'h7fff};
    words[2] = {16'h8000, 16'h8000, 16'h8000, 16'h8000};
    words[3] = {16'h8000, 16'h7fff, 16'h8000, 16'h7fff};
    load_set(1, 0, words);
    words[0] = {16'h0000, 16'h8000, 16'h4000, 16'h7fff};
    words[1] = {16'h1000, 16'hf000, 16'h2000, 16'he000};
    words[2] = {16'h7fff, 16'h8000, 16'h0000, 16'h7fff};
    words[3] = {16'h3000, 16'hd000, 16'h0000, 16'h0000};
    load_set(2, 0, words);
    plain_set(words, 16384, 0, 0);
    load_set(3, 0, words);

    enable_channel(0, 8'h00, SRC_FULL);
    enable_channel(1, 8'h00, SRC_FULL);
    enable_channel(2, 8'h22, SRC_FULL);
    enable_channel(3, 8'h42, SRC_FULL);
    wait_all_valid();
    for (int c = 0; c < NCH; c++) begin
      for (int k = 0; k < 4; k++) begin
        hits[c][k] = 0;
      end
    end
    stop = cyc + 4000;
    while (cyc < stop) begin
      @(negedge clk_dsp);
      for (int c = 0; c < NCH; c++) begin
        hits[c][0] += (signed14(bf_i[c]) == 8191);
        hits[c][1] += (signed14(bf_i[c]) == -8191);
        hits[c][2] += (signed14(bf_q[c]) == 8191);
        hits[c][3] += (signed14(bf_q[c]) == -8191);
      end
    end
    for (int c = 0; c < NCH; c++) begin
      $display("[%s] channel %0d saturated outputs: i high %0d, i low %0d, q high %0d, q low %0d", test_name, c,
               hits[c][0], hits[c][1], hits[c][2], hits[c][3]);
      for (int k = 0; k < 4; k++) begin
        if (hits[c][k] == 0) begin
          fail($sformatf("channel %0d never reached saturation %0d of its output", c, k));
        end
      end
    end
  endtask

  // Edges of the symmetric output range. Each case is a sample and the one before it. With mu = 0 and
  // DC removal off, one term takes four times an ADC code of the sample and tap D + 1 adds a multiple
  // of 1/512 or 1/256 of a code of the sample before, so the sum rounds to a chosen value (codes of
  // Q2.14, where 16384 is 1.0):
  //   channel 0: a = 16384, b(D+1) = 8           I = 4 i + i' / 512, Q = 4 q - q' / 512
  //   channel 1: a = -16384, b(D+1) = 16         I = -4 i + i' / 256, Q = -4 q - q' / 256
  //   channel 2: b(D) = 16384, b(D+1) = 16j      I = 4 i + q' / 256, Q = -4 q + i' / 256
  //   channel 3: a = 16384j, b(D+1) = 16         I = -4 q + i' / 256, Q = 4 i - q' / 256
  localparam int EDGE_LEAD = 6;
  localparam int EDGE_SPACING = 4;
  localparam int EDGE_ROUNDED [4] = '{-8192, -8193, -8191, 8191};
  localparam int EDGE_OUTPUT [4] = '{-8191, -8191, -8191, 8191};

  // {a real, a imaginary, b(D) real, b(D) imaginary, b(D+1) real, b(D+1) imaginary}
  localparam int EDGE_COEF [NCH][6] = '{
    '{16384, 0, 0, 0, 8, 0},
    '{-16384, 0, 0, 0, 16, 0},
    '{0, 0, 16384, 0, 0, 16},
    '{0, 16384, 0, 0, 16, 0}
  };

  // case k: {i', q', i, q}, rounding I to EDGE_ROUNDED[k] and Q to EDGE_ROUNDED[(k + 1) % 4]
  localparam int EDGE_SAMPLES [NCH][4][4] = '{
    '{'{0, 512, -2048, -2048}, '{-512, -512, -2048, -2048}, '{512, -1536, -2048, 2047}, '{1536, 0, 2047, -2048}},
    '{'{-1024, 1280, 2047, 2047}, '{-1280, 768, 2047, 2047}, '{-768, 256, 2047, -2048}, '{-256, 1024, -2048, 2047}},
    '{'{-1280, 0, -2048, 2047}, '{-768, -256, -2048, 2047}, '{-256, 256, -2048, -2048}, '{-1024, 768, 2047, 2047}},
    '{'{-1024, 256, -2048, 2047}, '{-1280, -256, -2048, 2047}, '{-768, -768, 2047, 2047}, '{-256, 0, -2048, -2048}}
  };

  function automatic void set_tap(inout logic [63:0] words [4], input int k, input int re, input int im);
    words[1 + k / 2][32 * (k % 2) +: 32] = {16'(im), 16'(re)};
  endfunction

  task automatic test_symmetric();
    logic [63:0] words [NCH][4];
    logic [63:0] set_words [4];
    int          id;
    int          start;

    start_bench();
    for (int c = 0; c < NCH; c++) begin
      plain_set(set_words, EDGE_COEF[c][0], EDGE_COEF[c][1], 0);
      set_tap(set_words, centre, EDGE_COEF[c][2], EDGE_COEF[c][3]);
      set_tap(set_words, centre + 1, EDGE_COEF[c][4], EDGE_COEF[c][5]);
      words[c] = set_words;
      load_set(c, 1, set_words);
      set_band(c, 1, id);
      set_ctrl(c, 8'h01);
    end
    wait_all_valid();

    // the cases, each followed by zeros
    tab_len = EDGE_LEAD + 4 * EDGE_SPACING + 8;
    for (int c = 0; c < NCH; c++) begin
      for (int n = 0; n < tab_len; n++) begin
        tab_i[c][n] = 0;
        tab_q[c][n] = 0;
      end
      for (int k = 0; k < 4; k++) begin
        tab_i[c][EDGE_LEAD + EDGE_SPACING * k] = EDGE_SAMPLES[c][k][0];
        tab_q[c][EDGE_LEAD + EDGE_SPACING * k] = EDGE_SAMPLES[c][k][1];
        tab_i[c][EDGE_LEAD + EDGE_SPACING * k + 1] = EDGE_SAMPLES[c][k][2];
        tab_q[c][EDGE_LEAD + EDGE_SPACING * k + 1] = EDGE_SAMPLES[c][k][3];
      end
    end
    start = cyc + 10;
    for (int c = 0; c < NCH; c++) begin
      src_start[c] = start + 5 * c;
      src_mode[c] = SRC_TABLE;
    end
    for (int c = 0; c < NCH; c++) begin
      wait_checked(c, src_start[c] + tab_len - 1);
    end
    for (int c = 0; c < NCH; c++) begin
      src_mode[c] = SRC_ZERO;
    end

    // The model replays each table from the zero history that preceded it, so that a stimulus that
    // misses its rounded value fails here and not only through the outputs.
    for (int c = 0; c < NCH; c++) begin
      chan_state_t st;
      coef_set_t   cs;
      longint      round_i [64];
      longint      round_q [64];
      bit          valid;
      int          out_i;
      int          out_q;

      cs = decode_set(words[c][0], words[c][1], words[c][2], words[c][3]);
      st = reset_state();
      st.en = 1;
      st.armed = 1;
      st.cnt = taps + 3;
      for (int n = 0; n < tab_len; n++) begin
        step(st, cs, taps, tab_i[c][n], tab_q[c][n], valid, out_i, out_q);
        round_i[n] = st.round_i;
        round_q[n] = st.round_q;
      end

      for (int k = 0; k < 4; k++) begin
        int n;
        int m;
        int want_i;
        int want_q;
        n = EDGE_LEAD + EDGE_SPACING * k + 1 + 2 + centre;
        m = src_start[c] + n;
        if (round_i[n] != EDGE_ROUNDED[k] || round_q[n] != EDGE_ROUNDED[(k + 1) % 4]) begin
          fail($sformatf("ch%0d case %0d: the stimulus rounds to i %0d q %0d, not %0d and %0d", c, k, round_i[n],
                         round_q[n], EDGE_ROUNDED[k], EDGE_ROUNDED[(k + 1) % 4]));
        end
        want_i = EDGE_OUTPUT[k];
        want_q = EDGE_OUTPUT[(k + 1) % 4];
        if (!obs_v[c][m % OBS] || obs_i[c][m % OBS] != want_i || obs_q[c][m % OBS] != want_q) begin
          fail($sformatf("ch%0d case %0d: bf%0d (cycle %0d) shows valid %0d i %0d q %0d for sums rounded to %0d and %0d, expected i %0d q %0d",
                         c, k, c, m + 17, obs_v[c][m % OBS], obs_i[c][m % OBS], obs_q[c][m % OBS], round_i[n],
                         round_q[n], want_i, want_q));
        end
        $display("[%s] ch%0d case %0d: i rounds to %0d, bf%0d_i %0d; q rounds to %0d, bf%0d_q %0d", test_name, c, k,
                 round_i[n], c, obs_i[c][m % OBS], round_q[n], c, obs_q[c][m % OBS]);
      end
    end
  endtask

  // Register map, ring frames, coefficient tables and capture RAMs
  task automatic test_ring();
    logic [63:0] words [4];
    logic [63:0] value;
    int          data;
    int          status;
    int          id;
    int          addresses [$];
    int          masks [$];
    frame_t      f;
    bit          got;
    int          unknown_codes [6] = '{0, 3, 4, 7, 12, 15};
    int          capture_words [$] = '{0, 1, 2, 77, 200, 254, 255};
    int          high = 0;

    start_bench();

    // reset values; CAP_DATA's low byte would read a capture RAM, COEF_CMD is write-only
    for (int c = 0; c < NCH; c++) begin
      reg_expect(a_ctrl(c), 8'h00, "CH_CTRL after reset");
      reg_expect(a_band(c), 8'h00, "CH_BAND after reset");
      reg_expect(a_status(c), 8'h00, "CH_STATUS after reset");
      for (int k = 0; k < 8; k++) begin
        reg_expect(A_CORR + 8 * c + k, 8'h00, "CORR after reset");
      end
    end
    for (int k = 0; k < 8; k++) begin
      reg_expect(A_COEF_DATA + k, 8'h00, "COEF_DATA after reset");
    end
    reg_expect(A_COEF_ADDR, 8'h00, "COEF_ADDR after reset");
    reg_expect(A_CAL_CTRL, 8'h00, "CAL_CTRL after reset");
    reg_expect(A_CAL_STATUS, 8'h00, "CAL_STATUS after reset");
    reg_expect(A_TONE_INC, 8'h00, "TONE_INC after reset");
    reg_expect(A_TONE_INC + 1, 8'h00, "TONE_INC after reset");
    reg_expect(A_LMS_SHIFT, 8'h0e, "LMS_SHIFT after reset");
    reg_expect(A_CAP_ADDR, 8'h00, "CAP_ADDR after reset");
    reg_expect(A_CAP_SEL, 8'h00, "CAP_SEL after reset");
    if (CAPTURE_DEPTH > 256) begin
      reg_expect(A_CAP_ADDR_HI, 8'h00, "CAP_ADDR_HI after reset");
    end
    for (int k = 1; k < 4; k++) begin
      reg_expect(A_CAP_DATA + k, 8'h00, "CAP_DATA after reset");
    end

    // read and write, within each register's fields
    addresses = '{A_COEF_ADDR, A_CAL_CTRL, A_TONE_INC, A_TONE_INC + 1, A_LMS_SHIFT, A_CAP_ADDR, A_CAP_SEL};
    masks = '{8'hff, 8'h0f, 8'hff, 8'hff, 8'h1f, 8'hff, 8'h07};
    for (int k = 0; k < 8; k++) begin
      addresses.push_back(A_COEF_DATA + k);
      masks.push_back(8'hff);
    end
    if (CAPTURE_DEPTH > 256) begin
      addresses.push_back(A_CAP_ADDR_HI);
      masks.push_back(8'h01);
    end
    foreach (addresses[k]) begin
      reg_write(addresses[k], 8'h5a & masks[k]);
      reg_expect(addresses[k], 8'h5a & masks[k], "read after write");
      reg_write(addresses[k], 8'ha5 & masks[k]);
      reg_expect(addresses[k], 8'ha5 & masks[k], "read after write");
    end
    coef_data_sh = {8{8'ha5}};
    coef_addr_sh = 8'ha5;

    // bits that no field holds read as 0
    reg_write(A_CAL_CTRL, 8'h7f);
    reg_expect(A_CAL_CTRL, 8'h0f, "CAL_CTRL with unused bits written");
    reg_write(A_LMS_SHIFT, 8'hff);
    reg_expect(A_LMS_SHIFT, 8'h1f, "LMS_SHIFT with unused bits written");
    reg_write(A_CAP_SEL, 8'hff);
    reg_expect(A_CAP_SEL, 8'h07, "CAP_SEL with unused bits written");
    if (CAPTURE_DEPTH > 256) begin
      reg_write(A_CAP_ADDR_HI, 8'hff);
      reg_expect(A_CAP_ADDR_HI, 8'h01, "CAP_ADDR_HI with unused bits written");
      reg_write(A_CAP_ADDR_HI, 8'h00);
    end
    reg_write(A_LMS_SHIFT, 8'h0e);
    reg_write(A_CAL_CTRL, 8'h00);
    reg_write(A_TONE_INC, 8'h00);
    reg_write(A_TONE_INC + 1, 8'h00);
    for (int c = 0; c < NCH; c++) begin
      set_ctrl(c, 8'hae);
      reg_expect(a_ctrl(c), 8'ha2, "CH_CTRL read after write");
      set_band(c, 8'hff, id);
      reg_expect(a_band(c), 8'h3f, "CH_BAND read after write");
      set_ctrl(c, 8'h52);
      reg_expect(a_ctrl(c), 8'h52, "CH_CTRL read after write");
      set_ctrl(c, 8'h00);
      set_band(c, 8'h2a, id);
      reg_expect(a_band(c), 8'h2a, "CH_BAND read after write");
      set_band(c, 8'h15, id);
      reg_expect(a_band(c), 8'h15, "CH_BAND read after write");
      set_band(c, 0, id);
    end

    // read-only registers answer OK and keep their values
    reg_write(A_ID, 8'h33);
    reg_expect(A_ID, 8'h1c, "ID after a write");
    reg_write(A_TAPS, 8'h33);
    reg_expect(A_TAPS, taps, "TAPS after a write");
    reg_write(A_CAL_STATUS, 8'h33);
    reg_expect(A_CAL_STATUS, 8'h00, "CAL_STATUS after a write");
    for (int c = 0; c < NCH; c++) begin
      reg_write(a_status(c), 8'h33);
      reg_expect(a_status(c), 8'h00, "CH_STATUS after a write");
      reg_write(A_CORR + 8 * c + 3, 8'h33);
      reg_expect(A_CORR + 8 * c + 3, 8'h00, "CORR after a write");
    end
    reg_write(A_CAP_DATA, 8'h33);
    reg_write(A_CAP_DATA + 2, 8'h33);
    reg_expect(A_CAP_DATA + 2, 8'h00, "CAP_DATA after a write");

    // unmapped addresses are answered ERROR and change nothing
    addresses = '{'h0002, 'h000f, 'h0013, 'h001f, 'h0050, 'h008a, 'h0090, 'h00a5, 'h00bf, 'h00e3, 'h00e8,
                  'h00ff, 'h0100, 'h1011, 'h4088, 'h8000, 'hffff};
    // CAP_ADDR_HI exists in the deep top alone
    if (CAPTURE_DEPTH == 256) begin
      addresses.push_back(A_CAP_ADDR_HI);
    end
    foreach (addresses[k]) begin
      reg_read(addresses[k], data, ERROR);
      reg_write(addresses[k], 8'h3c, ERROR);
    end
    reg_expect(A_ID, 8'h1c, "ID after unmapped writes");
    reg_expect(a_band(0), 8'h00, "CH_BAND after unmapped writes");
    reg_expect(A_COEF_ADDR, 8'ha5, "COEF_ADDR after unmapped writes");
    reg_expect(A_COEF_DATA, 8'ha5, "COEF_DATA after unmapped writes");
    reg_expect(A_LMS_SHIFT, 8'h0e, "LMS_SHIFT after unmapped writes");

    // unknown codes for this node
    foreach (unknown_codes[k]) begin
      int code;
      code = unknown_codes[k];
      ring_access(code, A_TONE_INC, 8'h77, status, data);
      if (status != ERROR) begin
        fail($sformatf("code %0h with hop count 0 answered %s, expected ERROR", code, code_text(status)));
      end
    end
    reg_expect(A_TONE_INC, 8'h00, "TONE_INC after unknown codes");

    // frames for other nodes pass one cycle later, requests with one hop less
    for (int k = 0; k < 32; k++) begin
      int  hop;
      int  code;
      bit  gaps;
      hop = (k < 15) ? k + 1 : (k < 24) ? pick(0, 15) : pick(1, 15);
      code = (k < 15) ? ((k % 2) ? WR : RD) : (k < 24) ? pick(8, 11) : unknown_codes[k % 6];
      gaps = (k % 3 == 2);
      ring_flush("before a frame for another node");
      ring_frame((hop << 4) | code, pick(0, 65535), pick(0, 255), gaps);
      begin
        logic [7:0] sent [4];
        int         sent_at [4];
        for (int b = 0; b < 4; b++) begin
          sent_at[b] = sent_rc[b];
        end
        ring_wait(20, f, got);
        if (!got) begin
          fail($sformatf("frame for hop %0d code %0h was not forwarded", hop, code));
        end else begin
          int want;
          want = (code >= OK && code <= ERROR) ? ((hop << 4) | code) : (((hop - 1) << 4) | code);
          if (f.b[0] != want[7:0]) begin
            fail($sformatf("forwarded header %02h, expected %02h", f.b[0], want[7:0]));
          end
          // the monitor stamps a byte with the edge that launched it, one before the next node takes it
          for (int b = 0; b < 4; b++) begin
            if (f.rc[b] != sent_at[b]) begin
              fail($sformatf("byte %0d of a forwarded frame reached the next node %0d cycles after it arrived, not 1", b,
                             f.rc[b] + 1 - sent_at[b]));
            end
          end
        end
      end
    end
    ring_flush("after forwarding");
    ring_frame((2 << 4) | WR, A_TONE_INC, 8'h66, 0);
    ring_wait(20, f, got);
    reg_expect(A_TONE_INC, 8'h00, "TONE_INC after a write for another node");

    // a request that arrives while a response is owed is dropped
    ring_frame(RD, A_ID, 0, 0);
    ring_frame(WR, A_TONE_INC, 8'h99, 0);
    ring_wait(100, f, got);
    if (!got || f.b[0] != OK || f.b[3] != 8'h1c) begin
      fail("the first of two requests was not answered");
    end
    repeat (60) @(posedge clk_ring);
    ring_flush("after a dropped request");
    reg_expect(A_TONE_INC, 8'h00, "TONE_INC after a dropped request");

    // so is a frame for another node
    ring_frame(RD, A_TAPS, 0, 0);
    ring_frame((5 << 4) | OK, A_ID, 8'h42, 0);
    ring_wait(100, f, got);
    if (!got || f.b[0] != OK || f.b[3] != taps) begin
      fail("a request followed by a frame for another node was not answered");
    end
    repeat (60) @(posedge clk_ring);
    ring_flush("after a frame dropped while a response was owed");

    // requests with gaps between their bytes
    for (int k = 0; k < 6; k++) begin
      ring_access(WR, A_TONE_INC + 1, 8'h10 + k, status, data, 1);
      ring_access(RD, A_TONE_INC + 1, 0, status, data, 1);
      if (status != OK || data != 8'h10 + k) begin
        fail($sformatf("read with gaps gave %s %02h", code_text(status), data));
      end
    end
    reg_write(A_TONE_INC + 1, 8'h00);

    // coefficient tables loaded with every channel disabled, read back, then used
    for (int c = 0; c < NCH; c++) begin
      for (int b = 0; b < 2; b++) begin
        random_set(words, 2500);
        load_set(c, 20 + b, words);
      end
    end
    for (int c = 0; c < NCH; c++) begin
      check_set(c, 20);
      check_set(c, 21);
    end
    random_set(words, 2500);
    coef_write(2, 21, 0, words[0], status);
    coef_read(2, 21, 0, value);
    coef_write(2, 21, 3, words[3], status);
    check_set(2, 21);
    for (int c = 0; c < NCH; c++) begin
      set_band(c, 20 + c % 2, id);
    end
    tone_inc_sh = 16'h0F5B;
    reg_write(A_TONE_INC, 8'h5B);
    reg_write(A_TONE_INC + 1, 8'h0F);
    reg_write(A_LMS_SHIFT, 8'h0e);
    tone_sources(1600, 10);
    for (int c = 0; c < NCH; c++) begin
      enable_channel(c, 8'h00, SRC_TONE);
    end
    wait_all_valid();
    wait_cycles(100);
    for (int c = 0; c < NCH; c++) begin
      check_status(c);
    end

    // A calibration run over every channel fills the capture RAMs. In the deep top, word 511 comes
    // right after word 255 with CAP_ADDR unchanged, so CAP_ADDR_HI alone moves the read.
    cal_run(4'hf, PH_NONE, 0, 0, 1);
    if (CAPTURE_DEPTH > 256) begin
      capture_words = '{0, 1, 2, 77, 200, 254, 255, 511, 256, 257, 300, 383, 444, 510, 255, 511};
    end
    foreach (capture_words[k]) begin
      int n;
      n = capture_words[k];
      reg_write(A_CAP_ADDR, n % 256);
      if (n / 256 != high) begin
        high = n / 256;
        reg_write(A_CAP_ADDR_HI, high);
      end
      for (int sel = 0; sel < 8; sel++) begin
        logic [31:0] want;
        logic [31:0] seen;
        want = capture_want(sel, n, cal_T);
        reg_write(A_CAP_SEL, sel);
        for (int b = 0; b < 4; b++) begin
          reg_read(A_CAP_DATA + b, data);
          seen[8 * b +: 8] = data[7:0];
        end
        if (seen != want) begin
          string where;
          where = "";
          // name the sample that the word holds, to tell an address or timing fault from a data fault
          for (int t = cyc - OBS + 100; t <= cyc; t++) begin
            for (int other_c = 0; other_c < NCH; other_c++) begin
              logic [31:0] other;
              if (sel % 2 == 0) begin
                other = {1'b1, 3'b000, 12'(adc_hist_q[other_c][t % OBS]), 4'b0000, 12'(adc_hist_i[other_c][t % OBS])};
              end else begin
                other = {obs_v[other_c][(t + 2 + centre) % OBS], 1'b0, 14'(obs_q[other_c][(t + 2 + centre) % OBS]),
                         2'b00, 14'(obs_i[other_c][(t + 2 + centre) % OBS])};
              end
              if (other == seen && where.len() < 60) begin
                where = {where, $sformatf(" ch%0d:%0d", other_c, t - cal_T)};
              end
            end
          end
          fail($sformatf("capture RAM %0d word %0d reads %08h, expected %08h (the word of the sample at capture start%s)",
                         sel, n, seen, want, where.len() ? {" +", where} : " not found"));
        end
      end
    end
    // reads carry a data byte of their own, which must not reach CAP_SEL
    reg_expect(A_CAP_SEL, 7, "CAP_SEL");
    reg_expect(A_CAP_SEL, 7, "CAP_SEL read again");
    reg_expect(A_CAP_ADDR, 255, "CAP_ADDR");
    if (CAPTURE_DEPTH > 256) begin
      reg_expect(A_CAP_ADDR_HI, 1, "CAP_ADDR_HI");
    end
    begin
      logic [31:0] seen;
      for (int b = 0; b < 4; b++) begin
        reg_read(A_CAP_DATA + b, data);
        seen[8 * b +: 8] = data[7:0];
      end
      if (seen != capture_want(7, CAPTURE_DEPTH - 1, cal_T)) begin
        fail($sformatf("CAP_DATA after reads of CAP_SEL gives %08h, expected %08h", seen,
                       capture_want(7, CAPTURE_DEPTH - 1, cal_T)));
      end
    end
    for (int c = 0; c < NCH; c++) begin
      check_status(c);
    end
  endtask

  // Calibration with LMS write-back while traffic runs
  task automatic test_calib();
    logic [63:0] words [4];
    int          first_corr [NCH][4];
    int          status;
    longint      image;
    int          id;
    int          address;
    int          base_swap [2];
    int          swap [2];
    logic [1:0]  moved;
    int          pass;

    start_bench();
    for (int c = 0; c < NCH; c++) begin
      for (int b = 0; b < 4; b++) begin
        random_set(words, 400);
        words[0][47:32] = 16'(pick(-2000, 2000));
        load_set(c, b, words);
      end
    end
    // a step with a non-zero low byte, so that the phase's low bits carry into the table index
    tone_inc_sh = 16'h10A7;
    reg_write(A_TONE_INC, 8'hA7);
    reg_write(A_TONE_INC + 1, 8'h10);
    reg_expect(A_LMS_SHIFT, 8'h0e, "LMS_SHIFT");
    // written anyway, so that a wrong reset value shows once and not in every later check
    reg_write(A_LMS_SHIFT, 8'h0e);
    tone_sources(1500, 15);
    for (int c = 0; c < NCH; c++) begin
      enable_channel(c, 8'ha2, SRC_TONE);
    end
    wait_all_valid();
    wait_cycles(200);

    // two runs, each lowering the image; the second gives the pass length from its write-back swaps
    cal_run(4'h3, PH_NONE, 0, 0, 1);
    first_corr = cal_corr;
    cal_run(4'h3, PH_NONE, 0, 0);
    if (id_lo[cal_wb_id[0]] < 0 || id_lo[cal_wb_id[0]] != id_hi[cal_wb_id[0]] || id_lo[cal_wb_id[1]] < 0 ||
        id_lo[cal_wb_id[1]] != id_hi[cal_wb_id[1]]) begin
      fail("bench: the write-back swaps of channels 0 and 1 could not be placed on one sample");
    end
    pass = id_lo[cal_wb_id[1]] - id_lo[cal_wb_id[0]];
    $display("[%s] write-back swaps %0d and %0d cycles after capture start, a pass of %0d cycles", test_name,
             id_lo[cal_wb_id[0]] - cal_T, id_lo[cal_wb_id[1]] - cal_T, pass);
    wait_cycles(CAPTURE_DEPTH + 144);
    for (int c = 0; c < 2; c++) begin
      image = output_image(c, model_m[c] - CAPTURE_DEPTH - 44);
      $display("[%s] channel %0d image power: %0d, %0d, then %0d at the output", test_name, c,
               image_power(first_corr[c]), image_power(cal_corr[c]), image);
      if (image_power(cal_corr[c]) >= image_power(first_corr[c]) || image >= image_power(cal_corr[c])) begin
        fail($sformatf("channel %0d image did not fall after each run", c));
      end
    end

    // a band write in each phase of a run
    cal_run(4'h1, PH_BEFORE, 0, 1);
    cal_run(4'h1, PH_CAPTURE, 0, 2);
    cal_run(4'h2, PH_CORRELATE, 1, 2);
    cal_run(4'h3, PH_AFTER_FIRST, 1, 3);

    // Both ends of the abort window. Edge T ends cycle T, whose band is latched. A write on edge
    // T - 1 gives the band of the run, one on edge T aborts it, and so do those around the tone's fall.
    cal_aim_edge = -1;
    cal_run(4'h1, PH_AIMED_FINISH, 0, 0);
    cal_aim_edge = 0;
    cal_run(4'h1, PH_AIMED_ABORT, 0, 1);
    for (int k = -1; k <= 1; k++) begin
      cal_aim_edge = CAPTURE_DEPTH + 20 + centre + k;
      cal_run(4'h1, PH_AIMED_ABORT, 0, (band_sh[0] + 1) % 4);
    end
    cal_aim_edge = RUN_WRITE_EDGE + centre - 1;
    cal_run(4'h3, PH_AIMED_ABORT, 0, 3);
    cal_aim_edge = RUN_WRITE_EDGE + centre + 1;
    cal_run(4'h3, PH_AIMED_FINISH, 0, 0);
    cal_aim_edge = RUN_WRITE_EDGE + centre + pass - 2;
    cal_run(4'h3, PH_AIMED_FINISH, 1, 0);

    // masked channels disabled during capture are skipped
    for (int run = 0; run < 2; run++) begin
      int disabled;
      disabled = (run == 0) ? 4'hA : 4'h5;
      cal_run(4'hF, PH_DISABLE, disabled, 0);
      for (int c = 0; c < NCH; c++) begin
        if (disabled[c]) begin
          src_mode[c] = SRC_ZERO;
          set_ctrl(c, ctrl_sh[c] | 1);
        end
      end
      for (int c = 0; c < NCH; c++) begin
        if (disabled[c]) begin
          wait_valid(c);
          src_mode[c] = SRC_TONE;
        end
      end
    end

    // ring words left in the buffer are dropped by the write-back
    random_set(words, 400);
    coef_write(0, band_sh[0], 1, words[1], status);
    cal_run(4'h1, PH_NONE, 0, 0);
    words[3] = ram_sh[0][band_sh[0] * 4 + 3] ^ 64'h0000_0010_0000_0020;
    coef_write(0, band_sh[0], 3, words[3], status);
    check_set(0, band_sh[0]);
    wait_cycles(100);

    // Channel 3 writes back into band 35 after channel 2's pass, which a ring read of channel 2
    // moves by a few cycles. Bit 5 of the latched band must hold through the whole run.
    random_set(words, 400);
    words[0][47:32] = 16'(pick(-2000, 2000));
    load_set(3, 35, words);
    set_band(3, 35, id);
    address = ((band_sh[2] + 1) % 4) * 4 + 1;
    shifted_pass_attempt(-1, address, base_swap[0], base_swap[1]);
    moved = 0;
    for (int aim = base_swap[0] - 65; aim <= base_swap[0] - 60; aim++) begin
      shifted_pass_attempt(aim, address, swap[0], swap[1]);
      if (swap[1] >= 0 && base_swap[1] >= 0) begin
        moved[(swap[1] - base_swap[1]) & 1] = 1;
      end
    end
    if (moved != 2'b11) begin
      fail("bench: the ring reads did not move channel 3's write-back by both an even and an odd count of cycles");
    end
  endtask

  // A run over channels 2 and 3 with a ring read of channel 2 whose request is taken about aim
  // cycles after capture start, or with none for an aim below 0. Gives each channel's write-back
  // swap in cycles after capture start, or -1 where it was not placed on one sample.
  task automatic shifted_pass_attempt(input int aim, input int address, output int swap_channel2,
                                      output int swap_channel3);
    int          T;
    int          rc_last;
    int          status;
    int          data;
    int          latched [2];
    int          ids [2];
    int          corr [2][4];
    bit          skipped;
    logic [63:0] words [2][4];
    logic [63:0] value;

    for (int k = 0; k < 2; k++) begin
      latched[k] = band_sh[2 + k];
    end
    if (coef_addr_sh != address) begin
      reg_write(A_COEF_ADDR, address);
      coef_addr_sh = address;
    end
    // the request's last byte is taken at ring edge rc_last, and the clk_dsp side takes it about nine
    // cycles later
    start_aimed_run(4'hC, (aim >= 0) ? 9 - aim : 0, rc_last, T);
    wait_tone_fall(T, 0);
    for (int k = 0; k < 2; k++) begin
      cal_expect(2 + k, T, latched[k], skipped, corr[k], words[k]);
      if (skipped) begin
        fail($sformatf("bench: channel %0d capture not all valid", 2 + k));
      end
      ids[k] = ev_add(2 + k, EV_RELOAD, model_m[2 + k] + 1, INF, 1,
                      set_index(decode_set(words[k][0], words[k][1], words[k][2], words[k][3])), -1, -1, -1,
                      "write-back");
    end
    if (aim >= 0) begin
      wait_ring_edge(rc_last - 3);
      reg_write(A_COEF_CMD, 2);
      for (int k = 0; k < 8; k++) begin
        reg_read(A_COEF_DATA + k, data);
        value[8 * k +: 8] = data[7:0];
      end
      coef_data_sh = value;
      if (value != ram_sh[2][address]) begin
        fail($sformatf("channel 2 coefficient word %0d read during a run gives %016h, expected %016h", address, value,
                       ram_sh[2][address]));
      end
    end
    poll_idle(status);
    for (int k = 0; k < 2; k++) begin
      ev_set_hi(ids[k], acc_resp_dc + 12);
    end
    if (status != 8'h02) begin
      fail($sformatf("CAL_STATUS reads %02h at the end of the run, expected 02", status));
    end
    tone_allowed = 0;
    for (int k = 0; k < 2; k++) begin
      for (int w = 0; w < 4; w++) begin
        ram_sh[2 + k][latched[k] * 4 + w] = words[k][w];
      end
      buf_mask[2 + k] = 0;
      check_corr(2 + k, corr[k]);
    end
    for (int k = 0; k < 2; k++) begin
      wait_resolved(ids[k]);
      check_set(2 + k, latched[k]);
    end
    swap_channel2 = (id_lo[ids[0]] == id_hi[ids[0]]) ? id_lo[ids[0]] - T : -1;
    swap_channel3 = (id_lo[ids[1]] == id_hi[ids[1]]) ? id_lo[ids[1]] - T : -1;
    $display("[%s] ring read aimed at %0d: write-back swaps of channels 2 and 3 at %0d and %0d", test_name, aim,
             swap_channel2, swap_channel3);
  endtask

  // Band writes aimed at the write-back's own reload
  int d_wb = 0;
  int d_bw = 0;
  int d_en = 0;
  int d_second = 0;

  // calibration run whose capture starts lead cycles after ring edge rc_last
  task automatic start_aimed_run(input int mask, input int lead, output int rc_last, output int T);
    cal_start(mask);
    wait_tone_req();
    tone_ack = 1'b1;
    rc_last = rcyc + 8;
    while (ring_edge_cycle(rc_last) + lead < cyc + 12) begin
      rc_last = rc_last + 1;
    end
    T = ring_edge_cycle(rc_last) + lead;
    while (cyc + 1 < T) begin
      @(negedge clk_dsp);
    end
    pulse_tone_sync();
    cal_T = T;
  endtask

  task automatic wb_attempt(input int c, input int offset, input int band, input bit disable_instead, output int gap,
                            output bit restarted);
    int          T;
    int          L;
    int          status;
    int          rdata;
    int          rc_last;
    int          id_wb;
    int          id_band;
    int          id_off;
    int          corr [4];
    bit          skipped;
    logic [63:0] words [4];
    int          old_set;
    int          new_set;
    int          request;
    int          response;
    int          write_edge;

    gap = INF;
    restarted = 0;
    L = band_sh[c];

    // the band write is taken at ring edge rc_last, its swap d_bw cycles later
    start_aimed_run(1 << c, d_bw - d_wb - offset, rc_last, T);

    wait_tone_fall(T, 0);
    cal_expect(c, T, L, skipped, corr, words);
    old_set = band_content(c, L);
    new_set = set_index(decode_set(words[0], words[1], words[2], words[3]));
    id_wb = ev_add(c, EV_RELOAD, model_m[c] + 1, INF, 0, new_set, -1, -1, -1, "write-back");
    wait_ring_edge(rc_last - 3);
    id_band = -1;
    id_off = -1;
    if (disable_instead) begin
      id_off = ev_add(c, EV_VALID_OFF, first_changed_sample(), INF, 1, -1, -1, -1, ctrl_sh[c] & 8'hfe, "disable");
      ring_access(WR, a_ctrl(c), ctrl_sh[c] & 8'hfe, status, rdata);
      ctrl_sh[c] = ctrl_sh[c] & 8'hfe;
      ev_set_hi(id_off, acc_resp_dc + 4);
    end else begin
      id_band = ev_add(c, EV_RELOAD, first_changed_sample(), INF, 1, (band == L) ? old_set : band_content(c, band),
                       (band == L) ? new_set : -1, -1, -1, $sformatf("band%0d", band));
      ring_access(WR, a_band(c), band, status, rdata);
      band_sh[c] = band;
      ev_set_hi(id_band, acc_resp_dc + 20);
      request = acc_rq_dc;
      response = acc_resp_dc;
      write_edge = earliest_write_edge(acc_rq_rc);
    end
    if (status != OK) begin
      fail($sformatf("write during the write-back answered %s", code_text(status)));
    end
    if (acc_rq_rc != rc_last) begin
      fail($sformatf("bench: request taken at ring edge %0d, aimed at %0d", acc_rq_rc, rc_last));
    end

    poll_idle(status);
    ev_set_hi(id_wb, acc_resp_dc + 12);
    if (status == 8'h02) begin
      for (int w = 0; w < 4; w++) begin
        ram_sh[c][L * 4 + w] = words[w];
      end
      buf_mask[c] = 0;
      check_corr(c, corr);
    end else if (status == 8'h04) begin
      ev_set_hi(id_wb, model_m[c] + 1);
    end else begin
      fail($sformatf("CAL_STATUS reads %02h after a run, expected 02 or 04", status));
    end
    tone_allowed = 0;
    wait_resolved(id_wb);
    if (id_band >= 0) begin
      check_swap_bounds(id_band, request, response, $sformatf("band write %0d cycles from the write-back swap", offset));
      note_band_change(id_band, write_edge, $sformatf("band write aimed %0d cycles from the write-back swap", offset));
    end
    wait_resolved(id_off);
    if (status == 8'h04 && id_lo[id_wb] >= 0 && !id_unfired[id_wb]) begin
      fail("an aborted run reloaded its write-back");
    end
    if (!disable_instead && id_lo[id_wb] >= 0 && !id_unfired[id_wb] && id_lo[id_band] >= 0) begin
      gap = id_lo[id_band] - id_hi[id_wb];
    end
    restarted = (status == 8'h02 && id_unfired[id_wb] && !disable_instead);
    $display("[%s] aim %0d: status %02h, write-back swap %0d..%0d, band swap %0d..%0d", test_name, offset, status,
             id_lo[id_wb], id_hi[id_wb], id_band >= 0 ? id_lo[id_band] : -1, id_band >= 0 ? id_hi[id_band] : -1);
    if (disable_instead) begin
      src_mode[c] = SRC_ZERO;
      set_ctrl(c, ctrl_sh[c] | 1);
      wait_valid(c);
      src_mode[c] = SRC_TONE;
    end
    check_set(c, L);
  endtask

  // A masked channel disabled after its capture and enabled again close to its own write-back.
  // The write-back's requests open the gate, and the enable reload must still swap at the eighth
  // sample after the first enabled one, or later when the write-back's commit to the current band
  // ends before that swap and restarts the reload. With an earlier channel in the mask, the target's band
  // moves after that channel's write-back, so its own commit goes to a band that is not current
  // and must leave the enable reload alone.
  task automatic wb_enable_attempt(input int c, input int offset, input int first = -1);
    int          T;
    int          L;
    int          L_first;
    int          status;
    int          rdata;
    int          rc_last;
    int          id;
    int          id_on;
    int          id_enable;
    int          id_first;
    int          corr [4];
    int          corr_first [4];
    bit          skipped;
    logic [63:0] words [4];
    logic [63:0] words_first [4];
    int          old_set;
    int          new_set;
    int          value;
    int          aim;

    L = band_sh[c];
    L_first = (first >= 0) ? band_sh[first] : 0;
    aim = (first >= 0) ? d_second : d_wb;

    // the enable is taken at ring edge rc_last, its first enabled sample d_en cycles later
    start_aimed_run((1 << c) | ((first >= 0) ? (1 << first) : 0), d_en - aim - offset, rc_last, T);

    wait_tone_fall(T, 0);
    disable_channel(c);
    cal_expect(c, T, L, skipped, corr, words);
    old_set = band_content(c, L);
    new_set = set_index(decode_set(words[0], words[1], words[2], words[3]));
    if (first >= 0) begin
      cal_expect(first, T, L_first, skipped, corr_first, words_first);
      id_first = ev_add(first, EV_RELOAD, model_m[first] + 1, INF, 1,
                        set_index(decode_set(words_first[0], words_first[1], words_first[2], words_first[3])), -1, -1,
                        -1, "write-back");
      while (!ev_taken(id_first) && cyc < T + 3 * aim) begin
        @(negedge clk_dsp);
      end
      if (!ev_taken(id_first)) begin
        fail($sformatf("the write-back of channel %0d never showed at the outputs", first));
      end
      set_band(c, (L + 1) % 3, id);
      old_set = band_content(c, band_sh[c]);
      new_set = old_set;
    end
    wait_ring_edge(rc_last - 3);
    value = ctrl_sh[c] | 1;
    id_on = ev_add(c, EV_VALID_ON, first_changed_sample(), INF, 1, -1, -1, -1, value, "enable");
    id_enable = ev_add(c, EV_ENABLE, first_changed_sample(), INF, 1, old_set, (new_set == old_set) ? -1 : new_set,
                       -1, -1, "enable-reload");
    // A commit to the current band can restart the enable reload, and the restarted reload swaps at
    // most seven edges after the start. A commit to a band that is no longer current must not.
    if (first < 0) begin
      ev_set_late(id_enable, 7);
    end
    ring_access(WR, a_ctrl(c), value, status, rdata);
    if (status != OK) begin
      fail($sformatf("enable during the write-back answered %s", code_text(status)));
    end
    if (acc_rq_rc != rc_last) begin
      fail($sformatf("bench: enable taken at ring edge %0d, aimed at %0d", acc_rq_rc, rc_last));
    end
    ctrl_sh[c] = value;
    ev_set_hi(id_on, acc_resp_dc + 20);
    ev_set_hi(id_enable, acc_resp_dc + 32);

    poll_idle(status);
    if (first >= 0) begin
      ev_set_hi(id_first, acc_resp_dc);
    end
    if (status != 8'h02) begin
      fail($sformatf("CAL_STATUS reads %02h after a run, expected 02", status));
    end
    for (int w = 0; w < 4; w++) begin
      ram_sh[c][L * 4 + w] = words[w];
    end
    buf_mask[c] = 0;
    check_corr(c, corr);
    if (first >= 0) begin
      for (int w = 0; w < 4; w++) begin
        ram_sh[first][L_first * 4 + w] = words_first[w];
      end
      buf_mask[first] = 0;
      check_corr(first, corr_first);
    end
    tone_allowed = 0;
    wait_resolved(id_on);
    wait_resolved(id_enable);
    $display("[%s] ch%0d enable aim %0d: first enabled sample %0d..%0d, write-back swap aimed at %0d, enable swap %0d..%0d",
             test_name, c, offset, id_lo[id_on], id_hi[id_on], T + aim, id_lo[id_enable], id_hi[id_enable]);
    check_set(c, L);
    if (first >= 0) begin
      check_set(first, L_first);
      set_band(c, L, id);
    end
  endtask

  // rst_dsp_n during the write-back of band L: each of its words is old or new,
  // and every other band keeps its words
  task automatic wb_reset_attempt(input int offset);
    int          T;
    int          L;
    int          first_rc;
    int          corr [4];
    bit          skipped;
    logic [63:0] words [4];
    logic [63:0] old_words [3][4];
    int          id;
    logic [63:0] value;

    L = band_sh[0];
    for (int b = 0; b < 3; b++) begin
      for (int w = 0; w < 4; w++) begin
        old_words[b][w] = ram_sh[0][b * 4 + w];
      end
    end
    cal_start(4'h1);
    tone_capture(4, T);
    cal_T = T;
    wait_tone_fall(T, 0);
    cal_expect(0, T, L, skipped, corr, words);
    while (cyc < T + d_wb + offset - 1) begin
      @(negedge clk_dsp);
    end
    #(1.3ns);
    pulse_resets(1, 0, 200000);
    tone_ack = 1'b0;
    tone_allowed = 0;
    ready_edge(1, 0, first_rc);
    wait_ring_edge(first_rc);
    for (int b = 0; b < 3; b++) begin
      for (int w = 0; w < 4; w++) begin
        coef_read(0, b, w, value, 0);
        if (b == L && value != old_words[b][w] && value != words[w]) begin
          fail($sformatf("word %0d of band %0d reads %016h after a reset in its write-back, neither %016h nor %016h",
                         w, b, value, old_words[b][w], words[w]));
        end
        if (b != L && value != old_words[b][w]) begin
          fail($sformatf("word %0d of band %0d changed to %016h in a reset during the write-back of band %0d",
                         w, b, value, L));
        end
        ram_sh[0][b * 4 + w] = value;
      end
    end
    $display("[%s] reset %0d cycles from the write-back swap: band %0d words %s%s%s%s", test_name, offset, L,
             ram_sh[0][L * 4] == words[0] ? "n" : "o", ram_sh[0][L * 4 + 1] == words[1] ? "n" : "o",
             ram_sh[0][L * 4 + 2] == words[2] ? "n" : "o", ram_sh[0][L * 4 + 3] == words[3] ? "n" : "o");

    // set up again after the reset
    tone_inc_sh = 4096;
    lms_shift_sh = 18;
    reg_write(A_TONE_INC, 8'h00);
    reg_write(A_TONE_INC + 1, 8'h10);
    reg_write(A_LMS_SHIFT, lms_shift_sh);
    set_band(0, L, id);
    enable_channel(0, 8'h00, SRC_TONE);
    wait_valid(0);
    wait_cycles(40);
  endtask

  task automatic test_wbswap();
    logic [63:0] words [4];
    int          id;
    int          gap;
    bit          restarted;
    int          three_sets [NCH];
    int          restarts;
    int          offsets [$];

    start_bench();
    for (int c = 0; c < NCH; c++) begin
      for (int b = 0; b < 3; b++) begin
        random_set(words, 500);
        if (centre % 2 == 0) begin
          words[1 + centre / 2][31:0] = '0;
        end else begin
          words[1 + centre / 2][63:32] = '0;
        end
        load_set(c, b, words);
      end
    end
    tone_inc_sh = 4096;
    reg_write(A_TONE_INC, 8'h00);
    reg_write(A_TONE_INC + 1, 8'h10);
    lms_shift_sh = 18;
    reg_write(A_LMS_SHIFT, 18);
    tone_sources(1500, 0);
    for (int c = 0; c < NCH; c++) begin
      src_image_r[c] = 300.0 - 50.0 * c;
      src_image_i[c] = -200.0 + 70.0 * c;
      enable_channel(c, 8'h42, SRC_TONE);
    end
    wait_all_valid();

    // band-write latency and the write-back's place in a run
    set_band(0, 1, id);
    begin
      int request;
      request = acc_rq_dc;
      wait_resolved(id);
      d_bw = id_lo[id] - request;
    end
    set_band(0, 0, id);
    wait_cycles(40);
    cal_run(4'h1, PH_NONE, 0, 0);
    wait_resolved(cal_wb_id[0]);
    d_wb = id_lo[cal_wb_id[0]] - cal_T;
    $display("[%s] band write swaps %0d cycles after its request is taken, write-back swaps %0d cycles after capture start",
             test_name, d_bw, d_wb);
    if (id_lo[cal_wb_id[0]] < 0 || id_lo[cal_wb_id[0]] != id_hi[cal_wb_id[0]]) begin
      fail("the write-back swap could not be placed on one sample");
    end

    // Aims before the write-back's swap restart its reload. Aims -4 to -1 rewrite the
    // latched band during the commit, which must give the whole old or new set.
    // Aims 7 to 11 swap again while the old set is still in flight, so a third set is needed.
    restarts = 0;
    for (int c = 0; c < NCH; c++) begin
      if (c == 0) begin
        offsets = '{-14, -11, -9, -7, -5, -4, -3, -2, -1, 7, 8, 9, 10, 11};
      end else begin
        offsets = '{-9, -5, -3, 8, 10};
      end
      three_sets[c] = 0;
      foreach (offsets[k]) begin
        wb_attempt(c, offsets[k], (offsets[k] >= -4 && offsets[k] <= -1) ? 0 : 1, 0, gap, restarted);
        if (gap > 0 && gap < 12) begin
          three_sets[c] = three_sets[c] + 1;
        end
        restarts = restarts + restarted;
        if (band_sh[c] != 0) begin
          set_band(c, 0, id);
        end
        wait_cycles(40);
      end
      $display("[%s] channel %0d: %0d swaps within 12 cycles of the write-back swap", test_name, c, three_sets[c]);
      if (three_sets[c] == 0) begin
        fail($sformatf("no band swap on channel %0d landed within 12 cycles after a write-back swap", c));
      end
    end
    $display("[%s] %0d band writes restarted a write-back reload", test_name, restarts);
    if (restarts == 0) begin
      fail("no band write restarted a write-back reload");
    end

    // a disable while the write-back's request is open: the request completes
    wb_attempt(0, -12, 0, 1, gap, restarted);
    wait_cycles(100);

    // enable of a masked channel close to its write-back swap
    disable_channel(0);
    wait_invalid(0);
    wait_cycles(30);
    src_mode[0] = SRC_ZERO;
    set_ctrl(0, ctrl_sh[0] | 1);
    wait_resolved(ctrl_on_id);
    d_en = id_lo[ctrl_on_id] - ctrl_request;
    wait_valid(0);
    src_mode[0] = SRC_TONE;
    $display("[%s] first enabled sample %0d cycles after the enable request is taken", test_name, d_en);
    for (int c = 0; c < NCH; c++) begin
      offsets = (c == 0) ? '{-5, -4, -3, -2, -1, 0, 1, 2, 3, 4} : '{2, 4};
      foreach (offsets[k]) begin
        wb_enable_attempt(c, offsets[k]);
        wait_cycles(40);
      end
    end

    // the same with the target's band moved after an earlier channel's write-back
    cal_run(4'h5, PH_NONE, 0, 0);
    wait_resolved(cal_wb_id[2]);
    d_second = id_lo[cal_wb_id[2]] - cal_T;
    $display("[%s] the second channel's write-back swaps %0d cycles after capture start", test_name, d_second);
    for (int c = 1; c < NCH; c++) begin
      offsets = (c == 2) ? '{-5, -3, -1} : '{-4, -2};
      foreach (offsets[k]) begin
        wb_enable_attempt(c, offsets[k], 0);
        wait_cycles(40);
      end
    end

    // resets in the write-back's commit, one aim per word
    for (int offset = -13; offset <= -7; offset++) begin
      wb_reset_attempt(offset);
    end
  endtask

  // Each reset alone in mid-traffic
  task automatic test_resets();
    int id;
    int data;
    int status;
    int first_rc;
    frame_t f;
    bit got;

    start_bench();
    load_random_bands(2, 2500);
    for (int c = 0; c < NCH; c++) begin
      src_amp[c] = 1700;
      src_inc[c] = 3000 + 500 * c;
      set_band(c, c % 2, id);
    end
    enable_channel(0, 8'h01, SRC_RANDOM);
    enable_channel(1, 8'h01, SRC_TONE);
    enable_channel(2, 8'h01, SRC_RANDOM);
    enable_channel(3, 8'h01, SRC_TONE);
    wait_all_valid();
    reg_write(A_TONE_INC, 8'h5a);
    reg_write(A_LMS_SHIFT, 8'h11);
    wait_cycles(100);

    // rst_dsp_n alone, long enough for a request to be answered NOT_READY
    #(1.3ns);
    fork
      pulse_resets(1, 0, 1000000);
      begin
        #(100ns);
        ring_access(RD, A_ID, 0, status, data);
        if (status != NOT_READY) begin
          fail($sformatf("request during rst_dsp_n answered %s, expected NOT_READY", code_text(status)));
        end
      end
    join
    ready_edge(1, 0, first_rc);
    wait_ring_edge(first_rc);
    ring_access(RD, a_ctrl(0), 0, status, data);
    if (acc_rq_rc != first_rc + 3) begin
      fail($sformatf("bench: first request after rst_dsp_n started at ring edge %0d, not %0d", acc_rq_rc - 3, first_rc));
    end
    if (status != OK || data != 0) begin
      fail($sformatf("first request after rst_dsp_n answered %s %02h, expected OK 00", code_text(status), data));
    end
    reg_expect(A_TONE_INC, 8'h00, "TONE_INC after rst_dsp_n");
    reg_expect(A_LMS_SHIFT, 8'h0e, "LMS_SHIFT after rst_dsp_n");
    reg_expect(A_CAL_STATUS, 8'h00, "CAL_STATUS after rst_dsp_n");
    for (int c = 0; c < NCH; c++) begin
      reg_expect(a_band(c), 8'h00, "CH_BAND after rst_dsp_n");
      check_set(c, 0);
      check_set(c, 1);
    end
    for (int c = 0; c < NCH; c++) begin
      set_band(c, (c + 1) % 2, id);
      enable_channel(c, 8'h01, (c % 2) ? SRC_TONE : SRC_RANDOM);
    end
    wait_all_valid();
    reg_write(A_TONE_INC, 8'h5a);
    wait_cycles(100);

    // rst_ring_n alone: in a request, after it, and in its response
    for (int k = 0; k < 3; k++) begin
      int cut;
      int first_value;
      int later_value;
      int want;
      cut = (k == 0) ? 1 : (k == 1) ? 5 : 9;
      want = 8'h30 + k;
      ring_flush("before a ring reset");
      wait_ring_edge(rcyc + 2);
      fork
        ring_frame(WR, A_TONE_INC, want, 0);
        begin
          int base;
          base = rcyc;
          while (rcyc < base + cut) begin
            @(posedge clk_ring);
          end
          #(7.3ns);
          pulse_resets(0, 1, 200000);
        end
      join
      ready_edge(0, 1, first_rc);
      wait_ring_edge(first_rc);
      ring_access(RD, A_TONE_INC, 0, status, first_value);
      if (status != OK) begin
        fail($sformatf("first request after rst_ring_n answered %s", code_text(status)));
      end
      if (k == 0 && first_value != 8'h5a) begin
        fail($sformatf("a request cut by rst_ring_n was performed: TONE_INC %02h", first_value));
      end
      if (first_value != 8'h5a && first_value != want) begin
        fail($sformatf("TONE_INC reads %02h after a ring reset, neither its old nor its new value", first_value));
      end
      repeat (40) @(posedge clk_ring);
      reg_read(A_TONE_INC, later_value);
      if (later_value != first_value) begin
        fail("a request completed after the first access that followed rst_ring_n");
      end
      reg_write(A_TONE_INC, 8'h5a);
    end

    // rst_ring_n in a coefficient write the clk_dsp side has taken, then a request at once
    begin
      logic [63:0] words [4];
      int          base;
      random_set(words, 2500);
      for (int k = 0; k < 8; k++) begin
        reg_write(A_COEF_DATA + k, words[3][8 * k +: 8]);
      end
      coef_data_sh = words[3];
      coef_data_known = 1;
      reg_write(A_COEF_ADDR, 7 * 4 + 3);
      coef_addr_sh = 7 * 4 + 3;
      coef_addr_known = 1;
      ring_flush("before a coefficient write cut by rst_ring_n");
      base = rcyc;
      fork
        ring_frame(WR, A_COEF_CMD, 8'h13, 0);
        begin
          wait (sent_rc[3] > base);
          while (cyc < earliest_write_edge(sent_rc[3])) begin
            @(posedge clk_dsp);
          end
          #(1ns);
          clear_of_ring_edge();
          if (debug) begin
            $display("[%s] rst_ring_n falls after edge %0d, the COEF_CMD write edge is %0d at the earliest",
                     test_name, cyc, earliest_write_edge(sent_rc[3]));
          end
          pulse_resets(0, 1, RESET_PS);
        end
      join
      ready_edge(0, 1, first_rc);
      wait_ring_edge(first_rc);
      ring_access(RD, A_ID, 0, status, data);
      if (acc_rq_rc != first_rc + 3) begin
        fail($sformatf("bench: first request after rst_ring_n started at ring edge %0d, not %0d", acc_rq_rc - 3,
                       first_rc));
      end
      if (status != OK || data != 8'h1c) begin
        fail($sformatf("read of ID after a coefficient write cut by rst_ring_n answered %s %02h", code_text(status), data));
      end
      ram_sh[3][7 * 4 + 3] = words[3];
      ram_known[3][7 * 4 + 3] = 1;
      buf_mask[3] = 0;
      coef_read(3, 7, 3, words[3]);
      ring_flush("after a coefficient write cut by rst_ring_n");
    end

    for (int c = 0; c < NCH; c++) begin
      reg_expect(a_ctrl(c), ctrl_sh[c], "CH_CTRL after rst_ring_n");
      reg_expect(a_band(c), band_sh[c], "CH_BAND after rst_ring_n");
    end
    wait_cycles(200);

    // rst_dsp_n while a calibration run asks for the tone
    cal_start(4'h1);
    wait_tone_req();
    #(1.3ns);
    pulse_resets(1, 0, 200000);
    tone_allowed = 0;
    ready_edge(1, 0, first_rc);
    wait_ring_edge(first_rc);
    reg_expect(A_CAL_STATUS, 8'h00, "CAL_STATUS after rst_dsp_n in a run");
    wait_cycles(100);

    // rst_dsp_n one cycle after capture RAM reads, then normal operation
    resets_in_capture_reads();

    // rst_ring_n in a coefficient access while clk_dsp is held, one and two clk_dsp cycles inside it
    ring_reset_in_held_access(3, 9, 1, dsp_period_ps, 0);
    ring_reset_in_held_access(2, 9, 2, 3 * dsp_period_ps, 4000);
  endtask

  // channels and TONE_INC for the calibration runs of the resets run, after a rst_dsp_n
  task automatic resets_tone_setup();
    tone_inc_sh = 16'h0F5B;
    reg_write(A_TONE_INC, 8'h5B);
    reg_write(A_TONE_INC + 1, 8'h0F);
    tone_sources(1600, 10);
    for (int c = 0; c < NCH; c++) begin
      enable_channel(c, 8'h00, SRC_TONE);
    end
    wait_all_valid();
  endtask

  task automatic expect_capture_word(input int sel, input int n, input int T, input string what);
    logic [31:0] word;
    capture_read(sel, n, word);
    if (word != capture_want(sel, n, T)) begin
      fail($sformatf("capture RAM %0d word %0d reads %08h %s, expected %08h", sel, n, word, what,
                     capture_want(sel, n, T)));
    end
  endtask

  // The deep top's capture RAMs take two cycles a read, and a read's output register must not load
  // on the edge after the read. Its clock gate does not open in reset, so rst_dsp_n falls here in
  // the cycle after a read. The correlator's stream reads every second edge, so each stream reset
  // is made at two neighbouring cycles. A ring read of CAP_DATA is cut in every cycle around its
  // RAM read. The design's own assertion catches a load at the wrong edge; the bench checks that
  // the capture stays readable and that the next run is right.
  task automatic resets_in_capture_reads();
    int T;
    int first_rc;
    int status;
    int data;
    int base;
    int write_edge;
    int cut;
    int cut_status [$];
    frame_t f;
    bit got;

    resets_tone_setup();
    for (int k = 0; k < 2; k++) begin
      cal_start(4'hF);
      tone_capture(4, T);
      cal_T = T;
      wait_tone_fall(T, 0);
      cut = T + CAPTURE_DEPTH + 20 + centre + 40 + k;
      while (cyc < cut) begin
        @(negedge clk_dsp);
      end
      #(1.3ns);
      pulse_resets(1, 0, RESET_PS);
      tone_ack = 1'b0;
      tone_allowed = 0;
      ready_edge(1, 0, first_rc);
      wait_ring_edge(first_rc);
      if (debug) begin
        $display("[%s] rst_dsp_n after edge %0d, %0d cycles after capture start", test_name, cut, cut - T);
      end
      reg_expect(A_CAL_STATUS, 8'h00, "CAL_STATUS after rst_dsp_n in the correlation");
      expect_capture_word(1, k + 3, T, "after rst_dsp_n in the correlation");
      expect_capture_word(3, CAPTURE_DEPTH - 2 + k, T, "after rst_dsp_n in the correlation");
      expect_capture_word(0, CAPTURE_DEPTH / 2 + k, T, "after rst_dsp_n in the correlation");
      resets_tone_setup();
    end

    // ring reads of CAP_DATA, each cut by rst_dsp_n after one clk_dsp edge from two before the
    // earliest register edge to eight after it
    for (int offset = -2; offset <= 8; offset++) begin
      int sel;
      int n;
      sel = (offset + 2) % 8;
      n = (CAPTURE_DEPTH - 1) - (CAPTURE_DEPTH / 11) * (offset + 2);
      expect_capture_word(sel, n, cal_T, "before rst_dsp_n cut its read");
      ring_flush("before a CAP_DATA read cut by rst_dsp_n");
      base = rcyc;
      fork
        ring_frame(RD, A_CAP_DATA, 0, 0);
        begin
          wait (sent_rc[3] > base);
          write_edge = earliest_write_edge(sent_rc[3]);
          while (cyc < write_edge + offset) begin
            @(posedge clk_dsp);
          end
          #(1ns);
          clear_of_ring_edge();
          pulse_resets(1, 0, RESET_PS);
          ready_edge(1, 0, first_rc);
        end
      join
      ring_wait(200, f, got);
      if (!got) begin
        fail($sformatf("no response to a CAP_DATA read cut by rst_dsp_n %0d edges from its register edge", offset));
      end else begin
        cut_status.push_back(f.b[0]);
        if (f.b[0] != OK && f.b[0] != NOT_READY) begin
          fail($sformatf("CAP_DATA read cut by rst_dsp_n answered %s", frame_text(f)));
        end
      end
      if (rcyc >= first_rc) begin
        first_rc = rcyc + 1;
      end
      wait_ring_edge(first_rc);
      ring_flush("after a CAP_DATA read cut by rst_dsp_n");
      expect_capture_word(sel, n, cal_T, "again after rst_dsp_n cut its read");
      expect_capture_word((sel + 3) % 8, CAPTURE_DEPTH - 1 - n, cal_T, "after rst_dsp_n cut a read");
    end
    if (debug) begin
      $display("[%s] CAP_DATA reads cut by rst_dsp_n answered %p", test_name, cut_status);
    end

    // a whole run after the resets
    resets_tone_setup();
    cal_run(4'hF, PH_NONE, 0, 0);
    expect_capture_word(5, CAPTURE_DEPTH - 1, cal_T, "after the resets");
    expect_capture_word(6, 0, cal_T, "after the resets");

    // the held-clock phases that follow start with every channel disabled, as after a reset
    for (int c = 0; c < NCH; c++) begin
      disable_channel(c);
    end
    for (int c = 0; c < NCH; c++) begin
      wait_invalid(c);
    end
    wait_cycles(100);
  endtask

  // returns at the ring edge after the one that took the last byte of a request sent after ring edge base
  task automatic wait_request_raised(input int base);
    do begin
      @(posedge clk_ring);
      #(2ps);
    end while (sent_rc[3] <= base);
    @(posedge clk_ring);
  endtask

  // The clk_dsp side takes a write of word 3 to channel c, band, and clk_dsp is held low from the
  // edge after its register write. rst_ring_n drops the access, and clk_dsp runs for edges cycles of
  // period_ps inside the reset, which is all the clk_dsp side sees of the dropped request before
  // the next one. A read of ID follows at the first ring edge allowed, and clk_dsp runs again
  // hold_ns after the node has raised that request. The access is then still open at the nominal
  // rate, so the read must wait for it and get its own answer.
  task automatic ring_reset_in_held_access(input int c, input int band, input int edges, input int period_ps,
                                           input int hold_ns);
    logic [63:0] words [4];
    logic [63:0] value;
    int          base;
    int          first_rc;
    int          held_at;
    int          status;
    int          data;

    random_set(words, 2500);
    value = words[3];
    for (int k = 0; k < 8; k++) begin
      reg_write(A_COEF_DATA + k, value[8 * k +: 8]);
    end
    coef_data_sh = value;
    coef_data_known = 1;
    reg_write(A_COEF_ADDR, band * 4 + 3);
    coef_addr_sh = band * 4 + 3;
    coef_addr_known = 1;
    ring_flush("before a coefficient write cut by rst_ring_n with clk_dsp held");

    // Edges are counted from the ring edge where the node raises its request, and not mapped from
    // the nominal period, because an earlier hold has moved every later clk_dsp edge.
    base = rcyc;
    fork
      ring_frame(WR, A_COEF_CMD, 8'h10 | c, 0);
      begin
        wait_request_raised(base);
        repeat (5) @(posedge clk_dsp);
        dsp_hold = 1;
        wait (dsp_held);
        held_at = cyc;
        clear_of_ring_edge();
        fork
          pulse_resets(0, 1, RESET_PS);
          begin
            #(20ns);
            dsp_running_ps = period_ps;
            dsp_hold = 0;
            repeat (edges) @(posedge clk_dsp);
            dsp_hold = 1;
            wait (dsp_held);
            dsp_running_ps = dsp_period_ps;
          end
        join
      end
    join

    // the next request, with clk_dsp still held until the node has raised it
    ready_edge(0, 1, first_rc);
    wait_ring_edge(first_rc);
    base = rcyc;
    fork
      ring_access(RD, A_ID, 0, status, data);
      begin
        wait_request_raised(base);
        #(hold_ns * 1ns);
        $display("[%s] clk_dsp held from edge %0d, %0d cycles inside rst_ring_n, running %0d ns after the next request",
                 test_name, held_at, edges, hold_ns);
        dsp_hold = 0;
      end
    join
    if (status != OK || data != 8'h1c) begin
      fail($sformatf("read of ID after a coefficient write dropped with clk_dsp held answered %s %02h, not OK 1c",
                     code_text(status), data));
    end
    repeat (60) @(posedge clk_ring);
    ring_flush("after a coefficient write dropped with clk_dsp held");

    // A replay of the dropped write would now send another COEF_DATA.
    reg_write(A_COEF_DATA, ~value[7:0]);
    coef_data_sh[7:0] = ~value[7:0];
    ram_sh[c][band * 4 + 3] = value;
    ram_known[c][band * 4 + 3] = 1;
    buf_mask[c] = 0;
    coef_read(c, band, 3, words[3]);
  endtask

  // Resets at their minimum length from a random start, and in each cycle of a transfer

  task automatic reset_in_transfer(input bit dsp, input bit ring, input int offset, input int value);
    int     base_rc;
    int     base_dc;
    int     first_rc;
    int     old_value;
    int     status;
    int     data;
    int     again;
    int     responses;
    bit     answered_ok;
    frame_t f;
    bit     got;

    old_value = tone_inc_sh;
    ring_flush("before a transfer cut by reset");
    base_rc = rcyc + 2;
    wait_ring_edge(base_rc);
    base_dc = ring_edge_cycle(base_rc);
    fork
      ring_frame(WR, A_TONE_INC, value, 0);
      begin
        while (cyc < base_dc + offset) begin
          @(posedge clk_dsp);
        end
        #(1ns);
        clear_of_ring_edge();
        pulse_resets(dsp, ring, RESET_PS);
        ready_edge(dsp, ring, first_rc);
      end
    join

    // a response owed by a node whose ring side was not reset comes first
    responses = 0;
    answered_ok = 0;
    if (!ring) begin
      ring_wait(200, f, got);
      if (!got) begin
        fail($sformatf("no response to a request cut by rst_dsp_n at offset %0d", offset));
      end else begin
        responses = 1;
        answered_ok = (f.b[0] == OK);
        if (f.b[0] != OK && f.b[0] != NOT_READY) begin
          fail($sformatf("request cut by rst_dsp_n answered %s", frame_text(f)));
        end
      end
    end
    if (rcyc >= first_rc) begin
      first_rc = rcyc + 1;
    end
    wait_ring_edge(first_rc);
    ring_flush("after a reset in a transfer");
    ring_access(RD, A_TONE_INC, 0, status, data);
    if (status != OK) begin
      fail($sformatf("first request after the reset (offset %0d, %s%s) answered %s", offset, dsp ? "dsp " : "",
                     ring ? "ring" : "", code_text(status)));
    end
    if (dsp && ring) begin
      if (data != 0) begin
        fail($sformatf("TONE_INC reads %02h after both resets, not its reset value", data));
      end
    end else if (dsp) begin
      if (data != 0 && data != value) begin
        fail($sformatf("TONE_INC reads %02h after rst_dsp_n at offset %0d", data, offset));
      end
    end else begin
      if (data != old_value && data != value) begin
        fail($sformatf("TONE_INC reads %02h after rst_ring_n at offset %0d", data, offset));
      end
    end
    repeat (20) @(posedge clk_ring);
    reg_read(A_TONE_INC, again);
    if (again != data) begin
      fail($sformatf("TONE_INC changed from %02h to %02h after the first access that followed the reset", data, again));
    end
    tone_inc_sh = again;
  endtask

  task automatic test_resetmin();
    int order;
    int first_rc;
    int status;
    int data;
    int length;
    int value;

    if (!$value$plusargs("order=%d", order)) begin
      order = 0;
    end
    $display("[%s] random start, order %0d", test_name, order);

    // order 0 resets from the first instant, order 1 lets the random state run first
    if (order == 1) begin
      #(120ns);
    end
    if (order == 0) begin
      pulse_resets(1, 1, RESET_PS);
      port_check_on = 1;
      ring_check_on = 1;
      ready_edge(1, 1, first_rc);
    end else begin
      pulse_resets(1, 0, RESET_PS);
      port_check_on = 1;
      wait_cycles(40);
      pulse_resets(0, 1, RESET_PS);
      ring_check_on = 1;
      ready_edge(0, 1, first_rc);
    end
    wait_ring_edge(first_rc);
    ring_access(RD, A_ID, 0, status, data);
    if (status != OK || data != 8'h1c) begin
      fail($sformatf("first request after the resets answered %s %02h", code_text(status), data));
    end
    read_taps();
    for (int c = 0; c < NCH; c++) begin
      reg_expect(a_ctrl(c), 8'h00, "CH_CTRL after reset");
    end
    reg_expect(A_CAL_STATUS, 8'h00, "CAL_STATUS after reset");
    tone_inc_sh = 0;

    // traffic on every channel, so that state the reset missed shows at the outputs
    load_random_bands(1, 3000);
    for (int c = 0; c < NCH; c++) begin
      src_amp[c] = 2000;
      enable_channel(c, 8'h01, SRC_RANDOM);
    end
    wait_all_valid();
    wait_cycles(200);
    for (int c = 0; c < NCH; c++) begin
      disable_channel(c);
    end
    for (int c = 0; c < NCH; c++) begin
      wait_invalid(c);
    end

    // length of an undisturbed write
    ring_access(WR, A_TONE_INC, 8'h01, status, data);
    tone_inc_sh = 1;
    length = ring_edge_cycle(acc_resp_rc + 3) - ring_edge_cycle(acc_rq_rc - 3) + 2;
    $display("[%s] a ring write spans %0d cycles of clk_dsp", test_name, length);

    value = 2;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= length; offset++) begin
        reset_in_transfer(kind != 1, kind != 0, offset, value);
        value = (value % 250) + 2;
      end
    end
    for (int c = 0; c < NCH; c++) begin
      reg_expect(a_ctrl(c), 8'h00, "CH_CTRL at the end");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  initial begin
    int limit_us;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    debug = $test$plusargs("debug");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int k = 0; k < NCH + 2; k++) begin
      rng[k] = 32'h9e37_79b9 * (seed + 1) + 32'h85eb_ca6b * (k + 1);
      if (rng[k] == 0) begin
        rng[k] = 1;
      end
    end
    $display("[%s] seed %0d, clk_dsp period %0d ps", test_name, seed, dsp_period_ps);
    case (test_name)
      "workload": test_workload();
      "vectors": test_vectors();
      "band": test_band();
      "enable": test_enable();
      "fullscale": test_fullscale();
      "symmetric": test_symmetric();
      "ring": test_ring();
      "calib": test_calib();
      "wbswap": test_wbswap();
      "resets": test_resets();
      "resetmin": test_resetmin();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end




  // watchdog
  initial begin
    #(30ms);
    $display("[%s] watchdog: the run did not finish", test_name);
    $display("BENCH FAIL");
    $finish(0);
  end

endmodule
