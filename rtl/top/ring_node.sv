// The ring node runs on clk_ring and holds the ring half of the crossing.
// Every byte of a frame that is not for this node leaves on ring_out one cycle after it arrived,
// with a request's hop count decremented. A request with hop count 0 is consumed, sent across to
// the clk_dsp side as one four-phase transfer, and answered with a four-byte response frame.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  input  logic        dsp_ready,
  input  logic        acknowledge,
  input  logic [7:0]  response_rdata,
  input  logic [1:0]  response_status,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [7:0]  request_wdata
);

  // response status, the low bits of the response code 0x8 to 0xB
  localparam logic [1:0] STATUS_OK        = 2'd0;
  localparam logic [1:0] STATUS_NOT_READY = 2'd1;
  localparam logic [1:0] STATUS_ERROR     = 2'd3;

  localparam logic [3:0] CODE_READ  = 4'h1;
  localparam logic [3:0] CODE_WRITE = 4'h2;

  typedef enum logic [1:0] {
    FRAME_FORWARD,
    FRAME_CONSUME,
    FRAME_DROP
  } frame_action_t;

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_ISSUE,
    NODE_WAIT,
    NODE_SEND
  } node_state_t;

  logic [1:0]    byte_index;
  frame_action_t frame_action;
  frame_action_t header_action;
  frame_action_t action;
  node_state_t   node_state;
  logic [1:0]    send_index;
  logic          request_unknown;
  logic [1:0]    response_code;
  logic [7:0]    response_data;
  logic          header;
  logic          is_response;
  logic          request_complete;
  logic [7:0]    forward_byte;
  logic [7:0]    send_byte;

  // header decode
  assign header      = ring_in_valid & (byte_index == 2'd0);
  assign is_response = (ring_in[3:2] == 2'b10);

  // While a response is owed every new frame is dropped whole, because forwarding it would
  // collide with the response on ring_out.
  always_comb begin
    if (node_state != NODE_IDLE) begin
      header_action = FRAME_DROP;
    end else if (!is_response && ring_in[7:4] == 4'd0) begin
      header_action = FRAME_CONSUME;
    end else begin
      header_action = FRAME_FORWARD;
    end
  end

  assign action           = (byte_index == 2'd0) ? header_action : frame_action;
  assign request_complete = ring_in_valid & (byte_index == 2'd3) & (action == FRAME_CONSUME);

  // frame position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= 2'd0;
    end else if (ring_in_valid) begin
      byte_index <= byte_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      frame_action <= header_action;
    end
  end

  // held request fields
  // These carry no reset: they stay as issued through a ring reset, so a request that the clk_dsp
  // side takes late still sees its own contents.
  always_ff @(posedge clk) begin
    if (ring_in_valid && action == FRAME_CONSUME) begin
      case (byte_index)
        2'd0: begin
          request_write   <= (ring_in[3:0] == CODE_WRITE);
          request_unknown <= (ring_in[3:0] != CODE_WRITE) && (ring_in[3:0] != CODE_READ);
        end
        2'd1: request_address[15:8] <= ring_in;
        2'd2: request_address[7:0] <= ring_in;
        default: request_wdata <= ring_in;
      endcase
    end
  end

  // response handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_state <= NODE_IDLE;
      request    <= 1'b0;
      send_index <= 2'd0;
    end else begin
      case (node_state)
        NODE_IDLE: begin
          if (request_complete) begin
            node_state <= (dsp_ready && !request_unknown) ? NODE_ISSUE : NODE_SEND;
          end
        end
        NODE_ISSUE: begin
          if (!dsp_ready) begin
            node_state <= NODE_SEND;
          end else if (!acknowledge) begin
            node_state <= NODE_WAIT;
            request    <= 1'b1;
          end
        end
        NODE_WAIT: begin
          if (acknowledge || !dsp_ready) begin
            node_state <= NODE_SEND;
            request    <= 1'b0;
          end
        end
        default: begin
          send_index <= send_index + 2'd1;
          if (send_index == 2'd3) begin
            node_state <= NODE_IDLE;
          end
        end
      endcase
    end
  end

  // response contents
  // An acknowledge wins over a clk_dsp reset seen in the same cycle, because the read data is a
  // held field and still good. Every status but OK carries 0.
  always_ff @(posedge clk) begin
    if (node_state == NODE_IDLE && request_complete && (!dsp_ready || request_unknown)) begin
      response_code <= dsp_ready ? STATUS_ERROR : STATUS_NOT_READY;
      response_data <= 8'h00;
    end else if (node_state == NODE_ISSUE && !dsp_ready) begin
      response_code <= STATUS_NOT_READY;
      response_data <= 8'h00;
    end else if (node_state == NODE_WAIT && acknowledge) begin
      response_code <= response_status;
      if (response_status != STATUS_OK) begin
        response_data <= 8'h00;
      end else if (request_write) begin
        response_data <= request_wdata;
      end else begin
        response_data <= response_rdata;
      end
    end else if (node_state == NODE_WAIT && !dsp_ready) begin
      response_code <= STATUS_NOT_READY;
      response_data <= 8'h00;
    end
  end

  // outgoing bytes
  always_comb begin
    case (send_index)
      2'd0: send_byte = {6'b0000_10, response_code};
      2'd1: send_byte = request_address[15:8];
      2'd2: send_byte = request_address[7:0];
      default: send_byte = response_data;
    endcase
  end

  assign forward_byte = (header && !is_response) ? {ring_in[7:4] - 4'd1, ring_in[3:0]} : ring_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out       <= 8'h00;
      ring_out_valid <= 1'b0;
    end else if (node_state == NODE_SEND) begin
      ring_out       <= send_byte;
      ring_out_valid <= 1'b1;
    end else if (ring_in_valid && action == FRAME_FORWARD) begin
      ring_out       <= forward_byte;
      ring_out_valid <= 1'b1;
    end else begin
      ring_out       <= 8'h00;
      ring_out_valid <= 1'b0;
    end
  end

endmodule
