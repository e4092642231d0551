module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  import caladesi_tb_hooks::*;

  logic [127:0] mem [256];
  string instance_path;

  // a netlist names the macro by an escaped, flattened identifier, which a
  // simulator may print with a backslash, a trailing space or __DOT__, and
  // flattening can prefix a level's name with another u_, so paths are
  // compared without the u_ at the start of each level
  function automatic string plain_path(input string path);
    string result;
    bit level_start;
    byte character;
    result = "";
    level_start = 1'b1;
    for (int i = 0; i < path.len(); i++) begin
      character = path[i];
      if (i + 6 < path.len() && path.substr(i, i + 6) == "__DOT__") begin
        result = {result, "."};
        level_start = 1'b1;
        i += 6;
      end else if (character == "/" || character == ".") begin
        result = {result, "."};
        level_start = 1'b1;
      end else if (level_start && character == "u" && i + 1 < path.len() && path[i + 1] == "_") begin
        i += 1;
      end else if (character != "\\" && character != " ") begin
        result = $sformatf("%s%c", result, character);
        level_start = 1'b0;
      end
    end
    return result;
  endfunction

  initial begin
    instance_path = plain_path($sformatf("%m"));
  end

  // true when this instance's path ends with the armed hook's instance name
  function automatic bit hook_matches(input string wanted_path);
    string wanted = plain_path(wanted_path);
    if (wanted.len() == 0 || wanted.len() > instance_path.len()) begin
      return 1'b0;
    end
    return instance_path.substr(instance_path.len() - wanted.len(), instance_path.len() - 1) == wanted;
  endfunction

  // a write replaces the word; rd_out holds while the macro is idle or writing
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] = wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
    if (flip_armed && hook_matches(flip_instance)) begin
      mem[flip_row[7:0]] = mem[flip_row[7:0]] ^ flip_mask;
      flip_armed = 1'b0;
    end
  end

endmodule
