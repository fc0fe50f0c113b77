// A partition and a mutant of its register sets. The sets feed nothing but the Farrow and the FIR,
// so the mutant sets take the partition's own loads and tags, and a second FIR coefficient register
// takes their outputs. Every coefficient that a valid output uses must agree. The proof script cuts
// the loaded word free, so the write buffer and the RAM drop out.
module sets_miter (
  input  logic        clk,
  input  logic        rst_dsp_n,
  input  logic        cfg_enable,
  input  logic [5:0]  band_sel,
  input  logic        band_load,
  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [7:0]  coef_addr,
  input  logic [63:0] coef_wdata,
  input  logic [31:0] ram_rdata_lo,
  input  logic [31:0] ram_rdata_hi
);

  localparam int IMAGE_TAPS = iqc_config_pkg::IMAGE_TAPS;

  logic                        coef_ack;
  logic                        started;
  logic signed [15:0]          mu_first;
  logic signed [15:0]          mu_second;
  logic signed [15:0]          mu6_third;
  logic signed [15:0]          a_re;
  logic signed [15:0]          a_im;
  logic [IMAGE_TAPS-1:0][15:0] tap_re;
  logic [IMAGE_TAPS-1:0][15:0] tap_im;

  // The proof script joins the RAM models' read data to ram_rdata_lo and ram_rdata_hi.
  iqc_channel gold (
    .clk_dsp       (clk),
    .rst_dsp_n     (rst_dsp_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'b0000),
    .scan_out      (),
    .adc_i         (12'd0),
    .adc_q         (12'd0),
    .out_i         (),
    .out_q         (),
    .out_valid     (),
    .raw_i         (),
    .raw_q         (),
    .raw_valid     (),
    .cfg_enable    (cfg_enable),
    .cfg_dc_enable (1'b0),
    .cfg_dc_shift  (4'd0),
    .band_sel      (band_sel),
    .band_load     (band_load),
    .coef_req      (coef_req),
    .coef_write    (coef_write),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_ack      (coef_ack),
    .coef_rdata    ()
  );

  iqc_coef_sets_mutant mutant_sets (
    .clk        (clk),
    .rst_n      (gold.control_rst_n),
    .scan_en    (1'b0),
    .load_valid (gold.load_valid),
    .load_word  (gold.load_word),
    .load_set   (gold.swap_set),
    .load_data  (gold.load_data),
    .tag_first  (gold.stage_set[5]),
    .tag_second (gold.stage_set[7]),
    .tag_third  (gold.stage_set[9]),
    .tag_fir    (gold.stage_set[10]),
    .mu_first   (mu_first),
    .mu_second  (mu_second),
    .mu6_third  (mu6_third),
    .a_re       (a_re),
    .a_im       (a_im),
    .tap_re     (tap_re),
    .tap_im     (tap_im)
  );

  // the FIR's coefficient register, as the partition connects it
  iqc_wl_fir mutant_fir (
    .clk         (clk),
    .rst_n       (gold.rst_n),
    .scan_en     (1'b0),
    .coef_update (gold.stage_set[10] != gold.stage_set[11]),
    .z_re        (16'sd0),
    .z_im        (16'sd0),
    .a_re        (a_re),
    .a_im        (a_im),
    .tap_re      (tap_re),
    .tap_im      (tap_im),
    .valid       (1'b0),
    .out_i       (),
    .out_q       (),
    .out_valid   ()
  );

  port_rules rules (
    .clk         (clk),
    .rst_dsp_n   (rst_dsp_n),
    .band_load   (band_load),
    .coef_req    (coef_req),
    .coef_fields ({coef_write, coef_addr, coef_wdata}),
    .coef_ack    (coef_ack),
    .started     (started)
  );

  // mu6 of the reload target
  // The mutant also writes mu6 after the words other than word 0, which can differ from the design
  // only in the target of a reload that has not yet written mu6 from its own word 0. These
  // properties lead the engine to that invariant. The script writes mu6 as mu in both copies, so
  // outside that state the target's mu6 equals its mu.
  logic target_empty = 1'b1;

  always_ff @(posedge clk) begin
    if (!gold.control_rst_n || gold.u_coef_control.new_target) begin
      target_empty <= 1'b1;
    end else if (gold.u_coef_sets.mu6_load) begin
      target_empty <= 1'b0;
    end
  end

  always_comb begin
    if (started) begin
      for (int s = 0; s < 3; s++) begin
        assert (gold.u_coef_sets.mu6_set[s] == mutant_sets.mu6_set[s]
                || (gold.swap_set == 2'(s) && target_empty));
      end
      if (gold.control_rst_n && !target_empty && !gold.u_coef_sets.mu6_load) begin
        assert (gold.u_coef_sets.mu6_set[gold.swap_set] == gold.u_coef_sets.mu_set[gold.swap_set]);
        assert (mutant_sets.mu6_set[gold.swap_set] == gold.u_coef_sets.mu_set[gold.swap_set]);
      end
      if (gold.swap) begin
        assert (!target_empty);
      end
    end
  end

  // coefficients that a valid output uses
  // The Farrow's result for sample n reaches outputs n and n+1, so a Farrow coefficient counts when
  // either is valid. The FIR takes its copy of a set on a tag change and uses it for the sample in
  // its product stage, stage 11.
  always_comb begin
    if (started && (gold.stage_valid[5] || gold.stage_valid[4])) begin
      assert (mu_first == gold.mu_first);
    end
    if (started && (gold.stage_valid[7] || gold.stage_valid[6])) begin
      assert (mu_second == gold.mu_second);
    end
    if (started && (gold.stage_valid[9] || gold.stage_valid[8])) begin
      assert (mu6_third == gold.mu6_third);
    end
    if (started && gold.stage_valid[11]) begin
      assert (mutant_fir.a_re_held == gold.u_wl_fir.a_re_held);
      assert (mutant_fir.a_im_held == gold.u_wl_fir.a_im_held);
      assert (mutant_fir.tap_re_held == gold.u_wl_fir.tap_re_held);
      assert (mutant_fir.tap_im_held == gold.u_wl_fir.tap_im_held);
    end
  end

endmodule
