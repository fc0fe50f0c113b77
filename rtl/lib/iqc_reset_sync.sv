// Reset synchronizer: asynchronous assertion, release after two edges
module iqc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // A shifted 0 in the chain must not reset the domain during scan shift.
  iqc_reset_mux u_bypass (
    .rst_sync_n (stage2),
    .rst_pin_n  (rst_pin_n),
    .test_mode  (test_mode),
    .rst_n      (rst_n)
  );

endmodule
