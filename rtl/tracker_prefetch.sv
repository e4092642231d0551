module tracker_prefetch
  import caladesi_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH
) (
  input  logic                              clk,
  input  logic                              reset,

  input  logic [DEPTH-1:0]                  first_hit,
  input  logic [DEPTH-1:0]                  first_fill,
  input  logic [DEPTH-1:0]                  replay,
  input  logic [DEPTH-1:0][DEPTH-1:0]       older,
  input  logic [DEPTH-1:0][LINE_BITS-1:0]   line,
  input  logic                              prefetch_stop,

  output logic [DEPTH-1:0]                  issue,

  output logic                              fabric_valid,
  input  logic                              fabric_ready,
  output logic [ENTRY_BITS-1:0]             fabric_tag,
  output logic [LINE_BITS-1:0]              fabric_line,
  output logic                              replay_hold
);

  logic [DEPTH-1:0]      hit_older;
  logic [DEPTH-1:0]      replay_older;
  logic [DEPTH-1:0]      fill_older;
  logic [DEPTH-1:0]      pick;
  logic                  any_hit;
  logic                  any_replay;
  logic                  any_fill;
  logic                  take_replay;
  logic                  take_hit;
  logic                  can_load;
  logic                  load;
  logic                  hold_next;
  logic                  unpaid;
  logic [DEPTH-1:0]      passed;
  logic                  passed_waiting;
  logic [3:0]            repay_count;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_number;
  logic [ENTRY_BITS-1:0] pick_tag;
  logic [LINE_BITS-1:0]  pick_line;

  // class order: hits, replays, fills, with one unpaid replay allowed ahead of a hit
  assign any_hit = |first_hit;
  assign any_replay = |replay;
  assign any_fill = |first_fill;
  assign take_replay = any_replay && (!any_hit || !unpaid);
  assign take_hit = !take_replay && any_hit;

  // oldest of each class, scanned apart so that the class choice comes after
  tracker_age_scan #(
    .DEPTH(DEPTH)
  ) u_hit_scan (
    .value(first_hit),
    .older(older),
    .older_value(hit_older)
  );

  tracker_age_scan #(
    .DEPTH(DEPTH)
  ) u_replay_scan (
    .value(replay),
    .older(older),
    .older_value(replay_older)
  );

  tracker_age_scan #(
    .DEPTH(DEPTH)
  ) u_fill_scan (
    .value(first_fill),
    .older(older),
    .older_value(fill_older)
  );

  always_comb begin
    if (take_replay) begin
      pick = replay & ~replay_older;
    end else if (take_hit) begin
      pick = first_hit & ~hit_older;
    end else begin
      pick = first_fill & ~fill_older;
    end
  end

  assign can_load = !prefetch_stop && (!fabric_valid || fabric_ready);
  assign load = can_load && (any_hit || any_replay || any_fill);
  assign issue = load ? pick : '0;
  assign hold_next = load && take_replay && any_hit;

  // unpaid replay
  // A replay that passes waiting hits is repaid by the ingress cycle that its
  // replay_hold pulse empties. That cycle reaches the select by the twelfth
  // edge after the pass at the latest (a north hit), so the next pass may take
  // that edge. The hits passed must also have gone, so that none is passed
  // twice while the fabric port is held. A slot with no hit waiting repays it
  // at once.
  assign passed_waiting = |(passed & first_hit);

  always_ff @(posedge clk) begin
    if (reset) begin
      unpaid <= 1'b0;
      replay_hold <= 1'b0;
      passed <= '0;
      repay_count <= '0;
    end else begin
      replay_hold <= hold_next;
      if (hold_next) begin
        unpaid <= 1'b1;
        passed <= first_hit;
        repay_count <= 4'd11;
      end else begin
        passed <= passed & first_hit;
        if (repay_count != 4'd0) begin
          repay_count <= repay_count - 4'd1;
        end
        if ((can_load && !any_hit) || (repay_count == 4'd0 && !passed_waiting)) begin
          unpaid <= 1'b0;
        end
      end
    end
  end

  // fabric request register
  for (genvar e = 0; e < DEPTH; e++) begin : g_tag
    assign entry_number[e] = ENTRY_BITS'(e);
  end

  tracker_onehot_mux #(
    .DEPTH(DEPTH),
    .WIDTH(ENTRY_BITS)
  ) u_tag_mux (
    .select(pick),
    .data(entry_number),
    .result(pick_tag)
  );

  tracker_onehot_mux #(
    .DEPTH(DEPTH),
    .WIDTH(LINE_BITS)
  ) u_line_mux (
    .select(pick),
    .data(line),
    .result(pick_line)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      fabric_valid <= 1'b0;
    end else begin
      fabric_valid <= load || (fabric_valid && !fabric_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      fabric_tag <= pick_tag;
      fabric_line <= pick_line;
    end
  end

endmodule
