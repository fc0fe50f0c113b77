// The LMS updates the centre image tap b_D of one channel and writes the set back through the
// coefficient port. We first form g = I * D on one shared multiplier over eight cycles and round
// both components by LMS_SHIFT. Then each word of the latched band's set is read, the centre word
// gets its new b_D, and the word is written back, so the whole set is rewritten in word order.
module lms #(
  parameter int IMAGE_TAPS = iqc_config_pkg::IMAGE_TAPS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic             cancel,
  input  logic [3:0]       read_channel,
  input  logic [3:0]       request_channel,
  input  logic [5:0]       band,
  input  logic [4:0]       shift,
  input  logic             hold_writes,
  input  logic [63:0]      correlation,
  output logic [3:0]       request,
  output logic [3:0]       request_write,
  output logic [7:0]       request_address,
  output logic [63:0]      request_wdata,
  input  logic             request_done,
  input  logic [3:0]       read_done,
  input  logic [3:0][63:0] rdata,
  output logic             writing,
  output logic             finished
);

  // b_D sits in word 1 + D / 2, in the low or high half by D mod 2.
  localparam int         CENTRE      = (IMAGE_TAPS - 1) / 2;
  localparam logic [1:0] CENTRE_WORD = 2'(1 + CENTRE / 2);
  localparam int         CENTRE_BIT  = 32 * (CENTRE % 2);

  // one-hot state
  localparam int LMS_IDLE    = 0;
  localparam int LMS_PRODUCT = 1;
  localparam int LMS_READ    = 2;
  localparam int LMS_UPDATE  = 3;
  localparam int LMS_ISSUE   = 4;
  localparam int LMS_WRITE   = 5;
  localparam int LMS_FINISH  = 6;

  logic [6:0]         state;
  logic [6:0]         next_state;
  logic [7:0]         step;
  logic [1:0]         word_index;
  logic               last_word;
  logic               update_centre;
  logic [1:0]         image_pick;
  logic [1:0]         desired_pick;
  logic [63:0]        rdata_picked;

  logic signed [15:0] desired_real;
  logic signed [15:0] desired_imaginary;
  logic signed [15:0] image_real;
  logic signed [15:0] image_imaginary;
  logic signed [15:0] operand_image;
  logic signed [15:0] operand_desired;
  logic signed [15:0] operand_image_held;
  logic signed [15:0] operand_desired_held;
  logic [31:0]        booth_sum;
  logic [31:0]        booth_carry;
  logic [31:0]        partial_sum;
  logic [31:0]        partial_carry;
  logic [31:0]        product_next;
  logic signed [31:0] product;
  logic [32:0]        half;
  logic [32:0]        sum_addend;
  logic [32:0]        sum_next;
  logic signed [32:0] sum;
  logic signed [17:0] rounded;
  logic signed [17:0] step_real;
  logic signed [17:0] step_imaginary;

  logic [63:0]        word;
  logic               word_load;
  logic               clk_word;
  logic [31:0]        updated_tap;
  logic [1:0][18:0]   tap_operand;
  logic [1:0][18:0]   step_operand;
  logic [1:0][18:0]   difference;

  // sat18(rnd(sum, shift)), where a shift of 0 leaves the sum as it is
  // The sum already holds the half that rnd adds, so the rounding here is a shift. Saturating at
  // 18 bits changes no result, because any step beyond it saturates b_D all the same.
  function automatic logic signed [17:0] round_step(input logic signed [32:0] value, input logic [4:0] amount);
    logic signed [32:0] shifted;
    shifted = value >>> amount;
    if (shifted > 33'sd131071) begin
      return 18'sd131071;
    end else if (shifted < -33'sd131072) begin
      return -18'sd131072;
    end
    return shifted[17:0];
  endfunction

  // sat16(tap - step)
  function automatic logic [15:0] saturate_tap(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  assign desired_real      = correlation[15:0];
  assign desired_imaginary = correlation[31:16];
  assign image_real        = correlation[47:32];
  assign image_imaginary   = correlation[63:48];

  // sequence
  assign last_word = (word_index == 2'd3);

  assign next_state[LMS_IDLE]    = cancel | (state[LMS_IDLE] & ~start) | state[LMS_FINISH];
  assign next_state[LMS_PRODUCT] = ~cancel & ((state[LMS_IDLE] & start) | (state[LMS_PRODUCT] & ~step[7]));
  assign next_state[LMS_READ]    = ~cancel & ((state[LMS_PRODUCT] & step[7]) | (state[LMS_READ] & ~request_done)
                                              | (state[LMS_WRITE] & request_done & ~last_word));
  assign next_state[LMS_UPDATE]  = ~cancel & state[LMS_READ] & request_done;
  assign next_state[LMS_ISSUE]   = ~cancel & (state[LMS_UPDATE] | (state[LMS_ISSUE] & hold_writes));
  assign next_state[LMS_WRITE]   = ~cancel & ((state[LMS_ISSUE] & ~hold_writes) | (state[LMS_WRITE] & ~request_done));
  assign next_state[LMS_FINISH]  = ~cancel & state[LMS_WRITE] & request_done & last_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= 7'(1 << LMS_IDLE);
      update_centre <= 1'b0;
    end else begin
      state         <= next_state;
      update_centre <= next_state[LMS_UPDATE] & (word_index == CENTRE_WORD);
    end
  end

  // product steps, one-hot, with the operand selects of the next step
  always_ff @(posedge clk) begin
    if (state[LMS_IDLE]) begin
      step         <= 8'b0000_0001;
      image_pick   <= 2'b01;
      desired_pick <= 2'b01;
      word_index   <= 2'd0;
    end else begin
      if (state[LMS_PRODUCT]) begin
        step         <= {step[6:0], step[7]};
        image_pick   <= {step[0] | step[2] | step[4] | step[6], step[1] | step[3] | step[5] | step[7]};
        desired_pick <= {step[0] | step[1] | step[4] | step[5], step[2] | step[3] | step[6] | step[7]};
      end
      if (state[LMS_WRITE] && request_done) begin
        word_index <= word_index + 2'd1;
      end
    end
  end

  // g = I * D on one multiplier
  // The operands for product k load at step k, its two partial products at k + 1, the product at
  // k + 2 and the sum at k + 3. So g real, I.re * D.re - I.im * D.im, is rounded at step 5 and g
  // imaginary, I.re * D.im + I.im * D.re, at step 7.
  assign operand_image   = (image_real & {16{image_pick[0]}}) | (image_imaginary & {16{image_pick[1]}});
  assign operand_desired = (desired_real & {16{desired_pick[0]}}) | (desired_imaginary & {16{desired_pick[1]}});

  // The partial products stay in carry-save form until the product's adder.
  iqc_booth_multiply #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_multiply (
    .a          (operand_image_held),
    .b          (operand_desired_held),
    .sum_word   (booth_sum),
    .carry_word (booth_carry)
  );

  iqc_prefix_add #(
    .WIDTH (32)
  ) u_product (
    .a         (partial_sum),
    .b         (partial_carry),
    .carry_in  (1'b0),
    .sum       (product_next),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    operand_image_held   <= operand_image;
    operand_desired_held <= operand_desired;
    partial_sum          <= booth_sum;
    partial_carry        <= booth_carry;
    product              <= product_next;
  end

  // One adder forms g. Its first product takes with it the half of the result's last bit that
  // rnd adds, since sum >>> shift plus the last bit shifted out equals (sum + half) >>> shift.
  assign half       = (shift == 5'd0) ? 33'd0 : 33'd1 << (shift - 5'd1);
  assign sum_addend = (step[3] | step[5]) ? half : sum;

  iqc_prefix_add #(
    .WIDTH (33)
  ) u_sum (
    .a         (sum_addend),
    .b         (33'(product) ^ {33{step[4]}}),
    .carry_in  (step[4]),
    .sum       (sum_next),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (step[3] || step[4] || step[5] || step[6]) begin
      sum <= sum_next;
    end
  end

  assign rounded = round_step(sum, shift);

  always_ff @(posedge clk) begin
    if (step[5]) begin
      step_real <= rounded;
    end
    if (step[7]) begin
      step_imaginary <= rounded;
    end
  end

  // centre tap update
  assign tap_operand  = {19'(signed'(word[CENTRE_BIT+16 +: 16])), 19'(signed'(word[CENTRE_BIT +: 16]))};
  assign step_operand = {19'(step_imaginary), 19'(step_real)};

  for (genvar index = 0; index < 2; index++) begin : g_update
    iqc_prefix_add #(
      .WIDTH (19)
    ) u_subtract (
      .a         (tap_operand[index]),
      .b         (~step_operand[index]),
      .carry_in  (1'b1),
      .sum       (difference[index]),
      .carry_out ()
    );
  end

  assign updated_tap = {saturate_tap(difference[1]), saturate_tap(difference[0])};

  // word buffer
  // The word loads on the arbiters' read-done flags rather than on the state and request_done,
  // which keeps the gate's enable within two gates of registers.
  assign word_load = (|read_done) | update_centre;

  always_comb begin
    rdata_picked = '0;
    for (int index = 0; index < 4; index++) begin
      rdata_picked |= rdata[index] & {64{read_channel[index]}};
    end
  end

  iqc_clock_gate u_leaf_word (
    .clk         (clk),
    .enable      (word_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_word)
  );

  always_ff @(posedge clk_word) begin
    if (state[LMS_READ]) begin
      word <= rdata_picked;
    end else begin
      word[CENTRE_BIT +: 32] <= updated_tap;
    end
  end

  // coefficient requests
  // Each arbiter takes its request and write flag from registers of its own, loaded with the state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request       <= '0;
      request_write <= '0;
    end else begin
      request       <= request_channel & {4{next_state[LMS_READ] | next_state[LMS_WRITE]}};
      request_write <= {4{next_state[LMS_WRITE]}};
    end
  end

  assign request_address = {band, word_index};
  assign request_wdata   = word;
  assign writing         = state[LMS_WRITE];
  assign finished        = state[LMS_FINISH];

endmodule
