package mesh_stop_control;

  logic [127:0] request_queue[$];
  int request_gap_percent;
  int commit_stall_percent;
  bit commit_hold;
  bit request_pause;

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
  logic commit_ready_q;

  // the mesh stop is reset with the block, so its handshakes drop at once
  assign request_valid = request_valid_q & rst_n;
  assign commit_ready = commit_ready_q & rst_n;

  always @(negedge rst_n) request_queue.delete();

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
          request_header <= request_queue.pop_front();
        end else begin
          request_valid_q <= 1'b0;
        end
      end
      commit_ready_q <= !commit_hold && $urandom_range(99) >= commit_stall_percent;
    end
  end

endmodule
