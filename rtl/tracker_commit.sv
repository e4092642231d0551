module tracker_commit
  import caladesi_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH,
  parameter int GROUPS = 6
) (
  input  logic                              clk,
  input  logic                              reset,

  input  logic [GROUPS-1:0]                 group_cancel,
  input  logic [DEPTH-1:0]                  eligible,
  input  logic [DEPTH-1:0]                  commit_oldest,
  output logic [DEPTH-1:0]                  select_onehot,
  output logic [DEPTH-1:0]                  read_onehot,
  output logic                              select_load,
  output logic                              pipeline_advance,
  output logic                              pipeline_clear,
  input  logic [GROUPS-1:0][FRAME_BITS+1:0] group_data,

  output logic                              read_enable,
  output logic [ENTRY_BITS-1:0]             read_address,
  input  logic [HEADER_BITS-1:0]            read_data,

  output logic [DEPTH-1:0]                  retire,
  output logic                              retire_load,

  output logic                              commit_valid,
  input  logic                              commit_ready,
  output logic [HEADER_BITS-1:0]            commit_header,
  output logic [1:0]                        commit_status
);

  logic                  select_valid;
  logic                  read_valid;
  logic [FRAME_BITS-1:0] read_frame;
  logic [1:0]            read_status;

  logic                  any_eligible;
  logic                  cancel;
  logic                  load;
  logic                  advance;
  logic                  choose;
  logic [FRAME_BITS-1:0] select_frame;
  logic [1:0]            select_status;
  logic [63:0]           commit_low;

  // The groups find the oldest entry that may commit against their age rows.
  // An entry being marked at this edge can still be selected, which keeps the
  // snoop match off the select path. It is cancelled in the next cycle, when it
  // is no longer committable.
  assign any_eligible = |eligible;

  // a snoop marking a pipeline entry cancels the whole pipeline
  assign cancel = |group_cancel;

  assign load = read_valid && !cancel && (!commit_valid || commit_ready);
  assign advance = !read_valid || load;
  assign choose = any_eligible && (advance || !select_valid);

  // the groups follow the pipeline registers for their pending flags
  assign select_load = advance || !select_valid;
  assign pipeline_advance = advance;
  assign pipeline_clear = cancel;

  // select and read stages
  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      select_valid <= 1'b0;
      select_onehot <= '0;
      read_valid <= 1'b0;
      read_onehot <= '0;
    end else begin
      if (advance) begin
        read_valid <= select_valid;
        read_onehot <= select_onehot;
      end
      // commit_oldest is empty when no entry is eligible
      if (select_load) begin
        select_valid <= choose;
        select_onehot <= commit_oldest;
      end
    end
  end

  // the groups select within themselves, so that only their results meet here
  always_comb begin
    {select_frame, select_status} = '0;
    for (int g = 0; g < GROUPS; g++) begin
      {select_frame, select_status} = {select_frame, select_status} | group_data[g];
    end
  end

  // register file read, held while the read stage waits
  // The read and the data registers below ignore a cancel, which only clears
  // the valid bits, to keep the snoop match off their enables.
  assign read_enable = select_valid && (!read_valid || !commit_valid || commit_ready);

  // The address is encoded from the select register in the cycle of the read,
  // which keeps the encode and its reduction across the groups off the select
  // path.
  always_comb begin
    read_address = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_address = read_address | ({ENTRY_BITS{select_onehot[e]}} & ENTRY_BITS'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_frame <= select_frame;
      read_status <= select_status;
    end
  end

  // commit port register, whose load is the commit point and frees the entry
  assign retire = load ? read_onehot : '0;
  assign retire_load = load;
  assign commit_low = read_status == STATUS_TRANSLATED ? {12'b0, read_frame, read_data[11:0]} : read_data[63:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= load || (commit_valid && !commit_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && (!commit_valid || commit_ready)) begin
      commit_header <= {read_data[HEADER_BITS-1:64], commit_low};
      commit_status <= read_status;
    end
  end

endmodule
