package droop_control_settings;

  logic [17:0] droop_target;

endpackage

module droop_control (
  input logic sensor_clk
);

  import droop_control_settings::*;
  import caladesi_model::*;

  // the level changes only on the falling edge, so the sensor model never
  // samples it in the same time step as it moves
  always @(negedge sensor_clk) begin
    caladesi_tb_hooks::droop_level = 32'(droop_target);
    droop_set(droop_target, $realtime);
  end

  always @(posedge sensor_clk) sensor_edge(caladesi_tb_hooks::droop_level[17:0], $realtime);

endmodule
