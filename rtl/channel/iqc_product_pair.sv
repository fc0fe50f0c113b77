// First stage of c1 * s1 +/- c2 * s2, with the products on the high and low coefficient byte summed apart
module iqc_product_pair #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic               clk,
  input  logic signed [15:0] coef_first,
  input  logic signed [15:0] sample_first,
  input  logic signed [15:0] coef_second,
  input  logic signed [15:0] sample_second,
  output logic signed [24:0] high_sum,
  output logic signed [24:0] low_sum
);

  logic signed [24:0] high_first;
  logic signed [24:0] high_second;
  logic signed [24:0] low_first;
  logic signed [24:0] low_second;

  assign high_first = 25'($signed(coef_first[15:8])) * 25'(sample_first);
  assign high_second = 25'($signed(coef_second[15:8])) * 25'(sample_second);
  assign low_first = 25'($signed({1'b0, coef_first[7:0]})) * 25'(sample_first);
  assign low_second = 25'($signed({1'b0, coef_second[7:0]})) * 25'(sample_second);

  always_ff @(posedge clk) begin
    if (SUBTRACT) begin
      high_sum <= high_first - high_second;
      low_sum <= low_first - low_second;
    end else begin
      high_sum <= high_first + high_second;
      low_sum <= low_first + low_second;
    end
  end

endmodule
