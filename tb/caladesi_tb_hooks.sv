package caladesi_tb_hooks;

  // droop level read by the sensor model
  int unsigned droop_level = 0;

  // one-shot corruption of an SRAM row: the model whose instance path ends in
  // flip_instance XORs flip_mask into row flip_row at its next clock edge
  string flip_instance = "";
  int unsigned flip_row = 0;
  logic [127:0] flip_mask = '0;
  bit flip_armed = 1'b0;

endpackage
