module invalidation_merge (
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic                                     allocate,
  input  logic [caladesi_pkg::ENTRY_BITS-1:0]      allocate_entry,
  input  logic                                     allocate_global,

  input  logic [3:0]                               finished_valid,
  input  logic [3:0][caladesi_pkg::ENTRY_BITS-1:0] finished_entry,

  output logic                                     done_valid,
  output logic [caladesi_pkg::ENTRY_BITS-1:0]      done_entry,

  output logic [2:0]                               in_flight,
  output logic                                     releasing,
  output logic                                     global_pending
);

  import caladesi_pkg::*;

  localparam int SLOTS = 4;

  logic [SLOTS-1:0]                 slot_valid;
  logic [SLOTS-1:0][ENTRY_BITS-1:0] slot_entry;
  logic [SLOTS-1:0]                 slot_global;
  logic [SLOTS-1:0][3:0]            slot_finished;
  logic [SLOTS-1:0][3:0]            answered;
  logic [1:0]                       head;
  logic [1:0]                       tail;

  always_comb begin
    in_flight = '0;
    for (int s = 0; s < SLOTS; s++) begin
      in_flight = in_flight + 3'(slot_valid[s]);
    end
  end

  assign global_pending = |(slot_valid & slot_global);

  // banks answer by entry
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign answered[s][b] = slot_valid[s] && finished_valid[b] && finished_entry[b] == slot_entry[s];
    end
  end

  // the oldest invalidation is done once every bank has answered it
  assign releasing = slot_valid[head] && &slot_finished[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      head <= '0;
      tail <= '0;
      done_valid <= 1'b0;
    end else begin
      done_valid <= releasing;
      slot_finished <= slot_finished | answered;

      if (releasing) begin
        slot_valid[head] <= 1'b0;
        head <= head + 2'd1;
      end

      // allocation comes last: it may reuse the slot released at this edge
      if (allocate) begin
        slot_valid[tail] <= 1'b1;
        slot_entry[tail] <= allocate_entry;
        slot_global[tail] <= allocate_global;
        slot_finished[tail] <= '0;
        tail <= tail + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (releasing) begin
      done_entry <= slot_entry[head];
    end
  end

endmodule
