module tracker_age_matrix
  import caladesi_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH
) (
  input  logic                              clk,

  input  logic [DEPTH-1:0]                  alloc_here,
  input  logic [STREAM_BITS-1:0]            alloc_stream,
  input  logic [DEPTH-1:0][STREAM_BITS-1:0] stream,

  output logic [DEPTH-1:0][DEPTH-1:0]       older,
  output logic [DEPTH-1:0][DEPTH-1:0]       older_stream
);

  // older[i][o] is set when o was allocated before i. One bit per pair is kept
  // for age and one for a shared stream, both rewritten whenever either entry
  // of the pair is allocated. Bits of a pair with a free entry are stale and
  // every reader masks them with a vector of live entries.
  logic [DEPTH-1:0] stream_match;

  for (genvar e = 0; e < DEPTH; e++) begin : g_stream_match
    assign stream_match[e] = stream[e] == alloc_stream;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    assign older[i][i] = 1'b0;
    assign older_stream[i][i] = 1'b0;

    for (genvar o = i + 1; o < DEPTH; o++) begin : g_pair
      logic high_older;
      logic same_stream;

      // the entry allocated now is younger than every other
      always_ff @(posedge clk) begin
        if (alloc_here[i]) begin
          high_older <= 1'b1;
          same_stream <= stream_match[o];
        end else if (alloc_here[o]) begin
          high_older <= 1'b0;
          same_stream <= stream_match[i];
        end
      end

      assign older[i][o] = high_older;
      assign older[o][i] = !high_older;
      assign older_stream[i][o] = high_older && same_stream;
      assign older_stream[o][i] = !high_older && same_stream;
    end
  end

endmodule
