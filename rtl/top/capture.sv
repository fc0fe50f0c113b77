// Each channel has a raw and a corrected capture RAM of CAPTURE_DEPTH words, written in the same
// cycles. The raw RAM at address n takes the ADC sample applied n cycles after the tone_sync cycle,
// and the corrected RAM takes the output that carries the same sample 20 + D cycles later, at the
// same address. After the capture the correlator streams the corrected words out, and outside a run
// the ring reads single words. Every RAM output is registered at its pins before any mux, on the edge
// after a read for 256 words and on the second edge after it for 512, whose access time is longer.
module capture #(
  parameter int IMAGE_TAPS    = iqc_config_pkg::IMAGE_TAPS,
  parameter int CAPTURE_DEPTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ram_rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [3:0][11:0] raw_i,
  input  logic [3:0][11:0] raw_q,
  input  logic [3:0]       raw_valid,
  input  logic [3:0][13:0] corrected_i,
  input  logic [3:0][13:0] corrected_q,
  input  logic [3:0]       corrected_valid,
  input  logic             start,
  input  logic             stop,
  input  logic [3:0]       mask,
  output logic             done,
  output logic [3:0]       all_valid,
  input  logic             stream_request,
  input  logic [3:0]       stream_channel,
  input  logic [$clog2(CAPTURE_DEPTH)-1:0] stream_address,
  output logic [27:0]      stream_word,
  input  logic             ring_read_open,
  input  logic [2:0]       ring_select,
  input  logic [7:0]       ring_pick,
  input  logic [$clog2(CAPTURE_DEPTH)-1:0] ring_address,
  output logic             ring_read_done,
  output logic [31:0]      ring_read_data
);

  localparam int ADDRESS_WIDTH = $clog2(CAPTURE_DEPTH);
  localparam int COUNT_WIDTH   = ADDRESS_WIDTH + 1;

  // Capture registers on both sides sit one cycle behind the partition ports, so the corrected
  // side trails the raw side by the latency less the partition's input and transport registers.
  localparam int                     CENTRE = (IMAGE_TAPS - 1) / 2;
  localparam logic [COUNT_WIDTH-1:0] LAG    = COUNT_WIDTH'(18 + CENTRE);
  localparam logic [COUNT_WIDTH-1:0] LAST   = LAG + COUNT_WIDTH'(CAPTURE_DEPTH - 1);

  // The 512-word RAM's output settles only in the second cycle after a read.
  localparam bit TWO_CYCLE_READ = CAPTURE_DEPTH > 256;
  localparam int RING_STAGES    = TWO_CYCLE_READ ? 4 : 3;

  logic                     capturing;
  logic [COUNT_WIDTH-1:0]   capture_count;
  logic [COUNT_WIDTH-1:0]   next_count;
  logic                     next_active;
  logic [ADDRESS_WIDTH-1:0] corrected_offset;
  logic                     raw_capture;
  logic                     corrected_capture;
  logic [RING_STAGES-1:0]   ring_stage;
  logic                     ring_issue;

  logic [3:0][24:0] raw_data;
  logic [3:0][28:0] corrected_data;

  logic [3:0]       raw_select;
  logic [3:0]       corrected_select;
  logic [3:0]       raw_write;
  logic [3:0]       corrected_write;
  logic [ADDRESS_WIDTH-1:0] raw_address;
  logic [ADDRESS_WIDTH-1:0] corrected_address;

  logic [3:0]       raw_waiting;
  logic [3:0]       corrected_waiting;
  logic [3:0]       raw_returning;
  logic [3:0]       corrected_returning;
  logic [3:0][31:0] raw_rdata;
  logic [3:0][31:0] corrected_rdata;
  logic [3:0][24:0] raw_held;
  logic [3:0][28:0] corrected_held;
  logic [24:0]      raw_picked;
  logic [28:0]      corrected_picked;
  logic [27:0]      stream_picked;

  // capture sequence
  assign next_count        = start ? '0 : capture_count + COUNT_WIDTH'(1);
  assign next_active       = (start | (capturing & (capture_count != LAST))) & ~stop;
  assign corrected_offset  = ADDRESS_WIDTH'(next_count - LAG);
  assign raw_capture       = next_active & (next_count < COUNT_WIDTH'(CAPTURE_DEPTH));
  assign corrected_capture = next_active & (next_count >= LAG) & (next_count <= LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      done      <= 1'b0;
    end else begin
      capturing <= next_active;
      done      <= capturing & (capture_count == LAST) & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    if (next_active) begin
      capture_count <= next_count;
    end
  end

  // valid tracking
  always_ff @(posedge clk) begin
    if (start) begin
      all_valid <= 4'hF;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        if (corrected_select[channel] && corrected_write[channel] && !corrected_data[channel][28]) begin
          all_valid[channel] <= 1'b0;
        end
      end
    end
  end

  // write data, taken every cycle
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      raw_data[channel]       <= {raw_valid[channel], raw_q[channel], raw_i[channel]};
      corrected_data[channel] <= {corrected_valid[channel], corrected_q[channel], corrected_i[channel]};
    end
  end

  // ring read
  assign ring_issue     = ring_read_open & (ring_stage == '0);
  assign ring_read_done = ring_stage[RING_STAGES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_stage <= '0;
    end else begin
      ring_stage <= {ring_stage[RING_STAGES-2:0], ring_issue};
    end
  end

  // RAM controls
  // These drive the RAM pins directly, so they clear on the two-flop reset, which asserts on a
  // clock edge and never inside a RAM's sampling window. Each RAM has write enables of its own,
  // so that they stand beside it.
  always_ff @(posedge clk or negedge ram_rst_n) begin
    if (!ram_rst_n) begin
      raw_select        <= '0;
      corrected_select  <= '0;
      raw_write         <= '0;
      corrected_write   <= '0;
      raw_address       <= '0;
      corrected_address <= '0;
    end else begin
      raw_write       <= {4{raw_capture}};
      corrected_write <= {4{corrected_capture}};
      for (int channel = 0; channel < 4; channel++) begin
        if (raw_capture) begin
          raw_select[channel] <= mask[channel];
        end else begin
          raw_select[channel] <= ring_issue && ring_select == {2'(channel), 1'b0};
        end
        if (corrected_capture) begin
          corrected_select[channel] <= mask[channel];
        end else if (stream_request) begin
          corrected_select[channel] <= stream_channel[channel];
        end else begin
          corrected_select[channel] <= ring_issue && ring_select == {2'(channel), 1'b1};
        end
      end
      if (raw_capture) begin
        raw_address <= next_count[ADDRESS_WIDTH-1:0];
      end else begin
        raw_address <= ring_address;
      end
      if (corrected_capture) begin
        corrected_address <= corrected_offset;
      end else if (stream_request) begin
        corrected_address <= stream_address;
      end else begin
        corrected_address <= ring_address;
      end
    end
  end

  // read returns
  // With the two-cycle read a read waits one cycle before its output register loads.
  if (TWO_CYCLE_READ) begin : g_read_wait
    always_ff @(posedge clk) begin
      raw_waiting       <= raw_select & ~raw_write;
      corrected_waiting <= corrected_select & ~corrected_write;
    end
  end else begin : g_read_now
    assign raw_waiting       = raw_select & ~raw_write;
    assign corrected_waiting = corrected_select & ~corrected_write;
  end

  always_ff @(posedge clk) begin
    raw_returning       <= raw_waiting;
    corrected_returning <= corrected_waiting;
  end

  // RAMs
  iqc_capture_ram u_ram_raw0 (
    .clk       (clk),
    .test_mode (test_mode),
    .select    (raw_select[0]),
    .write     (raw_write[0]),
    .addr      (raw_address),
    .wdata     ({raw_data[0][24], 3'd0, raw_data[0][23:12], 4'd0, raw_data[0][11:0]}),
    .rdata     (raw_rdata[0])
  );

  iqc_capture_ram u_ram_raw1 (
    .clk       (clk),
    .test_mode (test_mode),
    .select    (raw_select[1]),
    .write     (raw_write[1]),
    .addr      (raw_address),
    .wdata     ({raw_data[1][24], 3'd0, raw_data[1][23:12], 4'd0, raw_data[1][11:0]}),
    .rdata     (raw_rdata[1])
  );

  iqc_capture_ram u_ram_raw2 (
    .clk       (clk),
    .test_mode (test_mode),
    .select    (raw_select[2]),
    .write     (raw_write[2]),
    .addr      (raw_address),
    .wdata     ({raw_data[2][24], 3'd0, raw_data[2][23:12], 4'd0, raw_data[2][11:0]}),
    .rdata     (raw_rdata[2])
  );

  iqc_capture_ram u_ram_raw3 (
    .clk       (clk),
    .test_mode (test_mode),
    .select    (raw_select[3]),
    .write     (raw_write[3]),
    .addr      (raw_address),
    .wdata     ({raw_data[3][24], 3'd0, raw_data[3][23:12], 4'd0, raw_data[3][11:0]}),
    .rdata     (raw_rdata[3])
  );

  iqc_capture_ram u_ram_cor0 (
    .clk       (clk),
    .test_mode (test_mode),
    .select    (corrected_select[0]),
    .write     (corrected_write[0]),
    .addr      (corrected_address),
    .wdata     ({corrected_data[0][28], 1'b0, corrected_data[0][27:14], 2'd0, corrected_data[0][13:0]}),
    .rdata     (corrected_rdata[0])
  );

  iqc_capture_ram u_ram_cor1 (
    .clk       (clk),
    .test_mode (test_mode),
    .select    (corrected_select[1]),
    .write     (corrected_write[1]),
    .addr      (corrected_address),
    .wdata     ({corrected_data[1][28], 1'b0, corrected_data[1][27:14], 2'd0, corrected_data[1][13:0]}),
    .rdata     (corrected_rdata[1])
  );

  iqc_capture_ram u_ram_cor2 (
    .clk       (clk),
    .test_mode (test_mode),
    .select    (corrected_select[2]),
    .write     (corrected_write[2]),
    .addr      (corrected_address),
    .wdata     ({corrected_data[2][28], 1'b0, corrected_data[2][27:14], 2'd0, corrected_data[2][13:0]}),
    .rdata     (corrected_rdata[2])
  );

  iqc_capture_ram u_ram_cor3 (
    .clk       (clk),
    .test_mode (test_mode),
    .select    (corrected_select[3]),
    .write     (corrected_write[3]),
    .addr      (corrected_address),
    .wdata     ({corrected_data[3][28], 1'b0, corrected_data[3][27:14], 2'd0, corrected_data[3][13:0]}),
    .rdata     (corrected_rdata[3])
  );

  // output registers at the RAM pins
  // Only the bits that a capture writes are kept. The others are always written as 0. Each gate
  // opens for a returning read, and with one-cycle reads also in reset, like every other gate. With
  // the two-cycle read it must not open in reset, since a reset in the middle of a read would then
  // load the register while the RAM output still moves, and these registers have no reset anyway.
  for (genvar channel = 0; channel < 4; channel++) begin : g_held
    logic        clk_raw;
    logic        clk_corrected;
    logic [24:0] raw_value;
    logic [28:0] corrected_value;

    iqc_clock_gate u_leaf_raw (
      .clk         (clk),
      .enable      (TWO_CYCLE_READ ? raw_returning[channel] : raw_returning[channel] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_raw)
    );

    iqc_clock_gate u_leaf_corrected (
      .clk         (clk),
      .enable      (TWO_CYCLE_READ ? corrected_returning[channel] : corrected_returning[channel] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_corrected)
    );

    always_ff @(posedge clk_raw) begin
      raw_value <= {raw_rdata[channel][31], raw_rdata[channel][27:16], raw_rdata[channel][11:0]};
    end

    always_ff @(posedge clk_corrected) begin
      corrected_value <= {corrected_rdata[channel][31], corrected_rdata[channel][29:16], corrected_rdata[channel][13:0]};
    end

    assign raw_held[channel]       = raw_value;
    assign corrected_held[channel] = corrected_value;
  end

  // correlator stream
  always_comb begin
    stream_picked = '0;
    for (int channel = 0; channel < 4; channel++) begin
      stream_picked |= corrected_held[channel][27:0] & {28{stream_channel[channel]}};
    end
  end

  always_ff @(posedge clk) begin
    stream_word <= stream_picked;
  end

  // ring read data
  // ring_pick is a one-hot copy of ring_select, so the held words meet in an AND-OR.
  always_comb begin
    ring_read_data = 32'd0;
    for (int channel = 0; channel < 4; channel++) begin
      ring_read_data = ring_read_data
                     | ({32{ring_pick[2 * channel]}} & {raw_held[channel][24], 3'd0, raw_held[channel][23:12], 4'd0, raw_held[channel][11:0]})
                     | ({32{ring_pick[2 * channel + 1]}} & {corrected_held[channel][28], 1'b0, corrected_held[channel][27:14], 2'd0, corrected_held[channel][13:0]});
    end
  end

  // two-cycle read rule
  // A read at edge k is followed by no access at k + 1, and the output register loads at k + 2
  // and at no other edge, which the multicycle path from each RAM's clock pin relies on. The check
  // starts on the third edge after the first control reset, once the registers no longer hold their
  // power-up values, and stays on through later resets.
  if (TWO_CYCLE_READ) begin : g_access_rule
    logic [1:0] rule_edges = 2'd0;

    always_ff @(posedge clk) begin
      if ((!ram_rst_n || rule_edges != 2'd0) && rule_edges != 2'd3) begin
        rule_edges <= rule_edges + 2'd1;
      end
    end

    // RAMs are numbered as CAP_SEL numbers them, and a load is the enable at the output register's
    // gate. The checks read the nets as they stood before the edge, as the RAM and the gate do.
    for (genvar ram = 0; ram < 8; ram++) begin : g_ram
      logic       accessing;
      logic       reading;
      logic       loading;
      logic [1:0] read_before;
      logic       reset_before;

      if (ram % 2 == 0) begin : g_raw
        assign accessing = raw_select[ram / 2] & ~test_mode;
        assign reading   = accessing & ~raw_write[ram / 2];
        assign loading   = g_held[ram / 2].u_leaf_raw.enable;
      end else begin : g_corrected
        assign accessing = corrected_select[ram / 2] & ~test_mode;
        assign reading   = accessing & ~corrected_write[ram / 2];
        assign loading   = g_held[ram / 2].u_leaf_corrected.enable;
      end

      always_ff @(posedge clk) begin
        read_before  <= {read_before[0], reading};
        reset_before <= ~rst_n;
        if (rule_edges == 2'd3 && !test_mode) begin
          assert (!(read_before[0] && accessing))
            else $error("capture RAM %0d takes an access on the edge after a read", ram);
          assert (!loading || read_before[1])
            else $error("capture RAM %0d output register loads without a read two edges before", ram);
          assert (!read_before[1] || loading || reset_before || !rst_n)
            else $error("capture RAM %0d output register misses the read of two edges before", ram);
        end
      end
    end
  end

endmodule
