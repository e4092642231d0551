module tracker_age_count #(
  parameter int DEPTH = 48
) (
  input  logic [DEPTH-1:0] value,
  input  logic [DEPTH-1:0] tail_mask,
  output logic [DEPTH-1:0] older_one,
  output logic [DEPTH-1:0] older_two
);

  // whether one, or two or more, entries older than e on the ring have their
  // value bit set, where entries at or above the tail are the older ones
  logic [DEPTH-1:0] high;
  logic [DEPTH-1:0] low;
  logic [DEPTH-1:0] high_one;
  logic [DEPTH-1:0] high_two;
  logic [DEPTH-1:0] low_one;
  logic [DEPTH-1:0] low_two;
  logic             high_any;
  logic             high_many;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             low_any;
  logic             low_many;
  /* verilator lint_on UNUSEDSIGNAL */

  assign high = value & tail_mask;
  assign low = value & ~tail_mask;

  tracker_pair_prefix #(
    .WIDTH(DEPTH)
  ) u_high_prefix (
    .value(high),
    .below_one(high_one),
    .below_two(high_two),
    .total_one(high_any),
    .total_two(high_many)
  );

  tracker_pair_prefix #(
    .WIDTH(DEPTH)
  ) u_low_prefix (
    .value(low),
    .below_one(low_one),
    .below_two(low_two),
    .total_one(low_any),
    .total_two(low_many)
  );

  assign older_one = (tail_mask & high_one) | (~tail_mask & ({DEPTH{high_any}} | low_one));
  assign older_two = (tail_mask & high_two) | (~tail_mask & ({DEPTH{high_many}} | low_two | ({DEPTH{high_any}} & low_one)));

endmodule
