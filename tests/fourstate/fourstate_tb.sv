`timescale 1ns / 1ps

module fourstate_tb;

  import caladesi_pkg::*;

  localparam int RESET_CYCLES = 41;
  localparam int SENSOR_RESET_CYCLES = 4;
  localparam int PARTNER_WAKE = 40;
  localparam int RUN_CYCLES = 1000;
  localparam int REQUESTS = 8;
  localparam int GRANT_DELAY = 20;
  localparam int FILL_DELAY = 12;

  logic clk = 1'b0;
  logic sensor_clk = 1'b0;
  logic rst_n = 1'b0;
  logic sensor_rst_n = 1'b0;
  logic scan_enable = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  logic request_valid = 1'b0;
  logic request_ready;
  logic [127:0] request_header = '0;
  logic commit_valid;
  logic commit_ready = 1'b0;
  logic [127:0] commit_header;
  logic [1:0] commit_status;
  logic fabric_valid;
  logic fabric_ready = 1'b0;
  logic [5:0] fabric_tag;
  logic [45:0] fabric_line;
  logic snoop_valid = 1'b0;
  logic snoop_ready;
  logic [3:0] snoop_id = '0;
  logic [45:0] snoop_line = '0;
  logic snoop_response_valid;
  logic snoop_response_ready = 1'b0;
  logic [3:0] snoop_response_id;
  logic snoop_response_given_up;
  logic grant_valid = 1'b0;
  logic grant_ready;
  logic [5:0] grant_tag = '0;
  logic walk_valid;
  logic walk_ready = 1'b0;
  logic [4:0] walk_id;
  logic [15:0] walk_requester;
  logic [35:0] walk_page;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [4:0] fill_id = '0;
  logic [39:0] fill_frame = '0;
  logic fill_read = 1'b0;
  logic fill_write = 1'b0;
  logic fill_fault = 1'b0;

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

  // clocks
  always #0.625 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 sensor_clk = ~sensor_clk;
  end

  // both resets held for their minimum length, core released between edges
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (SENSOR_RESET_CYCLES) @(posedge sensor_clk);
    #2.0;
    sensor_rst_n = 1'b1;
  end

  // errors
  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // memories and registers start unknown
  initial begin
    #0.1;
    if (!$isunknown(dut.u_bank0.u_tag_ram.u_macro.mem[17])) fail("tag SRAM row 17 is known before any write");
    if (!$isunknown(dut.u_bank2.u_data1_ram.u_macro.mem[200])) fail("data SRAM row 200 is known before any write");
    if (!$isunknown(dut.u_tracker.u_header_low_rf.u_macro.mem[5])) fail("register file row 5 is known before any write");
    if (!$isunknown(dut.u_tracker.u_entry_table.g_entry[0].state)) fail("entry 0 state is known before reset");
  end

  // control outputs, from the release of rst_n
  // Icarus gives a wrong $isunknown on a concatenation of nets, so every
  // signal is tested on its own.
  logic [7:0] controls;
  string control_names [8] = '{"request_ready", "commit_valid", "fabric_valid", "snoop_ready",
                               "snoop_response_valid", "grant_ready", "walk_valid", "fill_ready"};

  assign controls[0] = request_ready;
  assign controls[1] = commit_valid;
  assign controls[2] = fabric_valid;
  assign controls[3] = snoop_ready;
  assign controls[4] = snoop_response_valid;
  assign controls[5] = grant_ready;
  assign controls[6] = walk_valid;
  assign controls[7] = fill_ready;

  function automatic bit controls_unknown();
    for (int i = 0; i < 8; i++) begin
      if ($isunknown(controls[i])) return 1'b1;
    end
    return 1'b0;
  endfunction

  int known_from = -1;
  int reset_negedges = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      reset_negedges++;
      if (controls_unknown()) begin
        known_from = -1;
      end else if (known_from < 0) begin
        known_from = reset_negedges;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        if ($isunknown(controls[i])) fail({control_names[i], " is X or Z"});
      end
      if (commit_valid === 1'b1) begin
        if ($isunknown(commit_header)) fail("commit_header is X or Z while commit_valid");
        if ($isunknown(commit_status)) fail("commit_status is X or Z while commit_valid");
      end
      if (fabric_valid === 1'b1) begin
        if ($isunknown(fabric_tag)) fail("fabric_tag is X or Z while fabric_valid");
        if ($isunknown(fabric_line)) fail("fabric_line is X or Z while fabric_valid");
      end
      if (snoop_response_valid === 1'b1) begin
        if ($isunknown(snoop_response_id)) fail("snoop_response_id is X or Z while snoop_response_valid");
        if ($isunknown(snoop_response_given_up)) fail("snoop_response_given_up is X or Z while snoop_response_valid");
      end
      if (walk_valid === 1'b1) begin
        if ($isunknown(walk_id)) fail("walk_id is X or Z while walk_valid");
        if ($isunknown(walk_requester)) fail("walk_requester is X or Z while walk_valid");
        if ($isunknown(walk_page)) fail("walk_page is X or Z while walk_valid");
      end
    end
  end

  // headers
  function automatic logic [127:0] header(input logic [3:0] kind, input logic [15:0] requester,
                                          input logic [7:0] number, input logic [63:0] address);
    header = '0;
    header[KIND_MSB:KIND_LSB] = kind;
    header[ID_ORDERED_BIT] = 1'b1;
    header[REQUESTER_MSB:REQUESTER_LSB] = requester;
    header[REGISTER_MSB:REGISTER_LSB] = number;
    header[63:0] = address;
  endfunction

  logic [127:0] headers [REQUESTS];
  int gaps [REQUESTS] = '{0, 0, 1, 0, 3, 2, 40, 5};

  initial begin
    headers[0] = header(KIND_READ, 16'h0101, 8'd0, 64'h0000_1234_5678_9040);
    headers[1] = header(KIND_READ, 16'h0101, 8'd0, 64'h0000_1234_5678_9080);
    headers[2] = header(KIND_WRITE, 16'h0a0c, 8'd0, 64'h0000_0042_0013_3000);
    headers[3] = header(KIND_REGISTER_READ, 16'h0000, 8'd0, 64'h0);
    headers[4] = header(KIND_READ, 16'h0101, 8'd0, 64'h0001_0000_0000_0000);
    headers[5] = header(KIND_REGISTER_WRITE, 16'h0000, 8'd1, 64'h0001_0400);
    headers[6] = header(KIND_READ, 16'h0101, 8'd0, 64'h0000_1234_5678_90c0);
    headers[7] = header(KIND_WRITE, 16'h3307, 8'd0, 64'h0000_7fff_0001_2fc0);
  end

  // partners wake after the block and then stall now and then
  logic [15:0] lfsr = 16'hace1;
  int sent = 0;
  int next_send = 0;
  int first_ready = -1;
  int first_transfer = -1;
  int commits = 0;
  int status_count [4] = '{0, 0, 0, 0};
  logic [31:0] ident_read = '0;
  int fabric_requests = 0;
  int grants = 0;
  int walks = 0;
  int fills = 0;
  int responses = 0;
  int snoops = 0;
  int snoop_at = -1;
  logic [45:0] snooped_line = '0;
  int grant_due [$];
  int grant_tags [$];
  int fill_due [$];
  int fill_ids [$];
  logic [35:0] fill_pages [$];

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  wire awake = rst_n && cycle >= PARTNER_WAKE;

  // mesh stop: the first header waits at the port before request_ready first rises
  always @(posedge clk) begin
    if (rst_n) begin
      if (request_ready === 1'b1 && first_ready < 0) first_ready = cycle;
      if (request_valid && request_ready === 1'b1) begin
        if (sent == 0) first_transfer = cycle;
        sent++;
        if (sent < REQUESTS) next_send = cycle + 1 + gaps[sent];
      end
      request_valid <= sent < REQUESTS && cycle + 1 >= next_send;
      request_header <= headers[sent < REQUESTS ? sent : 0];
      commit_ready <= awake && lfsr[1:0] != 2'd0;
      if (commit_valid && commit_ready) begin
        commits++;
        status_count[commit_status]++;
        if (commit_status == STATUS_ACKNOWLEDGE && commit_header[KIND_MSB:KIND_LSB] == KIND_REGISTER_READ)
          ident_read = commit_header[31:0];
      end
    end
  end

  // fabric: every request granted after a fixed delay, one snoop on the first line requested
  always @(posedge clk) begin
    if (rst_n) begin
      fabric_ready <= awake && lfsr[3:2] != 2'd0;
      snoop_response_ready <= awake && lfsr[5:4] != 2'd0;
      if (fabric_valid && fabric_ready) begin
        fabric_requests++;
        grant_due.push_back(cycle + GRANT_DELAY);
        grant_tags.push_back(fabric_tag);
        if (snoop_at < 0) begin
          snoop_at = cycle + 3;
          snooped_line = fabric_line;
        end
      end
      if (grant_valid && grant_ready) grants++;
      if (!grant_valid || grant_ready) begin
        grant_valid <= 1'b0;
        if (grant_due.size() > 0 && grant_due[0] <= cycle) begin
          grant_valid <= 1'b1;
          grant_tag <= grant_tags.pop_front();
          void'(grant_due.pop_front());
        end
      end
      if (snoop_valid && snoop_ready) snoops++;
      if (!snoop_valid || snoop_ready) begin
        snoop_valid <= 1'b0;
        if (snoop_at >= 0 && cycle == snoop_at) begin
          snoop_valid <= 1'b1;
          snoop_id <= 4'd5;
          snoop_line <= snooped_line;
        end else if (cycle == 300) begin
          snoop_valid <= 1'b1;
          snoop_id <= 4'd9;
          snoop_line <= 46'h0123_4567_89ab;
        end
      end
      if (snoop_response_valid && snoop_response_ready) responses++;
    end
  end

  // walker: every walk answered with a permitted translation
  always @(posedge clk) begin
    if (rst_n) begin
      walk_ready <= awake && lfsr[7:6] != 2'd0;
      if (walk_valid && walk_ready) begin
        walks++;
        fill_due.push_back(cycle + FILL_DELAY);
        fill_ids.push_back(walk_id);
        fill_pages.push_back(walk_page);
      end
      if (fill_valid && fill_ready) fills++;
      if (!fill_valid || fill_ready) begin
        fill_valid <= 1'b0;
        if (fill_due.size() > 0 && fill_due[0] <= cycle) begin
          fill_valid <= 1'b1;
          fill_id <= fill_ids.pop_front();
          fill_frame <= {4'h5, fill_pages.pop_front()};
          fill_read <= 1'b1;
          fill_write <= 1'b1;
          void'(fill_due.pop_front());
        end
      end
    end
  end

  // totals
  initial begin
    wait (cycle == RUN_CYCLES);
    $display("controls known from reset negedge %0d of %0d", known_from, reset_negedges);
    $display("request_ready first high at cycle %0d, first transfer at cycle %0d", first_ready, first_transfer);
    $display("sent %0d, commits %0d (translated %0d, fault %0d, permission %0d, acknowledge %0d)",
             sent, commits, status_count[0], status_count[1], status_count[2], status_count[3]);
    $display("walks %0d, fills %0d, fabric requests %0d, grants %0d, snoops %0d, responses %0d",
             walks, fills, fabric_requests, grants, snoops, responses);
    if (first_ready < 0 || first_transfer != first_ready) fail("the first header did not move in the first ready cycle");
    if (sent != REQUESTS || commits != REQUESTS) fail("not every header committed");
    if (status_count[0] != 5 || status_count[1] != 1 || status_count[3] != 2) fail("commit statuses differ from the headers sent");
    if (ident_read !== IDENT_VALUE) fail($sformatf("IDENT read back as %h", ident_read));
    if (walks < 2 || fills != walks) fail("walks and fills do not match");
    if (fabric_requests < 5 || grants != fabric_requests) fail("fabric requests and grants do not match");
    if (snoops != 2 || responses != 2) fail("snoops and responses do not match");
    if (errors == 0) begin
      $display("FOURSTATE PASS: %0d cycles after reset with every control output known", RUN_CYCLES);
      $finish;
    end
    $display("FOURSTATE FAIL: %0d errors", errors);
    $fatal(1);
  end

endmodule
