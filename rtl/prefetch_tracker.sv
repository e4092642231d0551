module prefetch_tracker
  import caladesi_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TRACKER_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TRACKER_SCAN_CHAINS-1:0] scan_out,

  input  logic                           alloc_valid,
  input  logic [HEADER_BITS-1:0]         alloc_header,
  input  logic [STREAM_BITS-1:0]         alloc_stream,
  input  logic                           alloc_ordered,
  input  logic [1:0]                     alloc_kind,
  output logic [ENTRY_BITS-1:0]          alloc_entry,
  output logic [ENTRY_BITS-1:0]          alloc_entry_next,
  output logic [2:0]                     alloc_free,

  input  logic                           result0_valid,
  input  logic [ENTRY_BITS-1:0]          result0_entry,
  input  logic [FRAME_BITS-1:0]          result0_frame,
  input  logic [1:0]                     result0_status,
  input  logic                           result0_hit,
  input  logic                           result1_valid,
  input  logic [ENTRY_BITS-1:0]          result1_entry,
  input  logic [FRAME_BITS-1:0]          result1_frame,
  input  logic [1:0]                     result1_status,
  input  logic                           result1_hit,
  input  logic                           result2_valid,
  input  logic [ENTRY_BITS-1:0]          result2_entry,
  input  logic [FRAME_BITS-1:0]          result2_frame,
  input  logic [1:0]                     result2_status,
  input  logic                           result2_hit,
  input  logic                           result3_valid,
  input  logic [ENTRY_BITS-1:0]          result3_entry,
  input  logic [FRAME_BITS-1:0]          result3_frame,
  input  logic [1:0]                     result3_status,
  input  logic                           result3_hit,

  input  logic                           done_valid,
  input  logic [ENTRY_BITS-1:0]          done_entry,

  output logic                           fabric_valid,
  input  logic                           fabric_ready,
  output logic [ENTRY_BITS-1:0]          fabric_tag,
  output logic [LINE_BITS-1:0]           fabric_line,

  input  logic                           grant_valid,
  input  logic [ENTRY_BITS-1:0]          grant_tag,

  input  logic                           snoop_valid,
  output logic                           snoop_ready,
  input  logic [SNOOP_ID_BITS-1:0]       snoop_id,
  input  logic [LINE_BITS-1:0]           snoop_line,

  output logic                           snoop_response_valid,
  input  logic                           snoop_response_ready,
  output logic [SNOOP_ID_BITS-1:0]       snoop_response_id,
  output logic                           snoop_response_given_up,

  output logic                           commit_valid,
  input  logic                           commit_ready,
  output logic [HEADER_BITS-1:0]         commit_header,
  output logic [1:0]                     commit_status,

  input  logic                           prefetch_stop,
  output logic                           replay_hold
);

  logic                              reset;
  logic                              fabric_port_valid;
  logic                              response_port_valid;
  logic                              commit_port_valid;

  logic [TRACKER_DEPTH-1:0]                  alloc_here;

  logic [TRACKER_DEPTH-1:0]                  live;
  logic [TRACKER_DEPTH-1:0]                  first_hit;
  logic [TRACKER_DEPTH-1:0]                  first_fill;
  logic [TRACKER_DEPTH-1:0]                  replay;
  logic [TRACKER_DEPTH-1:0]                  eligible;
  logic [TRACKER_DEPTH-1:0]                  match;
  logic [TRACKER_DEPTH-1:0]                  hit_oldest;
  logic [TRACKER_DEPTH-1:0]                  fill_oldest;
  logic [TRACKER_DEPTH-1:0]                  replay_oldest;
  logic [TRACKER_DEPTH-1:0]                  commit_oldest;
  logic [TRACKER_GROUPS-1:0]                 group_cancel;
  logic [TRACKER_GROUPS-1:0][LINE_BITS-1:0]          group_line;
  logic [TRACKER_GROUPS-1:0][FRAME_BITS+1:0]         group_data;

  logic                              held_valid;
  logic [LINE_BITS-1:0]              held_line;

  logic [TRACKER_DEPTH-1:0]                  issue;
  logic [TRACKER_DEPTH-1:0]                  prefetch_pick;
  logic [TRACKER_DEPTH-1:0]                  select_onehot;
  logic [TRACKER_DEPTH-1:0]                  read_onehot;
  logic                              select_load;
  logic                              pipeline_advance;
  logic                              pipeline_clear;
  logic [TRACKER_DEPTH-1:0]                  retire;
  logic                              retire_load;

  logic                              read_enable;
  logic [ENTRY_BITS-1:0]             read_address;
  logic [HEADER_BITS-1:0]            read_data;

  // the flow stitches the chains
  assign scan_out = '0;

  // partition reset
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // port valids
  // Each valid is gated with the reset register, so that it falls at the edge
  // that puts the logic behind it into reset, one edge before its own
  // register is cleared.
  assign fabric_valid = fabric_port_valid && !reset;
  assign snoop_response_valid = response_port_valid && !reset;
  assign commit_valid = commit_port_valid && !reset;

  // allocation
  tracker_allocation #(
    .DEPTH(TRACKER_DEPTH)
  ) u_allocation (
    .clk(clk),
    .reset(reset),
    .alloc_valid(alloc_valid),
    .alloc_entry(alloc_entry),
    .alloc_entry_next(alloc_entry_next),
    .alloc_free(alloc_free),
    .live(live),
    .retire_load(retire_load),
    .alloc_here(alloc_here)
  );

  // entries
  tracker_entry_table #(
    .DEPTH(TRACKER_DEPTH),
    .GROUP_SIZE(TRACKER_GROUP_SIZE)
  ) u_entry_table (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .alloc_here(alloc_here),
    .alloc_stream(alloc_stream),
    .alloc_ordered(alloc_ordered),
    .alloc_kind(alloc_kind),
    .alloc_line_offset(alloc_header[11:6]),
    .result_valid({result3_valid, result2_valid, result1_valid, result0_valid}),
    .result_entry({result3_entry, result2_entry, result1_entry, result0_entry}),
    .result_frame({result3_frame, result2_frame, result1_frame, result0_frame}),
    .result_status({result3_status, result2_status, result1_status, result0_status}),
    .result_hit({result3_hit, result2_hit, result1_hit, result0_hit}),
    .done_valid(done_valid),
    .done_entry(done_entry),
    .grant_valid(grant_valid),
    .grant_tag(grant_tag),
    .issue(issue),
    .retire(retire),
    .held_valid(held_valid),
    .held_line(held_line),
    .prefetch_pick(prefetch_pick),
    .commit_pick(select_onehot),
    .read_pick(read_onehot),
    .select_load(select_load),
    .pipeline_advance(pipeline_advance),
    .pipeline_clear(pipeline_clear),
    .live(live),
    .first_hit(first_hit),
    .first_fill(first_fill),
    .replay(replay),
    .eligible(eligible),
    .match(match),
    .cancel(group_cancel),
    .hit_oldest(hit_oldest),
    .fill_oldest(fill_oldest),
    .replay_oldest(replay_oldest),
    .commit_oldest(commit_oldest),
    .prefetch_line(group_line),
    .commit_data(group_data)
  );

  // snoops
  tracker_snoop #(
    .DEPTH(TRACKER_DEPTH)
  ) u_snoop (
    .clk(clk),
    .reset(reset),
    .snoop_valid(snoop_valid),
    .snoop_ready(snoop_ready),
    .snoop_id(snoop_id),
    .snoop_line(snoop_line),
    .snoop_response_valid(response_port_valid),
    .snoop_response_ready(snoop_response_ready),
    .snoop_response_id(snoop_response_id),
    .snoop_response_given_up(snoop_response_given_up),
    .held_valid(held_valid),
    .held_line(held_line),
    .match(match)
  );

  // prefetch issue
  tracker_prefetch #(
    .DEPTH(TRACKER_DEPTH),
    .GROUPS(TRACKER_GROUPS)
  ) u_prefetch (
    .clk(clk),
    .reset(reset),
    .first_hit(first_hit),
    .first_fill(first_fill),
    .replay(replay),
    .hit_oldest(hit_oldest),
    .fill_oldest(fill_oldest),
    .replay_oldest(replay_oldest),
    .alloc_valid(alloc_valid),
    .prefetch_stop(prefetch_stop),
    .issue(issue),
    .pick(prefetch_pick),
    .group_line(group_line),
    .fabric_valid(fabric_port_valid),
    .fabric_ready(fabric_ready),
    .fabric_tag(fabric_tag),
    .fabric_line(fabric_line),
    .replay_hold(replay_hold)
  );

  // commit
  tracker_commit #(
    .DEPTH(TRACKER_DEPTH),
    .GROUPS(TRACKER_GROUPS)
  ) u_commit (
    .clk(clk),
    .reset(reset),
    .group_cancel(group_cancel),
    .eligible(eligible),
    .commit_oldest(commit_oldest),
    .select_onehot(select_onehot),
    .read_onehot(read_onehot),
    .select_load(select_load),
    .pipeline_advance(pipeline_advance),
    .pipeline_clear(pipeline_clear),
    .group_data(group_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .retire(retire),
    .retire_load(retire_load),
    .commit_valid(commit_port_valid),
    .commit_ready(commit_ready),
    .commit_header(commit_header),
    .commit_status(commit_status)
  );

  // headers, written at allocation and read for commit
  regfile_64x64 u_header_low_rf (
    .clk(clk),
    .scan_enable(scan_enable),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[63:0]),
    .write_enable(alloc_valid),
    .write_address(alloc_entry),
    .write_data(alloc_header[63:0]),
    .write_mask('1)
  );

  regfile_64x64 u_header_high_rf (
    .clk(clk),
    .scan_enable(scan_enable),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[127:64]),
    .write_enable(alloc_valid),
    .write_address(alloc_entry),
    .write_data(alloc_header[127:64]),
    .write_mask('1)
  );

endmodule
