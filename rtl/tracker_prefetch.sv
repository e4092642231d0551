module tracker_prefetch
  import caladesi_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH,
  parameter int GROUPS = 6
) (
  input  logic                              clk,
  input  logic                              reset,

  input  logic [DEPTH-1:0]                  first_hit,
  input  logic [DEPTH-1:0]                  first_fill,
  input  logic [DEPTH-1:0]                  replay,
  input  logic [DEPTH-1:0]                  tail_mask,
  input  logic                              prefetch_stop,

  output logic [DEPTH-1:0]                  issue,
  output logic [DEPTH-1:0]                  pick,
  input  logic [GROUPS-1:0][LINE_BITS-1:0]  group_line,

  output logic                              fabric_valid,
  input  logic                              fabric_ready,
  output logic [ENTRY_BITS-1:0]             fabric_tag,
  output logic [LINE_BITS-1:0]              fabric_line,
  output logic                              replay_hold
);

  logic [DEPTH-1:0]      hit_older;
  logic [DEPTH-1:0]      replay_older;
  logic [DEPTH-1:0]      fill_older;
  logic [DEPTH-1:0]      hit_pick;
  logic [DEPTH-1:0]      replay_pick;
  logic [DEPTH-1:0]      fill_pick;
  logic                  any_hit;
  logic                  any_replay;
  logic                  any_fill;
  logic                  take_replay;
  logic                  take_hit;
  logic                  can_load;
  logic                  load;
  logic                  hold_next;
  logic                  unpaid;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_number;
  logic [ENTRY_BITS-1:0] pick_tag;
  logic [LINE_BITS-1:0]  pick_line;

  // oldest of each class
  tracker_age_scan #(
    .DEPTH(DEPTH)
  ) u_hit_scan (
    .value(first_hit),
    .tail_mask(tail_mask),
    .older(hit_older)
  );

  tracker_age_scan #(
    .DEPTH(DEPTH)
  ) u_replay_scan (
    .value(replay),
    .tail_mask(tail_mask),
    .older(replay_older)
  );

  tracker_age_scan #(
    .DEPTH(DEPTH)
  ) u_fill_scan (
    .value(first_fill),
    .tail_mask(tail_mask),
    .older(fill_older)
  );

  assign hit_pick = first_hit & ~hit_older;
  assign replay_pick = replay & ~replay_older;
  assign fill_pick = first_fill & ~fill_older;
  assign any_hit = |first_hit;
  assign any_replay = |replay;
  assign any_fill = |first_fill;

  // class order: hits, replays, fills, with one unpaid replay allowed ahead of a hit
  assign take_replay = any_replay && (!any_hit || !unpaid);
  assign take_hit = !take_replay && any_hit;

  always_comb begin
    if (take_replay) begin
      pick = replay_pick;
    end else if (take_hit) begin
      pick = hit_pick;
    end else begin
      pick = fill_pick;
    end
  end

  assign can_load = !prefetch_stop && (!fabric_valid || fabric_ready);
  assign load = can_load && (any_hit || any_replay || any_fill);
  assign issue = load ? pick : '0;
  assign hold_next = load && take_replay && any_hit;

  // unpaid replay
  always_ff @(posedge clk) begin
    if (reset) begin
      unpaid <= 1'b0;
      replay_hold <= 1'b0;
    end else begin
      replay_hold <= hold_next;
      if (hold_next) begin
        unpaid <= 1'b1;
      end else if (can_load && !any_hit) begin
        unpaid <= 1'b0;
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

  // the groups select the line within themselves
  always_comb begin
    pick_line = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pick_line = pick_line | group_line[g];
    end
  end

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
