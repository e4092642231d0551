`timescale 1ns / 1ps

module caladesi_tb;

  import caladesi_pkg::*;
  import caladesi_model::*;
  import mesh_stop_control::*;
  import fabric_control::*;
  import walker_control::*;
  import droop_control_settings::*;

  // clocks and resets
  localparam int CORE_RESET_CYCLES = 41;
  real period_ns = 1.25;
  int seed = 1;
  string test = "workload";

  logic clk = 1'b0;
  logic sensor_clk = 1'b0;
  logic rst_n = 1'b0;
  logic sensor_rst_n = 1'b0;
  logic scan_enable = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  logic request_valid;
  logic request_ready;
  logic [127:0] request_header;
  logic commit_valid;
  logic commit_ready;
  logic [127:0] commit_header;
  logic [1:0] commit_status;
  logic fabric_valid;
  logic fabric_ready;
  logic [5:0] fabric_tag;
  logic [45:0] fabric_line;
  logic snoop_valid;
  logic snoop_ready;
  logic [3:0] snoop_id;
  logic [45:0] snoop_line;
  logic snoop_response_valid;
  logic snoop_response_ready;
  logic [3:0] snoop_response_id;
  logic snoop_response_given_up;
  logic grant_valid;
  logic grant_ready;
  logic [5:0] grant_tag;
  logic walk_valid;
  logic walk_ready;
  logic [4:0] walk_id;
  logic [15:0] walk_requester;
  logic [35:0] walk_page;
  logic fill_valid;
  logic fill_ready;
  logic [4:0] fill_id;
  logic [39:0] fill_frame;
  logic fill_read;
  logic fill_write;
  logic fill_fault;

  caladesi_iopt dut (
    .clk(clk),
    .rst_n(rst_n),
    .sensor_clk(sensor_clk),
    .sensor_rst_n(sensor_rst_n),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_header(request_header),
    .commit_valid(commit_valid),
    .commit_ready(commit_ready),
    .commit_header(commit_header),
    .commit_status(commit_status),
    .fabric_valid(fabric_valid),
    .fabric_ready(fabric_ready),
    .fabric_tag(fabric_tag),
    .fabric_line(fabric_line),
    .snoop_valid(snoop_valid),
    .snoop_ready(snoop_ready),
    .snoop_id(snoop_id),
    .snoop_line(snoop_line),
    .snoop_response_valid(snoop_response_valid),
    .snoop_response_ready(snoop_response_ready),
    .snoop_response_id(snoop_response_id),
    .snoop_response_given_up(snoop_response_given_up),
    .grant_valid(grant_valid),
    .grant_ready(grant_ready),
    .grant_tag(grant_tag),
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
    .fill_fault(fill_fault)
  );

  mesh_stop u_mesh_stop (
    .clk(clk),
    .rst_n(rst_n),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_header(request_header),
    .commit_valid(commit_valid),
    .commit_ready(commit_ready)
  );

  fabric_model u_fabric (
    .clk(clk),
    .rst_n(rst_n),
    .fabric_valid(fabric_valid),
    .fabric_ready(fabric_ready),
    .fabric_tag(fabric_tag),
    .fabric_line(fabric_line),
    .snoop_valid(snoop_valid),
    .snoop_ready(snoop_ready),
    .snoop_id(snoop_id),
    .snoop_line(snoop_line),
    .snoop_response_valid(snoop_response_valid),
    .snoop_response_ready(snoop_response_ready),
    .grant_valid(grant_valid),
    .grant_ready(grant_ready),
    .grant_tag(grant_tag)
  );

  walker_model u_walker (
    .clk(clk),
    .rst_n(rst_n),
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
    .fill_fault(fill_fault)
  );

  droop_control u_droop (
    .sensor_clk(sensor_clk)
  );

  // core clock from the plusarg, sensor clock offset so that no edges coincide
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 sensor_clk = ~sensor_clk;
  end

  // port events by edge, for the directed cases that check edges
  bit edge_log_on;
  longint ready_low_edges[$];
  longint stall_edges[$];
  logic [51:0] walk_key[32];
  longint fill_edge[logic [51:0]];

  function automatic void log_edge();
    if (walk_valid && walk_ready) walk_key[walk_id] = {walk_requester, walk_page};
    if (fill_valid && fill_ready) fill_edge[walk_key[fill_id]] = cycle;
    if (!edge_log_on) return;
    if (!request_ready) ready_low_edges.push_back(cycle);
    if (fabric_valid && !fabric_ready) stall_edges.push_back(cycle);
  endfunction

  function automatic void start_edge_log();
    ready_low_edges.delete();
    stall_edges.delete();
    edge_log_on = 1;
  endfunction

  // scoreboard
  always @(posedge clk) begin
    port_sample_t s;
    s.rst_n = rst_n;
    s.request_valid = request_valid;
    s.request_ready = request_ready;
    s.request_header = request_header;
    s.commit_valid = commit_valid;
    s.commit_ready = commit_ready;
    s.commit_header = commit_header;
    s.commit_status = commit_status;
    s.fabric_valid = fabric_valid;
    s.fabric_ready = fabric_ready;
    s.fabric_tag = fabric_tag;
    s.fabric_line = fabric_line;
    s.snoop_valid = snoop_valid;
    s.snoop_ready = snoop_ready;
    s.snoop_id = snoop_id;
    s.snoop_line = snoop_line;
    s.response_valid = snoop_response_valid;
    s.response_ready = snoop_response_ready;
    s.response_id = snoop_response_id;
    s.response_given_up = snoop_response_given_up;
    s.grant_valid = grant_valid;
    s.grant_ready = grant_ready;
    s.grant_tag = grant_tag;
    s.walk_valid = walk_valid;
    s.walk_ready = walk_ready;
    s.walk_id = walk_id;
    s.walk_requester = walk_requester;
    s.walk_page = walk_page;
    s.fill_valid = fill_valid;
    s.fill_ready = fill_ready;
    s.fill_id = fill_id;
    s.fill_frame = fill_frame;
    s.fill_read = fill_read;
    s.fill_write = fill_write;
    s.fill_fault = fill_fault;
    step(s, $realtime);
    log_edge();
    if (!core_in_reset && pending.size() > 0 && cycle - last_commit_edge > 3000 && cycle - reset_rise_edge > 3000) begin
      fail($sformatf("no commit for 3000 cycles with requests outstanding (alarm %0d, droop %h)", alarm_state, droop_target));
      last_commit_edge = cycle;
    end
  end

  always @(negedge rst_n) if (cycle > 0) core_reset_begin();
  always @(posedge rst_n) core_reset_end($realtime);
  always @(negedge sensor_rst_n) if (cycle > 0) sensor_reset_begin($realtime);
  always @(posedge sensor_rst_n) sensor_reset_end($realtime);

  // ports after rst_n falls
  // Edge 1 is the first edge after the fall, at which the first synchronizer flop takes the pin. The top's readys and
  // walk_valid are gated with the synchronized reset and are low after edge 2, and the tracker's valids, one partition
  // reset register further on, after edge 3. Each port is sampled after every edge until the pin rises. The RTL's
  // flop never resolves late, so +first_stage_late is given only with a synchronizer model that can, and moves every
  // port one edge later.
  int reset_port_low_after[8] = '{2, 2, 2, 2, 2, 3, 3, 3};
  int reset_port_last_high[8];
  int reset_port_high_early[8];
  int reset_port_high_to_edge[8];
  int core_resets_watched;

  function automatic logic [7:0] reset_ports();
    return {snoop_response_valid, fabric_valid, commit_valid, walk_valid, fill_ready, grant_ready, snoop_ready,
            request_ready};
  endfunction

  function automatic string reset_port_name(int port);
    case (port)
      0: return "request_ready";
      1: return "snoop_ready";
      2: return "grant_ready";
      3: return "fill_ready";
      4: return "walk_valid";
      5: return "commit_valid";
      6: return "fabric_valid";
      default: return "snoop_response_valid";
    endcase
  endfunction

  task automatic watch_reset_ports();
    int edge_number = 0;
    bit high[8];
    core_resets_watched++;
    while (!rst_n) begin
      logic [7:0] ports;
      @(posedge clk);
      edge_number++;
      @(negedge clk);
      ports = reset_ports();
      for (int p = 0; p < 8; p++) begin
        if (ports[p] === 1'b0) continue;
        if (edge_number > reset_port_last_high[p]) reset_port_last_high[p] = edge_number;
        if (edge_number >= reset_port_low_after[p])
          fail($sformatf("%s high after edge %0d of a core reset, low from edge %0d on", reset_port_name(p), edge_number,
                         reset_port_low_after[p]));
        else high[p] = 1;
        if (edge_number == reset_port_low_after[p] - 1) reset_port_high_to_edge[p]++;
      end
    end
    for (int p = 0; p < 8; p++) if (high[p]) reset_port_high_early[p]++;
  endtask

  always @(negedge rst_n) if (cycle > 0) fork watch_reset_ports(); join_none

  // transfers that the block takes while rst_n is low, by edge after the fall
  typedef struct {
    int link;
    int edge_number;
    int tag;
  } reset_take_t;

  int reset_edge;
  reset_take_t reset_takes[$];
  bit dropped_seq[int];

  always @(negedge rst_n) reset_edge = 0;

  always @(posedge clk) begin
    if (!rst_n && cycle > 0) begin
      reset_edge++;
      if (request_valid && request_ready) reset_takes.push_back('{0, reset_edge, int'(request_header[95:72])});
      if (snoop_valid && snoop_ready) reset_takes.push_back('{1, reset_edge, int'(snoop_id)});
      if (grant_valid && grant_ready) reset_takes.push_back('{2, reset_edge, int'(grant_tag)});
      if (fill_valid && fill_ready) reset_takes.push_back('{3, reset_edge, int'(fill_id)});
    end
    if (rst_n && commit_valid && commit_ready && dropped_seq.exists(int'(commit_header[95:72])))
      fail($sformatf("header sequence %0d, offered while rst_n was low, committed after the reset",
                     int'(commit_header[95:72])));
  end

  // watchdog
  initial begin
    #(period_ns * 160000.0);
    fail("watchdog: run did not finish");
    $finish(0);
  end

  // stimulus helpers
  int next_seq = 1;
  logic [15:0] requesters[64];
  logic [51:0] workload_keys[$];

  function automatic logic [51:0] key_for(logic [15:0] requester, logic [25:0] upper, logic [9:0] target);
    logic [51:0] key = {requester, upper, 10'b0};
    key[9:0] = target ^ hash_of(key);
    return key;
  endfunction

  function automatic logic [127:0] memory_header(logic [51:0] key, logic [5:0] offset, bit write, bit relaxed,
                                                 bit id_ordered);
    logic [63:0] address = {16'b0, key[35:0], offset, 6'($urandom)};
    logic [127:0] header = make_header(write ? KIND_WRITE : KIND_READ, key[51:36], address, relaxed, id_ordered,
                                       next_seq, 8'($urandom));
    next_seq++;
    return header;
  endfunction

  bit send_first;

  function automatic int send(logic [127:0] header);
    if (send_first) request_queue.push_front(header);
    else request_queue.push_back(header);
    return int'(header[95:72]);
  endfunction

  function automatic int send_memory(logic [51:0] key, bit write = 0, bit relaxed = 0, bit id_ordered = 1);
    logic [5:0] offset = 6'($urandom);
    int tries = 0;
    while (line_in_use(0, key, offset) && tries < 64) begin
      offset = offset + 6'd1;
      tries++;
    end
    foreach (request_queue[i])
      if (request_queue[i][111:96] == key[51:36] && request_queue[i][47:12] == key[35:0]
          && request_queue[i][11:6] == offset)
        offset = offset + 6'd17;
    return send(memory_header(key, offset, write, relaxed, id_ordered));
  endfunction

  function automatic int send_config(logic [3:0] kind, logic [7:0] number, logic [31:0] data,
                                     logic [51:0] key = '0);
    logic [63:0] address = {16'b0, key[35:0], 12'b0};
    logic [127:0] header;
    if (kind == KIND_REGISTER_WRITE || kind == KIND_REGISTER_READ) address = {32'($urandom), data};
    header = make_header(kind, key[51:36], address, 1'($urandom), 1'($urandom), next_seq, number);
    next_seq++;
    return send(header);
  endfunction

  function automatic int register_write(logic [7:0] number, logic [31:0] value);
    return send_config(KIND_REGISTER_WRITE, number, value);
  endfunction

  function automatic int register_read(logic [7:0] number);
    return send_config(KIND_REGISTER_READ, number, 32'($urandom));
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(int limit = 4000);
    int waited = 0;
    while ((request_queue.size() > 0 || !drained() || grants_waiting.size() > 0 || fills_waiting.size() > 0
            || snoop_queue.size() > 0 || request_valid || snoop_valid || grant_valid || fill_valid || walk_valid)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain in %0d cycles (%0d headers outstanding, %0d queued, %0d grants, %0d fills, %0d snoop responses)",
                     limit, pending.size(), request_queue.size(), grants_waiting.size(), fills_waiting.size(),
                     responses_expected.size() + snoops_unmatched.size()));
  endtask

  task automatic wait_for_commit(int seq, int limit = 2000);
    int waited = 0;
    while (!is_committed(seq) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("sequence %0d did not commit in %0d cycles", seq, limit));
  endtask

  task automatic wait_for_request(int seq, int count = 1, int limit = 500);
    int waited = 0;
    while (load_count(seq) < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("sequence %0d did not make %0d fabric requests in %0d cycles", seq, count, limit));
  endtask

  task automatic wait_ready(int limit = 1000);
    int waited = 0;
    while (!request_ready && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_alarm(int state, int limit = 400);
    int waited = 0;
    while (alarm_state != state && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("alarm did not reach state %0d", state));
  endtask

  // resets at the specification's minimum lengths, starting between edges
  task automatic core_reset(int length = CORE_RESET_CYCLES, real start_ns = -1.0);
    if (start_ns < 0.0) #($urandom_range(1000) * period_ns / 1000.0);
    else #(start_ns);
    rst_n = 1'b0;
    #(length * period_ns);
    queue_core_accesses();
    rst_n = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    if (first_accesses && !(request_valid && snoop_valid))
      fail("bench: no access offered in the first cycle after the reset");
  endtask

  task automatic sensor_reset();
    #($urandom_range(1000) * 0.01);
    sensor_rst_n = 1'b0;
    #40.0;
    queue_sensor_accesses();
    sensor_rst_n = 1'b1;
  endtask

  // accesses waiting on the links as a reset ends, so they are offered in its first cycle
  bit first_accesses = 1;
  bit first_key_valid;
  logic [51:0] first_key;

  // the key is remapped inside the reset, so a hit on a row the sweep missed commits a stale frame
  function automatic void queue_core_accesses();
    if (!first_accesses) return;
    first_key = workload_keys[$urandom_range(workload_keys.size() - 1)];
    first_key_valid = 1;
    remap(first_key, 1, 1, 0);
    void'(send_memory(first_key));
    void'(register_read(8'd1));
    snoop_queue.push_back({20'hdead1, 26'($urandom)});
  endfunction

  function automatic void queue_sensor_accesses();
    if (!first_accesses) return;
    send_first = 1;
    void'(register_read(8'd4));
    void'(register_read(8'd2));
    send_first = 0;
  endfunction

  task automatic check_first_access();
    if (first_key_valid && walk_count(first_key) == 0)
      fail($sformatf("first request after the reset, key %h, sent no walk", first_key));
    first_key_valid = 0;
  endtask

  // droop stamps: a new level every sensor cycle, so a readout names the sensor edge that took it
  bit stamping;
  int sensor_edges;
  int stamps_checked;

  always @(posedge sensor_clk) begin
    sensor_edges++;
    if (stamping) droop_target = {2'b0, 8'(sensor_edges), ~8'(sensor_edges)};
  end

  function automatic bit stamp_phase(int seq, output int phase);
    logic [31:0] value;
    phase = -1;
    if (!is_committed(seq)) return 0;
    value = by_seq[seq].commit_header[31:0];
    if (!value[31] || value[7:0] != ~value[15:8]) return 0;
    phase = (int'(value[15:8]) + 1) % 8;
    return 1;
  endfunction

  task automatic find_strobe(output int phase);
    int seq;
    stamping = 1;
    #300.0;
    seq = register_read(8'd2);
    wait_for_commit(seq);
    if (!stamp_phase(seq, phase)) begin
      fail($sformatf("READOUT %h is no droop stamp", by_seq[seq].commit_header[31:0]));
      phase = 0;
    end
  endtask

  task automatic check_stamp(int seq, int phase);
    int taken;
    if (!stamp_phase(seq, taken)) return;
    stamps_checked++;
    if (taken != phase)
      fail($sformatf("READOUT stamp %h taken at sensor edge %0d of 8, readouts are taken at edge %0d",
                     by_seq[seq].commit_header[31:0], taken, phase));
  endtask

  task automatic stop_stamps(int checked);
    stamping = 0;
    if (stamps_checked < checked) fail($sformatf("%0d of %0d READOUT reads showed a stamp", stamps_checked, checked));
    stamps_checked = 0;
  endtask

  task automatic wait_strobe(int phase);
    do @(negedge sensor_clk); while (sensor_edges % 8 != phase);
  endtask

  // sensor edge at the last release
  int release_sensor_edge;

  always @(posedge rst_n) release_sensor_edge = sensor_edges;
  always @(posedge sensor_rst_n) release_sensor_edge = sensor_edges;

  // readout taken after the last release
  task automatic check_fresh_stamp(int seq);
    int taken;
    int age;
    logic [31:0] value = by_seq[seq].commit_header[31:0];
    if (!stamp_phase(seq, taken)) begin
      fail($sformatf("READOUT %h after a reset is no droop stamp", value));
      return;
    end
    taken = int'(value[15:8]) + 1;
    age = (taken - release_sensor_edge) & 255;
    if (age == 0 || age >= 128)
      fail($sformatf("READOUT stamp %h taken at sensor edge %0d, read after the reset released at edge %0d", value,
                     taken & 255, release_sensor_edge & 255));
  endtask

  // THRESHOLD's reset value at the sensor
  // The raised level lies below the reset value and above every value that the reset runs write before a core reset.
  task automatic check_reset_threshold();
    int seq;
    logic [17:0] level = droop_target;
    set_droop(18'h0_8000);
    #50.0;
    seq = register_read(8'd4);
    wait_for_commit(seq);
    if (by_seq[seq].commit_header[31:0] !== 32'h0)
      fail($sformatf("ALARM %h at droop level 08000 after a core reset, THRESHOLD's reset value is %h",
                     by_seq[seq].commit_header[31:0], THRESHOLD_RESET));
    set_droop(level);
    #30.0;
  endtask

  task automatic flip(string macro_path, int row, logic [127:0] mask);
    int waited = 0;
    caladesi_tb_hooks::flip_instance = macro_path;
    caladesi_tb_hooks::flip_row = row;
    caladesi_tb_hooks::flip_mask = mask;
    caladesi_tb_hooks::flip_armed = 1'b1;
    while (caladesi_tb_hooks::flip_armed && waited < 20) begin
      @(posedge clk);
      waited++;
    end
    if (caladesi_tb_hooks::flip_armed) begin
      fail($sformatf("SRAM fault hook not taken by %s", macro_path));
      caladesi_tb_hooks::flip_armed = 1'b0;
    end
  endtask

  function automatic void set_droop(logic [17:0] level);
    droop_target = level;
  endfunction

  task automatic settle_threshold(logic [31:0] value);
    void'(register_write(8'd1, value));
    drain();
    #400.0;
  endtask

  // the workload's requesters and keys: every key in a set of its own
  // Consecutive requesters put two in each stream, as the sustained workload does.
  task automatic build_keys(int per_requester, bit consecutive = 0);
    workload_keys.delete();
    for (int i = 0; i < 64; i++) requesters[i] = consecutive ? 16'(i) : 16'(i * 37 + 16'h0101);
    for (int n = 0; n < 64 * per_requester; n++) begin
      logic [9:0] target = {2'(n % 4), 8'(n / 4 * 3 + 1)};
      workload_keys.push_back(key_for(requesters[n % 64], 26'(n * 13 + 5), target));
    end
  endtask

  task automatic warm_keys();
    foreach (workload_keys[i]) void'(send_memory(workload_keys[i], 0, 1, 0));
    drain();
  endtask

  function automatic logic [51:0] random_key();
    return workload_keys[$urandom_range(workload_keys.size() - 1)];
  endfunction

  // background traffic: hits, a share of misses, snoops and configuration
  bit traffic_on;
  int traffic_percent = 100;
  int snoop_period = 32;
  int miss_percent;
  int config_percent;
  int ordered_percent;
  int cold_counter;

  task automatic traffic();
    int count = 0;
    while (traffic_on) begin
      @(negedge clk);
      if (!rst_n) continue;
      count++;
      if (request_queue.size() < 2 && $urandom_range(99) < traffic_percent) begin
        int choice = $urandom_range(99);
        if (choice < config_percent) begin
          case ($urandom_range(3))
            0: void'(register_read(8'($urandom_range(6))));
            1: void'(register_write(8'd1, 32'h0002_0000));
            2: void'(send_config(KIND_PAGE_INVALIDATE, 0, 0, key_for(16'hbeef, 26'(cold_counter), 10'h3ff)));
            default: void'(register_read(8'd0));
          endcase
        end else if (choice < config_percent + miss_percent) begin
          cold_counter++;
          void'(send_memory(key_for(16'(16'h7000 + cold_counter % 97), 26'(cold_counter + 16'h100),
                                    10'($urandom)), 1'($urandom), 0, 1));
        end else begin
          bit ordered = $urandom_range(99) < ordered_percent;
          void'(send_memory(random_key(), 1'($urandom), 0, !ordered));
        end
      end
      if (snoop_period > 0 && count % snoop_period == 0) begin
        logic [45:0] line;
        if (held_line(line)) snoop_queue.push_back(line);
        else snoop_queue.push_back({20'hdead0, 26'($urandom)});
      end
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1;
    fork
      traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    cycles(2);
  endtask

  function automatic void quiet_links();
    request_gap_percent = 0;
    commit_stall_percent = 0;
    commit_hold = 0;
    fabric_stall_percent = 0;
    fabric_hold = 0;
    grant_gap_percent = 0;
    snoop_gap_percent = 0;
    response_stall_percent = 0;
    response_hold = 0;
    walk_stall_percent = 0;
    fill_gap_percent = 0;
  endfunction

  // errors register expected from what the bench saw
  task automatic check_errors_register(int corrected_low, int corrected_high, int errors_low, int errors_high);
    int seq;
    errors_mode = 3;
    errors_expected_low = {16'(errors_low), 16'(corrected_low)};
    errors_expected_high = {16'(errors_high), 16'(corrected_high)};
    seq = register_read(8'd3);
    wait_for_commit(seq);
  endtask

  function automatic bit transferred(int seq);
    return by_seq.exists(seq);
  endfunction

  task automatic wait_transferred(int seq, int limit = 1000);
    int waited = 0;
    while (!transferred(seq) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("sequence %0d not taken by the request link", seq));
  endtask

  task automatic wait_walks(logic [51:0] key, int count, int limit = 800);
    int waited = 0;
    while (walk_count(key) < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("key %h: %0d walks seen, %0d expected", key, walk_count(key), count));
  endtask

  task automatic wait_grants(int seq, int count, int limit = 200);
    int waited = 0;
    while (grant_count(seq) < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("sequence %0d: %0d grants, %0d expected", seq, grant_count(seq), count));
  endtask

  task automatic wait_matched(int count, int limit = 200);
    int waited = 0;
    while (snoop_log.size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("snoop %0d was not matched in %0d cycles", count, limit));
  endtask

  // one snoop on a line, returned as the scoreboard matched it
  task automatic snoop_once(logic [45:0] line, output snoop_t outcome);
    int mark = snoop_log.size();
    snoop_queue.push_back(line);
    wait_matched(mark + 1);
    outcome = snoop_log[mark];
  endtask

  function automatic logic [51:0] key_of_other_stream(logic [51:0] key, int from);
    for (int i = from; i < workload_keys.size(); i++)
      if (stream_of(workload_keys[i][51:36]) != stream_of(key[51:36])) return workload_keys[i];
    fail("bench: no key of another stream");
    return workload_keys[0];
  endfunction

  function automatic logic [51:0] key_in_bank(int bank, int index);
    int found = 0;
    foreach (workload_keys[i])
      if (hash_of(workload_keys[i])[9:8] == 2'(bank)) begin
        if (found == index) return workload_keys[i];
        found++;
      end
    return workload_keys[0];
  endfunction

  // warm keys of one bank that the scoreboard expects to hit
  function automatic void keys_that_hit(int bank, int count, inout logic [51:0] keys[$]);
    foreach (workload_keys[i])
      if (count > 0 && hash_of(workload_keys[i])[9:8] == 2'(bank) && expect_hit(workload_keys[i])) begin
        keys.push_back(workload_keys[i]);
        count--;
      end
    if (count > 0) fail($sformatf("bench: %0d too few warm keys in bank %0d", count, bank));
  endfunction

  // hits of both south banks in turn, so each bank takes a lookup every other edge
  function automatic void south_keys(int count, inout logic [51:0] keys[$]);
    logic [51:0] bank0[$];
    logic [51:0] bank1[$];
    keys_that_hit(0, count, bank0);
    keys_that_hit(1, count, bank1);
    for (int i = 0; i < bank0.size() && i < bank1.size(); i++) begin
      keys.push_back(bank0[i]);
      keys.push_back(bank1[i]);
    end
  endfunction

  // a request offered at every edge, or one every few edges, on the keys in turn
  int train[$];

  task automatic offer_train(logic [51:0] keys[$], int count, int spacing = 1);
    train.delete();
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      while (spacing == 1 && request_queue.size() >= 2) @(negedge clk);
      train.push_back(send_memory(keys[i % keys.size()], 0, 0, 1));
      repeat (spacing - 1) @(negedge clk);
    end
  endtask

  function automatic longint designed_edge(int seq);
    return by_seq[seq].transfer_edge + (hash_of(by_seq[seq].key)[9] ? 10 : 8);
  endfunction

  // request_ready low while the train was offered
  function automatic void train_gaps(inout longint gaps[$]);
    longint first = by_seq[train[0]].transfer_edge;
    longint last = by_seq[train[train.size() - 1]].transfer_edge;
    foreach (ready_low_edges[i])
      if (ready_low_edges[i] >= first && ready_low_edges[i] <= last) gaps.push_back(ready_low_edges[i]);
  endfunction

  // The hits of the train are replayed through a select that takes the oldest waiting hit at every edge from its
  // designed edge on. Edges at which a hit waited and nothing was loaded with the register free go to idle, and edges
  // at which another request was loaded while a hit waited go to passes.
  task automatic check_hit_order(inout longint idle[$], inout longint passes[$]);
    int hits[$];
    int waiting[$];
    int loaded_at[longint];
    bit in_train[int];
    bit stalled[longint];
    int next = 0;
    longint last = 0;

    foreach (train[i]) begin
      int seq = train[i];
      int place = hits.size();
      if (!by_seq.exists(seq) || !by_seq[seq].hit_expected) begin
        fail($sformatf("bench: train sequence %0d is no hit", seq));
        continue;
      end
      if (load_count(seq) == 0) begin
        fail($sformatf("hit sequence %0d of the train never shown", seq));
        continue;
      end
      in_train[seq] = 1;
      if (by_seq[seq].load_edges[0] > last) last = by_seq[seq].load_edges[0];
      while (place > 0 && designed_edge(hits[place - 1]) > designed_edge(seq)) place--;
      hits.insert(place, seq);
    end
    if (hits.size() == 0) return;
    foreach (by_seq[seq])
      foreach (by_seq[seq].load_edges[i])
        if (by_seq[seq].load_edges[i] >= designed_edge(hits[0])) loaded_at[by_seq[seq].load_edges[i]] = seq;
    foreach (stall_edges[i]) stalled[stall_edges[i]] = 1;

    for (longint k = designed_edge(hits[0]); k <= last; k++) begin
      while (next < hits.size() && designed_edge(hits[next]) <= k) begin
        if (by_seq[hits[next]].load_edges[0] >= designed_edge(hits[next])) waiting.push_back(hits[next]);
        next++;
      end
      if (loaded_at.exists(k) && in_train.exists(loaded_at[k]) && loaded_at[k] != (waiting.size() > 0 ? waiting[0] : -1)) begin
        int seq = loaded_at[k];
        if (designed_edge(seq) > k)
          fail($sformatf("hit sequence %0d shown at edge %0d, before its designed edge %0d", seq, k, designed_edge(seq)));
        else
          fail($sformatf("hit sequence %0d shown at edge %0d while older hit sequence %0d waited from edge %0d", seq, k,
                         waiting[0], designed_edge(waiting[0])));
        for (int i = 0; i < waiting.size(); i++)
          if (waiting[i] == seq) begin
            waiting.delete(i);
            break;
          end
        continue;
      end
      if (waiting.size() == 0) continue;
      if (!loaded_at.exists(k)) begin
        if (!stalled.exists(k)) idle.push_back(k);
      end else if (loaded_at[k] == waiting[0]) begin
        void'(waiting.pop_front());
      end else begin
        passes.push_back(k);
      end
    end
  endtask

  // sustained workload
  task automatic run_workload();
    real rate;
    build_keys(4, 1);
    warm_keys();
    traffic_percent = 100;
    snoop_period = 32;
    ordered_percent = 0;
    replay_timing_check = 1;
    start_traffic();
    cycles(1000);
    window_start = cycle;
    window_end = cycle + 4096;
    window_commits = 0;
    fork ready_low_causes(); join_none
    cycles(4100);
    stop_traffic();
    replay_timing_check = 0;
    rate = real'(window_commits) / 4096.0;
    $display("FIGURE commit_rate %0.4f", rate);
    $display("workload: %0d of %0d snoops given up, %0d replays with a free slot, %0d of them at once", snoops_given_up,
             snoops_given_up + snoops_clear, replays_due, replays_at_once);
    if (snoops_given_up == 0) fail("no workload snoop met a held line");
    if (replays_due == 0)
      fail("bench: no workload replay found the fabric request register free, so none was checked");
  endtask

  // cycles of request_ready low in the commit-rate window, by cause
  // This is a print for reading the margin per seed, not a check. A cycle with request_ready low at edge g is put
  // down to the first cause in this order that the ports show:
  // * a forced gap, when a replay or walk-translated first request went ahead of a waiting hit at edge g - 11
  // * a full bank, when the requests taken for one bank in the edges before g - 1 that reach its queue register (two
  //   south, three north) or its result (six south, eight north), and two more, exceed its four queue entries or its
  //   miss registers
  // * a full tracker, when the headers taken up to edge g - 1, less those loaded into the commit port by edge g - 3,
  //   hold every entry
  // The tracker's count is rebuilt from the request and commit links because alloc_free reaches no port.
  task automatic ready_low_causes();
    int queue_span[4] = '{2, 2, 3, 3};
    int result_span[4] = '{6, 6, 8, 8};
    longint base = window_start - 32;
    int size = int'(window_end - window_start) + 64;
    bit waiting[] = new[size];
    bit passed[] = new[size];
    int taken[] = new[4 * size];
    int transfers[] = new[size];
    int loads[] = new[size];
    int held = 0;
    int forced = 0;
    int full_bank = 0;
    int full_tracker = 0;
    int other = 0;
    int passes = 0;
    int low = 0;

    start_edge_log();
    while (cycle < window_end) @(posedge clk);
    edge_log_on = 0;

    // headers taken and committed, requests taken by bank, and hits waiting, by edge
    foreach (by_seq[seq]) begin
      request_record r = by_seq[seq];
      longint t = r.transfer_edge - base;
      if (t >= size || (r.committed && r.commit_edge < base)) continue;
      if (t < 0) held++;
      else transfers[t]++;
      if (r.committed && r.commit_edge - base < size) loads[r.commit_edge - base]++;
      if (t >= 0 && r.is_memory) taken[hash_of(r.key)[9:8] * size + t]++;
      if (r.hit_expected) begin
        longint shown = r.load_edges.size() > 0 ? r.load_edges[0] : base + size;
        for (longint k = designed_edge(seq); k < shown; k++)
          if (k >= base && k - base < size) waiting[k - base] = 1;
      end
    end
    for (int k = 1; k < size; k++) begin
      transfers[k] += transfers[k - 1];
      loads[k] += loads[k - 1];
    end

    // replays and walk-translated first requests loaded while a hit waited
    foreach (by_seq[seq])
      foreach (by_seq[seq].load_edges[i]) begin
        longint k = by_seq[seq].load_edges[i] - base;
        if (k >= 0 && k < size && waiting[k] && (i > 0 || !by_seq[seq].hit_expected)) passed[k] = 1;
      end
    for (int k = 32; k < size - 32; k++) if (passed[k]) passes++;

    foreach (ready_low_edges[i]) begin
      int g = int'(ready_low_edges[i] - base);
      bit bank_full = 0;
      if (g < 32 || g >= size - 32) continue;
      low++;
      for (int b = 0; b < 4; b++) begin
        int queued = 0;
        int looked_up = 0;
        for (int t = g - 1 - queue_span[b]; t < g - 1; t++) queued += taken[b * size + t];
        for (int t = g - 1 - result_span[b]; t < g - 1; t++) looked_up += taken[b * size + t];
        if (queued + 2 > 4 || looked_up + 2 > MISS_REGISTERS) bank_full = 1;
      end
      if (passed[g - 11]) forced++;
      else if (bank_full) full_bank++;
      else if (held + transfers[g - 1] - loads[g - 3] >= TRACKER_DEPTH) full_tracker++;
      else other++;
    end
    $display("workload: request_ready low in %0d of %0d cycles: %0d forced gaps after %0d passes of waiting hits, %0d with a bank full, %0d with all %0d tracker entries taken, %0d other",
             low, window_end - window_start, forced, passes, full_bank, full_tracker, TRACKER_DEPTH, other);
  endtask

  // snoop-to-replay and grant-to-replay distances seen at the ports
  int snoop_to_replay = -1;
  int grant_to_replay = -1;

  // an entry marked with three requests outstanding, then snooped again
  task automatic replay_at_three(logic [51:0] key);
    int a;
    int b;
    int given;
    logic [45:0] line;
    snoop_t outcome;
    a = send_memory(key);
    wait_for_request(a);
    line = line_of_seq(a);
    held_lines[line] = 1;
    for (int count = 2; count <= 3; count++) begin
      snoop_once(line, outcome);
      wait_for_request(a, count);
      if (count == 2) snoop_to_replay = int'(by_seq[a].load_edges[1] - outcome.transfer_edge);
    end
    snoop_once(line, outcome);
    cycles(12);
    if (load_count(a) != 3) fail($sformatf("entry with three requests outstanding made %0d", load_count(a)));

    // a younger entry of the stream holding another line
    b = send_memory(key);
    wait_for_request(b);
    wait_grants(b, 1);
    if (line_of_seq(b) == line) fail("bench: younger entry on the snooped line");
    given = snoops_given_up;
    snoop_once(line, outcome);
    if (!outcome.given_up || snoops_given_up != given + 1)
      fail("snoop on an entry waiting for replay at three requests was not given up");
    wait_for_request(b, 2);
    cycles(12);
    if (load_count(a) != 3) fail("replay issued with three requests outstanding");

    // the first grant lets the replay go
    release_line(line);
    wait_for_request(a, 4);
    if (by_seq[a].load_edges[3] <= by_seq[a].grant_edges[0])
      fail($sformatf("replay at edge %0d ahead of the grant at edge %0d that brought the count below three",
                     by_seq[a].load_edges[3], by_seq[a].grant_edges[0]));
    grant_to_replay = int'(by_seq[a].load_edges[3] - by_seq[a].grant_edges[0]);
    wait_for_commit(b);
    $display("replay: replay %0d edges after its snoop, %0d edges after the grant below three", snoop_to_replay,
             grant_to_replay);
  endtask

  // a grant for the only request of an entry reaching it at the edge of a replay mark
  task automatic grant_meets_mark(int first_index);
    int aim;
    int aligned = 0;
    if (snoop_to_replay < 0 || grant_to_replay < 0) begin
      fail("grant and mark sweep has no calibration");
      return;
    end
    aim = snoop_to_replay - grant_to_replay;
    for (int trial = 0; trial < 14; trial++) begin
      int offset = aim - 3 + trial % 7;
      int a;
      int mark;
      logic [45:0] line;
      snoop_t outcome;
      a = send_memory(workload_keys[first_index + trial]);
      wait_for_request(a);
      line = line_of_seq(a);
      held_lines[line] = 1;
      cycles(30);

      // grant and snoop leave the fabric model after the same two edges
      mark = snoop_log.size();
      @(negedge clk);
      if (offset >= 0) begin
        snoop_queue.push_back(line);
        repeat (offset) @(negedge clk);
        release_line(line);
      end else begin
        release_line(line);
        repeat (-offset) @(negedge clk);
        snoop_queue.push_back(line);
      end
      wait_matched(mark + 1);
      wait_grants(a, 1);
      outcome = snoop_log[mark];
      if (outcome.given_up) begin
        wait_for_request(a, 2);
        if (by_seq[a].grant_edges[0] - outcome.transfer_edge == aim) aligned++;
      end
      wait_for_commit(a);
    end
    $display("replay: grant and mark at one edge in %0d of 14 trials", aligned);
    if (aligned == 0) fail("no trial brought a grant and a replay mark to one edge");
  endtask

  // an unpaid replay with fabric_ready low, then a second snoop before the first request goes
  task automatic replay_ahead_of_first(logic [51:0] key);
    int a;
    int b;
    int x;
    int blocker;
    int low = 0;
    logic [45:0] line;
    logic [45:0] blocked_line;
    snoop_t outcome;

    // an older header of another stream, never granted, keeps the ordered entry owned
    blocker = send_memory(key_of_other_stream(key, 30));
    wait_for_request(blocker);
    blocked_line = line_of_seq(blocker);
    held_lines[blocked_line] = 1;
    a = send_memory(key, 0, 0, 0);
    wait_for_request(a);
    wait_grants(a, 1);
    line = line_of_seq(a);

    // another stream's request stuck in the fabric request register
    @(negedge clk);
    fabric_hold = 1;
    x = send_memory(key_of_other_stream(key, 40));
    wait_for_request(x);
    b = send_memory(key);
    wait_transferred(b);
    cycles(16);
    if (load_count(b) != 0) fail("bench: first request issued with the fabric request register full");
    snoop_once(line, outcome);
    cycles(2);

    // one cycle of fabric_ready
    @(negedge clk);
    fabric_hold = 0;
    @(negedge clk);
    fabric_hold = 1;
    repeat (12) begin
      @(posedge clk);
      if (!request_ready) low++;
    end
    if (load_count(a) != 2 || load_count(b) != 0)
      fail($sformatf("after one free slot: %0d requests of the replayed entry, %0d of the waiting one",
                     load_count(a), load_count(b)));
    // an idle request link pays the replay, so at most one cycle is held
    if (low > 1) fail($sformatf("request_ready low for %0d cycles after one unpaid replay", low));

    // the held cycle has passed the select by now
    cycles(12);
    snoop_once(line, outcome);
    if (!outcome.given_up) fail("second snoop on a replaying entry was not given up");
    cycles(2);
    @(negedge clk);
    fabric_hold = 0;
    wait_for_request(b);
    wait_for_request(a, 3);
    if (by_seq[b].load_edges[0] > by_seq[a].load_edges[2])
      fail($sformatf("first request at edge %0d passed by a second replay at edge %0d", by_seq[b].load_edges[0],
                     by_seq[a].load_edges[2]));
    release_line(blocked_line);
    drain();
  endtask

  // two replays of one entry within a run of south hits, one a cycle
  task automatic second_replay_in_stream(logic [51:0] key);
    logic [51:0] south[$];
    int worst = 0;
    foreach (workload_keys[i])
      if (!hash_of(workload_keys[i])[9] && stream_of(workload_keys[i][51:36]) != stream_of(key[51:36]))
        south.push_back(workload_keys[i]);
    for (int trial = 0; trial < 8; trial++) begin
      int a;
      int hits[$];
      logic [45:0] line;
      a = send_memory(key);
      wait_for_request(a);
      line = line_of_seq(a);
      held_lines[line] = 1;
      for (int i = 0; i < 40; i++) begin
        @(negedge clk);
        hits.push_back(send_memory(south[(trial * 7 + i) % south.size()]));
        if (i == 16 || i == 19 + trial) snoop_queue.push_back(line);
      end
      wait_for_request(a, 3);
      release_line(line);
      drain();
      if (load_count(a) != 3) fail($sformatf("entry snooped twice in a run of hits made %0d requests", load_count(a)));
      foreach (hits[i]) begin
        request_record r = by_seq[hits[i]];
        int latency;
        if (!r.hit_expected) continue;
        latency = int'(r.load_edges[0] - r.transfer_edge);
        if (latency > worst) worst = latency;
        if (latency > 9)
          fail($sformatf("south hit sequence %0d shown %0d edges after its request, passed by two replays", r.seq, latency));
      end
    end
    $display("replay: south hits around two replays of one entry shown within %0d edges", worst);
  endtask

  // one replay passing a waiting hit, with its gap counted at each edge from one before the pass to eleven after it
  // A gap counted at edge y stands for no transfer at edge y - 2, so the transfer missing at edge g is counted at g + 2.
  // A pass is paid without a forced gap when its gap is counted at the edge of the pass or at one of the nine edges
  // after it. Otherwise replay_hold pulses at the ninth edge after the pass and request_ready is low for the transfer
  // at the eleventh.
  task automatic repayment_window();
    logic [51:0] keys[$];
    logic [51:0] key;
    bit train_streams[32];
    bit covered[int];
    int paid = 0;
    int forced_once = 0;
    int first_window = 99;
    int last_window = -99;
    south_keys(4, keys);
    foreach (keys[i]) train_streams[stream_of(keys[i][51:36])] = 1;
    key = keys[0];
    foreach (workload_keys[i])
      if (!train_streams[stream_of(workload_keys[i][51:36])]) key = workload_keys[i];
    if (train_streams[stream_of(key[51:36])]) fail("bench: no key outside the streams of the train");

    for (int trial = 0; trial < 13; trial++) begin
      int a;
      int offset = trial;
      int window;
      longint pass;
      longint missing[$];
      longint forced[$];
      longint first;
      longint last;
      longint idle[$];
      longint passes[$];
      bit transfer_at[longint];
      logic [45:0] line;

      a = send_memory(key);
      wait_for_request(a);
      line = line_of_seq(a);
      held_lines[line] = 1;
      cycles(4);
      start_edge_log();
      fork
        offer_train(keys, 48);
        begin
          cycles(20);
          @(negedge clk);
          snoop_queue.push_back(line);
        end
        begin
          cycles(20 + offset);
          @(negedge clk);
          request_pause = 1;
          @(negedge clk);
          request_pause = 0;
        end
      join
      foreach (train[i]) wait_for_commit(train[i]);
      edge_log_on = 0;
      release_line(line);
      drain();

      // the pass, the missing transfer and the forced one
      if (load_count(a) != 2) begin
        fail($sformatf("entry snooped once among hits made %0d fabric requests", load_count(a)));
        continue;
      end
      pass = by_seq[a].load_edges[1];
      check_hit_order(idle, passes);
      if (passes.size() != 1 || passes[0] != pass || idle.size() != 0) begin
        fail($sformatf("%0d requests ahead of waiting hits and %0d idle edges around one replay at edge %0d",
                       passes.size(), idle.size(), pass));
        continue;
      end
      foreach (train[i]) transfer_at[by_seq[train[i]].transfer_edge] = 1;
      first = by_seq[train[0]].transfer_edge;
      last = by_seq[train[train.size() - 1]].transfer_edge;
      foreach (ready_low_edges[i]) if (ready_low_edges[i] >= first && ready_low_edges[i] <= last) forced.push_back(ready_low_edges[i]);
      for (longint e = first; e <= last; e++) begin
        bit low = 0;
        foreach (forced[i]) if (forced[i] == e) low = 1;
        if (!transfer_at.exists(e) && !low) missing.push_back(e);
      end
      if (missing.size() != 1) begin
        fail($sformatf("bench: %0d request transfers missing from the train, one paused", missing.size()));
        continue;
      end

      // the gap is counted two edges after the missing transfer
      window = int'(missing[0] + 2 - pass);
      if (window < -2 || window > 12) continue;
      covered[window] = 1;
      if (window < first_window) first_window = window;
      if (window > last_window) last_window = window;
      if (window >= 0 && window <= 9) paid++;
      else forced_once++;
      if (window >= 0 && window <= 9) begin
        if (forced.size() != 0)
          fail($sformatf("request_ready low at edge %0d after a pass at edge %0d paid by a gap counted %0d edges after it",
                         forced[0], pass, window));
      end else if (forced.size() != 1 || forced[0] != pass + 11)
        fail($sformatf("%0d forced gaps, the first at edge %0d, for a pass at edge %0d whose gap was counted %0d edges after it, one at edge %0d expected",
                       forced.size(), forced.size() > 0 ? forced[0] : -1, pass, window, pass + 11));
    end
    for (int window = 0; window <= 10; window++)
      if (!covered.exists(window)) fail($sformatf("bench: no trial counted the gap %0d edges after the pass", window));
    $display("replay: one pass with its gap counted %0d to %0d edges after it, %0d trials paid by the gap, %0d with a forced gap",
             first_window, last_window, paid, forced_once);
  endtask

  // X and Y of one stream owned and committing back to back, with a snoop on X's line registered at the edge before
  // X's commit load, when X is in the read register and Y in the select register
  // The match cancels X's load and empties both registers, so Y is marked and replayed with X and commits after it.
  task automatic snoop_cancels_stream_pair(logic [51:0] key);
    int settle = -1;
    int aligned = 0;
    for (int trial = 0; trial < 17; trial++) begin
      int x;
      int y;
      int mark;
      int offset;
      longint granted;
      longint t;
      logic [45:0] line;
      snoop_t outcome;

      x = send_memory(key);
      wait_for_request(x);
      line = line_of_seq(x);
      held_lines[line] = 1;
      y = send_memory(key);
      wait_for_request(y);
      wait_grants(y, 1);
      cycles(4);
      mark = snoop_log.size();
      @(negedge clk);

      // the first trial finds the distance from X's grant to its commit load
      if (trial == 0) begin
        release_line(line);
        wait_for_commit(y);
        settle = int'(by_seq[x].commit_edge - by_seq[x].grant_edges[0]);
        if (by_seq[y].commit_edge != by_seq[x].commit_edge + 1)
          fail($sformatf("bench: owned entry of the stream committed %0d edges behind the older one, not 1",
                         by_seq[y].commit_edge - by_seq[x].commit_edge));
        continue;
      end

      // sweep the snoop around the edge two before X's load
      offset = settle - 2 + (trial - 1) % 8 - 4;
      if (offset <= 0) begin
        snoop_queue.push_back(line);
        repeat (-offset) @(negedge clk);
        release_line(line);
      end else begin
        release_line(line);
        repeat (offset) @(negedge clk);
        snoop_queue.push_back(line);
      end
      wait_matched(mark + 1);
      wait_grants(x, 1);
      outcome = snoop_log[mark];
      granted = by_seq[x].grant_edges[0];
      wait_for_commit(y);
      wait_for_commit(x);
      t = outcome.transfer_edge;
      if (t - granted != settle - 2) continue;
      aligned++;
      if (!outcome.given_up) fail("snoop at X's commit load was not given up");
      if (load_count(x) != 2 || load_count(y) != 2)
        fail($sformatf("snoop at a commit load left %0d requests of the cancelled entry and %0d of the younger one in its stream",
                       load_count(x), load_count(y)));
      if (by_seq[x].commit_edge <= t + 4 || by_seq[y].commit_edge <= t + 4)
        fail($sformatf("commits at edges %0d and %0d after a snoop at edge %0d emptied the commit pipeline",
                       by_seq[x].commit_edge - t, by_seq[y].commit_edge - t, t));
    end
    $display("replay: snoop at the commit load of an entry with a younger one of its stream behind it in %0d of 16 trials",
             aligned);
    if (aligned == 0) fail("bench: no trial brought the snoop to the commit load edge");
  endtask

  // snoops and replays
  task automatic run_replay();
    int a;
    int b;
    int c;
    int given;
    int clear;
    int stale;
    logic [51:0] key;
    logic [45:0] line;
    build_keys(1);
    warm_keys();

    // snoop on a requested entry
    key = workload_keys[3];
    given = snoops_given_up;
    a = send_memory(key);
    wait_for_request(a);
    snoop_queue.push_back(line_of_seq(a));
    wait_for_request(a, 2);
    drain();
    if (snoops_given_up != given + 1) fail("snoop on a requested line was not given up");

    // owned entries behind an older one of their stream
    key = workload_keys[5];
    given = snoops_given_up;
    a = send_memory(key);
    wait_for_request(a);
    held_lines[line_of_seq(a)] = 1;
    b = send_memory(key);
    c = send_memory(key);
    wait_for_request(b);
    wait_for_request(c);
    wait_grants(b, 1);
    wait_grants(c, 1);
    snoop_queue.push_back(line_of_seq(b));
    wait_for_request(b, 2);
    wait_for_request(c, 2);
    if (load_count(a) != 1) fail("older entry replayed by a snoop on a younger one");
    wait_grants(b, 2);
    wait_grants(c, 2);
    snoop_queue.push_back(line_of_seq(a));
    wait_for_request(a, 2);
    wait_for_request(b, 3);
    wait_for_request(c, 3);
    release_line(line_of_seq(a));
    drain();
    if (snoops_given_up != given + 2) fail("snoops on owned lines were not given up");

    // stale grant: the first grant returns after the snoop and before the new grant
    grant_delay_min = 20;
    grant_delay_max = 20;
    stale = stale_grants;
    for (int i = 0; i < 4; i++) begin
      a = send_memory(workload_keys[8 + i]);
      wait_for_request(a);
      cycles(i);
      snoop_queue.push_back(line_of_seq(a));
      wait_for_request(a, 2);
      wait_for_commit(a);
    end
    grant_delay_min = 16;
    grant_delay_max = 24;
    drain();
    if (stale_grants < stale + 4) fail("stale grant order not produced");

    // counts at three, a grant meeting a mark, and replays passing first requests
    replay_at_three(workload_keys[20]);
    drain();
    grant_meets_mark(24);
    drain();
    replay_ahead_of_first(workload_keys[21]);
    second_replay_in_stream(key_in_bank(0, 10));
    repayment_window();
    snoop_cancels_stream_pair(workload_keys[30]);
    drain();

    // snoop on an entry whose replay the alarm holds off
    given = snoops_given_up;
    a = send_memory(workload_keys[14]);
    wait_for_request(a);
    line = line_of_seq(a);
    held_lines[line] = 1;
    set_droop(18'h2_1000);
    wait_alarm(1);
    cycles(8);
    snoop_queue.push_back(line_of_seq(a));
    cycles(30);
    snoop_queue.push_back(line_of_seq(a));
    cycles(30);
    if (load_count(a) != 1) fail("replay issued during the alarm");
    set_droop(18'h0_0100);
    wait_alarm(0);
    wait_for_request(a, 2);
    release_line(line);
    drain();
    if (snoops_given_up != given + 2) fail("snoop on an entry waiting for replay was not given up");

    // snoop on a header waiting on the commit port
    clear = snoops_clear;
    commit_hold = 1;
    a = send_memory(workload_keys[17]);
    wait_for_commit(a);
    b = send(memory_header(workload_keys[17], by_seq[a].header[11:6] + 6'd1, 0, 0, 1));
    wait_for_request(b);
    wait_grants(b, 1);
    cycles(4);
    snoop_queue.push_back(line_of_seq(a));
    cycles(20);
    if (load_count(b) != 1) fail("younger entry replayed by a snoop on a committed line");
    commit_hold = 0;
    drain();
    if (snoops_clear != clear + 1) fail("snoop on a committed header was given up");

    // snoops meeting grants, commits and replays in one cycle
    snoop_period = 3;
    traffic_percent = 70;
    start_traffic();
    cycles(2500);
    stop_traffic();
    if (coincidences == 0) fail("no snoop met a grant, a commit and a replay in one cycle");
    $display("replay: %0d stale grants, %0d snoops with grant, commit and replay together", stale_grants, coincidences);
  endtask

  // eight lost slots among south hits offered at every edge, from fabric_ready low or from an alarm of one sensor cycle
  // Each lost slot is paid at once by one cycle of request_ready low, so no request transfers at the edge two after
  // it, and the hits behind the last missing transfer find no backlog.
  task automatic stall_among_hits(bit alarm);
    logic [51:0] keys[$];
    longint idle[$];
    longint passes[$];
    longint lost[$];
    longint gaps[$];
    longint rise = -1;
    int discounted = 0;
    int worst = 0;
    int worst_raw = 0;
    string cause = alarm ? "alarm" : "fabric_ready low";

    south_keys(4, keys);
    start_edge_log();
    fork
      offer_train(keys, 64);
      begin
        cycles(24);
        if (alarm) begin
          @(posedge sensor_clk);
          set_droop(18'h0_0900);
          @(posedge sensor_clk);
          rise = cycle;
          set_droop(18'h0_0100);
        end else begin
          @(negedge clk);
          fabric_hold = 1;
          repeat (8) @(negedge clk);
          fabric_hold = 0;
        end
      end
    join
    drain();
    edge_log_on = 0;
    if (alarm) wait_alarm(0);

    // lost slots: the alarm's are the edges at which nothing was loaded while a hit waited
    check_hit_order(idle, passes);
    if (passes.size() > 0)
      fail($sformatf("%0d requests loaded ahead of waiting hits with no replay or walk outstanding, the first at edge %0d",
                     passes.size(), passes[0]));
    if (alarm) lost = idle;
    else begin
      lost = stall_edges;
      foreach (idle[i])
        fail($sformatf("nothing loaded at edge %0d while a hit waited and the fabric request register was free", idle[i]));
    end
    if (lost.size() != 8 || lost[lost.size() - 1] - lost[0] != 7)
      fail($sformatf("%0d lost slots from edge %0d to %0d for eight cycles of %s", lost.size(),
                     lost.size() > 0 ? lost[0] : -1, lost.size() > 0 ? lost[lost.size() - 1] : -1, cause));
    if (alarm && lost.size() > 0 && (lost[0] < rise + 3 || lost[0] > rise + 4))
      fail($sformatf("select first stopped %0d edges after the alarm rose", lost[0] - rise));

    // one missing transfer two edges after each lost slot, and no other
    train_gaps(gaps);
    if (gaps.size() != lost.size())
      fail($sformatf("request_ready low in %0d cycles for %0d lost slots", gaps.size(), lost.size()));
    foreach (gaps[i])
      if (i < lost.size() && gaps[i] != lost[i] + 2)
        fail($sformatf("missing request transfer at edge %0d for the lost slot at edge %0d", gaps[i], lost[i]));

    // every hit of the train, stall edges left out of its count
    foreach (train[i]) begin
      request_record r = by_seq[train[i]];
      int counted = r.counted_edges;
      int raw = int'(r.load_edges[0] - r.transfer_edge);
      if (counted > worst) worst = counted;
      if (raw > worst_raw) worst_raw = raw;
      if (raw > counted) discounted++;
    end
    $display("%s: %0d lost slots from edge %0d, %0d missing transfers, train hits shown within %0d edges, %0d counted without stall edges (%0d hits waited across stall edges)",
             test, lost.size(), lost.size() > 0 ? lost[0] : -1, gaps.size(), worst_raw, worst, discounted);
    if (discounted == 0) fail("bench: no hit of the train waited across a stall edge");
  endtask

  // droop alarm
  task automatic run_alarm();
    int commits_before;
    int responses_before;
    int seq;
    sensor_power_up_release(18'h3_0000);

    build_keys(2);
    warm_keys();
    settle_threshold(32'h0000_0800);
    snoop_period = 32;
    start_traffic();
    for (int round = 0; round < 6; round++) begin
      cycles(120);

      // a backlog of translated requests when the alarm rises
      fabric_hold = 1;
      cycles(24);
      @(posedge sensor_clk);
      set_droop(18'h0_0900);
      #7.0;
      fabric_hold = 0;
      wait_alarm(1);
      commits_before = commits;
      responses_before = snoops_given_up + snoops_clear;
      cycles(round == 0 ? 400 : 40 + 8 * round);
      if (round == 0) begin
        if (commits == commits_before) fail("no commit while the alarm was held");
        if (snoops_given_up + snoops_clear == responses_before) fail("no snoop answered while the alarm was held");
        seq = register_read(8'd4);
        cycles(40);
      end
      set_droop(18'h0_0100);
      wait_alarm(0);
    end

    // toggled
    for (int i = 0; i < 12; i++) begin
      set_droop(18'h0_0900);
      #(20.0 + $urandom_range(40));
      set_droop(18'h0_0100);
      #(20.0 + $urandom_range(40));
    end
    cycles(100);
    stop_traffic();
    drain();
    seq = register_read(8'd4);
    wait_for_commit(seq);
    stall_among_hits(1);
    if (alarm_measurements == 0) fail("no alarm rise met waiting prefetch candidates");
    $display("FIGURE alarm_to_stop_cycles %0d", worst_alarm_to_stop);
  endtask

  // seven misses on a key whose walk is owned by the last of eight miss registers
  // Seven other keys take the lower registers first and are released, so each later miss on the key lands below the
  // walk's owner, behind waiters of the same key.
  task automatic join_below_owner();
    logic [51:0] owner = key_for(16'h2c00, 26'h3c0, {2'd1, 8'h70});
    logic [51:0] others[$];
    int seqs[$];
    int waiting[$];
    for (int i = 0; i < 7; i++) begin
      others.push_back(key_for(16'h2c01 + 16'(i), 26'(16'h3c1 + i), {2'd1, 8'(8'h71 + i)}));
      held_keys[others[i]] = 1;
      seqs.push_back(send_memory(others[i], 0, 1, 0));
    end
    held_keys[owner] = 1;
    void'(send_memory(owner, 0, 1, 0));
    wait_walks(owner, 1);
    foreach (others[i]) held_keys.delete(others[i]);
    foreach (seqs[i]) wait_for_commit(seqs[i]);
    for (int i = 0; i < 7; i++) waiting.push_back(send_memory(owner, 1'(i % 2), 1, 0));
    foreach (waiting[i]) wait_transferred(waiting[i]);
    cycles(20);
    held_keys.delete(owner);
    drain();
    foreach (waiting[i])
      if (!is_committed(waiting[i])) fail($sformatf("miss %0d of seven waiting on one walk never committed", i));
    if (walk_count(owner) != 1)
      fail($sformatf("eight misses on key %h sent %0d walks, one expected", owner, walk_count(owner)));
  endtask

  // translations, invalidations and fills
  task automatic run_translation();
    logic [51:0] key;
    logic [51:0] other;
    logic [127:0] header;
    int a;
    int b;
    int walks;
    int measured;
    build_keys(1);
    warm_keys();

    // two misses on one key share a walk
    key = key_for(16'h2222, 26'h11, 10'h045);
    a = send_memory(key);
    b = send_memory(key, 1);
    drain();
    if (walk_count(key) != 1) fail($sformatf("two misses on one key sent %0d walks", walk_count(key)));
    join_below_owner();

    // invalidations passing an outstanding walk
    for (int global = 0; global < 2; global++) begin
      key = key_for(16'h2300 + 16'(global), 26'h21, 10'h0a0 + 10'(global));
      key_delay[key] = global ? 700 : 150;
      a = send_memory(key);
      wait_walks(key, 1);
      key_delay.delete(key);
      remap(key, 1, 1, 0);
      cycles(3);
      if (global) void'(send_config(KIND_GLOBAL_INVALIDATE, 0, 0));
      else void'(send_config(KIND_PAGE_INVALIDATE, 0, 0, key));
      b = send_memory(key);
      wait_walks(key, 2);
      drain(3000);
      b = send_memory(key);
      b = send_memory(key, 1);
      drain();
      if (global) warm_keys();
    end

    // a fill and an invalidation of one set in adjacent cycles
    key = key_for(16'h2400, 26'h31, 10'h123);
    other = key_for(16'h2401, 26'h32, 10'h123);
    for (int offset = -3; offset <= 6; offset++) begin
      a = send_memory(key);
      drain();
      held_keys[other] = 1;
      walks = walk_count(other);
      b = send_memory(other);
      wait_walks(other, walks + 1);
      remap(key, 1, 1, 0);
      cycles(2);
      if (offset < 0) begin
        held_keys.delete(other);
        cycles(-offset);
        void'(send_config(KIND_PAGE_INVALIDATE, 0, 0, key));
      end else begin
        void'(send_config(KIND_PAGE_INVALIDATE, 0, 0, key));
        cycles(offset);
        held_keys.delete(other);
      end
      drain();
      a = send_memory(key);
      a = send_memory(other, 1);
      drain();
      void'(send_config(KIND_PAGE_INVALIDATE, 0, 0, other));
      drain();
    end

    // faulting fills install nothing
    key = key_for(16'h2500, 26'h41, 10'h2f0);
    define_translation(key, 1, 1, 1);
    a = send_memory(key);
    b = send_memory(key, 1);
    drain();
    walks = walk_count(key);
    a = send_memory(key);
    drain();
    if (walk_count(key) != walks + 1) fail($sformatf("a faulting fill was installed (%0d walks, then %0d)", walks, walk_count(key)));

    // permissions
    key = key_for(16'h2501, 26'h42, 10'h2f1);
    define_translation(key, 1, 0, 0);
    a = send_memory(key, 1);
    b = send_memory(key, 0);
    drain();
    a = send_memory(key, 1);
    b = send_memory(key, 0);
    drain();
    key = key_for(16'h2502, 26'h43, 10'h2f2);
    define_translation(key, 0, 1, 0);
    a = send_memory(key, 0);
    b = send_memory(key, 1);
    drain();

    // upper address bits and reserved kinds
    header = memory_header(workload_keys[0], 6'd1, 0, 0, 1);
    header[63:48] = 16'h0001;
    void'(send(header));
    header = memory_header(workload_keys[1], 6'd2, 1, 0, 1);
    header[63] = 1'b1;
    void'(send(header));
    for (int kind = 2; kind < 16; kind++) begin
      if (kind >= 8 && kind <= 11) continue;
      header = memory_header(workload_keys[kind], 6'd3, 0, 0, 1);
      header[127:124] = 4'(kind);
      void'(send(header));
    end
    drain();

    // sets one bit apart, and invalidations back to back
    neighbour_sets();
    invalidation_burst();
    set_overflow();

    // lookups queued behind a row write that has waited for the srams
    for (int bank = 0; bank < 2; bank++) row_write_behind_hits(bank);
    for (int bank = 2; bank < 4; bank++) page_stream_behind_fill(bank);

    // seven and eight walks outstanding in one bank, then hits there while the fills write their rows
    for (int count = 7; count <= 8; count++) begin
      logic [51:0] cold[$];
      int hits[$];
      int expected = 0;
      int ready_cycles = 0;
      for (int i = 0; i < count; i++) begin
        cold.push_back(key_for(16'h2600 + 16'(i) + 16'(count * 16), 26'h51, {2'd1, 8'(i * 5 + 7)}));
        held_keys[cold[i]] = 1;
        void'(send_memory(cold[i], 0, 1, 0));
      end
      foreach (cold[i]) wait_walks(cold[i], 1);
      measured = hits_measured;
      hits.push_back(send_memory(key_in_bank(1, count), 0, 1, 0));
      repeat (40) begin
        @(posedge clk);
        if (request_ready) ready_cycles++;
      end
      if (count == 8 && (ready_cycles > 0 || transferred(hits[0])))
        fail($sformatf("request_ready high %0d cycles with eight lookups in flight in one bank", ready_cycles));
      if (count == 7 && !transferred(hits[0])) fail("hit held back with seven lookups in flight in its bank");
      foreach (cold[i]) held_keys.delete(cold[i]);
      for (int i = 0; i < 12; i++) hits.push_back(send_memory(key_in_bank(1, i), 0, 1, 0));
      drain();
      foreach (hits[i]) if (by_seq[hits[i]].hit_expected) expected++;
      if (expected < 10 || hits_measured != measured + expected)
        fail($sformatf("%0d of %0d hits around the fills measured", hits_measured - measured, expected));
    end

    fill_window_cases();
    replacement_order();
  endtask

  // replacement order from reset
  // The lookups go one at a time, so that each fill is installed before the next lookup reads the set.
  task automatic replacement_order();
    int order[12] = '{2, 3, 4, 5, 0, 1, 4, 5, 0, 1, 2, 3};
    bit walks[12] = '{0, 0, 0, 0, 1, 1, 0, 0, 0, 0, 1, 1};
    core_reset();
    wait_ready();
    drain();
    check_first_access();
    for (int bank = 0; bank < 4; bank++) begin
      logic [51:0] keys[8];
      int ack;
      for (int i = 0; i < 8; i++) keys[i] = key_for(16'h2e00 + 16'(bank * 8 + i), 26'(16'h800 + i), {2'(bank), 8'h6d});

      // ways 0 to 3 empty, then full
      for (int i = 0; i < 4; i++) lookup_alone(keys, i, 1, "into an empty way");
      held_keys[keys[7]] = 1;
      void'(send_memory(keys[7], 0, 1, 0));
      wait_walks(keys[7], 1);
      ack = send_config(KIND_PAGE_INVALIDATE, 0, 0, keys[7]);
      wait_transferred(ack);
      cycles(30);
      held_keys.delete(keys[7]);
      drain();

      // ways 0 and 1 by the pointer, then every key twice
      lookup_alone(keys, 4, 1, "into a full set");
      lookup_alone(keys, 5, 1, "into a full set");
      foreach (order[i]) lookup_alone(keys, order[i], walks[i], $sformatf("as lookup %0d of 12", i + 1));
      lookup_alone(keys, 7, 1, "after its walk was marked");
    end
  endtask

  // one lookup alone, walk or hit
  task automatic lookup_alone(logic [51:0] keys[8], int index, bit walk, string step);
    int walks = walk_count(keys[index]);
    void'(send_memory(keys[index], 1'($urandom), 1, 0));
    drain();
    cycles(8);
    if (walk_count(keys[index]) - walks != int'(walk)) begin
      string seen = "hit";
      string expected = "a hit";
      if (walk_count(keys[index]) > walks) seen = "walked";
      if (walk) expected = "a walk";
      fail($sformatf("key %0d of set %h %s %s, the replacement order from reset gives %s", index, hash_of(keys[index]),
                     seen, step, expected));
    end
  endtask

  // a fill's row write waiting behind hits in one south bank, one lookup a cycle
  // The filled key has no read permission, so its header commits at once and the tracker keeps allocating. Two page
  // invalidations, which take no bank credit, fill the cycles that the credits would leave free.
  task automatic row_write_behind_hits(int bank);
    int held = 0;
    for (int delay = 4; delay <= 10; delay++) begin
      logic [51:0] cold = key_for(16'h2900 + 16'(bank), 26'(16'h91 + delay), {2'(bank), 8'(8'ha0 + delay)});
      int walks[$];
      int low = 0;
      int longest = 0;
      for (int i = 0; i < 16; i++) walks.push_back(walk_count(key_in_bank(bank, i)));
      define_translation(cold, 0, 1, 0);
      key_delay[cold] = delay;
      void'(send_memory(cold, 0, 1, 0));
      for (int i = 0; i < 64; i++) begin
        if (i == 6 || i == 13)
          void'(send_config(KIND_PAGE_INVALIDATE, 0, 0,
                            key_for(16'h2a00 + 16'(bank), 26'(delay * 64 + i), 10'h3ff)));
        void'(send_memory(key_in_bank(bank, i % 16), 0, 1, 0));
      end
      while (request_queue.size() > 0) begin
        @(posedge clk);
        low = request_ready ? 0 : low + 1;
        if (low > longest) longest = low;
      end
      drain();
      key_delay.delete(cold);
      if (longest >= 3) held++;

      // the fill was installed, and every hit stayed a hit
      void'(send_memory(cold, 1, 1, 0));
      drain();
      if (walk_count(cold) != 1)
        fail($sformatf("key %h walked %0d times, its fill waited behind hits in bank %0d", cold, walk_count(cold),
                       bank));
      foreach (walks[i])
        if (walk_count(key_in_bank(bank, i)) != walks[i])
          fail($sformatf("hit key %h walked again while a row write waited in bank %0d", key_in_bank(bank, i), bank));
    end
    if (held == 0) fail($sformatf("bench: no row write in bank %0d waited long enough to stop the request link", bank));
  endtask

  // one requester reading every line of one page in a north bank, one lookup a cycle, while a fill's row write waits
  // The filled key has no read permission, so its header commits at once. Every hit of the page is held to the limit
  // by the scoreboard, including any that wait behind the row write.
  task automatic page_stream_behind_fill(int bank);
    logic [51:0] warm[$];
    logic [51:0] key;
    int held = 0;
    int worst = 0;
    keys_that_hit(bank, 1, warm);
    key = warm[0];
    for (int delay = 4; delay <= 10; delay++) begin
      logic [51:0] cold = key_for(16'h2d00 + 16'(bank), 26'(16'hd1 + delay), {2'(bank), 8'(8'hb0 + delay)});
      int stream[$];
      int low = 0;
      int longest = 0;
      if (set_population[hash_of(cold)] != 0) fail($sformatf("bench: set %h already in use", hash_of(cold)));
      define_translation(cold, 0, 1, 0);
      key_delay[cold] = delay;
      void'(send_memory(cold, 0, 1, 0));
      for (int line = 0; line < 64; line++) stream.push_back(send(memory_header(key, 6'(line), 1'(line % 2), 0, 1)));
      while (request_queue.size() > 0) begin
        @(posedge clk);
        low = request_ready ? 0 : low + 1;
        if (low > longest) longest = low;
      end
      drain();
      key_delay.delete(cold);
      if (longest >= 3) held++;

      foreach (stream[i]) begin
        request_record r = by_seq[stream[i]];
        if (!r.hit_expected || r.load_edges.size() == 0)
          fail($sformatf("bench: line %0d of the streamed page was not measured as a hit", i));
        else if (r.counted_edges > worst) worst = r.counted_edges;
      end

      // the fill was installed behind the stream
      void'(send_memory(cold, 1, 1, 0));
      drain();
      if (walk_count(cold) != 1)
        fail($sformatf("key %h walked %0d times, its fill waited behind a page stream in bank %0d", cold,
                       walk_count(cold), bank));
    end
    $display("translation: one page streamed into bank %0d behind a fill, request_ready low 3 cycles or more in %0d of 7 trials, hits within %0d edges",
             bank, held, worst);
  endtask

  // six keys in one set of each bank, so the fifth and sixth fills replace valid ways
  task automatic set_overflow();
    for (int bank = 0; bank < 4; bank++) begin
      logic [51:0] keys[$];
      int walked_again = 0;
      for (int i = 0; i < 6; i++)
        keys.push_back(key_for(16'h2b00 + 16'(bank * 8 + i), 26'(16'h700 + i), {2'(bank), 8'h5c}));
      if (set_population[hash_of(keys[0])] != 0) fail($sformatf("bench: set %h already in use", hash_of(keys[0])));
      foreach (keys[i]) begin
        void'(send_memory(keys[i], 1'($urandom), 1, 0));
        drain();
        void'(send_memory(keys[i], 1'($urandom), 1, 0));
        drain();
        if (walk_count(keys[i]) != 1)
          fail($sformatf("key %h walked %0d times, asked again right after its fill into a set of %0d keys", keys[i],
                         walk_count(keys[i]), i + 1));
      end

      // four ways hold four of the six
      foreach (keys[i]) void'(send_memory(keys[i], 1'($urandom), 1, 0));
      drain();
      foreach (keys[i]) walked_again += walk_count(keys[i]) - 1;
      if (walked_again < 2)
        fail($sformatf("%0d of six keys in set %h hit, a set has four ways", 6 - walked_again, hash_of(keys[0])));
    end
  endtask

  // four keys in a set and four in a set one bit away, in every bank, then all of them again
  task automatic neighbour_sets();
    logic [51:0] keys[$];
    int walks[$];
    for (int bank = 0; bank < 4; bank++)
      for (int k = 0; k < 8; k++) begin
        logic [7:0] low = k == 7 ? 8'h3b : (8'(8'h9a + 23 * k) | 8'h80) & ~(8'd1 << k);
        logic [7:0] high = low | (8'd1 << k);
        for (int i = 0; i < 8; i++) begin
          logic [7:0] set = i < 4 ? low : high;
          logic [51:0] key = key_for(16'h2700 + 16'(bank * 8 + k), 26'(i + 16'h600), {2'(bank), set});
          if (set_population[hash_of(key)] != 0) fail($sformatf("bench: set %h already in use", hash_of(key)));
          keys.push_back(key);
        end
      end
    foreach (keys[i]) void'(send_memory(keys[i], 1'($urandom), 1, 0));
    drain();
    foreach (keys[i]) walks.push_back(walk_count(keys[i]));
    foreach (keys[i]) void'(send_memory(keys[i], 1'($urandom), 1, 0));
    drain();
    foreach (keys[i])
      if (walk_count(keys[i]) != walks[i])
        fail($sformatf("key %h in set %h of four keys walked again with no invalidation or eviction", keys[i],
                       hash_of(keys[i])));
  endtask

  // page invalidations back to back, each remapping its key first
  task automatic invalidation_burst();
    logic [51:0] keys[$];
    int acks[$];
    int walks[$];
    for (int i = 0; i < 12; i++) keys.push_back(workload_keys[40 + i]);
    foreach (keys[i]) walks.push_back(walk_count(keys[i]));
    foreach (keys[i]) remap(keys[i], 1, 1, 0);
    foreach (keys[i]) acks.push_back(send_config(KIND_PAGE_INVALIDATE, 0, 0, keys[i]));
    foreach (keys[i]) void'(send_memory(keys[i], 1'($urandom), 1, 0));
    drain();
    foreach (acks[i])
      if (!is_committed(acks[i])) fail($sformatf("page invalidation %0d of a burst of 12 never acknowledged", i));
    foreach (keys[i])
      if (walk_count(keys[i]) != walks[i] + 1)
        fail($sformatf("key %h invalidated in a burst sent %0d new walks, one expected", keys[i],
                       walk_count(keys[i]) - walks[i]));
  endtask

  // second requests on a walked key around its fill
  // The first request's fill is held at the walker and let go at a set slot of a train of one slot a cycle. The key is
  // remapped once its walk is taken, so a second walk would bring another frame or clear the fault. The edges are
  // measured at the ports. A hit is left out of its slot while the one before it still waits, so a cycle with
  // request_ready low moves only the requests right behind it, and a case whose second request or invalidation missed
  // its edge is run again with the slot moved one edge towards it.
  typedef struct {
    bit filled;
    int second_edge;
    int invalidation_edge;
    bit closed;
    bit checked;
    bit walked;
  } fill_case_t;

  int fill_window_index;

  task automatic second_request_around_fill(string name, int load, int bank, int offset, bit fault, int shift,
                                            int invalidation_shift, output fill_case_t outcome);
    int index = fill_window_index++;
    logic [7:0] set = 8'(8'h40 + index % 192);
    logic [51:0] key = key_for(16'h3c00 + 16'(index), 26'(16'hc00 + index), {2'(bank), set});
    logic [51:0] neighbour = key_for(16'h3d00 + 16'(index), 26'(16'hd00 + index), {2'(bank), set});
    logic [51:0] hits[$];
    translation first_translation;
    logic [1:0] status = fault ? STATUS_FAULT : STATUS_TRANSLATED;
    int release_slot = 24;
    int second_slot = release_slot + offset + shift;
    int invalidation_slot = load == 2 ? release_slot + 1 + invalidation_shift : -1;
    int slots = release_slot + 24;
    int second = -1;
    int invalidation = -1;
    longint fill = -1;
    int waited = 0;
    request_record r;
    outcome = '{0, 0, 1, 0, 0, 0};
    if (second_slot < 0 || (load == 2 && invalidation_slot < 0)) begin
      fail($sformatf("bench: %s: no slot for a second request %0d edges from the fill", name, offset));
      return;
    end
    if (second_slot + 24 > slots) slots = second_slot + 24;

    // the first walk, held
    define_translation(key, 1, 1, fault);
    first_translation = current_translation(key);
    if (load == 2) begin
      void'(send_memory(neighbour, 0, 0, 1));
      drain();
    end
    if (load > 0) keys_that_hit(bank, 12, hits);
    held_keys[key] = 1;
    void'(send_memory(key, 0, 0, 1));
    wait_walks(key, 1);
    remap(key, 1, 1, 0);
    fill_edge.delete(key);

    // one slot a cycle
    start_edge_log();
    for (int slot = 0; slot < slots; slot++) begin
      @(negedge clk);
      if (slot == release_slot) held_keys.delete(key);
      if (slot == invalidation_slot) invalidation = send_config(KIND_PAGE_INVALIDATE, 0, 0, neighbour);
      if (slot == second_slot) second = send_memory(key, 0, 0, 1);
      else if (load > 0 && slot != invalidation_slot && request_queue.size() == 0)
        void'(send_memory(hits[slot % hits.size()], 0, 0, 1));
      if (fill < 0 && fill_edge.exists(key)) fill = fill_edge[key];
    end
    while (fill < 0 && waited < 200) begin
      @(negedge clk);
      waited++;
      if (fill_edge.exists(key)) fill = fill_edge[key];
    end
    drain();
    edge_log_on = 0;
    if (fill < 0) begin
      fail($sformatf("bench: %s: the fill for key %h was never transferred", name, key));
      return;
    end

    // edges from the fill, and request_ready at the edges wanted
    r = by_seq[second];
    outcome.filled = 1;
    outcome.second_edge = int'(r.transfer_edge - fill);
    if (invalidation >= 0) outcome.invalidation_edge = int'(by_seq[invalidation].transfer_edge - fill);
    foreach (ready_low_edges[i])
      if (ready_low_edges[i] == fill + offset || (load == 2 && ready_low_edges[i] == fill + 1)) outcome.closed = 1;

    // one walk, and the first walk's outcome
    // What a request transferred at or after a fault fill does is not specified, since the fill installs nothing.
    if (fault && outcome.second_edge >= 0) return;
    outcome.checked = 1;
    outcome.walked = walk_count(key) != 1;
    if (outcome.walked || !r.committed || r.commit_status != status
        || (!fault && r.commit_header[51:12] != first_translation.frame)) begin
      string fill_kind = "fill";
      string expected = $sformatf("status %0d frame %h", status, first_translation.frame);
      if (fault) begin
        fill_kind = "fault fill";
        expected = $sformatf("status %0d", status);
      end
      fail($sformatf("%s: second request on key %h at edge %0d, %0d edges from the %s of the first walk at edge %0d: %0d walks, commit status %0d address %h; one walk and %s expected",
                     name, key, r.transfer_edge, outcome.second_edge, fill_kind, fill, walk_count(key),
                     r.commit_status, r.commit_header[51:0], expected));
    end
  endtask

  // a second request at each edge from first to last, counted from the fill transfer
  // An invalidation must follow the fill by one edge, so no second request can take that edge. An edge at which
  // request_ready is low in the last try takes no request and is listed as closed.
  task automatic fill_window(string name, int load, int bank, int first, int last, bit fault);
    int shift = 0;
    int invalidation_shift = 0;
    int cases = 0;
    string walked_at = "";
    string closed_at = "";
    for (int offset = first; offset <= last; offset++) begin
      fill_case_t outcome;
      bit placed = 0;
      int tries = 0;
      string edges = "";
      if (load == 2 && offset == 1) continue;
      do begin
        second_request_around_fill(name, load, bank, offset, fault, shift, invalidation_shift, outcome);
        if (!outcome.filled) break;
        if (outcome.checked) cases++;
        if (outcome.walked) walked_at = {walked_at, $sformatf(" %0d", outcome.second_edge)};
        edges = {edges, $sformatf(" %0d", outcome.second_edge)};
        if (load == 2) edges = {edges, $sformatf("/%0d", outcome.invalidation_edge)};
        placed = outcome.second_edge == offset && outcome.invalidation_edge == 1;
        shift += offset > outcome.second_edge ? 1 : (offset < outcome.second_edge ? -1 : 0);
        invalidation_shift += 1 > outcome.invalidation_edge ? 1 : (1 < outcome.invalidation_edge ? -1 : 0);
        tries++;
      end while (!placed && tries < 6);
      if (!outcome.filled || placed) continue;
      if (outcome.closed) closed_at = {closed_at, $sformatf(" %0d", offset)};
      else
        fail($sformatf("bench: %s: no second request placed %0d edges from the fill in %0d tries, edges from the fill%s",
                       name, offset, tries, edges));
    end
    $display("fill_window: %s, offsets %0d to %0d in %0d cases, second walks at offsets:%s, closed:%s", name, first,
             last, cases, walked_at == "" ? " none" : walked_at, closed_at == "" ? " none" : closed_at);
  endtask

  task automatic fill_window_cases();
    fill_window("idle bank 0", 0, 0, -8, 14, 0);
    fill_window("idle bank 3", 0, 3, -8, 14, 0);
    fill_window("bank 0 with a hit at every edge", 1, 0, -8, 14, 0);
    fill_window("bank 0 with a hit at every edge and an invalidation in the set after the fill", 2, 0, -8, 14, 0);
    fill_window("fault fill in idle bank 0", 0, 0, -8, -1, 1);
    fill_window("fault fill in idle bank 3", 0, 3, -8, -1, 1);
    fill_window("fault fill in bank 0 with a hit at every edge", 1, 0, -8, -1, 1);
  endtask

  // the sensor side leaves its power-up reset after the core has settled
  // THRESHOLD equals the sensor side's reset value, so the alarm must not move as the sensor side comes up. The level
  // lies below it in the config run and above it in the alarm run, because the threshold handshake's held data has no
  // reset and a transfer made before any send would carry its power-up value.
  task automatic sensor_power_up_release(logic [17:0] level);
    int first;
    int seq;
    set_droop(level);
    #100.0;
    first = register_read(8'd4);
    wait_for_commit(first);
    #($urandom_range(1000) * 0.01);
    sensor_rst_n = 1'b1;
    #600.0;
    seq = register_read(8'd4);
    wait_for_commit(seq);
    if (by_seq[seq].commit_header[31:16] != by_seq[first].commit_header[31:16]
        || by_seq[seq].commit_header[0] != by_seq[first].commit_header[0])
      fail($sformatf("ALARM went from %h to %h as the sensor side left reset with the droop level at %h",
                     by_seq[first].commit_header[31:0], by_seq[seq].commit_header[31:0], level));
    set_droop(18'h0_0100);
    wait_alarm(0);
  endtask

  // configuration registers
  task automatic run_config();
    int seq;
    sensor_power_up_release(18'h0_0100);

    build_keys(1);
    warm_keys();

    // reset values and access rules
    for (int number = 0; number < 8; number++) void'(register_read(8'(number)));
    void'(register_read(8'd200));
    void'(register_read(8'd255));
    void'(register_write(8'd0, 32'h1234_5678));
    void'(register_read(8'd0));
    void'(register_write(8'd1, 32'hffff_ffff));
    void'(register_read(8'd1));
    void'(register_write(8'd2, 32'hffff_ffff));
    void'(register_read(8'd2));
    void'(register_write(8'd4, 32'hffff_ffff));
    void'(register_read(8'd4));
    void'(register_write(8'd9, 32'hffff_ffff));
    void'(register_read(8'd9));
    void'(register_write(8'd3, 32'h0));
    void'(register_read(8'd3));
    drain();

    // alarm level and count
    settle_threshold(32'h0000_0800);
    for (int i = 0; i < 3; i++) begin
      set_droop(18'h0_0a00);
      wait_alarm(1);
      cycles(30);
      seq = register_read(8'd4);
      wait_for_commit(seq);
      set_droop(18'h0_0100);
      wait_alarm(0);
      cycles(30);
    end
    seq = register_read(8'd4);
    wait_for_commit(seq);

    // readout
    set_droop(18'h0_1357);
    #800.0;
    seq = register_read(8'd2);
    wait_for_commit(seq);
    set_droop(18'h0_0246);
    #800.0;
    seq = register_read(8'd2);
    wait_for_commit(seq);

    // a write followed at once by reads
    void'(register_write(8'd1, 32'h0001_5555));
    void'(register_read(8'd1));
    void'(register_write(8'd1, 32'h0002_0000));
    void'(register_read(8'd1));
    drain();

    // against traffic
    config_percent = 20;
    ordered_percent = 30;
    miss_percent = 5;
    snoop_period = 16;
    start_traffic();
    cycles(2000);
    stop_traffic();
  endtask

  // random backpressure on every link
  task automatic run_backpressure();
    build_keys(1);
    warm_keys();
    request_gap_percent = 30;
    commit_stall_percent = 30;
    fabric_stall_percent = 30;
    grant_gap_percent = 30;
    snoop_gap_percent = 30;
    response_stall_percent = 30;
    walk_stall_percent = 30;
    fill_gap_percent = 30;
    miss_percent = 10;
    config_percent = 5;
    ordered_percent = 20;
    snoop_period = 8;
    start_traffic();
    cycles(1200);

    // responses held while snoops keep coming
    snoop_period = 2;
    response_hold = 1;
    cycles(60);
    response_hold = 0;
    snoop_period = 8;
    cycles(300);

    // commits held until the tracker is full
    commit_hold = 1;
    cycles(150);
    commit_hold = 0;
    cycles(1200);
    stop_traffic();

    // eight cycles of fabric_ready low among hits
    quiet_links();
    drain();
    stall_among_hits(0);
  endtask

  // four keys in one set of every bank, so that an upset in any way meets a key
  localparam logic [7:0] ERROR_SET = 8'hc5;
  logic [51:0] set_keys[4][4];
  int set_walks[4][4];

  task automatic ask_error_sets(bit write);
    for (int bank = 0; bank < 4; bank++)
      for (int k = 0; k < 4; k++) void'(send_memory(set_keys[bank][k], write));
    drain();
  endtask

  task automatic flip_error_sets(string macro, logic [127:0] mask);
    for (int bank = 0; bank < 4; bank++) begin
      flip($sformatf("u_bank%0d.%s.u_macro", bank, macro), int'(ERROR_SET), mask);
      set_corrupted[{2'(bank), ERROR_SET}] = cycle;
    end
  endtask

  function automatic void note_walks();
    for (int bank = 0; bank < 4; bank++)
      for (int k = 0; k < 4; k++) set_walks[bank][k] = walk_count(set_keys[bank][k]);
  endfunction

  // keys of one bank's set that walked since note_walks, where one upset may cost a key one walk
  function automatic int walked_keys(int bank);
    int walked = 0;
    for (int k = 0; k < 4; k++) begin
      int count = walk_count(set_keys[bank][k]) - set_walks[bank][k];
      if (count > 1) fail($sformatf("key %h walked %0d times after one upset", set_keys[bank][k], count));
      if (count > 0) walked++;
    end
    return walked;
  endfunction

  function automatic int last_walked_key(int bank);
    int last_key = -1;
    for (int k = 0; k < 4; k++)
      if (walk_count(set_keys[bank][k]) != set_walks[bank][k]) last_key = k;
    return last_key;
  endfunction

  task automatic fill_error_sets();
    for (int bank = 0; bank < 4; bank++)
      for (int k = 0; k < 4; k++) begin
        set_keys[bank][k] = key_for(16'h3300 + 16'(bank * 4 + k), 26'(16'h80 + k), {2'(bank), ERROR_SET});
        if (set_population[hash_of(set_keys[bank][k])] != 0)
          fail($sformatf("bench: set %h already in use", hash_of(set_keys[bank][k])));
      end
    ask_error_sets(0);
    note_walks();
    ask_error_sets(1);
    for (int bank = 0; bank < 4; bank++)
      if (walked_keys(bank) != 0) fail($sformatf("a key of four in set %h of bank %0d walked again", ERROR_SET, bank));
  endtask

  // every single-bit error in every way at once
  // A position outside the tag extension must leave all sixteen keys hitting with the corrected word, and one inside
  // it must make all sixteen miss. The bench does not assume which positions hold the extension, only that there
  // are twelve.
  task automatic single_errors_in_every_way();
    int corrected = 0;
    int errors = 0;
    int missed_positions = 0;
    void'(register_write(8'd3, 32'h0));
    for (int i = 0; i < 64; i++) begin
      logic [127:0] mask = (128'd1 << i) | (128'd1 << (64 + i));
      int walked = 0;
      note_walks();
      flip_error_sets("u_data0_ram", mask);
      flip_error_sets("u_data1_ram", mask);
      ask_error_sets(0);
      ask_error_sets(1);
      for (int bank = 0; bank < 4; bank++) walked += walked_keys(bank);
      if (walked == 0) begin
        corrected += 32;
        flip_error_sets("u_data0_ram", mask);
        flip_error_sets("u_data1_ram", mask);
      end else begin
        if (walked != 16) fail($sformatf("a single-bit error at word bit %0d missed in %0d of 16 ways", i, walked));
        missed_positions++;
        errors += 16;
      end
      check_errors_register(corrected, corrected, errors, errors);
    end
    if (missed_positions != 12)
      fail($sformatf("%0d single-bit positions missed, 12 tag extension bits expected", missed_positions));
  endtask

  // double errors in every way: each key misses once and its refill hits
  task automatic double_errors_in_every_way();
    int errors = 0;
    void'(register_write(8'd3, 32'h0));
    for (int i = 0; i < 4; i++) begin
      logic [127:0] mask = (128'd1 << (i * 9 + 2)) | (128'd1 << (i * 5 + 40));
      int walked = 0;
      mask = mask | (mask << 64);
      note_walks();
      flip_error_sets("u_data0_ram", mask);
      flip_error_sets("u_data1_ram", mask);
      ask_error_sets(0);
      ask_error_sets(1);
      for (int bank = 0; bank < 4; bank++) walked += walked_keys(bank);
      if (walked != 16) fail($sformatf("double error %0d missed in %0d of 16 ways", i, walked));
      errors += 16;
      check_errors_register(0, 0, errors, errors);
    end
  endtask

  // a parity error in one way, then the keys of its set asked one at a time
  // Every lookup that reads the bad way reports it, whether another way hits or not, and the refill of the key that
  // missed overwrites the way. A bank's count therefore grows by the missed key's place in the order plus one.
  task automatic parity_in_every_way();
    int errors = 0;
    void'(register_write(8'd3, 32'h0));
    for (int w = 0; w < 4; w++) begin
      note_walks();
      flip_error_sets("u_tag_ram", 128'd1 << (32 * w + 31));
      for (int k = 0; k < 4; k++) begin
        for (int bank = 0; bank < 4; bank++) void'(send_memory(set_keys[bank][k], 1'(k % 2)));
        drain();
      end
      for (int bank = 0; bank < 4; bank++) begin
        int walked = walked_keys(bank);
        if (walked != 1)
          fail($sformatf("parity error in way %0d of bank %0d: %0d keys of its set missed, one expected", w, bank,
                         walked));
        errors += last_walked_key(bank) + 1;
      end
      check_errors_register(0, 0, errors, errors);
    end
  endtask

  // SRAM errors through the fault hook
  task automatic run_errors();
    logic [51:0] key;
    logic [51:0] other;
    logic [9:0] hash;
    logic [127:0] mask;
    int walks;
    string tag;
    build_keys(1);
    warm_keys();
    void'(register_write(8'd3, 32'h0));
    check_errors_register(0, 0, 0, 0);

    // single and double errors and tag parity in every way of every bank
    fill_error_sets();
    single_errors_in_every_way();
    double_errors_in_every_way();
    parity_in_every_way();

    // tag parity: an upset that turns one stored tag into another key's must miss
    void'(register_write(8'd3, 32'h0));
    drain();
    for (int j = 0; j < 6; j++) begin
      int bit_index = j < 4 ? j * 7 : (j == 4 ? 30 : 31);
      void'(send_config(KIND_GLOBAL_INVALIDATE, 0, 0));
      drain();
      key = key_for(16'h3200 + 16'(j), 26'h71, {2'd3, 8'd90});
      other = key ^ (52'd1 << (10 + bit_index % 30)) ^ (52'd1 << (bit_index % 10));
      if (hash_of(other) != hash_of(key)) fail("bench: aliased key lands in another set");
      hash = hash_of(key);
      tag = $sformatf("u_bank%0d.u_tag_ram.u_macro", hash[9:8]);
      void'(send_memory(key));
      drain();
      walks = walk_count(key);
      mask = '0;
      for (int w = 0; w < 4; w++) mask[32 * w + bit_index] = 1'b1;
      flip(tag, int'(hash[7:0]), mask);
      set_corrupted[hash] = cycle;
      if (bit_index < 30) begin
        int other_walks = walk_count(other);
        void'(send_memory(other));
        drain();
        if (walk_count(other) != other_walks + 1) fail("key aliased by a tag upset did not miss");
      end
      void'(send_memory(key));
      drain();
      if (bit_index >= 30 && walk_count(key) != walks + 1) fail("upset valid or parity bit did not miss");
    end
    check_errors_register(0, 0, 6, 6 * 8);
    void'(send_config(KIND_GLOBAL_INVALIDATE, 0, 0));
    warm_keys();
    errors_mode = 2;
  endtask

  // core reset alone
  task automatic run_reset_core();
    int seq;
    int phase;
    build_keys(1);
    warm_keys();
    miss_percent = 10;
    config_percent = 5;
    snoop_period = 16;
    ordered_percent = 20;

    // mid-traffic from random points, traffic offered as the block comes back
    for (int i = 0; i < 3; i++) begin
      start_traffic();
      cycles($urandom_range(400, 50));
      core_reset();
      wait_ready();
      cycles(150);
      stop_traffic();
      drain();
      check_first_access();
      warm_keys();
    end

    // mid-traffic with every valid of the block standing high as rst_n falls
    // The partners drop their readys at the fall, so the commit and fabric links keep what they show. A miss waits
    // on the stalled walk link and one snoop on its held response, which leaves room for more snoops. The holds end
    // while the pin is still low.
    snoop_period = 0;
    reset_port_high_early = '{default: 0};
    reset_port_high_to_edge = '{default: 0};
    for (int i = 0; i < 3; i++) begin
      start_traffic();
      cycles(20);
      walk_stall_percent = 100;
      void'(send_memory(key_for(16'h6a00, 26'(i), 10'($urandom))));
      cycles(12);
      response_hold = 1;
      snoop_queue.push_back({20'hdead3, 26'($urandom)});
      cycles(5 + i);
      fork
        core_reset();
        begin
          cycles(8);
          quiet_links();
        end
      join
      wait_ready();
      cycles(40);
      stop_traffic();
      drain();
      check_first_access();
      warm_keys();
    end

    // mid-traffic with every input link valid and every ready of the block high as rst_n falls
    snoop_period = 16;
    for (int i = 0; i < 3; i++) inputs_up_at_reset(i);

    // further resets in mid-traffic until every port has been high after the edge before its own
    // Under +first_stage_late a port shows that edge only when the first synchronizer flop resolves late, which the
    // model does at random in half of the resets. A reset with every port high as rst_n falls covers all but
    // request_ready, because the fabric's ready drops at the fall, and the stall makes a replay_hold pulse that takes
    // request_ready low from edge 2. So it alternates with a reset with every input link up, in which the fabric keeps
    // its ready. The first always runs, so the RTL's synchronizer gets the case on purpose as well.
    resets_in_traffic = 6;
    for (int i = 0; i < EXTRA_RESETS && (i == 0 || !every_port_high_to_edge()); i++) begin
      if (i % 2 == 0) begin
        snoop_period = 0;
        ports_up_at_reset(i / 2);
      end else begin
        snoop_period = 16;
        inputs_up_at_reset(3 + i / 2);
      end
      resets_in_traffic++;
    end

    // each port still high after the edge before its own, in one of the resets at least
    for (int p = 0; p < 8; p++)
      if (reset_port_high_early[p] == 0)
        fail($sformatf("bench: %s never high before its edge in the %0d resets in mid-traffic", reset_port_name(p),
                       resets_in_traffic));
      else if (reset_port_high_to_edge[p] == 0)
        fail($sformatf("%s already low after edge %0d in all %0d resets in mid-traffic, low from edge %0d on",
                       reset_port_name(p), reset_port_low_after[p] - 1, resets_in_traffic, reset_port_low_after[p]));
    $display("reset_core: ports high before their edge, in resets of %0d: %0d %0d %0d %0d %0d %0d %0d %0d",
             resets_in_traffic, reset_port_high_early[0], reset_port_high_early[1], reset_port_high_early[2],
             reset_port_high_early[3], reset_port_high_early[4], reset_port_high_early[5], reset_port_high_early[6],
             reset_port_high_early[7]);
    $display("reset_core: ports still high after the edge before their own, in resets of %0d: %0d %0d %0d %0d %0d %0d %0d %0d",
             resets_in_traffic, reset_port_high_to_edge[0], reset_port_high_to_edge[1], reset_port_high_to_edge[2],
             reset_port_high_to_edge[3], reset_port_high_to_edge[4], reset_port_high_to_edge[5],
             reset_port_high_to_edge[6], reset_port_high_to_edge[7]);
    snoop_period = 16;

    // each cycle of a threshold crossing
    for (int offset = 0; offset < 40; offset++) begin
      seq = register_write(8'd1, 32'h0000_0100 + 32'(offset));
      wait_transferred(seq);
      cycles(offset);
      core_reset();
      wait_ready();
      drain();
      check_first_access();
      check_reset_threshold();
    end
    settle_threshold(32'h0000_0900);
    set_droop(18'h0_0a00);
    wait_alarm(1);
    cycles(20);
    seq = register_read(8'd4);
    wait_for_commit(seq);
    set_droop(18'h0_0100);
    wait_alarm(0);

    // each cycle of an alarm rise through its synchronizer, the reset starting or ending there
    // The sensor takes the raised level at the edge 60 ns after this one.
    for (int offset = -CORE_RESET_CYCLES; offset < 8; offset++) begin
      @(posedge sensor_clk);
      fork
        begin
          #(60.0 + offset * period_ns);
          core_reset();
        end
        begin
          #50.5;
          set_droop(18'h3_f000);
        end
      join
      wait_ready();
      cycles(20);
      seq = register_read(8'd4);
      wait_transferred(seq);
      cycles(4);
      set_droop(18'h0_0100);
      wait_alarm(0);
      wait_for_commit(seq);
      if (by_seq[seq].commit_header[0] !== 1'b1) fail("ALARM level low after a reset with the alarm held high");
      drain();
      check_first_access();
    end

    core_reset_in_sensor_cycle();

    // each cycle of a readout crossing, counted from the strobe
    void'(register_write(8'd1, 32'h0003_ffff));
    drain();
    find_strobe(phase);
    for (int offset = 0; offset < 64; offset++) begin
      wait_strobe(phase);
      cycles(offset);
      core_reset();
      wait_ready();
      cycles(80);
      seq = register_read(8'd2);
      wait_for_commit(seq);
      check_stamp(seq, phase);
      check_fresh_stamp(seq);
      drain();
      check_first_access();
    end
    stop_stamps(64);
  endtask

  localparam int EXTRA_RESETS = 24;
  int resets_in_traffic;

  function automatic bit every_port_high_to_edge();
    for (int p = 0; p < 8; p++) if (reset_port_high_to_edge[p] == 0) return 0;
    return 1;
  endfunction

  // a core reset that falls half a cycle or less after a negative edge at which every port of the block was high
  // The walk link is stalled and a snoop response held, so walk_valid and snoop_response_valid stand, and the
  // partners drop their readys at the fall, so the commit and fabric links keep what they show.
  task automatic ports_up_at_reset(int trial);
    int tries = 0;
    start_traffic();
    cycles(20);
    walk_stall_percent = 100;
    void'(send_memory(key_for(16'h6c00, 26'(trial), 10'($urandom))));
    cycles(12);
    response_hold = 1;
    snoop_queue.push_back({20'hdead5, 26'($urandom)});

    do begin
      @(negedge clk);
      tries++;
    end while (reset_ports() !== 8'hff && tries < 200);
    if (tries >= 200) fail($sformatf("bench: the ports of the block were never high together (%b)", reset_ports()));

    fork
      core_reset(CORE_RESET_CYCLES, $urandom_range(400) * period_ns / 1000.0);
      begin
        cycles(8);
        quiet_links();
      end
    join
    wait_ready();
    cycles(40);
    stop_traffic();
    drain();
    check_first_access();
    warm_keys();
  endtask

  // a core reset from each clk edge of a sensor_clk cycle, with the alarm high on a written threshold
  // The threshold at the sensor leaves its reset a few sensor_clk edges after the core, through a synchronizer of its
  // own. A reset of the minimum length must outlast the alarm that the old threshold raised, or ALARM counts that
  // alarm as a rise at the release.
  task automatic core_reset_in_sensor_cycle();
    set_droop(18'h0_0080);
    core_reset();
    wait_ready();
    drain();
    check_first_access();
    for (int phase = 0; phase < 8; phase++) begin
      int seq;
      logic [31:0] value;
      set_droop(18'h0_0080);
      settle_threshold(32'h0000_0100);
      set_droop(18'h0_0200);
      wait_alarm(1);
      cycles(20);
      seq = register_read(8'd4);
      wait_for_commit(seq);
      value = by_seq[seq].commit_header[31:0];
      if (value !== 32'h0001_0001)
        fail($sformatf("ALARM %h with THRESHOLD 100 and the droop level at 200, expected 00010001", value));

      @(posedge sensor_clk);
      repeat (phase + 1) @(posedge clk);
      core_reset(CORE_RESET_CYCLES, period_ns / 4.0);
      wait_ready();
      seq = register_read(8'd4);
      wait_for_commit(seq);
      value = by_seq[seq].commit_header[31:0];
      if (value !== 32'h0)
        fail($sformatf("ALARM %h after a core reset of %0d cycles from clk edge %0d of a sensor_clk cycle, with the droop level at 200 below THRESHOLD's reset value, expected 00000000",
                       value, CORE_RESET_CYCLES, phase));
      drain();
      check_first_access();
    end
    set_droop(18'h0_0100);
  endtask

  // every input link valid and every ready of the block high as rst_n falls, in mid-traffic
  // The partners keep their links up for six edges after the fall and offer new requests, snoops, grants and fills,
  // which the block takes until its readys fall. Nothing taken after the fall may show up after the reset. The
  // requests are misses on keys of their own, so none may commit or send a walk. The scoreboard fails a snoop response
  // after the reset that answers no snoop made after it. The grants name the entries that the first requests after the
  // reset take, and the fills name the first miss register of every bank with frames that no translation has, so the
  // scoreboard fails a commit that one of them reached.
  task automatic inputs_up_at_reset(int trial);
    string names[4] = '{"request", "snoop", "grant", "fill"};
    logic [51:0] keys[$];
    int taken[4];
    int late[4];
    int tries = 0;
    string text = "";

    start_traffic();
    cycles(60 + 7 * trial);

    // what the partners offer after the fall
    for (int i = 0; i < 8; i++) begin
      logic [51:0] key = key_for(16'h6b00 + 16'(trial * 8 + i), 26'h6b1, 10'($urandom));
      logic [45:0] line;
      fill_t fill;
      keys.push_back(key);
      linger_requests.push_back(memory_header(key, 6'(i), 1'(i % 2), 0, 1));
      dropped_seq[int'(linger_requests[i][95:72])] = 1;
      if (!held_line(line)) line = {20'hdead4, 26'($urandom)};
      linger_snoops.push_back(line);
      linger_grants.push_back(6'(i));
      fill.id = {2'(i % 4), 3'(i / 4)};
      fill.key = key;
      fill.frame = {8'hde, 32'(i)};
      fill.read = 1;
      fill.write = 1;
      fill.fault = 0;
      linger_fills.push_back(fill);
    end
    mesh_stop_control::reset_linger = 6;
    fabric_control::reset_linger = 6;
    walker_control::reset_linger = 6;

    // the fall comes within half a cycle of a negative edge at which every ready of the block was high
    do begin
      @(negedge clk);
      tries++;
    end while (!(request_ready && snoop_ready && grant_ready && fill_ready) && tries < 200);
    if (tries >= 200) fail("bench: the block's readys were never high together");
    reset_takes.delete();
    fork
      core_reset(CORE_RESET_CYCLES, $urandom_range(400) * period_ns / 1000.0);
      begin
        @(negedge rst_n);
        @(posedge clk);
        mesh_stop_control::reset_linger = 0;
        fabric_control::reset_linger = 0;
        walker_control::reset_linger = 0;
      end
    join
    wait_ready();
    cycles(60);
    stop_traffic();
    linger_requests.delete();
    linger_snoops.delete();
    linger_grants.delete();
    linger_fills.delete();
    drain();
    check_first_access();

    // what the block took, and nothing of it after the reset
    foreach (reset_takes[i]) begin
      taken[reset_takes[i].link]++;
      if (reset_takes[i].edge_number > reset_port_low_after[reset_takes[i].link]) begin
        late[reset_takes[i].link]++;
        fail($sformatf("%s taken at edge %0d after the fall of rst_n, its ready low after edge %0d", names[reset_takes[i].link],
                       reset_takes[i].edge_number, reset_port_low_after[reset_takes[i].link]));
      end
    end
    for (int link = 0; link < 4; link++) begin
      text = {text, $sformatf(" %s %0d (%0d after edge %0d)", names[link], taken[link], late[link],
                              reset_port_low_after[link])};
      if (taken[link] == 0) fail($sformatf("bench: no %s taken after the fall of rst_n", names[link]));
    end
    foreach (keys[i])
      if (walk_count(keys[i]) != 0) fail($sformatf("key %h of a request offered while rst_n was low walked after the reset", keys[i]));
    $display("reset_core: inputs up at the fall, taken while rst_n was low:%s", text);
    warm_keys();
  endtask

  // sensor reset alone
  bit tearing_on;

  task automatic tearing();
    logic [17:0] patterns[4] = '{18'h1_5a5a, 18'h0_a5a5, 18'h2_f00f, 18'h0_0ff0};
    while (tearing_on) begin
      @(posedge sensor_clk);
      set_droop(patterns[$urandom_range(3)]);
    end
  endtask

  task automatic run_reset_sensor();
    int seq;
    int phase;
    logic [31:0] value;
    build_keys(1);
    warm_keys();
    miss_percent = 5;
    snoop_period = 32;
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = 0; offset < 8; offset++) begin
        value = offset % 2 ? 32'h0003_8000 : 32'h0003_0000;
        start_traffic();
        tearing_on = 1;
        fork
          tearing();
        join_none
        seq = register_write(8'd1, value);
        wait_transferred(seq);
        if (phase == 1) @(posedge sensor_clk);
        #(offset * 10.0 + phase * 2.5);
        sensor_reset();
        for (int i = 0; i < 12; i++) begin
          cycles(16);
          void'(register_read(8'd2));
        end
        tearing_on = 0;
        set_droop(18'h0_0080);
        stop_traffic();
        drain();

        // the sensor holds the threshold written before its reset
        set_droop(18'h3_4000);
        #500.0;
        seq = register_read(8'd4);
        wait_for_commit(seq);
        seq = register_read(8'd2);
        wait_for_commit(seq);
        set_droop(18'h0_0080);
        #200.0;
      end
    end

    // each sensor cycle of a readout crossing, counted from the strobe
    start_traffic();
    find_strobe(phase);
    for (int offset = 0; offset < 16; offset++) begin
      int reads[$];
      wait_strobe(phase);
      #((offset % 8) * 10.0 + (offset / 8) * 5.0);
      sensor_reset();
      for (int i = 0; i < 8; i++) begin
        cycles(24);
        reads.push_back(register_read(8'd2));
      end

      // one read 400 ns after the release
      #160.0;
      reads.push_back(register_read(8'd2));
      wait_for_commit(reads[$]);
      foreach (reads[i]) check_stamp(reads[i], phase);
      check_fresh_stamp(reads[$]);
    end
    stop_stamps(16);
    stop_traffic();
    drain();
    set_droop(18'h0_0080);
    #800.0;
    seq = register_read(8'd2);
    wait_for_commit(seq);
    sensor_reset_among_hits();
    access_after_sensor_reset();
    threshold_during_sensor_reset();
    sensor_reset_across_alarm();
  endtask

  // accesses in the first cycle after a sensor reset
  task automatic access_after_sensor_reset();
    logic [17:0] levels[2] = '{18'h1_2345, 18'h0_6789};
    foreach (levels[l]) begin
      int seqs[3];
      int seq;
      longint release_cycle;
      logic [31:0] alarm_before;
      logic [31:0] readout_first;
      logic [31:0] alarm_first;
      logic [31:0] alarm_after;

      settle_threshold(32'h0003_c000);
      set_droop(levels[l]);
      #700.0;
      seq = register_read(8'd4);
      wait_for_commit(seq);
      alarm_before = by_seq[seq].commit_header[31:0];

      #($urandom_range(1000) * 0.01);
      sensor_rst_n = 1'b0;
      #40.0;
      seqs[0] = register_read(8'd2);
      seqs[1] = register_read(8'd4);
      seqs[2] = register_write(8'd1, 32'h0000_1000);
      release_cycle = cycle;
      sensor_rst_n = 1'b1;
      @(posedge clk);
      #(period_ns / 4.0);
      if (!(request_valid && int'(request_header[95:72]) == seqs[0]))
        fail("bench: no READOUT read offered in the first cycle after a sensor reset");
      foreach (seqs[i]) wait_for_commit(seqs[i]);
      foreach (seqs[i])
        if (by_seq[seqs[i]].transfer_edge != release_cycle + 2 + i)
          fail($sformatf("access %0d after a sensor reset taken at edge %0d after the release, expected at edge %0d",
                         i, by_seq[seqs[i]].transfer_edge - release_cycle, 2 + i));

      readout_first = by_seq[seqs[0]].commit_header[31:0];
      alarm_first = by_seq[seqs[1]].commit_header[31:0];
      if (readout_first !== {14'h2000, levels[l]})
        fail($sformatf("READOUT %h in the first cycle after a sensor reset, the last readout was level %h", readout_first,
                       levels[l]));
      if (alarm_first !== alarm_before)
        fail($sformatf("ALARM %h in the first cycle after a sensor reset, %h before it", alarm_first, alarm_before));

      // the new threshold lies below the droop level
      #400.0;
      seq = register_read(8'd4);
      wait_for_commit(seq);
      alarm_after = by_seq[seq].commit_header[31:0];
      if (alarm_after !== {alarm_before[31:16] + 16'd1, 16'h0001})
        fail($sformatf("ALARM %h after THRESHOLD 1000 was written in the first cycle after a sensor reset at droop level %h, %h before",
                       alarm_after, levels[l], alarm_before));
    end
    set_droop(18'h0_0080);
    settle_threshold(32'h0003_c000);
  endtask

  // THRESHOLD write during a held sensor reset
  task automatic threshold_during_sensor_reset();
    int seq;
    logic [31:0] alarm_before;
    logic [31:0] alarm_during;
    logic [31:0] alarm_after;
    settle_threshold(32'h0000_8000);
    set_droop(18'h1_0000);
    #100.0;
    seq = register_read(8'd4);
    wait_for_commit(seq);
    alarm_before = by_seq[seq].commit_header[31:0];
    if (alarm_before[0] !== 1'b1) fail($sformatf("ALARM %h at droop level 10000 with THRESHOLD 8000", alarm_before));

    #($urandom_range(1000) * 0.01);
    sensor_rst_n = 1'b0;
    #50.0;
    seq = register_write(8'd1, 32'h0001_8000);
    wait_for_commit(seq);
    #400.0;
    seq = register_read(8'd4);
    wait_for_commit(seq);
    alarm_during = by_seq[seq].commit_header[31:0];
    if (alarm_during !== alarm_before)
      fail($sformatf("ALARM %h with THRESHOLD 18000 written during a sensor reset, %h before it", alarm_during, alarm_before));

    sensor_rst_n = 1'b1;
    #400.0;
    seq = register_read(8'd4);
    wait_for_commit(seq);
    alarm_after = by_seq[seq].commit_header[31:0];
    if (alarm_after !== {alarm_before[31:16], 16'h0000})
      fail($sformatf("ALARM %h after a sensor reset during which THRESHOLD 18000 was written, %h before it", alarm_after,
                     alarm_before));
    set_droop(18'h0_0080);
  endtask

  // sensor resets in each clk cycle around an alarm rise
  // The raised level lies below THRESHOLD's reset value, so a sensor side that lost its threshold would drop the alarm.
  task automatic sensor_reset_across_alarm();
    int seq;
    logic [31:0] alarm_low;
    settle_threshold(32'h0000_8000);
    set_droop(18'h0_0100);
    #100.0;
    seq = register_read(8'd4);
    wait_for_commit(seq);
    alarm_low = by_seq[seq].commit_header[31:0];
    for (int offset = -48; offset <= 8; offset++) begin
      logic [31:0] alarm_high;
      logic [31:0] alarm_after;

      // the sensor takes the raised level at the edge 70 ns after this one
      @(posedge sensor_clk);
      fork
        begin
          #(70.5 + offset * period_ns);
          sensor_rst_n = 1'b0;
          #40.0;
          sensor_rst_n = 1'b1;
        end
        begin
          #60.5;
          set_droop(18'h1_4000);
        end
      join
      cycles(40);
      seq = register_read(8'd4);
      wait_for_commit(seq);
      alarm_high = by_seq[seq].commit_header[31:0];
      set_droop(18'h0_0100);
      #60.0;
      seq = register_read(8'd4);
      wait_for_commit(seq);
      alarm_after = by_seq[seq].commit_header[31:0];

      if (alarm_high !== {alarm_low[31:16] + 16'd1, 16'h0001} || alarm_after !== {alarm_low[31:16] + 16'd1, 16'h0000})
        fail($sformatf("ALARM %h then %h over a sensor reset starting %0d clk cycles from the alarm rise, %h before",
                       alarm_high, alarm_after, offset, alarm_low));
      alarm_low = alarm_after;
    end
  endtask

  // sensor resets of the minimum length and longer among south hits offered at every edge, THRESHOLD well above the
  // droop level
  // The upper level lies above THRESHOLD's reset value, so a sensor side that fell back to any lower threshold would
  // raise the alarm. The alarm count, the prefetch select and request_ready must not see the reset.
  task automatic sensor_reset_among_hits();
    logic [17:0] levels[2] = '{18'h2_8000, 18'h0_8000};
    int lengths[2] = '{4, 12};
    logic [51:0] keys[$];
    quiet_links();
    drain();
    south_keys(4, keys);
    settle_threshold(32'h0003_c000);
    foreach (levels[l])
      foreach (lengths[n]) begin
        int first_read;
        int last_read;
        logic [31:0] alarm_before;
        logic [31:0] alarm_after;
        longint idle[$];
        longint passes[$];
        longint gaps[$];

        set_droop(levels[l]);
        #200.0;
        first_read = register_read(8'd4);
        wait_for_commit(first_read);
        start_edge_log();
        fork
          offer_train(keys, 400);
          begin
            cycles(40);
            #($urandom_range(1000) * 0.01);
            sensor_rst_n = 1'b0;
            #(lengths[n] * 10.0);
            sensor_rst_n = 1'b1;
          end
        join
        drain();
        edge_log_on = 0;
        last_read = register_read(8'd4);
        wait_for_commit(last_read);

        alarm_before = by_seq[first_read].commit_header[31:0];
        alarm_after = by_seq[last_read].commit_header[31:0];
        if (alarm_after[31:16] != alarm_before[31:16] || alarm_after[0] || alarm_before[0])
          fail($sformatf("ALARM went from %h to %h over a sensor reset of %0d cycles, THRESHOLD 3c000 and droop level %h",
                         alarm_before, alarm_after, lengths[n], levels[l]));
        check_hit_order(idle, passes);
        train_gaps(gaps);
        if (idle.size() > 0 || passes.size() > 0)
          fail($sformatf("%0d fabric slots lost from edge %0d and %0d requests ahead of waiting hits over a sensor reset of %0d cycles, droop level %h",
                         idle.size(), idle.size() > 0 ? idle[0] : -1, passes.size(), lengths[n], levels[l]));
        if (gaps.size() > 0)
          fail($sformatf("request_ready low in %0d cycles from edge %0d over a sensor reset of %0d cycles, droop level %h",
                         gaps.size(), gaps[0], lengths[n], levels[l]));
        $display("reset_sensor: reset of %0d sensor cycles among hits at droop level %h, ALARM %h then %h, %0d lost slots, %0d cycles of request_ready low",
                 lengths[n], levels[l], alarm_before, alarm_after, idle.size(), gaps.size());
      end
    set_droop(18'h0_0080);
  endtask

  // both resets
  task automatic run_reset_both();
    int seq;
    int phase;
    build_keys(1);
    warm_keys();
    miss_percent = 5;
    snoop_period = 16;
    for (int i = 0; i < 6; i++) begin
      start_traffic();
      cycles($urandom_range(300, 50));
      case (i % 3)
        0: begin
          #($urandom_range(1000) * period_ns / 1000.0);
          rst_n = 1'b0;
          sensor_rst_n = 1'b0;
          fork
            begin
              #40.0;
              queue_sensor_accesses();
              sensor_rst_n = 1'b1;
            end
            begin
              #(CORE_RESET_CYCLES * period_ns);
              queue_core_accesses();
              rst_n = 1'b1;
              @(posedge clk);
              #(period_ns / 4.0);
              if (!(request_valid && snoop_valid)) fail("bench: no access offered in the first cycle after the reset");
            end
          join
        end
        1: fork
          sensor_reset();
          begin
            #($urandom_range(40));
            core_reset();
          end
        join
        default: fork
          core_reset();
          begin
            #($urandom_range(20));
            sensor_reset();
          end
        join
      endcase
      wait_ready();
      cycles(100);
      stop_traffic();
      drain();
      settle_threshold(32'h0000_0100 + 32'(i * 64));
      set_droop(18'(18'h0_0200 + i * 64));
      wait_alarm(1);
      cycles(20);
      seq = register_read(8'd4);
      wait_for_commit(seq);
      set_droop(18'h0_0080);
      wait_alarm(0);
      cycles(20);
      seq = register_read(8'd4);
      wait_for_commit(seq);
      seq = register_read(8'd2);
      wait_for_commit(seq);
      check_first_access();
      warm_keys();
    end

    // the sensor held in reset until the core's tag sweep ends
    begin
      int reads[$];
      bit arrived;
      #($urandom_range(1000) * period_ns / 1000.0);
      sensor_rst_n = 1'b0;
      core_reset();
      wait_ready();
      queue_sensor_accesses();
      sensor_rst_n = 1'b1;
      for (int i = 0; i < 40; i++) begin
        reads.push_back(register_read(8'd2));
        cycles(2);
      end
      wait_for_commit(reads[$]);
      foreach (reads[i]) begin
        logic [31:0] value = by_seq[reads[i]].commit_header[31:0];
        if (value == 0 && arrived) fail($sformatf("READOUT read 0 after a readout arrived (read %0d of 40)", i));
        else if (value != 0 && value != {14'h2000, droop_target})
          fail($sformatf("READOUT %h before a new readout of level %h", value, droop_target));
        if (value != 0) arrived = 1;
      end
      if (by_seq[reads[0]].commit_header[31:0] != 0) fail("READOUT showed a readout at the sensor reset's release");
      drain();
      check_first_access();
    end

    // both at once in each sensor cycle of a threshold crossing and of a readout crossing
    for (int offset = 0; offset < 8; offset++) begin
      seq = register_write(8'd1, 32'h0000_0200 + 32'(offset));
      wait_transferred(seq);
      #(offset * 10.0);
      fork
        core_reset();
        sensor_reset();
      join
      wait_ready();
      drain();
      check_first_access();
      check_reset_threshold();
    end
    find_strobe(phase);
    for (int offset = 0; offset < 8; offset++) begin
      wait_strobe(phase);
      #(offset * 10.0);
      fork
        core_reset();
        sensor_reset();
      join
      wait_ready();
      cycles(80);
      seq = register_read(8'd2);
      wait_for_commit(seq);
      check_stamp(seq, phase);
      check_fresh_stamp(seq);
      drain();
      check_first_access();
    end
    stop_stamps(8);

    // the sensor ends with the reset threshold
    set_droop(18'h1_f000);
    #600.0;
    seq = register_read(8'd4);
    wait_for_commit(seq);
    set_droop(18'h2_1000);
    #600.0;
    seq = register_read(8'd4);
    wait_for_commit(seq);
    set_droop(18'h0_0080);
    wait_alarm(0);
    both_resets_across_alarm();
  endtask

  // both resets falling together in each clk cycle around an alarm rise
  // The raised level lies above every threshold, so the alarm stays high while the sensor reset outlasts the core's.
  // The core reset clears the synchronizer and the count, so the synchronized level rises once from its reset value.
  task automatic both_resets_across_alarm();
    int seq;
    for (int offset = -24; offset < 8; offset++) begin
      logic [31:0] alarm_high;
      logic [31:0] alarm_after;

      // the sensor takes the raised level at the edge 30 ns after this one
      @(posedge sensor_clk);
      fork
        core_reset(CORE_RESET_CYCLES, 30.0 + offset * period_ns);
        begin
          #(30.0 + offset * period_ns);
          sensor_rst_n = 1'b0;
          #40.0;
          sensor_rst_n = 1'b1;
        end
        begin
          #20.5;
          set_droop(18'h3_f000);
        end
      join
      wait_ready();
      cycles(20);

      // the read can wait behind the first request, whose fabric request waits for the alarm to fall
      seq = register_read(8'd4);
      wait_transferred(seq);
      cycles(4);
      set_droop(18'h0_0100);
      wait_alarm(0);
      wait_for_commit(seq);
      alarm_high = by_seq[seq].commit_header[31:0];
      cycles(20);
      seq = register_read(8'd4);
      wait_for_commit(seq);
      alarm_after = by_seq[seq].commit_header[31:0];

      if (alarm_high !== 32'h0001_0001 || alarm_after !== 32'h0001_0000)
        fail($sformatf("ALARM %h then %h over both resets starting %0d clk cycles from the alarm rise, expected 00010001 then 00010000",
                       alarm_high, alarm_after, offset));
      drain();
      check_first_access();
    end
  endtask

  // page invalidations of warm keys in one bank offered at edges 0 to count - 1, then a hit in that bank
  // Each invalidation writes a row of the bank, and the bank keeps one row write pending at a time. Ingress may hold
  // request_ready low between them, so the edges taken are printed. The hit's edges are measured and held to the
  // limit by the scoreboard.
  task automatic invalidations_before_hit(int bank, int count);
    logic [51:0] keys[$];
    int invalidations[$];
    int hit;
    longint first;
    string taken = "";
    request_record r;

    keys_that_hit(bank, count + 1, keys);
    drain();
    @(negedge clk);
    for (int i = 0; i < count; i++) invalidations.push_back(send_config(KIND_PAGE_INVALIDATE, 0, 0, keys[i]));
    hit = send_memory(keys[count], 0, 0, 1);
    drain();

    first = by_seq[invalidations[0]].transfer_edge;
    foreach (invalidations[i]) taken = {taken, $sformatf(" %0d", by_seq[invalidations[i]].transfer_edge - first)};
    r = by_seq[hit];
    if (!r.hit_expected || r.load_edges.size() == 0) begin
      fail($sformatf("bench: hit sequence %0d behind %0d page invalidations was not measured", hit, count));
      return;
    end
    $display("latency: %0d page invalidations in bank %0d taken at edges%s, hit taken at edge %0d and shown at edge %0d, %0d counted edges after its transfer",
             count, bank, taken, r.transfer_edge - first, r.load_edges[0] - first, r.counted_edges);
  endtask

  task automatic invalidation_bursts();
    for (int count = 3; count <= 6; count++) begin
      invalidations_before_hit(2, count);
      invalidations_before_hit(0, count);
    end
  endtask

  // hit to prefetch, per bank and all banks together
  task automatic run_latency();
    int measured;
    int order[4];
    logic [45:0] line;
    build_keys(2);
    warm_keys();
    measured = hits_measured;

    // each bank alone
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 12; i++) begin
        void'(send_memory(key_in_bank(bank, i), 1'($urandom), 0, 1));
        cycles(24);
      end
    drain();
    if (hits_measured < measured + 48) fail("single-bank hits not all measured");

    // four banks landing together, with replays waiting
    for (int round = 0; round < 24; round++) begin
      int a;
      int b;
      order = '{2, 3, 0, 1};
      if (round % 3 == 1) order = '{3, 2, 1, 0};
      if (round % 3 == 2) order = '{2, 0, 3, 1};
      a = send_memory(key_in_bank(round % 4, 20 + round % 8));
      b = send_memory(key_in_bank((round + 1) % 4, 20 + round % 8));
      wait_for_request(b);
      snoop_queue.push_back(line_of_seq(a));
      snoop_queue.push_back(line_of_seq(b));
      cycles(2);
      foreach (order[i]) void'(send_memory(key_in_bank(order[i], round % 12), 1'($urandom), 0, 1));
      cycles(30);
    end
    drain();
    if (hits_measured < measured + 48 + 24 * 6) fail("burst hits not all measured");

    // walk-translated requests among hits
    walks_among_hits();
    walks_promoted_among_hits();

    // row writes meeting the lookups of hits, in every bank
    for (int bank = 0; bank < 4; bank++) row_writes_among_hits(bank);
    invalidation_bursts();
  endtask

  // a fill, and in every other trial a page invalidation, writing rows of one bank while its hits look up
  // Two of every three requests of the train are hits in the bank, so the bank has an idle SRAM cycle every third
  // cycle at most and the row write falls between lookups. The walk is held for a delay that moves the fill along the
  // train. Two warm keys share the filled set, so some lookups read the pending row.
  task automatic row_writes_among_hits(int bank);
    logic [51:0] others[$];
    logic [51:0] elsewhere[$];
    int met_fills = 0;
    int met_invalidations = 0;
    int worst = 0;
    keys_that_hit(bank, 6, others);
    keys_that_hit((bank + 1) % 4, 3, elsewhere);
    for (int trial = 0; trial < 16; trial++) begin
      logic [7:0] set = 8'h60 + 8'(trial);
      logic [51:0] cold = key_for(16'h4e00 + 16'(bank * 16 + trial), 26'h4e5, {2'(bank), set});
      logic [51:0] mates[2];
      logic [51:0] train_keys[$];
      int seqs[$];
      int invalidation = -1;
      int position = trial * 5 % 24;
      longint first = -1;
      longint last = -1;
      longint filled;

      // two warm keys in the set that the fill writes
      if (set_population[{2'(bank), set}] != 0) fail($sformatf("bench: set %h already in use", {2'(bank), set}));
      foreach (mates[m]) begin
        mates[m] = key_for(16'h4f00 + 16'(bank * 32 + trial * 2 + m), 26'h4f5, {2'(bank), set});
        void'(send_memory(mates[m], 0, 1, 0));
      end
      drain();
      for (int i = 0; i < 6; i++) begin
        train_keys.push_back(i % 3 == 0 ? mates[i / 3] : others[i]);
        train_keys.push_back(others[(i + trial) % 6]);
        train_keys.push_back(elsewhere[i % 3]);
      end

      // the miss, then the train with its fill held for a delay
      key_delay[cold] = 4 + trial;
      void'(send_memory(cold, 0, 1, 0));
      wait_walks(cold, 1);
      for (int i = 0; i < 36; i++) begin
        @(negedge clk);
        while (request_queue.size() >= 2) @(negedge clk);
        if (trial % 2 == 1 && i == position) begin
          remap(mates[0], 1, 1, 0);
          invalidation = send_config(KIND_PAGE_INVALIDATE, 0, 0, mates[0]);
        end
        seqs.push_back(send_memory(train_keys[i % train_keys.size()], 1'(i % 2), 0, 1));
      end
      drain();
      key_delay.delete(cold);

      // the fill met the bank's lookups, and every hit of the bank within the limit
      foreach (seqs[i]) begin
        request_record r = by_seq[seqs[i]];
        if (hash_of(r.key)[9:8] != 2'(bank)) continue;
        if (first < 0) first = r.transfer_edge;
        last = r.transfer_edge;
        if (r.hit_expected && r.counted_edges > worst) worst = r.counted_edges;
      end
      filled = fill_edge[cold];
      if (filled >= first + 2 && filled <= last) met_fills++;
      if (invalidation >= 0 && by_seq[invalidation].transfer_edge >= first && by_seq[invalidation].transfer_edge <= last)
        met_invalidations++;

      // the fill was installed, and the scoreboard fails a hit on the invalidated key's old frame
      void'(send_memory(cold, 1, 1, 0));
      void'(send_memory(mates[0], 1, 1, 0));
      drain();
      if (walk_count(cold) != 1)
        fail($sformatf("key %h walked %0d times, its fill wrote a row among hits in bank %0d", cold, walk_count(cold), bank));
    end
    $display("latency: bank %0d, %0d of 16 fills and %0d of 8 page invalidations among its hits, hits within %0d edges",
             bank, met_fills, met_invalidations, worst);
    if (met_fills < 8) fail($sformatf("bench: %0d of 16 fills in bank %0d arrived among its hits", met_fills, bank));
  endtask

  // fifteen walk-translated requests, five on each of three keys in three banks, landing among north hits
  // Hits go ahead of walk-translated requests, and the hits are two edges apart, so each is shown at its designed edge.
  task automatic walks_among_hits();
    logic [51:0] cold[$];
    logic [51:0] north[$];
    int misses[$];
    longint idle[$];
    longint passes[$];
    int around = 0;
    for (int bank = 0; bank < 3; bank++) begin
      cold.push_back(key_for(16'h4c00 + 16'(bank), 26'h4c1, {2'(bank), 8'hd7}));
      if (set_population[hash_of(cold[bank])] != 0) fail($sformatf("bench: set %h already in use", hash_of(cold[bank])));
      held_keys[cold[bank]] = 1;
      repeat (5) misses.push_back(send_memory(cold[bank]));
    end
    foreach (cold[i]) wait_walks(cold[i], 1);
    foreach (misses[i]) wait_transferred(misses[i]);
    cycles(20);

    keys_that_hit(3, 6, north);
    fork
      offer_train(north, 24, 2);
      begin
        cycles(8);
        foreach (cold[i]) held_keys.delete(cold[i]);
      end
    join
    drain();

    check_hit_order(idle, passes);
    foreach (passes[i]) fail($sformatf("request loaded at edge %0d ahead of a waiting north hit", passes[i]));
    foreach (idle[i]) fail($sformatf("nothing loaded at edge %0d while a north hit waited", idle[i]));
    foreach (train[i]) begin
      longint shown = by_seq[train[i]].load_edges[0];
      bit earlier = 0;
      bit later = 0;
      if (shown != designed_edge(train[i]))
        fail($sformatf("north hit sequence %0d shown %0d edges after its transfer among walk-translated requests",
                       train[i], shown - by_seq[train[i]].transfer_edge));
      foreach (misses[m]) begin
        if (load_count(misses[m]) == 0) continue;
        if (by_seq[misses[m]].load_edges[0] < shown) earlier = 1;
        if (by_seq[misses[m]].load_edges[0] > shown) later = 1;
      end
      if (earlier && later) around++;
    end
    $display("latency: %0d of %0d north hits shown between walk-translated requests", around, train.size());
    if (around < 4) fail($sformatf("bench: only %0d north hits landed among the walk-translated requests", around));
  endtask

  // ingress tracker room as the ports show it
  // request_ready sampled low at edge k was loaded at edge k - 1 from alloc_free before that edge, which counts the
  // entries taken up to edge k - 2 and the commit loads up to edge k - 3. It must cover the requests transferred at
  // edges k - 3 to k - 1 and the next one.
  function automatic bit tracker_room_short(longint k);
    int live = 0;
    int due = 1;
    int free;
    foreach (by_seq[seq]) begin
      request_record r = by_seq[seq];
      if (r.transfer_edge <= k - 4 && !(r.committed && r.commit_edge <= k - 3)) live++;
      if (r.transfer_edge >= k - 3 && r.transfer_edge <= k - 1) due++;
    end
    free = TRACKER_DEPTH - live;
    if (free > 7) free = 7;
    return free < due;
  endfunction

  // walk-translated requests of the north banks among south hits offered at every edge
  // Each is promoted once walk-translated requests have waited 16 edges with none loaded. The first passes a hit at
  // once, the second only after the gap that pays the first has been counted and the repayment count has run down
  // from 8. A pass is paid by a forced gap unless a room check of ingress leaves a gap in its ten edges.
  task automatic walks_promoted_among_hits();
    logic [51:0] lone = key_for(16'h4d00, 26'h4d1, {2'd2, 8'hd9});
    logic [51:0] cold[2];
    logic [51:0] keys[$];
    int walk[2];
    int single;
    longint landing;
    longint shown[2];
    longint filled[2];
    longint gaps[$];
    longint idle[$];
    longint passes[$];
    longint forced[2];
    longint repaid[2];
    bit short[$];
    bit taken[$];
    int rooms = 0;

    // fill to load with nothing else waiting
    held_keys[lone] = 1;
    single = send_memory(lone);
    wait_walks(lone, 1);
    cycles(20);
    held_keys.delete(lone);
    wait_for_request(single);
    landing = by_seq[single].load_edges[0] - fill_edge[lone];
    drain();

    for (int i = 0; i < 2; i++) begin
      cold[i] = key_for(16'h4d01 + 16'(i), 26'h4d2, {2'(2 + i), 8'hda});
      held_keys[cold[i]] = 1;
      walk[i] = send_memory(cold[i]);
    end
    foreach (cold[i]) wait_walks(cold[i], 1);
    cycles(20);

    south_keys(4, keys);
    start_edge_log();
    fork
      offer_train(keys, 110);
      begin
        cycles(10);
        foreach (cold[i]) held_keys.delete(cold[i]);
      end
    join
    drain();
    edge_log_on = 0;

    foreach (walk[i]) begin
      shown[i] = by_seq[walk[i]].load_edges[0];
      filled[i] = fill_edge[cold[i]];
      if (shown[i] > filled[i] + 64)
        fail($sformatf("walk-translated sequence %0d shown %0d edges after its fill transfer among hits", walk[i],
                       shown[i] - filled[i]));
    end
    check_hit_order(idle, passes);
    foreach (idle[i]) fail($sformatf("nothing loaded at edge %0d while a south hit waited", idle[i]));
    if (passes.size() != 2 || passes[0] != shown[0] || passes[1] != shown[1])
      fail($sformatf("%0d requests loaded ahead of waiting hits, the walk-translated ones at edges %0d and %0d",
                     passes.size(), shown[0], shown[1]));

    // the first lands at fill plus landing and is promoted after 16 edges
    if (shown[0] < filled[0] + landing + 15 || shown[0] > filled[0] + landing + 16)
      fail($sformatf("first walk-translated request shown %0d edges after it landed among hits, promoted after 16",
                     shown[0] - filled[0] - landing));

    // room checks of ingress
    train_gaps(gaps);
    foreach (gaps[g]) begin
      short.push_back(tracker_room_short(gaps[g]));
      taken.push_back(0);
    end

    // each pass paid by a room gap counted in its ten edges, or else by one forced gap once its eight edges have passed
    foreach (shown[i]) begin
      forced[i] = -1;
      repaid[i] = -1;
      foreach (gaps[g])
        if (repaid[i] < 0 && short[g] && gaps[g] + 2 >= shown[i] && gaps[g] + 2 <= shown[i] + 9) repaid[i] = gaps[g];
      if (repaid[i] >= 0) continue;

      // a low cycle that no room check explains is taken first
      for (int room = 0; room < 2; room++)
        foreach (gaps[g])
          if (forced[i] < 0 && !taken[g] && short[g] == room && gaps[g] >= shown[i] + 10 && gaps[g] <= shown[i] + 12) begin
            forced[i] = gaps[g];
            taken[g] = 1;
          end
      if (forced[i] < 0) fail($sformatf("no forced gap 10 to 12 edges after the pass at edge %0d", shown[i]));
      repaid[i] = forced[i];
    end

    // no other low cycle but a room check
    foreach (gaps[g]) begin
      if (short[g]) rooms++;
      if (!taken[g] && !short[g])
        fail($sformatf("request_ready low at edge %0d with the tracker's room for it, after passes at edges %0d and %0d",
                       gaps[g], shown[0], shown[1]));
    end
    if (repaid[0] >= 0 && (shown[1] < repaid[0] + 11 || shown[1] > repaid[0] + 12))
      fail($sformatf("second walk-translated request passed a hit %0d edges after the gap that repaid the first, not 11 or 12",
                     shown[1] - repaid[0]));
    $display("latency: walk-translated requests shown %0d and %0d edges after their fills (%0d alone), forced gaps at %0d and %0d edges after the passes, %0d room gaps",
             shown[0] - filled[0], shown[1] - filled[1], landing, forced[0] >= 0 ? forced[0] - shown[0] : -1,
             forced[1] >= 0 ? forced[1] - shown[1] : -1, rooms);
  endtask

  // the smallest step from first that shares no factor with the tracker depth, so that an entry moved on by it in
  // every trial meets all TRACKER_DEPTH entries
  function automatic int coprime_step(int first);
    for (int step = first; ; step++) begin
      int a = step;
      int b = TRACKER_DEPTH;
      while (b != 0) begin
        int rest = a % b;
        a = b;
        b = rest;
      end
      if (a == 1) return step;
    end
  endfunction

  // a snoop registered one edge before the commit load of the entry it matches
  task automatic snoop_at_load_edge(logic [51:0] key);
    logic [51:0] other = key_of_other_stream(key, 40);
    int settle = -1;
    int aligned = 0;
    int gaps[3] = '{0, 2, 6};
    int held_trials = 3 * TRACKER_DEPTH;
    bit positions[int];
    for (int trial = 0; trial < held_trials + 16; trial++) begin
      int a;
      int b;
      int c;
      int offset;
      int mark;
      int gap = trial < held_trials ? gaps[trial / TRACKER_DEPTH] : 0;
      int filler;
      longint granted;
      logic [45:0] line;
      snoop_t outcome;

      // entries are used in turn, and register reads make each trial's step share no factor with the depth
      if (trial > 0 && trial < held_trials) repeat (coprime_step(5 + gap) - 3 - gap) void'(register_read(8'd0));

      // an ordered write waiting for its grant, a gap of entries that pass it, an owned ordered read of another
      // stream, then a register read
      a = send_memory(key, 1, 0, 0);
      wait_for_request(a);
      line = line_of_seq(a);
      held_lines[line] = 1;
      for (int i = 0; i < gap; i++) filler = send_memory(other, 0, 0, 1);
      b = send_memory(other, 0, 0, 0);
      wait_for_request(b);
      wait_grants(b, 1);
      c = register_read(8'd0);
      wait_transferred(c);
      cycles(24);
      mark = snoop_log.size();
      @(negedge clk);

      // the first trial finds the distance from the grant to the commit load, and each gap is held at every entry
      if (trial < held_trials) begin
        positions[gap * 64 + by_seq[a].tag] = 1;
        if (gap > 0) wait_for_commit(filler);
        release_line(line);
        wait_for_commit(c);
        if (trial == 0) settle = int'(by_seq[a].commit_edge - by_seq[a].grant_edges[0]);
        if (by_seq[b].commit_edge != by_seq[a].commit_edge + 1 || by_seq[c].commit_edge != by_seq[a].commit_edge + 2)
          fail($sformatf("entries behind an owned one committed at edges %0d and %0d, not right behind %0d",
                         by_seq[b].commit_edge, by_seq[c].commit_edge, by_seq[a].commit_edge));
        continue;
      end

      // sweep the snoop around the edge two before the commit load
      offset = settle - 2 + (trial - held_trials) % 8 - 4;
      if (offset <= 0) begin
        snoop_queue.push_back(line);
        repeat (-offset) @(negedge clk);
        release_line(line);
      end else begin
        release_line(line);
        repeat (offset) @(negedge clk);
        snoop_queue.push_back(line);
      end
      wait_matched(mark + 1);
      wait_grants(a, 1);
      outcome = snoop_log[mark];
      granted = by_seq[a].grant_edges[0];
      wait_for_commit(c);
      if (outcome.transfer_edge - granted == settle - 2) begin
        if (!outcome.given_up) fail("snoop one edge before the commit load was not given up");
        else aligned++;
        if (load_count(a) != 2) fail("entry cancelled at its commit load did not replay");
        if (by_seq[a].commit_edge == outcome.transfer_edge + 2 || by_seq[b].commit_edge == outcome.transfer_edge + 2
            || by_seq[c].commit_edge == outcome.transfer_edge + 2)
          fail("commit at the edge of a cancelled load");
      end
    end
    $display("ordering: snoop one edge before the commit load in %0d of 16 trials, load %0d edges after the grant", aligned,
             settle);
    if (aligned == 0) fail("no trial brought a snoop to the commit load edge");
    if (positions.size() != held_trials)
      fail($sformatf("bench: %0d of %0d held entries over three gaps", positions.size(), held_trials));
  endtask

  // X selected for its commit at edge 9 and Y of another stream at edge 10, the edge at which a snoop on Y's line
  // marks Y, with a snoop on X's line transferred at edge 10
  // Y is an ordered header, so the select takes it at the edge after X. Y's mark cancels X's load at edge 11, and
  // the second snoop, matched after edge 11, finds X uncommitted, marks it and gives the line up.
  task automatic load_cancelled_by_marked_select(logic [51:0] key);
    logic [51:0] other = key_of_other_stream(key, 40);
    int settle = -1;
    int aligned = 0;
    for (int trial = 0; trial < 17; trial++) begin
      int x;
      int y;
      int mark;
      int lead;
      longint load;
      logic [45:0] line_x;
      logic [45:0] line_y;
      snoop_t on_y;
      snoop_t on_x;

      x = send_memory(key, 0, 0, 1);
      wait_for_request(x);
      line_x = line_of_seq(x);
      held_lines[line_x] = 1;
      y = send_memory(other, 0, 0, 0);
      wait_for_request(y);
      wait_grants(y, 1);
      line_y = line_of_seq(y);
      cycles(8);
      mark = snoop_log.size();
      @(negedge clk);

      // the first trial finds the distance from X's grant to its commit load
      if (trial == 0) begin
        release_line(line_x);
        wait_for_commit(y);
        settle = int'(by_seq[x].commit_edge - by_seq[x].grant_edges[0]);
        if (by_seq[y].commit_edge != by_seq[x].commit_edge + 1)
          fail($sformatf("bench: ordered header committed %0d edges after the older one of another stream, not 1",
                         by_seq[y].commit_edge - by_seq[x].commit_edge));
        continue;
      end

      // the snoop on Y's line swept around the edge three before X's load, the one on X's line two edges after it
      lead = settle - 3 + (trial - 1) % 8 - 4;
      for (int k = lead > 0 ? -lead : 0; k <= (lead < -2 ? -lead : 2); k++) begin
        if (k == -lead) release_line(line_x);
        if (k == 0) snoop_queue.push_back(line_y);
        if (k == 2) snoop_queue.push_back(line_x);
        @(negedge clk);
      end
      wait_matched(mark + 2);
      wait_grants(x, 1);
      on_y = snoop_log[mark];
      on_x = snoop_log[mark + 1];
      load = by_seq[x].grant_edges[0] + settle;
      wait_for_commit(y);
      if (on_y.transfer_edge != load - 3 || on_x.transfer_edge != load - 1) continue;
      aligned++;
      if (!on_y.given_up) fail("snoop on Y's line, marking Y as it was selected, was not given up");
      if (!on_x.given_up)
        fail("snoop on X's line transferred as Y was selected did not give the line up, although X's load was cancelled");
      if (by_seq[x].commit_edge == load || by_seq[y].commit_edge == load)
        fail($sformatf("commit at edge %0d, whose load a mark of the entry in the select register cancels", load));
      if (load_count(x) != 2 || load_count(y) != 2)
        fail($sformatf("X made %0d fabric requests and Y %0d, both marked and replayed once", load_count(x),
                       load_count(y)));
      else if (by_seq[x].commit_edge <= by_seq[x].grant_edges[1])
        fail($sformatf("X committed at edge %0d, before its replay was granted at edge %0d", by_seq[x].commit_edge,
                       by_seq[x].grant_edges[1]));
    end
    $display("ordering: X's load cancelled by Y marked as it was selected in %0d of 16 trials, load %0d edges after the grant",
             aligned, settle);
    if (aligned == 0) fail("bench: no trial brought the two snoops to the edges of the case");
  endtask

  // an ordered header of another stream in the entry 13 below an older held header, for every held entry
  // The fillers of the lap are of other streams and commit freely, so the held header is the only older one pending
  // once they have committed. Entries 13 apart lie in different groups, and from held entry 13 up the ordered entry
  // reads its age bit for the held one as the complement of a bit kept in the held entry's row.
  task automatic ordered_below_held(logic [51:0] key);
    logic [51:0] other = key_of_other_stream(key, 40);
    int below = 13;
    int lap = TRACKER_DEPTH - below;
    int lead = coprime_step(lap + 2) - lap - 1;
    bit covered[TRACKER_DEPTH];
    int count = 0;
    if (below < TRACKER_GROUP_SIZE || lap < TRACKER_GROUP_SIZE)
      fail($sformatf("bench: entries %0d apart share a group of %0d", below, TRACKER_GROUP_SIZE));
    for (int trial = 0; trial < TRACKER_DEPTH; trial++) begin
      int held;
      int last;
      int ordered;
      int entry;
      logic [45:0] line;

      // fillers ahead of the lap, so that the held entry moves on by a step that shares no factor with the depth
      last = other_streams(key, lead);
      wait_for_commit(last);
      held = send_memory(key, 1, 0, 0);
      wait_for_request(held);
      entry = by_seq[held].tag;
      line = line_of_seq(held);
      held_lines[line] = 1;
      last = other_streams(key, lap - 1);
      ordered = send_memory(other, 0, 0, 0);
      wait_grants(ordered, 1, 400);
      wait_for_commit(last);
      cycles(8);
      if (by_seq[ordered].tag != (entry + lap) % TRACKER_DEPTH)
        fail($sformatf("bench: ordered header in entry %0d, %0d allocations after entry %0d", by_seq[ordered].tag, lap,
                       entry));
      if (is_committed(ordered))
        fail($sformatf("ordered header in entry %0d committed ahead of the older held header in entry %0d",
                       by_seq[ordered].tag, entry));
      release_line(line);
      wait_for_commit(ordered);
      if (!covered[entry]) count++;
      covered[entry] = 1;
    end
    $display("ordering: an ordered header %0d entries below an older held header, for %0d of %0d held entries", below,
             count, TRACKER_DEPTH);
    if (count < TRACKER_DEPTH) fail($sformatf("bench: held header in %0d of %0d entries", count, TRACKER_DEPTH));
  endtask

  // headers of other streams that commit freely, each in the next free entry
  function automatic int other_streams(logic [51:0] key, int count);
    int last = -1;
    for (int i = 0; i < count; i++) last = send_memory(key_of_other_stream(key, i % 32), 0, 0, 1);
    return last;
  endfunction

  // A held entry with a younger entry of its stream one to four entries below it, for every held entry. Entries
  // are used in turn, so the bench aims each trial from the tags it has seen and counts only the pairs that the
  // tags show.
  task automatic same_stream_below(logic [51:0] key);
    bit covered[TRACKER_DEPTH][5];
    int pairs = 0;
    int trials = 0;
    while (pairs < 4 * TRACKER_DEPTH && trials < 6 * TRACKER_DEPTH) begin
      int last;
      int next;
      int extra = 0;
      int distance = 0;
      int older;
      int younger;
      int held;
      int below;
      logic [45:0] line;
      trials++;

      // two headers picked after the last trial's entries were freed show where allocation goes on
      cycles(4);
      last = other_streams(key, 2);
      wait_for_request(last);
      next = (by_seq[last].tag + 1) % TRACKER_DEPTH;
      while (extra < TRACKER_DEPTH - 1 && covered[(next + extra) % TRACKER_DEPTH][1]
             && covered[(next + extra) % TRACKER_DEPTH][2] && covered[(next + extra) % TRACKER_DEPTH][3]
             && covered[(next + extra) % TRACKER_DEPTH][4])
        extra++;
      for (int d = 4; d >= 1; d--) if (!covered[(next + extra) % TRACKER_DEPTH][d]) distance = d;
      if (extra > 0) begin
        last = other_streams(key, extra);
        wait_for_commit(last);
        cycles(4);
      end

      // the older entry, held, then a lap of other streams that ends just below it
      // Every entry between the last pick and the aim was freed before it was searched, so both entries must land
      // where entries used in turn put them.
      older = send_memory(key, 0, 0, 1);
      wait_for_request(older);
      held = by_seq[older].tag;
      if (held != (next + extra) % TRACKER_DEPTH)
        fail($sformatf("held header allocated into entry %0d, the entries in turn after entry %0d being free", held,
                       (next + extra + TRACKER_DEPTH - 1) % TRACKER_DEPTH));
      line = line_of_seq(older);
      held_lines[line] = 1;
      void'(other_streams(key, TRACKER_DEPTH - 1 - distance));
      younger = send_memory(key, 0, 0, 1);
      wait_grants(younger, 1, 400);
      if (by_seq[younger].tag != (held - distance + TRACKER_DEPTH) % TRACKER_DEPTH)
        fail($sformatf("younger header allocated into entry %0d after a lap of %0d from held entry %0d", by_seq[younger].tag,
                       TRACKER_DEPTH - 1 - distance, held));
      cycles(8);
      if (is_committed(younger))
        fail($sformatf("entry %0d committed ahead of the held entry %0d of its stream", by_seq[younger].tag, held));
      release_line(line);
      wait_for_commit(younger);

      below = (held - by_seq[younger].tag + TRACKER_DEPTH) % TRACKER_DEPTH;
      if (below >= 1 && below <= 4 && !covered[held][below]) begin
        covered[held][below] = 1;
        pairs++;
      end
    end
    $display("ordering: %0d of %0d held entries and distances below them in %0d trials", pairs, 4 * TRACKER_DEPTH,
             trials);
    if (pairs < 4 * TRACKER_DEPTH)
      fail($sformatf("bench: a younger entry of the stream one to four entries below its held entry in %0d of %0d cases",
                     pairs, 4 * TRACKER_DEPTH));
  endtask

  // a full tracker whose owned headers commit one an edge while a header is offered at every edge
  // The free count stays low, so most decodes name an entry that a commit freed a few edges before.
  task automatic allocation_while_freeing();
    int first;
    int filled = 0;
    int low = 0;
    int both = 0;
    bit transfer_at[longint];

    commit_hold = 1;
    first = next_seq;
    for (int i = 0; i < TRACKER_DEPTH + 12; i++) void'(send_memory(workload_keys[i % workload_keys.size()]));
    while (low < 40 && filled < 2000) begin
      @(posedge clk);
      low = request_ready ? 0 : low + 1;
      filled++;
    end
    if (low < 40) fail("bench: the tracker did not fill behind the held commit port");
    cycles(40);
    fork
      offer_train(workload_keys, 120);
      begin
        cycles(4);
        commit_hold = 0;
      end
    join
    drain();

    foreach (by_seq[seq]) if (seq >= first) transfer_at[by_seq[seq].transfer_edge] = 1;
    foreach (by_seq[seq])
      if (seq >= first && by_seq[seq].committed && transfer_at.exists(by_seq[seq].commit_edge)) both++;
    $display("ordering: %0d edges with a commit load and a request transfer, the tracker full before them", both);
    if (both < 20) fail($sformatf("bench: only %0d edges allocated while a commit freed an entry", both));
  endtask

  // commit order
  task automatic run_ordering();
    build_keys(1);
    warm_keys();

    // an ordered header waits for an older replayed one of another stream
    for (int round = 0; round < 6; round++) begin
      int a;
      int b;
      int c;
      logic [45:0] line;
      logic [51:0] older = workload_keys[round];
      logic [51:0] younger = workload_keys[round + 7];
      logic [51:0] passing = workload_keys[round + 13];
      if (stream_of(older[51:36]) == stream_of(younger[51:36])) younger = workload_keys[round + 8];
      a = send_memory(older, 1, 0, 0);
      wait_for_request(a);
      line = line_of_seq(a);
      held_lines[line] = 1;
      snoop_queue.push_back(line);
      b = send_memory(younger, 1, 0, 0);
      c = send_memory(passing, 0, round % 2, !(round % 2));
      wait_for_request(a, 2);
      wait_for_commit(c);
      cycles(40);
      if (is_committed(b)) fail("ordered header committed ahead of an older replayed header");
      if (is_committed(a)) fail("replayed header committed with its grant held");
      release_line(line);
      drain();
    end

    // cancelled commit loads
    snoop_at_load_edge(workload_keys[33]);
    drain();
    load_cancelled_by_marked_select(workload_keys[35]);
    drain();

    // same-stream pairs with the younger entry below the older
    same_stream_below(workload_keys[20]);
    drain();

    // ordered headers below an older held header of another stream
    ordered_below_held(workload_keys[22]);
    drain();

    // allocations while commits free entries at every edge
    allocation_while_freeing();

    // configuration packets among ordered and relaxed traffic
    config_percent = 15;
    ordered_percent = 25;
    miss_percent = 5;
    snoop_period = 8;
    start_traffic();
    cycles(2000);
    stop_traffic();
  endtask

  // run selection
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($urandom(seed));
    test_name = test;
    if ($test$plusargs("first_stage_late")) foreach (reset_port_low_after[p]) reset_port_low_after[p]++;
    quiet_links();
    droop_target = 18'h0_0100;
    sensor_reset_begin(0.0);
    core_reset_begin();

    // the reset runs start from random state, hold rst_n for its minimum length and sensor_rst_n for 4 sensor_clk
    // edges, and offer accesses in the first cycle after the core reset
    if (test.substr(0, 5) == "reset_") begin
      fork
        begin
          #40.0;
          queue_sensor_accesses();
          sensor_rst_n = 1'b1;
        end
        begin
          #(CORE_RESET_CYCLES * period_ns + 0.3);
          void'(send_memory(key_for(16'h5a5a, 26'h5a5, 10'($urandom))));
          void'(register_read(8'd0));
          snoop_queue.push_back({20'hdead2, 26'($urandom)});
          rst_n = 1'b1;
          @(posedge clk);
          #(period_ns / 4.0);
          if (!(request_valid && snoop_valid))
            fail("bench: no access offered in the first cycle after the power-up reset");
        end
      join
    end else begin
      #((CORE_RESET_CYCLES + 4) * period_ns + 0.3);
      rst_n = 1'b1;
      #25.0;
    end

    // the config and alarm runs keep the sensor side in reset until the core is ready
    if (test != "config" && test != "alarm") sensor_rst_n = 1'b1;
    wait_ready();
    case (test)
      "workload": run_workload();
      "replay": run_replay();
      "alarm": run_alarm();
      "translation": run_translation();
      "config": run_config();
      "backpressure": run_backpressure();
      "errors": run_errors();
      "reset_core": run_reset_core();
      "reset_sensor": run_reset_sensor();
      "reset_both": run_reset_both();
      "latency": run_latency();
      "ordering": run_ordering();
      default: fail($sformatf("unknown test %s", test));
    endcase
    traffic_on = 0;
    quiet_links();
    drain();
    final_checks();
    if (hits_measured > 0) $display("FIGURE hit_to_prefetch_cycles %0d", worst_hit_to_prefetch);
    if (core_resets_watched > 0)
      $display("%s: last edge high in %0d core resets: %s %0d, %s %0d, %s %0d, %s %0d, %s %0d, %s %0d, %s %0d, %s %0d",
               test, core_resets_watched, reset_port_name(0), reset_port_last_high[0], reset_port_name(1),
               reset_port_last_high[1], reset_port_name(2), reset_port_last_high[2], reset_port_name(3),
               reset_port_last_high[3], reset_port_name(4), reset_port_last_high[4], reset_port_name(5),
               reset_port_last_high[5], reset_port_name(6), reset_port_last_high[6], reset_port_name(7),
               reset_port_last_high[7]);
    $display("%s: %0d commits, %0d replays, %0d snoops given up, %0d clear, %0d hits measured, seed %0d",
             test, commits, replays, snoops_given_up, snoops_clear, hits_measured, seed);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s with %0d errors", test, error_count);
    $finish(0);
  end

  task automatic final_checks();
    int seq;
    if (test != "errors") errors_mode = 0;
    seq = register_read(8'd3);
    wait_for_commit(seq);
    seq = register_read(8'd0);
    wait_for_commit(seq);
    if (commits == 0) fail("no header committed");
  endtask

endmodule
