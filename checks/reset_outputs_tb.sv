// Control outputs of the RTL top after resets of the minimum length, together and alone
`timescale 1ns / 1ps

module reset_outputs_tb;

  // Minimum reset lengths of the specification
  localparam realtime DSP_RESET = 160ns;
  localparam realtime RING_RESET = 160ns;
  localparam int WATCH_CYCLES = 96;

  logic        clk_dsp = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_dsp_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic [13:0] bf_i [4];
  logic [13:0] bf_q [4];
  logic [3:0]  bf_valid;
  logic        tone_req;
  logic [7:0]  ring_out;
  logic        ring_out_valid;
  wire  [19:0] scan_out;
  int          trace;
  string       trace_path;
  int          unknown = 0;
  string       phase = "start";
  bit          watching = 1'b0;

`ifdef MWANZA_IQC_DEEP
  mwanza_iqc_deep dut (
`else
  mwanza_iqc dut (
`endif
    .clk_dsp        (clk_dsp),
    .clk_ring       (clk_ring),
    .clk_scan       (1'b0),
    .rst_dsp_n      (rst_dsp_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out),
    .adc0_i         (12'd0),
    .adc0_q         (12'd0),
    .adc1_i         (12'd0),
    .adc1_q         (12'd0),
    .adc2_i         (12'd0),
    .adc2_q         (12'd0),
    .adc3_i         (12'd0),
    .adc3_q         (12'd0),
    .bf0_i          (bf_i[0]),
    .bf0_q          (bf_q[0]),
    .bf0_valid      (bf_valid[0]),
    .bf1_i          (bf_i[1]),
    .bf1_q          (bf_q[1]),
    .bf1_valid      (bf_valid[1]),
    .bf2_i          (bf_i[2]),
    .bf2_q          (bf_q[2]),
    .bf2_valid      (bf_valid[2]),
    .bf3_i          (bf_i[3]),
    .bf3_q          (bf_q[3]),
    .bf3_valid      (bf_valid[3]),
    .tone_req       (tone_req),
    .tone_ack       (1'b0),
    .tone_sync      (1'b0),
    .ring_in        (8'h00),
    .ring_in_valid  (1'b0),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid)
  );

  // 150 MHz and 25 MHz, with no fixed phase between them
  always #3.3335 clk_dsp = ~clk_dsp;
  initial begin
    #7.1;
    forever #20 clk_ring = ~clk_ring;
  end

  // Each output is read on the falling edge of its own clock while a phase is watched.
  always @(negedge clk_dsp) begin
    if (watching) begin
      $fwrite(trace, "%s dsp %b %b\n", phase, bf_valid, tone_req);
      if ($isunknown({bf_valid, tone_req})) begin
        unknown++;
        $display("UNKNOWN %s at %0.1f ns: bf_valid %b tone_req %b", phase, $realtime, bf_valid, tone_req);
      end
    end
  end

  always @(negedge clk_ring) begin
    if (watching) begin
      $fwrite(trace, "%s ring %b %b\n", phase, ring_out_valid, ring_out);
      if ($isunknown({ring_out_valid, ring_out})) begin
        unknown++;
        $display("UNKNOWN %s at %0.1f ns: ring_out_valid %b ring_out %b", phase, $realtime, ring_out_valid, ring_out);
      end
    end
  end

  task automatic watch(input string name);
    phase = name;
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk_dsp);
    watching = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("trace=%s", trace_path)) begin
      $fatal(1, "no +trace= file given");
    end
    trace = $fopen(trace_path, "w");

    // both resets together
    // The pins start inactive for two clk_ring edges. From a random start a pin that is low at time
    // zero gives no edge, and a register whose clock is gated off would then never be cleared.
    #100;
    rst_dsp_n = 1'b0;
    rst_ring_n = 1'b0;
    #(DSP_RESET);
    rst_dsp_n = 1'b1;
    rst_ring_n = 1'b1;
    watch("both");

    // clk_dsp reset alone, asserted between edges
    #1.3;
    rst_dsp_n = 1'b0;
    #(DSP_RESET);
    rst_dsp_n = 1'b1;
    watch("dsp_alone");

    // clk_ring reset alone
    #2.9;
    rst_ring_n = 1'b0;
    #(RING_RESET);
    rst_ring_n = 1'b1;
    watch("ring_alone");

    $fclose(trace);
    $display("RESULT unknown %0d", unknown);
    if (unknown != 0) begin
      $error("%0d samples of control outputs unknown after reset", unknown);
    end
    $finish;
  end

endmodule
