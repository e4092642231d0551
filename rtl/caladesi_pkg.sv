package caladesi_pkg;

  // tracker depth, 32 to 56
  localparam int TRACKER_DEPTH = 48;
  localparam int TRACKER_GROUP_SIZE = 6;
  localparam int TRACKER_GROUPS = TRACKER_DEPTH / TRACKER_GROUP_SIZE;
  localparam int ENTRY_BITS = 6;

  // scan chains per level
  localparam int BANK_SCAN_CHAINS = 8;
  localparam int TRACKER_SCAN_CHAINS = 18;
  localparam int JUNCTION_SCAN_CHAINS = 10;
  localparam int TOP_SCAN_CHAINS = 4 * BANK_SCAN_CHAINS + TRACKER_SCAN_CHAINS + JUNCTION_SCAN_CHAINS;

  // header fields
  localparam int HEADER_BITS = 128;
  localparam int KIND_MSB = 127;
  localparam int KIND_LSB = 124;
  localparam int RELAXED_BIT = 123;
  localparam int ID_ORDERED_BIT = 122;
  localparam int REQUESTER_MSB = 111;
  localparam int REQUESTER_LSB = 96;
  localparam int REGISTER_MSB = 71;
  localparam int REGISTER_LSB = 64;

  localparam logic [3:0] KIND_READ = 4'd0;
  localparam logic [3:0] KIND_WRITE = 4'd1;
  localparam logic [3:0] KIND_REGISTER_WRITE = 4'd8;
  localparam logic [3:0] KIND_REGISTER_READ = 4'd9;
  localparam logic [3:0] KIND_PAGE_INVALIDATE = 4'd10;
  localparam logic [3:0] KIND_GLOBAL_INVALIDATE = 4'd11;

  // widths
  localparam int REQUESTER_BITS = 16;
  localparam int PAGE_BITS = 36;
  localparam int KEY_BITS = 52;
  localparam int FRAME_BITS = 40;
  localparam int LINE_BITS = 46;
  localparam int STREAM_BITS = 5;
  localparam int SET_BITS = 8;
  localparam int WALK_ID_BITS = 5;
  localparam int MISS_REGISTERS = 8;
  localparam int SNOOP_ID_BITS = 4;
  localparam int SENSOR_BITS = 18;

  // commit status
  localparam logic [1:0] STATUS_TRANSLATED = 2'd0;
  localparam logic [1:0] STATUS_FAULT = 2'd1;
  localparam logic [1:0] STATUS_PERMISSION = 2'd2;
  localparam logic [1:0] STATUS_ACKNOWLEDGE = 2'd3;

  // bank lookup operations
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_PAGE_INVALIDATE = 2'd2;
  localparam logic [1:0] OP_GLOBAL_INVALIDATE = 2'd3;

  // tracker allocation kinds
  localparam logic [1:0] ALLOC_TRANSLATE = 2'd0;
  localparam logic [1:0] ALLOC_FAULT = 2'd1;
  localparam logic [1:0] ALLOC_CONFIG_DONE = 2'd2;
  localparam logic [1:0] ALLOC_INVALIDATE = 2'd3;

  // registers
  localparam logic [31:0] IDENT_VALUE = 32'hCA1D_0001;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0002_0000;

  // stream of a requester
  function automatic logic [STREAM_BITS-1:0] stream_of(input logic [REQUESTER_BITS-1:0] requester);
    stream_of = requester[4:0] ^ requester[9:5] ^ requester[14:10] ^ {4'b0, requester[15]};
  endfunction

  // bank and set of a key: bits 9:8 bank, 7:0 set
  function automatic logic [9:0] hash_of(input logic [KEY_BITS-1:0] key);
    hash_of = key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30] ^ key[49:40] ^ {8'b0, key[51:50]};
  endfunction

endpackage
