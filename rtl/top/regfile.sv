// The register file holds the control and status registers on clk_dsp, reached a byte at a time
// from the ring. Most accesses finish in the cycle after the crossing takes them. A COEF_CMD write
// waits for the partition's acknowledge and a read of CAP_DATA at 0x00E4 waits for the capture RAM,
// and only then does the response leave. Groups that load rarely sit behind their own leaf gates.
module regfile #(
  parameter int IMAGE_TAPS = iqc_config_pkg::IMAGE_TAPS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ram_rst_n,
  input  logic             scan_en,
  input  logic             access_start,
  input  logic             access_write,
  input  logic [15:0]      access_address,
  input  logic [7:0]       access_wdata,
  output logic             access_done,
  output logic [7:0]       access_rdata,
  output logic [1:0]       access_status,
  output logic [3:0]       channel_enable,
  output logic [3:0]       dc_enable,
  output logic [3:0][3:0]  dc_shift,
  output logic [3:0][5:0]  band_sel,
  output logic [3:0]       band_load,
  output logic [3:0]       band_written,
  input  logic [3:0]       output_valid,
  output logic [3:0]       ring_coef_req,
  output logic             ring_coef_write,
  output logic [7:0]       ring_coef_address,
  output logic [63:0]      ring_coef_wdata,
  input  logic [3:0]       ring_coef_done,
  input  logic [3:0][63:0] coef_rdata,
  output logic             cal_busy,
  output logic [3:0]       cal_mask,
  output logic [15:0]      tone_inc,
  output logic [4:0]       lms_shift,
  input  logic             run_end,
  input  logic             run_aborted,
  input  logic [3:0]       run_skipped,
  input  logic [3:0]       cal_locked,
  input  logic [3:0][63:0] correlation,
  output logic             capture_read_open,
  output logic [2:0]       capture_select,
  output logic [7:0]       capture_address,
  input  logic             capture_read_done,
  input  logic [31:0]      capture_read_data
);

  localparam logic [7:0] BLOCK_ID = 8'h1C;
  localparam logic [7:0] TAPS     = 8'(IMAGE_TAPS);

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_BUSY  = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  localparam logic [4:0] LMS_SHIFT_RESET = 5'd14;

  logic [3:0][5:0] band;
  logic [63:0]     coef_data;
  logic [31:0]     capture_data;
  logic            cal_done;
  logic            cal_aborted;
  logic [3:0]      cal_skipped;

  logic [7:0]      address;
  logic            page_zero;
  logic [1:0]      register_channel;
  logic [2:0]      byte_select;
  logic            is_coef_command;
  logic            is_capture_data;
  logic            mapped;
  logic [7:0]      read_value;
  logic            refuse;
  logic            accepted;
  logic            write_strobe;
  logic            start_coef;
  logic            start_capture;
  logic            coef_finish;
  logic            coef_read_finish;
  logic            capture_finish;
  logic            cal_start;
  logic [63:0]     coef_read_word;

  logic [3:0]      ch_ctrl_write;
  logic [3:0]      band_write;
  logic [7:0]      coef_data_write;
  logic [7:0]      coef_data_load;
  logic            coef_address_write;
  logic            cal_ctrl_write;
  logic [1:0]      tone_inc_write;
  logic            lms_shift_write;
  logic            capture_address_write;
  logic            capture_select_write;

  // address decode
  assign address          = access_address[7:0];
  assign page_zero        = (access_address[15:8] == 8'h00);
  assign register_channel = 2'(address[6:4] - 3'd1);
  assign byte_select      = address[2:0];
  assign is_coef_command  = (address == 8'h89);
  assign is_capture_data  = (address[7:2] == 6'b1110_01);

  // read values
  always_comb begin
    mapped     = page_zero;
    read_value = 8'h00;
    casez (address)
      8'h00: read_value = BLOCK_ID;
      8'h01: read_value = TAPS;
      8'h10, 8'h20, 8'h30, 8'h40: read_value = {dc_shift[register_channel], 2'b00, dc_enable[register_channel], channel_enable[register_channel]};
      8'h11, 8'h21, 8'h31, 8'h41: read_value = {2'b00, band[register_channel]};
      8'h12, 8'h22, 8'h32, 8'h42: read_value = {7'd0, output_valid[register_channel]};
      8'b1000_0???: read_value = coef_data[8*byte_select +: 8];
      8'h88: read_value = ring_coef_address;
      8'h89: read_value = 8'h00;
      8'hA0: read_value = {4'h0, cal_mask};
      8'hA1: read_value = {cal_skipped, 1'b0, cal_aborted, cal_done, cal_busy};
      8'hA2: read_value = tone_inc[7:0];
      8'hA3: read_value = tone_inc[15:8];
      8'hA4: read_value = {3'd0, lms_shift};
      8'b110?_????: read_value = correlation[address[4:3]][8*byte_select +: 8];
      8'hE0: read_value = capture_address;
      8'hE1: read_value = {5'd0, capture_select};
      8'b1110_01??: read_value = capture_data[8*byte_select[1:0] +: 8];
      default: mapped = 1'b0;
    endcase
  end

  // BUSY refusals
  always_comb begin
    if (access_write) begin
      refuse = is_coef_command & access_wdata[4] & cal_locked[access_wdata[1:0]];
    end else begin
      refuse = is_capture_data & cal_busy;
    end
  end

  assign accepted      = access_start & mapped & ~refuse;
  assign write_strobe  = accepted & access_write;
  assign start_coef    = write_strobe & is_coef_command;
  assign start_capture = accepted & ~access_write & (address == 8'hE4);

  // response
  assign coef_finish      = |(ring_coef_req & ring_coef_done);
  assign coef_read_finish = coef_finish & ~ring_coef_write;
  assign capture_finish   = capture_read_open & capture_read_done;
  assign access_done      = (access_start & ~start_coef & ~start_capture) | coef_finish | capture_finish;

  always_comb begin
    if (capture_read_open) begin
      access_rdata  = capture_read_data[7:0];
      access_status = STATUS_OK;
    end else if (ring_coef_req != '0) begin
      access_rdata  = 8'h00;
      access_status = STATUS_OK;
    end else begin
      access_rdata  = read_value;
      access_status = !mapped ? STATUS_ERROR : refuse ? STATUS_BUSY : STATUS_OK;
    end
  end

  // write strobes
  for (genvar channel = 0; channel < 4; channel++) begin : g_strobe
    assign ch_ctrl_write[channel] = write_strobe & (address == 8'(8'h10 + 8'h10 * channel));
    assign band_write[channel]    = write_strobe & (address == 8'(8'h11 + 8'h10 * channel));
  end

  for (genvar index = 0; index < 8; index++) begin : g_coef_strobe
    assign coef_data_write[index] = write_strobe & (address == 8'(8'h80 + index));
  end

  assign coef_address_write    = write_strobe & (address == 8'h88);
  assign cal_ctrl_write        = write_strobe & (address == 8'hA0);
  assign tone_inc_write[0]     = write_strobe & (address == 8'hA2);
  assign tone_inc_write[1]     = write_strobe & (address == 8'hA3);
  assign lms_shift_write       = write_strobe & (address == 8'hA4);
  assign capture_address_write = write_strobe & (address == 8'hE0);
  assign capture_select_write  = write_strobe & (address == 8'hE1);

  // channel registers
  // A BAND write reaches band_sel and band_load one edge later, through the transport registers
  // that drive the partition. Both can reach a coefficient RAM pin, so they clear on the two-flop
  // reset.
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic       clk_ctrl;
    logic       clk_band;
    logic       clk_band_sel;
    logic [5:0] ctrl_value;
    logic [5:0] band_value;
    logic [5:0] band_sel_value;

    iqc_clock_gate u_leaf_ctrl (
      .clk         (clk),
      .enable      (ch_ctrl_write[channel] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_ctrl)
    );

    always_ff @(posedge clk_ctrl or negedge rst_n) begin
      if (!rst_n) begin
        ctrl_value <= 6'd0;
      end else begin
        ctrl_value <= {access_wdata[7:4], access_wdata[1:0]};
      end
    end

    assign channel_enable[channel] = ctrl_value[0];
    assign dc_enable[channel]      = ctrl_value[1];
    assign dc_shift[channel]       = ctrl_value[5:2];

    iqc_clock_gate u_leaf_band (
      .clk         (clk),
      .enable      (band_write[channel] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_band)
    );

    always_ff @(posedge clk_band or negedge rst_n) begin
      if (!rst_n) begin
        band_value <= 6'd0;
      end else begin
        band_value <= access_wdata[5:0];
      end
    end

    assign band[channel] = band_value;

    iqc_clock_gate u_leaf_band_sel (
      .clk         (clk),
      .enable      (band_written[channel] | ~ram_rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_band_sel)
    );

    always_ff @(posedge clk_band_sel or negedge ram_rst_n) begin
      if (!ram_rst_n) begin
        band_sel_value <= 6'd0;
      end else begin
        band_sel_value <= band_value;
      end
    end

    assign band_sel[channel] = band_sel_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_written <= '0;
    end else begin
      band_written <= band_write;
    end
  end

  always_ff @(posedge clk or negedge ram_rst_n) begin
    if (!ram_rst_n) begin
      band_load <= '0;
    end else begin
      band_load <= band_written;
    end
  end

  // coefficient access from the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_coef_req <= '0;
    end else if (start_coef) begin
      ring_coef_req <= 4'b0001 << access_wdata[1:0];
    end else if (coef_finish) begin
      ring_coef_req <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_coef) begin
      ring_coef_write <= access_wdata[4];
    end
  end

  always_comb begin
    coef_read_word = '0;
    for (int channel = 0; channel < 4; channel++) begin
      coef_read_word = coef_read_word | (coef_rdata[channel] & {64{ring_coef_req[channel]}});
    end
  end

  assign ring_coef_wdata = coef_data;

  // COEF_DATA, one gate a byte
  for (genvar index = 0; index < 8; index++) begin : g_coef_data
    logic       clk_byte;
    logic [7:0] byte_value;

    assign coef_data_load[index] = coef_data_write[index] | coef_read_finish;

    iqc_clock_gate u_leaf_byte (
      .clk         (clk),
      .enable      (coef_data_load[index] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_byte)
    );

    always_ff @(posedge clk_byte or negedge rst_n) begin
      if (!rst_n) begin
        byte_value <= 8'h00;
      end else if (coef_read_finish) begin
        byte_value <= coef_read_word[8*index +: 8];
      end else begin
        byte_value <= access_wdata;
      end
    end

    assign coef_data[8*index +: 8] = byte_value;
  end

  // COEF_ADDR
  logic clk_coef_address;

  iqc_clock_gate u_leaf_coef_address (
    .clk         (clk),
    .enable      (coef_address_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_coef_address)
  );

  always_ff @(posedge clk_coef_address or negedge rst_n) begin
    if (!rst_n) begin
      ring_coef_address <= 8'h00;
    end else begin
      ring_coef_address <= access_wdata;
    end
  end

  // calibration control and status
  assign cal_start = cal_ctrl_write & access_wdata[7] & (access_wdata[3:0] != 4'd0) & ~cal_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_mask    <= 4'd0;
      cal_busy    <= 1'b0;
      cal_done    <= 1'b0;
      cal_aborted <= 1'b0;
      cal_skipped <= 4'd0;
      lms_shift   <= LMS_SHIFT_RESET;
    end else begin
      if (cal_ctrl_write) begin
        cal_mask <= access_wdata[3:0];
      end
      if (lms_shift_write) begin
        lms_shift <= access_wdata[4:0];
      end
      if (cal_start) begin
        cal_busy    <= 1'b1;
        cal_done    <= 1'b0;
        cal_aborted <= 1'b0;
        cal_skipped <= 4'd0;
      end else if (run_end) begin
        cal_busy    <= 1'b0;
        cal_done    <= ~run_aborted;
        cal_aborted <= run_aborted;
        cal_skipped <= run_skipped;
      end
    end
  end

  // TONE_INC, one gate a byte
  for (genvar index = 0; index < 2; index++) begin : g_tone_inc
    logic       clk_byte;
    logic [7:0] byte_value;

    iqc_clock_gate u_leaf_byte (
      .clk         (clk),
      .enable      (tone_inc_write[index] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_byte)
    );

    always_ff @(posedge clk_byte or negedge rst_n) begin
      if (!rst_n) begin
        byte_value <= 8'h00;
      end else begin
        byte_value <= access_wdata;
      end
    end

    assign tone_inc[8*index +: 8] = byte_value;
  end

  // capture read from the ring
  logic clk_capture_address;
  logic clk_capture_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_read_open <= 1'b0;
      capture_select    <= 3'd0;
    end else begin
      if (start_capture) begin
        capture_read_open <= 1'b1;
      end else if (capture_read_done) begin
        capture_read_open <= 1'b0;
      end
      if (capture_select_write) begin
        capture_select <= access_wdata[2:0];
      end
    end
  end

  iqc_clock_gate u_leaf_capture_address (
    .clk         (clk),
    .enable      (capture_address_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_capture_address)
  );

  always_ff @(posedge clk_capture_address or negedge rst_n) begin
    if (!rst_n) begin
      capture_address <= 8'h00;
    end else begin
      capture_address <= access_wdata;
    end
  end

  iqc_clock_gate u_leaf_capture_data (
    .clk         (clk),
    .enable      (capture_finish | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_capture_data)
  );

  always_ff @(posedge clk_capture_data or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= 32'd0;
    end else begin
      capture_data <= capture_read_data;
    end
  end

endmodule
