module tracker_commit
  import caladesi_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH
) (
  input  logic                              clk,
  input  logic                              reset,

  input  logic [DEPTH-1:0]                  live,
  input  logic [DEPTH-1:0]                  committable,
  input  logic [DEPTH-1:0]                  ordered,
  input  logic [DEPTH-1:0]                  barrier,
  input  logic [DEPTH-1:0][DEPTH-1:0]       older,
  input  logic [DEPTH-1:0][DEPTH-1:0]       older_stream,
  input  logic [DEPTH-1:0]                  mark,
  input  logic [DEPTH-1:0][1:0]             status,
  input  logic [DEPTH-1:0][LINE_BITS-1:0]   line,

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
  logic [DEPTH-1:0]      select_onehot;
  logic [ENTRY_BITS-1:0] select_entry;
  logic                  read_valid;
  logic [DEPTH-1:0]      read_onehot;
  logic [FRAME_BITS-1:0] read_frame;
  logic [1:0]            read_status;

  logic [DEPTH-1:0]      in_pipeline;
  logic [DEPTH-1:0]      pending;
  logic [DEPTH-1:0]      blocked;
  logic [DEPTH-1:0]      eligible;
  logic [DEPTH-1:0]      eligible_older;
  logic [DEPTH-1:0]      pick;
  logic                  any_eligible;
  logic                  cancel;
  logic                  load;
  logic                  advance;
  logic                  choose;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_number;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic [DEPTH-1:0][FRAME_BITS+1:0] frame_and_status;
  logic [FRAME_BITS-1:0] select_frame;
  logic [1:0]            select_status;
  logic [63:0]           commit_low;

  // entries in the pipeline count as committed for the order rules
  assign in_pipeline = select_onehot | read_onehot;
  assign pending = live & ~in_pipeline;

  // An entry waits for older pending entries of its stream and for older
  // pending configuration packets. An ordered entry or a configuration packet
  // waits for every older pending entry.
  for (genvar e = 0; e < DEPTH; e++) begin : g_order
    logic [DEPTH-1:0] order_mask;

    assign order_mask = barrier | {DEPTH{ordered[e] || barrier[e]}};
    assign blocked[e] = |(pending & (older_stream[e] | (older[e] & order_mask)));
  end

  // An entry being marked at this edge can still be selected, which keeps the
  // snoop match off the select path. It is cancelled in the next cycle, when it
  // is no longer committable.
  assign eligible = committable & pending & ~blocked;

  // oldest eligible entry
  tracker_age_scan #(
    .DEPTH(DEPTH)
  ) u_eligible_scan (
    .value(eligible),
    .older(older),
    .older_value(eligible_older)
  );

  assign pick = eligible & ~eligible_older;
  assign any_eligible = |eligible;

  // a snoop marking a pipeline entry cancels the whole pipeline
  assign cancel = |(in_pipeline & (mark | ~committable));

  assign load = read_valid && !cancel && (!commit_valid || commit_ready);
  assign advance = !read_valid || load;
  assign choose = any_eligible && (advance || !select_valid);

  for (genvar e = 0; e < DEPTH; e++) begin : g_number
    assign entry_number[e] = ENTRY_BITS'(e);
  end

  tracker_onehot_mux #(
    .DEPTH(DEPTH),
    .WIDTH(ENTRY_BITS)
  ) u_entry_mux (
    .select(pick),
    .data(entry_number),
    .result(pick_entry)
  );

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
      if (advance || !select_valid) begin
        select_valid <= choose;
        select_onehot <= choose ? pick : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      select_entry <= pick_entry;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_select_data
    assign frame_and_status[e] = {line[e][LINE_BITS-1:6], status[e]};
  end

  tracker_onehot_mux #(
    .DEPTH(DEPTH),
    .WIDTH(FRAME_BITS + 2)
  ) u_select_mux (
    .select(select_onehot),
    .data(frame_and_status),
    .result({select_frame, select_status})
  );

  // register file read, held while the read stage waits
  // The read and the data registers below ignore a cancel, which only clears
  // the valid bits, to keep the snoop match off their enables.
  assign read_enable = select_valid && (!read_valid || !commit_valid || commit_ready);
  assign read_address = select_entry;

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
