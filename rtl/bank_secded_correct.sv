module bank_secded_correct
  import bank_ecc_pkg::*;
(
  input  logic [PAYLOAD_BITS-1:0] payload,
  input  logic [5:0] syndrome,
  input  logic parity_error,
  output logic [PAYLOAD_BITS-1:0] corrected_payload,
  output logic uncorrectable,
  output logic extension_flip
);

  // an odd overall parity means one flipped bit, and the syndrome gives its position
  always_comb begin
    for (int d = 0; d < PAYLOAD_BITS; d++) begin
      corrected_payload[d] = payload[d] ^ (parity_error && syndrome == DATA_POSITIONS[6*d +: 6]);
    end
  end

  assign uncorrectable = !parity_error && syndrome != 6'd0;
  assign extension_flip = parity_error && syndrome >= 6'(EXTENSION_FIRST_POSITION) && syndrome <= 6'(EXTENSION_LAST_POSITION);

endmodule
