module tracker_age_scan #(
  parameter int DEPTH = 48
) (
  input  logic [DEPTH-1:0]            value,
  input  logic [DEPTH-1:0][DEPTH-1:0] older,
  output logic [DEPTH-1:0]            older_value
);

  // older_value[e] is set when an entry older than e has its value bit set
  for (genvar e = 0; e < DEPTH; e++) begin : g_row
    assign older_value[e] = |(older[e] & value);
  end

endmodule
