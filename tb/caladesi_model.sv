package caladesi_model;

  import caladesi_pkg::*;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int HIT_LIMIT = 14;
  localparam int ALARM_LIMIT = 4;
  localparam int RESET_GRACE = 4;
  localparam int SWEEP_ROWS = 256;
  localparam int SEQ_LSB = 72;

  // run state
  longint cycle;
  int error_count;
  int error_printed;
  string test_name = "workload";

  function automatic void fail(string message);
    error_count++;
    if (error_printed < 25) begin
      error_printed++;
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    end
  endfunction

  // port values sampled before a clk edge
  typedef struct packed {
    logic rst_n;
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
    logic response_valid;
    logic response_ready;
    logic [3:0] response_id;
    logic response_given_up;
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
  } port_sample_t;

  // page table
  class translation;
    logic [39:0] frame;
    bit read;
    bit write;
    bit fault;
    longint first_edge;
    longint last_edge;
  endclass

  class key_history;
    translation versions[$];
  endclass

  key_history page_table[logic [51:0]];
  logic [39:0] frame_count = 40'h00_0100_0000;

  // an odd multiplier keeps frames distinct while every frame bit gets exercised
  function automatic logic [39:0] next_frame();
    frame_count = frame_count + 40'd1;
    return (frame_count * 40'h9e_3779_b97f) ^ 40'h5a_c3a5_0f96;
  endfunction

  function automatic translation current_translation(logic [51:0] key);
    translation t;
    if (!page_table.exists(key)) begin
      page_table[key] = new;
      t = new;
      t.frame = next_frame();
      t.read = 1;
      t.write = 1;
      t.fault = 0;
      t.first_edge = 0;
      t.last_edge = NEVER;
      page_table[key].versions.push_back(t);
    end
    return page_table[key].versions[$];
  endfunction

  // a key's first and only translation, set before the key is used
  function automatic void define_translation(logic [51:0] key, bit read, bit write, bit fault);
    translation t = current_translation(key);
    t.read = read;
    t.write = write;
    t.fault = fault;
  endfunction

  function automatic void remap(logic [51:0] key, bit read, bit write, bit fault);
    translation old_version = current_translation(key);
    translation t = new;
    old_version.last_edge = cycle;
    t.frame = next_frame();
    t.read = read;
    t.write = write;
    t.fault = fault;
    t.first_edge = cycle;
    t.last_edge = NEVER;
    page_table[key].versions.push_back(t);
  endfunction

  // invalidations seen on the request link
  longint page_invalidated[logic [51:0]];
  longint global_invalidated;
  longint core_reset_edge;

  function automatic longint cover_edge(logic [51:0] key);
    longint edge_number = global_invalidated;
    if (core_reset_edge > edge_number) edge_number = core_reset_edge;
    if (page_invalidated.exists(key) && page_invalidated[key] > edge_number) edge_number = page_invalidated[key];
    return edge_number;
  endfunction

  // translations that a hit can be expected on
  longint warm_edge[logic [51:0]];
  int set_population[1024];
  bit set_member[logic [51:0]];
  longint set_corrupted[1024];

  function automatic bit expect_hit(logic [51:0] key);
    logic [9:0] hash = hash_of(key);
    if (!warm_edge.exists(key)) return 0;
    if (warm_edge[key] <= cover_edge(key)) return 0;
    if (set_population[hash] > 4) return 0;
    if (set_corrupted[hash] >= warm_edge[key]) return 0;
    return 1;
  endfunction

  // requests
  class request_record;
    int seq;
    logic [127:0] header;
    logic [3:0] kind;
    logic [15:0] requester;
    logic [4:0] stream;
    logic [51:0] key;
    bit ordered;
    bit is_config;
    bit is_memory;
    longint transfer_edge;
    longint cover_from;
    bit hit_expected;
    logic [31:0] register_value;
    logic [31:0] register_high;
    int register_check;
    logic [31:0] alarm_count_low;
    logic [31:0] alarm_count_high;
    int alarm_level;
    bit readout_required;
    bit readout_fresh;
    int tag = -1;
    logic [45:0] line;
    longint load_edges[$];
    longint grant_edges[$];
    longint last_load_edge = -1;
    int counted_edges = -1;
    longint last_take_edge = -2;
    int takes;
    longint replay_snoop_edge = -1;
    bit replay_due;
    bit committed;
    longint commit_edge;
    logic [1:0] commit_status;
    logic [127:0] commit_header;
  endclass

  request_record pending[$];
  request_record by_seq[int];
  request_record tag_owner[64];

  // register model
  logic [31:0] threshold_register = THRESHOLD_RESET;
  int errors_mode;
  logic [31:0] errors_expected_low;
  logic [31:0] errors_expected_high;

  // alarm as computed from droop level and threshold: 0 low, 1 high, 2 unknown
  int alarm_state;
  int alarm_index[64];
  int alarm_seen[64];
  int alarm_high_edges;
  longint certain_rises[$];
  longint possible_rises[$];
  longint alarm_stable_since;

  // threshold as seen by the sensor
  logic [31:0] threshold_candidates[$];
  bit threshold_unknown;
  realtime threshold_settle_time = 0;
  logic [31:0] threshold_settle_value = THRESHOLD_RESET;

  // droop levels for readout checks
  logic [17:0] droop_history[$];
  realtime droop_changed_time;
  logic [17:0] droop_now;
  realtime core_reset_end_time;
  realtime sensor_reset_end_time;
  realtime sensor_reset_begin_time = -1.0e9;
  bit sensor_in_reset;

  // snoops waiting for their match edge, and responses expected
  typedef struct {
    logic [3:0] id;
    logic [45:0] line;
    longint transfer_edge;
    bit given_up;
    bit alone;
  } snoop_t;

  snoop_t snoops_unmatched[$];
  snoop_t responses_expected[$];
  int snoops_outstanding;
  int snoops_while_blocked;
  longint response_stalled_edge = -10;

  // walks
  bit walk_outstanding[32];
  int walks_for_key[logic [51:0]];

  // reset tracking
  bit core_in_reset;
  longint reset_fall_edge;
  longint reset_rise_edge = -1000;
  bit readies_seen[3];
  bit request_ready_seen;

  // link history
  port_sample_t previous;
  bit previous_valid;

  // measurement
  // A stall edge has fabric_valid high and fabric_ready low, or the alarm pin high at some time in the four cycles
  // before it. A hit's edges are counted without them. An unknown alarm level counts as high.
  localparam int STALL_WINDOW = 4096;
  longint stall_total;
  longint stall_total_at[STALL_WINDOW];
  bit stall_at[STALL_WINDOW];
  typedef struct {
    longint load_edge;
    int seq;
    int kind;
  } load_note_t;
  load_note_t recent_loads[$];
  int alarm_low_edges;
  int worst_hit_to_prefetch;
  int hits_measured;
  int worst_alarm_to_stop;
  int alarm_measurements;
  int alarm_last_load_index;
  bit alarm_held_back;
  longint window_start = NEVER;
  longint window_end = NEVER;
  int window_commits;

  // event counts
  int commits;
  int replays;
  int snoops_given_up;
  int snoops_clear;
  int stale_grants;
  int coincidences;
  bit last_load_replay;

  // snoops as matched, and replay timing in the sustained run
  snoop_t snoop_log[$];
  bit replay_timing_check;
  int replays_due;
  int replays_at_once;
  longint last_replay_edge = -100;
  longint last_fabric_stall_edge = -100;
  longint last_idle_slot_edge = -100;
  longint last_commit_edge;

  // request header fields
  function automatic logic [127:0] make_header(logic [3:0] kind, logic [15:0] requester, logic [63:0] address,
                                               bit relaxed, bit id_ordered, int seq, logic [7:0] register_number);
    logic [127:0] header = '0;
    header[127:124] = kind;
    header[123] = relaxed;
    header[122] = id_ordered;
    header[121:112] = 10'($urandom);
    header[111:96] = requester;
    header[95:72] = 24'(seq);
    header[71:64] = register_number;
    header[63:0] = address;
    return header;
  endfunction

  function automatic bit kind_is_config(logic [3:0] kind);
    return kind == KIND_REGISTER_WRITE || kind == KIND_REGISTER_READ || kind == KIND_PAGE_INVALIDATE
        || kind == KIND_GLOBAL_INVALIDATE;
  endfunction

  function automatic bit permitted(request_record r, translation t);
    if (t.fault) return 0;
    if (r.kind == KIND_READ) return t.read;
    return t.write;
  endfunction

  function automatic logic [45:0] line_of(request_record r, translation t);
    return {t.frame, r.header[11:6]};
  endfunction

  // alarm level and threshold bookkeeping, called from the droop control
  function automatic int alarm_from(logic [17:0] level);
    bit any_high = 0;
    bit any_low = 0;
    if (threshold_unknown) return 2;
    foreach (threshold_candidates[i]) begin
      if (level > threshold_candidates[i][17:0]) any_high = 1;
      else any_low = 1;
    end
    if (any_high && any_low) return 2;
    return any_high ? 1 : 0;
  endfunction

  function automatic void sensor_edge(logic [17:0] level, realtime now);
    int next_state;
    if (threshold_settle_time != 0 && now >= threshold_settle_time) begin
      threshold_candidates.delete();
      threshold_candidates.push_back(threshold_settle_value);
      threshold_unknown = 0;
      threshold_settle_time = 0;
    end
    next_state = alarm_from(level);
    if (alarm_state != 1 && next_state != 0 && !core_in_reset) begin
      if (alarm_state == 0 && next_state == 1) certain_rises.push_back(cycle);
      possible_rises.push_back(cycle);
    end
    if (next_state != alarm_state) alarm_stable_since = cycle;
    if (next_state == 1 && alarm_state != 1) begin
      alarm_high_edges = 0;
      alarm_last_load_index = 0;
      alarm_held_back = 0;
    end
    if (next_state != 1 && alarm_state == 1) close_alarm_measurement();
    alarm_state = next_state;
  endfunction

  function automatic void close_alarm_measurement();
    int stop_edge;
    if (!alarm_held_back) return;
    stop_edge = alarm_last_load_index + 1;
    alarm_measurements++;
    if (stop_edge > worst_alarm_to_stop) worst_alarm_to_stop = stop_edge;
    alarm_held_back = 0;
  endfunction

  function automatic void threshold_written(logic [31:0] value, realtime now);
    threshold_candidates.push_back(value);
    threshold_settle_value = value;
    if (!sensor_in_reset) threshold_settle_time = now + 250.0;
  endfunction

  function automatic void sensor_reset_begin(realtime now);
    sensor_in_reset = 1;
    sensor_reset_begin_time = now;
    threshold_unknown = 1;
    threshold_settle_time = 0;
  endfunction

  function automatic void sensor_reset_end(realtime now);
    sensor_in_reset = 0;
    sensor_reset_end_time = now;
    threshold_settle_value = threshold_register;
    threshold_settle_time = now + 300.0;
  endfunction

  function automatic void droop_set(logic [17:0] level, realtime now);
    if (level != droop_now) droop_changed_time = now;
    droop_now = level;
    foreach (droop_history[i]) if (droop_history[i] == level) return;
    droop_history.push_back(level);
  endfunction

  // core reset: the link partners drop everything with the block
  function automatic void core_reset_begin();
    core_in_reset = 1;
    reset_fall_edge = cycle;
    foreach (pending[i]) by_seq.delete(pending[i].seq);
    pending.delete();
    for (int t = 0; t < 64; t++) tag_owner[t] = null;
    snoops_unmatched.delete();
    responses_expected.delete();
    snoops_outstanding = 0;
    snoops_while_blocked = 0;
    for (int w = 0; w < 32; w++) walk_outstanding[w] = 0;
    walks_for_key.delete();
    warm_edge.delete();
    set_member.delete();
    for (int s = 0; s < 1024; s++) set_population[s] = 0;
    threshold_register = THRESHOLD_RESET;
    if (!threshold_unknown) threshold_candidates.push_back(THRESHOLD_RESET);
    threshold_settle_time = 0;
    errors_expected_low = 0;
    errors_expected_high = 0;
    if (errors_mode == 2) errors_mode = 0;
    certain_rises.delete();
    possible_rises.delete();
    previous_valid = 0;
  endfunction

  function automatic void core_reset_end(realtime now);
    core_in_reset = 0;
    reset_rise_edge = cycle;
    core_reset_edge = cycle;
    core_reset_end_time = now;
    readies_seen = '{0, 0, 0};
    request_ready_seen = 0;
    if (alarm_state != 0) possible_rises.push_back(cycle);
  endfunction

  // register read expectation, taken at the decode edge
  function automatic void capture_register(request_record r, realtime now);
    logic [7:0] number = r.header[71:64];
    r.register_check = 0;
    case (number)
      8'd0: r.register_value = IDENT_VALUE;
      8'd1: r.register_value = threshold_register & 32'h0003_ffff;
      8'd2: begin
        r.register_check = 1;
        r.readout_required = (now - core_reset_end_time > 400.0) && (now - sensor_reset_end_time > 400.0);
        r.readout_fresh = r.readout_required && (now - droop_changed_time > 600.0)
                          && (now - sensor_reset_begin_time > 600.0);
        r.register_value = {14'b0, droop_now};
      end
      8'd3: begin
        r.register_check = errors_mode == 3 ? 3 : 2;
        r.register_value = errors_expected_low;
        r.register_high = errors_expected_high;
      end
      8'd4: begin
        r.register_check = 4;
        r.alarm_count_low = 0;
        r.alarm_count_high = 0;
        foreach (certain_rises[i]) if (certain_rises[i] <= cycle - 6) r.alarm_count_low++;
        foreach (possible_rises[i]) if (possible_rises[i] <= cycle) r.alarm_count_high++;
        r.alarm_level = (alarm_state != 2 && alarm_stable_since <= cycle - 6) ? alarm_state : 2;
      end
      default: r.register_value = 0;
    endcase
  endfunction

  function automatic void check_register(request_record r, logic [31:0] value);
    case (r.register_check)
      0: if (value !== r.register_value)
        fail($sformatf("register %0d read %h, expected %h", r.header[71:64], value, r.register_value));
      1: begin
        bit known = 0;
        if (value[30:18] != 0) fail($sformatf("READOUT %h has bits 30:18 set", value));
        if (!value[31]) begin
          if (value != 0) fail($sformatf("READOUT %h without a readout", value));
          if (r.readout_required) fail("READOUT shows no readout long after reset");
        end else begin
          foreach (droop_history[i]) if (droop_history[i] == value[17:0]) known = 1;
          if (!known) fail($sformatf("READOUT %h is no droop level the sensor saw (torn)", value));
          if (r.readout_fresh && value[17:0] != r.register_value[17:0])
            fail($sformatf("READOUT %h stale, level %h", value, r.register_value[17:0]));
        end
      end
      2: if (errors_mode == 0 && value != 0) fail($sformatf("ERRORS %h with no error injected", value));
      3: if (value[15:0] < r.register_value[15:0] || value[15:0] > r.register_high[15:0]
             || value[31:16] < r.register_value[31:16] || value[31:16] > r.register_high[31:16])
        fail($sformatf("ERRORS %h, expected %h to %h", value, r.register_value, r.register_high));
      4: begin
        if (value[15:1] != 0) fail($sformatf("ALARM %h has bits 15:1 set", value));
        if (r.alarm_level != 2 && value[0] != r.alarm_level[0])
          fail($sformatf("ALARM level %0d, expected %0d", value[0], r.alarm_level));
        if (value[31:16] < r.alarm_count_low || value[31:16] > r.alarm_count_high)
          fail($sformatf("ALARM count %0d outside %0d to %0d", value[31:16], r.alarm_count_low, r.alarm_count_high));
      end
      default: ;
    endcase
  endfunction

  // a header transferred on the request link
  function automatic void request_transfer(logic [127:0] header, realtime now);
    request_record r = new;
    r.header = header;
    r.seq = int'(header[95:72]);
    r.kind = header[127:124];
    r.requester = header[111:96];
    r.stream = stream_of(r.requester);
    r.key = {r.requester, header[47:12]};
    r.ordered = !header[123] && !header[122];
    r.is_config = kind_is_config(r.kind);
    r.is_memory = (r.kind == KIND_READ || r.kind == KIND_WRITE) && header[63:48] == 0;
    r.transfer_edge = cycle;
    r.cover_from = cover_edge(r.key);
    r.hit_expected = r.is_memory && expect_hit(r.key);
    if (by_seq.exists(r.seq)) fail($sformatf("bench reused sequence %0d", r.seq));
    by_seq[r.seq] = r;
    pending.push_back(r);
    if (r.is_config) begin
      case (r.kind)
        KIND_REGISTER_WRITE: begin
          if (header[71:64] == 8'd1) begin
            threshold_register = header[31:0] & 32'h0003_ffff;
            threshold_written(threshold_register, now);
          end
          if (header[71:64] == 8'd3) begin
            errors_expected_low = 0;
            errors_expected_high = 0;
            if (errors_mode == 2) errors_mode = 0;
          end
        end
        KIND_REGISTER_READ: capture_register(r, now);
        KIND_PAGE_INVALIDATE: page_invalidated[r.key] = cycle;
        KIND_GLOBAL_INVALIDATE: begin
          global_invalidated = cycle;
          for (int s = 0; s < 1024; s++) set_population[s] = 0;
          set_member.delete();
        end
        default: ;
      endcase
    end
  endfunction

  // a header loaded into the commit port register at edge c
  function automatic void commit_load(logic [127:0] header, logic [1:0] status, longint c);
    int seq = int'(header[95:72]);
    request_record r;
    int position = -1;
    bit matched = 0;
    if (!by_seq.exists(seq)) begin
      fail($sformatf("commit of a header that is not outstanding (sequence %0d, header %h)", seq, header));
      return;
    end
    r = by_seq[seq];
    if (r.committed) begin
      fail($sformatf("second commit of sequence %0d", seq));
      return;
    end
    foreach (pending[i]) if (pending[i] == r) position = i;
    for (int i = 0; i < position; i++) begin
      request_record older = pending[i];
      if (older.stream == r.stream)
        fail($sformatf("sequence %0d commits ahead of sequence %0d of its stream", r.seq, older.seq));
      else if (r.ordered)
        fail($sformatf("ordered sequence %0d commits ahead of older sequence %0d", r.seq, older.seq));
      else if (r.is_config)
        fail($sformatf("configuration sequence %0d commits ahead of older sequence %0d", r.seq, older.seq));
      else if (older.is_config)
        fail($sformatf("sequence %0d commits ahead of older configuration sequence %0d", r.seq, older.seq));
    end

    // content
    if (r.is_config) begin
      logic [127:0] expected = r.header;
      if (status != STATUS_ACKNOWLEDGE) fail($sformatf("configuration sequence %0d status %0d", seq, status));
      if (r.kind == KIND_REGISTER_READ) begin
        check_register(r, header[31:0]);
        expected[31:0] = header[31:0];
      end
      if (header != expected) fail($sformatf("acknowledge %0d header %h, expected %h", seq, header, expected));
    end else if (!r.is_memory) begin
      if (status != STATUS_FAULT || header != r.header)
        fail($sformatf("sequence %0d (kind %0d, address %h) commits status %0d header %h, expected a fault",
                       seq, r.kind, r.header[63:0], status, header));
    end else begin
      void'(current_translation(r.key));
      foreach (page_table[r.key].versions[v]) begin
        translation t = page_table[r.key].versions[v];
        logic [1:0] expected_status;
        logic [127:0] expected = r.header;
        if (t.last_edge < r.cover_from || t.first_edge > c) continue;
        if (t.fault) expected_status = STATUS_FAULT;
        else if (!permitted(r, t)) expected_status = STATUS_PERMISSION;
        else begin
          expected_status = STATUS_TRANSLATED;
          expected[63:0] = {12'b0, t.frame, r.header[11:0]};
        end
        if (status == expected_status && header == expected) matched = 1;
      end
      if (!matched) begin
        translation t = current_translation(r.key);
        fail($sformatf("sequence %0d key %h commits status %0d address %h; page table has frame %h r%0d w%0d fault %0d",
                       seq, r.key, status, header[63:0], t.frame, t.read, t.write, t.fault));
      end
      if (status == STATUS_TRANSLATED || status == STATUS_PERMISSION) begin
        logic [9:0] hash = hash_of(r.key);
        if (r.transfer_edge > cover_edge(r.key)
            && (!warm_edge.exists(r.key) || warm_edge[r.key] <= cover_edge(r.key) || set_corrupted[hash] >= warm_edge[r.key]))
          warm_edge[r.key] = c;
        if (!set_member.exists(r.key)) begin
          set_member[r.key] = 1;
          set_population[hash]++;
        end
      end
    end

    // ownership of the line
    if (status == STATUS_TRANSLATED) begin
      int granted = 0;
      foreach (r.grant_edges[g]) if (r.grant_edges[g] <= c - 1) granted++;
      if (r.load_edges.size() == 0)
        fail($sformatf("sequence %0d commits without a fabric request", seq));
      else begin
        if (header[51:6] != r.line)
          fail($sformatf("sequence %0d commits line %h but requested %h", seq, header[51:6], r.line));
        if (granted != r.load_edges.size())
          fail($sformatf("sequence %0d commits at edge %0d with %0d of %0d fabric requests granted",
                         seq, c, granted, r.load_edges.size()));
        if (r.last_take_edge >= r.last_load_edge)
          fail($sformatf("sequence %0d commits at edge %0d after a snoop took its line (edge %0d) without a new request",
                         seq, c, r.last_take_edge + 1));
      end
    end else if (r.load_edges.size() != 0)
      fail($sformatf("sequence %0d with status %0d sent a fabric request", seq, status));

    r.committed = 1;
    r.commit_edge = c;
    r.commit_status = status;
    r.commit_header = header;
    pending.delete(position);
    if (r.tag >= 0 && tag_owner[r.tag] == r) tag_owner[r.tag] = null;
    commits++;
    last_commit_edge = c;
    if (c >= window_start && c < window_end) window_commits++;
  endfunction

  // a fabric request loaded at edge k
  function automatic void fabric_load(logic [5:0] tag, logic [45:0] line, longint k);
    request_record r = tag_owner[tag];
    int outstanding;
    int index = alarm_index[k % 64];
    last_load_replay = r != null;
    if (alarm_seen[k % 64] == 1 && index >= ALARM_LIMIT)
      fail($sformatf("fabric request loaded at edge %0d, the %0d. edge of the alarm", k, index));
    if (r == null) begin
      foreach (pending[i]) begin
        request_record candidate = pending[i];
        if (!candidate.is_memory || candidate.tag >= 0) continue;
        void'(current_translation(candidate.key));
        foreach (page_table[candidate.key].versions[v]) begin
          translation t = page_table[candidate.key].versions[v];
          if (t.last_edge < candidate.cover_from) continue;
          if (permitted(candidate, t) && line_of(candidate, t) == line) r = candidate;
        end
        if (r != null) break;
      end
      if (r == null) begin
        fail($sformatf("fabric request tag %0d line %h belongs to no outstanding permitted request", tag, line));
        return;
      end
      r.tag = tag;
      r.line = line;
      tag_owner[tag] = r;
    end else begin
      if (r.line != line)
        fail($sformatf("fabric tag %0d asks for line %h while its entry (sequence %0d) holds %h", tag, line, r.seq, r.line));
      if (r.last_take_edge < r.last_load_edge)
        fail($sformatf("fabric request for sequence %0d at edge %0d with no snoop since its last request", r.seq, k));
      replays++;
      if (r.replay_snoop_edge >= 0) begin
        if (r.replay_due) begin
          replays_due++;
          if (k <= r.replay_snoop_edge + 3) replays_at_once++;
          else
            fail($sformatf("replay of sequence %0d loaded at edge %0d, %0d edges after its snoop, with no other replay waiting",
                           r.seq, k, k - r.replay_snoop_edge));
        end
        r.replay_snoop_edge = -1;
        r.replay_due = 0;
      end
      last_replay_edge = k;
    end
    if (alarm_seen[k % 64] == 1 && index > alarm_last_load_index) alarm_last_load_index = index;
    r.load_edges.push_back(k);
    r.last_load_edge = k;
    outstanding = r.load_edges.size() - r.grant_edges.size();
    if (outstanding > 3) fail($sformatf("tag %0d has %0d fabric requests outstanding", tag, outstanding));
    note_load(r, k);
    if (r.load_edges.size() == 1) r.counted_edges = hit_edges(r);
    if (r.load_edges.size() == 1 && r.hit_expected) begin
      int latency = r.counted_edges;
      hits_measured++;
      if (latency > worst_hit_to_prefetch) worst_hit_to_prefetch = latency;
      if (latency > HIT_LIMIT)
        fail($sformatf("hit sequence %0d (bank %0d) shown at edge %0d, %0d edges after its request at edge %0d of which %0d were not stall edges; loaded from its designed edge %0d on: %s",
                       r.seq, hash_of(r.key)[9:8], k, k - r.transfer_edge, r.transfer_edge, latency,
                       r.transfer_edge + (hash_of(r.key)[9] ? 10 : 8), loads_since(r.transfer_edge + (hash_of(r.key)[9] ? 10 : 8), k)));
    end
  endfunction

  // edges after the request transfer up to the first fabric request load, stall edges left out
  function automatic int hit_edges(request_record r);
    longint k;
    if (r.load_edges.size() == 0) return -1;
    k = r.load_edges[0];
    if (k - r.transfer_edge >= STALL_WINDOW) return int'(k - r.transfer_edge);
    return int'((k - r.transfer_edge) - (stall_total_at[k % STALL_WINDOW] - stall_total_at[r.transfer_edge % STALL_WINDOW]));
  endfunction

  function automatic int stall_edges_between(longint first, longint last);
    int count = 0;
    for (longint e = first; e <= last; e++) if (cycle - e < STALL_WINDOW && stall_at[e % STALL_WINDOW]) count++;
    return count;
  endfunction

  // loads kept for failure messages: 0 hit, 1 walk-translated first request, 2 replay
  function automatic void note_load(request_record r, longint k);
    load_note_t note;
    note.load_edge = k;
    note.seq = r.seq;
    note.kind = r.load_edges.size() > 1 ? 2 : (r.hit_expected ? 0 : 1);
    recent_loads.push_back(note);
    if (recent_loads.size() > 64) void'(recent_loads.pop_front());
  endfunction

  function automatic string loads_since(longint first, longint last);
    string text = "";
    string names[3] = '{"hit", "walk-translated", "replay"};
    foreach (recent_loads[i])
      if (recent_loads[i].load_edge >= first && recent_loads[i].load_edge < last)
        text = {text, $sformatf("%0d %s %0d, ", recent_loads[i].load_edge, names[recent_loads[i].kind], recent_loads[i].seq)};
    text = {text, $sformatf("stall edges %0d", stall_edges_between(first, last))};
    return text;
  endfunction

  function automatic void grant_transfer(logic [5:0] tag);
    request_record r = tag_owner[tag];
    if (r == null) begin
      fail($sformatf("grant for tag %0d whose entry already committed", tag));
      return;
    end
    if (r.grant_edges.size() >= r.load_edges.size()) fail($sformatf("grant for tag %0d with nothing outstanding", tag));
    if (r.takes > 0 && r.load_edges.size() > r.grant_edges.size() + 1) stale_grants++;
    r.grant_edges.push_back(cycle);
  endfunction

  // match and mark for a snoop transferred at edge e, done at edge e+2
  function automatic void snoop_match(snoop_t snoop);
    bit stream_marked[32];
    longint take = snoop.transfer_edge + 1;
    bit replay_waiting = 0;
    bit slot_free;
    request_record first_marked;
    snoop.given_up = 0;

    // the snoop's first replay is due at once only with no other replay waiting, and with the last replay
    // repaid, which is certain once the select has had a slot with nothing to load
    foreach (pending[i])
      if (pending[i].load_edges.size() > 0 && pending[i].last_take_edge >= pending[i].last_load_edge)
        replay_waiting = 1;
    slot_free = replay_timing_check && !replay_waiting && alarm_state == 0 && alarm_low_edges > ALARM_LIMIT + 2
                && last_idle_slot_edge > last_replay_edge && last_fabric_stall_edge < cycle - 2;

    foreach (pending[i]) begin
      request_record r = pending[i];
      if (r.load_edges.size() == 0) continue;
      if (r.line == snoop.line) begin
        snoop.given_up = 1;
        stream_marked[r.stream] = 1;
        r.replay_snoop_edge = snoop.transfer_edge;
        r.replay_due = 0;
      end
      if (stream_marked[r.stream]) begin
        if (first_marked == null) first_marked = r;
        r.last_take_edge = take;
        r.takes++;
      end
    end

    // The select takes the oldest marked entry first. If it passes a hit, the snoop's other marked entries wait
    // until the unpaid flag clears, so only the first is due at once.
    if (first_marked != null)
      first_marked.replay_due = slot_free && first_marked.load_edges.size() - first_marked.grant_edges.size() < 3;

    if (snoop.given_up) snoops_given_up++;
    else snoops_clear++;
    responses_expected.push_back(snoop);
    snoop_log.push_back(snoop);
  endfunction

  function automatic void response_load(logic [3:0] id, logic given_up, longint m);
    snoop_t expected;
    if (responses_expected.size() == 0) begin
      fail($sformatf("snoop response id %0d with no snoop due", id));
      return;
    end
    expected = responses_expected.pop_front();
    if (id != expected.id || given_up != expected.given_up)
      fail($sformatf("snoop response id %0d given_up %0d, expected id %0d given_up %0d (snoop line %h at edge %0d)",
                     id, given_up, expected.id, expected.given_up, expected.line, expected.transfer_edge));
    if (m < expected.transfer_edge + 2)
      fail($sformatf("snoop response id %0d at edge %0d, snoop at %0d", id, m, expected.transfer_edge));
    else if (m > expected.transfer_edge + 2 && expected.alone && response_stalled_edge < expected.transfer_edge)
      fail($sformatf("snoop response id %0d at edge %0d, snoop at %0d with the response link idle", id, m,
                     expected.transfer_edge));
  endfunction

  function automatic void walk_transfer(logic [4:0] id, logic [15:0] requester, logic [35:0] page);
    logic [51:0] key = {requester, page};
    bit wanted = 0;
    if (walk_outstanding[id]) fail($sformatf("walk id %0d reused while outstanding", id));
    walk_outstanding[id] = 1;
    if (id[4:3] != hash_of(key)[9:8]) fail($sformatf("walk id %0d for key %h names bank %0d", id, key, hash_of(key)[9:8]));
    foreach (pending[i]) if (pending[i].is_memory && pending[i].key == key) wanted = 1;
    if (!wanted) fail($sformatf("walk for key %h that no outstanding request needs", key));
    if (walks_for_key.exists(key)) walks_for_key[key]++;
    else walks_for_key[key] = 1;
  endfunction

  // one clk edge
  function automatic void step(port_sample_t s, realtime now);
    bit request_transfer_now = s.request_valid && s.request_ready;
    bit commit_transfer_now = s.commit_valid && s.commit_ready;
    bit fabric_transfer_now = s.fabric_valid && s.fabric_ready;
    bit snoop_transfer_now = s.snoop_valid && s.snoop_ready;
    bit response_transfer_now = s.response_valid && s.response_ready;
    bit grant_transfer_now = s.grant_valid && s.grant_ready;
    bit walk_transfer_now = s.walk_valid && s.walk_ready;
    bit acted;
    bit commit_loaded;
    bit fabric_loaded;
    bit grant_seen;
    cycle++;

    // alarm edge count
    if (alarm_state == 1) alarm_high_edges++;
    else alarm_high_edges = 0;
    alarm_index[cycle % 64] = alarm_high_edges;
    alarm_seen[cycle % 64] = alarm_state;

    // stall edges
    begin
      bit stalled = s.fabric_valid && !s.fabric_ready;
      for (int back = 0; back <= 4; back++) if (cycle > back && alarm_seen[(cycle - back) % 64] != 0) stalled = 1;
      if (stalled) stall_total++;
      stall_at[cycle % STALL_WINDOW] = stalled;
      stall_total_at[cycle % STALL_WINDOW] = stall_total;
    end

    // reset window
    acted = cycle > reset_fall_edge + RESET_GRACE;
    if (core_in_reset) begin
      if (acted) begin
        if (s.request_ready || s.snoop_ready || s.grant_ready || s.fill_ready)
          fail($sformatf("ready high during reset (request %0d snoop %0d grant %0d fill %0d)",
                         s.request_ready, s.snoop_ready, s.grant_ready, s.fill_ready));
        if (s.commit_valid || s.fabric_valid || s.response_valid || s.walk_valid)
          fail($sformatf("valid high during reset (commit %0d fabric %0d response %0d walk %0d)",
                         s.commit_valid, s.fabric_valid, s.response_valid, s.walk_valid));
      end
      previous = s;
      previous_valid = 0;
      return;
    end
    if (cycle <= reset_rise_edge + 1) begin
      if (s.commit_valid || s.fabric_valid || s.response_valid || s.walk_valid) fail("valid high as reset ends");
    end
    if (!request_ready_seen) begin
      if (s.request_ready) begin
        request_ready_seen = 1;
        if (cycle - reset_rise_edge <= SWEEP_ROWS)
          fail($sformatf("request_ready high %0d edges after reset, before the tag sweep can be done",
                         cycle - reset_rise_edge));
      end else if (cycle - reset_rise_edge > 600) begin
        fail("request_ready still low 600 edges after reset");
        request_ready_seen = 1;
      end
    end
    if (cycle - reset_rise_edge <= 9) begin
      if (s.snoop_ready) readies_seen[0] = 1;
      if (s.grant_ready) readies_seen[1] = 1;
      if (s.fill_ready) readies_seen[2] = 1;
    end else if (cycle - reset_rise_edge == 10 && !(readies_seen[0] && readies_seen[1] && readies_seen[2]))
      fail($sformatf("ready not up 8 cycles after reset (snoop %0d grant %0d fill %0d)",
                     readies_seen[0], readies_seen[1], readies_seen[2]));

    // held payloads
    if (previous_valid) begin
      if (previous.commit_valid && !previous.commit_ready
          && (!s.commit_valid || s.commit_header != previous.commit_header || s.commit_status != previous.commit_status))
        fail("commit payload changed or dropped before its transfer");
      if (previous.fabric_valid && !previous.fabric_ready
          && (!s.fabric_valid || s.fabric_tag != previous.fabric_tag || s.fabric_line != previous.fabric_line))
        fail("fabric request changed or dropped before its transfer");
      if (previous.response_valid && !previous.response_ready
          && (!s.response_valid || s.response_id != previous.response_id
              || s.response_given_up != previous.response_given_up))
        fail("snoop response changed or dropped before its transfer");
      if (previous.walk_valid && !previous.walk_ready
          && (!s.walk_valid || s.walk_id != previous.walk_id || s.walk_requester != previous.walk_requester
              || s.walk_page != previous.walk_page))
        fail("walk changed or dropped before its transfer");
    end

    // loads at the previous edge
    commit_loaded = s.commit_valid && (!previous_valid || !previous.commit_valid || previous.commit_ready);
    fabric_loaded = s.fabric_valid && (!previous_valid || !previous.fabric_valid || previous.fabric_ready);
    if (previous_valid && (!previous.fabric_valid || previous.fabric_ready) && !fabric_loaded && alarm_state == 0
        && alarm_low_edges > ALARM_LIMIT + 2)
      last_idle_slot_edge = cycle - 1;
    if (fabric_loaded) fabric_load(s.fabric_tag, s.fabric_line, cycle - 1);
    if (commit_loaded) commit_load(s.commit_header, s.commit_status, cycle - 1);
    if (s.response_valid && (!previous_valid || !previous.response_valid || previous.response_ready))
      response_load(s.response_id, s.response_given_up, cycle - 1);

    // snoops due for their match
    grant_seen = previous_valid && previous.grant_valid && previous.grant_ready;
    while (snoops_unmatched.size() > 0 && snoops_unmatched[0].transfer_edge + 2 <= cycle) begin
      if (commit_loaded && fabric_loaded && last_load_replay && grant_seen) coincidences++;
      snoop_match(snoops_unmatched.pop_front());
    end

    // transfers at this edge
    if (!s.response_ready) response_stalled_edge = cycle;
    if (!s.fabric_ready) last_fabric_stall_edge = cycle;
    if (request_transfer_now) request_transfer(s.request_header, now);
    if (grant_transfer_now) grant_transfer(s.grant_tag);
    if (walk_transfer_now) walk_transfer(s.walk_id, s.walk_requester, s.walk_page);
    if (s.fill_valid && s.fill_ready) walk_outstanding[s.fill_id] = 0;
    if (snoop_transfer_now) begin
      snoop_t snoop;
      snoop.id = s.snoop_id;
      snoop.line = s.snoop_line;
      snoop.transfer_edge = cycle;
      snoop.given_up = 0;
      snoop.alone = snoops_outstanding == 0;
      snoops_unmatched.push_back(snoop);
      snoops_outstanding++;
      if (!s.response_ready) begin
        snoops_while_blocked++;
        if (snoops_while_blocked > 3) fail("snoop accepted with snoop_response_ready low for three snoops");
      end
    end
    if (s.response_ready) snoops_while_blocked = 0;
    if (response_transfer_now) snoops_outstanding--;
    if (!s.snoop_ready && snoops_outstanding == 0 && cycle - reset_rise_edge > 12 && s.response_ready)
      fail("snoop_ready low with no response outstanding");

    // alarm measurement
    if (alarm_state == 0) alarm_low_edges++;
    else alarm_low_edges = 0;
    if (alarm_state == 1 && alarm_high_edges >= ALARM_LIMIT + 2) begin
      foreach (pending[i])
        if (pending[i].hit_expected && pending[i].load_edges.size() == 0
            && pending[i].transfer_edge + 15 <= cycle - alarm_high_edges + 1)
          alarm_held_back = 1;
    end

    previous = s;
    previous_valid = 1;
  endfunction

  // queries for the tests
  function automatic bit drained();
    return pending.size() == 0 && snoops_unmatched.size() == 0 && responses_expected.size() == 0;
  endfunction

  function automatic bit is_committed(int seq);
    return by_seq.exists(seq) && by_seq[seq].committed;
  endfunction

  function automatic bit has_requested(int seq);
    return by_seq.exists(seq) && by_seq[seq].load_edges.size() > 0;
  endfunction

  function automatic int load_count(int seq);
    return by_seq.exists(seq) ? by_seq[seq].load_edges.size() : 0;
  endfunction

  function automatic int grant_count(int seq);
    return by_seq.exists(seq) ? by_seq[seq].grant_edges.size() : 0;
  endfunction

  function automatic logic [45:0] line_of_seq(int seq);
    return by_seq[seq].line;
  endfunction

  function automatic int walk_count(logic [51:0] key);
    return walks_for_key.exists(key) ? walks_for_key[key] : 0;
  endfunction

  // a random line of an uncommitted entry that has requested or owns it
  // An entry that a snoop marked is left out until its replay request is loaded.
  function automatic bit held_line(output logic [45:0] line);
    request_record held[$];
    foreach (pending[i])
      if (pending[i].load_edges.size() > 0 && pending[i].last_take_edge < pending[i].last_load_edge)
        held.push_back(pending[i]);
    if (held.size() == 0) return 0;
    line = held[$urandom_range(held.size() - 1)].line;
    return 1;
  endfunction

  function automatic bit line_in_use(logic [45:0] line, logic [51:0] key, logic [5:0] offset);
    foreach (pending[i])
      if (pending[i].is_memory && pending[i].key == key && pending[i].header[11:6] == offset) return 1;
    return 0;
  endfunction

endpackage
