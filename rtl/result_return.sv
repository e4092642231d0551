module result_return (
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic [3:0]                               bank_valid,
  input  logic [3:0][caladesi_pkg::ENTRY_BITS-1:0] bank_entry,
  input  logic [3:0][caladesi_pkg::FRAME_BITS-1:0] bank_frame,
  input  logic [3:0][1:0]                          bank_status,
  input  logic [3:0]                               bank_hit,
  input  logic [3:0]                               bank_corrected,
  input  logic [3:0]                               bank_error,

  output logic [3:0]                               result_valid,
  output logic [3:0][caladesi_pkg::ENTRY_BITS-1:0] result_entry,
  output logic [3:0][caladesi_pkg::FRAME_BITS-1:0] result_frame,
  output logic [3:0][1:0]                          result_status,
  output logic [3:0]                               result_hit,

  output logic [3:0]                               finished_valid,
  output logic [3:0][caladesi_pkg::ENTRY_BITS-1:0] finished_entry,

  output logic [3:0]                               credit_return,
  output logic [3:0]                               corrected,
  output logic [3:0]                               error
);

  import caladesi_pkg::*;

  logic [3:0]                 bank_translated;
  logic [3:0]                 bank_finished;
  logic [3:2]                 relay_translated;
  logic [3:2]                 relay_finished;
  logic [3:2][ENTRY_BITS-1:0] relay_entry;
  logic [3:2][FRAME_BITS-1:0] relay_frame;
  logic [3:2][1:0]            relay_status;
  logic [3:2]                 relay_hit;

  for (genvar b = 0; b < 4; b++) begin : g_status
    assign bank_translated[b] = bank_valid[b] && bank_status[b] != STATUS_ACKNOWLEDGE;
    assign bank_finished[b] = bank_valid[b] && bank_status[b] == STATUS_ACKNOWLEDGE;
  end

  // south banks go straight to the tracker's result registers
  for (genvar b = 0; b < 2; b++) begin : g_south
    assign result_valid[b] = bank_translated[b];
    assign result_entry[b] = bank_entry[b];
    assign result_frame[b] = bank_frame[b];
    assign result_status[b] = bank_status[b];
    assign result_hit[b] = bank_hit[b];
    assign finished_valid[b] = bank_finished[b];
    assign finished_entry[b] = bank_entry[b];
  end

  // north banks take one relay beside the keep-out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_translated <= '0;
      relay_finished <= '0;
    end else begin
      relay_translated <= bank_translated[3:2];
      relay_finished <= bank_finished[3:2];
    end
  end

  for (genvar b = 2; b < 4; b++) begin : g_north
    always_ff @(posedge clk) begin
      if (bank_valid[b]) begin
        relay_entry[b] <= bank_entry[b];
        relay_frame[b] <= bank_frame[b];
        relay_status[b] <= bank_status[b];
        relay_hit[b] <= bank_hit[b];
      end
    end

    assign result_valid[b] = relay_translated[b];
    assign result_entry[b] = relay_entry[b];
    assign result_frame[b] = relay_frame[b];
    assign result_status[b] = relay_status[b];
    assign result_hit[b] = relay_hit[b];
    assign finished_valid[b] = relay_finished[b];
    assign finished_entry[b] = relay_entry[b];
  end

  assign credit_return = result_valid;
  assign corrected = bank_valid & bank_corrected;
  assign error = bank_valid & bank_error;

endmodule
