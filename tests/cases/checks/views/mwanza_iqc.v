// Ports of the small hierarchy's top, tests/cases/checks/hierarchy/mwanza_iqc.def

module mwanza_iqc (clk_dsp, clk_ring, clk_scan, rst_dsp_n, rst_ring_n, test_mode, scan_en, tone_ack, tone_req);
  input clk_dsp;
  input clk_ring;
  input clk_scan;
  input rst_dsp_n;
  input rst_ring_n;
  input test_mode;
  input scan_en;
  input tone_ack;
  output tone_req;
endmodule
