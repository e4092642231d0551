module fill_router (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   fill_valid,
  output logic                                   fill_ready,
  input  logic [caladesi_pkg::WALK_ID_BITS-1:0]  fill_id,
  input  logic [caladesi_pkg::FRAME_BITS-1:0]    fill_frame,
  input  logic                                   fill_read,
  input  logic                                   fill_write,
  input  logic                                   fill_fault,

  output logic [3:0]                             bank_fill_valid,
  input  logic [3:0]                             bank_fill_ready,
  output logic [2:0]                             bank_fill_id,
  output logic [caladesi_pkg::FRAME_BITS-1:0]    bank_fill_frame,
  output logic                                   bank_fill_read,
  output logic                                   bank_fill_write,
  output logic                                   bank_fill_fault
);

  import caladesi_pkg::*;

  localparam int FILL_BITS = WALK_ID_BITS + FRAME_BITS + 3;

  logic                        held_valid;
  logic                        held_ready;
  logic [WALK_ID_BITS-1:0]     held_id;
  logic                        port_ready;

  // fill port register
  // fill_ready falls with the synchronized reset, an edge before the
  // register behind it is cleared
  assign fill_ready = port_ready && rst_n;

  skid_buffer #(
    .WIDTH(FILL_BITS)
  ) u_fill_port (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(fill_valid),
    .in_ready(port_ready),
    .in_data({fill_id, fill_frame, fill_read, fill_write, fill_fault}),
    .out_valid(held_valid),
    .out_ready(held_ready),
    .out_data({held_id, bank_fill_frame, bank_fill_read, bank_fill_write, bank_fill_fault})
  );

  // route by the bank number in the walk ID
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_fill_valid[b] = held_valid && held_id[4:3] == 2'(b);
  end

  assign held_ready = |(bank_fill_valid & bank_fill_ready);
  assign bank_fill_id = held_id[2:0];

endmodule
