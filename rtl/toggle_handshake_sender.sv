module toggle_handshake_sender #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             send,
  input  logic [WIDTH-1:0] send_data,
  output logic             idle,

  output logic             request_toggle,
  output logic [WIDTH-1:0] held_data,
  input  logic             acknowledge_async
);

  logic acknowledge_toggle;

  synchronizer u_acknowledge_synchronizer (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(acknowledge_async),
    .sync_out(acknowledge_toggle)
  );

  assign idle = request_toggle == acknowledge_toggle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
    end else if (send && idle) begin
      request_toggle <= !request_toggle;
    end
  end

  // The held data has no reset. A reset here leaves the toggle where it was or
  // moves it, and the receiver may still take the data for the last move, so
  // the data changes only together with a send.
  always_ff @(posedge clk) begin
    if (rst_n && send && idle) begin
      held_data <= send_data;
    end
  end

endmodule
