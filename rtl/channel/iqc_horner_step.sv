// One Horner step, rnd(coefficient * value, SHIFT) + addend, split over two registers
module iqc_horner_step #(
  parameter int SHIFT = 15,
  parameter int RANGE_BITS = 16,
  parameter bit SATURATE = 1'b0
) (
  input  logic               clk,
  input  logic signed [15:0] coefficient,
  input  logic signed [15:0] value,
  input  logic signed [15:0] addend,
  output logic signed [15:0] result
);

  // The sum is kept modulo 2**SUM_BITS, which is exact while the shifted result fits RANGE_BITS.
  localparam int SUM_BITS = SHIFT + RANGE_BITS;

  logic signed [23:0] product_low;
  logic signed [23:0] product_high;
  logic signed [15:0] addend_held;
  logic signed [SUM_BITS-1:0] sum;
  logic signed [RANGE_BITS-1:0] shifted;

  // partial products on each byte of the value
  always_ff @(posedge clk) begin
    product_low <= coefficient * $signed({1'b0, value[7:0]});
    product_high <= coefficient * $signed(value[15:8]);
    addend_held <= addend;
  end

  // final sum with the rounding half
  assign sum = (SUM_BITS'(product_high) <<< 8)
             + SUM_BITS'(product_low)
             + (SUM_BITS'(addend_held) <<< SHIFT)
             + (SUM_BITS'(1) <<< (SHIFT - 1));
  assign shifted = RANGE_BITS'(sum >>> SHIFT);

  if (SATURATE) begin : g_saturate
    always_ff @(posedge clk) begin
      if (shifted > RANGE_BITS'(32767)) begin
        result <= 16'sh7fff;
      end else if (shifted < -RANGE_BITS'(32768)) begin
        result <= 16'sh8000;
      end else begin
        result <= shifted[15:0];
      end
    end
  end else begin : g_exact
    always_ff @(posedge clk) begin
      result <= shifted;
    end
  end

endmodule
