// Coefficient RAM port of the partition. The band reload, the commit of the write buffer and
// reads from the top share the two RAMs in that order of priority. A reload reads the four words
// of a band into a register set that no sample names and then swaps it in, and a start before
// the swap edge restarts it with the latest band. On a band change the band pins address the
// first word directly and their registered copy the second, so the swap comes seven edges after
// the band register write and the band ports feed nothing but the RAM pins and two registers.
module iqc_coef_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        control_rst_n,
  input  logic        scan_en,
  input  logic [5:0]  band_sel,
  input  logic        band_load,
  input  logic        enable_rise,
  input  logic [2:0]  sets_in_use,
  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [7:0]  coef_addr,
  input  logic [63:0] coef_wdata,
  output logic        coef_ack,
  output logic [63:0] coef_rdata,
  output logic        ram_select,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [31:0] ram_wdata_lo,
  output logic [31:0] ram_wdata_hi,
  input  logic [31:0] ram_rdata_lo,
  input  logic [31:0] ram_rdata_hi,
  output logic        load_valid,
  output logic [1:0]  load_word,
  output logic [1:0]  load_set,
  output logic [63:0] load_data,
  output logic        swap,
  output logic        enable_start
);

  // The control registers here reset synchronously with control_rst_n, because the command
  // registers drive the RAM pins and everything they are computed from must change on an edge.
  // Inputs from the sample side, which resets asynchronously, are registered before they are used.

  // ports, registered
  logic       band_load_held;
  logic       band_load_before;
  logic [5:0] band_sel_held;
  logic       request_valid;
  logic       request_write;
  logic [7:0] request_address;
  logic       enable_rise_held;
  logic [2:0] in_use_held;

  always_ff @(posedge clk) begin
    request_write <= coef_write;
    request_address <= coef_addr;
    in_use_held <= sets_in_use;
  end

  assign enable_start = enable_rise_held;

  // RAM pins
  // A band change reads its word 0 at the edge that takes band_load and word 1 at the next, over
  // whatever the command registers hold. An overridden command is simply issued again.
  logic       command_select;
  logic       command_write;
  logic [7:0] command_address;
  logic       command_reload;

  always_comb begin
    ram_select = band_load | band_load_held | command_select;
    ram_write = command_write & ~band_load & ~band_load_held;
    if (band_load) begin
      ram_address = {band_sel, 2'd0};
    end else if (band_load_held) begin
      ram_address = {band_sel_held, 2'd1};
    end else begin
      ram_address = command_address;
    end
  end

  // access done at the last edge
  logic       last_select;
  logic       last_write;
  logic       last_reload;
  logic [1:0] last_word;
  logic       did_command;
  logic       did_first;
  logic       did_second;
  logic       did_commit;
  logic       did_read;
  logic       did_reload;
  logic [1:0] did_word;

  assign did_first = band_load_held;
  assign did_second = band_load_before & ~band_load_held;
  assign did_command = last_select & ~band_load_held & ~band_load_before;
  assign did_commit = did_command & last_write;
  assign did_read = did_command & ~last_write & ~last_reload;
  assign did_reload = did_command & ~last_write & last_reload;
  assign did_word = did_first ? 2'd0 : (did_second ? 2'd1 : last_word);

  // write buffer
  logic [5:0]  buffer_band;
  logic [3:0]  buffer_stored;
  logic [3:0]  commit_left;
  logic        request_taken;
  logic        accept;
  logic        accept_commit;
  logic [3:0]  commit_remaining;
  logic        commit_done;
  logic [3:0]  stored_next;
  logic [3:0]  commit_next;
  logic [5:0]  commit_band;
  logic        load_buffer;
  logic [63:0] load_data_buffer;

  assign accept = request_valid & ~request_taken & request_write;
  assign accept_commit = accept && request_address[1:0] == 2'd3;
  assign commit_remaining = commit_left & ~({3'b000, did_commit} << did_word);
  assign commit_done = did_commit && commit_remaining == 4'b0000;

  // A write to another band drops the stored words first, and a finished commit empties the buffer.
  always_comb begin
    stored_next = buffer_stored;
    if (accept) begin
      if (buffer_band != request_address[7:2]) begin
        stored_next = 4'b0000;
      end
      stored_next[request_address[1:0]] = 1'b1;
    end else if (commit_done) begin
      stored_next = 4'b0000;
    end
  end

  assign commit_next = accept_commit ? stored_next : commit_remaining;
  assign commit_band = accept ? request_address[7:2] : buffer_band;

  // The buffer's words drive the RAM pins, so its gates open during reset on the reset that
  // asserts on an edge.
  iqc_write_buffer u_write_buffer (
    .clk          (clk),
    .rst_n        (control_rst_n),
    .scan_en      (scan_en),
    .write_enable (accept),
    .write_word   (request_address[1:0]),
    .write_data   (coef_wdata),
    .ram_word     (command_address[1:0]),
    .ram_data     ({ram_wdata_hi, ram_wdata_lo}),
    .load_word    (load_word),
    .load_data    (load_data_buffer)
  );

  // reload starts and the free set
  logic       reload_open;
  logic       reload_waiting;
  logic       reload_issue;
  logic [1:0] reload_next;
  logic [5:0] reload_band;
  logic [1:0] reload_target;
  logic       reload_from_buffer;
  logic       swap_pending;
  logic       start;
  logic       start_held;
  logic       restart;
  logic [2:0] free;
  logic       free_any;
  logic [1:0] free_set;
  logic       new_target;
  logic       target_ready;

  // A band change that started at the last edge restarts the reload whose swap was due now.
  assign swap = swap_pending & ~band_load_held;

  assign start = band_load_held | enable_rise_held | (commit_done && buffer_band == band_sel_held);
  assign restart = reload_open & ~reload_waiting & ~swap;
  assign free = ~in_use_held & ~(3'b001 << reload_target);
  assign free_any = |free;
  assign free_set = free[0] ? 2'd0 : (free[1] ? 2'd1 : 2'd2);
  assign new_target = (start ? ~restart : reload_waiting) & free_any;
  assign target_ready = restart | free_any;

  // reload words for the command registers
  logic       begins;
  logic       issue_reload;
  logic [1:0] issue_word;
  logic [5:0] issue_band;
  logic       from_buffer;

  assign begins = start ? target_ready : reload_waiting & free_any;
  assign issue_reload = begins | (~start & reload_issue);
  assign issue_word = begins ? (band_load_held ? 2'd2 : 2'd0) : reload_next;
  assign issue_band = start ? band_sel_held : reload_band;
  assign from_buffer = commit_next != 4'b0000 && commit_band == issue_band;

  // command for the edge after next
  logic       commit_flying;
  logic [3:0] commit_free;
  logic [1:0] commit_word;
  logic       read_wanted;
  logic       next_select;
  logic       next_write;
  logic [7:0] next_address;
  logic       next_reload;

  assign commit_flying = command_select & command_write & ~band_load_held;
  assign commit_free = commit_next & ~({3'b000, commit_flying} << command_address[1:0]);
  assign commit_word = commit_free[0] ? 2'd0 : (commit_free[1] ? 2'd1 : (commit_free[2] ? 2'd2 : 2'd3));
  assign read_wanted = request_valid & ~request_taken & ~request_write & ~did_read
                     & ~(command_select & ~command_write & ~command_reload & ~band_load_held);

  always_comb begin
    next_select = 1'b0;
    next_write = 1'b0;
    next_address = command_address;
    next_reload = command_reload;
    if (issue_reload) begin
      next_select = 1'b1;
      next_address = {issue_band, issue_word};
      next_reload = 1'b1;
    end else if (commit_free != 4'b0000) begin
      next_select = 1'b1;
      next_write = 1'b1;
      next_address = {commit_band, commit_word};
      next_reload = 1'b0;
    end else if (read_wanted) begin
      next_select = 1'b1;
      next_address = request_address;
      next_reload = 1'b0;
    end
  end

  // control state
  logic track_first;
  logic track_second;
  logic read_enable;

  // The words read by the band pins are kept only when the reload has a set to fill.
  assign track_first = did_first & target_ready;
  assign track_second = did_second & ~reload_waiting;
  assign read_enable = did_first | did_second | did_read | did_reload;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      band_load_held <= 1'b0;
      band_load_before <= 1'b0;
      band_sel_held <= 6'd0;
      request_valid <= 1'b0;
      request_taken <= 1'b0;
      enable_rise_held <= 1'b0;
      buffer_stored <= 4'b0000;
      commit_left <= 4'b0000;
      command_select <= 1'b0;
      command_write <= 1'b0;
      command_address <= 8'h00;
      last_select <= 1'b0;
      reload_open <= 1'b0;
      reload_waiting <= 1'b0;
      reload_issue <= 1'b0;
      reload_target <= 2'd0;
      load_valid <= 1'b0;
      start_held <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      band_load_held <= band_load;
      band_load_before <= band_load_held;
      band_sel_held <= band_sel;
      request_valid <= coef_req;
      request_taken <= (request_taken & request_valid) | accept | did_read;
      enable_rise_held <= enable_rise;
      buffer_stored <= stored_next;
      commit_left <= commit_next;
      command_select <= next_select;
      command_write <= next_write;
      command_address <= next_address;
      last_select <= command_select;

      if (start) begin
        reload_open <= 1'b1;
        reload_waiting <= ~target_ready;
      end else if (reload_waiting && free_any) begin
        reload_waiting <= 1'b0;
      end else if (swap) begin
        reload_open <= 1'b0;
      end

      if (issue_reload) begin
        reload_issue <= issue_word != 2'd3;
      end else if (start) begin
        reload_issue <= 1'b0;
      end

      if (new_target) begin
        reload_target <= free_set;
      end

      // A start at the edge of word 3 or at the next one cancels the swap.
      load_valid <= track_first | track_second | did_reload;
      start_held <= start;
      swap_pending <= did_reload && did_word == 2'd3 && !start && !start_held;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      buffer_band <= request_address[7:2];
    end
    command_reload <= next_reload;
    last_write <= command_write;
    last_reload <= command_reload;
    last_word <= command_address[1:0];
    if (start) begin
      reload_band <= band_sel_held;
    end
    if (issue_reload) begin
      reload_next <= issue_word + 2'd1;
    end
    if (begins) begin
      reload_from_buffer <= from_buffer;
    end
    load_word <= did_word;
    load_buffer <= (did_first ? from_buffer : reload_from_buffer) & stored_next[did_word];
  end

  // read data, registered at the RAM pins
  logic        read_clk_lo;
  logic        read_clk_hi;
  logic [31:0] rdata_lo;
  logic [31:0] rdata_hi;

  iqc_clock_gate u_read_gate_lo (
    .clk         (clk),
    .enable      (read_enable | ~control_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk_lo)
  );

  iqc_clock_gate u_read_gate_hi (
    .clk         (clk),
    .enable      (read_enable | ~control_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk_hi)
  );

  always_ff @(posedge read_clk_lo) begin
    rdata_lo <= ram_rdata_lo;
  end

  always_ff @(posedge read_clk_hi) begin
    rdata_hi <= ram_rdata_hi;
  end

  assign coef_rdata = {rdata_hi, rdata_lo};

  // set loads
  assign load_data = load_buffer ? load_data_buffer : {rdata_hi, rdata_lo};
  assign load_set = reload_target;

  // acknowledge
  // The acknowledge alone clears asynchronously, so that no transfer is acknowledged while the
  // partition is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_ack <= 1'b0;
    end else begin
      coef_ack <= (accept & ~accept_commit) | commit_done | did_read;
    end
  end

endmodule
