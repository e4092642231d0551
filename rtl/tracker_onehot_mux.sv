module tracker_onehot_mux #(
  parameter int DEPTH = 48,
  parameter int WIDTH = 46
) (
  input  logic [DEPTH-1:0]            select,
  input  logic [DEPTH-1:0][WIDTH-1:0] data,
  output logic [WIDTH-1:0]            result
);

  // one reduction per bit, so that each is built as a balanced tree
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic [DEPTH-1:0] column;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      assign column[e] = data[e][b];
    end

    assign result[b] = |(select & column);
  end

endmodule
