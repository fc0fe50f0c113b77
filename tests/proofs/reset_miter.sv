// The partition's reset synchronizer and a mutant of it on the same pin, in func mode
module reset_miter (
  input logic clk,
  input logic rst_dsp_n
);

  logic gold_rst_n;
  logic mutant_rst_n;

  iqc_reset_sync gold (
    .clk       (clk),
    .rst_pin_n (rst_dsp_n),
    .test_mode (1'b0),
    .rst_n     (gold_rst_n)
  );

  iqc_reset_sync_mutant mutant (
    .clk       (clk),
    .rst_pin_n (rst_dsp_n),
    .test_mode (1'b0),
    .rst_n     (mutant_rst_n)
  );

  // power-up reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_dsp_n);
    end
    assert (gold_rst_n == mutant_rst_n);
  end

endmodule
