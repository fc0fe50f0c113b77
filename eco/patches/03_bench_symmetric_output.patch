--- a/tb/iqc_tb_pkg.sv
+++ b/tb/iqc_tb_pkg.sv
@@ -28,6 +28,8 @@
     int     cnt;
     bit     dc_en;
     int     dc_k;
+    longint round_i;
+    longint round_q;
   } chan_state_t;
 
   function automatic longint rnd(longint x, int k);
@@ -51,6 +53,19 @@
     return x;
   endfunction
 
+  // satW with a symmetric range (sat14s at 14 bits): the most negative code leaves as the one above it
+  function automatic longint sat_symmetric(longint x, int width);
+    longint top;
+    top = (64'sd1 <<< (width - 1)) - 1;
+    if (x > top) begin
+      return top;
+    end
+    if (x < -top) begin
+      return -top;
+    end
+    return x;
+  endfunction
+
   function automatic int signed16(logic [15:0] value);
     return int'($signed(value));
   endfunction
@@ -116,6 +131,8 @@
     st.cnt = 0;
     st.dc_en = 0;
     st.dc_k = 0;
+    st.round_i = 0;
+    st.round_q = 0;
     return st;
   endfunction
 
@@ -167,7 +184,8 @@
   endfunction
 
   // One sample through DC removal, Farrow and FIR. The caller applies any swap
-  // or valid change of this sample to the state first.
+  // or valid change of this sample to the state first. The rounded sums before
+  // the output clamp stay in round_i and round_q.
   function automatic void step(inout chan_state_t st, input coef_set_t cs, input int taps,
                                input int adc_i, input int adc_q,
                                output bit valid, output int out_i, output int out_q);
@@ -232,8 +250,10 @@
       st.cnt = 0;
     end
     valid = (st.cnt >= taps + 3);
-    out_i = valid ? int'(sat(rnd(w_r, 16), 14)) : 0;
-    out_q = valid ? int'(sat(rnd(w_i, 16), 14)) : 0;
+    st.round_i = rnd(w_r, 16);
+    st.round_q = rnd(w_i, 16);
+    out_i = valid ? int'(sat_symmetric(st.round_i, 14)) : 0;
+    out_q = valid ? int'(sat_symmetric(st.round_q, 14)) : 0;
 
     // history
     st.uq[2] = st.uq[1];
--- a/tb/mwanza_iqc_tb.sv
+++ b/tb/mwanza_iqc_tb.sv
@@ -252,6 +252,7 @@
   localparam int SRC_FILE = 5;
   localparam int SRC_IMPULSE = 6;
   localparam int SRC_CONST = 7;
+  localparam int SRC_TABLE = 8;
 
   int  src_mode [NCH];
   int  src_amp [NCH];
@@ -273,6 +274,11 @@
   int  vec_in_i [4096];
   int  vec_in_q [4096];
 
+  // samples played by SRC_TABLE, one table per channel
+  int  tab_len = 0;
+  int  tab_i [NCH][64];
+  int  tab_q [NCH][64];
+
   initial begin
     for (int c = 0; c < NCH; c++) begin
       src_mode[c] = SRC_ZERO;
@@ -384,6 +390,12 @@
         x_i = src_value_i[c];
         x_q = src_value_q[c];
       end
+      SRC_TABLE: begin
+        if (m >= src_start[c] && m - src_start[c] < tab_len) begin
+          x_i = tab_i[c][m - src_start[c]];
+          x_q = tab_q[c][m - src_start[c]];
+        end
+      end
       default: begin
       end
     endcase
@@ -905,6 +917,9 @@
       if (port_check_on && ($isunknown(bf_valid[c]) || $isunknown(bf_i[c]) || $isunknown(bf_q[c]))) begin
         fail($sformatf("bf%0d carries an unknown value at cycle %0d", c, cyc));
       end
+      if (port_check_on && (bf_i[c] === 14'h2000 || bf_q[c] === 14'h2000)) begin
+        fail($sformatf("bf%0d carries -8192 at cycle %0d, outside the output range of -8191 to +8191", c, cyc));
+      end
       obs_v[c][m % OBS] = v;
       obs_i[c][m % OBS] = oi;
       obs_q[c][m % OBS] = oq;
@@ -2361,6 +2376,7 @@
 
   // Vector files of the model, played into all four channels
   int vec_coef [4];
+  string cases_dir = "tests/cases";
 
   task automatic read_hex_lines(input string path, output int count, input int limit, output int values [4096]);
     int    fd;
@@ -2419,14 +2435,14 @@
     int          first_rc;
 
     $display("[%s] case %s", test_name, name);
-    read_words({"tests/cases/", name, ".coef.hex"}, words);
-    read_hex_lines({"tests/cases/", name, ".cfg.hex"}, count, 1, cfg);
+    read_words({cases_dir, "/", name, ".coef.hex"}, words);
+    read_hex_lines({cases_dir, "/", name, ".cfg.hex"}, count, 1, cfg);
     if (count != 1) begin
       fail($sformatf("%s.cfg.hex holds no configuration", name));
       return;
     end
-    read_hex_lines({"tests/cases/", name, ".in.hex"}, vec_len, 4096, input_words);
-    read_hex_lines({"tests/cases/", name, ".out.hex"}, out_count, 4096, vec_out);
+    read_hex_lines({cases_dir, "/", name, ".in.hex"}, vec_len, 4096, input_words);
+    read_hex_lines({cases_dir, "/", name, ".out.hex"}, out_count, 4096, vec_out);
     if (vec_len == 0 || vec_len != out_count) begin
       fail($sformatf("case %s has %0d input and %0d output lines", name, vec_len, out_count));
       return;
@@ -2474,6 +2490,7 @@
     if (!$value$plusargs("cases=%s", list)) begin
       list = "chan_mix";
     end
+    void'($value$plusargs("cases_dir=%s", cases_dir));
     name = "";
     index = 0;
     for (int k = 0; k <= list.len(); k++) begin
@@ -2711,9 +2728,9 @@
       @(negedge clk_dsp);
       for (int c = 0; c < NCH; c++) begin
         hits[c][0] += (signed14(bf_i[c]) == 8191);
-        hits[c][1] += (signed14(bf_i[c]) == -8192);
+        hits[c][1] += (signed14(bf_i[c]) == -8191);
         hits[c][2] += (signed14(bf_q[c]) == 8191);
-        hits[c][3] += (signed14(bf_q[c]) == -8192);
+        hits[c][3] += (signed14(bf_q[c]) == -8191);
       end
     end
     for (int c = 0; c < NCH; c++) begin
@@ -2727,6 +2744,129 @@
     end
   endtask
 
+  // Edges of the symmetric output range. Each case is a sample and the one before it. With mu = 0 and
+  // DC removal off, one term takes four times an ADC code of the sample and tap D + 1 adds a multiple
+  // of 1/512 or 1/256 of a code of the sample before, so the sum rounds to a chosen value (codes of
+  // Q2.14, where 16384 is 1.0):
+  //   channel 0: a = 16384, b(D+1) = 8           I = 4 i + i' / 512, Q = 4 q - q' / 512
+  //   channel 1: a = -16384, b(D+1) = 16         I = -4 i + i' / 256, Q = -4 q - q' / 256
+  //   channel 2: b(D) = 16384, b(D+1) = 16j      I = 4 i + q' / 256, Q = -4 q + i' / 256
+  //   channel 3: a = 16384j, b(D+1) = 16         I = -4 q + i' / 256, Q = 4 i - q' / 256
+  localparam int EDGE_LEAD = 6;
+  localparam int EDGE_SPACING = 4;
+  localparam int EDGE_ROUNDED [4] = '{-8192, -8193, -8191, 8191};
+  localparam int EDGE_OUTPUT [4] = '{-8191, -8191, -8191, 8191};
+
+  // {a real, a imaginary, b(D) real, b(D) imaginary, b(D+1) real, b(D+1) imaginary}
+  localparam int EDGE_COEF [NCH][6] = '{
+    '{16384, 0, 0, 0, 8, 0},
+    '{-16384, 0, 0, 0, 16, 0},
+    '{0, 0, 16384, 0, 0, 16},
+    '{0, 16384, 0, 0, 16, 0}
+  };
+
+  // case k: {i', q', i, q}, rounding I to EDGE_ROUNDED[k] and Q to EDGE_ROUNDED[(k + 1) % 4]
+  localparam int EDGE_SAMPLES [NCH][4][4] = '{
+    '{'{0, 512, -2048, -2048}, '{-512, -512, -2048, -2048}, '{512, -1536, -2048, 2047}, '{1536, 0, 2047, -2048}},
+    '{'{-1024, 1280, 2047, 2047}, '{-1280, 768, 2047, 2047}, '{-768, 256, 2047, -2048}, '{-256, 1024, -2048, 2047}},
+    '{'{-1280, 0, -2048, 2047}, '{-768, -256, -2048, 2047}, '{-256, 256, -2048, -2048}, '{-1024, 768, 2047, 2047}},
+    '{'{-1024, 256, -2048, 2047}, '{-1280, -256, -2048, 2047}, '{-768, -768, 2047, 2047}, '{-256, 0, -2048, -2048}}
+  };
+
+  function automatic void set_tap(inout logic [63:0] words [4], input int k, input int re, input int im);
+    words[1 + k / 2][32 * (k % 2) +: 32] = {16'(im), 16'(re)};
+  endfunction
+
+  task automatic test_symmetric();
+    logic [63:0] words [NCH][4];
+    logic [63:0] set_words [4];
+    int          id;
+    int          start;
+
+    start_bench();
+    for (int c = 0; c < NCH; c++) begin
+      plain_set(set_words, EDGE_COEF[c][0], EDGE_COEF[c][1], 0);
+      set_tap(set_words, centre, EDGE_COEF[c][2], EDGE_COEF[c][3]);
+      set_tap(set_words, centre + 1, EDGE_COEF[c][4], EDGE_COEF[c][5]);
+      words[c] = set_words;
+      load_set(c, 1, set_words);
+      set_band(c, 1, id);
+      set_ctrl(c, 8'h01);
+    end
+    wait_all_valid();
+
+    // the cases, each followed by zeros
+    tab_len = EDGE_LEAD + 4 * EDGE_SPACING + 8;
+    for (int c = 0; c < NCH; c++) begin
+      for (int n = 0; n < tab_len; n++) begin
+        tab_i[c][n] = 0;
+        tab_q[c][n] = 0;
+      end
+      for (int k = 0; k < 4; k++) begin
+        tab_i[c][EDGE_LEAD + EDGE_SPACING * k] = EDGE_SAMPLES[c][k][0];
+        tab_q[c][EDGE_LEAD + EDGE_SPACING * k] = EDGE_SAMPLES[c][k][1];
+        tab_i[c][EDGE_LEAD + EDGE_SPACING * k + 1] = EDGE_SAMPLES[c][k][2];
+        tab_q[c][EDGE_LEAD + EDGE_SPACING * k + 1] = EDGE_SAMPLES[c][k][3];
+      end
+    end
+    start = cyc + 10;
+    for (int c = 0; c < NCH; c++) begin
+      src_start[c] = start + 5 * c;
+      src_mode[c] = SRC_TABLE;
+    end
+    for (int c = 0; c < NCH; c++) begin
+      wait_checked(c, src_start[c] + tab_len - 1);
+    end
+    for (int c = 0; c < NCH; c++) begin
+      src_mode[c] = SRC_ZERO;
+    end
+
+    // The model replays each table from the zero history that preceded it, so that a stimulus that
+    // misses its rounded value fails here and not only through the outputs.
+    for (int c = 0; c < NCH; c++) begin
+      chan_state_t st;
+      coef_set_t   cs;
+      longint      round_i [64];
+      longint      round_q [64];
+      bit          valid;
+      int          out_i;
+      int          out_q;
+
+      cs = decode_set(words[c][0], words[c][1], words[c][2], words[c][3]);
+      st = reset_state();
+      st.en = 1;
+      st.armed = 1;
+      st.cnt = taps + 3;
+      for (int n = 0; n < tab_len; n++) begin
+        step(st, cs, taps, tab_i[c][n], tab_q[c][n], valid, out_i, out_q);
+        round_i[n] = st.round_i;
+        round_q[n] = st.round_q;
+      end
+
+      for (int k = 0; k < 4; k++) begin
+        int n;
+        int m;
+        int want_i;
+        int want_q;
+        n = EDGE_LEAD + EDGE_SPACING * k + 1 + 2 + centre;
+        m = src_start[c] + n;
+        if (round_i[n] != EDGE_ROUNDED[k] || round_q[n] != EDGE_ROUNDED[(k + 1) % 4]) begin
+          fail($sformatf("ch%0d case %0d: the stimulus rounds to i %0d q %0d, not %0d and %0d", c, k, round_i[n],
+                         round_q[n], EDGE_ROUNDED[k], EDGE_ROUNDED[(k + 1) % 4]));
+        end
+        want_i = EDGE_OUTPUT[k];
+        want_q = EDGE_OUTPUT[(k + 1) % 4];
+        if (!obs_v[c][m % OBS] || obs_i[c][m % OBS] != want_i || obs_q[c][m % OBS] != want_q) begin
+          fail($sformatf("ch%0d case %0d: bf%0d (cycle %0d) shows valid %0d i %0d q %0d for sums rounded to %0d and %0d, expected i %0d q %0d",
+                         c, k, c, m + 17, obs_v[c][m % OBS], obs_i[c][m % OBS], obs_q[c][m % OBS], round_i[n],
+                         round_q[n], want_i, want_q));
+        end
+        $display("[%s] ch%0d case %0d: i rounds to %0d, bf%0d_i %0d; q rounds to %0d, bf%0d_q %0d", test_name, c, k,
+                 round_i[n], c, obs_i[c][m % OBS], round_q[n], c, obs_q[c][m % OBS]);
+      end
+    end
+  endtask
+
   // Register map, ring frames, coefficient tables and capture RAMs
   task automatic test_ring();
     logic [63:0] words [4];
@@ -3842,6 +3982,7 @@
       "band": test_band();
       "enable": test_enable();
       "fullscale": test_fullscale();
+      "symmetric": test_symmetric();
       "ring": test_ring();
       "calib": test_calib();
       "wbswap": test_wbswap();
--- a/tb/sim.mk
+++ b/tb/sim.mk
@@ -17,12 +17,13 @@
 tb_empty :=
 tb_space := $(tb_empty) $(tb_empty)
 TB_CASES := $(subst $(tb_space),$(tb_comma),$(sort $(patsubst tests/cases/%.coef.hex,%,$(wildcard tests/cases/*.coef.hex))))
-TB_RUNS := workload vectors band enable fullscale ring calib wbswap resets resetmin0 resetmin1
+TB_RUNS := workload vectors band enable fullscale symmetric ring calib wbswap resets resetmin0 resetmin1
 TB_ARGS_workload := +test=workload +seed=1
 TB_ARGS_vectors := +test=vectors +cases=$(TB_CASES)
 TB_ARGS_band := +test=band +seed=3
 TB_ARGS_enable := +test=enable +seed=4
 TB_ARGS_fullscale := +test=fullscale +seed=5
+TB_ARGS_symmetric := +test=symmetric
 TB_ARGS_ring := +test=ring +seed=6
 TB_ARGS_calib := +test=calib +seed=7
 TB_ARGS_wbswap := +test=wbswap +seed=8
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -37,7 +37,7 @@
                                                 marks a full-load and an idle window for power
 ``+test=vectors +cases=NAME,...``               the model's cases from ``tests/cases`` in all four channels,
                                                 staggered, compared line by line; ``chan_mix`` when no list
-                                                is given
+                                                is given, and ``+cases_dir=DIR`` reads the cases from DIR
 ``+test=band +seed=3``                          band writes alone, back to back on one channel and across
                                                 channels, commits to the active band, a band write while the
                                                 write buffer fills, dropped words of another band
@@ -46,6 +46,9 @@
                                                 removal and live input (places the first enabled sample)
 ``+test=fullscale +seed=5``                     extreme coefficients and full-scale inputs that saturate the
                                                 DC stage, the Farrow and both outputs of every channel
+``+test=symmetric``                             sums that round to exactly -8192, to -8193, to -8191 and to
+                                                +8191 on I and Q of every channel, each at the beamformer
+                                                port (`Output range`_)
 ``+test=ring +seed=6``                          reset values, read and write, read-only and unmapped
                                                 registers, unknown codes, forwarding and hop counts, a frame
                                                 dropped while a response is owed, gaps in frames, coefficient
@@ -91,6 +94,42 @@
 already be 0, because the reset is asserted asynchronously. Read requests carry
 a random data byte, which the node must ignore.
 
+Output range
+------------
+
+Both outputs of every channel stay within -8191 to +8191 (sat14s), because the
+beamformer negates Q for the conjugate and -8192 has no 14-bit negation. The
+model in ``iqc_tb_pkg.sv`` clamps the same way, and every run also fails on any
+beamformer output of -8192.
+
+The ``symmetric`` run aims at the edges of that range. Each channel gets a set
+with ``mu`` = 0 and DC removal off, and plays four cases of two samples. One
+term of the sum takes four times an ADC code of the second sample, and tap D +
+1 adds a fraction of a code of the first, so the rounded sum can be placed on
+any value near full scale. With i and q the codes of the second sample, i' and
+q' those of the first, and coefficients in Q2.14 codes (16384 is 1.0):
+
+=======  ===================================  =================  =================
+channel  set                                  rounded I          rounded Q
+=======  ===================================  =================  =================
+0        ``a`` = 16384, b(D+1) = 8            4 i + i' / 512     4 q - q' / 512
+1        ``a`` = -16384, b(D+1) = 16          -4 i + i' / 256    -4 q - q' / 256
+2        ``a`` = 0, b(D) = 16384,             4 i + q' / 256     -4 q + i' / 256
+         b(D+1) = 16j
+3        ``a`` = 16384j, b(D+1) = 16          -4 q + i' / 256    4 i - q' / 256
+=======  ===================================  =================  =================
+
+Cases 0 to 3 round I to -8192, -8193, -8191 and +8191, and Q to -8193, -8191,
++8191 and -8192. In channel 0, for example, case 0 plays (i', q') = (0, 512)
+and then (i, q) = (-2048, -2048), so I is exactly -8192 and Q is -8193, and
+case 3 plays (1536, 0) and then (2047, -2048), so I is 8188 + 3 = 8191 and Q is
+exactly -8192. The sample tables are ``EDGE_SAMPLES`` in the bench. Once the
+cases have been played, the bench replays each table through its model from the
+zero history before it and fails any case whose sums do not round to their
+values, so the run cannot pass on a stimulus that misses the edges. Each case
+must then show -8191 for a negative sum and +8191 for +8191 at ``bfC_i`` and
+``bfC_q``.
+
 Band change
 -----------
 
