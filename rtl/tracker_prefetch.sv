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
  input  logic [DEPTH-1:0]                  hit_oldest,
  input  logic [DEPTH-1:0]                  fill_oldest,
  input  logic [DEPTH-1:0]                  replay_oldest,
  input  logic                              alloc_valid,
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

  localparam int DEBT_BITS = 3;
  localparam int OVERDUE_EDGES = 8;
  localparam int REPAY_EDGES = 8;
  localparam int PROMOTE_EDGES = 16;

  logic                  any_hit;
  logic                  any_replay;
  logic                  any_fill;
  logic                  may_pass;
  logic                  take_promoted;
  logic                  take_replay;
  logic                  take_hit;
  logic                  can_load;
  logic                  load;
  logic                  fill_loaded;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_number;
  logic [ENTRY_BITS-1:0] pick_tag;
  logic [LINE_BITS-1:0]  pick_line;

  logic                  passes;
  logic                  stall;
  logic                  free_slot;
  logic                  gap;
  logic [DEBT_BITS:0]    debt_owed;
  logic                  paid;
  logic [DEBT_BITS-1:0]  debt;
  logic [DEBT_BITS-1:0]  debt_next;
  logic [3:0]            debt_edges;
  logic                  overdue;
  logic                  overdue_now;
  logic [2:0]            pulses;
  logic [1:0]            pulses_in_flight;
  logic                  pulse;
  logic [3:0]            repay_count;
  logic                  unpaid;
  logic [DEPTH-1:0]      passed;
  logic                  passed_waiting;
  logic [4:0]            fill_wait;
  logic                  promote;

  // class order: promoted fill, replay, hit, fill
  // Classes 1 and 2 go ahead of a waiting hit only while none is unpaid.
  assign any_hit = |first_hit;
  assign any_replay = |replay;
  assign any_fill = |first_fill;
  assign may_pass = !any_hit || !unpaid;
  assign take_promoted = promote && any_fill && may_pass;
  assign take_replay = !take_promoted && any_replay && may_pass;
  assign take_hit = !take_promoted && !take_replay && any_hit;

  always_comb begin
    if (take_promoted) begin
      pick = fill_oldest;
    end else if (take_replay) begin
      pick = replay_oldest;
    end else if (take_hit) begin
      pick = hit_oldest;
    end else begin
      pick = fill_oldest;
    end
  end

  assign can_load = !prefetch_stop && (!fabric_valid || fabric_ready);
  assign load = can_load && (any_hit || any_replay || any_fill);
  assign issue = load ? pick : '0;
  assign fill_loaded = load && (take_promoted || (!take_replay && !take_hit));

  // lost slots and the gaps that pay them
  // A gap is an edge of the request port that carried no request, seen two
  // edges later as alloc_valid low. Any gap seen after a lost slot lies behind
  // the hits that the slot delayed.
  assign passes = load && (take_promoted || take_replay) && any_hit;
  assign stall = !can_load && any_hit;
  assign free_slot = can_load && !any_hit;
  assign gap = !alloc_valid;
  assign debt_owed = (DEBT_BITS + 1)'(debt) + (DEBT_BITS + 1)'(passes || stall);
  assign paid = gap && debt_owed != '0;

  // The debt never exceeds five, so three bits hold it without a clamp. A new
  // pass needs the unpaid flag clear, and once the debt is overdue every unit
  // beyond the pulses of the last three edges is pulsed at once, and each
  // pulse's gap is counted four edges later.
  assign debt_next = free_slot ? '0 : DEBT_BITS'(debt_owed - (DEBT_BITS + 1)'(paid));

  // forced gaps
  // A pass waits eight edges for a gap of its own before one is forced, and a
  // stall is paid at once. Pulses already sent are left out, since their gaps
  // are seen four edges later.
  assign overdue_now = overdue || stall || debt_edges == 4'(OVERDUE_EDGES);
  assign pulses_in_flight = 2'(pulses[0]) + 2'(pulses[1]) + 2'(pulses[2]);
  assign pulse = overdue_now && debt_next > DEBT_BITS'(pulses_in_flight);

  always_ff @(posedge clk) begin
    if (reset) begin
      debt <= '0;
      debt_edges <= '0;
      overdue <= 1'b0;
      pulses <= '0;
      replay_hold <= 1'b0;
    end else begin
      debt <= debt_next;
      pulses <= {pulses[1:0], pulse};
      replay_hold <= pulse;
      if (debt_next == '0) begin
        debt_edges <= '0;
        overdue <= 1'b0;
      end else begin
        if (debt != '0 && debt_edges != 4'(OVERDUE_EDGES)) begin
          debt_edges <= debt_edges + 4'd1;
        end
        if (stall) begin
          overdue <= 1'b1;
        end
      end
    end
  end

  // unpaid pass
  // Once the last gap has reached the select, eight edges after it is seen,
  // the hits behind the lost slots are back in place. The hits passed must
  // also have gone, so that none is passed twice.
  assign passed_waiting = |(passed & first_hit);

  always_ff @(posedge clk) begin
    if (reset) begin
      unpaid <= 1'b0;
      passed <= '0;
      repay_count <= '0;
    end else begin
      if (paid) begin
        repay_count <= 4'(REPAY_EDGES);
      end else if (repay_count != '0) begin
        repay_count <= repay_count - 4'd1;
      end
      if (passes) begin
        unpaid <= 1'b1;
        passed <= first_hit;
      end else begin
        passed <= passed & first_hit;
        if (free_slot || (debt == '0 && repay_count == '0 && !passed_waiting)) begin
          unpaid <= 1'b0;
        end
      end
    end
  end

  // promotion of walk-translated requests that no hit lets through
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_wait <= '0;
    end else if (fill_loaded || !any_fill) begin
      fill_wait <= '0;
    end else if (fill_wait != 5'(PROMOTE_EDGES)) begin
      fill_wait <= fill_wait + 5'd1;
    end
  end

  assign promote = fill_wait == 5'(PROMOTE_EDGES);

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
