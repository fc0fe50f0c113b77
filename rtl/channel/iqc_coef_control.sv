// Coefficient RAM port of the partition. The band reload, the commit of the write buffer and
// reads from the top share the two RAMs in that order of priority. A reload reads the four words
// of a band into a register set that no sample names and then swaps it in, and a start before
// the swap edge restarts it with the latest band. The first word of a band change is addressed
// straight from the band pins, which puts the swap seven edges after the band register write.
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

  // Every register here takes the synchronous reset control_rst_n, because the command registers
  // drive the RAM pins and everything they are computed from must change only on an edge. Inputs
  // from the sample side, which resets asynchronously, are registered before they are used.

  // requests from the top
  logic       request_valid;
  logic       request_write;
  logic [7:0] request_address;
  logic       request_taken;

  always_ff @(posedge clk) begin
    request_write <= coef_write;
    request_address <= coef_addr;
  end

  // sample side
  logic       enable_rise_held;
  logic [2:0] in_use_held;

  always_ff @(posedge clk) begin
    in_use_held <= sets_in_use;
  end

  assign enable_start = enable_rise_held;

  // command registers and the band pins
  logic       command_select;
  logic       command_write;
  logic [7:0] command_address;
  logic       command_reload;

  assign ram_select = band_load | command_select;
  assign ram_write = command_write & ~band_load;
  assign ram_address = band_load ? {band_sel, 2'b00} : command_address;

  // access at the coming edge
  logic       access_reload;
  logic       access_read;
  logic       access_commit;
  logic [1:0] access_word;

  assign access_reload = band_load | (command_select & ~command_write & command_reload);
  assign access_read = command_select & ~command_write & ~command_reload & ~band_load;
  assign access_commit = command_select & command_write & ~band_load;
  assign access_word = ram_address[1:0];

  // write buffer
  logic [5:0] buffer_band;
  logic [3:0] buffer_stored;
  logic [3:0] commit_left;
  logic       accept;
  logic       accept_commit;
  logic [3:0] commit_remaining;
  logic       commit_done;
  logic [3:0] stored_next;
  logic [3:0] commit_next;
  logic [5:0] commit_band;
  logic [1:0] commit_word;
  logic       load_buffer;
  logic [63:0] load_data_buffer;

  assign accept = request_valid & ~request_taken & request_write;
  assign accept_commit = accept && request_address[1:0] == 2'd3;
  assign commit_remaining = commit_left & ~({3'b000, access_commit} << access_word);
  assign commit_done = access_commit && commit_remaining == 4'b0000;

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
  assign commit_word = commit_next[0] ? 2'd0 : (commit_next[1] ? 2'd1 : (commit_next[2] ? 2'd2 : 2'd3));

  iqc_write_buffer u_write_buffer (
    .clk          (clk),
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
  logic       restart;
  logic [2:0] free;
  logic       free_any;
  logic [1:0] free_set;
  logic       new_target;
  logic       target_ready;

  assign start = band_load | enable_rise_held | (commit_done && buffer_band == band_sel);
  assign restart = reload_open & ~reload_waiting & ~swap_pending;
  assign free = ~in_use_held & ~(3'b001 << reload_target);
  assign free_any = |free;
  assign free_set = free[0] ? 2'd0 : (free[1] ? 2'd1 : 2'd2);
  assign new_target = (start ? ~restart : reload_waiting) & free_any;
  assign target_ready = restart | free_any;

  // reload words for the command registers
  logic       pins_first;
  logic       command_first;
  logic       issue_reload;
  logic [1:0] issue_word;
  logic [5:0] issue_band;
  logic       from_buffer;

  assign pins_first = band_load & target_ready;
  assign command_first = start ? ~band_load & target_ready : reload_waiting & free_any;
  assign issue_reload = pins_first | command_first | (~start & reload_issue);
  assign issue_word = pins_first ? 2'd1 : (command_first ? 2'd0 : reload_next);
  assign issue_band = start ? band_sel : reload_band;
  assign from_buffer = commit_next != 4'b0000 && commit_band == issue_band;

  // command for the next edge
  logic       read_wanted;
  logic       next_select;
  logic       next_write;
  logic [7:0] next_address;
  logic       next_reload;

  assign read_wanted = request_valid & ~request_taken & ~request_write & ~access_read;

  always_comb begin
    next_select = 1'b0;
    next_write = 1'b0;
    next_address = command_address;
    next_reload = command_reload;
    if (issue_reload) begin
      next_select = 1'b1;
      next_address = {issue_band, issue_word};
      next_reload = 1'b1;
    end else if (commit_next != 4'b0000) begin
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
  logic       read_enable;
  logic       read_reload;
  logic       read_coef;
  logic [1:0] read_word;
  logic       read_buffer;
  logic       swap_armed;
  logic       tracked;

  // A band_load read is dropped when no set is free for it.
  assign tracked = band_load ? target_ready : access_reload;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      request_valid <= 1'b0;
      request_taken <= 1'b0;
      enable_rise_held <= 1'b0;
      buffer_stored <= 4'b0000;
      commit_left <= 4'b0000;
      command_select <= 1'b0;
      command_write <= 1'b0;
      command_address <= 8'h00;
      reload_open <= 1'b0;
      reload_waiting <= 1'b0;
      reload_issue <= 1'b0;
      reload_target <= 2'd0;
      read_reload <= 1'b0;
      read_coef <= 1'b0;
      swap_armed <= 1'b0;
      load_valid <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      request_valid <= coef_req;
      request_taken <= (request_taken & request_valid) | accept | access_read;
      enable_rise_held <= enable_rise;
      buffer_stored <= stored_next;
      commit_left <= commit_next;
      command_select <= next_select;
      command_write <= next_write;
      command_address <= next_address;

      if (start) begin
        reload_open <= 1'b1;
        reload_waiting <= ~target_ready;
      end else if (reload_waiting && free_any) begin
        reload_waiting <= 1'b0;
      end else if (swap_pending) begin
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

      read_reload <= tracked;
      read_coef <= access_read;
      swap_armed <= tracked && access_word == 2'd3 && !start;
      load_valid <= read_reload;
      swap_pending <= swap_armed & ~start;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      buffer_band <= request_address[7:2];
    end
    command_reload <= next_reload;
    if (start) begin
      reload_band <= band_sel;
    end
    if (issue_reload) begin
      reload_next <= issue_word + 2'd1;
    end
    if (pins_first || command_first) begin
      reload_from_buffer <= from_buffer;
    end
    read_enable <= access_reload | access_read;
    read_word <= access_word;
    read_buffer <= (pins_first ? from_buffer : reload_from_buffer) & stored_next[access_word];
    load_word <= read_word;
    load_buffer <= read_buffer;
  end

  // read data, registered at the RAM pins
  logic        read_clk_lo;
  logic        read_clk_hi;
  logic [31:0] rdata_lo;
  logic [31:0] rdata_hi;

  iqc_clock_gate u_read_gate_lo (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk_lo)
  );

  iqc_clock_gate u_read_gate_hi (
    .clk         (clk),
    .enable      (read_enable),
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

  // set loads and the swap
  assign load_data = load_buffer ? load_data_buffer : {rdata_hi, rdata_lo};
  assign load_set = reload_target;
  assign swap = swap_pending;

  // acknowledge
  // The acknowledge alone clears asynchronously, so that no transfer is acknowledged while the
  // partition is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_ack <= 1'b0;
    end else begin
      coef_ack <= (accept & ~accept_commit) | commit_done | read_coef;
    end
  end

endmodule
