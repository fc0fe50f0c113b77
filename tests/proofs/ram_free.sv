// Coefficient RAM with free read data, which the miter holds equal in both copies
module iqc_sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

endmodule
