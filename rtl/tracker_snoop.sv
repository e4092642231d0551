module tracker_snoop
  import caladesi_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH
) (
  input  logic                              clk,
  input  logic                              reset,

  input  logic                              snoop_valid,
  output logic                              snoop_ready,
  input  logic [SNOOP_ID_BITS-1:0]          snoop_id,
  input  logic [LINE_BITS-1:0]              snoop_line,

  output logic                              snoop_response_valid,
  input  logic                              snoop_response_ready,
  output logic [SNOOP_ID_BITS-1:0]          snoop_response_id,
  output logic                              snoop_response_given_up,

  output logic                              held_valid,
  output logic [LINE_BITS-1:0]              held_line,
  input  logic [DEPTH-1:0]                  match
);

  localparam int QUEUE_DEPTH = 3;

  logic                               take;
  logic                               duplicate;
  logic [SNOOP_ID_BITS-1:0]           held_id;
  logic                               given_up;

  logic [QUEUE_DEPTH-1:0][SNOOP_ID_BITS-1:0] queue_id;
  logic [QUEUE_DEPTH-1:0]             queue_given_up;
  logic [1:0]                         queue_count;
  logic [1:0]                         queue_count_next;
  logic [1:0]                         push_slot;
  logic                               port_open;
  logic                               from_queue;
  logic                               from_match;
  logic                               push;
  logic                               pop;
  logic                               response_valid_next;
  logic [2:0]                         owed_next;
  logic [2:0]                         owed_limit;

  // snoop register
  // The top's port register takes a snoop whenever snoop_ready is high, and
  // keeps showing it while snoop_ready is low. A snoop that arrives just as
  // snoop_ready falls is taken at once, so that its match is never late, and
  // the copy still shown is ignored until snoop_ready has been high for a cycle.
  assign take = snoop_valid && !duplicate;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      duplicate <= 1'b0;
    end else begin
      held_valid <= take;
      duplicate <= !snoop_ready && (duplicate || snoop_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held_id <= snoop_id;
      held_line <= snoop_line;
    end
  end

  // the entries match the held line themselves
  assign given_up = |match;

  // response port register with a queue behind it
  assign port_open = !snoop_response_valid || snoop_response_ready;
  assign from_queue = port_open && queue_count != 2'd0;
  assign from_match = port_open && queue_count == 2'd0 && held_valid;
  assign pop = from_queue;
  assign push = held_valid && !from_match;
  assign push_slot = queue_count - 2'(pop);
  assign queue_count_next = queue_count - 2'(pop) + 2'(push);
  assign response_valid_next = port_open ? (queue_count != 2'd0 || held_valid) : 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      snoop_response_valid <= 1'b0;
      queue_count <= '0;
    end else begin
      snoop_response_valid <= response_valid_next;
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (from_queue) begin
      snoop_response_id <= queue_id[0];
      snoop_response_given_up <= queue_given_up[0];
    end else if (from_match) begin
      snoop_response_id <= held_id;
      snoop_response_given_up <= given_up;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push && push_slot == 2'(i)) begin
        queue_id[i] <= held_id;
        queue_given_up[i] <= given_up;
      end else if (pop && i < QUEUE_DEPTH - 1) begin
        queue_id[i] <= queue_id[i + 1];
        queue_given_up[i] <= queue_given_up[i + 1];
      end
    end
  end

  // responses owed, counting a snoop that the top may have taken at this edge
  // While snoop_response_ready is low no response leaves, so one slot fewer is
  // offered and at most three snoops arrive before the link stops.
  assign owed_next = 3'(response_valid_next) + 3'(queue_count_next) + 3'(take) + 3'(snoop_ready);
  assign owed_limit = snoop_response_ready ? 3'(QUEUE_DEPTH) : 3'(QUEUE_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      snoop_ready <= 1'b0;
    end else begin
      snoop_ready <= owed_next <= owed_limit;
    end
  end

endmodule
