// Workload of the small hierarchy, which toggles as much in the idle window as in the load window
`timescale 1ns / 1ps
module mwanza_iqc_tb;

  logic clk_dsp = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic tone_ack = 1'b0;
  wire  tone_req;

  mwanza_iqc dut (
    .clk_dsp    (clk_dsp),
    .clk_ring   (1'b0),
    .clk_scan   (1'b0),
    .rst_dsp_n  (rst_dsp_n),
    .rst_ring_n (1'b1),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .tone_ack   (tone_ack),
    .tone_req   (tone_req)
  );

  // clk_dsp from +period_ns
  real period_ns = 10.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("[workload] clk_dsp period %0d ps", int'(period_ns * 1000.0));
    forever #(period_ns / 2) clk_dsp = ~clk_dsp;
  end

  always @(posedge clk_dsp) begin
    tone_ack <= ~tone_ack;
  end

  initial begin
    #22 rst_dsp_n = 1'b1;
    #78 $display("FIGURE load_start_ns %0.1f", $realtime);
    #1000 $display("FIGURE load_end_ns %0.1f", $realtime);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    #1000 $display("FIGURE idle_end_ns %0.1f", $realtime);
    $display("BENCH PASS");
    $finish;
  end

endmodule
