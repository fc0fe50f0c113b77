// Scan shift of one level's netlist: random bits into every chain, one line of in and out a cycle
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int CYCLES = `CYCLES;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int                trace;
  int unsigned       seed;

`ifdef TOP_LEVEL
  `DUT dut (
    .clk_dsp    (1'b0),
    .clk_ring   (1'b0),
    .clk_scan   (clock),
    .rst_dsp_n  (1'b1),
    .rst_ring_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  // In shift the top's root mux passes clk_scan to the partition's clock pin.
  `DUT dut (
    .clk_dsp   (clock),
    .rst_dsp_n (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // 25 MHz scan clock
  always #20 clock = ~clock;

  // Each cycle the new bits are applied on the falling edge and the outputs read just after, so a
  // chain of length L shows bit k in line k + L.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    trace = $fopen(`TRACE, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", `TRACE);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      #1;
      $fwrite(trace, "%b %b\n", scan_in, scan_out);
    end
    $fclose(trace);
    $display("scan shift: %0d cycles on %0d chains", CYCLES, CHAINS);
    $finish;
  end

endmodule
