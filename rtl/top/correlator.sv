// The correlator makes one complex multiply-accumulate pass over a channel's corrected capture.
// It streams the CAPTURE_DEPTH words out of the capture RAM, one a cycle from 256-word RAMs and one
// every two cycles from 512-word RAMs, multiplies each by the tone, and sums y * conj(e) for the
// desired tone and y * e for the image. The sums are rounded to the same scale at both depths and
// stay in that channel's CORR registers until its next pass.
module correlator #(
  parameter int CAPTURE_DEPTH = 256
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               cancel,
  input  logic [3:0]         channel,
  output logic               stream_request,
  output logic [$clog2(CAPTURE_DEPTH)-1:0] stream_address,
  output logic               phase_restart,
  output logic               phase_advance,
  input  logic [27:0]        stream_word,
  input  logic signed [11:0] sine,
  input  logic signed [11:0] cosine,
  output logic               done,
  output logic [3:0][63:0]   results,
  output logic [63:0]        selected
);

  // A 512-word read takes two cycles, so the stream issues a word every second cycle, its pipeline
  // gains a stage, and the sums gain the bit that twice the words need. The rounding drops that bit
  // too, so the results keep the scale of the sum over N words divided by N * 2**10.
  localparam int ADDRESS_WIDTH  = $clog2(CAPTURE_DEPTH);
  localparam bit TWO_CYCLE_READ = CAPTURE_DEPTH > 256;
  localparam int PACE_WIDTH     = TWO_CYCLE_READ ? 1 : 0;
  localparam int COUNT_WIDTH    = ADDRESS_WIDTH + PACE_WIDTH;
  localparam int SUM_STAGE      = 5 + PACE_WIDTH;
  localparam int SUM_WIDTH      = 26 + ADDRESS_WIDTH;
  localparam int ROUND_SHIFT    = 10 + ADDRESS_WIDTH;

  localparam logic [COUNT_WIDTH-1:0] LAST_COUNT = COUNT_WIDTH'((CAPTURE_DEPTH - 1) << PACE_WIDTH);

  logic                   reading;
  logic [COUNT_WIDTH-1:0] read_count;
  logic [SUM_STAGE+1:1]   stage_valid;
  logic                   complete;
  logic [3:0]             clear;

  logic signed [13:0]  sample_real;
  logic signed [13:0]  sample_imaginary;
  logic signed [25:0]  real_cosine;
  logic signed [25:0]  imaginary_sine;
  logic signed [25:0]  imaginary_cosine;
  logic signed [25:0]  real_sine;
  logic signed [SUM_WIDTH-1:0] desired_real;
  logic signed [SUM_WIDTH-1:0] desired_imaginary;
  logic signed [SUM_WIDTH-1:0] image_real;
  logic signed [SUM_WIDTH-1:0] image_imaginary;
  logic [63:0]                 rounded;

  logic [3:0][13:0]          sample_operand;
  logic [3:0][11:0]          tone_operand;
  logic [3:0][25:0]          product;
  logic [3:0][SUM_WIDTH-1:0] sum_current;
  logic [3:0][SUM_WIDTH-1:0] sum_first;
  logic [3:0][SUM_WIDTH-1:0] sum_second;
  logic [3:0][SUM_WIDTH-1:0] sum_next;

  // sat16(rnd(sum, 18)) for 256 words, sat16(rnd(sum, 19)) for 512
  function automatic logic [15:0] round_result(input logic signed [SUM_WIDTH-1:0] sum);
    logic signed [16:0] shifted;
    shifted = 17'(((SUM_WIDTH + 1)'(sum) + (SUM_WIDTH + 1)'(1 << (ROUND_SHIFT - 1))) >>> ROUND_SHIFT);
    if (shifted > 17'sd32767) begin
      return 16'h7FFF;
    end else if (shifted < -17'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // read sequence
  // The RAM address register, the RAM, its output register and the stream register take four
  // cycles, or five with the two-cycle read. The NCO's phase, index, table and sign registers take
  // four, and with a word every second cycle its sign register holds each tone value for two, the
  // second of which meets the word.
  assign stream_request = reading & ~(TWO_CYCLE_READ & read_count[0]);
  assign stream_address = read_count[COUNT_WIDTH-1:PACE_WIDTH];
  assign phase_restart  = stream_request & (read_count == '0);
  assign phase_advance  = stream_request;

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
      end else if (read_count == LAST_COUNT) begin
        reading <= 1'b0;
      end
      stage_valid <= {stage_valid[SUM_STAGE:1], stream_request};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_count <= '0;
    end else if (reading) begin
      read_count <= read_count + COUNT_WIDTH'(1);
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
  // Each sum clears from a register of its own, one edge after start and several edges before its
  // first word, so that start itself drives only the read sequence.
  always_ff @(posedge clk) begin
    clear <= {4{start}};
  end

  // desired tone y * conj(e), image y * e
  // Each sum adds two products in one carry-save row and one adder. A product that is subtracted
  // enters the row inverted, and its +1 takes the carry word's free bit 0.
  localparam logic [3:0] SUBTRACT = 4'b0110;

  assign sum_current = {image_imaginary, image_real, desired_imaginary, desired_real};
  assign sum_first   = {SUM_WIDTH'(imaginary_cosine), SUM_WIDTH'(real_cosine), SUM_WIDTH'(imaginary_cosine), SUM_WIDTH'(real_cosine)};
  assign sum_second  = {SUM_WIDTH'(real_sine), SUM_WIDTH'(imaginary_sine), SUM_WIDTH'(real_sine), SUM_WIDTH'(imaginary_sine)};

  for (genvar index = 0; index < 4; index++) begin : g_sum
    logic [SUM_WIDTH-1:0] second;
    logic [SUM_WIDTH-1:0] row_sum;
    logic [SUM_WIDTH-1:0] row_carry;

    assign second    = sum_second[index] ^ {SUM_WIDTH{SUBTRACT[index]}};
    assign row_sum   = sum_current[index] ^ sum_first[index] ^ second;
    assign row_carry = (sum_current[index] & sum_first[index]) | (sum_current[index] & second) | (sum_first[index] & second);

    iqc_prefix_add #(
      .WIDTH (SUM_WIDTH)
    ) u_add (
      .a         (row_sum),
      .b         ({row_carry[SUM_WIDTH-2:0], SUBTRACT[index]}),
      .carry_in  (1'b0),
      .sum       (sum_next[index]),
      .carry_out ()
    );
  end

  always_ff @(posedge clk) begin
    if (clear[0]) begin
      desired_real <= '0;
    end else if (stage_valid[SUM_STAGE]) begin
      desired_real <= sum_next[0];
    end
    if (clear[1]) begin
      desired_imaginary <= '0;
    end else if (stage_valid[SUM_STAGE]) begin
      desired_imaginary <= sum_next[1];
    end
    if (clear[2]) begin
      image_real <= '0;
    end else if (stage_valid[SUM_STAGE]) begin
      image_real <= sum_next[2];
    end
    if (clear[3]) begin
      image_imaginary <= '0;
    end else if (stage_valid[SUM_STAGE]) begin
      image_imaginary <= sum_next[3];
    end
  end

  // results
  // The last word's sum has loaded when the stage after the sums holds a word and none follows it.
  assign complete = stage_valid[SUM_STAGE+1] & ~stage_valid[SUM_STAGE+1-(1 << PACE_WIDTH)];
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
