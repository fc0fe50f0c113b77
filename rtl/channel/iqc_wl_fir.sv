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
  localparam int FIRST_GROUP = (TERMS + 1) / 2;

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

  // adder tree, two groups of terms and then the total
  logic signed [34:0] group_re [2];
  logic signed [34:0] group_im [2];
  logic signed [34:0] sum_re [2];
  logic signed [34:0] sum_im [2];

  always_comb begin
    sum_re[0] = '0;
    sum_re[1] = '0;
    sum_im[0] = '0;
    sum_im[1] = '0;
    for (int t = 0; t < TERMS; t++) begin
      if (t < FIRST_GROUP) begin
        sum_re[0] = sum_re[0] + (35'(high_re[t]) <<< 8) + 35'(low_re[t]);
        sum_im[0] = sum_im[0] + (35'(high_im[t]) <<< 8) + 35'(low_im[t]);
      end else begin
        sum_re[1] = sum_re[1] + (35'(high_re[t]) <<< 8) + 35'(low_re[t]);
        sum_im[1] = sum_im[1] + (35'(high_im[t]) <<< 8) + 35'(low_im[t]);
      end
    end
  end

  always_ff @(posedge clk) begin
    group_re <= sum_re;
    group_im <= sum_im;
  end

  // rounding, rnd(w, 16)
  logic signed [18:0] rounded_re;
  logic signed [18:0] rounded_im;

  always_ff @(posedge clk) begin
    rounded_re <= 19'((group_re[0] + group_re[1] + 35'sd32768) >>> 16);
    rounded_im <= 19'((group_im[0] + group_im[1] + 35'sd32768) >>> 16);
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
