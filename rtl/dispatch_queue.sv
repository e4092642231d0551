module dispatch_queue #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic [2:0]       occupancy,
  output logic             pop
);

  localparam int DEPTH = 4;

  // slot 0 is the output register at the bank edge, and the queue shifts towards it
  logic [DEPTH-1:0]            slot_valid;
  logic [DEPTH-1:0][WIDTH-1:0] slot_data;
  logic [DEPTH-1:0]            shifted_valid;
  logic [DEPTH-1:0][WIDTH-1:0] shifted_data;
  logic [DEPTH-1:0]            write_slot;

  assign pop = slot_valid[0] && out_ready;
  assign out_valid = slot_valid[0];
  assign out_data = slot_data[0];

  always_comb begin
    occupancy = '0;
    for (int i = 0; i < DEPTH; i++) begin
      occupancy = occupancy + 3'(slot_valid[i]);
    end
  end

  // shift on pop, then write into the first empty slot
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        shifted_valid[i] = i < DEPTH - 1 ? slot_valid[(i + 1) % DEPTH] : 1'b0;
        shifted_data[i] = slot_data[(i + 1) % DEPTH];
      end else begin
        shifted_valid[i] = slot_valid[i];
        shifted_data[i] = slot_data[i];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      write_slot[i] = in_valid && !shifted_valid[i] && (i == 0 || shifted_valid[(i + DEPTH - 1) % DEPTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= shifted_valid | write_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_data[i] <= write_slot[i] ? in_data : shifted_data[i];
    end
  end

endmodule
