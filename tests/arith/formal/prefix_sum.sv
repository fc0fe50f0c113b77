// The prefix adder's carry out and sum equal the wide sum
module prefix_sum #(
  parameter int WIDTH = 16
) (
  input logic [WIDTH-1:0] a,
  input logic [WIDTH-1:0] b,
  input logic             carry_in
);

  logic [WIDTH-1:0] sum;
  logic             carry_out;

  iqc_prefix_add #(.WIDTH(WIDTH)) u_add (
    .a         (a),
    .b         (b),
    .carry_in  (carry_in),
    .sum       (sum),
    .carry_out (carry_out)
  );

  always_comb begin
    assert ({carry_out, sum} == (WIDTH + 1)'(a) + (WIDTH + 1)'(b) + (WIDTH + 1)'(carry_in));
  end

endmodule
