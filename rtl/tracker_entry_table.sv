module tracker_entry_table
  import caladesi_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH,
  parameter int GROUP_SIZE = 8
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_enable,

  input  logic [DEPTH-1:0]                        alloc_here,
  input  logic [STREAM_BITS-1:0]                  alloc_stream,
  input  logic                                    alloc_ordered,
  input  logic [1:0]                              alloc_kind,
  input  logic [5:0]                              alloc_line_offset,

  input  logic [3:0]                              result_valid,
  input  logic [3:0][ENTRY_BITS-1:0]              result_entry,
  input  logic [3:0][FRAME_BITS-1:0]              result_frame,
  input  logic [3:0][1:0]                         result_status,
  input  logic [3:0]                              result_hit,

  input  logic                                    done_valid,
  input  logic [ENTRY_BITS-1:0]                   done_entry,

  input  logic                                    grant_valid,
  input  logic [ENTRY_BITS-1:0]                   grant_tag,

  input  logic [DEPTH-1:0]                        issue,
  input  logic [DEPTH-1:0]                        retire,

  input  logic                                    held_valid,
  input  logic [LINE_BITS-1:0]                    held_line,
  input  logic [DEPTH-1:0]                        prefetch_pick,
  input  logic [DEPTH-1:0]                        commit_pick,
  input  logic [DEPTH-1:0]                        read_pick,
  input  logic                                    select_load,
  input  logic                                    pipeline_advance,
  input  logic                                    pipeline_clear,

  output logic [DEPTH-1:0]                        live,
  output logic [DEPTH-1:0]                        first_hit,
  output logic [DEPTH-1:0]                        first_fill,
  output logic [DEPTH-1:0]                        replay,
  output logic [DEPTH-1:0]                        eligible,

  output logic [DEPTH-1:0]                        match,
  output logic [DEPTH/GROUP_SIZE-1:0]             cancel,

  output logic [DEPTH-1:0]                        hit_oldest,
  output logic [DEPTH-1:0]                        fill_oldest,
  output logic [DEPTH-1:0]                        replay_oldest,
  output logic [DEPTH-1:0]                        commit_oldest,

  output logic [DEPTH/GROUP_SIZE-1:0][LINE_BITS-1:0]  prefetch_line,
  output logic [DEPTH/GROUP_SIZE-1:0][FRAME_BITS+1:0] commit_data
);

  // translated with issued set is an entry marked for replay
  typedef enum logic [2:0] {
    FREE,
    ALLOCATED,
    TRANSLATED,
    REQUESTED,
    OWNED,
    READY
  } entry_state_t;

  localparam int GROUPS = DEPTH / GROUP_SIZE;

  logic alloc_ready;
  logic alloc_barrier;
  logic [1:0] alloc_status;

  logic [DEPTH-1:0] same_stream;
  logic [DEPTH-1:0] pending;
  logic [DEPTH-1:0] pending_barrier;
  logic [DEPTH-1:0][DEPTH-1:0] age_kept;
  logic [DEPTH-1:0][2:0] group_state;
  logic [DEPTH-1:0][1:0] group_count;

  assign alloc_ready = alloc_kind == ALLOC_FAULT || alloc_kind == ALLOC_CONFIG_DONE;
  assign alloc_barrier = alloc_kind == ALLOC_CONFIG_DONE || alloc_kind == ALLOC_INVALIDATE;

  always_comb begin
    unique case (alloc_kind)
      ALLOC_TRANSLATE: alloc_status = STATUS_TRANSLATED;
      ALLOC_FAULT: alloc_status = STATUS_FAULT;
      default: alloc_status = STATUS_ACKNOWLEDGE;
    endcase
  end

  // Each group keeps its entries' lines, their snoop match, their rows of the
  // age matrix and its share of both selects and of the commit cancel, so that
  // only per-entry flags and the group's results leave it.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP_SIZE;
    localparam int LAST = FIRST + GROUP_SIZE - 1;

    tracker_entry_group #(
      .DEPTH(DEPTH),
      .FIRST(FIRST),
      .SIZE(GROUP_SIZE)
    ) u_group (
      .clk(clk),
      .reset(reset),
      .scan_enable(scan_enable),
      .alloc_here(alloc_here),
      .alloc_stream(alloc_stream),
      .alloc_ordered(alloc_ordered),
      .alloc_barrier(alloc_barrier),
      .alloc_ready(alloc_ready),
      .alloc_status(alloc_status),
      .alloc_line_offset(alloc_line_offset),
      .result_valid(result_valid),
      .result_entry(result_entry),
      .result_frame(result_frame),
      .result_status(result_status),
      .result_hit(result_hit),
      .done_valid(done_valid),
      .done_entry(done_entry),
      .grant_valid(grant_valid),
      .grant_tag(grant_tag),
      .issue(issue[LAST:FIRST]),
      .retire(retire[LAST:FIRST]),
      .held_valid(held_valid),
      .held_line(held_line),
      .match_all(match),
      .same_stream_all(same_stream),
      .pending_all(pending),
      .pending_barrier_all(pending_barrier),
      .first_hit_all(first_hit),
      .first_fill_all(first_fill),
      .replay_all(replay),
      .eligible_all(eligible),
      .age_kept_all(age_kept),
      .prefetch_pick(prefetch_pick[LAST:FIRST]),
      .commit_pick(commit_pick[LAST:FIRST]),
      .read_pick(read_pick[LAST:FIRST]),
      .select_load(select_load),
      .pipeline_advance(pipeline_advance),
      .pipeline_clear(pipeline_clear),
      .live(live[LAST:FIRST]),
      .first_hit(first_hit[LAST:FIRST]),
      .first_fill(first_fill[LAST:FIRST]),
      .replay(replay[LAST:FIRST]),
      .pending(pending[LAST:FIRST]),
      .pending_barrier(pending_barrier[LAST:FIRST]),
      .eligible(eligible[LAST:FIRST]),
      .state(group_state[LAST:FIRST]),
      .count(group_count[LAST:FIRST]),
      .match(match[LAST:FIRST]),
      .same_stream(same_stream[LAST:FIRST]),
      .cancel(cancel[g]),
      .hit_oldest(hit_oldest[LAST:FIRST]),
      .fill_oldest(fill_oldest[LAST:FIRST]),
      .replay_oldest(replay_oldest[LAST:FIRST]),
      .commit_oldest(commit_oldest[LAST:FIRST]),
      .age_kept(age_kept[LAST:FIRST]),
      .prefetch_line(prefetch_line[g]),
      .commit_data(commit_data[g])
    );
  end

  // each entry's state and count under its own name, for the testbench's probes
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    /* verilator lint_off UNUSEDSIGNAL */
    entry_state_t state;
    logic [1:0]   count;
    /* verilator lint_on UNUSEDSIGNAL */

    assign state = entry_state_t'(group_state[e]);
    assign count = group_count[e];
  end

endmodule
