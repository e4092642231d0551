module iotlb_bank
  import caladesi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,

  input  logic lookup_valid,
  output logic lookup_ready,
  input  logic [1:0] lookup_op,
  input  logic [ENTRY_BITS-1:0] lookup_entry,
  input  logic [KEY_BITS-1:0] lookup_key,
  input  logic [SET_BITS-1:0] lookup_set,

  output logic result_valid,
  output logic [ENTRY_BITS-1:0] result_entry,
  output logic [FRAME_BITS-1:0] result_frame,
  output logic [1:0] result_status,
  output logic result_hit,
  output logic result_corrected,
  output logic result_error,

  output logic walk_valid,
  input  logic walk_ready,
  output logic [2:0] walk_id,
  output logic [REQUESTER_BITS-1:0] walk_requester,
  output logic [PAGE_BITS-1:0] walk_page,

  input  logic fill_valid,
  output logic fill_ready,
  input  logic [2:0] fill_id,
  input  logic [FRAME_BITS-1:0] fill_frame,
  input  logic fill_read,
  input  logic fill_write,
  input  logic fill_fault,

  output logic write_hold
);

  // the flow stitches the chains
  assign scan_out = '0;

  // partition reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // lookup handshake
  // ready drops from a global invalidation's transfer until its result, during
  // the reset sweep, and while write_hold is high
  logic lookup_transfer;
  logic global_transfer;
  logic global_open;
  logic global_open_next;
  logic global_done;
  logic sweeping;
  logic write_hold_next;

  assign lookup_transfer = lookup_valid && lookup_ready;
  assign global_transfer = lookup_transfer && lookup_op == OP_GLOBAL_INVALIDATE;
  assign global_open_next = !reset && (global_transfer || (global_open && !global_done));

  always_ff @(posedge clk) begin
    global_open <= global_open_next;
    lookup_ready <= !reset && !sweeping && !global_open_next && !write_hold_next;
  end

  // lookup pipeline
  logic read_valid;
  logic [SET_BITS-1:0] read_set;
  logic [127:0] tag_read;
  logic [127:0] data0_read;
  logic [127:0] data1_read;
  logic row_pending;
  logic [SET_BITS-1:0] row_set;
  logic [127:0] tag_row;
  logic [127:0] data0_row;
  logic [127:0] data1_row;
  logic stage_valid;
  logic [1:0] stage_op;
  logic [ENTRY_BITS-1:0] stage_entry;
  logic [KEY_BITS-1:0] stage_key;
  logic [SET_BITS-1:0] stage_set;
  logic stage_hit;
  logic [FRAME_BITS-1:0] stage_frame;
  logic stage_permitted;
  logic stage_corrected;
  logic stage_error;
  logic [1:0] stage_dropped_way;

  bank_lookup u_lookup (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .lookup_transfer(lookup_transfer),
    .lookup_op(lookup_op),
    .lookup_entry(lookup_entry),
    .lookup_key(lookup_key),
    .lookup_set(lookup_set),
    .read_valid(read_valid),
    .read_set(read_set),
    .tag_read(tag_read),
    .data0_read(data0_read),
    .data1_read(data1_read),
    .row_pending(row_pending),
    .row_set(row_set),
    .tag_row(tag_row),
    .data0_row(data0_row),
    .data1_row(data1_row),
    .stage_valid(stage_valid),
    .stage_op(stage_op),
    .stage_entry(stage_entry),
    .stage_key(stage_key),
    .stage_set(stage_set),
    .stage_hit(stage_hit),
    .stage_frame(stage_frame),
    .stage_permitted(stage_permitted),
    .stage_corrected(stage_corrected),
    .stage_error(stage_error),
    .stage_dropped_way(stage_dropped_way)
  );

  // miss registers, walks, fills and results
  logic job_request;
  logic [3:0] job_pick;
  logic [3:0] job_select;
  logic job_done;
  logic job_invalidate;
  logic job_marked;
  logic [29:0] job_tag;
  logic [11:0] job_extension;
  logic job_dropped;
  logic [1:0] job_dropped_way;
  logic [SET_BITS-1:0] job_pick_set;
  logic [FRAME_BITS-1:0] job_frame;
  logic job_read;
  logic job_write;
  logic sweep_request;
  logic sweep_done;

  bank_miss_handler u_miss_handler (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .stage_valid(stage_valid),
    .stage_op(stage_op),
    .stage_entry(stage_entry),
    .stage_key(stage_key),
    .stage_set(stage_set),
    .stage_hit(stage_hit),
    .stage_frame(stage_frame),
    .stage_permitted(stage_permitted),
    .stage_corrected(stage_corrected),
    .stage_error(stage_error),
    .stage_dropped_way(stage_dropped_way),
    .lookup_ready(lookup_ready),
    .read_valid(read_valid),
    .result_valid(result_valid),
    .result_entry(result_entry),
    .result_frame(result_frame),
    .result_status(result_status),
    .result_hit(result_hit),
    .result_corrected(result_corrected),
    .result_error(result_error),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk_id(walk_id),
    .walk_requester(walk_requester),
    .walk_page(walk_page),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_id(fill_id),
    .fill_frame(fill_frame),
    .fill_read(fill_read),
    .fill_write(fill_write),
    .fill_fault(fill_fault),
    .job_request(job_request),
    .job_pick(job_pick),
    .job_select(job_select),
    .job_done(job_done),
    .job_invalidate(job_invalidate),
    .job_marked(job_marked),
    .job_tag(job_tag),
    .job_extension(job_extension),
    .job_dropped(job_dropped),
    .job_dropped_way(job_dropped_way),
    .job_pick_set(job_pick_set),
    .job_frame(job_frame),
    .job_read(job_read),
    .job_write(job_write),
    .sweep_request(sweep_request),
    .sweep_done(sweep_done),
    .global_done(global_done)
  );

  // row writes
  logic row_access;
  logic row_write;

  bank_row_writer u_row_writer (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .sram_busy(read_valid),
    .tag_read(tag_read),
    .data0_read(data0_read),
    .data1_read(data1_read),
    .job_request(job_request),
    .job_pick(job_pick),
    .job_select(job_select),
    .job_done(job_done),
    .job_invalidate(job_invalidate),
    .job_marked(job_marked),
    .job_tag(job_tag),
    .job_extension(job_extension),
    .job_dropped(job_dropped),
    .job_dropped_way(job_dropped_way),
    .job_pick_set(job_pick_set),
    .job_frame(job_frame),
    .job_read(job_read),
    .job_write(job_write),
    .sweep_request(sweep_request),
    .sweep_done(sweep_done),
    .sweeping(sweeping),
    .row_access(row_access),
    .row_write(row_write),
    .row_set(row_set),
    .tag_row(tag_row),
    .data0_row(data0_row),
    .data1_row(data1_row),
    .row_pending(row_pending),
    .write_hold(write_hold),
    .write_hold_next(write_hold_next)
  );

  // srams, lookups first
  logic sram_enable;
  logic [SET_BITS-1:0] sram_address;

  assign sram_enable = read_valid || row_access;
  assign sram_address = read_valid ? read_set : row_set;

  sram_256x128 u_tag_ram (
    .clk(clk),
    .scan_enable(scan_enable),
    .chip_enable(sram_enable),
    .write_enable(row_write),
    .address(sram_address),
    .write_data(tag_row),
    .read_data(tag_read)
  );

  sram_256x128 u_data0_ram (
    .clk(clk),
    .scan_enable(scan_enable),
    .chip_enable(sram_enable),
    .write_enable(row_write),
    .address(sram_address),
    .write_data(data0_row),
    .read_data(data0_read)
  );

  sram_256x128 u_data1_ram (
    .clk(clk),
    .scan_enable(scan_enable),
    .chip_enable(sram_enable),
    .write_enable(row_write),
    .address(sram_address),
    .write_data(data1_row),
    .read_data(data1_read)
  );

endmodule
