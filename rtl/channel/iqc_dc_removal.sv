// DC offset removal of one component, two stages behind the ADC input register
module iqc_dc_removal (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [11:0]        sample,
  input  logic               sample_valid,
  input  logic               dc_enable,
  input  logic [3:0]         dc_shift,
  output logic signed [15:0] result
);

  localparam logic signed [31:0] MEAN_HIGH = 32'sd65535;
  localparam logic signed [31:0] MEAN_LOW = -32'sd65536;

  logic signed [15:0] scaled;
  logic signed [31:0] accumulator;
  logic signed [31:0] mean;
  logic signed [16:0] mean_clipped;
  logic signed [17:0] difference;
  logic signed [17:0] difference_held;

  assign scaled = {sample, 4'b0000};

  // running mean
  always_comb begin
    mean = '0;
    if (dc_enable) begin
      mean = accumulator >>> dc_shift;
    end
  end

  // The mean leaves 16 bits when dc_shift is lowered while the accumulator holds a large sum.
  // Clipping it to 17 bits keeps the 18-bit difference, and so the saturated output, exact.
  always_comb begin
    if (mean > MEAN_HIGH) begin
      mean_clipped = MEAN_HIGH[16:0];
    end else if (mean < MEAN_LOW) begin
      mean_clipped = MEAN_LOW[16:0];
    end else begin
      mean_clipped = mean[16:0];
    end
  end

  assign difference = 18'(scaled) - 18'(mean_clipped);

  // accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (!dc_enable) begin
      accumulator <= '0;
    end else if (sample_valid) begin
      accumulator <= accumulator + 32'(scaled) - mean;
    end
  end

  // difference, then saturation
  always_ff @(posedge clk) begin
    difference_held <= difference;
  end

  always_ff @(posedge clk) begin
    if (difference_held > 18'sd32767) begin
      result <= 16'sh7fff;
    end else if (difference_held < -18'sd32768) begin
      result <= 16'sh8000;
    end else begin
      result <= difference_held[15:0];
    end
  end

endmodule
