// The correlator makes one complex multiply-accumulate pass over a channel's corrected capture.
// It streams the 256 words out of the capture RAM, multiplies each by the tone, and sums y * conj(e)
// for the desired tone and y * e for the image. The rounded sums stay in that channel's CORR
// registers until its next pass.
module correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               cancel,
  input  logic [3:0]         channel,
  output logic               stream_request,
  output logic [7:0]         stream_address,
  output logic               phase_restart,
  output logic               phase_advance,
  input  logic [27:0]        stream_word,
  input  logic signed [11:0] sine,
  input  logic signed [11:0] cosine,
  output logic               done,
  output logic [3:0][63:0]   results,
  output logic [63:0]        selected
);

  logic                reading;
  logic [7:0]          read_count;
  logic [6:1]          stage_valid;
  logic                complete;
  logic [3:0]          clear;

  logic signed [13:0]  sample_real;
  logic signed [13:0]  sample_imaginary;
  logic signed [25:0]  real_cosine;
  logic signed [25:0]  imaginary_sine;
  logic signed [25:0]  imaginary_cosine;
  logic signed [25:0]  real_sine;
  logic signed [33:0]  desired_real;
  logic signed [33:0]  desired_imaginary;
  logic signed [33:0]  image_real;
  logic signed [33:0]  image_imaginary;
  logic [63:0]         rounded;

  logic [3:0][13:0]    sample_operand;
  logic [3:0][11:0]    tone_operand;
  logic [3:0][25:0]    product;
  logic [3:0][33:0]    sum_current;
  logic [3:0][33:0]    sum_first;
  logic [3:0][33:0]    sum_second;
  logic [3:0][33:0]    sum_next;

  // sat16(rnd(sum, 18))
  function automatic logic [15:0] round_result(input logic signed [33:0] sum);
    logic signed [16:0] shifted;
    shifted = 17'((35'(sum) + 35'sd131072) >>> 18);
    if (shifted > 17'sd32767) begin
      return 16'h7FFF;
    end else if (shifted < -17'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // read sequence
  // The RAM address register, the RAM, its output register and the stream register take four
  // cycles. The NCO's phase, index, table and sign registers take the same four.
  assign stream_request = reading;
  assign stream_address = read_count;
  assign phase_restart  = reading & (read_count == 8'd0);
  assign phase_advance  = reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      stage_valid <= '0;
    end else if (cancel) begin
      reading     <= 1'b0;
      stage_valid <= '0;
    end else begin
      if (start) begin
        reading <= 1'b1;
      end else if (read_count == 8'd255) begin
        reading <= 1'b0;
      end
      stage_valid <= {stage_valid[5:1], reading};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_count <= 8'd0;
    end else if (reading) begin
      read_count <= read_count + 8'd1;
    end
  end

  // products, each Booth-coded into one adder
  assign sample_real      = stream_word[13:0];
  assign sample_imaginary = stream_word[27:14];
  assign sample_operand   = {sample_real, sample_imaginary, sample_imaginary, sample_real};
  assign tone_operand     = {sine, cosine, sine, cosine};

  for (genvar index = 0; index < 4; index++) begin : g_product
    logic [25:0] partial_sum;
    logic [25:0] partial_carry;

    iqc_booth_multiply #(
      .A_WIDTH (14),
      .B_WIDTH (12)
    ) u_multiply (
      .a          (sample_operand[index]),
      .b          (tone_operand[index]),
      .sum_word   (partial_sum),
      .carry_word (partial_carry)
    );

    iqc_prefix_add #(
      .WIDTH (26)
    ) u_add (
      .a         (partial_sum),
      .b         (partial_carry),
      .carry_in  (1'b0),
      .sum       (product[index]),
      .carry_out ()
    );
  end

  always_ff @(posedge clk) begin
    real_cosine      <= product[0];
    imaginary_sine   <= product[1];
    imaginary_cosine <= product[2];
    real_sine        <= product[3];
  end

  // sums
  // Each sum clears from a register of its own, one edge after start and five edges before its
  // first word, so that start itself drives only the read sequence.
  always_ff @(posedge clk) begin
    clear <= {4{start}};
  end

  // desired tone y * conj(e), image y * e
  // Each sum adds two products in one carry-save row and one adder. A product that is subtracted
  // enters the row inverted, and its +1 takes the carry word's free bit 0.
  localparam logic [3:0] SUBTRACT = 4'b0110;

  assign sum_current = {image_imaginary, image_real, desired_imaginary, desired_real};
  assign sum_first   = {34'(imaginary_cosine), 34'(real_cosine), 34'(imaginary_cosine), 34'(real_cosine)};
  assign sum_second  = {34'(real_sine), 34'(imaginary_sine), 34'(real_sine), 34'(imaginary_sine)};

  for (genvar index = 0; index < 4; index++) begin : g_sum
    logic [33:0] second;
    logic [33:0] row_sum;
    logic [33:0] row_carry;

    assign second    = sum_second[index] ^ {34{SUBTRACT[index]}};
    assign row_sum   = sum_current[index] ^ sum_first[index] ^ second;
    assign row_carry = (sum_current[index] & sum_first[index]) | (sum_current[index] & second) | (sum_first[index] & second);

    iqc_prefix_add #(
      .WIDTH (34)
    ) u_add (
      .a         (row_sum),
      .b         ({row_carry[32:0], SUBTRACT[index]}),
      .carry_in  (1'b0),
      .sum       (sum_next[index]),
      .carry_out ()
    );
  end

  always_ff @(posedge clk) begin
    if (clear[0]) begin
      desired_real <= '0;
    end else if (stage_valid[5]) begin
      desired_real <= sum_next[0];
    end
    if (clear[1]) begin
      desired_imaginary <= '0;
    end else if (stage_valid[5]) begin
      desired_imaginary <= sum_next[1];
    end
    if (clear[2]) begin
      image_real <= '0;
    end else if (stage_valid[5]) begin
      image_real <= sum_next[2];
    end
    if (clear[3]) begin
      image_imaginary <= '0;
    end else if (stage_valid[5]) begin
      image_imaginary <= sum_next[3];
    end
  end

  // results
  assign complete = stage_valid[6] & ~stage_valid[5];
  assign rounded  = {round_result(image_imaginary), round_result(image_real),
                     round_result(desired_imaginary), round_result(desired_real)};

  always_comb begin
    selected = '0;
    for (int index = 0; index < 4; index++) begin
      selected |= results[index] & {64{channel[index]}};
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_result
    logic        clk_result;
    logic [63:0] result_value;

    iqc_clock_gate u_leaf_result (
      .clk         (clk),
      .enable      ((complete & ~cancel & channel[index]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_result)
    );

    always_ff @(posedge clk_result or negedge rst_n) begin
      if (!rst_n) begin
        result_value <= '0;
      end else begin
        result_value <= rounded;
      end
    end

    assign results[index] = result_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= complete & ~cancel;
    end
  end

endmodule
