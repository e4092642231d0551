module droop_sensor (
  input  logic        clk,
  input  logic [17:0] threshold,
  output logic [17:0] readout,
  output logic        strobe,
  output logic        alarm
);

  logic [2:0] edge_count;

  // the macro has no reset, so the model starts from its power-up state
  initial begin
    readout = '0;
    strobe = 1'b0;
    alarm = 1'b0;
    edge_count = '0;
  end

  always @(posedge clk) begin
    alarm <= caladesi_tb_hooks::droop_level > 32'(threshold);
    edge_count <= edge_count + 3'd1;
    strobe <= edge_count == 3'd7;
    if (edge_count == 3'd7) begin
      readout <= caladesi_tb_hooks::droop_level[17:0];
    end
  end

endmodule
