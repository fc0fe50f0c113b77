// The tone NCO gives the sine and cosine of the calibration tone for each capture address.
// Its phase restarts at 0 for address 0 and advances by TONE_INC for each address, so it stays
// aligned to the tone_sync sample. The top 8 phase bits pick a quarter-wave entry and a sign.
module tone_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               step_load,
  input  logic [15:0]        step_value,
  input  logic               restart,
  input  logic               advance,
  output logic signed [11:0] sine,
  output logic signed [11:0] cosine
);

  logic [15:0] step;
  logic [15:0] phase;
  logic [15:0] phase_next;
  logic        clk_step;
  logic [1:0]  quadrant;
  logic [5:0]  offset;
  logic [6:0]  sine_index;
  logic [6:0]  cosine_index;
  logic        sine_negative;
  logic        cosine_negative;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic        sine_negative_staged;
  logic        cosine_negative_staged;

  // round(2047 * sin(2 * pi * index / 256)) for index 0 to 64
  function automatic logic [10:0] quarter_sine(input logic [6:0] index);
    case (index)
      7'd0:  return 11'd0;
      7'd1:  return 11'd50;
      7'd2:  return 11'd100;
      7'd3:  return 11'd151;
      7'd4:  return 11'd201;
      7'd5:  return 11'd251;
      7'd6:  return 11'd300;
      7'd7:  return 11'd350;
      7'd8:  return 11'd399;
      7'd9:  return 11'd449;
      7'd10: return 11'd497;
      7'd11: return 11'd546;
      7'd12: return 11'd594;
      7'd13: return 11'd642;
      7'd14: return 11'd690;
      7'd15: return 11'd737;
      7'd16: return 11'd783;
      7'd17: return 11'd830;
      7'd18: return 11'd875;
      7'd19: return 11'd920;
      7'd20: return 11'd965;
      7'd21: return 11'd1009;
      7'd22: return 11'd1052;
      7'd23: return 11'd1095;
      7'd24: return 11'd1137;
      7'd25: return 11'd1179;
      7'd26: return 11'd1219;
      7'd27: return 11'd1259;
      7'd28: return 11'd1299;
      7'd29: return 11'd1337;
      7'd30: return 11'd1375;
      7'd31: return 11'd1411;
      7'd32: return 11'd1447;
      7'd33: return 11'd1483;
      7'd34: return 11'd1517;
      7'd35: return 11'd1550;
      7'd36: return 11'd1582;
      7'd37: return 11'd1614;
      7'd38: return 11'd1644;
      7'd39: return 11'd1674;
      7'd40: return 11'd1702;
      7'd41: return 11'd1729;
      7'd42: return 11'd1756;
      7'd43: return 11'd1781;
      7'd44: return 11'd1805;
      7'd45: return 11'd1828;
      7'd46: return 11'd1850;
      7'd47: return 11'd1871;
      7'd48: return 11'd1891;
      7'd49: return 11'd1910;
      7'd50: return 11'd1927;
      7'd51: return 11'd1944;
      7'd52: return 11'd1959;
      7'd53: return 11'd1973;
      7'd54: return 11'd1986;
      7'd55: return 11'd1997;
      7'd56: return 11'd2008;
      7'd57: return 11'd2017;
      7'd58: return 11'd2025;
      7'd59: return 11'd2032;
      7'd60: return 11'd2037;
      7'd61: return 11'd2041;
      7'd62: return 11'd2045;
      7'd63: return 11'd2046;
      default: return 11'd2047;
    endcase
  endfunction

  // step, latched at the start of a run
  iqc_clock_gate u_leaf_step (
    .clk         (clk),
    .enable      (step_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_step)
  );

  always_ff @(posedge clk_step) begin
    step <= step_value;
  end

  // phase
  iqc_prefix_add #(.WIDTH(16)) u_phase_add (
    .a         (phase),
    .b         (step),
    .carry_in  (1'b0),
    .sum       (phase_next),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (restart) begin
      phase <= 16'd0;
    end else if (advance) begin
      phase <= phase_next;
    end
  end

  // quadrant folding
  // cos(k) is sin(k + 64), which moves the quadrant on by one with the same offset.
  assign quadrant = phase[15:14];
  assign offset   = phase[13:8];

  always_ff @(posedge clk) begin
    sine_index      <= quadrant[0] ? 7'd64 - 7'(offset) : 7'(offset);
    cosine_index    <= quadrant[0] ? 7'(offset) : 7'd64 - 7'(offset);
    sine_negative   <= quadrant[1];
    cosine_negative <= quadrant[1] ^ quadrant[0];
  end

  // table
  always_ff @(posedge clk) begin
    sine_magnitude         <= quarter_sine(sine_index);
    cosine_magnitude       <= quarter_sine(cosine_index);
    sine_negative_staged   <= sine_negative;
    cosine_negative_staged <= cosine_negative;
  end

  // sign
  always_ff @(posedge clk) begin
    sine   <= sine_negative_staged ? -signed'({1'b0, sine_magnitude}) : signed'({1'b0, sine_magnitude});
    cosine <= cosine_negative_staged ? -signed'({1'b0, cosine_magnitude}) : signed'({1'b0, cosine_magnitude});
  end

endmodule
