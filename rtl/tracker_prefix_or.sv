module tracker_prefix_or #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] below
);

  localparam int LEVELS = $clog2(WIDTH);

  // below[i] is the OR of value[i-1:0], built in log2(WIDTH) levels
  logic [LEVELS:0][WIDTH-1:0] span;

  assign span[0] = value << 1;

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    assign span[k + 1] = span[k] | (span[k] << (1 << k));
  end

  assign below = span[LEVELS];

endmodule
