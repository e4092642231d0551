module bank_secded_encode
  import bank_ecc_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  output logic [63:0] word
);

  logic [63:0] spread;
  logic [5:0] check;

  always_comb begin
    spread = '0;
    for (int d = 0; d < DATA_BITS; d++) begin
      spread[DATA_POSITIONS[6*d +: 6]] = data[d];
    end
  end

  always_comb begin
    check = '0;
    for (int k = 0; k < 6; k++) begin
      for (int p = 1; p < 64; p++) begin
        if (p[k]) begin
          check[k] = check[k] ^ spread[p];
        end
      end
    end
  end

  always_comb begin
    word = spread;
    for (int k = 0; k < 6; k++) begin
      word[1 << k] = check[k];
    end
    word[0] = ^spread ^ ^check;
  end

endmodule
