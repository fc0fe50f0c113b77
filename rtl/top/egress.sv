// Transport and beamformer output registers, one pair for every channel
module egress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][13:0] out_i,
  input  logic [3:0][13:0] out_q,
  input  logic [3:0]       out_valid,
  output logic [3:0][13:0] transport_i,
  output logic [3:0][13:0] transport_q,
  output logic [3:0]       transport_valid,
  output logic [3:0][13:0] bf_i,
  output logic [3:0][13:0] bf_q,
  output logic [3:0]       bf_valid
);

  // transport registers
  // The egress clock runs through every reset, so the partitions' cleared outputs reach these
  // registers before the beamformer registers are released. They need no reset of their own.
  always_ff @(posedge clk) begin
    transport_i     <= out_i;
    transport_q     <= out_q;
    transport_valid <= out_valid;
  end

  // beamformer output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bf_i     <= '0;
      bf_q     <= '0;
      bf_valid <= '0;
    end else begin
      bf_i     <= transport_i;
      bf_q     <= transport_q;
      bf_valid <= transport_valid;
    end
  end

endmodule
