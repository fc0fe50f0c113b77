// Widely-linear FIR with the direct term, IMAGE_TAPS taps on the conjugate and the 14-bit output register,
// whose range is symmetric (-8191 to +8191)
module iqc_wl_fir #(
  parameter int IMAGE_TAPS = iqc_config_pkg::IMAGE_TAPS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        coef_update,
  input  logic signed [15:0]          z_re,
  input  logic signed [15:0]          z_im,
  input  logic signed [15:0]          a_re,
  input  logic signed [15:0]          a_im,
  input  logic [IMAGE_TAPS-1:0][15:0] tap_re,
  input  logic [IMAGE_TAPS-1:0][15:0] tap_im,
  input  logic                        valid,
  output logic [13:0]                 out_i,
  output logic [13:0]                 out_q,
  output logic                        out_valid
);

  localparam int CENTRE = (IMAGE_TAPS - 1) / 2;
  localparam int TERMS = IMAGE_TAPS + 1;

  // coefficients of the newest sample
  // We pick the set by the tag of the sample one stage back and hold it here, which keeps the tag
  // decode and the select out of the product stage. The register loads only when the tag changes.
  logic                        coef_clk;
  logic signed [15:0]          a_re_held;
  logic signed [15:0]          a_im_held;
  logic [IMAGE_TAPS-1:0][15:0] tap_re_held;
  logic [IMAGE_TAPS-1:0][15:0] tap_im_held;

  iqc_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_update | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    a_re_held <= a_re;
    a_im_held <= a_im;
    tap_re_held <= tap_re;
    tap_im_held <= tap_im;
  end

  // window, z(n) down to z(n-N+1)
  logic signed [15:0] history_re [IMAGE_TAPS-1];
  logic signed [15:0] history_im [IMAGE_TAPS-1];
  logic signed [15:0] window_re [IMAGE_TAPS];
  logic signed [15:0] window_im [IMAGE_TAPS];

  always_ff @(posedge clk) begin
    history_re[0] <= z_re;
    history_im[0] <= z_im;
    for (int k = 1; k < IMAGE_TAPS - 1; k++) begin
      history_re[k] <= history_re[k - 1];
      history_im[k] <= history_im[k - 1];
    end
  end

  assign window_re[0] = z_re;
  assign window_im[0] = z_im;

  for (genvar k = 1; k < IMAGE_TAPS; k++) begin : g_window
    assign window_re[k] = history_re[k - 1];
    assign window_im[k] = history_im[k - 1];
  end

  // partial products, on the high and low coefficient byte
  logic signed [24:0] high_re [TERMS];
  logic signed [24:0] high_im [TERMS];
  logic signed [24:0] low_re [TERMS];
  logic signed [24:0] low_im [TERMS];

  iqc_product_pair #(.SUBTRACT(1'b1)) u_direct_re (
    .clk           (clk),
    .coef_first    (a_re_held),
    .sample_first  (window_re[CENTRE]),
    .coef_second   (a_im_held),
    .sample_second (window_im[CENTRE]),
    .high_sum      (high_re[0]),
    .low_sum       (low_re[0])
  );

  iqc_product_pair #(.SUBTRACT(1'b0)) u_direct_im (
    .clk           (clk),
    .coef_first    (a_re_held),
    .sample_first  (window_im[CENTRE]),
    .coef_second   (a_im_held),
    .sample_second (window_re[CENTRE]),
    .high_sum      (high_im[0]),
    .low_sum       (low_im[0])
  );

  for (genvar k = 0; k < IMAGE_TAPS; k++) begin : g_tap
    iqc_product_pair #(.SUBTRACT(1'b0)) u_image_re (
      .clk           (clk),
      .coef_first    (tap_re_held[k]),
      .sample_first  (window_re[k]),
      .coef_second   (tap_im_held[k]),
      .sample_second (window_im[k]),
      .high_sum      (high_re[k + 1]),
      .low_sum       (low_re[k + 1])
    );

    iqc_product_pair #(.SUBTRACT(1'b1)) u_image_im (
      .clk           (clk),
      .coef_first    (tap_im_held[k]),
      .sample_first  (window_re[k]),
      .coef_second   (tap_re_held[k]),
      .sample_second (window_im[k]),
      .high_sum      (high_im[k + 1]),
      .low_sum       (low_im[k + 1])
    );
  end

  // tap sum in carry-save form
  // Every term's high and low part and the rounding half of rnd(W, 16) are rows of a tree of 3:2
  // adders, which leaves two words per component for the final adder. The carry word's bit 0 is
  // always 0 and has no register.
  localparam int ROWS = 2 * TERMS + 1;
  localparam int LEVELS = iqc_config_pkg::tree_levels(ROWS);

  logic [1:0][LEVELS:0][ROWS-1:0][34:0] tree;
  logic [1:0][34:0]                     total_sum;
  logic [1:0][34:1]                     total_carry;

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    assign tree[0][0][2*t] = 35'(high_re[t]) << 8;
    assign tree[0][0][2*t+1] = 35'(low_re[t]);
    assign tree[1][0][2*t] = 35'(high_im[t]) << 8;
    assign tree[1][0][2*t+1] = 35'(low_im[t]);
  end

  assign tree[0][0][ROWS-1] = 35'd32768;
  assign tree[1][0][ROWS-1] = 35'd32768;

  for (genvar c = 0; c < 2; c++) begin : g_component
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int IN_ROWS = iqc_config_pkg::rows_at_level(ROWS, level);
      localparam int OUT_ROWS = iqc_config_pkg::rows_after_level(IN_ROWS);
      localparam int GROUPS = IN_ROWS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [34:0] x;
        logic [34:0] y;
        logic [34:0] z;

        assign x = tree[c][level][3*g];
        assign y = tree[c][level][3*g+1];
        assign z = tree[c][level][3*g+2];
        assign tree[c][level+1][2*g] = x ^ y ^ z;
        assign tree[c][level+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
        assign tree[c][level+1][r-GROUPS] = tree[c][level][r];
      end

      for (genvar r = OUT_ROWS; r < ROWS; r++) begin : g_unused
        assign tree[c][level+1][r] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    total_sum[0] <= tree[0][LEVELS][0];
    total_sum[1] <= tree[1][LEVELS][0];
    total_carry[0] <= tree[0][LEVELS][1][34:1];
    total_carry[1] <= tree[1][LEVELS][1][34:1];
  end

  // final adder, rnd(W, 16)
  logic [1:0][34:0]   total;
  logic signed [18:0] rounded_re;
  logic signed [18:0] rounded_im;

  for (genvar c = 0; c < 2; c++) begin : g_final
    iqc_prefix_add #(.WIDTH(35)) u_add (
      .a         (total_sum[c]),
      .b         ({total_carry[c], 1'b0}),
      .carry_in  (1'b0),
      .sum       (total[c]),
      .carry_out ()
    );
  end

  always_ff @(posedge clk) begin
    rounded_re <= total[0][34:16];
    rounded_im <= total[1][34:16];
  end

  // saturation to 14 bits
  function automatic logic [13:0] saturate14(logic signed [18:0] value);
    if (value > 19'sd8191) begin
      return 14'h1fff;
    end
    if (value < -19'sd8192) begin
      return 14'h2000;
    end
    return value[13:0];
  endfunction

  logic [13:0] result_i;
  logic [13:0] result_q;

  always_ff @(posedge clk) begin
    result_i <= saturate14(rounded_re);
    result_q <= saturate14(rounded_im);
  end

  // symmetric range, sat14s: -8192 has no 14-bit negation, so it leaves as -8191
  function automatic logic [13:0] symmetric14(logic [13:0] value);
    if (value == 14'h2000) begin
      return 14'h2001;
    end
    return value;
  endfunction

  // output register, 0 while not valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
      out_valid <= 1'b0;
    end else begin
      out_i <= valid ? symmetric14(result_i) : '0;
      out_q <= valid ? symmetric14(result_q) : '0;
      out_valid <= valid;
    end
  end

endmodule
