// Kogge-Stone adder: the carry into each bit is the group generate of all bits below it, formed in
// log2(WIDTH) levels of prefix cells. The carry in is merged into bit 0's generate.
module iqc_prefix_add #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]             propagate;
  logic [WIDTH-1:0]             carry;
  logic [LEVELS:0][WIDTH-1:0]   group_generate;
  logic [LEVELS:0][WIDTH-1:0]   group_propagate;

  // bit terms
  assign propagate = a ^ b;
  assign group_generate[0] = (a & b) | {{(WIDTH - 1){1'b0}}, propagate[0] & carry_in};
  assign group_propagate[0] = propagate;

  // prefix levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i-SPAN]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-SPAN];
      end else begin : g_keep
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  // sum
  assign carry = {group_generate[LEVELS][WIDTH-2:0], carry_in};
  assign sum = propagate ^ carry;
  assign carry_out = group_generate[LEVELS][WIDTH-1];

endmodule
