`timescale 1ns / 1ps

module tracker_unit_tb;

  import caladesi_pkg::*;

  localparam int DEPTH = TRACKER_DEPTH;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                   alloc_valid = 1'b0;
  logic [127:0]           alloc_header = '0;
  logic [4:0]             alloc_stream = '0;
  logic                   alloc_ordered = 1'b0;
  logic [1:0]             alloc_kind = '0;
  logic [5:0]             alloc_entry;
  logic [5:0]             alloc_entry_next;
  logic [2:0]             alloc_free;
  logic [3:0]             result_valid = '0;
  logic [3:0][5:0]        result_entry = '0;
  logic [3:0][39:0]       result_frame = '0;
  logic [3:0][1:0]        result_status = '0;
  logic [3:0]             result_hit = '0;
  logic                   done_valid = 1'b0;
  logic [5:0]             done_entry = '0;
  logic                   fabric_valid;
  logic                   fabric_ready = 1'b1;
  logic [5:0]             fabric_tag;
  logic [45:0]            fabric_line;
  logic                   grant_valid = 1'b0;
  logic [5:0]             grant_tag = '0;
  logic                   snoop_valid;
  logic                   snoop_ready;
  logic [3:0]             snoop_id;
  logic [45:0]            snoop_line;
  logic                   pin_snoop_valid = 1'b0;
  logic [3:0]             pin_snoop_id = '0;
  logic [45:0]            pin_snoop_line = '0;
  logic                   snoop_response_valid;
  logic                   snoop_response_ready = 1'b1;
  logic [3:0]             snoop_response_id;
  logic                   snoop_response_given_up;
  logic                   commit_valid;
  logic                   commit_ready = 1'b1;
  logic [127:0]           commit_header;
  logic [1:0]             commit_status;
  logic                   prefetch_stop = 1'b0;
  logic                   replay_hold;
  logic [TRACKER_SCAN_CHAINS-1:0] scan_out;

  prefetch_tracker dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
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
    .grant_valid(grant_valid),
    .grant_tag(grant_tag),
    .snoop_valid(snoop_valid),
    .snoop_ready(snoop_ready),
    .snoop_id(snoop_id),
    .snoop_line(snoop_line),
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

  always #0.625 clk = ~clk;

  // the top's snoop port register, ready exactly when the tracker is
  always @(posedge clk) begin
    if (!rst_n) begin
      snoop_valid <= 1'b0;
    end else if (pin_snoop_valid && snoop_ready) begin
      snoop_valid <= 1'b1;
      snoop_id <= pin_snoop_id;
      snoop_line <= pin_snoop_line;
    end else if (snoop_ready) begin
      snoop_valid <= 1'b0;
    end
  end

  // entry state and count, as the entry table encodes them
  localparam int STATE_TRANSLATED = 2;
  localparam int STATE_REQUESTED = 3;

  logic [1:0] entry_count [DEPTH];
  int entry_state [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_probe
    assign entry_count[e] = dut.u_entry_table.g_entry[e].count;
    assign entry_state[e] = int'(dut.u_entry_table.g_entry[e].state);
  end

  // logs of what happened at each edge
  typedef struct {
    int edge_number;
    int tag;
    logic [45:0] line;
  } fabric_event_t;

  typedef struct {
    int edge_number;
    int serial;
    logic [127:0] header;
    logic [1:0] status;
  } commit_event_t;

  typedef struct {
    int edge_number;
    int id;
    bit given_up;
  } response_event_t;

  int edge_number = 0;
  int failures = 0;
  int checks = 0;
  fabric_event_t fabric_loads[$];
  commit_event_t commit_loads[$];
  commit_event_t commit_transfers[$];
  response_event_t responses[$];
  int hold_edges[$];
  int stop_violations = 0;
  bit snoop_taken = 1'b0;
  int late_snoops = 0;
  bit prefetch_stop_seen = 1'b0;

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
    snoop_taken <= pin_snoop_valid && snoop_ready;
    // a snoop in the port register is registered in the tracker at the next edge
    if (snoop_taken && !dut.u_snoop.take) begin
      late_snoops++;
    end
    if (rst_n && dut.u_prefetch.load) begin
      fabric_loads.push_back('{edge_number + 1, int'(dut.u_prefetch.pick_tag), dut.u_prefetch.pick_line});
      if (prefetch_stop) begin
        stop_violations++;
      end
    end
    if (rst_n && dut.u_commit.load) begin
      commit_loads.push_back('{edge_number + 1, int'(dut.u_commit.read_data[95:80]), '0, '0});
    end
    if (commit_valid && commit_ready) begin
      commit_transfers.push_back('{edge_number + 1, int'(commit_header[95:80]), commit_header, commit_status});
    end
    if (snoop_response_valid && snoop_response_ready) begin
      responses.push_back('{edge_number + 1, int'(snoop_response_id), snoop_response_given_up});
    end
    if (replay_hold) begin
      hold_edges.push_back(edge_number);
    end
  end

  // edge_number counts edges seen so far, so an event at the next edge is edge_number + 1
  task automatic check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at edge %0d: %s", edge_number, what);
    end
  endtask

  // one clock; one-shot inputs drop after the edge that took them
  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(negedge clk);
      alloc_valid = 1'b0;
      result_valid = '0;
      done_valid = 1'b0;
      grant_valid = 1'b0;
      if (snoop_taken) begin
        pin_snoop_valid = 1'b0;
      end
    end
  endtask

  task automatic reset_tracker();
    rst_n = 1'b0;
    step(4);
    rst_n = 1'b1;
    step(3);
    fabric_loads.delete();
    commit_loads.delete();
    commit_transfers.delete();
    responses.delete();
    hold_edges.delete();
    check(alloc_entry == 6'd0 && alloc_free == 3'd7, "tail at 0 with 7 free after reset");
    check(snoop_ready, "snoop ready after reset");
  endtask

  function automatic logic [127:0] make_header(int serial, logic [11:0] offset);
    logic [127:0] header;
    header = '0;
    header[95:80] = 16'(serial);
    header[47:12] = 36'(serial * 7 + 3);
    header[11:0] = offset;
    return header;
  endfunction

  function automatic logic [39:0] frame_of(int serial);
    return 40'(serial * 40'h1_0001 + 40'h55);
  endfunction

  function automatic logic [45:0] line_of(int serial);
    return {frame_of(serial), 6'(serial)};
  endfunction

  // allocate one entry at the tail and return it
  task automatic allocate(int serial, logic [1:0] kind, int stream, bit ordered, output int entry);
    while (alloc_free == 3'd0) begin
      step();
    end
    entry = int'(alloc_entry);
    alloc_valid = 1'b1;
    alloc_kind = kind;
    alloc_stream = 5'(stream);
    alloc_ordered = ordered;
    alloc_header = make_header(serial, {6'(serial), 6'h2a});
    step();
  endtask

  // translation lands on a result port in the current cycle
  task automatic land(int port, int entry, int serial, logic [1:0] status, bit hit);
    result_valid[port] = 1'b1;
    result_entry[port] = 6'(entry);
    result_frame[port] = frame_of(serial);
    result_status[port] = status;
    result_hit[port] = hit;
  endtask

  task automatic grant(int entry);
    grant_valid = 1'b1;
    grant_tag = 6'(entry);
  endtask

  // a snoop at the top's pin, registered in the tracker one edge after its transfer
  task automatic snoop(int id, logic [45:0] line);
    pin_snoop_valid = 1'b1;
    pin_snoop_id = 4'(id);
    pin_snoop_line = line;
  endtask

  function automatic int loads_of(int tag);
    int n = 0;
    foreach (fabric_loads[i]) begin
      if (fabric_loads[i].tag == tag) n++;
    end
    return n;
  endfunction

  function automatic int load_edge(int tag, int nth);
    int n = 0;
    foreach (fabric_loads[i]) begin
      if (fabric_loads[i].tag == tag) begin
        if (n == nth) return fabric_loads[i].edge_number;
        n++;
      end
    end
    return -1;
  endfunction

  function automatic int commit_edge(int serial);
    foreach (commit_loads[i]) begin
      if (commit_loads[i].serial == serial) return commit_loads[i].edge_number;
    end
    return -1;
  endfunction

  function automatic int commit_position(int serial);
    foreach (commit_transfers[i]) begin
      if (commit_transfers[i].serial == serial) return i;
    end
    return -1;
  endfunction

  // drain: grant nothing, wait until no commit is pending
  task automatic settle(int cycles = 12);
    step(cycles);
  endtask

  // move the tail to a given slot with fault entries that commit at once
  task automatic move_tail(int target, ref int serial);
    int entry;
    while (int'(alloc_entry) != target) begin
      allocate(serial, ALLOC_FAULT, 31, 1'b0, entry);
      serial++;
    end
    settle();
  endtask

  // memory entry that is requested and granted, so it owns its line
  task automatic own(int entry, int serial, int port);
    int loads;
    loads = loads_of(entry);
    land(port, entry, serial, STATUS_TRANSLATED, 1'b1);
    step(3);
    check(loads_of(entry) == loads + 1, $sformatf("entry %0d requested once", entry));
  endtask

  // allocation, translation, prefetch, grant and commit of one hit
  task automatic test_basic();
    int serial = 100;
    int entry;
    int landed;
    int granted;
    fabric_event_t f;
    logic [127:0] expected;
    $display("test: basic hit");
    reset_tracker();
    allocate(serial, ALLOC_TRANSLATE, 3, 1'b0, entry);
    check(entry == 0 && alloc_entry == 6'd1, "first entry is 0 and the tail moves");
    step(2);
    land(1, entry, serial, STATUS_TRANSLATED, 1'b1);
    landed = edge_number + 1;
    step(3);
    check(fabric_loads.size() == 1, "one fabric request");
    f = fabric_loads[0];
    check(f.edge_number == landed + 1, $sformatf("request loaded one edge after translation (%0d, %0d)", f.edge_number, landed));
    check(f.tag == entry && f.line == line_of(serial), "fabric tag and line");
    check(commit_loads.size() == 0, "no commit before the grant");
    grant(entry);
    granted = edge_number + 1;
    step(6);
    check(commit_edge(serial) == granted + 3, $sformatf("commit three edges after the grant (%0d, %0d)", commit_edge(serial), granted));
    check(commit_transfers.size() == 1, "one commit transfer");
    if (commit_transfers.size() == 1) begin
      check(commit_transfers[0].status == STATUS_TRANSLATED, "status 0");
      expected = make_header(serial, 12'h0);
      expected[63:0] = {12'b0, frame_of(serial), 6'(serial), 6'h2a};
      check(commit_transfers[0].header == expected, "physical address substituted");
    end
    check(dut.live == '0, "entry freed at the commit");
  endtask

  // faults, configuration and invalidation entries
  task automatic test_kinds();
    int serial = 200;
    int fault_entry;
    int permission_entry;
    int config_entry;
    int invalidate_entry;
    int done_edge;
    $display("test: fault, configuration and invalidation entries");
    reset_tracker();
    allocate(serial, ALLOC_FAULT, 1, 1'b0, fault_entry);
    allocate(serial + 1, ALLOC_TRANSLATE, 2, 1'b0, permission_entry);
    allocate(serial + 2, ALLOC_CONFIG_DONE, 3, 1'b1, config_entry);
    allocate(serial + 3, ALLOC_INVALIDATE, 4, 1'b1, invalidate_entry);
    step(2);
    land(3, permission_entry, serial + 1, STATUS_PERMISSION, 1'b1);
    step(10);
    check(commit_position(serial) == 0, "fault entry commits");
    check(commit_position(serial + 1) == 1, "permission fault commits second");
    check(commit_position(serial + 2) == 2, "configuration entry commits third");
    check(commit_position(serial + 3) == -1, "invalidation waits for the banks");
    check(fabric_loads.size() == 0, "faults never reach the fabric");
    done_valid = 1'b1;
    done_entry = 6'(invalidate_entry);
    done_edge = edge_number + 1;
    step(6);
    check(commit_edge(serial + 3) == done_edge + 3, "invalidation commits three edges after done");
    foreach (commit_transfers[i]) begin
      if (commit_transfers[i].serial == serial) begin
        check(commit_transfers[i].status == STATUS_FAULT && commit_transfers[i].header == make_header(serial, {6'(serial), 6'h2a}), "fault header unchanged");
      end
      if (commit_transfers[i].serial == serial + 1) begin
        check(commit_transfers[i].status == STATUS_PERMISSION && commit_transfers[i].header == make_header(serial + 1, {6'(serial + 1), 6'h2a}), "permission fault header unchanged");
      end
      if (commit_transfers[i].serial == serial + 2) begin
        check(commit_transfers[i].status == STATUS_ACKNOWLEDGE, "configuration status 3");
      end
    end
  endtask

  // snoop match and the younger-entry mask across the wrap of the ring
  task automatic test_replay_mask();
    int serial = 300;
    int entry[6];
    int earlier;
    int snooped;
    $display("test: replay mask across the ring wrap");
    reset_tracker();
    move_tail(DEPTH - 2, serial);
    // entries DEPTH-2, DEPTH-1, 0, 1 and 2; stream 1 except entry[2]
    allocate(serial + 0, ALLOC_TRANSLATE, 1, 1'b0, entry[0]);
    allocate(serial + 1, ALLOC_TRANSLATE, 1, 1'b0, entry[1]);
    allocate(serial + 2, ALLOC_TRANSLATE, 2, 1'b0, entry[2]);
    allocate(serial + 3, ALLOC_TRANSLATE, 1, 1'b0, entry[3]);
    allocate(serial + 4, ALLOC_TRANSLATE, 1, 1'b0, entry[4]);
    check(entry[0] == DEPTH - 2 && entry[2] == 0 && entry[4] == 2, "entries straddle the wrap");
    for (int i = 0; i < 4; i++) begin
      land(i, entry[i], serial + i, STATUS_TRANSLATED, 1'b1);
    end
    step(8);
    check(fabric_loads.size() == 4, "four first requests");
    for (int i = 0; i < 4; i++) begin
      check(fabric_loads[i].tag == entry[i], "first requests oldest first across the wrap");
    end
    // entry[4] is translated but not issued, so it is neither matched nor marked
    prefetch_stop = 1'b1;
    land(0, entry[4], serial + 4, STATUS_TRANSLATED, 1'b0);
    step(2);
    earlier = fabric_loads.size();
    snoop(5, line_of(serial + 0));
    snooped = edge_number + 1;
    step(4);
    check(responses.size() == 1 && responses[0].given_up && responses[0].id == 5, "response given up");
    check(responses.size() == 1 && responses[0].edge_number == snooped + 3, "response shown two edges after the snoop transfer");
    check(entry_state[entry[0]] == STATE_TRANSLATED, "matched entry marked");
    check(dut.replay[entry[0]] && dut.replay[entry[1]] && dut.replay[entry[3]], "younger entries of the stream marked across the wrap");
    check(!dut.replay[entry[2]], "other stream not marked");
    check(!dut.replay[entry[4]] && dut.first_fill[entry[4]], "unissued entry not marked");
    prefetch_stop = 1'b0;
    step(6);
    check(fabric_loads.size() == earlier + 4, "three replays and one fill request");
    if (fabric_loads.size() == earlier + 4) begin
      check(fabric_loads[earlier].tag == entry[0] && fabric_loads[earlier + 1].tag == entry[1] && fabric_loads[earlier + 2].tag == entry[3],
            "replays oldest first across the wrap");
      check(fabric_loads[earlier + 3].tag == entry[4], "fill first request after replays");
    end
    // a snoop on the youngest issued entry marks it alone
    earlier = fabric_loads.size();
    snoop(6, line_of(serial + 3));
    step(6);
    check(responses.size() == 2 && responses[1].given_up, "second response given up");
    check(fabric_loads.size() == earlier + 2 && fabric_loads[earlier].tag == entry[3] && fabric_loads[earlier + 1].tag == entry[4],
          "snoop on a younger entry marks it and younger ones only");
    // a line nobody holds
    snoop(7, line_of(999));
    step(4);
    check(responses.size() == 3 && !responses[2].given_up, "miss answers not given up");
  endtask

  // stale grant before the new grant, and the commit that waits for both
  task automatic test_stale_grant();
    int serial = 400;
    int entry;
    $display("test: stale grant");
    reset_tracker();
    allocate(serial, ALLOC_TRANSLATE, 1, 1'b0, entry);
    step();
    own(entry, serial, 0);
    snoop(1, line_of(serial));
    step(4);
    check(loads_of(entry) == 2, "replay request after the snoop");
    check(entry_count[entry] == 2'd2, "count 2 with both requests out");
    grant(entry);
    step(6);
    check(entry_count[entry] == 2'd1, "stale grant brings the count to 1");
    check(commit_loads.size() == 0, "no commit after the stale grant");
    check(entry_state[entry] == STATE_REQUESTED, "still requested");
    grant(entry);
    step(6);
    check(commit_loads.size() == 1, "commit after the second grant");
    // a grant with nothing outstanding is ignored
    grant(entry);
    step(2);
    check(entry_count[entry] == 2'd0, "unexpected grant ignored");
  endtask

  // count at three, snoop on an entry waiting for replay, grant and mark at one edge
  task automatic test_replay_limits();
    int serial = 500;
    int a;
    int b;
    int marked;
    $display("test: replay count limit, grant and mark at one edge");
    reset_tracker();
    allocate(serial, ALLOC_TRANSLATE, 1, 1'b0, a);
    allocate(serial + 1, ALLOC_TRANSLATE, 1, 1'b0, b);
    land(0, a, serial, STATUS_TRANSLATED, 1'b1);
    land(1, b, serial + 1, STATUS_TRANSLATED, 1'b1);
    step(4);
    grant(b);
    step(2);
    // three requests of a outstanding
    snoop(1, line_of(serial));
    step(6);
    snoop(2, line_of(serial));
    step(6);
    check(loads_of(a) == 3 && entry_count[a] == 2'd3, "three requests outstanding");
    check(loads_of(b) == 3, "b replays with a");
    grant(b);
    step();
    grant(b);
    step(2);
    snoop(3, line_of(serial));
    step(6);
    check(responses.size() == 3 && responses[2].given_up, "snoop on an entry waiting for replay gives up");
    check(loads_of(a) == 3, "no replay at count 3");
    check(dut.replay[b] || loads_of(b) == 4, "younger entry marked");
    grant(a);
    step(4);
    check(loads_of(a) == 4, "replay once a grant brings the count below 3");
    // grant and mark at one edge
    grant(a);
    step();
    grant(a);
    step();
    check(entry_count[a] == 2'd1, "one request of a outstanding");
    // the snoop is registered one edge before the grant lands, so both reach a at one edge
    snoop(4, line_of(serial));
    step(2);
    grant(a);
    marked = edge_number + 1;
    step();
    check(entry_state[a] == STATE_TRANSLATED && entry_count[a] == 2'd0,
          "mark wins over the grant at one edge");
    step(3);
    check(load_edge(a, 4) == marked + 1, "replay after grant and mark at one edge");
  endtask

  // a replay loaded at the edge at which a snoop marks the entry stands
  task automatic test_issue_and_mark();
    int serial = 550;
    int a;
    int marked;
    $display("test: replay request and mark at one edge");
    reset_tracker();
    allocate(serial, ALLOC_TRANSLATE, 1, 1'b0, a);
    own(a, serial, 0);
    prefetch_stop = 1'b1;
    snoop(1, line_of(serial));
    step(5);
    check(dut.replay[a] && loads_of(a) == 1, "marked entry held back by the stop");
    snoop(2, line_of(serial));
    step(2);
    prefetch_stop = 1'b0;
    marked = edge_number + 1;
    step();
    check(load_edge(a, 1) == marked, "replay loaded at the marking edge");
    check(entry_state[a] == STATE_REQUESTED && entry_count[a] == 2'd2, "request wins over the mark");
    step(6);
    check(loads_of(a) == 2, "no second replay for the same snoop");
  endtask

  // snoop at the load edge: the case from the pipeline model
  task automatic test_cancel();
    int serial = 600;
    int e5;
    int e6;
    int e7;
    int granted;
    $display("test: snoop cancels the commit load");
    reset_tracker();
    allocate(serial, ALLOC_TRANSLATE, 1, 1'b0, e5);
    allocate(serial + 1, ALLOC_TRANSLATE, 2, 1'b0, e6);
    allocate(serial + 2, ALLOC_CONFIG_DONE, 3, 1'b1, e7);
    land(0, e5, serial, STATUS_TRANSLATED, 1'b1);
    land(1, e6, serial + 1, STATUS_TRANSLATED, 1'b1);
    step(4);
    grant(e5);
    granted = edge_number + 1;
    step();
    grant(e6);
    snoop(9, line_of(serial));
    step();
    step();
    check(edge_number == granted + 2, "snoop registered at the edge before the load");
    check(dut.u_commit.read_onehot[e5] && dut.u_commit.select_onehot[e6], "entry 5 in the read stage and entry 6 selected");
    step(3);
    check(commit_edge(serial) == -1, "commit of the matched entry cancelled at its load edge");
    check(commit_loads.size() == 0, "nothing loaded at the cancel edge");
    check(responses.size() == 1 && responses[0].given_up, "given up");
    check(loads_of(e5) == 2 && load_edge(e5, 1) == granted + 4, "replay after the cancel");
    step(4);
    check(commit_position(serial + 1) == 0, "entry of another stream commits after the flush");
    check(commit_position(serial + 2) == -1, "configuration entry waits");
    grant(e5);
    step(8);
    check(commit_position(serial) == 1 && commit_position(serial + 2) == 2, "replayed entry commits before the configuration entry");
    check(commit_edge(serial + 2) == commit_edge(serial) + 1, "configuration entry right behind");
  endtask

  // a snoop one edge late finds the entry committed
  task automatic test_late_snoop();
    int serial = 650;
    int entry;
    $display("test: snoop after the load edge");
    reset_tracker();
    allocate(serial, ALLOC_TRANSLATE, 1, 1'b0, entry);
    land(0, entry, serial, STATUS_TRANSLATED, 1'b1);
    step(4);
    grant(entry);
    step(2);
    snoop(2, line_of(serial));
    step(5);
    check(commit_loads.size() == 1, "commit not cancelled by a later snoop");
    check(responses.size() == 1 && !responses[0].given_up, "committed entry not given up");
    check(loads_of(entry) == 1, "no replay");
  endtask

  // ordering: stream order, ordered entries and configuration barriers
  task automatic test_ordering();
    int serial = 700;
    int a;
    int b;
    int c;
    int d;
    int f;
    int ordered_entry[4];
    $display("test: ordering rules");
    reset_tracker();
    // a and b one stream, c another, d ordered in another stream
    allocate(serial, ALLOC_TRANSLATE, 1, 1'b0, a);
    allocate(serial + 1, ALLOC_TRANSLATE, 1, 1'b0, b);
    allocate(serial + 2, ALLOC_TRANSLATE, 2, 1'b0, c);
    allocate(serial + 3, ALLOC_TRANSLATE, 3, 1'b1, d);
    for (int i = 0; i < 4; i++) begin
      land(i, i, serial + i, STATUS_TRANSLATED, 1'b1);
    end
    step(8);
    grant(d);
    step();
    grant(c);
    step();
    grant(b);
    step(8);
    check(commit_position(serial + 2) == 0, "other stream passes");
    check(commit_position(serial + 1) == -1, "younger entry of the stream waits");
    check(commit_position(serial + 3) == -1, "ordered entry waits for every older entry");
    grant(a);
    step(8);
    check(commit_position(serial) == 1 && commit_position(serial + 1) == 2 && commit_position(serial + 3) == 3,
          "stream order kept and ordered entry last");
    // configuration barrier: younger entries of any stream wait for it
    allocate(serial + 4, ALLOC_TRANSLATE, 4, 1'b0, a);
    allocate(serial + 5, ALLOC_CONFIG_DONE, 5, 1'b1, f);
    allocate(serial + 6, ALLOC_TRANSLATE, 6, 1'b0, b);
    land(0, a, serial + 4, STATUS_TRANSLATED, 1'b1);
    land(1, b, serial + 6, STATUS_TRANSLATED, 1'b1);
    step(4);
    grant(b);
    step(8);
    check(commit_position(serial + 6) == -1 && commit_position(serial + 5) == -1, "nothing passes the configuration entry");
    grant(a);
    step(8);
    check(commit_position(serial + 4) == 4 && commit_position(serial + 5) == 5 && commit_position(serial + 6) == 6,
          "configuration entry in place");
    check(commit_edge(serial + 5) == commit_edge(serial + 4) + 1 && commit_edge(serial + 6) == commit_edge(serial + 5) + 1,
          "one commit per cycle through the barrier");
    // one stream commits on consecutive cycles
    allocate(serial + 7, ALLOC_TRANSLATE, 7, 1'b0, a);
    allocate(serial + 8, ALLOC_TRANSLATE, 7, 1'b0, b);
    allocate(serial + 9, ALLOC_TRANSLATE, 7, 1'b0, c);
    land(0, a, serial + 7, STATUS_TRANSLATED, 1'b1);
    land(1, b, serial + 8, STATUS_TRANSLATED, 1'b1);
    land(2, c, serial + 9, STATUS_TRANSLATED, 1'b1);
    step(6);
    grant(c);
    step();
    grant(b);
    step();
    grant(a);
    step(8);
    check(commit_edge(serial + 8) == commit_edge(serial + 7) + 1 && commit_edge(serial + 9) == commit_edge(serial + 8) + 1,
          "one stream commits on consecutive cycles");
    // ordered entries of different streams, all owned together, commit on consecutive cycles
    for (int i = 0; i < 4; i++) begin
      allocate(serial + 10 + i, ALLOC_TRANSLATE, 10 + i, 1'b1, ordered_entry[i]);
    end
    for (int i = 0; i < 4; i++) begin
      land(i, ordered_entry[i], serial + 10 + i, STATUS_TRANSLATED, 1'b1);
    end
    step(6);
    for (int i = 3; i >= 0; i--) begin
      grant(ordered_entry[i]);
      step();
    end
    step(8);
    for (int i = 1; i < 4; i++) begin
      check(commit_edge(serial + 10 + i) == commit_edge(serial + 9 + i) + 1, "ordered entries commit on consecutive cycles");
    end
  endtask

  // alarm: nothing is loaded while prefetch_stop is high
  task automatic test_alarm();
    int serial = 800;
    int a;
    int b;
    int released;
    $display("test: prefetch stop");
    reset_tracker();
    allocate(serial, ALLOC_TRANSLATE, 1, 1'b0, a);
    allocate(serial + 1, ALLOC_TRANSLATE, 2, 1'b0, b);
    fabric_ready = 1'b0;
    land(0, a, serial, STATUS_TRANSLATED, 1'b1);
    step(2);
    check(fabric_valid && fabric_tag == 6'(a), "request shown");
    prefetch_stop = 1'b1;
    land(1, b, serial + 1, STATUS_TRANSLATED, 1'b1);
    step(3);
    check(fabric_valid && fabric_tag == 6'(a), "shown request stays during the stop");
    fabric_ready = 1'b1;
    step(6);
    check(!fabric_valid && loads_of(b) == 0, "nothing loaded while stopped");
    grant(a);
    step(6);
    check(commit_loads.size() == 1, "commits go on during the stop");
    prefetch_stop = 1'b0;
    released = edge_number + 1;
    step(2);
    check(load_edge(b, 0) == released, "issue resumes at the first edge after the stop falls");
    check(stop_violations == 0, "no load while prefetch_stop is high");
  endtask

  // replays and a waiting first request: the unpaid replay
  task automatic test_unpaid();
    int serial = 900;
    int e0;
    int e1;
    int e2;
    int e3;
    int blocker;
    int earlier;
    $display("test: unpaid replay");
    reset_tracker();
    // an older entry of the stream that stays untranslated keeps e0 from committing
    allocate(serial + 9, ALLOC_TRANSLATE, 1, 1'b0, blocker);
    allocate(serial, ALLOC_TRANSLATE, 1, 1'b0, e0);
    allocate(serial + 1, ALLOC_TRANSLATE, 1, 1'b0, e1);
    allocate(serial + 2, ALLOC_TRANSLATE, 9, 1'b0, e2);
    step();
    own(e0, serial, 0);
    grant(e0);
    step(2);
    // another stream's request holds the port, then e1 lands as a hit
    fabric_ready = 1'b0;
    land(1, e2, serial + 2, STATUS_TRANSLATED, 1'b1);
    step(2);
    land(2, e1, serial + 1, STATUS_TRANSLATED, 1'b1);
    snoop(1, line_of(serial));
    step(4);
    check(dut.replay[e0] && dut.first_hit[e1], "replay and hit first request waiting");
    earlier = fabric_loads.size();
    fabric_ready = 1'b1;
    step();
    fabric_ready = 1'b0;
    step();
    check(fabric_loads.size() == earlier + 1 && fabric_loads[earlier].tag == e0, "replay goes ahead of the hit once");
    // alloc_valid stays low, so the idle request port pays the pass and no gap is forced
    check(hold_edges.size() == 0 && dut.u_prefetch.unpaid, "replay unpaid, paid by the idle request port without a pulse");
    snoop(2, line_of(serial));
    step(4);
    check(dut.replay[e0] && dut.first_hit[e1], "second replay waits with the hit");
    fabric_ready = 1'b1;
    step(3);
    check(fabric_loads.size() == earlier + 3, "two more loads");
    if (fabric_loads.size() == earlier + 3) begin
      check(fabric_loads[earlier + 1].tag == e1 && fabric_loads[earlier + 2].tag == e0, "hit goes before the second replay");
    end
    check(hold_edges.size() == 0, "no pulse");
    check(!dut.u_prefetch.unpaid, "unpaid flag cleared at a free slot without hits");
    // replays go ahead of fill first requests without debt
    allocate(serial + 3, ALLOC_TRANSLATE, 9, 1'b0, e3);
    step();
    snoop(3, line_of(serial + 1));
    step(2);
    land(0, e3, serial + 3, STATUS_TRANSLATED, 1'b0);
    step(4);
    earlier = fabric_loads.size() - 2;
    check(fabric_loads.size() >= earlier + 2 && fabric_loads[earlier].tag == e1 && fabric_loads[earlier + 1].tag == e3, "replay before a fill request");
    check(hold_edges.size() == 0, "no pulse for a fill request");
  endtask

  // response back-pressure: nothing dropped, order kept
  task automatic test_response_queue();
    int serial = 1000;
    int entry;
    int sent;
    $display("test: snoop response queue");
    reset_tracker();
    allocate(serial, ALLOC_TRANSLATE, 1, 1'b0, entry);
    own(entry, serial, 0);
    snoop_response_ready = 1'b0;
    sent = 0;
    for (int i = 0; i < 12; i++) begin
      if (!pin_snoop_valid) begin
        if (sent < 8) begin
          snoop(sent, sent == 2 ? line_of(serial) : line_of(2000 + i));
          sent++;
        end
      end
      step();
    end
    check(!snoop_ready, "snoop link stops while responses wait");
    check(sent - int'(pin_snoop_valid) == 3, $sformatf("three snoops taken while responses wait (%0d)", sent - int'(pin_snoop_valid)));
    snoop_response_ready = 1'b1;
    for (int i = 0; i < 30; i++) begin
      if (!pin_snoop_valid && sent < 8) begin
        snoop(sent, line_of(2000 + i));
        sent++;
      end
      step();
    end
    check(responses.size() == 8, $sformatf("every snoop answered (%0d)", responses.size()));
    foreach (responses[i]) begin
      check(responses[i].id == i, "responses in snoop order");
      check(responses[i].given_up == (i == 2), "given-up flag kept in the queue");
    end
  endtask

  // commit_ready low stalls without loss
  task automatic test_commit_stall();
    int serial = 1100;
    int entry;
    $display("test: commit stall");
    reset_tracker();
    commit_ready = 1'b0;
    for (int i = 0; i < 6; i++) begin
      allocate(serial + i, ALLOC_FAULT, i, 1'b0, entry);
    end
    step(10);
    check(commit_transfers.size() == 0, "nothing transferred while not ready");
    commit_ready = 1'b1;
    step(10);
    check(commit_transfers.size() == 6, "all commits after the stall");
    foreach (commit_transfers[i]) begin
      check(commit_transfers[i].serial == serial + i, "order kept through the stall");
    end
  endtask

  // the ring fills and allocation waits for the oldest slot
  task automatic test_ring_full();
    int serial = 1200;
    int entry;
    int first;
    $display("test: ring full");
    reset_tracker();
    allocate(serial, ALLOC_TRANSLATE, 1, 1'b0, first);
    for (int i = 1; i < DEPTH; i++) begin
      allocate(serial + i, ALLOC_INVALIDATE, 2, 1'b0, entry);
    end
    step(2);
    check(alloc_free == 3'd0 && alloc_entry == 6'(first), "ring full with the tail at the oldest entry");
    done_valid = 1'b1;
    done_entry = 6'(first + 1);
    step(8);
    check(alloc_free == 3'd0, "tail never skips past an occupied slot");
    land(0, first, serial, STATUS_FAULT, 1'b1);
    step();
    while (commit_loads.size() == 0) begin
      step();
    end
    step();
    check(alloc_free == 3'd1, "slot freed by a commit counted from the edge after the load");
    step(6);
    check(alloc_free == 3'd2, $sformatf("two free slots from the tail (%0d)", alloc_free));
  endtask

  // the entries of the next two allocations stay until alloc_valid takes them
  task automatic test_held_picks();
    int serial = 1300;
    int entry;
    int head;
    int next;
    int commits;
    $display("test: held picks");
    reset_tracker();
    head = int'(alloc_entry);
    next = int'(alloc_entry_next);
    check(head != next, "two different entries held after reset");
    step(5);
    check(int'(alloc_entry) == head && int'(alloc_entry_next) == next, "held entries unchanged while nothing is allocated");

    // a taken entry is replaced by the next one, and the search goes on after the last pick
    allocate(serial, ALLOC_FAULT, 31, 1'b0, entry);
    check(entry == head, "allocation takes alloc_entry");
    check(int'(alloc_entry) == next, "alloc_entry takes alloc_entry_next at the allocation");
    check(int'(alloc_entry_next) == (next + 1) % DEPTH,
          $sformatf("entry %0d picked after entry %0d with every entry free", alloc_entry_next, next));
    serial++;

    // commits free an entry at every edge while nothing is allocated
    commit_ready = 1'b0;
    for (int i = 0; i < 10; i++) begin
      allocate(serial, ALLOC_FAULT, 31, 1'b0, entry);
      serial++;
    end
    commits = 0;
    head = int'(alloc_entry);
    next = int'(alloc_entry_next);
    commit_ready = 1'b1;
    repeat (16) begin
      int loads = commit_loads.size();
      step();
      if (commit_loads.size() > loads) commits++;
      check(int'(alloc_entry) == head && int'(alloc_entry_next) == next,
            $sformatf("held entries %0d and %0d moved to %0d and %0d while commits freed entries", head, next,
                      alloc_entry, alloc_entry_next));
    end
    check(commits >= 8, $sformatf("%0d commit loads while the picks were held", commits));
    allocate(serial, ALLOC_FAULT, 31, 1'b0, entry);
    check(entry == head && int'(alloc_entry) == next, "held entries taken in order after the commits");
    settle();
  endtask

  initial begin
    string wanted;
    if (!$value$plusargs("test=%s", wanted)) begin
      wanted = "all";
    end
    if (wanted == "all" || wanted == "basic") test_basic();
    if (wanted == "all" || wanted == "kinds") test_kinds();
    if (wanted == "all" || wanted == "replay_mask") test_replay_mask();
    if (wanted == "all" || wanted == "stale_grant") test_stale_grant();
    if (wanted == "all" || wanted == "replay_limits") test_replay_limits();
    if (wanted == "all" || wanted == "issue_and_mark") test_issue_and_mark();
    if (wanted == "all" || wanted == "cancel") test_cancel();
    if (wanted == "all" || wanted == "late_snoop") test_late_snoop();
    if (wanted == "all" || wanted == "ordering") test_ordering();
    if (wanted == "all" || wanted == "alarm") test_alarm();
    if (wanted == "all" || wanted == "unpaid") test_unpaid();
    if (wanted == "all" || wanted == "response_queue") test_response_queue();
    if (wanted == "all" || wanted == "commit_stall") test_commit_stall();
    if (wanted == "all" || wanted == "ring_full") test_ring_full();
    if (wanted == "all" || wanted == "held_picks") test_held_picks();
    check(late_snoops == 0, "every snoop registered one edge after its transfer");
    if (checks == 0) begin
      failures++;
      $display("FAIL: no test ran for %s", wanted);
    end
    if (failures == 0) begin
      $display("PASS tracker unit depth %0d: %0d checks", DEPTH, checks);
    end else begin
      $display("FAIL tracker unit depth %0d: %0d of %0d checks failed", DEPTH, failures, checks);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
