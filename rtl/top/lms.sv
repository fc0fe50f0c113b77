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
  output logic             request_write,
  output logic [7:0]       request_address,
  output logic [63:0]      request_wdata,
  input  logic             request_done,
  input  logic [3:0][63:0] rdata,
  output logic             writing,
  output logic             finished
);

  // b_D sits in word 1 + D / 2, in the low or high half by D mod 2.
  localparam int         CENTRE      = (IMAGE_TAPS - 1) / 2;
  localparam logic [1:0] CENTRE_WORD = 2'(1 + CENTRE / 2);
  localparam int         CENTRE_BIT  = 32 * (CENTRE % 2);

  typedef enum logic [2:0] {
    LMS_IDLE,
    LMS_PRODUCT,
    LMS_READ,
    LMS_UPDATE,
    LMS_ISSUE,
    LMS_WRITE,
    LMS_FINISH
  } lms_state_t;

  lms_state_t         state;
  logic [2:0]         product_step;
  logic [1:0]         word_index;

  logic signed [15:0] desired_real;
  logic signed [15:0] desired_imaginary;
  logic signed [15:0] image_real;
  logic signed [15:0] image_imaginary;
  logic signed [15:0] operand_image;
  logic signed [15:0] operand_desired;
  logic signed [15:0] operand_image_held;
  logic signed [15:0] operand_desired_held;
  logic signed [23:0] partial_high;
  logic signed [24:0] partial_low;
  logic signed [31:0] product;
  logic signed [32:0] sum;
  logic signed [17:0] rounded;
  logic signed [17:0] step_real;
  logic signed [17:0] step_imaginary;

  logic [63:0]        word;
  logic               word_load;
  logic               clk_word;
  logic [31:0]        updated_tap;
  logic [63:0]        rdata_picked;

  // sat18(rnd(sum, shift)), where a shift of 0 leaves the sum as it is
  // The rounding adds the last bit shifted out instead of adding half before the shift, which is
  // the same sum with a shorter carry. Saturating at 18 bits changes no result, because any step
  // beyond it saturates b_D all the same.
  function automatic logic signed [17:0] round_step(input logic signed [32:0] value, input logic [4:0] amount);
    logic        round_bit;
    logic signed [33:0] shifted;
    round_bit = (amount == 5'd0) ? 1'b0 : value[{1'b0, amount - 5'd1}];
    shifted   = 34'(value >>> amount) + 34'(round_bit);
    if (shifted > 34'sd131071) begin
      return 18'sd131071;
    end else if (shifted < -34'sd131072) begin
      return -18'sd131072;
    end
    return shifted[17:0];
  endfunction

  // sat16(tap - step)
  function automatic logic [15:0] apply_step(input logic signed [15:0] tap, input logic signed [17:0] amount);
    logic signed [18:0] difference;
    difference = 19'(tap) - 19'(amount);
    if (difference > 19'sd32767) begin
      return 16'h7FFF;
    end else if (difference < -19'sd32768) begin
      return 16'h8000;
    end
    return difference[15:0];
  endfunction

  assign desired_real      = correlation[15:0];
  assign desired_imaginary = correlation[31:16];
  assign image_real        = correlation[47:32];
  assign image_imaginary   = correlation[63:48];

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= LMS_IDLE;
    end else if (cancel) begin
      state <= LMS_IDLE;
    end else begin
      case (state)
        LMS_IDLE: begin
          if (start) begin
            state <= LMS_PRODUCT;
          end
        end
        LMS_PRODUCT: begin
          if (product_step == 3'd7) begin
            state <= LMS_READ;
          end
        end
        LMS_READ: begin
          if (request_done) begin
            state <= LMS_UPDATE;
          end
        end
        LMS_UPDATE: begin
          state <= LMS_ISSUE;
        end
        LMS_ISSUE: begin
          if (!hold_writes) begin
            state <= LMS_WRITE;
          end
        end
        LMS_WRITE: begin
          if (request_done) begin
            state <= (word_index == 2'd3) ? LMS_FINISH : LMS_READ;
          end
        end
        default: begin
          state <= LMS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == LMS_IDLE) begin
      product_step <= 3'd0;
      word_index   <= 2'd0;
    end else begin
      if (state == LMS_PRODUCT) begin
        product_step <= product_step + 3'd1;
      end
      if (state == LMS_WRITE && request_done) begin
        word_index <= word_index + 2'd1;
      end
    end
  end

  // g = I * D on one multiplier
  // The operands for product k load at step k, its two partial products at k + 1, the product at
  // k + 2 and the sum at k + 3. So g real, I.re * D.re - I.im * D.im, is rounded at step 5 and g
  // imaginary, I.re * D.im + I.im * D.re, at step 7.
  assign operand_image   = product_step[0] ? image_imaginary : image_real;
  assign operand_desired = (product_step[0] ^ product_step[1]) ? desired_imaginary : desired_real;

  always_ff @(posedge clk) begin
    operand_image_held   <= operand_image;
    operand_desired_held <= operand_desired;
    partial_high         <= operand_image_held * signed'(operand_desired_held[15:8]);
    partial_low          <= operand_image_held * signed'({1'b0, operand_desired_held[7:0]});
    product              <= 32'(signed'({partial_high, 8'd0})) + 32'(partial_low);
  end

  always_ff @(posedge clk) begin
    case (product_step)
      3'd3, 3'd5: sum <= 33'(product);
      3'd4: sum <= sum - 33'(product);
      3'd6: sum <= sum + 33'(product);
      default: sum <= sum;
    endcase
  end

  assign rounded = round_step(sum, shift);

  always_ff @(posedge clk) begin
    if (state == LMS_PRODUCT && product_step == 3'd5) begin
      step_real <= rounded;
    end
    if (state == LMS_PRODUCT && product_step == 3'd7) begin
      step_imaginary <= rounded;
    end
  end

  // word buffer
  assign updated_tap = {apply_step(word[CENTRE_BIT+16 +: 16], step_imaginary), apply_step(word[CENTRE_BIT +: 16], step_real)};
  assign word_load   = (state == LMS_READ && request_done) || (state == LMS_UPDATE && word_index == CENTRE_WORD);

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
    if (state == LMS_READ) begin
      word <= rdata_picked;
    end else begin
      word[CENTRE_BIT +: 32] <= updated_tap;
    end
  end

  // coefficient requests
  assign request_write   = (state == LMS_WRITE);
  assign request_address = {band, word_index};
  assign request_wdata   = word;
  assign request         = (state == LMS_READ || state == LMS_WRITE) ? request_channel : 4'b0000;
  assign writing         = (state == LMS_WRITE);
  assign finished        = (state == LMS_FINISH);

endmodule
