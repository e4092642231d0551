module tracker_age_scan #(
  parameter int DEPTH = 48
) (
  input  logic [DEPTH-1:0] value,
  input  logic [DEPTH-1:0] tail_mask,
  output logic [DEPTH-1:0] older
);

  // older[e] is set when an entry older than e on the ring has its value bit
  // set. Entries at or above the tail are older than those below it.
  logic [DEPTH-1:0] high;
  logic [DEPTH-1:0] high_below;
  logic [DEPTH-1:0] all_below;
  logic             any_high;

  assign high = value & tail_mask;
  assign any_high = |high;

  tracker_prefix_or #(
    .WIDTH(DEPTH)
  ) u_high_prefix (
    .value(high),
    .below(high_below)
  );

  tracker_prefix_or #(
    .WIDTH(DEPTH)
  ) u_all_prefix (
    .value(value),
    .below(all_below)
  );

  assign older = (tail_mask & high_below) | (~tail_mask & ({DEPTH{any_high}} | all_below));

endmodule
