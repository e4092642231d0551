`timescale 1ns / 1ps

module bank_unit_tb;
  import caladesi_pkg::*;
  import bank_ecc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_enable = 1'b0;
  logic [BANK_SCAN_CHAINS-1:0] scan_in = '0;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  logic lookup_valid = 1'b0;
  logic lookup_ready;
  logic [1:0] lookup_op = '0;
  logic [ENTRY_BITS-1:0] lookup_entry = '0;
  logic [KEY_BITS-1:0] lookup_key = '0;
  logic [SET_BITS-1:0] lookup_set = '0;

  logic result_valid;
  logic [ENTRY_BITS-1:0] result_entry;
  logic [FRAME_BITS-1:0] result_frame;
  logic [1:0] result_status;
  logic result_hit;
  logic result_corrected;
  logic result_error;

  logic walk_valid;
  logic walk_ready = 1'b1;
  logic [2:0] walk_id;
  logic [REQUESTER_BITS-1:0] walk_requester;
  logic [PAGE_BITS-1:0] walk_page;

  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [2:0] fill_id = '0;
  logic [FRAME_BITS-1:0] fill_frame = '0;
  logic fill_read = 1'b0;
  logic fill_write = 1'b0;
  logic fill_fault = 1'b0;

  logic write_hold;

  iotlb_bank dut (.*);

  always #5 clk = ~clk;

  // edge count and monitors, sampled mid-cycle
  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  typedef struct {
    int edge_number;
    logic [ENTRY_BITS-1:0] entry;
    logic [FRAME_BITS-1:0] frame;
    logic [1:0] status;
    logic corrected;
    logic error;
  } result_t;

  typedef struct {
    int edge_number;
    logic [2:0] id;
    logic [KEY_BITS-1:0] key;
  } walk_t;

  result_t results [$];
  walk_t walks [$];
  int transfer_edge [64];
  int result_count = 0;
  int walk_count = 0;
  int ready_low_cycles = 0;
  int hold_cycles = 0;
  int bypass_reads = 0;

  always @(negedge clk) begin
    if (lookup_valid && lookup_ready) begin
      transfer_edge[lookup_entry] = cycle + 1;
    end
    if (result_valid) begin
      results.push_back('{cycle, result_entry, result_frame, result_status, result_corrected, result_error});
      result_count++;
    end
    if (walk_valid && walk_ready) begin
      walks.push_back('{cycle + 1, walk_id, {walk_requester, walk_page}});
      walk_count++;
    end
    if (!lookup_ready) begin
      ready_low_cycles++;
    end
    if (write_hold) begin
      hold_cycles++;
    end
    if (dut.u_lookup.read_stage_valid && dut.u_lookup.bypass) begin
      bypass_reads++;
    end
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // stimulus helpers
  function automatic logic [SET_BITS-1:0] set_of(input logic [KEY_BITS-1:0] key);
    logic [9:0] hash;
    hash = hash_of(key);
    return hash[7:0];
  endfunction

  function automatic logic [KEY_BITS-1:0] key_in_set(input logic [KEY_BITS-1:0] base, input logic [SET_BITS-1:0] set);
    logic [KEY_BITS-1:0] key;
    key = base;
    key[7:0] = 8'h00;
    key[7:0] = set ^ set_of(key);
    return key;
  endfunction

  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic send(input logic [1:0] op, input logic [ENTRY_BITS-1:0] entry, input logic [KEY_BITS-1:0] key);
    lookup_valid = 1'b1;
    lookup_op = op;
    lookup_entry = entry;
    lookup_key = key;
    lookup_set = set_of(key);
    @(negedge clk);
    while (!lookup_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    #1;
    lookup_valid = 1'b0;
  endtask

  task automatic fill(input logic [2:0] id, input logic [FRAME_BITS-1:0] frame, input bit read, input bit write, input bit fault);
    fill_valid = 1'b1;
    fill_id = id;
    fill_frame = frame;
    fill_read = read;
    fill_write = write;
    fill_fault = fault;
    @(negedge clk);
    while (!fill_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    #1;
    fill_valid = 1'b0;
  endtask

  // wait for the result of one entry and check it
  task automatic expect_result(input logic [ENTRY_BITS-1:0] entry, input logic [1:0] status, input logic [FRAME_BITS-1:0] frame,
                               input bit hit, input bit corrected, input bit error, input string what);
    int found;
    int waited;
    found = -1;
    waited = 0;
    while (found < 0 && waited < 600) begin
      for (int i = 0; i < results.size(); i++) begin
        if (found < 0 && results[i].entry == entry) begin
          found = i;
        end
      end
      if (found < 0) begin
        step();
        waited++;
      end
    end
    check(found >= 0, $sformatf("%s: no result for entry %0d", what, entry));
    if (found >= 0) begin
      result_t seen;
      seen = results[found];
      results.delete(found);
      check(seen.status == status, $sformatf("%s: entry %0d status %0d, expected %0d", what, entry, seen.status, status));
      if (status == STATUS_TRANSLATED || status == STATUS_PERMISSION) begin
        check(seen.frame == frame, $sformatf("%s: entry %0d frame %h, expected %h", what, entry, seen.frame, frame));
      end
      check(seen.corrected == corrected, $sformatf("%s: entry %0d corrected %0d, expected %0d", what, entry, seen.corrected, corrected));
      check(seen.error == error, $sformatf("%s: entry %0d error %0d, expected %0d", what, entry, seen.error, error));
      if (hit) begin
        check(seen.edge_number - transfer_edge[entry] == 3, $sformatf("%s: hit of entry %0d later %0d edges", what, entry, seen.edge_number - transfer_edge[entry]));
      end else begin
        check(seen.edge_number - transfer_edge[entry] > 3, $sformatf("%s: entry %0d came back as a hit", what, entry));
      end
    end
  endtask

  // wait for one walk of the key and return its id
  task automatic expect_walk(input logic [KEY_BITS-1:0] key, output logic [2:0] id, input string what);
    int found;
    int waited;
    found = -1;
    waited = 0;
    while (found < 0 && waited < 100) begin
      for (int i = 0; i < walks.size(); i++) begin
        if (found < 0 && walks[i].key == key) begin
          found = i;
        end
      end
      if (found < 0) begin
        step();
        waited++;
      end
    end
    check(found >= 0, $sformatf("%s: no walk for key %h", what, key));
    id = 3'd0;
    if (found >= 0) begin
      id = walks[found].id;
      walks.delete(found);
    end
  endtask

  task automatic expect_no_walk(input logic [KEY_BITS-1:0] key, input string what);
    step(20);
    for (int i = 0; i < walks.size(); i++) begin
      check(walks[i].key != key, $sformatf("%s: unexpected walk for key %h", what, key));
    end
  endtask

  task automatic expect_quiet(input string what);
    step(40);
    check(results.size() == 0, $sformatf("%s: %0d unexpected results", what, results.size()));
    check(walks.size() == 0, $sformatf("%s: %0d unexpected walks", what, walks.size()));
    results.delete();
    walks.delete();
  endtask

  // sram contents
  function automatic int way_of(input logic [KEY_BITS-1:0] key);
    logic [127:0] row;
    logic [127:0] data;
    logic [63:0] word;
    row = dut.u_tag_ram.u_macro.mem[set_of(key)];
    for (int w = 0; w < 4; w++) begin
      data = (w < 2) ? dut.u_data0_ram.u_macro.mem[set_of(key)] : dut.u_data1_ram.u_macro.mem[set_of(key)];
      word = data[64*(w%2) +: 64];
      if (row[32*w + 30] && row[32*w +: 30] == key[39:10] && word[EXTENSION_LAST_POSITION:EXTENSION_FIRST_POSITION] == key[51:40]) begin
        return w;
      end
    end
    return -1;
  endfunction

  task automatic flip(input string macro_path, input logic [SET_BITS-1:0] row, input logic [127:0] mask);
    caladesi_tb_hooks::flip_instance = macro_path;
    caladesi_tb_hooks::flip_row = row;
    caladesi_tb_hooks::flip_mask = mask;
    caladesi_tb_hooks::flip_armed = 1'b1;
    while (caladesi_tb_hooks::flip_armed) begin
      step();
    end
  endtask

  function automatic logic [127:0] data_mask(input int way, input int position);
    logic [127:0] mask;
    mask = '0;
    mask[64*(way%2) + position] = 1'b1;
    return mask;
  endfunction

  function automatic string data_ram(input int way);
    return (way < 2) ? "u_data0_ram.u_macro" : "u_data1_ram.u_macro";
  endfunction

  // install one translation through a miss and its fill
  logic [ENTRY_BITS-1:0] next_entry = '0;

  function automatic logic [ENTRY_BITS-1:0] take_entry();
    next_entry = next_entry + 1'b1;
    return next_entry;
  endfunction

  task automatic install(input logic [KEY_BITS-1:0] key, input logic [FRAME_BITS-1:0] frame, input string what);
    logic [ENTRY_BITS-1:0] entry;
    logic [2:0] id;
    entry = take_entry();
    send(OP_READ, entry, key);
    expect_walk(key, id, what);
    fill(id, frame, 1'b1, 1'b1, 1'b0);
    expect_result(entry, STATUS_TRANSLATED, frame, 1'b0, 1'b0, 1'b0, what);
    step(8);
    check(way_of(key) >= 0, $sformatf("%s: key %h not installed", what, key));
  endtask

  task automatic expect_hit(input logic [KEY_BITS-1:0] key, input logic [FRAME_BITS-1:0] frame, input string what);
    logic [ENTRY_BITS-1:0] entry;
    entry = take_entry();
    send(OP_READ, entry, key);
    expect_result(entry, STATUS_TRANSLATED, frame, 1'b1, 1'b0, 1'b0, what);
  endtask

  task automatic reset_bank();
    int low_before;
    int start;
    rst_n = 1'b0;
    step(16);
    rst_n = 1'b1;
    start = cycle;
    low_before = ready_low_cycles;
    step(1);
    while (!lookup_ready) begin
      step();
    end
    $display("reset sweep: lookup_ready rose %0d cycles after reset ended", cycle - start);
    check(cycle - start >= 256, "lookup_ready rose early the sweep could finish");
    for (int r = 0; r < 256; r++) begin
      check(dut.u_tag_ram.u_macro.mem[r] == '0, $sformatf("tag row %0d not cleared by the reset sweep", r));
    end
    results.delete();
    walks.delete();
  endtask

  // tests
  task automatic test_miss_and_hit();
    logic [KEY_BITS-1:0] key;
    key = {16'h1234, 36'h0_0000_1000};
    install(key, 40'hAB_CDEF_0123, "miss then fill");
    expect_hit(key, 40'hAB_CDEF_0123, "hit later install");
    expect_quiet("miss and hit");
  endtask

  task automatic test_permissions();
    logic [KEY_BITS-1:0] key;
    logic [ENTRY_BITS-1:0] first;
    logic [ENTRY_BITS-1:0] second;
    logic [ENTRY_BITS-1:0] third;
    logic [2:0] id;
    key = {16'h2001, 36'h0_0000_2000};
    first = take_entry();
    send(OP_WRITE, first, key);
    expect_walk(key, id, "write miss");
    fill(id, 40'h11_2233_4455, 1'b1, 1'b0, 1'b0);
    expect_result(first, STATUS_PERMISSION, 40'h11_2233_4455, 1'b0, 1'b0, 1'b0, "write without permission, fill");
    step(8);
    second = take_entry();
    send(OP_WRITE, second, key);
    expect_result(second, STATUS_PERMISSION, 40'h11_2233_4455, 1'b1, 1'b0, 1'b0, "write without permission, hit");
    third = take_entry();
    send(OP_READ, third, key);
    expect_result(third, STATUS_TRANSLATED, 40'h11_2233_4455, 1'b1, 1'b0, 1'b0, "read with permission, hit");
    expect_quiet("permissions");
  endtask

  task automatic test_walk_join();
    logic [KEY_BITS-1:0] key;
    logic [ENTRY_BITS-1:0] entries [3];
    logic [2:0] id;
    key = {16'h3003, 36'h0_0000_3000};
    for (int i = 0; i < 3; i++) begin
      entries[i] = take_entry();
    end
    send(OP_READ, entries[0], key);
    send(OP_READ, entries[1], key);
    step(3);
    send(OP_WRITE, entries[2], key);
    expect_walk(key, id, "joined misses");
    expect_no_walk(key, "joined misses");
    fill(id, 40'h33_0000_0003, 1'b1, 1'b1, 1'b0);
    for (int i = 0; i < 3; i++) begin
      expect_result(entries[i], STATUS_TRANSLATED, 40'h33_0000_0003, 1'b0, 1'b0, 1'b0, "joined miss");
    end
    expect_hit(key, 40'h33_0000_0003, "hit later joined fill");
    expect_quiet("walk join");
  endtask

  task automatic test_fault_fill();
    logic [KEY_BITS-1:0] key;
    logic [ENTRY_BITS-1:0] first;
    logic [ENTRY_BITS-1:0] second;
    logic [ENTRY_BITS-1:0] third;
    logic [2:0] id;
    key = {16'h4004, 36'h0_0000_4000};
    first = take_entry();
    second = take_entry();
    send(OP_READ, first, key);
    send(OP_READ, second, key);
    expect_walk(key, id, "fault fill");
    fill(id, 40'h0, 1'b0, 1'b0, 1'b1);
    expect_result(first, STATUS_FAULT, 40'h0, 1'b0, 1'b0, 1'b0, "fault fill");
    expect_result(second, STATUS_FAULT, 40'h0, 1'b0, 1'b0, 1'b0, "fault fill, joined");
    step(8);
    check(way_of(key) < 0, "fault fill installed a translation");
    third = take_entry();
    send(OP_READ, third, key);
    expect_walk(key, id, "miss later fault fill");
    fill(id, 40'h44_0000_0004, 1'b1, 1'b1, 1'b0);
    expect_result(third, STATUS_TRANSLATED, 40'h44_0000_0004, 1'b0, 1'b0, 1'b0, "miss later fault fill");
    expect_quiet("fault fill");
  endtask

  // a miss later an invalidation sends its own walk, and the marked fill is not installed
  task automatic test_marked_walk(input bit all_sets);
    logic [KEY_BITS-1:0] key;
    logic [ENTRY_BITS-1:0] early;
    logic [ENTRY_BITS-1:0] invalidation;
    logic [ENTRY_BITS-1:0] later;
    logic [2:0] old_id;
    logic [2:0] new_id;
    string what;
    what = all_sets ? "all_sets invalidation" : "page invalidation";
    key = {16'h5005, 35'h0_0000_5000, all_sets};
    early = take_entry();
    invalidation = take_entry();
    later = take_entry();
    send(OP_READ, early, key);
    expect_walk(key, old_id, what);
    send(all_sets ? OP_GLOBAL_INVALIDATE : OP_PAGE_INVALIDATE, invalidation, key);
    send(OP_READ, later, key);
    expect_result(invalidation, STATUS_ACKNOWLEDGE, 40'h0, 1'b0, 1'b0, 1'b0, what);
    expect_walk(key, new_id, {what, ", own walk later the mark"});
    check(new_id != old_id, {what, ": miss later the mark reused the marked walk"});
    fill(old_id, 40'h55_0000_0001, 1'b1, 1'b1, 1'b0);
    expect_result(early, STATUS_TRANSLATED, 40'h55_0000_0001, 1'b0, 1'b0, 1'b0, {what, ", marked fill"});
    step(10);
    check(way_of(key) < 0, {what, ": marked fill was installed"});
    check(results.size() == 0, {what, ": marked fill went to a later request"});
    fill(new_id, 40'h55_0000_0002, 1'b1, 1'b1, 1'b0);
    expect_result(later, STATUS_TRANSLATED, 40'h55_0000_0002, 1'b0, 1'b0, 1'b0, {what, ", new fill"});
    step(8);
    expect_hit(key, 40'h55_0000_0002, {what, ", hit later new fill"});
    expect_quiet(what);
  endtask

  task automatic test_invalidate_installed();
    logic [KEY_BITS-1:0] key;
    logic [KEY_BITS-1:0] other;
    logic [ENTRY_BITS-1:0] invalidation;
    logic [ENTRY_BITS-1:0] later;
    logic [2:0] id;
    key = {16'h6006, 36'h0_0000_6000};
    other = key_in_set({16'h6007, 36'h0_0000_6001}, set_of(key));
    install(key, 40'h66_0000_0001, "page invalidation target");
    install(other, 40'h66_0000_0002, "page invalidation neighbour");
    invalidation = take_entry();
    later = take_entry();
    send(OP_PAGE_INVALIDATE, invalidation, key);
    send(OP_READ, later, key);
    expect_walk(key, id, "lookup right behind a page invalidation");
    expect_result(invalidation, STATUS_ACKNOWLEDGE, 40'h0, 1'b0, 1'b0, 1'b0, "page invalidation");
    check(way_of(key) < 0, "page invalidation left the way valid");
    check(way_of(other) >= 0, "page invalidation cleared another key");
    fill(id, 40'h66_0000_0003, 1'b1, 1'b1, 1'b0);
    expect_result(later, STATUS_TRANSLATED, 40'h66_0000_0003, 1'b0, 1'b0, 1'b0, "refill later page invalidation");
    expect_hit(other, 40'h66_0000_0002, "neighbour still hits");
    expect_quiet("invalidate installed");
  endtask

  // fill of one key and invalidation of another in one set, offset by a few cycles
  task automatic test_fill_against_invalidation(input int offset);
    logic [KEY_BITS-1:0] old_key;
    logic [KEY_BITS-1:0] new_key;
    logic [ENTRY_BITS-1:0] miss;
    logic [ENTRY_BITS-1:0] invalidation;
    logic [ENTRY_BITS-1:0] probe;
    logic [2:0] id;
    logic [SET_BITS-1:0] set;
    string what;
    what = $sformatf("fill against invalidation, offset %0d", offset);
    set = 8'(8'h40 + offset);
    old_key = key_in_set({16'h7000, 20'h0, 16'(offset + 8)}, set);
    new_key = key_in_set({16'h7100, 20'h0, 16'(offset + 8)}, set);
    install(old_key, 40'h77_0000_0001, what);
    miss = take_entry();
    invalidation = take_entry();
    send(OP_READ, miss, new_key);
    expect_walk(new_key, id, what);
    fork
      begin
        step(offset < 0 ? -offset : 0);
        fill(id, 40'h77_0000_0002, 1'b1, 1'b1, 1'b0);
      end
      begin
        step(offset > 0 ? offset : 0);
        send(OP_PAGE_INVALIDATE, invalidation, old_key);
      end
    join
    expect_result(miss, STATUS_TRANSLATED, 40'h77_0000_0002, 1'b0, 1'b0, 1'b0, what);
    expect_result(invalidation, STATUS_ACKNOWLEDGE, 40'h0, 1'b0, 1'b0, 1'b0, what);
    step(8);
    check(way_of(old_key) < 0, {what, ": invalidated way valid again"});
    check(way_of(new_key) >= 0, {what, ": fill lost"});
    expect_hit(new_key, 40'h77_0000_0002, what);
    probe = take_entry();
    send(OP_READ, probe, old_key);
    expect_walk(old_key, id, {what, ", invalidated key misses"});
    fill(id, 40'h77_0000_0003, 1'b1, 1'b1, 1'b0);
    expect_result(probe, STATUS_TRANSLATED, 40'h77_0000_0003, 1'b0, 1'b0, 1'b0, what);
    step(8);
    // free the set for the next offset
    invalidation = take_entry();
    send(OP_GLOBAL_INVALIDATE, invalidation, '0);
    expect_result(invalidation, STATUS_ACKNOWLEDGE, 40'h0, 1'b0, 1'b0, 1'b0, what);
    expect_quiet(what);
  endtask

  task automatic test_ecc();
    logic [KEY_BITS-1:0] key;
    logic [ENTRY_BITS-1:0] entry;
    logic [2:0] id;
    int way;
    logic [SET_BITS-1:0] set;
    key = {16'h8008, 36'h0_0000_8000};
    set = set_of(key);
    install(key, 40'h88_0000_0001, "ecc target");
    way = way_of(key);

    // single error in the frame is corrected
    flip(data_ram(way), set, data_mask(way, DATA_POSITIONS[6*(5) +: 6]));
    entry = take_entry();
    send(OP_READ, entry, key);
    expect_result(entry, STATUS_TRANSLATED, 40'h88_0000_0001, 1'b1, 1'b1, 1'b0, "single error in frame");

    // single error in a check bit is corrected
    flip(data_ram(way), set, data_mask(way, DATA_POSITIONS[6*(5) +: 6]) | data_mask(way, 16));
    entry = take_entry();
    send(OP_READ, entry, key);
    expect_result(entry, STATUS_TRANSLATED, 40'h88_0000_0001, 1'b1, 1'b1, 1'b0, "single error in a check bit");
    flip(data_ram(way), set, data_mask(way, 16));

    // single error in the tag extension is a miss that refills the way
    flip(data_ram(way), set, data_mask(way, DATA_POSITIONS[6*(EXTENSION_LSB + 3) +: 6]));
    entry = take_entry();
    send(OP_READ, entry, key);
    expect_walk(key, id, "single error in extension");
    fill(id, 40'h88_0000_0002, 1'b1, 1'b1, 1'b0);
    expect_result(entry, STATUS_TRANSLATED, 40'h88_0000_0002, 1'b0, 1'b0, 1'b1, "single error in extension");
    step(8);
    check(way_of(key) == way, "extension error: refill went to another way");
    expect_hit(key, 40'h88_0000_0002, "hit later extension refill");

    // double error is a miss
    flip(data_ram(way), set, data_mask(way, DATA_POSITIONS[6*(1) +: 6]) | data_mask(way, DATA_POSITIONS[6*(30) +: 6]));
    entry = take_entry();
    send(OP_READ, entry, key);
    expect_walk(key, id, "double error");
    fill(id, 40'h88_0000_0003, 1'b1, 1'b1, 1'b0);
    expect_result(entry, STATUS_TRANSLATED, 40'h88_0000_0003, 1'b0, 1'b0, 1'b1, "double error");
    step(8);
    check(way_of(key) == way, "double error: refill went to another way");
    expect_hit(key, 40'h88_0000_0003, "hit later double error refill");

    // tag parity error is a miss
    flip("u_tag_ram.u_macro", set, 128'(1) << (32 * way + 7));
    entry = take_entry();
    send(OP_READ, entry, key);
    expect_walk(key, id, "tag parity error");
    fill(id, 40'h88_0000_0004, 1'b1, 1'b1, 1'b0);
    expect_result(entry, STATUS_TRANSLATED, 40'h88_0000_0004, 1'b0, 1'b0, 1'b1, "tag parity error");
    step(8);
    check(way_of(key) == way, "parity error: refill did not overwrite the errored way");
    expect_hit(key, 40'h88_0000_0004, "hit later parity refill");

    // a flipped parity bit alone
    flip("u_tag_ram.u_macro", set, 128'(1) << (32 * way + 31));
    entry = take_entry();
    send(OP_READ, entry, key);
    expect_walk(key, id, "parity bit flipped");
    fill(id, 40'h88_0000_0005, 1'b1, 1'b1, 1'b0);
    expect_result(entry, STATUS_TRANSLATED, 40'h88_0000_0005, 1'b0, 1'b0, 1'b1, "parity bit flipped");
    step(8);
    expect_hit(key, 40'h88_0000_0005, "hit later parity bit refill");
    expect_quiet("ecc");
  endtask

  // a lookup reads the pending row while its write waits behind back-to-back lookups
  task automatic test_bypass_and_hold();
    logic [KEY_BITS-1:0] key;
    logic [KEY_BITS-1:0] filler;
    logic [ENTRY_BITS-1:0] miss;
    logic [ENTRY_BITS-1:0] probe;
    logic [2:0] id;
    int hold_before;
    int sent;
    bit pending_seen;
    bit gap_taken;
    key = {16'h9009, 36'h0_0000_9000};
    filler = {16'h9100, 36'h0_0000_9100};
    install(filler, 40'h99_0000_0000, "bypass filler");
    miss = take_entry();
    send(OP_READ, miss, key);
    expect_walk(key, id, "bypass");
    hold_before = hold_cycles;
    pending_seen = 1'b0;
    gap_taken = 1'b0;
    sent = 0;
    probe = '0;
    fork
      fill(id, 40'h99_0000_0001, 1'b1, 1'b1, 1'b0);
      begin
        // back-to-back lookups with one gap for the row read, and one lookup of
        // the set while its write waits
        for (int i = 0; i < 45; i++) begin
          if (!gap_taken && int'(dut.u_row_writer.state) == 1) begin
            gap_taken = 1'b1;
            step(1);
          end
          if (!pending_seen && dut.row_pending) begin
            pending_seen = 1'b1;
            probe = take_entry();
            send(OP_READ, probe, key);
          end else begin
            send(OP_READ, take_entry(), filler);
          end
          sent++;
        end
      end
    join
    step(20);
    check(pending_seen, "row write never waited");
    check(bypass_reads > 0, "no lookup read the pending row");
    check(hold_cycles > hold_before, "write_hold never rose under back-to-back lookups");
    check(!write_hold, "write_hold stayed high");
    check(way_of(key) >= 0, "fill not written later write_hold");
    for (int i = 0; i < results.size(); i++) begin
      if (results[i].entry == miss) begin
        check(results[i].frame == 40'h99_0000_0001, "fill result frame");
      end else begin
        check(results[i].edge_number - transfer_edge[results[i].entry] == 3, $sformatf("back-to-back hit %0d later %0d edges", results[i].entry, results[i].edge_number - transfer_edge[results[i].entry]));
        check(results[i].frame == (results[i].entry == probe ? 40'h99_0000_0001 : 40'h99_0000_0000), $sformatf("back-to-back hit %0d frame %h", results[i].entry, results[i].frame));
      end
    end
    check(results.size() == sent + 1, $sformatf("%0d results for %0d lookups and a fill", results.size(), sent));
    results.delete();
    expect_quiet("bypass and hold");
  endtask

  // eight misses waiting on walks, with four page invalidations behind them
  task automatic test_full_bank();
    logic [KEY_BITS-1:0] keys [8];
    logic [ENTRY_BITS-1:0] misses [8];
    logic [ENTRY_BITS-1:0] invalidations [4];
    logic [2:0] ids [8];
    for (int i = 0; i < 8; i++) begin
      keys[i] = {16'hB000 + 16'(i), 36'h0_0000_B000};
      misses[i] = take_entry();
      send(OP_READ, misses[i], keys[i]);
    end
    for (int i = 0; i < 8; i++) begin
      expect_walk(keys[i], ids[i], "full bank");
    end
    for (int i = 0; i < 4; i++) begin
      invalidations[i] = take_entry();
      send(OP_PAGE_INVALIDATE, invalidations[i], keys[i]);
    end
    for (int i = 0; i < 4; i++) begin
      expect_result(invalidations[i], STATUS_ACKNOWLEDGE, 40'h0, 1'b0, 1'b0, 1'b0, "invalidation with every miss register taken");
    end
    for (int i = 0; i < 8; i++) begin
      fill(ids[i], 40'hBB_0000_0000 + 40'(i), 1'b1, 1'b1, 1'b0);
    end
    for (int i = 0; i < 8; i++) begin
      expect_result(misses[i], STATUS_TRANSLATED, 40'hBB_0000_0000 + 40'(i), 1'b0, 1'b0, 1'b0, "full bank fill");
    end
    step(20);
    for (int i = 0; i < 8; i++) begin
      check((way_of(keys[i]) >= 0) == (i >= 4), $sformatf("full bank: key %0d installed %0d", i, way_of(keys[i]) >= 0));
    end
    expect_quiet("full bank");
  endtask

  initial begin
    reset_bank();
    test_miss_and_hit();
    test_permissions();
    test_walk_join();
    test_fault_fill();
    test_marked_walk(1'b0);
    test_marked_walk(1'b1);
    test_invalidate_installed();
    for (int offset = -3; offset <= 3; offset++) begin
      test_fill_against_invalidation(offset);
    end
    test_ecc();
    test_bypass_and_hold();
    test_full_bank();
    // reset in mid-traffic, then a lookup right later ready rises
    send(OP_READ, take_entry(), {16'hA00A, 36'h0_0000_A000});
    reset_bank();
    test_miss_and_hit();
    $display("%0d checks, %0d failures, %0d results, %0d walks", checks, errors, result_count, walk_count);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
