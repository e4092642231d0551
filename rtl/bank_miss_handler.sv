module bank_miss_handler
  import caladesi_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  // op leaving the lookup pipeline
  input  logic stage_valid,
  input  logic [1:0] stage_op,
  input  logic [ENTRY_BITS-1:0] stage_entry,
  input  logic [KEY_BITS-1:0] stage_key,
  input  logic [SET_BITS-1:0] stage_set,
  input  logic stage_hit,
  input  logic [FRAME_BITS-1:0] stage_frame,
  input  logic stage_permitted,
  input  logic stage_corrected,
  input  logic stage_error,
  input  logic [1:0] stage_dropped_way,

  // lookup handshake, both registered
  input  logic lookup_ready,
  input  logic read_valid,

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

  // row jobs
  output logic job_request,
  output logic [3:0] job_pick,
  output logic [SET_BITS-1:0] job_pick_set,
  input  logic [3:0] job_select,
  input  logic job_done,
  output logic job_invalidate,
  output logic job_marked,
  output logic [29:0] job_tag,
  output logic [11:0] job_extension,
  output logic job_dropped,
  output logic [1:0] job_dropped_way,
  output logic [FRAME_BITS-1:0] job_frame,
  output logic job_read,
  output logic job_write,

  // global invalidation
  output logic sweep_request,
  input  logic sweep_done,
  output logic global_done
);

  // registers 0 to 7 hold misses and 8 to 11 page invalidations waiting for
  // their row write; ingress lets at most four invalidations into the banks
  localparam int INVALIDATION_REGISTERS = 4;
  localparam int REGISTERS = MISS_REGISTERS + INVALIDATION_REGISTERS;

  function automatic logic [3:0] first_set(input logic [REGISTERS-1:0] vector);
    first_set = 4'd0;
    for (int i = REGISTERS - 1; i >= 0; i--) begin
      if (vector[i]) begin
        first_set = 4'(i);
      end
    end
  endfunction

  function automatic logic [2:0] first_miss(input logic [MISS_REGISTERS-1:0] vector);
    first_miss = 3'd0;
    for (int i = MISS_REGISTERS - 1; i >= 0; i--) begin
      if (vector[i]) begin
        first_miss = 3'(i);
      end
    end
  endfunction

  // miss register state
  logic [REGISTERS-1:0] miss_valid;
  logic [MISS_REGISTERS-1:0] miss_walk_pending;
  logic [MISS_REGISTERS-1:0] miss_marked;
  logic [MISS_REGISTERS-1:0] miss_filled;
  logic [REGISTERS-1:0] miss_job_pending;
  logic [REGISTERS-1:0] miss_invalidate;
  logic [MISS_REGISTERS-1:0] miss_owner;
  logic [REGISTERS-1:0] miss_write_op;
  logic [REGISTERS-1:0] miss_error;
  logic [2:0] miss_parent [MISS_REGISTERS];
  logic [1:0] miss_dropped_way [REGISTERS];
  logic [ENTRY_BITS-1:0] miss_entry [REGISTERS];
  logic [KEY_BITS-1:0] miss_key [REGISTERS];
  logic [SET_BITS-1:0] miss_set [REGISTERS];
  logic [FRAME_BITS-1:0] miss_frame [REGISTERS];
  logic [REGISTERS-1:0] miss_read;
  logic [REGISTERS-1:0] miss_write;
  logic [REGISTERS-1:0] miss_fault;

  // op decode
  logic memory_op;
  logic page_op;
  logic global_op;

  assign memory_op = !stage_op[1];
  assign page_op = stage_op == OP_PAGE_INVALIDATE;
  assign global_op = stage_op == OP_GLOBAL_INVALIDATE;

  // fill register
  logic fill_active;
  logic fill_take;
  logic fill_clk;
  logic [2:0] fill_index;
  logic [FRAME_BITS-1:0] fill_frame_held;
  logic fill_read_held;
  logic fill_write_held;
  logic fill_fault_held;

  assign fill_take = fill_valid && fill_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_ready <= 1'b0;
      fill_active <= 1'b0;
    end else begin
      fill_ready <= 1'b1;
      fill_active <= fill_take;
    end
  end

  clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_take),
    .scan_enable(scan_enable),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_index <= fill_id;
    fill_frame_held <= fill_frame;
    fill_read_held <= fill_read;
    fill_write_held <= fill_write;
    fill_fault_held <= fill_fault;
  end

  // key match against the miss registers
  logic [REGISTERS-1:0] key_match;
  logic [REGISTERS-1:0] key_equal;
  logic [MISS_REGISTERS-1:0] joinable;
  logic [MISS_REGISTERS-1:0] owner_open;
  logic killed;

  for (genvar i = 0; i < REGISTERS; i++) begin : g_match
    assign key_match[i] = miss_key[i] == stage_key;
    assign key_equal[i] = miss_valid[i] && key_match[i];
  end

  for (genvar i = 0; i < MISS_REGISTERS; i++) begin : g_join
    assign owner_open[i] = miss_valid[i] && miss_owner[i] && !miss_filled[i];
    assign joinable[i] = key_equal[i] && owner_open[i] && !miss_marked[i] && !(fill_active && fill_index == 3'(i));
  end

  // a later lookup never hits a way that a waiting page invalidation will clear
  assign killed = |(key_equal & miss_invalidate);

  // decision for the op in the last lookup stage
  logic stage_result;
  logic allocate;
  logic joins_walk;
  logic [2:0] join_index;
  logic [3:0] free_index;
  logic [REGISTERS-1:0] miss_free;
  logic [REGISTERS-1:0] invalidation_free;
  logic [REGISTERS-1:0] allocate_one;
  logic [MISS_REGISTERS-1:0] mark;

  assign stage_result = stage_valid && memory_op && stage_hit && !killed;
  assign miss_free = ~miss_valid & ~miss_invalidate;
  assign invalidation_free = ~miss_valid & miss_invalidate;
  assign allocate = stage_valid && !stage_result && ((memory_op && miss_free != '0) || (page_op && invalidation_free != '0));
  assign joins_walk = memory_op && joinable != '0;
  assign join_index = first_miss(joinable);
  assign free_index = first_set(page_op ? invalidation_free : miss_free);

  for (genvar i = 0; i < REGISTERS; i++) begin : g_decide
    assign allocate_one[i] = allocate && free_index == 4'(i);
  end

  for (genvar i = 0; i < MISS_REGISTERS; i++) begin : g_mark
    assign mark[i] = stage_valid && (global_op ? miss_valid[i] : page_op && key_equal[i]);
  end

  // fill to the walk owner and every request waiting on it
  logic fill_match;
  logic [MISS_REGISTERS-1:0] waiter;
  logic install;

  assign fill_match = fill_active && owner_open[fill_index] && !miss_walk_pending[fill_index];
  assign install = fill_match && !fill_fault_held && !miss_marked[fill_index];

  for (genvar i = 0; i < MISS_REGISTERS; i++) begin : g_waiter
    assign waiter[i] = fill_match && miss_valid[i] && !miss_filled[i] && (miss_owner[i] ? fill_index == 3'(i) : miss_parent[i] == fill_index);
  end

  // fault fills held back
  // A fault fill writes no row, so its owner keeps its key, its fields and its
  // result until every request taken at the top before the fill has left the
  // last stage. By the edge after the bank takes the fill, each of them is in
  // the bank or in the top's four-deep queue, counting the north relay. They
  // have all been taken once four more lookups are taken or the queue is seen
  // empty, and have passed once the lookup pipeline has drained behind them.
  localparam logic [2:0] HOLD_FILLED = 3'd7;
  localparam logic [2:0] HOLD_PIPELINE = 3'd2;

  logic ready_before;
  logic queue_empty;
  logic fault_fill;
  logic [MISS_REGISTERS-1:0] fault_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_before <= 1'b0;
    end else begin
      ready_before <= lookup_ready;
    end
  end

  // the queue was empty if the bank was ready and took nothing
  assign queue_empty = ready_before && !read_valid;
  assign fault_fill = fill_match && fill_fault_held && !miss_marked[fill_index];

  for (genvar i = 0; i < MISS_REGISTERS; i++) begin : g_hold
    logic [2:0] hold_count;
    logic counting;

    assign counting = hold_count > HOLD_PIPELINE && hold_count < HOLD_FILLED;

    // A marked owner is released, because no later miss may take its fill. An
    // empty queue shows that the last lookup was taken an edge earlier, so the
    // wait behind it is one edge shorter.
    always_ff @(posedge clk) begin
      if (reset || mark[i]) begin
        hold_count <= 3'd0;
      end else if (fault_fill && fill_index == 3'(i)) begin
        hold_count <= HOLD_FILLED;
      end else if (counting && queue_empty) begin
        hold_count <= HOLD_PIPELINE - 3'd1;
      end else if (hold_count != 3'd0 && (!counting || read_valid)) begin
        hold_count <= hold_count - 3'd1;
      end
    end

    assign fault_hold[i] = hold_count != 3'd0;
  end

  // fills taken and not yet seen by lookups
  // lookups see a filled owner's row only from ROW_WRITE on, so until then a
  // miss on its key takes the owner's result and sends no walk
  logic [MISS_REGISTERS-1:0] fill_taken;
  logic [MISS_REGISTERS-1:0] takeable;
  logic takes_fill;
  logic take_from_fill;
  logic take_load;
  logic [2:0] take_index;
  logic [FRAME_BITS-1:0] take_frame;
  logic take_read;
  logic take_write;
  logic take_fault;

  for (genvar i = 0; i < MISS_REGISTERS; i++) begin : g_take
    assign fill_taken[i] = (fill_match && fill_index == 3'(i)) || miss_job_pending[i] || fault_hold[i];
    assign takeable[i] = key_match[i] && fill_taken[i] && !miss_marked[i];
  end

  assign takes_fill = memory_op && !joins_walk && takeable != '0;
  assign take_index = first_miss(takeable);
  assign take_from_fill = fill_match && fill_index == take_index;

  // loaded before the hit and the join are known, which keeps the gate enable
  // short; a register that does not take the fill loads its fields again at
  // its own fill, and a free one never shows them
  assign take_load = stage_valid && memory_op && takeable != '0;

  assign take_frame = take_from_fill ? fill_frame_held : miss_frame[{1'b0, take_index}];
  assign take_read = take_from_fill ? fill_read_held : miss_read[{1'b0, take_index}];
  assign take_write = take_from_fill ? fill_write_held : miss_write[{1'b0, take_index}];
  assign take_fault = take_from_fill ? fill_fault_held : miss_fault[{1'b0, take_index}];

  // walk register
  logic walk_load;
  logic walk_any;
  logic [2:0] walk_pick;
  logic walk_clk;

  assign walk_load = !walk_valid || walk_ready;
  assign walk_any = miss_walk_pending != '0;
  assign walk_pick = first_miss(miss_walk_pending);

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_valid <= 1'b0;
    end else if (walk_load) begin
      walk_valid <= walk_any;
    end
  end

  clock_gate u_walk_gate (
    .clk(clk),
    .enable(walk_load && walk_any),
    .scan_enable(scan_enable),
    .gated_clk(walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_id <= walk_pick;
    walk_requester <= miss_key[{1'b0, walk_pick}][KEY_BITS-1 -: REQUESTER_BITS];
    walk_page <= miss_key[{1'b0, walk_pick}][PAGE_BITS-1:0];
  end

  // result pick, hits first
  logic global_ready;
  logic [REGISTERS-1:0] result_ready;
  logic issue_global;
  logic issue_miss;
  logic [3:0] issue_index;

  for (genvar i = 0; i < REGISTERS; i++) begin : g_ready
    if (i < MISS_REGISTERS) begin : g_lookup
      assign result_ready[i] = miss_valid[i] && !miss_job_pending[i] && !fault_hold[i] && miss_filled[i];
    end else begin : g_invalidation
      assign result_ready[i] = miss_valid[i] && !miss_job_pending[i];
    end
  end

  assign issue_global = !stage_result && global_ready;
  assign issue_miss = !stage_result && !global_ready && result_ready != '0;
  assign issue_index = first_set(result_ready);
  assign global_done = issue_global;

  // miss registers
  for (genvar i = 0; i < REGISTERS; i++) begin : g_miss
    logic allocate_clk;
    logic issue_this;
    logic job_finished;
    logic [ENTRY_BITS-1:0] entry_field;
    logic [KEY_BITS-1:0] key_field;
    logic [SET_BITS-1:0] set_field;

    assign issue_this = issue_miss && issue_index == 4'(i);
    assign job_finished = job_done && job_select == 4'(i);

    always_ff @(posedge clk) begin
      if (reset) begin
        miss_valid[i] <= 1'b0;
      end else if (allocate_one[i]) begin
        miss_valid[i] <= 1'b1;
      end else if (issue_this) begin
        miss_valid[i] <= 1'b0;
      end
    end

    clock_gate u_allocate_gate (
      .clk(clk),
      .enable(allocate_one[i]),
      .scan_enable(scan_enable),
      .gated_clk(allocate_clk)
    );

    always_ff @(posedge allocate_clk) begin
      entry_field <= stage_entry;
      key_field <= stage_key;
      set_field <= stage_set;
    end

    assign miss_entry[i] = entry_field;
    assign miss_key[i] = key_field;
    assign miss_set[i] = set_field;

    if (i < MISS_REGISTERS) begin : g_lookup
      logic fill_data_clk;
      logic owner_field;
      logic [2:0] parent_field;
      logic write_op_field;
      logic error_field;
      logic [1:0] dropped_way_field;
      logic [FRAME_BITS-1:0] frame_field;
      logic read_field;
      logic write_field;
      logic fault_field;

      always_ff @(posedge clk) begin
        if (reset) begin
          miss_walk_pending[i] <= 1'b0;
          miss_marked[i] <= 1'b0;
          miss_filled[i] <= 1'b0;
          miss_job_pending[i] <= 1'b0;
        end else if (allocate_one[i]) begin
          miss_walk_pending[i] <= !joins_walk && !takes_fill;
          miss_marked[i] <= 1'b0;
          miss_filled[i] <= takes_fill;
          miss_job_pending[i] <= 1'b0;
        end else begin
          if (walk_load && walk_any && walk_pick == 3'(i)) begin
            miss_walk_pending[i] <= 1'b0;
          end
          if (mark[i]) begin
            miss_marked[i] <= 1'b1;
          end
          if (waiter[i]) begin
            miss_filled[i] <= 1'b1;
          end
          if (install && fill_index == 3'(i)) begin
            miss_job_pending[i] <= 1'b1;
          end else if (job_finished) begin
            miss_job_pending[i] <= 1'b0;
          end
        end
      end

      always_ff @(posedge allocate_clk) begin
        owner_field <= !joins_walk && !takes_fill;
        parent_field <= join_index;
        write_op_field <= stage_op == OP_WRITE;
        error_field <= stage_error;
        dropped_way_field <= stage_dropped_way;
      end

      clock_gate u_fill_data_gate (
        .clk(clk),
        .enable(waiter[i] || (take_load && miss_free[i] && free_index == 4'(i))),
        .scan_enable(scan_enable),
        .gated_clk(fill_data_clk)
      );

      always_ff @(posedge fill_data_clk) begin
        frame_field <= waiter[i] ? fill_frame_held : take_frame;
        read_field <= waiter[i] ? fill_read_held : take_read;
        write_field <= waiter[i] ? fill_write_held : take_write;
        fault_field <= waiter[i] ? fill_fault_held : take_fault;
      end

      assign miss_invalidate[i] = 1'b0;
      assign miss_owner[i] = owner_field;
      assign miss_parent[i] = parent_field;
      assign miss_write_op[i] = write_op_field;
      assign miss_error[i] = error_field;
      assign miss_dropped_way[i] = dropped_way_field;
      assign miss_frame[i] = frame_field;
      assign miss_read[i] = read_field;
      assign miss_write[i] = write_field;
      assign miss_fault[i] = fault_field;
    end else begin : g_invalidation
      always_ff @(posedge clk) begin
        if (reset) begin
          miss_job_pending[i] <= 1'b0;
        end else if (allocate_one[i]) begin
          miss_job_pending[i] <= 1'b1;
        end else if (job_finished) begin
          miss_job_pending[i] <= 1'b0;
        end
      end

      assign miss_invalidate[i] = 1'b1;
      assign miss_write_op[i] = 1'b0;
      assign miss_error[i] = 1'b0;
      assign miss_dropped_way[i] = 2'd0;
      assign miss_frame[i] = '0;
      assign miss_read[i] = 1'b0;
      assign miss_write[i] = 1'b0;
      assign miss_fault[i] = 1'b0;
    end
  end

  // row job of the selected register
  assign job_request = miss_job_pending != '0;
  assign job_pick = first_set(miss_job_pending);
  assign job_pick_set = miss_set[job_pick];
  assign job_invalidate = miss_invalidate[job_select];
  assign job_marked = !job_select[3] && miss_marked[job_select[2:0]];
  assign job_tag = miss_key[job_select][39:10];
  assign job_extension = miss_key[job_select][51:40];
  assign job_dropped = miss_error[job_select];
  assign job_dropped_way = miss_dropped_way[job_select];
  assign job_frame = miss_frame[job_select];
  assign job_read = miss_read[job_select];
  assign job_write = miss_write[job_select];

  // global invalidation waits for its sweep
  logic [ENTRY_BITS-1:0] global_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_request <= 1'b0;
      global_ready <= 1'b0;
    end else begin
      if (stage_valid && global_op) begin
        sweep_request <= 1'b1;
      end else if (sweep_done) begin
        sweep_request <= 1'b0;
      end
      if (sweep_done && sweep_request) begin
        global_ready <= 1'b1;
      end else if (issue_global) begin
        global_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && global_op) begin
      global_entry <= stage_entry;
    end
  end

  // result register
  logic result_load;
  logic result_clk;
  logic issue_permitted;

  assign result_load = stage_result || issue_global || issue_miss;
  assign issue_permitted = miss_write_op[issue_index] ? miss_write[issue_index] : miss_read[issue_index];

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_load;
    end
  end

  clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load),
    .scan_enable(scan_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (stage_result) begin
      result_entry <= stage_entry;
      result_frame <= stage_frame;
      result_status <= stage_permitted ? STATUS_TRANSLATED : STATUS_PERMISSION;
      result_hit <= 1'b1;
      result_corrected <= stage_corrected;
      result_error <= stage_error;
    end else if (issue_global) begin
      result_entry <= global_entry;
      result_frame <= '0;
      result_status <= STATUS_ACKNOWLEDGE;
      result_hit <= 1'b0;
      result_corrected <= 1'b0;
      result_error <= 1'b0;
    end else begin
      result_entry <= miss_entry[issue_index];
      result_hit <= 1'b0;
      result_corrected <= 1'b0;
      result_error <= miss_error[issue_index];
      if (miss_invalidate[issue_index]) begin
        result_frame <= '0;
        result_status <= STATUS_ACKNOWLEDGE;
      end else begin
        result_frame <= miss_frame[issue_index];
        if (miss_fault[issue_index]) begin
          result_status <= STATUS_FAULT;
        end else if (issue_permitted) begin
          result_status <= STATUS_TRANSLATED;
        end else begin
          result_status <= STATUS_PERMISSION;
        end
      end
    end
  end

endmodule
