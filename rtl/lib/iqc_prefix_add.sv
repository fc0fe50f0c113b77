// Kogge-Stone adder: the carry into each bit is the group generate of all bits below it, formed in
// log2(WIDTH - 1) levels of prefix cells over the lower WIDTH - 1 bits. The carry in is merged into
// bit 0's generate, and the carry out takes one more cell on the top bit.
module iqc_prefix_add #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int SPAN_BITS = WIDTH - 1;
  localparam int LEVELS = $clog2(SPAN_BITS);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] carry;

  // bit terms
  assign propagate = a ^ b;
  assign generate_bit = a & b;

  // prefix levels
  // The group generates are kept as nets, or synthesis folds the levels back into a ripple chain
  // wherever its own estimate sees time to spare, which the layout need not give.
  (* keep *) logic [LEVELS:0][SPAN_BITS-1:0] group_generate;
  logic [LEVELS:0][SPAN_BITS-1:0]            group_propagate;

  assign group_generate[0] = {generate_bit[SPAN_BITS-1:1], generate_bit[0] | (propagate[0] & carry_in)};
  assign group_propagate[0] = propagate[SPAN_BITS-1:0];

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < SPAN_BITS; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i-SPAN]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-SPAN];
      end else begin : g_pass
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  // sum
  assign carry = {group_generate[LEVELS], carry_in};
  assign sum = propagate ^ carry;
  assign carry_out = generate_bit[WIDTH-1] | (propagate[WIDTH-1] & carry[WIDTH-1]);

endmodule
