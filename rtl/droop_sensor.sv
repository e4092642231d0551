// black box: the macro comes as views, so only its pins are declared
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
(* blackbox *)
module droop_sensor (
  input  logic        clk,
  input  logic [17:0] threshold,
  output logic [17:0] readout,
  output logic        strobe,
  output logic        alarm
);

endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
