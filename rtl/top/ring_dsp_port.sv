// The clk_dsp half of the ring crossing runs one request at a time on the register file.
// On the edge where the synchronized request first reads 1 it copies the write data and the
// register file decodes the address, and it raises the acknowledge when the access is done. A
// request that falls before its access ends was dropped by a ring reset, so the access still
// completes once but is never acknowledged.
module ring_dsp_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic [7:0]  request_wdata,
  output logic        ready,
  output logic        acknowledge,
  output logic [7:0]  response_rdata,
  output logic [1:0]  response_status,
  output logic        access_take,
  output logic        access_start,
  output logic [7:0]  access_wdata,
  input  logic        access_done,
  input  logic [7:0]  access_rdata,
  input  logic [1:0]  access_status
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_ISSUE,
    PORT_WAIT,
    PORT_ACKNOWLEDGE
  } port_state_t;

  port_state_t state;
  logic        abandoned;
  logic        take;
  logic        finish;
  logic        clk_request;
  logic        clk_response;

  assign take         = (state == PORT_IDLE) & request;
  assign access_take  = take;
  assign access_start = (state == PORT_ISSUE);
  assign finish       = (state == PORT_ISSUE || state == PORT_WAIT) && access_done;

  // out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= PORT_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (request) begin
            state <= PORT_ISSUE;
          end
        end
        PORT_ISSUE, PORT_WAIT: begin
          if (access_done) begin
            state       <= (abandoned || !request) ? PORT_IDLE : PORT_ACKNOWLEDGE;
            acknowledge <= ~abandoned & request;
          end else begin
            state <= PORT_WAIT;
          end
        end
        default: begin
          if (!request) begin
            state       <= PORT_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // request dropped by a ring reset
  always_ff @(posedge clk) begin
    if (state == PORT_IDLE) begin
      abandoned <= 1'b0;
    end else if (!request) begin
      abandoned <= 1'b1;
    end
  end

  // write data, no reset
  // These two gates and the register file's select gate alone stay shut during reset. The fields
  // have no reset to gain from it, and the ring side can still take a response that was
  // acknowledged just before our reset asserted.
  iqc_clock_gate u_leaf_request (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (clk_request)
  );

  always_ff @(posedge clk_request) begin
    access_wdata <= request_wdata;
  end

  // response fields, no reset
  iqc_clock_gate u_leaf_response (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (clk_response)
  );

  always_ff @(posedge clk_response) begin
    response_rdata  <= access_rdata;
    response_status <= access_status;
  end

endmodule
