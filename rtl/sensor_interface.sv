module sensor_interface (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [caladesi_pkg::SENSOR_BITS-1:0] threshold,
  input  logic                                 threshold_written,
  output logic [caladesi_pkg::SENSOR_BITS-1:0] readout,
  output logic                                 readout_arrived,

  input  logic                                 sensor_clk,
  input  logic                                 sensor_rst_n,
  output logic [caladesi_pkg::SENSOR_BITS-1:0] sensor_threshold,
  input  logic [caladesi_pkg::SENSOR_BITS-1:0] sensor_readout,
  input  logic                                 sensor_strobe
);

  import caladesi_pkg::*;

  localparam logic [SENSOR_BITS-1:0] THRESHOLD_RESET_VALUE = THRESHOLD_RESET[SENSOR_BITS-1:0];

  logic [4:0]             settle_count;
  logic                   settled;
  logic                   sensor_alive_core;
  logic                   link_ready;
  logic                   threshold_pending;
  logic                   threshold_idle;
  logic                   threshold_toggle;
  logic [SENSOR_BITS-1:0] threshold_held;
  logic                   threshold_acknowledge;
  logic                   readout_taken;
  logic                   readout_acknowledge;

  logic                   sensor_alive;
  logic                   sensor_handshake_rst_n;
  logic                   threshold_copy_rst_n;
  logic [SENSOR_BITS-1:0] readout_captured;
  logic                   readout_pending;
  logic                   readout_idle;
  logic                   readout_toggle;
  logic [SENSOR_BITS-1:0] readout_held;

  // core side settling
  // After a core reset the sensor side may still act on toggles from before
  // it, so nothing is sent or taken for 32 cycles. That is longer than three
  // sensor cycles and the return synchronizer together.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
      settled <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 5'd1;
      end
      settled <= settled || settle_count == 5'd31;
    end
  end

  synchronizer u_alive_synchronizer (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(sensor_alive),
    .sync_out(sensor_alive_core)
  );

  assign link_ready = settled && sensor_alive_core;

  // threshold, core to sensor
  // the sensor side's handshake is cleared in its own reset and may drop a
  // write in flight, so THRESHOLD is sent again after the side was seen down
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold_pending <= 1'b1;
    end else begin
      threshold_pending <= threshold_written || !sensor_alive_core || (threshold_pending && !(link_ready && threshold_idle));
    end
  end

  toggle_handshake_sender #(
    .WIDTH(SENSOR_BITS)
  ) u_threshold_sender (
    .clk(clk),
    .rst_n(rst_n),
    .send(threshold_pending && link_ready),
    .send_data(threshold),
    .idle(threshold_idle),
    .request_toggle(threshold_toggle),
    .held_data(threshold_held),
    .acknowledge_async(threshold_acknowledge)
  );

  // The sensor compares against this copy even while the sensor side is in
  // reset, so the copy follows THRESHOLD and is cleared by the core reset,
  // synchronized to sensor_clk, and not by the sensor reset.
  reset_synchronizer u_threshold_reset_synchronizer (
    .clk(sensor_clk),
    .async_rst_n(rst_n),
    .rst_n(threshold_copy_rst_n)
  );

  toggle_handshake_receiver #(
    .WIDTH(SENSOR_BITS),
    .RESET_DATA(THRESHOLD_RESET_VALUE)
  ) u_threshold_receiver (
    .clk(sensor_clk),
    .rst_n(sensor_handshake_rst_n),
    .data_rst_n(threshold_copy_rst_n),
    .adopt(1'b0),
    /* verilator lint_off PINCONNECTEMPTY */
    .taken(),
    /* verilator lint_on PINCONNECTEMPTY */
    .data(sensor_threshold),
    .request_async(threshold_toggle),
    .data_async(threshold_held),
    .acknowledge_toggle(threshold_acknowledge)
  );

  // sensor side reset
  // The alive flag falls at the first reset edge and the handshake state is
  // cleared from the second, so the core sees the flag fall before any toggle
  // moves and ignores the toggles until the flag is back.
  always_ff @(posedge sensor_clk) begin
    sensor_alive <= sensor_rst_n;
  end

  assign sensor_handshake_rst_n = sensor_rst_n || sensor_alive;

  // readout, sensor to core
  always_ff @(posedge sensor_clk) begin
    if (!sensor_rst_n) begin
      readout_pending <= 1'b0;
    end else if (sensor_strobe) begin
      readout_pending <= 1'b1;
    end else if (readout_idle) begin
      readout_pending <= 1'b0;
    end
  end

  always_ff @(posedge sensor_clk) begin
    if (!sensor_rst_n) begin
      readout_captured <= '0;
    end else if (sensor_strobe) begin
      readout_captured <= sensor_readout;
    end
  end

  toggle_handshake_sender #(
    .WIDTH(SENSOR_BITS)
  ) u_readout_sender (
    .clk(sensor_clk),
    .rst_n(sensor_handshake_rst_n),
    .send(readout_pending),
    .send_data(readout_captured),
    .idle(readout_idle),
    .request_toggle(readout_toggle),
    .held_data(readout_held),
    .acknowledge_async(readout_acknowledge)
  );

  // while the link is down the core follows the sensor's toggle without taking
  // its data, so nothing left over from either reset is taken as new
  toggle_handshake_receiver #(
    .WIDTH(SENSOR_BITS)
  ) u_readout_receiver (
    .clk(clk),
    .rst_n(rst_n),
    .data_rst_n(rst_n),
    .adopt(!link_ready),
    .taken(readout_taken),
    .data(readout),
    .request_async(readout_toggle),
    .data_async(readout_held),
    .acknowledge_toggle(readout_acknowledge)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_arrived <= 1'b0;
    end else if (readout_taken) begin
      readout_arrived <= 1'b1;
    end
  end

endmodule
