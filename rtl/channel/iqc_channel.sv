// One receive channel. The ADC input register takes a complex sample every cycle together with
// the channel enable and the number of the current coefficient set, and the sample then passes DC
// removal, the Farrow interpolator on Q and the widely-linear FIR, sixteen registers from the ADC
// port to the output port. Every stage uses the set that its own sample names, so a reloaded set
// swaps in at a sample boundary, and we mark an output valid only once the filters' history has
// been refilled after the latest enable reload.
module iqc_channel #(
  parameter int IMAGE_TAPS = iqc_config_pkg::IMAGE_TAPS
) (
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  output logic [13:0] out_i,
  output logic [13:0] out_q,
  output logic        out_valid,
  output logic [11:0] raw_i,
  output logic [11:0] raw_q,
  output logic        raw_valid,
  input  logic        cfg_enable,
  input  logic        cfg_dc_enable,
  input  logic [3:0]  cfg_dc_shift,
  input  logic [5:0]  band_sel,
  input  logic        band_load,
  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [7:0]  coef_addr,
  input  logic [63:0] coef_wdata,
  output logic        coef_ack,
  output logic [63:0] coef_rdata
);

  // samples n-N-2 to n-1 that must be fresh besides sample n
  localparam int HISTORY = IMAGE_TAPS + 2;
  localparam int COUNT_BITS = $clog2(HISTORY + 1);
  localparam logic [COUNT_BITS-1:0] HISTORY_FULL = COUNT_BITS'(HISTORY);

  // The chains are stitched in layout.
  assign scan_out = 4'b0000;

  // resets
  // Both the sample side and the coefficient port leave reset two edges after the synchronizer
  // releases, so that they start on the same edge. The sample side's reset is asserted at once,
  // and the coefficient port's two edges later and on an edge, since its registers drive the RAM
  // pins. The bypass passes the pin in test mode, like the one inside the synchronizer.
  // verilator lint_off SYNCASYNCNET
  logic rst_sync_n;
  // verilator lint_on SYNCASYNCNET
  logic rst_held_n;
  logic rst_n;
  logic control_rst_n;

  iqc_reset_sync u_reset_sync (
    .clk       (clk_dsp),
    .rst_pin_n (rst_dsp_n),
    .test_mode (test_mode),
    .rst_n     (rst_sync_n)
  );

  iqc_sync2 u_reset_hold (
    .clk   (clk_dsp),
    .rst_n (rst_sync_n),
    .d     (1'b1),
    .q     (rst_held_n)
  );

  iqc_reset_mux u_reset_bypass (
    .rst_sync_n (rst_held_n),
    .rst_pin_n  (rst_dsp_n),
    .test_mode  (test_mode),
    .rst_n      (rst_n)
  );

  iqc_sync2 u_control_reset_sync (
    .clk   (clk_dsp),
    .rst_n (1'b1),
    .d     (rst_sync_n),
    .q     (control_rst_n)
  );

  // ADC input register
  logic       dc_enable;
  logic [3:0] dc_shift;

  always_ff @(posedge clk_dsp) begin
    raw_i <= adc_i;
    raw_q <= adc_q;
    dc_enable <= cfg_dc_enable;
    dc_shift <= cfg_dc_shift;
  end

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= cfg_enable;
    end
  end

  // enable reload and fresh samples
  // A sample is fresh when it was taken with the channel enabled and at or after the swap of the
  // latest enable reload. An output is valid when its sample and the HISTORY before it are fresh.
  logic                         enable_previous;
  logic                         enable_rise;
  logic                         enable_wait;
  logic                         enable_start;
  logic                         fresh;
  logic [COUNT_BITS-1:0]        fresh_count;
  logic                         swap;
  logic [15:2]                  stage_valid;

  assign enable_rise = raw_valid & ~enable_previous;
  assign fresh = raw_valid & ~enable_rise & ~enable_wait;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
      enable_wait <= 1'b0;
      fresh_count <= '0;
      stage_valid <= '0;
    end else begin
      enable_previous <= raw_valid;

      // A swap at the edge where the enable reload starts still belongs to an earlier reload.
      if (enable_rise) begin
        enable_wait <= 1'b1;
      end else if (swap && !enable_start) begin
        enable_wait <= 1'b0;
      end

      if (!fresh) begin
        fresh_count <= '0;
      end else if (fresh_count != HISTORY_FULL) begin
        fresh_count <= fresh_count + 1'b1;
      end

      stage_valid <= {stage_valid[14:2], fresh && fresh_count == HISTORY_FULL};
    end
  end

  // set tags
  logic [1:0] current_set;
  logic [1:0] stage_set [2:11];
  logic [1:0] swap_set;
  logic [2:0] sets_in_use;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      current_set <= 2'd0;
      for (int k = 2; k <= 11; k++) begin
        stage_set[k] <= 2'd0;
      end
    end else begin
      if (swap) begin
        current_set <= swap_set;
      end
      stage_set[2] <= current_set;
      for (int k = 3; k <= 11; k++) begin
        stage_set[k] <= stage_set[k - 1];
      end
    end
  end

  always_comb begin
    sets_in_use = 3'b001 << current_set;
    for (int k = 2; k <= 11; k++) begin
      sets_in_use = sets_in_use | (3'b001 << stage_set[k]);
    end
  end

  // DC removal
  logic signed [15:0] dc_free_i;
  logic signed [15:0] dc_free_q;

  iqc_dc_removal u_dc_i (
    .clk          (clk_dsp),
    .rst_n        (rst_n),
    .sample       (raw_i),
    .sample_valid (raw_valid),
    .dc_enable    (dc_enable),
    .dc_shift     (dc_shift),
    .result       (dc_free_i)
  );

  iqc_dc_removal u_dc_q (
    .clk          (clk_dsp),
    .rst_n        (rst_n),
    .sample       (raw_q),
    .sample_valid (raw_valid),
    .dc_enable    (dc_enable),
    .dc_shift     (dc_shift),
    .result       (dc_free_q)
  );

  // coefficient sets
  logic                        load_valid;
  logic [1:0]                  load_word;
  logic [63:0]                 load_data;
  logic signed [15:0]          mu_first;
  logic signed [15:0]          mu_second;
  logic signed [15:0]          mu6_third;
  logic signed [15:0]          a_re;
  logic signed [15:0]          a_im;
  logic [IMAGE_TAPS-1:0][15:0] tap_re;
  logic [IMAGE_TAPS-1:0][15:0] tap_im;

  iqc_coef_sets #(
    .IMAGE_TAPS (IMAGE_TAPS)
  ) u_coef_sets (
    .clk        (clk_dsp),
    .rst_n      (control_rst_n),
    .scan_en    (scan_en),
    .load_valid (load_valid),
    .load_word  (load_word),
    .load_set   (swap_set),
    .load_data  (load_data),
    .tag_first  (stage_set[5]),
    .tag_second (stage_set[7]),
    .tag_third  (stage_set[9]),
    .tag_fir    (stage_set[10]),
    .mu_first   (mu_first),
    .mu_second  (mu_second),
    .mu6_third  (mu6_third),
    .a_re       (a_re),
    .a_im       (a_im),
    .tap_re     (tap_re),
    .tap_im     (tap_im)
  );

  // Farrow interpolator
  logic signed [15:0] z_re;
  logic signed [15:0] z_im;

  iqc_farrow u_farrow (
    .clk       (clk_dsp),
    .in_i      (dc_free_i),
    .in_q      (dc_free_q),
    .mu_first  (mu_first),
    .mu_second (mu_second),
    .mu6_third (mu6_third),
    .z_re      (z_re),
    .z_im      (z_im)
  );

  // widely-linear FIR and output register
  iqc_wl_fir #(
    .IMAGE_TAPS (IMAGE_TAPS)
  ) u_wl_fir (
    .clk         (clk_dsp),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .coef_update (stage_set[10] != stage_set[11]),
    .z_re        (z_re),
    .z_im        (z_im),
    .a_re        (a_re),
    .a_im        (a_im),
    .tap_re      (tap_re),
    .tap_im      (tap_im),
    .valid       (stage_valid[15]),
    .out_i       (out_i),
    .out_q       (out_q),
    .out_valid   (out_valid)
  );

  // coefficient port and RAMs
  logic        ram_select;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_wdata_lo;
  logic [31:0] ram_wdata_hi;
  logic [31:0] ram_rdata_lo;
  logic [31:0] ram_rdata_hi;

  iqc_coef_control u_coef_control (
    .clk           (clk_dsp),
    .rst_n         (rst_n),
    .control_rst_n (control_rst_n),
    .scan_en       (scan_en),
    .band_sel      (band_sel),
    .band_load     (band_load),
    .enable_rise   (enable_rise),
    .sets_in_use   (sets_in_use),
    .coef_req      (coef_req),
    .coef_write    (coef_write),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_ack      (coef_ack),
    .coef_rdata    (coef_rdata),
    .ram_select    (ram_select),
    .ram_write     (ram_write),
    .ram_address   (ram_address),
    .ram_wdata_lo  (ram_wdata_lo),
    .ram_wdata_hi  (ram_wdata_hi),
    .ram_rdata_lo  (ram_rdata_lo),
    .ram_rdata_hi  (ram_rdata_hi),
    .load_valid    (load_valid),
    .load_word     (load_word),
    .load_set      (swap_set),
    .load_data     (load_data),
    .swap          (swap),
    .enable_start  (enable_start)
  );

  iqc_sram_256x32 u_coef_ram_lo (
    .clk       (clk_dsp),
    .test_mode (test_mode),
    .select    (ram_select),
    .write     (ram_write),
    .addr      (ram_address),
    .wdata     (ram_wdata_lo),
    .rdata     (ram_rdata_lo)
  );

  iqc_sram_256x32 u_coef_ram_hi (
    .clk       (clk_dsp),
    .test_mode (test_mode),
    .select    (ram_select),
    .write     (ram_write),
    .addr      (ram_address),
    .wdata     (ram_wdata_hi),
    .rdata     (ram_rdata_hi)
  );

endmodule
