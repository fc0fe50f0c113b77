// Widely-linear FIR: direct term a * z(n-D), IMAGE_TAPS taps on conj(z), round and saturate to 14 bits
module iqc_wl_fir #(
  parameter int IMAGE_TAPS = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,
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

  // products, two registers
  logic signed [32:0] term_re [TERMS];
  logic signed [32:0] term_im [TERMS];

  iqc_product_pair #(.SUBTRACT(1'b1)) u_direct_re (
    .clk           (clk),
    .coef_first    (a_re),
    .sample_first  (window_re[CENTRE]),
    .coef_second   (a_im),
    .sample_second (window_im[CENTRE]),
    .result        (term_re[0])
  );

  iqc_product_pair #(.SUBTRACT(1'b0)) u_direct_im (
    .clk           (clk),
    .coef_first    (a_re),
    .sample_first  (window_im[CENTRE]),
    .coef_second   (a_im),
    .sample_second (window_re[CENTRE]),
    .result        (term_im[0])
  );

  for (genvar k = 0; k < IMAGE_TAPS; k++) begin : g_tap
    iqc_product_pair #(.SUBTRACT(1'b0)) u_image_re (
      .clk           (clk),
      .coef_first    (tap_re[k]),
      .sample_first  (window_re[k]),
      .coef_second   (tap_im[k]),
      .sample_second (window_im[k]),
      .result        (term_re[k + 1])
    );

    iqc_product_pair #(.SUBTRACT(1'b1)) u_image_im (
      .clk           (clk),
      .coef_first    (tap_im[k]),
      .sample_first  (window_re[k]),
      .coef_second   (tap_re[k]),
      .sample_second (window_im[k]),
      .result        (term_im[k + 1])
    );
  end

  // adder tree, two groups and then the total
  logic signed [34:0] group_re [2];
  logic signed [34:0] group_im [2];
  logic signed [34:0] first_re;
  logic signed [34:0] first_im;
  logic signed [34:0] second_re;
  logic signed [34:0] second_im;

  always_comb begin
    first_re = '0;
    first_im = '0;
    second_re = '0;
    second_im = '0;
    for (int t = 0; t < FIRST_GROUP; t++) begin
      first_re = first_re + 35'(term_re[t]);
      first_im = first_im + 35'(term_im[t]);
    end
    for (int t = FIRST_GROUP; t < TERMS; t++) begin
      second_re = second_re + 35'(term_re[t]);
      second_im = second_im + 35'(term_im[t]);
    end
  end

  always_ff @(posedge clk) begin
    group_re[0] <= first_re;
    group_re[1] <= second_re;
    group_im[0] <= first_im;
    group_im[1] <= second_im;
  end

  // rounding, rnd(w, 16)
  logic signed [18:0] rounded_re;
  logic signed [18:0] rounded_im;

  always_ff @(posedge clk) begin
    rounded_re <= 19'((group_re[0] + group_re[1] + 35'sd32768) >>> 16);
    rounded_im <= 19'((group_im[0] + group_im[1] + 35'sd32768) >>> 16);
  end

  // saturation, output register
  function automatic logic [13:0] saturate14(logic signed [18:0] value);
    if (value > 19'sd8191) begin
      return 14'h1fff;
    end
    if (value < -19'sd8192) begin
      return 14'h2000;
    end
    return value[13:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
      out_valid <= 1'b0;
    end else begin
      out_i <= valid ? saturate14(rounded_re) : '0;
      out_q <= valid ? saturate14(rounded_im) : '0;
      out_valid <= valid;
    end
  end

endmodule
