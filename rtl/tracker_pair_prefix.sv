module tracker_pair_prefix #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] below_one,
  output logic [WIDTH-1:0] below_two,
  output logic             total_one,
  output logic             total_two
);

  localparam int SPAN = WIDTH + 1;
  localparam int LEVELS = $clog2(SPAN);

  // at least one and at least two set bits below each position, in log2 levels
  logic [LEVELS:0][SPAN-1:0] one;
  logic [LEVELS:0][SPAN-1:0] two;

  assign one[0] = {value, 1'b0};
  assign two[0] = '0;

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    assign one[k + 1] = one[k] | (one[k] << (1 << k));
    assign two[k + 1] = two[k] | (two[k] << (1 << k)) | (one[k] & (one[k] << (1 << k)));
  end

  assign below_one = one[LEVELS][WIDTH-1:0];
  assign below_two = two[LEVELS][WIDTH-1:0];
  assign total_one = one[LEVELS][WIDTH];
  assign total_two = two[LEVELS][WIDTH];

endmodule
