// What the top may do at a partition's ports, as assumptions for the proofs
module port_rules (
  input  logic        clk,
  input  logic        rst_dsp_n,
  input  logic        band_load,
  input  logic        coef_req,
  input  logic [72:0] coef_fields,
  input  logic        coef_ack,
  output logic        started
);

  // resets
  // Every reset, the one at power-up included, lasts at least 24 clk_dsp edges. The copies in a
  // miter power up in states of their own, so they are compared from the end of the power-up reset.
  logic [4:0] reset_edges = 5'd0;
  logic [1:0] run_edges = 2'd0;
  logic       reset_before = 1'b1;
  logic       started_held = 1'b0;

  always_ff @(posedge clk) begin
    reset_edges <= rst_dsp_n ? 5'd0 : (reset_edges == 5'd24 ? 5'd24 : reset_edges + 5'd1);
    run_edges <= !rst_dsp_n ? 2'd0 : (run_edges == 2'd3 ? 2'd3 : run_edges + 2'd1);
    reset_before <= !rst_dsp_n;
    started_held <= started_held | rst_dsp_n;
  end

  assign started = started_held | rst_dsp_n;

  always_comb begin
    if (reset_before && reset_edges != 5'd24) begin
      assume (!rst_dsp_n);
    end
  end

  // band writes
  // band_load is a one-cycle pulse, and band writes are at least 24 cycles apart.
  logic [4:0] band_edges = 5'd23;

  always_ff @(posedge clk) begin
    band_edges <= band_load ? 5'd0 : (band_edges == 5'd23 ? 5'd23 : band_edges + 5'd1);
  end

  always_comb begin
    if (rst_dsp_n && band_edges != 5'd23) begin
      assume (!band_load);
    end
  end

  // coefficient requests
  // coef_req is held with its fields until coef_ack and falls in the cycle after it. The top's own
  // reset may drop a request at any time, so the rules hold from three edges after the pin rises.
  logic        request_before;
  logic        ack_before;
  logic [72:0] fields_before;

  always_ff @(posedge clk) begin
    request_before <= coef_req;
    ack_before <= coef_ack;
    fields_before <= coef_fields;
  end

  always_comb begin
    if (rst_dsp_n && run_edges == 2'd3) begin
      if (request_before && !ack_before) begin
        assume (coef_req);
        assume (coef_fields == fields_before);
      end
      if (ack_before) begin
        assume (!coef_req);
      end
    end
  end

endmodule
