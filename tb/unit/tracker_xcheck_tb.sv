`timescale 1ns / 1ps

module tracker_xcheck_tb;

  import caladesi_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // payloads stay unknown while their valid is low, as the links allow
  logic                   alloc_valid = 1'b0;
  logic [127:0]           alloc_header = 'x;
  logic [4:0]             alloc_stream = 'x;
  logic                   alloc_ordered = 1'bx;
  logic [1:0]             alloc_kind = 'x;
  logic [5:0]             alloc_entry;
  logic [5:0]             alloc_entry_next;
  logic [2:0]             alloc_free;
  logic [3:0]             result_valid = '0;
  logic [5:0]             result_entry = 'x;
  logic [39:0]            result_frame = 'x;
  logic [1:0]             result_status = 'x;
  logic                   result_hit = 1'bx;
  logic                   done_valid = 1'b0;
  logic [5:0]             done_entry = 'x;
  logic                   fabric_valid;
  logic                   fabric_ready = 1'b1;
  logic [5:0]             fabric_tag;
  logic [45:0]            fabric_line;
  logic                   grant_valid = 1'b0;
  logic [5:0]             grant_tag = 'x;
  logic                   snoop_valid = 1'b0;
  logic                   snoop_ready;
  logic [3:0]             snoop_id = 'x;
  logic [45:0]            snoop_line = 'x;
  logic                   snoop_response_valid;
  logic [3:0]             snoop_response_id;
  logic                   snoop_response_given_up;
  logic                   commit_valid;
  logic [127:0]           commit_header;
  logic [1:0]             commit_status;
  logic                   replay_hold;
  logic [TRACKER_SCAN_CHAINS-1:0] scan_out;

  int failures = 0;
  int checked = 0;
  int commits = 0;

  prefetch_tracker dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(1'b0),
    .scan_in({TRACKER_SCAN_CHAINS{1'b0}}),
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
    .result0_entry(result_entry),
    .result0_frame(result_frame),
    .result0_status(result_status),
    .result0_hit(result_hit),
    .result1_valid(result_valid[1]),
    .result1_entry(6'bx),
    .result1_frame(40'bx),
    .result1_status(2'bx),
    .result1_hit(1'bx),
    .result2_valid(result_valid[2]),
    .result2_entry(6'bx),
    .result2_frame(40'bx),
    .result2_status(2'bx),
    .result2_hit(1'bx),
    .result3_valid(result_valid[3]),
    .result3_entry(6'bx),
    .result3_frame(40'bx),
    .result3_status(2'bx),
    .result3_hit(1'bx),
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
    .snoop_response_ready(1'b1),
    .snoop_response_id(snoop_response_id),
    .snoop_response_given_up(snoop_response_given_up),
    .commit_valid(commit_valid),
    .commit_ready(1'b1),
    .commit_header(commit_header),
    .commit_status(commit_status),
    .prefetch_stop(1'b0),
    .replay_hold(replay_hold)
  );

  always #0.625 clk = ~clk;

  // from the second edge of reset on, no control output is unknown, and no
  // payload is unknown while its valid is high
  always @(negedge clk) begin
    if (checked > 0 || !rst_n) begin
      checked++;
    end
    if (checked > 2) begin
      if (((^{alloc_entry, alloc_entry_next, alloc_free, fabric_valid, snoop_ready, snoop_response_valid, commit_valid, replay_hold, scan_out}) === 1'bx)) begin
        failures++;
        $display("FAIL at %0t: unknown control output", $time);
      end
      if (fabric_valid && ((^{fabric_tag, fabric_line}) === 1'bx)) begin
        failures++;
        $display("FAIL at %0t: unknown fabric payload %h %h", $time, fabric_tag, fabric_line);
      end
      if (snoop_response_valid && ((^{snoop_response_id, snoop_response_given_up}) === 1'bx)) begin
        failures++;
        $display("FAIL at %0t: unknown snoop response", $time);
      end
      if (commit_valid && ((^{commit_header, commit_status}) === 1'bx)) begin
        failures++;
        $display("FAIL at %0t: unknown commit payload %h %b", $time, commit_header, commit_status);
      end
    end
    if (commit_valid) begin
      commits++;
    end
  end

  task automatic step(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      alloc_valid = 1'b0;
      alloc_header = 'x;
      alloc_stream = 'x;
      alloc_ordered = 1'bx;
      alloc_kind = 'x;
      result_valid = '0;
      result_entry = 'x;
      result_frame = 'x;
      result_status = 'x;
      result_hit = 1'bx;
      done_valid = 1'b0;
      done_entry = 'x;
      grant_valid = 1'b0;
      grant_tag = 'x;
      snoop_valid = 1'b0;
      snoop_id = 'x;
      snoop_line = 'x;
    end
  endtask

  task automatic allocate(logic [1:0] kind, logic [4:0] stream, logic [11:0] offset);
    alloc_valid = 1'b1;
    alloc_header = {64'h0000_1234_0000_0000, 52'h0_0000_0000_0100, offset};
    alloc_stream = stream;
    alloc_ordered = 1'b0;
    alloc_kind = kind;
    step(1);
  endtask

  initial begin
    step(16);
    rst_n = 1'b1;
    step(4);
    // a hit that is snooped, replayed and committed, a fault and an invalidation
    allocate(ALLOC_TRANSLATE, 5'd1, 12'h345);
    allocate(ALLOC_FAULT, 5'd2, 12'h000);
    allocate(ALLOC_INVALIDATE, 5'd3, 12'h000);
    result_valid[0] = 1'b1;
    result_entry = 6'd0;
    result_frame = 40'h12_3456_789a;
    result_status = STATUS_TRANSLATED;
    result_hit = 1'b1;
    step(3);
    snoop_valid = 1'b1;
    snoop_id = 4'd3;
    snoop_line = {40'h12_3456_789a, 6'h0d};
    step(4);
    grant_valid = 1'b1;
    grant_tag = 6'd0;
    step(1);
    grant_valid = 1'b1;
    grant_tag = 6'd0;
    step(1);
    done_valid = 1'b1;
    done_entry = 6'd2;
    step(12);
    if (commits != 3) begin
      failures++;
      $display("FAIL: %0d commits, 3 expected", commits);
    end
    if (failures == 0) begin
      $display("PASS tracker four-state check: %0d cycles, %0d commits", checked, commits);
    end else begin
      $display("FAIL tracker four-state check: %0d failures", failures);
    end
    $finish;
  end

endmodule
