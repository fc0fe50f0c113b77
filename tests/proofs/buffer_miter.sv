// A partition and a mutant of its write buffer. The control never reads the buffer's words, so the
// mutant buffer runs on the partition's own control signals, and its words must agree wherever the
// RAM or a register set takes them.
module buffer_miter (
  input  logic        clk,
  input  logic        rst_dsp_n,
  input  logic        cfg_enable,
  input  logic [5:0]  band_sel,
  input  logic        band_load,
  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [7:0]  coef_addr,
  input  logic [63:0] coef_wdata,
  input  logic [31:0] ram_rdata_lo,
  input  logic [31:0] ram_rdata_hi
);

  logic        coef_ack;
  logic        started;
  logic [63:0] ram_data;
  logic [63:0] load_data;

  // The proof script joins the RAM models' read data to ram_rdata_lo and ram_rdata_hi.
  iqc_channel gold (
    .clk_dsp       (clk),
    .rst_dsp_n     (rst_dsp_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'b0000),
    .scan_out      (),
    .adc_i         (12'd0),
    .adc_q         (12'd0),
    .out_i         (),
    .out_q         (),
    .out_valid     (),
    .raw_i         (),
    .raw_q         (),
    .raw_valid     (),
    .cfg_enable    (cfg_enable),
    .cfg_dc_enable (1'b0),
    .cfg_dc_shift  (4'd0),
    .band_sel      (band_sel),
    .band_load     (band_load),
    .coef_req      (coef_req),
    .coef_write    (coef_write),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_ack      (coef_ack),
    .coef_rdata    ()
  );

  iqc_write_buffer_mutant mutant (
    .clk          (clk),
    .rst_n        (gold.control_rst_n),
    .scan_en      (1'b0),
    .write_enable (gold.u_coef_control.accept),
    .write_word   (gold.u_coef_control.request_address[1:0]),
    .write_data   (coef_wdata),
    .ram_word     (gold.u_coef_control.command_address[1:0]),
    .ram_data     (ram_data),
    .load_word    (gold.load_word),
    .load_data    (load_data)
  );

  port_rules rules (
    .clk         (clk),
    .rst_dsp_n   (rst_dsp_n),
    .band_load   (band_load),
    .coef_req    (coef_req),
    .coef_fields ({coef_write, coef_addr, coef_wdata}),
    .coef_ack    (coef_ack),
    .started     (started)
  );

  // loads of a set during reset
  // Every set takes load_data on each edge of a reset, and mu6 takes the mu of the edge before, so
  // the last two edges of a reset decide what the sets hold after it. A reset lasts at least 24
  // edges, so we compare from its third edge on.
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    reset_edges <= gold.control_rst_n ? 2'd0 : (reset_edges == 2'd2 ? 2'd2 : reset_edges + 2'd1);
  end

  // RAM writes and set loads from the buffer
  always_comb begin
    if (started && gold.ram_select && gold.ram_write) begin
      assert (ram_data == {gold.ram_wdata_hi, gold.ram_wdata_lo});
    end
    if (started && gold.u_coef_control.load_buffer && (gold.load_valid || reset_edges == 2'd2)) begin
      assert (load_data == gold.u_coef_control.load_data_buffer);
    end
  end

endmodule
