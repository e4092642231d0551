module caladesi_iopt (
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            sensor_clk,
  input  logic                                            sensor_rst_n,
  input  logic                                            scan_enable,
  // the junction's own chains are stitched by the flow, so their inputs stay open here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [caladesi_pkg::TOP_SCAN_CHAINS-1:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [caladesi_pkg::TOP_SCAN_CHAINS-1:0]        scan_out,

  input  logic                                            request_valid,
  output logic                                            request_ready,
  input  logic [caladesi_pkg::HEADER_BITS-1:0]            request_header,

  output logic                                            commit_valid,
  input  logic                                            commit_ready,
  output logic [caladesi_pkg::HEADER_BITS-1:0]            commit_header,
  output logic [1:0]                                      commit_status,

  output logic                                            fabric_valid,
  input  logic                                            fabric_ready,
  output logic [caladesi_pkg::ENTRY_BITS-1:0]             fabric_tag,
  output logic [caladesi_pkg::LINE_BITS-1:0]              fabric_line,

  input  logic                                            snoop_valid,
  output logic                                            snoop_ready,
  input  logic [caladesi_pkg::SNOOP_ID_BITS-1:0]          snoop_id,
  input  logic [caladesi_pkg::LINE_BITS-1:0]              snoop_line,

  output logic                                            snoop_response_valid,
  input  logic                                            snoop_response_ready,
  output logic [caladesi_pkg::SNOOP_ID_BITS-1:0]          snoop_response_id,
  output logic                                            snoop_response_given_up,

  input  logic                                            grant_valid,
  output logic                                            grant_ready,
  input  logic [caladesi_pkg::ENTRY_BITS-1:0]             grant_tag,

  output logic                                            walk_valid,
  input  logic                                            walk_ready,
  output logic [caladesi_pkg::WALK_ID_BITS-1:0]           walk_id,
  output logic [caladesi_pkg::REQUESTER_BITS-1:0]         walk_requester,
  output logic [caladesi_pkg::PAGE_BITS-1:0]              walk_page,

  input  logic                                            fill_valid,
  output logic                                            fill_ready,
  input  logic [caladesi_pkg::WALK_ID_BITS-1:0]           fill_id,
  input  logic [caladesi_pkg::FRAME_BITS-1:0]             fill_frame,
  input  logic                                            fill_read,
  input  logic                                            fill_write,
  input  logic                                            fill_fault
);

  import caladesi_pkg::*;

  localparam int TRACKER_SCAN_BASE = 4 * BANK_SCAN_CHAINS;
  localparam int JUNCTION_SCAN_BASE = TRACKER_SCAN_BASE + TRACKER_SCAN_CHAINS;

  logic                                core_rst_n;
  logic                                sensor_reset_n;
  logic                                core_ready;

  logic                                alloc_valid;
  logic [HEADER_BITS-1:0]              alloc_header;
  logic [STREAM_BITS-1:0]              alloc_stream;
  logic                                alloc_ordered;
  logic [1:0]                          alloc_kind;
  logic [ENTRY_BITS-1:0]               alloc_entry;
  logic [ENTRY_BITS-1:0]               alloc_entry_next;
  logic [2:0]                          alloc_free;
  logic                                replay_hold;

  logic [3:0]                          dispatch_valid;
  logic [1:0]                          dispatch_op;
  logic [ENTRY_BITS-1:0]               dispatch_entry;
  logic [KEY_BITS-1:0]                 dispatch_key;
  logic [SET_BITS-1:0]                 dispatch_set;
  logic [3:0][2:0]                     dispatch_backlog;

  logic [3:0]                          lookup_valid;
  logic [3:0]                          lookup_ready;
  logic [3:0][1:0]                     lookup_op;
  logic [3:0][ENTRY_BITS-1:0]          lookup_entry;
  logic [3:0][KEY_BITS-1:0]            lookup_key;
  logic [3:0][SET_BITS-1:0]            lookup_set;
  logic [3:0]                          write_hold;

  logic [3:0]                          bank_result_valid;
  logic [3:0][ENTRY_BITS-1:0]          bank_result_entry;
  logic [3:0][FRAME_BITS-1:0]          bank_result_frame;
  logic [3:0][1:0]                     bank_result_status;
  logic [3:0]                          bank_result_hit;
  logic [3:0]                          bank_result_corrected;
  logic [3:0]                          bank_result_error;

  logic [3:0]                          result_valid;
  logic [3:0][ENTRY_BITS-1:0]          result_entry;
  logic [3:0][FRAME_BITS-1:0]          result_frame;
  logic [3:0][1:0]                     result_status;
  logic [3:0]                          result_hit;
  logic [3:0]                          finished_valid;
  logic [3:0][ENTRY_BITS-1:0]          finished_entry;
  logic [3:0]                          credit_return;
  logic [3:0]                          corrected;
  logic [3:0]                          error;

  logic                                invalidation_allocate;
  logic [ENTRY_BITS-1:0]               invalidation_entry;
  logic                                invalidation_global;
  logic                                global_pending;
  logic [2:0]                          invalidations_in_flight;
  logic                                invalidation_releasing;
  logic                                done_valid;
  logic [ENTRY_BITS-1:0]               done_entry;

  logic                                register_write_valid;
  logic [7:0]                          register_number;
  logic [SENSOR_BITS-1:0]              register_write_data;
  logic [31:0]                         register_read_data;
  logic [SENSOR_BITS-1:0]              threshold;
  logic                                threshold_written;
  logic [SENSOR_BITS-1:0]              readout;
  logic                                readout_arrived;

  logic [3:0]                          bank_walk_valid;
  logic [3:0]                          bank_walk_ready;
  logic [3:0][2:0]                     bank_walk_id;
  logic [3:0][REQUESTER_BITS-1:0]      bank_walk_requester;
  logic [3:0][PAGE_BITS-1:0]           bank_walk_page;

  logic [3:0]                          bank_fill_valid;
  logic [3:0]                          bank_fill_ready;
  logic [2:0]                          bank_fill_id;
  logic [FRAME_BITS-1:0]               bank_fill_frame;
  logic                                bank_fill_read;
  logic                                bank_fill_write;
  logic                                bank_fill_fault;

  logic                                tracker_snoop_ready;
  logic                                snoop_port_valid;
  logic [SNOOP_ID_BITS-1:0]            snoop_port_id;
  logic [LINE_BITS-1:0]                snoop_port_line;
  logic                                grant_port_valid;
  logic [ENTRY_BITS-1:0]               grant_port_tag;

  logic                                prefetch_stop;
  logic [SENSOR_BITS-1:0]              sensor_threshold;
  logic [SENSOR_BITS-1:0]              sensor_readout;
  logic                                sensor_strobe;
  logic                                sensor_alarm;

  // resets
  reset_synchronizer u_core_reset_synchronizer (
    .clk(clk),
    .async_rst_n(rst_n),
    .rst_n(core_rst_n)
  );

  reset_synchronizer u_sensor_reset_synchronizer (
    .clk(sensor_clk),
    .async_rst_n(sensor_rst_n),
    .rst_n(sensor_reset_n)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // junction chains
  assign scan_out[JUNCTION_SCAN_BASE +: JUNCTION_SCAN_CHAINS] = '0;

  // request path
  ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_header(request_header),
    .alloc_valid(alloc_valid),
    .alloc_header(alloc_header),
    .alloc_stream(alloc_stream),
    .alloc_ordered(alloc_ordered),
    .alloc_kind(alloc_kind),
    .alloc_entry(alloc_entry),
    .alloc_entry_next(alloc_entry_next),
    .alloc_free(alloc_free),
    .replay_hold(replay_hold),
    .dispatch_valid(dispatch_valid),
    .dispatch_op(dispatch_op),
    .dispatch_entry(dispatch_entry),
    .dispatch_key(dispatch_key),
    .dispatch_set(dispatch_set),
    .dispatch_backlog(dispatch_backlog),
    .lookup_ready(lookup_ready),
    .write_hold(write_hold),
    .credit_return(credit_return),
    .invalidation_allocate(invalidation_allocate),
    .invalidation_entry(invalidation_entry),
    .invalidation_global(invalidation_global),
    .invalidations_in_flight(invalidations_in_flight),
    .invalidation_releasing(invalidation_releasing),
    .global_pending(global_pending),
    .register_write_valid(register_write_valid),
    .register_number(register_number),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data)
  );

  config_registers u_config_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .write_valid(register_write_valid),
    .number(register_number),
    .write_data(register_write_data),
    .read_data(register_read_data),
    .corrected(corrected),
    .error(error),
    .alarm(prefetch_stop),
    .readout(readout),
    .readout_arrived(readout_arrived),
    .threshold(threshold),
    .threshold_written(threshold_written)
  );

  dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(dispatch_valid),
    .in_op(dispatch_op),
    .in_entry(dispatch_entry),
    .in_key(dispatch_key),
    .in_set(dispatch_set),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_op(lookup_op),
    .lookup_entry(lookup_entry),
    .lookup_key(lookup_key),
    .lookup_set(lookup_set),
    .backlog(dispatch_backlog)
  );

  // banks
  iotlb_bank u_bank0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .scan_in(scan_in[0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .lookup_valid(lookup_valid[0]),
    .lookup_ready(lookup_ready[0]),
    .lookup_op(lookup_op[0]),
    .lookup_entry(lookup_entry[0]),
    .lookup_key(lookup_key[0]),
    .lookup_set(lookup_set[0]),
    .result_valid(bank_result_valid[0]),
    .result_entry(bank_result_entry[0]),
    .result_frame(bank_result_frame[0]),
    .result_status(bank_result_status[0]),
    .result_hit(bank_result_hit[0]),
    .result_corrected(bank_result_corrected[0]),
    .result_error(bank_result_error[0]),
    .walk_valid(bank_walk_valid[0]),
    .walk_ready(bank_walk_ready[0]),
    .walk_id(bank_walk_id[0]),
    .walk_requester(bank_walk_requester[0]),
    .walk_page(bank_walk_page[0]),
    .fill_valid(bank_fill_valid[0]),
    .fill_ready(bank_fill_ready[0]),
    .fill_id(bank_fill_id),
    .fill_frame(bank_fill_frame),
    .fill_read(bank_fill_read),
    .fill_write(bank_fill_write),
    .fill_fault(bank_fill_fault),
    .write_hold(write_hold[0])
  );

  iotlb_bank u_bank1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .scan_in(scan_in[1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .lookup_valid(lookup_valid[1]),
    .lookup_ready(lookup_ready[1]),
    .lookup_op(lookup_op[1]),
    .lookup_entry(lookup_entry[1]),
    .lookup_key(lookup_key[1]),
    .lookup_set(lookup_set[1]),
    .result_valid(bank_result_valid[1]),
    .result_entry(bank_result_entry[1]),
    .result_frame(bank_result_frame[1]),
    .result_status(bank_result_status[1]),
    .result_hit(bank_result_hit[1]),
    .result_corrected(bank_result_corrected[1]),
    .result_error(bank_result_error[1]),
    .walk_valid(bank_walk_valid[1]),
    .walk_ready(bank_walk_ready[1]),
    .walk_id(bank_walk_id[1]),
    .walk_requester(bank_walk_requester[1]),
    .walk_page(bank_walk_page[1]),
    .fill_valid(bank_fill_valid[1]),
    .fill_ready(bank_fill_ready[1]),
    .fill_id(bank_fill_id),
    .fill_frame(bank_fill_frame),
    .fill_read(bank_fill_read),
    .fill_write(bank_fill_write),
    .fill_fault(bank_fill_fault),
    .write_hold(write_hold[1])
  );

  iotlb_bank u_bank2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .scan_in(scan_in[2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .lookup_valid(lookup_valid[2]),
    .lookup_ready(lookup_ready[2]),
    .lookup_op(lookup_op[2]),
    .lookup_entry(lookup_entry[2]),
    .lookup_key(lookup_key[2]),
    .lookup_set(lookup_set[2]),
    .result_valid(bank_result_valid[2]),
    .result_entry(bank_result_entry[2]),
    .result_frame(bank_result_frame[2]),
    .result_status(bank_result_status[2]),
    .result_hit(bank_result_hit[2]),
    .result_corrected(bank_result_corrected[2]),
    .result_error(bank_result_error[2]),
    .walk_valid(bank_walk_valid[2]),
    .walk_ready(bank_walk_ready[2]),
    .walk_id(bank_walk_id[2]),
    .walk_requester(bank_walk_requester[2]),
    .walk_page(bank_walk_page[2]),
    .fill_valid(bank_fill_valid[2]),
    .fill_ready(bank_fill_ready[2]),
    .fill_id(bank_fill_id),
    .fill_frame(bank_fill_frame),
    .fill_read(bank_fill_read),
    .fill_write(bank_fill_write),
    .fill_fault(bank_fill_fault),
    .write_hold(write_hold[2])
  );

  iotlb_bank u_bank3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .scan_in(scan_in[3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .lookup_valid(lookup_valid[3]),
    .lookup_ready(lookup_ready[3]),
    .lookup_op(lookup_op[3]),
    .lookup_entry(lookup_entry[3]),
    .lookup_key(lookup_key[3]),
    .lookup_set(lookup_set[3]),
    .result_valid(bank_result_valid[3]),
    .result_entry(bank_result_entry[3]),
    .result_frame(bank_result_frame[3]),
    .result_status(bank_result_status[3]),
    .result_hit(bank_result_hit[3]),
    .result_corrected(bank_result_corrected[3]),
    .result_error(bank_result_error[3]),
    .walk_valid(bank_walk_valid[3]),
    .walk_ready(bank_walk_ready[3]),
    .walk_id(bank_walk_id[3]),
    .walk_requester(bank_walk_requester[3]),
    .walk_page(bank_walk_page[3]),
    .fill_valid(bank_fill_valid[3]),
    .fill_ready(bank_fill_ready[3]),
    .fill_id(bank_fill_id),
    .fill_frame(bank_fill_frame),
    .fill_read(bank_fill_read),
    .fill_write(bank_fill_write),
    .fill_fault(bank_fill_fault),
    .write_hold(write_hold[3])
  );

  // results
  result_return u_result_return (
    .clk(clk),
    .rst_n(core_rst_n),
    .bank_valid(bank_result_valid),
    .bank_entry(bank_result_entry),
    .bank_frame(bank_result_frame),
    .bank_status(bank_result_status),
    .bank_hit(bank_result_hit),
    .bank_corrected(bank_result_corrected),
    .bank_error(bank_result_error),
    .result_valid(result_valid),
    .result_entry(result_entry),
    .result_frame(result_frame),
    .result_status(result_status),
    .result_hit(result_hit),
    .finished_valid(finished_valid),
    .finished_entry(finished_entry),
    .credit_return(credit_return),
    .corrected(corrected),
    .error(error)
  );

  invalidation_merge u_invalidation_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .allocate(invalidation_allocate),
    .allocate_entry(invalidation_entry),
    .allocate_global(invalidation_global),
    .finished_valid(finished_valid),
    .finished_entry(finished_entry),
    .done_valid(done_valid),
    .done_entry(done_entry),
    .in_flight(invalidations_in_flight),
    .releasing(invalidation_releasing),
    .global_pending(global_pending)
  );

  // walks and fills
  walk_arbiter u_walk_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .bank_walk_valid(bank_walk_valid),
    .bank_walk_ready(bank_walk_ready),
    .bank_walk_id(bank_walk_id),
    .bank_walk_requester(bank_walk_requester),
    .bank_walk_page(bank_walk_page),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk_id(walk_id),
    .walk_requester(walk_requester),
    .walk_page(walk_page)
  );

  fill_router u_fill_router (
    .clk(clk),
    .rst_n(core_rst_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_id(fill_id),
    .fill_frame(fill_frame),
    .fill_read(fill_read),
    .fill_write(fill_write),
    .fill_fault(fill_fault),
    .bank_fill_valid(bank_fill_valid),
    .bank_fill_ready(bank_fill_ready),
    .bank_fill_id(bank_fill_id),
    .bank_fill_frame(bank_fill_frame),
    .bank_fill_read(bank_fill_read),
    .bank_fill_write(bank_fill_write),
    .bank_fill_fault(bank_fill_fault)
  );

  // snoop port register
  // The pin is ready exactly when the tracker is, so a snoop held here always
  // moves on at the edge that brings in the next one. Like every ready of the
  // top, it falls with the synchronized reset, an edge before the registers
  // behind it are cleared.
  assign snoop_ready = tracker_snoop_ready && core_ready && core_rst_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      snoop_port_valid <= 1'b0;
    end else if (snoop_valid && snoop_ready) begin
      snoop_port_valid <= 1'b1;
    end else if (tracker_snoop_ready) begin
      snoop_port_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_valid && snoop_ready) begin
      snoop_port_id <= snoop_id;
      snoop_port_line <= snoop_line;
    end
  end

  // grant port register, always taken
  assign grant_ready = core_ready && core_rst_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      grant_port_valid <= 1'b0;
    end else begin
      grant_port_valid <= grant_valid && grant_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid && grant_ready) begin
      grant_port_tag <= grant_tag;
    end
  end

  // tracker
  prefetch_tracker u_tracker (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .scan_in(scan_in[TRACKER_SCAN_BASE +: TRACKER_SCAN_CHAINS]),
    .scan_out(scan_out[TRACKER_SCAN_BASE +: TRACKER_SCAN_CHAINS]),
    .alloc_valid(alloc_valid),
    .alloc_header(alloc_header),
    .alloc_stream(alloc_stream),
    .alloc_ordered(alloc_ordered),
    .alloc_kind(alloc_kind),
    .alloc_entry(alloc_entry),
    .alloc_entry_next(alloc_entry_next),
    .alloc_free(alloc_free),
    .result0_valid(result_valid[0]),
    .result0_entry(result_entry[0]),
    .result0_frame(result_frame[0]),
    .result0_status(result_status[0]),
    .result0_hit(result_hit[0]),
    .result1_valid(result_valid[1]),
    .result1_entry(result_entry[1]),
    .result1_frame(result_frame[1]),
    .result1_status(result_status[1]),
    .result1_hit(result_hit[1]),
    .result2_valid(result_valid[2]),
    .result2_entry(result_entry[2]),
    .result2_frame(result_frame[2]),
    .result2_status(result_status[2]),
    .result2_hit(result_hit[2]),
    .result3_valid(result_valid[3]),
    .result3_entry(result_entry[3]),
    .result3_frame(result_frame[3]),
    .result3_status(result_status[3]),
    .result3_hit(result_hit[3]),
    .done_valid(done_valid),
    .done_entry(done_entry),
    .fabric_valid(fabric_valid),
    .fabric_ready(fabric_ready),
    .fabric_tag(fabric_tag),
    .fabric_line(fabric_line),
    .grant_valid(grant_port_valid),
    .grant_tag(grant_port_tag),
    .snoop_valid(snoop_port_valid),
    .snoop_ready(tracker_snoop_ready),
    .snoop_id(snoop_port_id),
    .snoop_line(snoop_port_line),
    .snoop_response_valid(snoop_response_valid),
    .snoop_response_ready(snoop_response_ready),
    .snoop_response_id(snoop_response_id),
    .snoop_response_given_up(snoop_response_given_up),
    .commit_valid(commit_valid),
    .commit_ready(commit_ready),
    .commit_header(commit_header),
    .commit_status(commit_status),
    .prefetch_stop(prefetch_stop),
    .replay_hold(replay_hold)
  );

  // alarm synchronizer, placed beside the tracker's prefetch_stop input
  synchronizer u_alarm_synchronizer (
    .clk(clk),
    .rst_n(core_rst_n),
    .async_in(sensor_alarm),
    .sync_out(prefetch_stop)
  );

  // sensor
  sensor_interface u_sensor_interface (
    .clk(clk),
    .rst_n(core_rst_n),
    .threshold(threshold),
    .threshold_written(threshold_written),
    .readout(readout),
    .readout_arrived(readout_arrived),
    .sensor_clk(sensor_clk),
    .sensor_rst_n(sensor_reset_n),
    .sensor_threshold(sensor_threshold),
    .sensor_readout(sensor_readout),
    .sensor_strobe(sensor_strobe)
  );

  droop_sensor u_sensor (
    .clk(sensor_clk),
    .threshold(sensor_threshold),
    .readout(sensor_readout),
    .strobe(sensor_strobe),
    .alarm(sensor_alarm)
  );

endmodule
