// Signed product a * b left in carry-save form, as two words whose sum modulo 2^(A_WIDTH + B_WIDTH)
// is the product. The multiplier b is recoded in radix-4 Booth digits from -2 to +2, each giving one
// partial product of a, and a tree of 3:2 adders reduces the rows to two. A negative digit inverts
// its row and adds its one at the row's lowest bit, carried in the free low bits of the next row.
module iqc_booth_multiply #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic        [A_WIDTH+B_WIDTH-1:0] sum_word,
  output logic        [A_WIDTH+B_WIDTH-1:0] carry_word
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 1;
  localparam int LEVELS = iqc_config_pkg::tree_levels(ROWS);

  // Booth digits
  logic signed [2*DIGITS-1:0] multiplier;
  logic [2*DIGITS:0]          window;
  logic signed [A_WIDTH:0]    multiplicand;
  logic [DIGITS-1:0]          single;
  logic [DIGITS-1:0]          double;
  logic [DIGITS-1:0]          negate;

  assign multiplier = (2 * DIGITS)'(b);
  assign window = {multiplier, 1'b0};
  assign multiplicand = (A_WIDTH + 1)'(a);

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    assign single[i] = window[2*i+1] ^ window[2*i];
    assign double[i] = (window[2*i+2] & ~window[2*i+1] & ~window[2*i]) | (~window[2*i+2] & window[2*i+1] & window[2*i]);
    assign negate[i] = window[2*i+2];
  end

  // partial product rows
  // Each row's sign extension is folded into constant ones: the first row ends in {~s, s, s} and
  // the others in {1, ~s}, which sum to the extended rows modulo 2^WIDTH.
  logic [DIGITS-1:0][A_WIDTH:0]   partial;
  logic [DIGITS-1:0][A_WIDTH+2:0] extended;
  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] tree;

  for (genvar i = 0; i < DIGITS; i++) begin : g_partial
    assign partial[i] = (({(A_WIDTH + 1){single[i]}} & multiplicand) | ({(A_WIDTH + 1){double[i]}} & (multiplicand <<< 1))) ^ {(A_WIDTH + 1){negate[i]}};

    if (i == 0) begin : g_first
      assign extended[i] = {~partial[i][A_WIDTH], partial[i][A_WIDTH], partial[i]};
    end else begin : g_other
      assign extended[i] = {2'b01, ~partial[i][A_WIDTH], partial[i][A_WIDTH-1:0]};
    end
  end

  for (genvar i = 0; i < ROWS; i++) begin : g_row
    logic [WIDTH-1:0] product_bits;
    logic [WIDTH-1:0] negate_bit;

    if (i < DIGITS) begin : g_product
      assign product_bits = WIDTH'(extended[i]) << (2 * i);
    end else begin : g_no_product
      assign product_bits = '0;
    end

    if (i > 0) begin : g_negate
      assign negate_bit = WIDTH'(negate[i-1]) << (2 * i - 2);
    end else begin : g_no_negate
      assign negate_bit = '0;
    end

    assign tree[0][i] = product_bits | negate_bit;
  end

  // carry-save tree
  // Each level takes the rows in groups of three into a sum and a carry row, and passes the one or
  // two rows left over on to the next level.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = iqc_config_pkg::rows_at_level(ROWS, level);
    localparam int OUT_ROWS = iqc_config_pkg::rows_after_level(IN_ROWS);
    localparam int GROUPS = IN_ROWS / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = tree[level][3*g];
      assign y = tree[level][3*g+1];
      assign z = tree[level][3*g+2];
      assign tree[level+1][2*g] = x ^ y ^ z;
      assign tree[level+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
      assign tree[level+1][r-GROUPS] = tree[level][r];
    end

    for (genvar r = OUT_ROWS; r < ROWS; r++) begin : g_unused
      assign tree[level+1][r] = '0;
    end
  end

  assign sum_word = tree[LEVELS][0];
  assign carry_word = tree[LEVELS][1];

endmodule
