// Regional clock gate enables and channel enable sequencing
module gate_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] channel_enable,
  input  logic [3:0] coef_open,
  input  logic       cal_busy,
  input  logic       capture_read_open,
  output logic [3:0] gate_channel,
  output logic       gate_calib,
  output logic       gate_capture,
  output logic       gate_egress,
  output logic [3:0] cfg_enable
);

  // The gate register itself adds the last cycle of the 20-cycle drain.
  localparam logic [4:0] DRAIN_COUNT = 5'd19;

  logic [1:0]      settle_count;
  logic            settling;
  logic [3:0]      enable_staged;
  logic [3:0][4:0] drain_count;
  logic            channel_open_delayed;

  // wake-up after reset
  // The channel gates stay open for three cycles after our own synchronizer releases, so every
  // partition's synchronizer has released too, even one that resolved a cycle late.
  assign settling = (settle_count != 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
    end else if (settling) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // channel gates and cfg_enable
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gate_channel[channel]  <= 1'b1;
        cfg_enable[channel]    <= 1'b0;
        drain_count[channel]   <= '0;
      end else begin
        gate_channel[channel]  <= channel_enable[channel] | cfg_enable[channel] | (drain_count[channel] != '0)
                                | coef_open[channel] | settling;
        cfg_enable[channel]    <= channel_enable[channel] & enable_staged[channel];
        if (cfg_enable[channel]) begin
          drain_count[channel] <= DRAIN_COUNT;
        end else if (drain_count[channel] != '0) begin
          drain_count[channel] <= drain_count[channel] - 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    enable_staged <= channel_enable & gate_channel;
  end

  // calibration and capture gates
  // Both reset open, like every other gate, so that the registers behind them clear on clock
  // edges even when the reset was already low at power-up and never fell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_calib   <= 1'b1;
      gate_capture <= 1'b1;
    end else begin
      gate_calib   <= cal_busy;
      gate_capture <= cal_busy | capture_read_open;
    end
  end

  // egress gate
  // The egress runs two cycles past the last channel gate, so the invalid output that the last
  // partition edge produced reaches the beamformer registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_open_delayed <= 1'b1;
      gate_egress          <= 1'b1;
    end else begin
      channel_open_delayed <= |gate_channel;
      gate_egress          <= (|gate_channel) | channel_open_delayed;
    end
  end

endmodule
