module dispatch (
  input  logic                                            clk,
  input  logic                                            rst_n,

  input  logic [3:0]                                      in_valid,
  input  logic [1:0]                                      in_op,
  input  logic [caladesi_pkg::ENTRY_BITS-1:0]             in_entry,
  input  logic [caladesi_pkg::KEY_BITS-1:0]               in_key,
  input  logic [caladesi_pkg::SET_BITS-1:0]               in_set,

  output logic [3:0]                                      lookup_valid,
  input  logic [3:0]                                      lookup_ready,
  output logic [3:0][1:0]                                 lookup_op,
  output logic [3:0][caladesi_pkg::ENTRY_BITS-1:0]        lookup_entry,
  output logic [3:0][caladesi_pkg::KEY_BITS-1:0]          lookup_key,
  output logic [3:0][caladesi_pkg::SET_BITS-1:0]          lookup_set,

  output logic [3:0][2:0]                                 backlog
);

  import caladesi_pkg::*;

  localparam int LOOKUP_BITS = 2 + ENTRY_BITS + KEY_BITS + SET_BITS;

  logic [LOOKUP_BITS-1:0]      in_lookup;
  logic [3:2]                  relay_valid;
  logic [3:2][LOOKUP_BITS-1:0] relay_lookup;
  logic [3:0]                  queue_in_valid;
  logic [3:0][LOOKUP_BITS-1:0] queue_in_lookup;
  logic [3:0][LOOKUP_BITS-1:0] queue_out_lookup;
  logic [3:0][2:0]             occupancy;
  logic [3:0]                  pop;

  assign in_lookup = {in_op, in_entry, in_key, in_set};

  // north relays, one edge before the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_valid <= '0;
    end else begin
      relay_valid <= in_valid[3:2];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 2; b < 4; b++) begin
      if (in_valid[b]) begin
        relay_lookup[b] <= in_lookup;
      end
    end
  end

  assign queue_in_valid = {relay_valid, in_valid[1:0]};
  assign queue_in_lookup = {relay_lookup, in_lookup, in_lookup};

  // one queue per bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    dispatch_queue #(
      .WIDTH(LOOKUP_BITS)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(queue_in_valid[b]),
      .in_data(queue_in_lookup[b]),
      .out_valid(lookup_valid[b]),
      .out_ready(lookup_ready[b]),
      .out_data(queue_out_lookup[b]),
      .occupancy(occupancy[b]),
      .pop(pop[b])
    );

    assign {lookup_op[b], lookup_entry[b], lookup_key[b], lookup_set[b]} = queue_out_lookup[b];
  end

  // slots already promised in each queue once this edge has passed
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      backlog[b] = occupancy[b] - 3'(pop[b]) + 3'(in_valid[b]);
    end
    for (int b = 2; b < 4; b++) begin
      backlog[b] = backlog[b] + 3'(relay_valid[b]);
    end
  end

endmodule
