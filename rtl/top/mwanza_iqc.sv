// Mwanza-IQC top, with four channel partitions under a strip of calibration, capture, ring and egress logic
// The deep-capture derivative is the same source with 512-word capture RAMs, built with MWANZA_IQC_DEEP.
`ifdef MWANZA_IQC_DEEP
module mwanza_iqc_deep #(
  parameter int IMAGE_TAPS    = iqc_config_pkg::IMAGE_TAPS,
  parameter int CAPTURE_DEPTH = 512
`else
module mwanza_iqc #(
  parameter int IMAGE_TAPS    = iqc_config_pkg::IMAGE_TAPS,
  parameter int CAPTURE_DEPTH = 256
`endif
) (
  input  logic        clk_dsp,
  input  logic        clk_ring,
  input  logic        clk_scan,
  // rst_dsp_n also feeds the two-flop RAM control reset as data, by design
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_dsp_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        rst_ring_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // scan_in[19:16] start the top's chains, which layout stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out,
  input  logic [11:0] adc0_i,
  input  logic [11:0] adc0_q,
  input  logic [11:0] adc1_i,
  input  logic [11:0] adc1_q,
  input  logic [11:0] adc2_i,
  input  logic [11:0] adc2_q,
  input  logic [11:0] adc3_i,
  input  logic [11:0] adc3_q,
  output logic [13:0] bf0_i,
  output logic [13:0] bf0_q,
  output logic        bf0_valid,
  output logic [13:0] bf1_i,
  output logic [13:0] bf1_q,
  output logic        bf1_valid,
  output logic [13:0] bf2_i,
  output logic [13:0] bf2_q,
  output logic        bf2_valid,
  output logic [13:0] bf3_i,
  output logic [13:0] bf3_q,
  output logic        bf3_valid,
  output logic        tone_req,
  input  logic        tone_ack,
  input  logic        tone_sync,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid
);

  localparam int CAPTURE_ADDRESS_WIDTH = $clog2(CAPTURE_DEPTH);

  // clocks and resets
  logic             clk_dsp_root;
  logic             clk_ring_root;
  logic [3:0]       clk_channel;
  logic             clk_calib;
  logic             clk_capture;
  logic             clk_egress;
  logic             clk_control;
  logic             dsp_rst_n;
  logic             ring_rst_n;
  logic             ram_rst_sync_n;
  logic             ram_rst_n;

  // gate enables
  logic [3:0]       gate_channel;
  logic             gate_calib;
  logic             gate_capture;
  logic             gate_egress;

  // partition ports
  logic [3:0][13:0] out_i;
  logic [3:0][13:0] out_q;
  logic [3:0]       out_valid;
  logic [3:0][11:0] raw_i;
  logic [3:0][11:0] raw_q;
  logic [3:0]       raw_valid;
  logic [3:0]       cfg_enable;
  logic [3:0]       dc_enable;
  logic [3:0][3:0]  dc_shift;
  logic [3:0][5:0]  band_sel;
  logic [3:0]       band_load;
  logic [3:0]       coef_req;
  logic [3:0]       coef_write;
  logic [3:0][7:0]  coef_address;
  logic [3:0][63:0] coef_wdata;
  logic [3:0]       coef_ack;
  logic [3:0][63:0] coef_rdata;

  // egress
  logic [3:0][13:0] transport_i;
  logic [3:0][13:0] transport_q;
  logic [3:0]       transport_valid;
  logic [3:0][13:0] bf_i;
  logic [3:0][13:0] bf_q;
  logic [3:0]       bf_valid;

  // register access
  logic             request_write;
  logic [15:0]      request_address;
  logic [7:0]       request_wdata;
  logic             access_take;
  logic             access_start;
  logic [7:0]       access_wdata;
  logic             access_done;
  logic [7:0]       access_rdata;
  logic [1:0]       access_status;

  // control
  logic [3:0]       channel_enable;
  logic [3:0]       band_written;
  logic [3:0]       coef_open;
  logic [3:0]       ring_coef_req;
  logic             ring_coef_write;
  logic [7:0]       ring_coef_address;
  logic [63:0]      ring_coef_wdata;
  logic [3:0]       ring_coef_done;
  logic [3:0]       lms_coef_done;
  logic [3:0]       lms_read_done;
  logic             cal_busy;
  logic [3:0]       cal_mask;
  logic [15:0]      tone_inc;
  logic [4:0]       lms_shift;
  logic             capture_read_open;
  logic [2:0]       capture_select;
  logic [7:0]       capture_pick;
  logic [CAPTURE_ADDRESS_WIDTH-1:0] capture_address;
  logic             capture_read_done;
  logic [31:0]      capture_read_data;

  // calibration
  logic             step_load;
  logic             capture_start;
  logic             capture_stop;
  logic [3:0]       capture_mask;
  logic             capture_done;
  logic [3:0]       capture_valid;
  logic             stream_request;
  logic [CAPTURE_ADDRESS_WIDTH-1:0] stream_address;
  logic [27:0]      stream_word;
  logic             phase_restart;
  logic             phase_advance;
  logic signed [11:0] sine;
  logic signed [11:0] cosine;
  logic             correlate_start;
  logic             correlate_cancel;
  logic             correlate_done;
  logic [3:0]       stream_channel;
  logic [3:0]       result_channel;
  logic [3:0]       read_channel;
  logic [3:0]       request_channel;
  logic [3:0][63:0] correlation;
  logic [63:0]      correlation_selected;
  logic             lms_start;
  logic             lms_cancel;
  logic [5:0]       lms_band;
  logic [4:0]       lms_step_shift;
  logic             hold_writes;
  logic [3:0]       lms_request;
  logic [3:0]       lms_request_write;
  logic [7:0]       lms_request_address;
  logic [63:0]      lms_request_wdata;
  logic             lms_writing;
  logic             lms_finished;
  logic             run_end;
  logic             run_aborted;
  logic [3:0]       run_skipped;
  logic [3:0]       cal_locked;

  // root clock muxes
  iqc_clock_mux u_root_mux_dsp (
    .clk_func  (clk_dsp),
    .clk_test  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_dsp_root)
  );

  iqc_clock_mux u_root_mux_ring (
    .clk_func  (clk_ring),
    .clk_test  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_ring_root)
  );

  // regional gates
  iqc_clock_gate u_gate_ch0 (
    .clk         (clk_dsp_root),
    .enable      (gate_channel[0]),
    .test_enable (test_mode),
    .gated_clk   (clk_channel[0])
  );

  iqc_clock_gate u_gate_ch1 (
    .clk         (clk_dsp_root),
    .enable      (gate_channel[1]),
    .test_enable (test_mode),
    .gated_clk   (clk_channel[1])
  );

  iqc_clock_gate u_gate_ch2 (
    .clk         (clk_dsp_root),
    .enable      (gate_channel[2]),
    .test_enable (test_mode),
    .gated_clk   (clk_channel[2])
  );

  iqc_clock_gate u_gate_ch3 (
    .clk         (clk_dsp_root),
    .enable      (gate_channel[3]),
    .test_enable (test_mode),
    .gated_clk   (clk_channel[3])
  );

  iqc_clock_gate u_gate_calib (
    .clk         (clk_dsp_root),
    .enable      (gate_calib),
    .test_enable (test_mode),
    .gated_clk   (clk_calib)
  );

  iqc_clock_gate u_gate_capture (
    .clk         (clk_dsp_root),
    .enable      (gate_capture),
    .test_enable (test_mode),
    .gated_clk   (clk_capture)
  );

  iqc_clock_gate u_gate_egress (
    .clk         (clk_dsp_root),
    .enable      (gate_egress),
    .test_enable (test_mode),
    .gated_clk   (clk_egress)
  );

  // The control region never stops. Its gate is there so that every branch of the trunk passes
  // through one gate and the branches stay alike.
  iqc_clock_gate u_gate_control (
    .clk         (clk_dsp_root),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gated_clk   (clk_control)
  );

  // reset synchronizers
  iqc_reset_sync u_reset_sync_dsp (
    .clk       (clk_control),
    .rst_pin_n (rst_dsp_n),
    .test_mode (test_mode),
    .rst_n     (dsp_rst_n)
  );

  iqc_reset_sync u_reset_sync_ring (
    .clk       (clk_ring_root),
    .rst_pin_n (rst_ring_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n)
  );

  // RAM control reset
  // The registers that drive RAM pins clear on a reset that asserts through two flops as well, so
  // every bit of them clears just after one edge and never inside a RAM's sampling window.
  iqc_sync2 u_ram_reset_sync (
    .clk   (clk_control),
    .rst_n (1'b1),
    .d     (rst_dsp_n),
    .q     (ram_rst_sync_n)
  );

  iqc_reset_mux u_ram_reset_mux (
    .rst_sync_n (ram_rst_sync_n),
    .rst_pin_n  (rst_dsp_n),
    .test_mode  (test_mode),
    .rst_n      (ram_rst_n)
  );

  // partitions
  iqc_channel u_channel0 (
    .clk_dsp       (clk_channel[0]),
    .rst_dsp_n     (rst_dsp_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .adc_i         (adc0_i),
    .adc_q         (adc0_q),
    .out_i         (out_i[0]),
    .out_q         (out_q[0]),
    .out_valid     (out_valid[0]),
    .raw_i         (raw_i[0]),
    .raw_q         (raw_q[0]),
    .raw_valid     (raw_valid[0]),
    .cfg_enable    (cfg_enable[0]),
    .cfg_dc_enable (dc_enable[0]),
    .cfg_dc_shift  (dc_shift[0]),
    .band_sel      (band_sel[0]),
    .band_load     (band_load[0]),
    .coef_req      (coef_req[0]),
    .coef_write    (coef_write[0]),
    .coef_addr     (coef_address[0]),
    .coef_wdata    (coef_wdata[0]),
    .coef_ack      (coef_ack[0]),
    .coef_rdata    (coef_rdata[0])
  );

  iqc_channel u_channel1 (
    .clk_dsp       (clk_channel[1]),
    .rst_dsp_n     (rst_dsp_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .adc_i         (adc1_i),
    .adc_q         (adc1_q),
    .out_i         (out_i[1]),
    .out_q         (out_q[1]),
    .out_valid     (out_valid[1]),
    .raw_i         (raw_i[1]),
    .raw_q         (raw_q[1]),
    .raw_valid     (raw_valid[1]),
    .cfg_enable    (cfg_enable[1]),
    .cfg_dc_enable (dc_enable[1]),
    .cfg_dc_shift  (dc_shift[1]),
    .band_sel      (band_sel[1]),
    .band_load     (band_load[1]),
    .coef_req      (coef_req[1]),
    .coef_write    (coef_write[1]),
    .coef_addr     (coef_address[1]),
    .coef_wdata    (coef_wdata[1]),
    .coef_ack      (coef_ack[1]),
    .coef_rdata    (coef_rdata[1])
  );

  iqc_channel u_channel2 (
    .clk_dsp       (clk_channel[2]),
    .rst_dsp_n     (rst_dsp_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .adc_i         (adc2_i),
    .adc_q         (adc2_q),
    .out_i         (out_i[2]),
    .out_q         (out_q[2]),
    .out_valid     (out_valid[2]),
    .raw_i         (raw_i[2]),
    .raw_q         (raw_q[2]),
    .raw_valid     (raw_valid[2]),
    .cfg_enable    (cfg_enable[2]),
    .cfg_dc_enable (dc_enable[2]),
    .cfg_dc_shift  (dc_shift[2]),
    .band_sel      (band_sel[2]),
    .band_load     (band_load[2]),
    .coef_req      (coef_req[2]),
    .coef_write    (coef_write[2]),
    .coef_addr     (coef_address[2]),
    .coef_wdata    (coef_wdata[2]),
    .coef_ack      (coef_ack[2]),
    .coef_rdata    (coef_rdata[2])
  );

  iqc_channel u_channel3 (
    .clk_dsp       (clk_channel[3]),
    .rst_dsp_n     (rst_dsp_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .adc_i         (adc3_i),
    .adc_q         (adc3_q),
    .out_i         (out_i[3]),
    .out_q         (out_q[3]),
    .out_valid     (out_valid[3]),
    .raw_i         (raw_i[3]),
    .raw_q         (raw_q[3]),
    .raw_valid     (raw_valid[3]),
    .cfg_enable    (cfg_enable[3]),
    .cfg_dc_enable (dc_enable[3]),
    .cfg_dc_shift  (dc_shift[3]),
    .band_sel      (band_sel[3]),
    .band_load     (band_load[3]),
    .coef_req      (coef_req[3]),
    .coef_write    (coef_write[3]),
    .coef_addr     (coef_address[3]),
    .coef_wdata    (coef_wdata[3]),
    .coef_ack      (coef_ack[3]),
    .coef_rdata    (coef_rdata[3])
  );

  // top chains, stitched in layout
  assign scan_out[19:16] = 4'd0;

  // egress
  egress u_egress (
    .clk             (clk_egress),
    .rst_n           (dsp_rst_n),
    .out_i           (out_i),
    .out_q           (out_q),
    .out_valid       (out_valid),
    .transport_i     (transport_i),
    .transport_q     (transport_q),
    .transport_valid (transport_valid),
    .bf_i            (bf_i),
    .bf_q            (bf_q),
    .bf_valid        (bf_valid)
  );

  assign bf0_i     = bf_i[0];
  assign bf0_q     = bf_q[0];
  assign bf0_valid = bf_valid[0];
  assign bf1_i     = bf_i[1];
  assign bf1_q     = bf_q[1];
  assign bf1_valid = bf_valid[1];
  assign bf2_i     = bf_i[2];
  assign bf2_q     = bf_q[2];
  assign bf2_valid = bf_valid[2];
  assign bf3_i     = bf_i[3];
  assign bf3_q     = bf_q[3];
  assign bf3_valid = bf_valid[3];

  // register ring
  ring_if u_ring_if (
    .clk_ring        (clk_ring_root),
    .rst_ring_n      (ring_rst_n),
    .clk_dsp         (clk_control),
    .rst_dsp_n       (dsp_rst_n),
    .scan_en         (scan_en),
    .ring_in         (ring_in),
    .ring_in_valid   (ring_in_valid),
    .ring_out        (ring_out),
    .ring_out_valid  (ring_out_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .access_take     (access_take),
    .access_start    (access_start),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_status   (access_status)
  );

  regfile #(
    .IMAGE_TAPS    (IMAGE_TAPS),
    .CAPTURE_DEPTH (CAPTURE_DEPTH)
  ) u_regfile (
    .clk               (clk_control),
    .rst_n             (dsp_rst_n),
    .ram_rst_n         (ram_rst_n),
    .scan_en           (scan_en),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .access_take       (access_take),
    .access_start      (access_start),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .access_status     (access_status),
    .channel_enable    (channel_enable),
    .dc_enable         (dc_enable),
    .dc_shift          (dc_shift),
    .band_sel          (band_sel),
    .band_load         (band_load),
    .band_written      (band_written),
    .output_valid      (bf_valid),
    .ring_coef_req     (ring_coef_req),
    .ring_coef_write   (ring_coef_write),
    .ring_coef_address (ring_coef_address),
    .ring_coef_wdata   (ring_coef_wdata),
    .ring_coef_done    (ring_coef_done),
    .coef_rdata        (coef_rdata),
    .cal_busy          (cal_busy),
    .cal_mask          (cal_mask),
    .tone_inc          (tone_inc),
    .lms_shift         (lms_shift),
    .run_end           (run_end),
    .run_aborted       (run_aborted),
    .run_skipped       (run_skipped),
    .cal_locked        (cal_locked),
    .correlation       (correlation),
    .capture_read_open (capture_read_open),
    .capture_select    (capture_select),
    .capture_pick      (capture_pick),
    .capture_address   (capture_address),
    .capture_read_done (capture_read_done),
    .capture_read_data (capture_read_data)
  );

  // gate controller
  gate_ctrl u_gate_ctrl (
    .clk               (clk_control),
    .rst_n             (dsp_rst_n),
    .channel_enable    (channel_enable),
    .coef_open         (coef_open),
    .cal_busy          (cal_busy),
    .capture_read_open (capture_read_open),
    .gate_channel      (gate_channel),
    .gate_calib        (gate_calib),
    .gate_capture      (gate_capture),
    .gate_egress       (gate_egress),
    .cfg_enable        (cfg_enable)
  );

  // coefficient request arbiters
  coef_arbiter u_coef_arbiter0 (
    .clk           (clk_control),
    .ram_rst_n     (ram_rst_n),
    .scan_en       (scan_en),
    .gate_open     (gate_channel[0]),
    .lms_req       (lms_request[0]),
    .lms_write     (lms_request_write[0]),
    .lms_address   (lms_request_address),
    .lms_wdata     (lms_request_wdata),
    .ring_req      (ring_coef_req[0]),
    .ring_write    (ring_coef_write),
    .ring_address  (ring_coef_address),
    .ring_wdata    (ring_coef_wdata),
    .coef_ack      (coef_ack[0]),
    .coef_req      (coef_req[0]),
    .coef_write    (coef_write[0]),
    .coef_address  (coef_address[0]),
    .coef_wdata    (coef_wdata[0]),
    .lms_done      (lms_coef_done[0]),
    .lms_read_done (lms_read_done[0]),
    .ring_done     (ring_coef_done[0]),
    .request_open  (coef_open[0])
  );

  coef_arbiter u_coef_arbiter1 (
    .clk           (clk_control),
    .ram_rst_n     (ram_rst_n),
    .scan_en       (scan_en),
    .gate_open     (gate_channel[1]),
    .lms_req       (lms_request[1]),
    .lms_write     (lms_request_write[1]),
    .lms_address   (lms_request_address),
    .lms_wdata     (lms_request_wdata),
    .ring_req      (ring_coef_req[1]),
    .ring_write    (ring_coef_write),
    .ring_address  (ring_coef_address),
    .ring_wdata    (ring_coef_wdata),
    .coef_ack      (coef_ack[1]),
    .coef_req      (coef_req[1]),
    .coef_write    (coef_write[1]),
    .coef_address  (coef_address[1]),
    .coef_wdata    (coef_wdata[1]),
    .lms_done      (lms_coef_done[1]),
    .lms_read_done (lms_read_done[1]),
    .ring_done     (ring_coef_done[1]),
    .request_open  (coef_open[1])
  );

  coef_arbiter u_coef_arbiter2 (
    .clk           (clk_control),
    .ram_rst_n     (ram_rst_n),
    .scan_en       (scan_en),
    .gate_open     (gate_channel[2]),
    .lms_req       (lms_request[2]),
    .lms_write     (lms_request_write[2]),
    .lms_address   (lms_request_address),
    .lms_wdata     (lms_request_wdata),
    .ring_req      (ring_coef_req[2]),
    .ring_write    (ring_coef_write),
    .ring_address  (ring_coef_address),
    .ring_wdata    (ring_coef_wdata),
    .coef_ack      (coef_ack[2]),
    .coef_req      (coef_req[2]),
    .coef_write    (coef_write[2]),
    .coef_address  (coef_address[2]),
    .coef_wdata    (coef_wdata[2]),
    .lms_done      (lms_coef_done[2]),
    .lms_read_done (lms_read_done[2]),
    .ring_done     (ring_coef_done[2]),
    .request_open  (coef_open[2])
  );

  coef_arbiter u_coef_arbiter3 (
    .clk           (clk_control),
    .ram_rst_n     (ram_rst_n),
    .scan_en       (scan_en),
    .gate_open     (gate_channel[3]),
    .lms_req       (lms_request[3]),
    .lms_write     (lms_request_write[3]),
    .lms_address   (lms_request_address),
    .lms_wdata     (lms_request_wdata),
    .ring_req      (ring_coef_req[3]),
    .ring_write    (ring_coef_write),
    .ring_address  (ring_coef_address),
    .ring_wdata    (ring_coef_wdata),
    .coef_ack      (coef_ack[3]),
    .coef_req      (coef_req[3]),
    .coef_write    (coef_write[3]),
    .coef_address  (coef_address[3]),
    .coef_wdata    (coef_wdata[3]),
    .lms_done      (lms_coef_done[3]),
    .lms_read_done (lms_read_done[3]),
    .ring_done     (ring_coef_done[3]),
    .request_open  (coef_open[3])
  );

  // calibration
  cal_sequencer u_cal_sequencer (
    .clk              (clk_calib),
    .rst_n            (dsp_rst_n),
    .cal_busy         (cal_busy),
    .cal_mask         (cal_mask),
    .lms_shift        (lms_shift),
    .tone_ack         (tone_ack),
    .tone_sync        (tone_sync),
    .tone_req         (tone_req),
    .band_sel         (band_sel),
    .band_written     (band_written),
    .step_load        (step_load),
    .capture_start    (capture_start),
    .capture_stop     (capture_stop),
    .capture_mask     (capture_mask),
    .capture_done     (capture_done),
    .capture_valid    (capture_valid),
    .correlate_start  (correlate_start),
    .correlate_cancel (correlate_cancel),
    .correlate_done   (correlate_done),
    .stream_channel   (stream_channel),
    .result_channel   (result_channel),
    .read_channel     (read_channel),
    .request_channel  (request_channel),
    .lms_start        (lms_start),
    .lms_cancel       (lms_cancel),
    .lms_band         (lms_band),
    .lms_step_shift   (lms_step_shift),
    .hold_writes      (hold_writes),
    .lms_writing      (lms_writing),
    .lms_finished     (lms_finished),
    .run_end          (run_end),
    .run_aborted      (run_aborted),
    .run_skipped      (run_skipped),
    .locked           (cal_locked)
  );

  capture #(
    .IMAGE_TAPS    (IMAGE_TAPS),
    .CAPTURE_DEPTH (CAPTURE_DEPTH)
  ) u_capture (
    .clk               (clk_capture),
    .rst_n             (dsp_rst_n),
    .ram_rst_n         (ram_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .raw_i             (raw_i),
    .raw_q             (raw_q),
    .raw_valid         (raw_valid),
    .corrected_i       (transport_i),
    .corrected_q       (transport_q),
    .corrected_valid   (transport_valid),
    .start             (capture_start),
    .stop              (capture_stop),
    .mask              (capture_mask),
    .done              (capture_done),
    .all_valid         (capture_valid),
    .stream_request    (stream_request),
    .stream_channel    (stream_channel),
    .stream_address    (stream_address),
    .stream_word       (stream_word),
    .ring_read_open    (capture_read_open),
    .ring_select       (capture_select),
    .ring_pick         (capture_pick),
    .ring_address      (capture_address),
    .ring_read_done    (capture_read_done),
    .ring_read_data    (capture_read_data)
  );

  tone_nco u_tone_nco (
    .clk        (clk_calib),
    .rst_n      (dsp_rst_n),
    .scan_en    (scan_en),
    .step_load  (step_load),
    .step_value (tone_inc),
    .restart    (phase_restart),
    .advance    (phase_advance),
    .sine       (sine),
    .cosine     (cosine)
  );

  correlator #(
    .CAPTURE_DEPTH (CAPTURE_DEPTH)
  ) u_correlator (
    .clk            (clk_calib),
    .rst_n          (dsp_rst_n),
    .scan_en        (scan_en),
    .start          (correlate_start),
    .cancel         (correlate_cancel),
    .channel        (result_channel),
    .stream_request (stream_request),
    .stream_address (stream_address),
    .phase_restart  (phase_restart),
    .phase_advance  (phase_advance),
    .stream_word    (stream_word),
    .sine           (sine),
    .cosine         (cosine),
    .done           (correlate_done),
    .results        (correlation),
    .selected       (correlation_selected)
  );

  lms #(
    .IMAGE_TAPS (IMAGE_TAPS)
  ) u_lms (
    .clk             (clk_calib),
    .rst_n           (dsp_rst_n),
    .scan_en         (scan_en),
    .start           (lms_start),
    .cancel          (lms_cancel),
    .read_channel    (read_channel),
    .request_channel (request_channel),
    .band            (lms_band),
    .shift           (lms_step_shift),
    .hold_writes     (hold_writes),
    .correlation     (correlation_selected),
    .request         (lms_request),
    .request_write   (lms_request_write),
    .request_address (lms_request_address),
    .request_wdata   (lms_request_wdata),
    .request_done    (|lms_coef_done),
    .read_done       (lms_read_done),
    .rdata           (coef_rdata),
    .writing         (lms_writing),
    .finished        (lms_finished)
  );

endmodule
