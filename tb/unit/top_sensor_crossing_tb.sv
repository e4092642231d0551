module top_sensor_crossing_tb;

  import caladesi_pkg::*;
  import caladesi_tb_hooks::droop_level;

  localparam int CORE_HALF = 625;
  localparam int SENSOR_HALF = 5011;
  localparam int CORE_RESET_CYCLES = 41;

  logic clk = 1'b0;
  logic sensor_clk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic sensor_rst_n_pin = 1'b0;
  logic core_rst_n;
  logic sensor_reset_n;

  always #(CORE_HALF) clk = !clk;
  always #(SENSOR_HALF) sensor_clk = !sensor_clk;

  logic [SENSOR_BITS-1:0] threshold = THRESHOLD_RESET[SENSOR_BITS-1:0];
  logic                   threshold_written = 1'b0;
  logic [SENSOR_BITS-1:0] readout;
  logic                   readout_arrived;
  logic [SENSOR_BITS-1:0] sensor_threshold;
  logic [SENSOR_BITS-1:0] sensor_readout;
  logic                   sensor_strobe;
  logic                   sensor_alarm;

  reset_synchronizer u_core_reset_synchronizer (
    .clk(clk),
    .async_rst_n(rst_n_pin),
    .rst_n(core_rst_n)
  );

  reset_synchronizer u_sensor_reset_synchronizer (
    .clk(sensor_clk),
    .async_rst_n(sensor_rst_n_pin),
    .rst_n(sensor_reset_n)
  );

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

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20) $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // THRESHOLD as the configuration register holds it, reset with the core
  always @(posedge clk) begin
    if (!core_rst_n) threshold <= THRESHOLD_RESET[SENSOR_BITS-1:0];
  end

  task automatic write_threshold(input logic [SENSOR_BITS-1:0] value);
    @(negedge clk);
    if (!core_rst_n) return;
    threshold_written = 1'b1;
    @(posedge clk);
    threshold <= value;
    #1 threshold_written = 1'b0;
  endtask

  // droop level changes every sensor cycle, so every readout is distinct
  int unsigned level = 1000;

  always @(negedge sensor_clk) begin
    level = level + 1;
    droop_level = level;
  end

  // readouts that the sensor has strobed, newest last
  int unsigned strobed[$];

  always @(posedge sensor_clk) begin
    if (sensor_strobe) begin
      strobed.push_back(32'(sensor_readout));
      if (strobed.size() > 8) void'(strobed.pop_front());
    end
  end

  // held data must be settled for a receiving cycle whenever it is taken
  time threshold_changed = 0;
  time readout_changed = 0;
  int threshold_taken = 0;
  int readout_taken = 0;

  logic [SENSOR_BITS-1:0] threshold_held_seen;
  logic [SENSOR_BITS-1:0] readout_held_seen;

  // held data moves only at its own clock edge, so the edge time is recorded
  always @(posedge clk) begin
    #1;
    if (u_sensor_interface.threshold_held !== threshold_held_seen) threshold_changed = $time - 1;
    threshold_held_seen = u_sensor_interface.threshold_held;
  end

  always @(posedge sensor_clk) begin
    #1;
    if (u_sensor_interface.readout_held !== readout_held_seen) readout_changed = $time - 1;
    readout_held_seen = u_sensor_interface.readout_held;
  end

  // a readout toggle moved by the sensor-side reset must never be taken
  logic readout_toggle_seen = 1'b0;
  bit readout_toggle_reset = 1'b0;
  logic sensor_handshake_reset_before;

  always @(posedge sensor_clk) begin
    sensor_handshake_reset_before = !u_sensor_interface.sensor_handshake_rst_n;
    #1;
    if (u_sensor_interface.readout_toggle !== readout_toggle_seen) readout_toggle_reset = sensor_handshake_reset_before;
    readout_toggle_seen = u_sensor_interface.readout_toggle;
  end

  always @(posedge sensor_clk) begin
    if (u_sensor_interface.u_threshold_receiver.taken) begin
      threshold_taken++;
      check($time - threshold_changed >= 2 * SENSOR_HALF, $sformatf("threshold taken %0t after its held data changed", $time - threshold_changed));
    end
  end

  // nothing sent before a reset of either side is taken once the reset has
  // been seen
  time last_reset_start = 0;

  always @(negedge core_rst_n) last_reset_start = $time;
  always @(negedge sensor_reset_n) last_reset_start = $time;

  // a readout is taken whole and no older than three strobes
  always @(posedge clk) begin
    if (u_sensor_interface.readout_taken) begin
      bit fresh;
      readout_taken++;
      check($time - readout_changed >= 2 * CORE_HALF, $sformatf("readout taken %0t after its held data changed", $time - readout_changed));
      fresh = 1'b0;
      for (int i = strobed.size() - 3; i < strobed.size(); i++) begin
        if (i >= 0 && strobed[i] == 32'(u_sensor_interface.readout_held)) fresh = 1'b1;
      end
      check(fresh, $sformatf("readout %0d is stale or torn", u_sensor_interface.readout_held));
      check(!readout_toggle_reset, "readout taken on a toggle moved by the sensor reset");
      if ($time - last_reset_start > 15000) check(readout_changed > last_reset_start, "readout sent before the last reset was taken after it");
    end
  end

  // the sensor side only ever holds a value that THRESHOLD has held
  bit threshold_history[0:(1 << SENSOR_BITS) - 1];

  always @(posedge clk) threshold_history[threshold] = 1'b1;

  bit sensor_was_reset = 1'b0;

  always @(negedge sensor_clk) begin
    if (!sensor_reset_n) sensor_was_reset = 1'b1;
    if (sensor_was_reset) check(threshold_history[sensor_threshold], $sformatf("sensor threshold %h was never in THRESHOLD", sensor_threshold));
  end

  task automatic core_reset(input int cycles);
    rst_n_pin = 1'b0;
    repeat (cycles) @(posedge clk);
    #(CORE_HALF / 3) rst_n_pin = 1'b1;
    @(posedge core_rst_n);
    @(negedge clk);
    check(!readout_arrived, "READOUT not cleared by the core reset");
    // a register write in the first cycle after the reset
    if ($urandom_range(1)) begin
      threshold_written = 1'b1;
      @(posedge clk);
      threshold <= 18'($urandom);
      #1 threshold_written = 1'b0;
    end
  endtask

  task automatic sensor_reset(input int cycles);
    sensor_rst_n_pin = 1'b0;
    repeat (cycles) @(posedge sensor_clk);
    #(SENSOR_HALF / 3) sensor_rst_n_pin = 1'b1;
  endtask

  // after the dust settles the sensor holds THRESHOLD and readouts flow
  task automatic check_settled(input string after);
    int taken_before;
    repeat (40) @(posedge sensor_clk);
    check(sensor_threshold == threshold, $sformatf("after %s: sensor threshold %h, THRESHOLD %h", after, sensor_threshold, threshold));
    taken_before = readout_taken;
    repeat (40) @(posedge sensor_clk);
    check(readout_taken >= taken_before + 4, $sformatf("after %s: %0d readouts in 40 sensor cycles", after, readout_taken - taken_before));
    check(readout_arrived, $sformatf("after %s: READOUT never arrived", after));
  endtask

  int events[5];

  initial begin
    fork
      core_reset(CORE_RESET_CYCLES);
      sensor_reset(4);
    join
    check(!readout_arrived, "readout arrived during reset");
    check_settled("power-up");

    write_threshold(18'h0_1234);
    check_settled("a write");

    for (int round = 0; round < 300; round++) begin
      int pick;
      int delay;
      pick = $urandom_range(4);
      events[pick]++;
      // aim the reset at a random point of a transfer in flight, often just
      // after the threshold toggle has moved
      write_threshold(18'($urandom));
      if ($urandom_range(1)) @(u_sensor_interface.threshold_toggle);
      delay = $urandom_range(1) ? $urandom_range(3) : $urandom_range(40);
      repeat (delay) @(posedge clk);
      #($urandom_range(2 * CORE_HALF - 1));
      case (pick)
        0: core_reset(CORE_RESET_CYCLES);
        1: sensor_reset(4);
        2: fork
             core_reset($urandom_range(CORE_RESET_CYCLES, CORE_RESET_CYCLES + 24));
             sensor_reset($urandom_range(4, 8));
           join
        3: fork
             core_reset(CORE_RESET_CYCLES);
             begin
               #($urandom_range(3 * CORE_RESET_CYCLES * CORE_HALF));
               sensor_reset(4);
             end
           join
        default: begin
          repeat ($urandom_range(3)) write_threshold(18'($urandom));
        end
      endcase
      check_settled($sformatf("event %0d", pick));
    end

    $display("crossings: %0d core resets, %0d sensor resets, %0d both, %0d staggered, %0d writes only; %0d thresholds and %0d readouts taken, %0d checks",
             events[0], events[1], events[2], events[3], events[4], threshold_taken, readout_taken, checks);
    if (errors == 0 && checks > 1000) $display("PASS top_sensor_crossing_tb");
    else $display("FAIL top_sensor_crossing_tb: %0d errors", errors);
    $finish;
  end

endmodule
