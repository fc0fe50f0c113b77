// Register ring interface with its clk_ring node, clk_dsp port and the synchronizers between them
module ring_if (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        scan_en,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [7:0]  request_wdata,
  output logic        access_take,
  output logic        access_start,
  output logic [7:0]  access_wdata,
  input  logic        access_done,
  input  logic [7:0]  access_rdata,
  input  logic [1:0]  access_status
);

  logic        request;
  logic        request_synced;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic [7:0]  response_rdata;
  logic [1:0]  response_status;
  logic        dsp_ready;
  logic        dsp_out_of_reset;

  ring_node u_node (
    .clk             (clk_ring),
    .rst_n           (rst_ring_n),
    .ring_in         (ring_in),
    .ring_in_valid   (ring_in_valid),
    .ring_out        (ring_out),
    .ring_out_valid  (ring_out_valid),
    .dsp_ready       (dsp_ready),
    .acknowledge     (acknowledge_synced),
    .response_rdata  (response_rdata),
    .response_status (response_status),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata)
  );

  // clk_ring to clk_dsp
  iqc_sync2 u_request_sync (
    .clk   (clk_dsp),
    .rst_n (rst_dsp_n),
    .d     (request),
    .q     (request_synced)
  );

  // clk_dsp to clk_ring
  iqc_sync2 u_acknowledge_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // clk_dsp side out of reset
  iqc_sync2 u_ready_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (dsp_out_of_reset),
    .q     (dsp_ready)
  );

  ring_dsp_port u_dsp_port (
    .clk             (clk_dsp),
    .rst_n           (rst_dsp_n),
    .scan_en         (scan_en),
    .request         (request_synced),
    .request_wdata   (request_wdata),
    .ready           (dsp_out_of_reset),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_status (response_status),
    .access_take     (access_take),
    .access_start    (access_start),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_status   (access_status)
  );

endmodule
