// Coefficient port of one partition, with one request open at a time
module coef_arbiter (
  input  logic        clk,
  input  logic        ram_rst_n,
  input  logic        scan_en,
  input  logic        gate_open,
  input  logic        lms_req,
  input  logic        lms_write,
  input  logic [7:0]  lms_address,
  input  logic [63:0] lms_wdata,
  input  logic        ring_req,
  input  logic        ring_write,
  input  logic [7:0]  ring_address,
  input  logic [63:0] ring_wdata,
  input  logic        coef_ack,
  output logic        coef_req,
  output logic        coef_write,
  output logic [7:0]  coef_address,
  output logic [63:0] coef_wdata,
  output logic        lms_done,
  output logic        lms_read_done,
  output logic        ring_done,
  output logic        request_open
);

  logic pick_lms;
  logic grant;
  logic owner_lms;
  logic lms_reading;
  logic clk_fields;

  // writes before reads, then the LMS before the ring
  assign pick_lms = lms_req & (lms_write | ~ring_req | ~ring_write);

  // A request waits for the channel's gate, which it opens through request_open.
  assign grant        = ~coef_req & gate_open & (lms_req | ring_req);
  assign request_open = lms_req | ring_req | coef_req;

  // request flop
  // coef_req can reach the partition's RAM controls, so it clears on the two-flop reset.
  always_ff @(posedge clk or negedge ram_rst_n) begin
    if (!ram_rst_n) begin
      coef_req <= 1'b0;
    end else if (coef_req) begin
      coef_req <= ~coef_ack;
    end else begin
      coef_req <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      owner_lms <= pick_lms;
    end
  end

  // An LMS read stays marked while it is open, so that its completion is one gate.
  always_ff @(posedge clk or negedge ram_rst_n) begin
    if (!ram_rst_n) begin
      lms_reading <= 1'b0;
    end else if (coef_req) begin
      lms_reading <= lms_reading & ~coef_ack;
    end else begin
      lms_reading <= grant & pick_lms & ~lms_write;
    end
  end

  // request fields
  iqc_clock_gate u_leaf_fields (
    .clk         (clk),
    .enable      (grant | ~ram_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_fields)
  );

  always_ff @(posedge clk_fields or negedge ram_rst_n) begin
    if (!ram_rst_n) begin
      coef_write   <= 1'b0;
      coef_address <= '0;
    end else begin
      coef_write   <= pick_lms ? lms_write : ring_write;
      coef_address <= pick_lms ? lms_address : ring_address;
    end
  end

  always_ff @(posedge clk_fields) begin
    coef_wdata <= pick_lms ? lms_wdata : ring_wdata;
  end

  // completion, in the cycle of coef_ack
  assign lms_done      = coef_req & coef_ack & owner_lms;
  assign ring_done     = coef_req & coef_ack & ~owner_lms;
  assign lms_read_done = lms_reading & coef_ack;

endmodule
