// Capture RAM of the deep top: the kit's single-port 512 x 32 RAM
module iqc_capture_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // Scan shift must never write the array, so test_mode holds A_MEN low.
  logic enable;
  assign enable = select & ~test_mode;

  // A_DLY is tied to 1 as the datasheet asks; the BIST port is unused.
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_BM        ({32{1'b1}}),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
