// A top whose tone_req register has no reset, so it stays unknown after reset
module mwanza_iqc (
  input  logic        clk_dsp,
  input  logic        clk_ring,
  input  logic        clk_scan,
  input  logic        rst_dsp_n,
  input  logic        rst_ring_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  input  logic [11:0] adc0_i,
  input  logic [11:0] adc0_q,
  input  logic [11:0] adc1_i,
  input  logic [11:0] adc1_q,
  input  logic [11:0] adc2_i,
  input  logic [11:0] adc2_q,
  input  logic [11:0] adc3_i,
  input  logic [11:0] adc3_q,
  output logic [13:0] bf0_i,
  output logic [13:0] bf0_q,
  output logic        bf0_valid,
  output logic [13:0] bf1_i,
  output logic [13:0] bf1_q,
  output logic        bf1_valid,
  output logic [13:0] bf2_i,
  output logic [13:0] bf2_q,
  output logic        bf2_valid,
  output logic [13:0] bf3_i,
  output logic [13:0] bf3_q,
  output logic        bf3_valid,
  output logic        tone_req,
  input  logic        tone_ack,
  input  logic        tone_sync,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid
);

  assign scan_out = scan_in;
  assign {bf0_i, bf0_q, bf1_i, bf1_q, bf2_i, bf2_q, bf3_i, bf3_q} = '0;
  assign ring_out = 8'h00;

  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      {bf0_valid, bf1_valid, bf2_valid, bf3_valid} <= '0;
    end else begin
      {bf0_valid, bf1_valid, bf2_valid, bf3_valid} <= '0;
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk_dsp) begin
    tone_req <= tone_req | tone_ack;
  end

endmodule
