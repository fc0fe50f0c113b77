// Cubic Farrow interpolator on Q with the matching centre delay on I, eight stages
module iqc_farrow (
  input  logic               clk,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic signed [15:0] mu_first,
  input  logic signed [15:0] mu_second,
  input  logic signed [15:0] mu6_third,
  output logic signed [15:0] z_re,
  output logic signed [15:0] z_im
);

  // Q history, p_1 then p_0 then p_m
  logic signed [15:0] q_history [3];

  always_ff @(posedge clk) begin
    q_history[0] <= in_q;
    q_history[1] <= q_history[0];
    q_history[2] <= q_history[1];
  end

  // sub-filters
  logic signed [15:0] p_m;
  logic signed [15:0] p_0;
  logic signed [15:0] p_1;
  logic signed [15:0] p_2;
  logic signed [19:0] f1;
  logic signed [19:0] f2;
  logic signed [19:0] f3;
  logic signed [15:0] f0;

  assign p_2 = in_q;
  assign p_1 = q_history[0];
  assign p_0 = q_history[1];
  assign p_m = q_history[2];

  always_ff @(posedge clk) begin
    f0 <= p_0;
    f1 <= 20'sd6 * p_1 - 20'sd2 * p_m - 20'sd3 * p_0 - 20'(p_2);
    f2 <= 20'sd3 * p_m - 20'sd6 * p_0 + 20'sd3 * p_1;
    f3 <= 20'sd3 * p_0 - 20'sd3 * p_1 - 20'(p_m) + 20'(p_2);
  end

  // rounding to Q6.10
  logic signed [15:0] h3;
  logic signed [15:0] r2;
  logic signed [15:0] r1;
  logic signed [15:0] f0_held [5];

  always_ff @(posedge clk) begin
    h3 <= 16'((f3 + 20'sd16) >>> 5);
    r2 <= 16'((f2 + 20'sd16) >>> 5);
    r1 <= 16'((f1 + 20'sd16) >>> 5);
    f0_held[0] <= f0;
    for (int k = 1; k < 5; k++) begin
      f0_held[k] <= f0_held[k - 1];
    end
  end

  // Horner evaluation
  // h2 stays within 20482 and h1 within 13830 for every input and mu, so their sat16 never acts
  // and both steps keep the exact 16-bit sum.
  logic signed [15:0] h2;
  logic signed [15:0] h1;
  logic signed [15:0] r1_held [2];

  always_ff @(posedge clk) begin
    r1_held[0] <= r1;
    r1_held[1] <= r1_held[0];
  end

  iqc_horner_step #(
    .SHIFT      (15),
    .RANGE_BITS (16),
    .SATURATE   (1'b0)
  ) u_step_h2 (
    .clk         (clk),
    .coefficient (mu_first),
    .value       (h3),
    .addend      (r2),
    .result      (h2)
  );

  iqc_horner_step #(
    .SHIFT      (15),
    .RANGE_BITS (16),
    .SATURATE   (1'b0)
  ) u_step_h1 (
    .clk         (clk),
    .coefficient (mu_second),
    .value       (h2),
    .addend      (r1_held[1]),
    .result      (h1)
  );

  iqc_horner_step #(
    .SHIFT      (12),
    .RANGE_BITS (19),
    .SATURATE   (1'b1)
  ) u_step_y (
    .clk         (clk),
    .coefficient (mu6_third),
    .value       (h1),
    .addend      (f0_held[4]),
    .result      (z_im)
  );

  // I delay, i(n-2) beside y(n)
  logic signed [15:0] i_delay [10];

  always_ff @(posedge clk) begin
    i_delay[0] <= in_i;
    for (int k = 1; k < 10; k++) begin
      i_delay[k] <= i_delay[k - 1];
    end
  end

  assign z_re = i_delay[9];

endmodule
