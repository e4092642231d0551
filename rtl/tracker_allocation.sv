module tracker_allocation
  import caladesi_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH
) (
  input  logic                              clk,
  input  logic                              reset,

  input  logic                              alloc_valid,
  output logic [ENTRY_BITS-1:0]             alloc_entry,
  output logic [ENTRY_BITS-1:0]             alloc_entry_next,
  output logic [2:0]                        alloc_free,

  input  logic [DEPTH-1:0]                  live,
  input  logic                              retire_load,

  output logic [DEPTH-1:0]                  alloc_here
);

  logic                    head_valid;
  logic [DEPTH-1:0]        head_onehot;
  logic                    next_valid;
  logic [DEPTH-1:0]        next_onehot;
  logic [DEPTH-1:0]        search_mask;

  logic [DEPTH-1:0]        candidate;
  logic [DEPTH-1:0]        candidate_one;
  logic [DEPTH-1:0]        candidate_two;
  logic [DEPTH-1:0]        first_pick;
  logic [DEPTH-1:0]        second_pick;
  logic                    any_first;
  logic                    any_second;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_number;
  logic [ENTRY_BITS-1:0]   first_entry;
  logic [ENTRY_BITS-1:0]   second_entry;

  logic                    head_kept;
  logic                    head_from_next;
  logic                    next_kept;
  logic [DEPTH-1:0]        last_onehot;
  logic [DEPTH-1:0]        after_last;

  logic                    retired;
  logic [ENTRY_BITS:0]     free_count;
  logic [ENTRY_BITS:0]     free_count_next;

  assign alloc_here = {DEPTH{alloc_valid}} & head_onehot;

  // free entries not held, searched in turn from the one after the last pick
  assign candidate = ~live & ~head_onehot & ~next_onehot;

  tracker_age_count #(
    .DEPTH(DEPTH)
  ) u_search (
    .value(candidate),
    .tail_mask(search_mask),
    .older_one(candidate_one),
    .older_two(candidate_two)
  );

  assign first_pick = candidate & ~candidate_one;
  assign second_pick = candidate & candidate_one & ~candidate_two;
  assign any_first = |candidate;
  assign any_second = |second_pick;

  for (genvar e = 0; e < DEPTH; e++) begin : g_number
    assign entry_number[e] = ENTRY_BITS'(e);
  end

  tracker_onehot_mux #(
    .DEPTH(DEPTH),
    .WIDTH(ENTRY_BITS)
  ) u_first_mux (
    .select(first_pick),
    .data(entry_number),
    .result(first_entry)
  );

  tracker_onehot_mux #(
    .DEPTH(DEPTH),
    .WIDTH(ENTRY_BITS)
  ) u_second_mux (
    .select(second_pick),
    .data(entry_number),
    .result(second_entry)
  );

  // Ingress has named a held entry for a request that it decoded, so a held
  // entry never changes until it is taken. Only empty places take new picks.
  assign head_kept = !alloc_valid && head_valid;
  assign head_from_next = alloc_valid && next_valid;
  assign next_kept = !alloc_valid && next_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_onehot <= '0;
      alloc_entry <= '0;
    end else if (head_from_next) begin
      head_valid <= 1'b1;
      head_onehot <= next_onehot;
      alloc_entry <= alloc_entry_next;
    end else if (!head_kept) begin
      head_valid <= any_first;
      head_onehot <= first_pick;
      alloc_entry <= first_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
      next_onehot <= '0;
      alloc_entry_next <= '0;
    end else if (!next_kept && (head_kept || head_from_next)) begin
      next_valid <= any_first;
      next_onehot <= first_pick;
      alloc_entry_next <= first_entry;
    end else if (!next_kept) begin
      next_valid <= any_second;
      next_onehot <= second_pick;
      alloc_entry_next <= second_entry;
    end
  end

  // The mask follows the picks one edge late to keep the prefix off the pick
  // path. The held entries are left out of the search, so that changes only
  // where the search starts.
  assign last_onehot = next_valid ? next_onehot : head_onehot;

  tracker_prefix_or #(
    .WIDTH(DEPTH)
  ) u_after_last (
    .value(last_onehot),
    .below(after_last)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      search_mask <= '0;
    end else if (head_valid) begin
      search_mask <= after_last;
    end
  end

  // free entries, counted up to 7
  // A commit load is counted one edge late, so that the snoop match, which can
  // cancel the load, never reaches this count. The search sees the freed entry
  // at the same edge, so the count and the held entries agree.
  assign free_count_next = free_count + (ENTRY_BITS + 1)'(retired) - (ENTRY_BITS + 1)'(alloc_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      retired <= 1'b0;
      free_count <= (ENTRY_BITS + 1)'(DEPTH);
      alloc_free <= '0;
    end else begin
      retired <= retire_load;
      free_count <= free_count_next;
      alloc_free <= free_count_next > (ENTRY_BITS + 1)'(7) ? 3'd7 : free_count_next[2:0];
    end
  end

endmodule
