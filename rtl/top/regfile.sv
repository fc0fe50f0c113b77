// The register file holds the control and status registers on clk_dsp, reached a byte at a time
// from the ring. Each request's address is decoded into one-hot selects and a command class on the
// edge where the crossing takes it, so the read data is an AND-OR of each register with its select
// and every write enable is a select with the access strobe. Most accesses finish in the cycle after
// the crossing takes them, while a COEF_CMD write waits for the partition's acknowledge and a read
// of CAP_DATA at 0x00E4 for the capture RAM. Groups that load rarely sit behind their own leaf gates.
module regfile #(
  parameter int IMAGE_TAPS    = iqc_config_pkg::IMAGE_TAPS,
  parameter int CAPTURE_DEPTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ram_rst_n,
  input  logic             scan_en,
  input  logic             request_write,
  input  logic [15:0]      request_address,
  input  logic [7:0]       request_wdata,
  input  logic             access_take,
  input  logic             access_start,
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
  output logic [7:0]       capture_pick,
  output logic [$clog2(CAPTURE_DEPTH)-1:0] capture_address,
  input  logic             capture_read_done,
  input  logic [31:0]      capture_read_data
);

  localparam logic [7:0] BLOCK_ID = 8'h1C;
  localparam logic [7:0] TAPS     = 8'(IMAGE_TAPS);

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_BUSY  = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  localparam logic [4:0] LMS_SHIFT_RESET = 5'd14;

  localparam bit CAPTURE_ADDRESS_HIGH = CAPTURE_DEPTH > 256;

  logic [3:0][5:0] band;
  logic [63:0]     coef_data;
  logic [31:0]     capture_data;
  logic            cal_done;
  logic            cal_aborted;
  logic [3:0]      cal_skipped;

  logic            request_mapped;
  logic            clk_select;

  logic            mapped;
  logic            plain_access;
  logic            coef_command;
  logic            capture_command;
  logic            capture_data_read;
  logic [3:0]      coef_write_channel;

  logic            id_read_select;
  logic            taps_read_select;
  logic [3:0]      ch_ctrl_read_select;
  logic [3:0]      ch_band_read_select;
  logic [3:0]      ch_status_read_select;
  logic [7:0]      coef_data_read_select;
  logic            coef_address_read_select;
  logic            cal_ctrl_read_select;
  logic            cal_status_read_select;
  logic [1:0]      tone_inc_read_select;
  logic            lms_shift_read_select;
  logic [31:0]     correlation_read_select;
  logic            capture_address_read_select;
  logic            capture_select_read_select;
  logic [3:0]      capture_data_read_select;

  logic [3:0]      ch_ctrl_write_select;
  logic [3:0]      ch_band_write_select;
  logic [7:0]      coef_data_write_select;
  logic            coef_address_write_select;
  logic            cal_ctrl_write_select;
  logic [1:0]      tone_inc_write_select;
  logic            lms_shift_write_select;
  logic            capture_address_write_select;
  logic            capture_select_write_select;

  // Each group's read data stays a net of its own, so synthesis does not merge the groups into
  // one tree across the strip and each OR can stand beside its registers.
  (* keep *) logic [7:0] channel_rdata;
  (* keep *) logic [7:0] correlation_rdata;
  (* keep *) logic [7:0] capture_rdata;
  (* keep *) logic [7:0] global_rdata;
  logic [7:0]            capture_address_high_rdata;

  logic            coef_refused;
  logic            capture_refused;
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

  // mapped addresses
  always_comb begin
    casez (request_address)
      16'h0000, 16'h0001, 16'h0088, 16'h0089, 16'h00E0, 16'h00E1: request_mapped = 1'b1;
      16'h0010, 16'h0011, 16'h0012, 16'h0020, 16'h0021, 16'h0022: request_mapped = 1'b1;
      16'h0030, 16'h0031, 16'h0032, 16'h0040, 16'h0041, 16'h0042: request_mapped = 1'b1;
      16'h00A0, 16'h00A1, 16'h00A2, 16'h00A3, 16'h00A4: request_mapped = 1'b1;
      16'b0000_0000_1000_0???: request_mapped = 1'b1;
      16'b0000_0000_110?_????: request_mapped = 1'b1;
      16'b0000_0000_1110_01??: request_mapped = 1'b1;
      default: request_mapped = 1'b0;
    endcase
  end

  // request decode
  // The selects and the command class are decoded from the ring node's held fields, which are
  // stable on the edge where the port takes the request, and load on that edge. Like the port's
  // held fields they have no reset and their gate stays shut during reset, since they are read only
  // while an access is open.
  iqc_clock_gate u_leaf_select (
    .clk         (clk),
    .enable      (access_take),
    .test_enable (scan_en),
    .gated_clk   (clk_select)
  );

  always_ff @(posedge clk_select) begin
    mapped            <= request_mapped | (CAPTURE_ADDRESS_HIGH && request_address == 16'h00E2);
    plain_access      <= request_write ? (request_address != 16'h0089) : (request_address != 16'h00E4);
    coef_command      <= request_write && request_address == 16'h0089;
    capture_command   <= !request_write && request_address == 16'h00E4;
    capture_data_read <= !request_write && request_address[15:2] == 14'b0000_0000_1110_01;
    for (int channel = 0; channel < 4; channel++) begin
      coef_write_channel[channel] <= request_write && request_address == 16'h0089 && request_wdata[4] && request_wdata[1:0] == 2'(channel);
    end

    id_read_select              <= request_address == 16'h0000;
    taps_read_select            <= request_address == 16'h0001;
    coef_address_read_select    <= request_address == 16'h0088;
    cal_ctrl_read_select        <= request_address == 16'h00A0;
    cal_status_read_select      <= request_address == 16'h00A1;
    lms_shift_read_select       <= request_address == 16'h00A4;
    capture_address_read_select <= request_address == 16'h00E0;
    capture_select_read_select  <= request_address == 16'h00E1;
    for (int channel = 0; channel < 4; channel++) begin
      ch_ctrl_read_select[channel]   <= request_address == 16'(16'h0010 + 16'h0010 * channel);
      ch_band_read_select[channel]   <= request_address == 16'(16'h0011 + 16'h0010 * channel);
      ch_status_read_select[channel] <= request_address == 16'(16'h0012 + 16'h0010 * channel);
    end
    for (int index = 0; index < 8; index++) begin
      coef_data_read_select[index] <= request_address == 16'(16'h0080 + index);
    end
    for (int index = 0; index < 2; index++) begin
      tone_inc_read_select[index] <= request_address == 16'(16'h00A2 + index);
    end
    for (int index = 0; index < 32; index++) begin
      correlation_read_select[index] <= request_address == 16'(16'h00C0 + index);
    end
    for (int index = 0; index < 4; index++) begin
      capture_data_read_select[index] <= request_address == 16'(16'h00E4 + index);
    end

    coef_address_write_select    <= request_write && request_address == 16'h0088;
    cal_ctrl_write_select        <= request_write && request_address == 16'h00A0;
    lms_shift_write_select       <= request_write && request_address == 16'h00A4;
    capture_address_write_select <= request_write && request_address == 16'h00E0;
    capture_select_write_select  <= request_write && request_address == 16'h00E1;
    for (int channel = 0; channel < 4; channel++) begin
      ch_ctrl_write_select[channel] <= request_write && request_address == 16'(16'h0010 + 16'h0010 * channel);
      ch_band_write_select[channel] <= request_write && request_address == 16'(16'h0011 + 16'h0010 * channel);
    end
    for (int index = 0; index < 8; index++) begin
      coef_data_write_select[index] <= request_write && request_address == 16'(16'h0080 + index);
    end
    for (int index = 0; index < 2; index++) begin
      tone_inc_write_select[index] <= request_write && request_address == 16'(16'h00A2 + index);
    end
  end

  // read data
  always_comb begin
    channel_rdata = 8'h00;
    for (int channel = 0; channel < 4; channel++) begin
      channel_rdata = channel_rdata
                    | ({8{ch_ctrl_read_select[channel]}} & {dc_shift[channel], 2'b00, dc_enable[channel], channel_enable[channel]})
                    | ({8{ch_band_read_select[channel]}} & {2'b00, band[channel]})
                    | ({8{ch_status_read_select[channel]}} & {7'd0, output_valid[channel]});
    end
  end

  always_comb begin
    correlation_rdata = 8'h00;
    for (int index = 0; index < 32; index++) begin
      correlation_rdata = correlation_rdata | ({8{correlation_read_select[index]}} & correlation[index / 8][8 * (index % 8) +: 8]);
    end
  end

  // A read of 0x00E4 answers OK only in the cycle that the capture read ends, so it takes the
  // capture's read data, which CAP_DATA loads on the same edge.
  always_comb begin
    capture_rdata = {8{capture_data_read_select[0]}} & capture_read_data[7:0];
    for (int index = 1; index < 4; index++) begin
      capture_rdata = capture_rdata | ({8{capture_data_read_select[index]}} & capture_data[8 * index +: 8]);
    end
  end

  always_comb begin
    global_rdata = ({8{id_read_select}} & BLOCK_ID)
                 | ({8{taps_read_select}} & TAPS)
                 | ({8{coef_address_read_select}} & ring_coef_address)
                 | ({8{cal_ctrl_read_select}} & {4'h0, cal_mask})
                 | ({8{cal_status_read_select}} & {cal_skipped, 1'b0, cal_aborted, cal_done, cal_busy})
                 | ({8{lms_shift_read_select}} & {3'd0, lms_shift})
                 | ({8{capture_address_read_select}} & capture_address[7:0])
                 | ({8{capture_select_read_select}} & {5'd0, capture_select})
                 | capture_address_high_rdata;
    for (int index = 0; index < 8; index++) begin
      global_rdata = global_rdata | ({8{coef_data_read_select[index]}} & coef_data[8 * index +: 8]);
    end
    for (int index = 0; index < 2; index++) begin
      global_rdata = global_rdata | ({8{tone_inc_read_select[index]}} & tone_inc[8 * index +: 8]);
    end
  end

  assign access_rdata = channel_rdata | correlation_rdata | capture_rdata | global_rdata;

  // BUSY refusals
  assign coef_refused    = |(coef_write_channel & cal_locked);
  assign capture_refused = capture_data_read & cal_busy;

  // response
  // A waiting command answers OK when it ends, whatever the refusal inputs read by then.
  assign start_coef       = access_start & coef_command & ~coef_refused;
  assign start_capture    = access_start & capture_command & ~cal_busy;
  assign coef_finish      = |(ring_coef_req & ring_coef_done);
  assign coef_read_finish = coef_finish & ~ring_coef_write;
  assign capture_finish   = capture_read_open & capture_read_done;
  assign access_done      = (access_start & (plain_access | coef_refused | capture_refused)) | coef_finish | capture_finish;
  assign access_status    = !mapped ? STATUS_ERROR : (access_start & (coef_refused | capture_refused)) ? STATUS_BUSY : STATUS_OK;

  // write strobes
  for (genvar channel = 0; channel < 4; channel++) begin : g_strobe
    assign ch_ctrl_write[channel] = access_start & ch_ctrl_write_select[channel];
    assign band_write[channel]    = access_start & ch_band_write_select[channel];
  end

  for (genvar index = 0; index < 8; index++) begin : g_coef_strobe
    assign coef_data_write[index] = access_start & coef_data_write_select[index];
  end

  assign coef_address_write    = access_start & coef_address_write_select;
  assign cal_ctrl_write        = access_start & cal_ctrl_write_select;
  assign tone_inc_write[0]     = access_start & tone_inc_write_select[0];
  assign tone_inc_write[1]     = access_start & tone_inc_write_select[1];
  assign lms_shift_write       = access_start & lms_shift_write_select;
  assign capture_address_write = access_start & capture_address_write_select;
  assign capture_select_write  = access_start & capture_select_write_select;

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

  // capture_pick is a one-hot copy of CAP_SEL for the capture's read data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_read_open <= 1'b0;
      capture_select    <= 3'd0;
      capture_pick      <= 8'b0000_0001;
    end else begin
      if (start_capture) begin
        capture_read_open <= 1'b1;
      end else if (capture_read_done) begin
        capture_read_open <= 1'b0;
      end
      if (capture_select_write) begin
        capture_select <= access_wdata[2:0];
        capture_pick   <= 8'b0000_0001 << access_wdata[2:0];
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
      capture_address[7:0] <= 8'h00;
    end else begin
      capture_address[7:0] <= access_wdata;
    end
  end

  // CAP_ADDR_HI, the capture address's bit 8, mapped with 512-word capture RAMs alone
  if (CAPTURE_ADDRESS_HIGH) begin : g_capture_address_high
    logic read_select;
    logic write_select;

    always_ff @(posedge clk_select) begin
      read_select  <= request_address == 16'h00E2;
      write_select <= request_write && request_address == 16'h00E2;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_address[8] <= 1'b0;
      end else if (access_start && write_select) begin
        capture_address[8] <= access_wdata[0];
      end
    end

    assign capture_address_high_rdata = {7'd0, read_select & capture_address[8]};
  end else begin : g_capture_address_byte
    assign capture_address_high_rdata = 8'h00;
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
