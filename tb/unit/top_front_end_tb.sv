module top_front_end_tb;

  import caladesi_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic                       request_valid = 1'b0;
  logic                       request_ready;
  logic [HEADER_BITS-1:0]     request_header = '0;
  logic                       alloc_valid;
  logic [HEADER_BITS-1:0]     alloc_header;
  logic [STREAM_BITS-1:0]     alloc_stream;
  logic                       alloc_ordered;
  logic [1:0]                 alloc_kind;
  logic [ENTRY_BITS-1:0]      alloc_entry;
  logic [2:0]                 alloc_free;
  logic                       replay_hold = 1'b0;
  logic [3:0]                 dispatch_valid;
  logic [1:0]                 dispatch_op;
  logic [ENTRY_BITS-1:0]      dispatch_entry;
  logic [KEY_BITS-1:0]        dispatch_key;
  logic [SET_BITS-1:0]        dispatch_set;
  logic [3:0][2:0]            dispatch_backlog;
  logic [3:0]                 lookup_valid;
  logic [3:0]                 lookup_ready = '0;
  logic [3:0][1:0]            lookup_op;
  logic [3:0][ENTRY_BITS-1:0] lookup_entry;
  logic [3:0][KEY_BITS-1:0]   lookup_key;
  logic [3:0][SET_BITS-1:0]   lookup_set;
  logic [3:0]                 write_hold = '0;
  logic [3:0]                 bank_valid = '0;
  logic [3:0][ENTRY_BITS-1:0] bank_entry;
  logic [3:0][FRAME_BITS-1:0] bank_frame;
  logic [3:0][1:0]            bank_status;
  logic [3:0]                 bank_hit = '0;
  logic [3:0]                 result_hit;
  logic                       invalidation_global;
  logic                       global_pending;
  logic [3:0]                 bank_corrected = '0;
  logic [3:0]                 bank_error = '0;
  logic [3:0]                 result_valid;
  logic [3:0][ENTRY_BITS-1:0] result_entry;
  logic [3:0][FRAME_BITS-1:0] result_frame;
  logic [3:0][1:0]            result_status;
  logic [3:0]                 finished_valid;
  logic [3:0][ENTRY_BITS-1:0] finished_entry;
  logic [3:0]                 credit_return;
  logic [3:0]                 corrected;
  logic [3:0]                 error;
  logic                       invalidation_allocate;
  logic [ENTRY_BITS-1:0]      invalidation_entry;
  logic [2:0]                 invalidations_in_flight;
  logic                       invalidation_releasing;
  logic                       done_valid;
  logic [ENTRY_BITS-1:0]      done_entry;
  logic                       register_write_valid;
  logic [7:0]                 register_number;
  logic [SENSOR_BITS-1:0]     register_write_data;
  logic [31:0]                register_read_data;
  logic [SENSOR_BITS-1:0]     threshold;
  logic                       threshold_written;
  logic                       alarm = 1'b0;

  ingress u_ingress (.*);

  config_registers u_config_registers (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(register_write_valid),
    .number(register_number),
    .write_data(register_write_data),
    .read_data(register_read_data),
    .corrected(corrected),
    .error(error),
    .alarm(alarm),
    .readout(18'h1234),
    .readout_arrived(1'b1),
    .threshold(threshold),
    .threshold_written(threshold_written)
  );

  dispatch u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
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

  result_return u_result_return (
    .clk(clk),
    .rst_n(rst_n),
    .bank_valid(bank_valid),
    .bank_entry(bank_entry),
    .bank_frame(bank_frame),
    .bank_status(bank_status),
    .bank_hit(bank_hit),
    .bank_corrected(bank_corrected),
    .bank_error(bank_error),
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
    .rst_n(rst_n),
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

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  // tracker model: in-order ring, inputs registered, frees at a programmable rate
  int tracker_head = 0;
  int tracker_tail = 0;
  logic tracker_alloc_registered = 1'b0;
  int free_percent = 100;
  int allocated = 0;

  assign alloc_entry = ENTRY_BITS'(tracker_tail % TRACKER_DEPTH);
  assign alloc_free = 3'((TRACKER_DEPTH - (tracker_tail - tracker_head)) > 7 ? 7 : (TRACKER_DEPTH - (tracker_tail - tracker_head)));

  always @(posedge clk) begin
    if (!rst_n) begin
      tracker_head <= 0;
      tracker_tail <= 0;
      tracker_alloc_registered <= 1'b0;
    end else begin
      tracker_alloc_registered <= alloc_valid;
      if (tracker_alloc_registered) begin
        if (tracker_tail - tracker_head >= TRACKER_DEPTH) fail("tracker allocation without a free entry");
        tracker_tail <= tracker_tail + 1;
      end
      if (tracker_tail > tracker_head && $urandom_range(99) < free_percent) tracker_head <= tracker_head + 1;
    end
  end

  // expected decode, in request order
  typedef struct {
    logic [HEADER_BITS-1:0] header;
    int entry;
  } accepted_t;

  accepted_t accepted[$];
  int alloc_count = 0;
  logic [SENSOR_BITS-1:0] model_threshold = THRESHOLD_RESET[SENSOR_BITS-1:0];
  logic [31:0] expected_read = '0;

  typedef struct {
    logic [1:0] op;
    int entry;
    logic [KEY_BITS-1:0] key;
  } lookup_t;

  lookup_t expected_lookup[4][$];
  int invalidation_order[$];
  int globals_open[$];
  int invalidation_answers[int];

  function automatic logic [3:0] kind_of(input logic [HEADER_BITS-1:0] header);
    return header[KIND_MSB:KIND_LSB];
  endfunction

  always @(posedge clk) begin
    if (rst_n && alloc_valid) begin
      accepted_t a;
      logic [3:0] kind;
      logic [KEY_BITS-1:0] key;
      logic [9:0] hash;
      logic translate;
      logic fault;
      logic [1:0] expected_kind;
      logic [HEADER_BITS-1:0] expected_header;
      if (accepted.size() == 0) begin
        fail("allocation without a request");
      end else begin
        a = accepted.pop_front();
        kind = kind_of(a.header);
        key = {a.header[REQUESTER_MSB:REQUESTER_LSB], a.header[47:12]};
        hash = hash_of(key);
        translate = (kind == 0 || kind == 1) && a.header[63:48] == 0;
        fault = (kind == 0 || kind == 1) ? a.header[63:48] != 0 : !(kind inside {8, 9, 10, 11});
        expected_kind = translate ? 2'd0 : fault ? 2'd1 : (kind inside {10, 11}) ? 2'd3 : 2'd2;
        expected_header = a.header;
        if (kind == 9) begin
          case (a.header[71:64])
            0: expected_header[31:0] = 32'hCA1D_0001;
            1: expected_header[31:0] = 32'(model_threshold);
            2: expected_header[31:0] = 32'h8000_1234;
            default: expected_header[31:0] = '0;
          endcase
        end
        if (kind == 8 && a.header[71:64] == 1) model_threshold = a.header[17:0];
        check(alloc_kind == expected_kind, $sformatf("alloc_kind %0d, expected %0d", alloc_kind, expected_kind));
        check(alloc_stream == stream_of(a.header[REQUESTER_MSB:REQUESTER_LSB]), "alloc_stream");
        check(alloc_ordered == ((kind inside {8, 9, 10, 11}) || !(a.header[RELAXED_BIT] || a.header[ID_ORDERED_BIT])), "alloc_ordered");
        if (kind == 9 && a.header[71:64] inside {3, 4}) begin
          check(alloc_header[HEADER_BITS-1:32] == a.header[HEADER_BITS-1:32], "register read header");
        end else begin
          check(alloc_header == expected_header, $sformatf("alloc_header %h, expected %h", alloc_header, expected_header));
        end
        if (translate) begin
          expected_lookup[hash[9:8]].push_back('{op: kind[1:0], entry: alloc_count % TRACKER_DEPTH, key: key});
        end
        if (kind inside {10, 11}) begin
          for (int b = 0; b < 4; b++) expected_lookup[b].push_back('{op: kind[1:0], entry: alloc_count % TRACKER_DEPTH, key: key});
          invalidation_order.push_back(alloc_count % TRACKER_DEPTH);
          if (kind == 11) globals_open.push_back(alloc_count % TRACKER_DEPTH);
          invalidation_answers[alloc_count % TRACKER_DEPTH] = 0;
        end
        alloc_count++;
      end
    end
  end

  // request driver
  int request_percent = 80;
  int target_bank = -1;
  int mix_config = 10;
  logic [HEADER_BITS-1:0] next_header;

  function automatic logic [HEADER_BITS-1:0] random_header();
    logic [HEADER_BITS-1:0] h;
    int pick;
    h = {$urandom, $urandom, $urandom, $urandom};
    h[63:48] = '0;
    h[111:96] = 16'($urandom_range(200));
    pick = $urandom_range(99);
    if (pick < mix_config / 2) begin
      h[KIND_MSB:KIND_LSB] = 4'($urandom_range(8, 11));
      h[71:64] = 8'($urandom_range(5));
      if (h[KIND_MSB:KIND_LSB] == 8 && h[71:64] == 3) h[71:64] = 8'd1;
    end else if (pick < mix_config) begin
      h[KIND_MSB:KIND_LSB] = 4'($urandom_range(2, 7));
    end else if (pick < mix_config + 5) begin
      h[KIND_MSB:KIND_LSB] = 4'($urandom_range(1));
      h[63:48] = $urandom_range(1) ? 16'(1) << $urandom_range(15) : 16'($urandom_range(1, 65535));
    end else begin
      h[KIND_MSB:KIND_LSB] = 4'($urandom_range(1));
      // steer towards one bank when asked
      while (target_bank >= 0 && hash_of({h[111:96], h[47:12]})[9:8] != 2'(target_bank)) h[47:12] = {$urandom, 4'($urandom)};
    end
    return h;
  endfunction

  int last_transfer_cycle = 0;

  always @(posedge clk) begin
    if (request_valid && request_ready) begin
      last_transfer_cycle <= cycle;
      accepted.push_back('{header: request_header, entry: 0});
      request_valid <= 1'b0;
    end
    if (rst_n && (!request_valid || request_ready) && $urandom_range(99) < request_percent) begin
      request_valid <= 1'b1;
      request_header <= random_header();
    end
  end

  // replay_hold pulses, each must be followed by one cycle of request_ready low
  int replay_percent = 2;
  logic replay_hold_previous = 1'b0;

  always @(posedge clk) begin
    replay_hold_previous <= replay_hold;
    replay_hold <= rst_n && $urandom_range(99) < replay_percent;
    if (rst_n && replay_hold_previous) check(!request_ready, "request_ready high right after replay_hold");
  end

  // bank model
  int ready_percent = 90;
  logic [3:0] stalled = '0;
  int miss_percent = 20;
  int sweep_left[4];
  int in_bank[4];
  int in_credit[4];
  int max_in_bank = 0;
  int result_time[4][$];
  lookup_t result_lookup[4][$];
  int expected_corrected = 0;
  int expected_error = 0;
  int results_seen = 0;
  int lookups_seen = 0;
  int done_seen = 0;

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        sweep_left[b] <= 30 + b * 7;
        lookup_ready[b] <= 1'b0;
        bank_valid[b] <= 1'b0;
        in_bank[b] = 0;
        result_time[b].delete();
        result_lookup[b].delete();
      end else begin
        if (lookup_valid[b] && lookup_ready[b]) begin
          lookup_t expected;
          lookups_seen++;
          if (expected_lookup[b].size() == 0) begin
            fail($sformatf("bank %0d: unexpected lookup", b));
          end else begin
            expected = expected_lookup[b].pop_front();
            check(lookup_op[b] == expected.op && lookup_entry[b] == ENTRY_BITS'(expected.entry) && lookup_key[b] == expected.key,
                  $sformatf("bank %0d: lookup op %0d entry %0d, expected op %0d entry %0d", b, lookup_op[b], lookup_entry[b], expected.op, expected.entry));
            check(lookup_set[b] == hash_of(expected.key)[7:0], "lookup set");
          end
          if (lookup_op[b] < 2) begin
            in_bank[b]++;
            if (in_bank[b] > 8) fail($sformatf("bank %0d: %0d lookups in flight", b, in_bank[b]));
            if (in_bank[b] > max_in_bank) max_in_bank = in_bank[b];
          end
          result_time[b].push_back(cycle + (lookup_op[b] >= 2 ? $urandom_range(3, 40) : $urandom_range(99) < miss_percent ? $urandom_range(10, 120) : 3));
          result_lookup[b].push_back('{op: lookup_op[b], entry: lookup_entry[b], key: lookup_key[b]});
        end
        // one result per cycle, the earliest due
        bank_valid[b] <= 1'b0;
        begin
          int pick;
          lookup_t l;
          pick = -1;
          for (int i = 0; i < result_time[b].size(); i++) begin
            if (result_time[b][i] <= cycle && (pick < 0 || result_time[b][i] < result_time[b][pick])) pick = i;
          end
          // invalidations answer in their own order
          if (pick >= 0 && result_lookup[b][pick].op >= 2) begin
            for (int i = 0; i < pick; i++) begin
              if (result_lookup[b][i].op >= 2) pick = i;
            end
            if (result_time[b][pick] > cycle) pick = -1;
          end
          if (pick >= 0) begin
            l = result_lookup[b][pick];
            bank_valid[b] <= 1'b1;
            bank_entry[b] <= ENTRY_BITS'(l.entry);
            bank_frame[b] <= l.key[FRAME_BITS-1:0];
            bank_status[b] <= l.op >= 2 ? 2'd3 : 2'($urandom_range(2));
            bank_hit[b] <= $urandom_range(1);
            bank_corrected[b] <= $urandom_range(9) == 0;
            bank_error[b] <= $urandom_range(9) == 0;
            if (l.op < 2) in_bank[b]--;
            result_time[b].delete(pick);
            result_lookup[b].delete(pick);
          end
        end
        if (sweep_left[b] > 0) begin
          sweep_left[b] <= sweep_left[b] - 1;
          lookup_ready[b] <= 1'b0;
        end else begin
          lookup_ready[b] <= $urandom_range(99) < ready_percent && !stalled[b];
        end
      end
    end
  end

  // results towards the tracker and the invalidation merge
  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        if (result_valid[b]) begin
          results_seen++;
          check(result_status[b] != 2'd3, "status 3 forwarded to the tracker");
        end
        if (finished_valid[b]) begin
          if (!invalidation_answers.exists(finished_entry[b])) fail("answer for an unknown invalidation");
          else invalidation_answers[finished_entry[b]]++;
        end
      end
      if (done_valid) begin
        done_seen++;
        if (invalidation_order.size() == 0) begin
          fail("done without an invalidation");
        end else begin
          int oldest;
          oldest = invalidation_order.pop_front();
          check(done_entry == ENTRY_BITS'(oldest), $sformatf("done entry %0d, expected %0d", done_entry, oldest));
          check(invalidation_answers[oldest] == 4, $sformatf("done after %0d answers", invalidation_answers[oldest]));
          invalidation_answers.delete(oldest);
        end
      end
      check(invalidations_in_flight <= 4, "more than four invalidations");
    end
  end

  // south results reach the tracker in the cycle the bank shows them, north one later
  logic [3:2] north_shown = '0;
  logic [3:2] north_hit = '0;

  always @(posedge clk) begin
    north_shown <= {bank_valid[3] && bank_status[3] != 3, bank_valid[2] && bank_status[2] != 3};
    north_hit <= bank_hit[3:2];
    if (rst_n) begin
      for (int b = 0; b < 2; b++) if (result_valid[b]) check(result_hit[b] == bank_hit[b], "south hit flag");
      for (int b = 2; b < 4; b++) if (result_valid[b]) check(result_hit[b] == north_hit[b], "north hit flag");
      check(result_valid[1:0] == (bank_valid[1:0] & {bank_status[1] != 3, bank_status[0] != 3}), "south result timing");
      check(result_valid[3:2] == north_shown, "north result timing");
    end
  end

  // request_ready stays low from a global invalidation's decode to its done

  always @(posedge clk) begin
    if (!rst_n) begin
      globals_open.delete();
    end else begin
      if (globals_open.size() > 0) check(!request_ready, "request_ready high while a global invalidation sweeps");
      if (done_valid) begin
        for (int i = 0; i < globals_open.size(); i++) begin
          if (globals_open[i] == int'(done_entry)) globals_open.delete(i);
        end
      end
    end
  end

  // edge timing of a lone lookup
  int request_edge[int];

  always @(posedge clk) cycle <= cycle + 1;

  task automatic reset_block();
    rst_n <= 1'b0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    accepted.delete();
    for (int b = 0; b < 4; b++) expected_lookup[b].delete();
    invalidation_order.delete();
    invalidation_answers.delete();
    alloc_count = 0;
    model_threshold = THRESHOLD_RESET[SENSOR_BITS-1:0];
  endtask

  // one request, held until it is taken; returns the transfer cycle
  task automatic send(input logic [HEADER_BITS-1:0] header, output int transfer_cycle);
    @(negedge clk);
    request_valid = 1'b1;
    request_header = header;
    do @(negedge clk); while (request_valid);
    transfer_cycle = last_transfer_cycle;
  endtask

  task automatic drain(input int cycles);
    int saved = request_percent;
    request_percent = 0;
    repeat (cycles) @(posedge clk);
    request_percent = saved;
  endtask

  initial begin
    int ready_seen_at;
    int first_south;
    int first_north;

    // reset, sweep
    request_percent = 0;
    reset_block();
    ready_seen_at = -1;
    for (int i = 0; i < 80; i++) begin
      @(posedge clk);
      if (request_ready && ready_seen_at < 0) ready_seen_at = i;
      if (i < 50) check(!request_ready, "request_ready high during the reset sweep");
    end
    check(ready_seen_at > 50 && ready_seen_at < 55, $sformatf("request_ready rose %0d cycles after reset", ready_seen_at));

    // one south and one north request, edge by edge
    ready_percent = 100;
    miss_percent = 0;
    replay_percent = 0;
    repeat (5) @(posedge clk);
    for (int target = 0; target < 4; target += 3) begin
      logic [HEADER_BITS-1:0] h;
      int edge_count;
      do begin
        h = '0;
        h[111:96] = 16'($urandom);
        h[47:0] = {$urandom, 16'($urandom)};
      end while (hash_of({h[111:96], h[47:12]})[9:8] != 2'(target));
      send(h, first_north);
      while (!(lookup_valid[target])) @(negedge clk);
      edge_count = cycle - 1 - first_north;
      check(edge_count == (target < 2 ? 2 : 3), $sformatf("bank %0d lookup at edge %0d", target, edge_count));
      repeat (20) @(posedge clk);
    end

    // register write, then read it back
    begin
      logic [HEADER_BITS-1:0] h;
      h = '0;
      h[KIND_MSB:KIND_LSB] = KIND_REGISTER_WRITE;
      h[71:64] = 8'd1;
      h[31:0] = 32'h0001_5555;
      send(h, first_south);
      @(negedge clk);
      check(threshold == 18'h15555, "THRESHOLD written at the decode edge");
      h[KIND_MSB:KIND_LSB] = KIND_REGISTER_READ;
      h[31:0] = '0;
      send(h, first_south);
      repeat (5) @(posedge clk);
    end

    // hits at full rate: the request port must stay open nearly every cycle
    begin
      int taken_before;
      ready_percent = 100;
      miss_percent = 0;
      replay_percent = 0;
      free_percent = 100;
      mix_config = 0;
      request_percent = 100;
      repeat (100) @(posedge clk);
      taken_before = alloc_count;
      repeat (2000) @(posedge clk);
      $display("full rate hits: %0d requests in 2000 cycles", alloc_count - taken_before);
      check(alloc_count - taken_before >= 1900, "request port below 0.95 per cycle with every bank ready");
    end

    // random traffic with misses, stalls, invalidations and replay holds
    ready_percent = 85;
    miss_percent = 25;
    replay_percent = 2;
    free_percent = 60;
    request_percent = 90;
    mix_config = 12;
    repeat (6000) @(posedge clk);

    // a bank that stops answering: credits must stop the request port
    miss_percent = 100;
    mix_config = 0;
    repeat (3000) @(posedge clk);
    check(max_in_bank == 8, $sformatf("at most %0d lookups in one bank under misses", max_in_bank));
    miss_percent = 20;

    // a bank that stops taking lookups: its queue must stop the request port
    ready_percent = 0;
    repeat (300) @(posedge clk);
    ready_percent = 90;
    repeat (300) @(posedge clk);

    // one bank stalled while every request goes to it
    for (int b = 0; b < 4; b++) begin
      target_bank = b;
      stalled[b] = 1'b1;
      repeat (200) @(posedge clk);
      stalled[b] = 1'b0;
      repeat (100) @(posedge clk);
      repeat (20) begin
        stalled[b] = $urandom_range(1);
        repeat ($urandom_range(1, 12)) @(posedge clk);
      end
      stalled[b] = 1'b0;
    end
    target_bank = -1;

    // write_hold
    write_hold = 4'b0100;
    repeat (4) @(posedge clk);
    for (int i = 0; i < 20; i++) begin
      @(posedge clk);
      check(!request_ready, "request_ready high during write_hold");
    end
    write_hold = '0;

    // invalidation burst with slow answers
    mix_config = 100;
    repeat (2000) @(posedge clk);
    mix_config = 12;

    // reset in mid-traffic, then traffic again
    request_percent = 0;
    repeat (2) @(posedge clk);
    reset_block();
    request_percent = 90;
    repeat (3000) @(posedge clk);

    drain(400);
    for (int b = 0; b < 4; b++) check(expected_lookup[b].size() == 0, $sformatf("bank %0d: %0d lookups never arrived", b, expected_lookup[b].size()));
    check(invalidation_order.size() == 0, "invalidations never done");
    check(accepted.size() == 0, "requests never allocated");

    $display("front end: %0d allocations, %0d lookups, %0d results, %0d invalidations done, %0d checks",
             alloc_count, lookups_seen, results_seen, done_seen, checks);
    if (errors == 0 && checks > 1000 && done_seen > 10) $display("PASS top_front_end_tb");
    else $display("FAIL top_front_end_tb: %0d errors", errors);
    $finish;
  end

endmodule
