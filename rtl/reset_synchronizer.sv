module reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  // no ASAP7 scan flop has an asynchronous reset, so the pin level is
  // synchronized like any other signal and applied synchronously downstream
  synchronizer #(
    .RESET_VALUE(1'b0)
  ) u_synchronizer (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(async_rst_n),
    .sync_out(rst_n)
  );

endmodule
