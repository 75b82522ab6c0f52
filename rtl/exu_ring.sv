module exu_ring (
  // ring node
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_rst_n_async,
  input  logic [3:0]  node_id,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_frame,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_frame,

  // responder
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_in_reset,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic [1:0]  access_result
);

  // handshake between the domains
  logic        node_req_q;
  logic        node_write_q;
  logic [7:0]  node_addr_q;
  logic [31:0] node_wdata_q;
  logic        resp_ack_q;
  logic [31:0] resp_rdata_q;
  logic [1:0]  resp_status_q;
  logic        req_sync;
  logic        ack_sync;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (node_req_q),
    .q   (req_sync)
  );

  sync_2ff u_ack_sync (
    .clk (ring_clk),
    .d   (resp_ack_q),
    .q   (ack_sync)
  );

  // frame decode
  logic frame_response;
  logic frame_write;
  logic [3:0] frame_node;
  logic request_in;
  logic pass_in;

  assign frame_node = ring_in_frame[47:44];
  assign frame_response = ring_in_frame[43];
  assign frame_write = ring_in_frame[42];
  assign request_in = ring_in_valid && !frame_response && (frame_node == node_id);
  assign pass_in = ring_in_valid && !request_in;

  // node sequence: request up, request down, response out
  logic        node_release_q;
  logic        node_respond_q;
  logic [31:0] node_rdata_q;
  logic [1:0]  node_result_q;
  logic        node_busy;
  logic        take_request;
  logic        ack_seen;
  logic        response_ready;
  logic        send_response;

  assign node_busy = node_req_q || node_release_q || node_respond_q;
  assign take_request = request_in && !node_busy;
  assign ack_seen = node_req_q && ack_sync;
  assign response_ready = node_respond_q || (node_release_q && !ack_sync);
  assign send_response = response_ready && !pass_in;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      node_req_q <= 1'b0;
      node_release_q <= 1'b0;
      node_respond_q <= 1'b0;
    end else begin
      if (take_request) begin
        node_req_q <= 1'b1;
      end else if (ack_seen) begin
        node_req_q <= 1'b0;
      end

      if (ack_seen) begin
        node_release_q <= 1'b1;
      end else if (!ack_sync) begin
        node_release_q <= 1'b0;
      end

      // a passing frame goes first
      node_respond_q <= response_ready && pass_in;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take_request) begin
      node_write_q <= frame_write;
      node_addr_q <= ring_in_frame[39:32];
      node_wdata_q <= ring_in_frame[31:0];
    end

    if (ack_seen) begin
      node_rdata_q <= resp_rdata_q;
      node_result_q <= resp_status_q;
    end
  end

  // ring output
  logic        out_valid_q;
  logic [47:0] out_frame_q;
  logic [47:0] response_frame;

  assign response_frame = {node_id, 1'b1, node_write_q, node_result_q, node_addr_q, node_rdata_q};

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= pass_in || send_response;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (pass_in) begin
      out_frame_q <= ring_in_frame;
    end else if (send_response) begin
      out_frame_q <= response_frame;
    end
  end

  assign ring_out_valid = out_valid_q && ring_rst_n_async;
  assign ring_out_frame = out_frame_q;

  // responder: one access per request, then acknowledge until the request falls
  logic        access_valid_q;
  logic        access_write_q;
  logic [7:0]  access_addr_q;
  logic [31:0] access_wdata_q;
  logic        take_access;
  logic [1:0]  result;

  assign take_access = req_sync && !resp_ack_q && !access_valid_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      access_valid_q <= 1'b0;
      resp_ack_q <= 1'b0;
    end else begin
      access_valid_q <= take_access;
      if (access_valid_q) begin
        resp_ack_q <= 1'b1;
      end else if (!req_sync) begin
        resp_ack_q <= 1'b0;
      end
    end
  end

  // request fields are stable while req_sync is high
  always_ff @(posedge clk) begin
    if (take_access) begin
      access_write_q <= node_write_q;
      access_addr_q <= node_addr_q;
      access_wdata_q <= node_wdata_q;
    end
  end

  assign result = ((access_result == 2'd0) && core_in_reset) ? 2'd1 : access_result;

  always_ff @(posedge clk) begin
    if (access_valid_q) begin
      resp_rdata_q <= access_write_q ? 32'd0 : access_rdata;
      resp_status_q <= result;
    end
  end

  assign access_valid = access_valid_q;
  assign access_write = access_write_q;
  assign access_addr = access_addr_q;
  assign access_wdata = access_wdata_q;

endmodule
