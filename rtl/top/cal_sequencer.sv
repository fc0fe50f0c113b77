// The sequencer runs a calibration from the tone handshake to the last coefficient write-back.
// A run starts when the register file marks it busy. We raise tone_req, start the capture in the
// cycle after tone_sync is seen with tone_ack, and latch the masked channels' bands there. Then each
// masked channel whose corrected words were all valid is correlated and updated, in channel order,
// and a BAND write to a masked channel before the first LMS write aborts the run.
module cal_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            cal_busy,
  input  logic [3:0]      cal_mask,
  input  logic [4:0]      lms_shift,
  input  logic            tone_ack,
  input  logic            tone_sync,
  output logic            tone_req,
  input  logic [3:0][5:0] band_sel,
  input  logic [3:0]      band_written,
  output logic            step_load,
  output logic            capture_start,
  output logic            capture_stop,
  output logic [3:0]      capture_mask,
  input  logic            capture_done,
  input  logic [3:0]      capture_valid,
  output logic            correlate_start,
  output logic            correlate_cancel,
  input  logic            correlate_done,
  output logic [3:0]      stream_channel,
  output logic [3:0]      result_channel,
  output logic [3:0]      read_channel,
  output logic [3:0]      request_channel,
  output logic            lms_start,
  output logic            lms_cancel,
  output logic [5:0]      lms_band,
  output logic [4:0]      lms_step_shift,
  output logic            hold_writes,
  input  logic            lms_writing,
  input  logic            lms_finished,
  output logic            run_end,
  output logic            run_aborted,
  output logic [3:0]      run_skipped,
  output logic [3:0]      locked
);

  typedef enum logic [3:0] {
    RUN_IDLE,
    RUN_ARM,
    RUN_WAIT,
    RUN_CAPTURE,
    RUN_NEXT,
    RUN_CORRELATE,
    RUN_UPDATE,
    RUN_FINISH,
    RUN_ABORT
  } run_state_t;

  run_state_t      state;
  logic            tone_ack_held;
  logic            tone_sync_held;
  logic            sync_seen;
  logic            written;
  logic            in_window;
  logic            band_hit;
  logic            abort_now;
  logic            after_capture;
  logic [3:0]      remaining;
  logic [1:0]      lowest;
  logic [1:0]      channel;
  logic [3:0]      lowest_select;
  logic [3:0][5:0] band_latched;

  // tone inputs
  // The sequencer looks at these only from the cycle after RUN_ARM, so a value sampled before
  // tone_req rose, or left over from the last run, is never taken.
  always_ff @(posedge clk) begin
    tone_ack_held  <= tone_ack;
    tone_sync_held <= tone_sync;
  end

  assign sync_seen = (state == RUN_WAIT) & tone_ack_held & tone_sync_held;

  // abort window
  // A BAND write that lands on the edge after the tone_sync cycle, or later, is inside the window.
  // The window closes on the edge where the LMS raises its first write request.
  assign after_capture = (state == RUN_CAPTURE) || (state == RUN_NEXT) || (state == RUN_CORRELATE) || (state == RUN_UPDATE);
  assign in_window     = sync_seen | (after_capture & ~written & ~lms_writing);
  assign band_hit      = |(band_written & capture_mask);
  assign abort_now     = in_window & band_hit;

  assign hold_writes      = abort_now;
  assign capture_stop     = abort_now;
  assign correlate_cancel = abort_now;
  assign lms_cancel       = abort_now;

  // unit starts
  assign step_load       = (state == RUN_IDLE) & cal_busy;
  assign capture_start   = sync_seen & ~band_hit;
  assign correlate_start = (state == RUN_NEXT) & ~abort_now & (remaining != 4'd0);
  assign lms_start       = (state == RUN_CORRELATE) & ~abort_now & correlate_done;

  always_comb begin
    lowest = 2'd3;
    for (int index = 3; index >= 0; index--) begin
      if (remaining[index]) begin
        lowest = 2'(index);
      end
    end
  end

  assign lowest_select = 4'b0001 << lowest;

  // run state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= RUN_IDLE;
      tone_req <= 1'b0;
    end else begin
      case (state)
        RUN_IDLE: begin
          if (cal_busy) begin
            state    <= RUN_ARM;
            tone_req <= 1'b1;
          end
        end
        RUN_ARM: begin
          state <= RUN_WAIT;
        end
        RUN_WAIT: begin
          if (sync_seen) begin
            state <= band_hit ? RUN_ABORT : RUN_CAPTURE;
          end
        end
        RUN_CAPTURE: begin
          if (abort_now) begin
            state <= RUN_ABORT;
          end else if (capture_done) begin
            state <= RUN_NEXT;
          end
        end
        RUN_NEXT: begin
          if (abort_now) begin
            state <= RUN_ABORT;
          end else if (remaining == 4'd0) begin
            state <= RUN_FINISH;
          end else begin
            state <= RUN_CORRELATE;
          end
        end
        RUN_CORRELATE: begin
          if (abort_now) begin
            state <= RUN_ABORT;
          end else if (correlate_done) begin
            state <= RUN_UPDATE;
          end
        end
        RUN_UPDATE: begin
          if (abort_now) begin
            state <= RUN_ABORT;
          end else if (lms_finished) begin
            state <= RUN_NEXT;
          end
        end
        default: begin
          state <= RUN_IDLE;
        end
      endcase
      if (abort_now || (state == RUN_CAPTURE && capture_done)) begin
        tone_req <= 1'b0;
      end
    end
  end

  // run parameters and progress, no reset
  always_ff @(posedge clk) begin
    if (state == RUN_IDLE && cal_busy) begin
      capture_mask   <= cal_mask;
      lms_step_shift <= lms_shift;
      run_skipped    <= 4'd0;
      written        <= 1'b0;
    end else if (lms_writing) begin
      written <= 1'b1;
    end
    if (state == RUN_CAPTURE && capture_done) begin
      remaining <= capture_mask & capture_valid;
    end else if (state == RUN_UPDATE && lms_finished) begin
      remaining[channel] <= 1'b0;
    end
    if (capture_start) begin
      band_latched <= band_sel;
    end
    if (state == RUN_CAPTURE && capture_done && !abort_now) begin
      run_skipped <= capture_mask & ~capture_valid;
    end
    if (state == RUN_NEXT && remaining != 4'd0) begin
      channel  <= lowest;
      lms_band <= band_latched[lowest];
    end
  end

  // channel selects, one copy for each group of muxes
  // Each copy feeds one group only, so that placement can put it beside its muxes, which lie far
  // apart along the strip.
  always_ff @(posedge clk) begin
    if (state == RUN_NEXT && remaining != 4'd0) begin
      stream_channel  <= lowest_select;
      result_channel  <= lowest_select;
      read_channel    <= lowest_select;
      request_channel <= lowest_select;
    end
  end

  assign run_end     = (state == RUN_FINISH) || (state == RUN_ABORT);
  assign run_aborted = (state == RUN_ABORT);
  assign locked      = after_capture || run_end ? capture_mask : 4'd0;

endmodule
