// Three coefficient register sets, each word behind its own clock gate, read by the samples' tags
module iqc_coef_sets #(
  parameter int IMAGE_TAPS = iqc_config_pkg::IMAGE_TAPS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        load_valid,
  input  logic [1:0]                  load_word,
  input  logic [1:0]                  load_set,
  input  logic [63:0]                 load_data,
  input  logic [1:0]                  tag_first,
  input  logic [1:0]                  tag_second,
  input  logic [1:0]                  tag_third,
  input  logic [1:0]                  tag_fir,
  output logic signed [15:0]          mu_first,
  output logic signed [15:0]          mu_second,
  output logic signed [15:0]          mu6_third,
  output logic signed [15:0]          a_re,
  output logic signed [15:0]          a_im,
  output logic [IMAGE_TAPS-1:0][15:0] tap_re,
  output logic [IMAGE_TAPS-1:0][15:0] tap_im
);

  // word 0 and the words that hold taps below IMAGE_TAPS
  localparam int WORDS = 1 + (IMAGE_TAPS + 1) / 2;

  logic [15:0] a_re_set [3];
  logic [15:0] a_im_set [3];
  logic [15:0] mu_set [3];
  logic [15:0] mu6_set [3];
  logic [IMAGE_TAPS-1:0][15:0] tap_re_set [3];
  logic [IMAGE_TAPS-1:0][15:0] tap_im_set [3];

  // mu6 = rnd(mu * 43691, 16), one cycle after word 0 lands
  logic mu6_load;
  logic signed [15:0] mu_loaded;
  logic signed [15:0] mu6_value;

  always_ff @(posedge clk) begin
    mu6_load <= load_valid && load_word == 2'd0;
  end

  assign mu_loaded = load_set[1] ? mu_set[2] : (load_set[0] ? mu_set[1] : mu_set[0]);
  assign mu6_value = 16'((32'(mu_loaded) * 32'sd43691 + 32'sd32768) >>> 16);

  // register sets
  for (genvar s = 0; s < 3; s++) begin : g_set
    logic [WORDS-1:0] word_clk;
    logic mu6_clk;
    logic [15:0] a_re_held;
    logic [15:0] a_im_held;
    logic [15:0] mu_held;
    logic [15:0] mu6_held;

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      iqc_clock_gate u_gate (
        .clk         (clk),
        .enable      ((load_valid && load_set == 2'(s) && load_word == 2'(w)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk[w])
      );
    end

    iqc_clock_gate u_mu6_gate (
      .clk         (clk),
      .enable      ((mu6_load && load_set == 2'(s)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (mu6_clk)
    );

    always_ff @(posedge word_clk[0]) begin
      a_re_held <= load_data[15:0];
      a_im_held <= load_data[31:16];
      mu_held <= load_data[47:32];
    end

    always_ff @(posedge mu6_clk) begin
      mu6_held <= mu6_value;
    end

    assign a_re_set[s] = a_re_held;
    assign a_im_set[s] = a_im_held;
    assign mu_set[s] = mu_held;
    assign mu6_set[s] = mu6_held;

    // taps 2j and 2j+1 share word 1+j
    for (genvar k = 0; k < IMAGE_TAPS; k++) begin : g_tap
      logic [15:0] re_held;
      logic [15:0] im_held;

      always_ff @(posedge word_clk[1 + k / 2]) begin
        re_held <= load_data[32 * (k % 2) +: 16];
        im_held <= load_data[32 * (k % 2) + 16 +: 16];
      end

      assign tap_re_set[s][k] = re_held;
      assign tap_im_set[s][k] = im_held;
    end
  end

  // selection by tag
  function automatic logic [15:0] pick(logic [1:0] tag, logic [15:0] set0, logic [15:0] set1,
                                       logic [15:0] set2);
    return tag[1] ? set2 : (tag[0] ? set1 : set0);
  endfunction

  assign mu_first = pick(tag_first, mu_set[0], mu_set[1], mu_set[2]);
  assign mu_second = pick(tag_second, mu_set[0], mu_set[1], mu_set[2]);
  assign mu6_third = pick(tag_third, mu6_set[0], mu6_set[1], mu6_set[2]);
  assign a_re = pick(tag_fir, a_re_set[0], a_re_set[1], a_re_set[2]);
  assign a_im = pick(tag_fir, a_im_set[0], a_im_set[1], a_im_set[2]);

  for (genvar k = 0; k < IMAGE_TAPS; k++) begin : g_pick
    assign tap_re[k] = pick(tag_fir, tap_re_set[0][k], tap_re_set[1][k], tap_re_set[2][k]);
    assign tap_im[k] = pick(tag_fir, tap_im_set[0][k], tap_im_set[1][k], tap_im_set[2][k]);
  end

endmodule
