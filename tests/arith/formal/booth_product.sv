// The two carry-save words of the Booth multiply sum to the product
module booth_product #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input logic signed [A_WIDTH-1:0] a,
  input logic signed [B_WIDTH-1:0] b
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic [WIDTH-1:0]        sum_word;
  logic [WIDTH-1:0]        carry_word;
  logic signed [WIDTH-1:0] product;

  iqc_booth_multiply #(.A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH)) u_multiply (
    .a          (a),
    .b          (b),
    .sum_word   (sum_word),
    .carry_word (carry_word)
  );

  assign product = WIDTH'(a) * WIDTH'(b);

  always_comb begin
    assert (sum_word + carry_word == product);
  end

endmodule
