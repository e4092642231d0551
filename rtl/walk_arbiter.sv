module walk_arbiter (
  input  logic                                         clk,
  input  logic                                         rst_n,

  input  logic [3:0]                                   bank_walk_valid,
  output logic [3:0]                                   bank_walk_ready,
  input  logic [3:0][2:0]                              bank_walk_id,
  input  logic [3:0][caladesi_pkg::REQUESTER_BITS-1:0] bank_walk_requester,
  input  logic [3:0][caladesi_pkg::PAGE_BITS-1:0]      bank_walk_page,

  output logic                                         walk_valid,
  input  logic                                         walk_ready,
  output logic [caladesi_pkg::WALK_ID_BITS-1:0]        walk_id,
  output logic [caladesi_pkg::REQUESTER_BITS-1:0]      walk_requester,
  output logic [caladesi_pkg::PAGE_BITS-1:0]           walk_page
);

  import caladesi_pkg::*;

  localparam int WALK_BITS = WALK_ID_BITS + REQUESTER_BITS + PAGE_BITS;

  logic [3:0]           grant;
  logic [1:0]           last_bank;
  logic [1:0]           next_last_bank;
  logic [3:0]           next_grant;
  logic                 buffer_ready;
  logic                 bank_transfer;
  logic [1:0]           granted_bank;
  logic [WALK_BITS-1:0] selected_walk;
  logic                 port_valid;

  // the grant is one-hot and registered, so at most one bank moves per edge
  assign bank_walk_ready = grant & {4{buffer_ready}};
  assign bank_transfer = |(bank_walk_valid & bank_walk_ready);

  always_comb begin
    granted_bank = '0;
    selected_walk = '0;
    for (int b = 0; b < 4; b++) begin
      if (grant[b]) begin
        granted_bank = 2'(b);
        selected_walk = {2'(b), bank_walk_id[b], bank_walk_requester[b], bank_walk_page[b]};
      end
    end
  end

  // round robin, starting after the bank that moved last
  assign next_last_bank = bank_transfer ? granted_bank : last_bank;

  always_comb begin
    next_grant = '0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (bank_walk_valid[2'(next_last_bank + 2'(offset))]) begin
        next_grant = '0;
        next_grant[2'(next_last_bank + 2'(offset))] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      last_bank <= '0;
    end else begin
      grant <= next_grant;
      last_bank <= next_last_bank;
    end
  end

  // walk port register
  // walk_valid falls with the synchronized reset, an edge before the
  // register behind it is cleared
  assign walk_valid = port_valid && rst_n;

  skid_buffer #(
    .WIDTH(WALK_BITS)
  ) u_walk_port (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(bank_transfer),
    .in_ready(buffer_ready),
    .in_data(selected_walk),
    .out_valid(port_valid),
    .out_ready(walk_ready),
    .out_data({walk_id, walk_requester, walk_page})
  );

endmodule
