package mesh_stop_control;

  logic [127:0] request_queue[$];
  int request_gap_percent;
  int commit_stall_percent;
  bit commit_hold;
  bit request_pause;

  // edges after the fall of rst_n for which the link stays up, offering these headers
  int reset_linger;
  logic [127:0] linger_requests[$];

endpackage

module mesh_stop (
  input  logic clk,
  input  logic rst_n,
  output logic request_valid,
  input  logic request_ready,
  output logic [127:0] request_header,
  input  logic commit_valid,
  output logic commit_ready
);

  import mesh_stop_control::*;

  logic request_valid_q;
  logic [127:0] request_header_q;
  logic commit_ready_q;

  // links kept up after the fall of rst_n
  logic lingering = 1'b0;
  int linger_left;
  logic linger_valid;
  logic [127:0] linger_header;

  // the mesh stop is reset with the block, so its handshakes drop at once unless it is told to linger
  assign request_valid = rst_n ? request_valid_q : lingering & linger_valid;
  assign request_header = rst_n ? request_header_q : linger_header;
  assign commit_ready = rst_n ? commit_ready_q : lingering;

  always @(negedge rst_n) request_queue.delete();

  // what the link shows at the fall stays, and the list follows one transfer at a time
  always @(negedge rst_n) begin
    linger_left = reset_linger;
    lingering = reset_linger > 0;
    linger_valid = request_valid_q;
    linger_header = request_header_q;
    if (lingering && !linger_valid && linger_requests.size() > 0) begin
      linger_valid = 1'b1;
      linger_header = linger_requests.pop_front();
    end
  end

  always @(posedge clk) begin
    if (!rst_n && lingering) begin
      if (linger_valid && request_ready) begin
        linger_valid <= linger_requests.size() > 0;
        if (linger_requests.size() > 0) linger_header <= linger_requests.pop_front();
      end
      linger_left--;
      if (linger_left == 0) lingering <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      commit_ready_q <= 1'b0;
    end else begin
      if (!request_valid_q || request_ready) begin
        if (request_pause) begin
          request_valid_q <= 1'b0;
        end else if (request_queue.size() > 0 && $urandom_range(99) >= request_gap_percent) begin
          request_valid_q <= 1'b1;
          request_header_q <= request_queue.pop_front();
        end else begin
          request_valid_q <= 1'b0;
        end
      end
      commit_ready_q <= !commit_hold && $urandom_range(99) >= commit_stall_percent;
    end
  end

endmodule
