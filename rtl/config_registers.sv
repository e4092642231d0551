module config_registers (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 write_valid,
  input  logic [7:0]                           number,
  input  logic [caladesi_pkg::SENSOR_BITS-1:0] write_data,
  output logic [31:0]                          read_data,

  input  logic [3:0]                           corrected,
  input  logic [3:0]                           error,
  input  logic                                 alarm,
  input  logic [caladesi_pkg::SENSOR_BITS-1:0] readout,
  input  logic                                 readout_arrived,

  output logic [caladesi_pkg::SENSOR_BITS-1:0] threshold,
  output logic                                 threshold_written
);

  import caladesi_pkg::*;

  localparam logic [7:0] IDENT_NUMBER = 8'd0;
  localparam logic [7:0] THRESHOLD_NUMBER = 8'd1;
  localparam logic [7:0] READOUT_NUMBER = 8'd2;
  localparam logic [7:0] ERRORS_NUMBER = 8'd3;
  localparam logic [7:0] ALARM_NUMBER = 8'd4;

  logic [3:0]  corrected_events;
  logic [3:0]  error_events;
  logic [15:0] corrected_count;
  logic [15:0] error_count;
  logic [16:0] corrected_sum;
  logic [16:0] error_sum;
  logic        errors_cleared;
  logic        alarm_previous;
  logic [15:0] alarm_count;

  // threshold
  assign threshold_written = write_valid && number == THRESHOLD_NUMBER;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_RESET[SENSOR_BITS-1:0];
    end else if (threshold_written) begin
      threshold <= write_data;
    end
  end

  // error counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_events <= '0;
      error_events <= '0;
    end else begin
      corrected_events <= corrected;
      error_events <= error;
    end
  end

  assign corrected_sum = {1'b0, corrected_count} + 17'(corrected_events[0]) + 17'(corrected_events[1]) + 17'(corrected_events[2]) + 17'(corrected_events[3]);
  assign error_sum = {1'b0, error_count} + 17'(error_events[0]) + 17'(error_events[1]) + 17'(error_events[2]) + 17'(error_events[3]);
  assign errors_cleared = write_valid && number == ERRORS_NUMBER;

  always_ff @(posedge clk) begin
    if (!rst_n || errors_cleared) begin
      corrected_count <= '0;
      error_count <= '0;
    end else begin
      corrected_count <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
      error_count <= error_sum[16] ? 16'hffff : error_sum[15:0];
    end
  end

  // alarm rising edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_previous <= 1'b0;
      alarm_count <= '0;
    end else begin
      alarm_previous <= alarm;
      if (alarm && !alarm_previous && alarm_count != 16'hffff) begin
        alarm_count <= alarm_count + 16'd1;
      end
    end
  end

  // read
  always_comb begin
    case (number)
      IDENT_NUMBER: read_data = IDENT_VALUE;
      THRESHOLD_NUMBER: read_data = {{(32 - SENSOR_BITS){1'b0}}, threshold};
      READOUT_NUMBER: read_data = {readout_arrived, {(31 - SENSOR_BITS){1'b0}}, readout};
      ERRORS_NUMBER: read_data = {error_count, corrected_count};
      ALARM_NUMBER: read_data = {alarm_count, 15'd0, alarm};
      default: read_data = '0;
    endcase
  end

endmodule
