module bank_secded_decode
  import bank_ecc_pkg::*;
(
  input  logic [63:0] word,
  output logic [5:0] syndrome,
  output logic parity_error,
  output logic [RESERVED_LSB-1:0] data
);

  always_comb begin
    syndrome = '0;
    for (int k = 0; k < 6; k++) begin
      for (int p = 1; p < 64; p++) begin
        if (p[k]) begin
          syndrome[k] = syndrome[k] ^ word[p];
        end
      end
    end
  end

  assign parity_error = ^word;

  always_comb begin
    for (int d = 0; d < RESERVED_LSB; d++) begin
      data[d] = word[DATA_POSITIONS[6*d +: 6]];
    end
  end

endmodule
