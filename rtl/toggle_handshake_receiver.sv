module toggle_handshake_receiver #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_DATA = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             data_rst_n,

  input  logic             adopt,
  output logic             taken,
  output logic [WIDTH-1:0] data,

  input  logic             request_async,
  input  logic [WIDTH-1:0] data_async,
  output logic             acknowledge_toggle
);

  logic request_toggle;

  synchronizer u_request_synchronizer (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(request_async),
    .sync_out(request_toggle)
  );

  assign taken = !adopt && request_toggle != acknowledge_toggle;

  // Adopting takes the sender's toggle as seen, without its data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (adopt || taken) begin
      acknowledge_toggle <= request_toggle;
    end
  end

  // data_async is stable here, since the sender holds it until this toggle
  // returns. The data has a reset of its own, so that an instance can keep it
  // through a reset of the handshake alone.
  always_ff @(posedge clk) begin
    if (!data_rst_n) begin
      data <= RESET_DATA;
    end else if (rst_n && taken) begin
      data <= data_async;
    end
  end

endmodule
