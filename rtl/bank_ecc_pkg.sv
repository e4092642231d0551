package bank_ecc_pkg;

  // data word fields
  localparam int DATA_BITS = 57;
  localparam int PAYLOAD_BITS = 42;
  localparam int FRAME_LSB = 0;
  localparam int READ_BIT = 40;
  localparam int WRITE_BIT = 41;
  localparam int EXTENSION_LSB = 42;
  localparam int EXTENSION_BITS = 12;
  localparam int RESERVED_LSB = 54;
  localparam int RESERVED_BITS = 3;

  // codeword position of each data bit, data bit 0 in the lowest six bits
  // position 0 is the overall parity and positions 1, 2, 4, 8, 16 and 32 are the check bits
  localparam logic [6*DATA_BITS-1:0] DATA_POSITIONS = {
    6'd63,
    6'd62, 6'd61, 6'd60, 6'd59, 6'd58, 6'd57, 6'd56, 6'd55,
    6'd54, 6'd53, 6'd52, 6'd51, 6'd50, 6'd49, 6'd48, 6'd47,
    6'd46, 6'd45, 6'd44, 6'd43, 6'd42, 6'd41, 6'd40, 6'd39,
    6'd38, 6'd37, 6'd36, 6'd35, 6'd34, 6'd33, 6'd31, 6'd30,
    6'd29, 6'd28, 6'd27, 6'd26, 6'd25, 6'd24, 6'd23, 6'd22,
    6'd21, 6'd20, 6'd19, 6'd18, 6'd17, 6'd15, 6'd14, 6'd13,
    6'd12, 6'd11, 6'd10, 6'd9, 6'd7, 6'd6, 6'd5, 6'd3
  };

  // positions of the tag extension in a stored word
  localparam int EXTENSION_FIRST_POSITION = 49;
  localparam int EXTENSION_LAST_POSITION = 60;

endpackage
