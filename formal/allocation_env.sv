module allocation_env
  import caladesi_pkg::*;
#(
  parameter bit FREE_LIVE = 1'b0
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     alloc_valid,
  input  logic                     retire_load,
  input  logic                     retire_valid,
  input  logic [ENTRY_BITS-1:0]    retire_entry,
  input  logic [TRACKER_DEPTH-1:0] live_any,
  output logic [ENTRY_BITS-1:0]    alloc_entry,
  output logic [ENTRY_BITS-1:0]    alloc_entry_next,
  output logic [2:0]               alloc_free,
  output logic [TRACKER_DEPTH-1:0] alloc_here
);

  // The entry table frees at most one entry an edge, the one that the commit
  // load reads, and sets live only where alloc_here points. FREE_LIVE drops
  // both rules for the case that must fail.
  logic [TRACKER_DEPTH-1:0] live;
  logic [TRACKER_DEPTH-1:0] retire;

  assign retire = retire_valid ? TRACKER_DEPTH'(1) << retire_entry : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      live <= '0;
    end else begin
      live <= ~retire & (alloc_here | live);
    end
  end

  tracker_allocation u_allocation (
    .clk(clk),
    .reset(reset),
    .alloc_valid(alloc_valid),
    .alloc_entry(alloc_entry),
    .alloc_entry_next(alloc_entry_next),
    .alloc_free(alloc_free),
    .live(FREE_LIVE ? live_any : live),
    .retire_load(retire_load),
    .alloc_here(alloc_here)
  );

endmodule
