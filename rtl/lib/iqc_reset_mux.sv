// Reset bypass: the pin itself in test mode
module iqc_reset_mux (
  input  logic rst_sync_n,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  sg13g2_mux2_1 u_cell (
    .A0 (rst_sync_n),
    .A1 (rst_pin_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
