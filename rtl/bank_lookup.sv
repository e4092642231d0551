module bank_lookup
  import caladesi_pkg::*;
  import bank_ecc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  input  logic lookup_transfer,
  input  logic [1:0] lookup_op,
  input  logic [ENTRY_BITS-1:0] lookup_entry,
  input  logic [KEY_BITS-1:0] lookup_key,
  input  logic [SET_BITS-1:0] lookup_set,

  output logic read_valid,
  output logic [SET_BITS-1:0] read_set,
  input  logic [127:0] tag_read,
  input  logic [127:0] data0_read,
  input  logic [127:0] data1_read,

  input  logic row_pending,
  input  logic [SET_BITS-1:0] row_set,
  input  logic [127:0] tag_row,
  input  logic [127:0] data0_row,
  input  logic [127:0] data1_row,

  output logic stage_valid,
  output logic [1:0] stage_op,
  output logic [ENTRY_BITS-1:0] stage_entry,
  output logic [KEY_BITS-1:0] stage_key,
  output logic [SET_BITS-1:0] stage_set,
  output logic stage_hit,
  output logic [FRAME_BITS-1:0] stage_frame,
  output logic stage_permitted,
  output logic stage_corrected,
  output logic stage_error,
  output logic [1:0] stage_dropped_way
);

  // input register, drives the sram address
  logic input_clk;
  logic input_valid;
  logic [1:0] input_op;
  logic [ENTRY_BITS-1:0] input_entry;
  logic [KEY_BITS-1:0] input_key;
  logic [SET_BITS-1:0] input_set;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(lookup_transfer),
    .scan_enable(scan_enable),
    .gated_clk(input_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lookup_transfer;
    end
  end

  always_ff @(posedge input_clk) begin
    input_op <= lookup_op;
    input_entry <= lookup_entry;
    input_key <= lookup_key;
    input_set <= lookup_set;
  end

  assign read_valid = input_valid;
  assign read_set = input_set;

  // read stage, sram output valid
  logic read_clk;
  logic read_stage_valid;
  logic [1:0] read_op;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [KEY_BITS-1:0] read_key;
  logic [SET_BITS-1:0] read_stage_set;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(input_valid),
    .scan_enable(scan_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage_valid <= 1'b0;
    end else begin
      read_stage_valid <= input_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    read_op <= input_op;
    read_entry <= input_entry;
    read_key <= input_key;
    read_stage_set <= input_set;
  end

  // pending row write of the same set
  logic bypass;
  logic [127:0] tag_word;
  logic [127:0] data0_word;
  logic [127:0] data1_word;

  assign bypass = row_pending && row_set == read_stage_set;
  assign tag_word = bypass ? tag_row : tag_read;
  assign data0_word = bypass ? data0_row : data0_read;
  assign data1_word = bypass ? data1_row : data1_read;

  // tag compare, parity and syndromes
  logic [3:0] way_tag_match;
  logic [3:0] way_parity_bad;
  logic [3:0] way_extension_equal;
  logic [3:0][5:0] way_syndrome;
  logic [3:0] way_parity_error;
  logic [3:0][PAYLOAD_BITS-1:0] way_payload;

  for (genvar w = 0; w < 4; w++) begin : g_way_read
    logic [31:0] tag_entry;
    logic [63:0] data_entry;
    logic [RESERVED_LSB-1:0] data_bits;

    assign tag_entry = tag_word[32*w +: 32];
    assign data_entry = (w < 2) ? data0_word[64*(w%2) +: 64] : data1_word[64*(w%2) +: 64];

    assign way_tag_match[w] = tag_entry[30] && tag_entry[29:0] == read_key[39:10];
    assign way_parity_bad[w] = ^tag_entry;

    bank_secded_decode u_decode (
      .word(data_entry),
      .syndrome(way_syndrome[w]),
      .parity_error(way_parity_error[w]),
      .data(data_bits)
    );

    assign way_extension_equal[w] = data_bits[EXTENSION_LSB +: EXTENSION_BITS] == read_key[51:40];
    assign way_payload[w] = data_bits[PAYLOAD_BITS-1:0];
  end

  // compare stage
  logic compare_clk;
  logic compare_valid;
  logic [1:0] compare_op;
  logic [ENTRY_BITS-1:0] compare_entry;
  logic [KEY_BITS-1:0] compare_key;
  logic [SET_BITS-1:0] compare_set;
  logic [3:0] compare_tag_match;
  logic [3:0] compare_parity_bad;
  logic [3:0] compare_extension_equal;
  logic [3:0][5:0] compare_syndrome;
  logic [3:0] compare_parity_error;
  logic [3:0][PAYLOAD_BITS-1:0] compare_payload;

  clock_gate u_compare_gate (
    .clk(clk),
    .enable(read_stage_valid),
    .scan_enable(scan_enable),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_stage_valid;
    end
  end

  always_ff @(posedge compare_clk) begin
    compare_op <= read_op;
    compare_entry <= read_entry;
    compare_key <= read_key;
    compare_set <= read_stage_set;
    compare_tag_match <= way_tag_match;
    compare_parity_bad <= way_parity_bad;
    compare_extension_equal <= way_extension_equal;
    compare_syndrome <= way_syndrome;
    compare_parity_error <= way_parity_error;
    compare_payload <= way_payload;
  end

  // correction and hit per way
  logic [3:0][PAYLOAD_BITS-1:0] corrected_payload;
  logic [3:0] way_uncorrectable;
  logic [3:0] way_extension_flip;
  logic [3:0] way_hit;
  logic [3:0] way_dropped;

  for (genvar w = 0; w < 4; w++) begin : g_way_check
    bank_secded_correct u_correct (
      .payload(compare_payload[w]),
      .syndrome(compare_syndrome[w]),
      .parity_error(compare_parity_error[w]),
      .corrected_payload(corrected_payload[w]),
      .uncorrectable(way_uncorrectable[w]),
      .extension_flip(way_extension_flip[w])
    );

    assign way_hit[w] = compare_tag_match[w] && !compare_parity_bad[w] && compare_extension_equal[w] && !way_uncorrectable[w] && !way_extension_flip[w];
    assign way_dropped[w] = compare_parity_bad[w] || (compare_tag_match[w] && (way_uncorrectable[w] || way_extension_flip[w]));
  end

  // way select
  logic [PAYLOAD_BITS-1:0] hit_payload;
  logic hit_corrected;

  always_comb begin
    hit_payload = corrected_payload[3];
    hit_corrected = compare_parity_error[3];
    for (int w = 2; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit_payload = corrected_payload[w];
        hit_corrected = compare_parity_error[w];
      end
    end
  end

  assign stage_valid = compare_valid;
  assign stage_op = compare_op;
  assign stage_entry = compare_entry;
  assign stage_key = compare_key;
  assign stage_set = compare_set;
  assign stage_hit = |way_hit;
  assign stage_frame = hit_payload[FRAME_LSB +: FRAME_BITS];
  assign stage_permitted = (compare_op == OP_WRITE) ? hit_payload[WRITE_BIT] : hit_payload[READ_BIT];
  assign stage_corrected = hit_corrected;
  assign stage_error = |way_dropped;

  always_comb begin
    stage_dropped_way = 2'd3;
    for (int w = 2; w >= 0; w--) begin
      if (way_dropped[w]) begin
        stage_dropped_way = 2'(w);
      end
    end
  end

endmodule
