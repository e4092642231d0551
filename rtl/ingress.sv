module ingress (
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic                                      request_valid,
  output logic                                      request_ready,
  input  logic [caladesi_pkg::HEADER_BITS-1:0]      request_header,

  output logic                                      alloc_valid,
  output logic [caladesi_pkg::HEADER_BITS-1:0]      alloc_header,
  output logic [caladesi_pkg::STREAM_BITS-1:0]      alloc_stream,
  output logic                                      alloc_ordered,
  output logic [1:0]                                alloc_kind,
  input  logic [caladesi_pkg::ENTRY_BITS-1:0]       alloc_entry,
  input  logic [caladesi_pkg::ENTRY_BITS-1:0]       alloc_entry_next,
  input  logic [2:0]                                alloc_free,
  input  logic                                      replay_hold,

  output logic [3:0]                                dispatch_valid,
  output logic [1:0]                                dispatch_op,
  output logic [caladesi_pkg::ENTRY_BITS-1:0]       dispatch_entry,
  output logic [caladesi_pkg::KEY_BITS-1:0]         dispatch_key,
  output logic [caladesi_pkg::SET_BITS-1:0]         dispatch_set,
  input  logic [3:0][2:0]                           dispatch_backlog,

  input  logic [3:0]                                lookup_ready,
  input  logic [3:0]                                write_hold,
  input  logic [3:0]                                credit_return,

  output logic                                      invalidation_allocate,
  output logic [caladesi_pkg::ENTRY_BITS-1:0]       invalidation_entry,
  output logic                                      invalidation_global,
  input  logic [2:0]                                invalidations_in_flight,
  input  logic                                      invalidation_releasing,
  input  logic                                      global_pending,

  output logic                                      register_write_valid,
  output logic [7:0]                                register_number,
  output logic [caladesi_pkg::SENSOR_BITS-1:0]      register_write_data,
  input  logic [31:0]                               register_read_data
);

  import caladesi_pkg::*;

  localparam int QUEUE_DEPTH = 4;
  localparam logic [3:0] BANK_CREDITS = 4'(MISS_REGISTERS);

  logic                         port_valid;
  logic [HEADER_BITS-1:0]       port_header;

  logic [3:0]                   kind;
  logic                         memory_request;
  logic                         register_write;
  logic                         register_read;
  logic                         page_invalidation;
  logic                         global_invalidation;
  logic                         invalidation;
  logic                         configuration;
  logic                         address_fault;
  logic                         translation_fault;
  logic                         translate;
  logic [REQUESTER_BITS-1:0]    requester;
  logic [KEY_BITS-1:0]          key;
  logic [9:0]                   hash;
  logic [1:0]                   bank;
  logic [3:0]                   port_target;
  logic [3:0]                   port_lookup;
  logic [1:0]                   op;
  logic [1:0]                   kind_to_allocate;
  logic [HEADER_BITS-1:0]       acknowledge_header;

  logic [ENTRY_BITS-1:0]        decode_entry;
  logic [3:0][3:0]              credits;
  logic [3:0]                   swept;
  logic                         request_transfer;
  logic                         ready_register;
  logic                         ready_base;
  logic [2:1]                   room;

  // request port register
  // request_ready falls with the synchronized reset, an edge before the
  // registers behind it are cleared, so that no request is taken into logic
  // that is about to be reset
  assign request_ready = ready_register && rst_n;
  assign request_transfer = request_valid && request_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= request_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (request_transfer) begin
      port_header <= request_header;
    end
  end

  // decode
  assign kind = port_header[KIND_MSB:KIND_LSB];
  assign memory_request = kind == KIND_READ || kind == KIND_WRITE;
  assign register_write = kind == KIND_REGISTER_WRITE;
  assign register_read = kind == KIND_REGISTER_READ;
  assign page_invalidation = kind == KIND_PAGE_INVALIDATE;
  assign global_invalidation = kind == KIND_GLOBAL_INVALIDATE;
  assign invalidation = page_invalidation || global_invalidation;
  assign configuration = register_write || register_read || invalidation;
  assign address_fault = |port_header[63:48];
  assign translation_fault = memory_request ? address_fault : !configuration;
  assign translate = memory_request && !address_fault;

  assign requester = port_header[REQUESTER_MSB:REQUESTER_LSB];
  assign key = {requester, port_header[47:12]};
  assign hash = hash_of(key);
  assign bank = hash[9:8];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      port_lookup[b] = port_valid && translate && bank == 2'(b);
      port_target[b] = port_lookup[b] || (port_valid && invalidation);
    end
  end

  always_comb begin
    if (page_invalidation) begin
      op = OP_PAGE_INVALIDATE;
    end else if (global_invalidation) begin
      op = OP_GLOBAL_INVALIDATE;
    end else if (kind == KIND_WRITE) begin
      op = OP_WRITE;
    end else begin
      op = OP_READ;
    end
  end

  always_comb begin
    if (translate) begin
      kind_to_allocate = ALLOC_TRANSLATE;
    end else if (translation_fault) begin
      kind_to_allocate = ALLOC_FAULT;
    end else if (invalidation) begin
      kind_to_allocate = ALLOC_INVALIDATE;
    end else begin
      kind_to_allocate = ALLOC_CONFIG_DONE;
    end
  end

  // configuration registers, written and read at the decode edge
  assign register_write_valid = port_valid && register_write;
  assign register_number = port_header[REGISTER_MSB:REGISTER_LSB];
  assign register_write_data = port_header[SENSOR_BITS-1:0];
  assign acknowledge_header = register_read ? {port_header[HEADER_BITS-1:32], register_read_data} : port_header;

  // tracker allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      alloc_header <= acknowledge_header;
      alloc_stream <= stream_of(requester);
      alloc_ordered <= configuration || !(port_header[RELAXED_BIT] || port_header[ID_ORDERED_BIT]);
      alloc_kind <= kind_to_allocate;
    end
  end

  // The tracker holds the entries of its next two allocations. The one that
  // alloc_valid takes at this edge is the first, so a request decoded at the
  // same edge takes the second.
  assign decode_entry = alloc_valid ? alloc_entry_next : alloc_entry;

  assign invalidation_allocate = port_valid && invalidation;
  assign invalidation_entry = decode_entry;
  assign invalidation_global = global_invalidation;

  // dispatch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= '0;
    end else begin
      dispatch_valid <= port_target;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      dispatch_op <= op;
      dispatch_entry <= decode_entry;
      dispatch_key <= key;
      dispatch_set <= hash[7:0];
    end
  end

  // bank credits, one per miss register
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        credits[b] <= BANK_CREDITS;
      end else begin
        credits[b] <= credits[b] + 4'(credit_return[b]) - 4'(port_lookup[b]);
      end
    end
  end

  // reset sweep finished
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swept <= '0;
    end else begin
      swept <= swept | lookup_ready;
    end
  end

  // room for one or two more requests
  // Everything already taken is counted as it will stand after this edge, and
  // nothing is assumed to drain. The request taken at this edge, if any, and
  // the next one are not decoded yet, so each must fit in every bank.
  for (genvar k = 1; k <= 2; k++) begin : g_room
    logic       tracker_room;
    logic       invalidation_room;
    logic [3:0] bank_room;

    assign tracker_room = 4'(alloc_free) >= 4'(alloc_valid) + 4'(port_valid) + 4'(k);
    assign invalidation_room = 4'(invalidations_in_flight) + 4'(port_valid && invalidation) + 4'(k) <= 4'(4) + 4'(invalidation_releasing);

    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic queue_room;
      logic credit_room;

      assign queue_room = 4'(dispatch_backlog[b]) + 4'(port_target[b]) + 4'(k) <= 4'(QUEUE_DEPTH);
      assign credit_room = credits[b] + 4'(credit_return[b]) >= 4'(port_lookup[b]) + 4'(k);
      assign bank_room[b] = queue_room && credit_room;
    end

    assign room[k] = tracker_room && invalidation_room && &bank_room;
  end

  // Each replay_hold pulse is repaid with one cycle of request_ready low. A
  // global invalidation closes the port from its decode until every bank has
  // swept, so that no hit waits behind a sweep.
  assign ready_base = &swept && !(|write_hold) && !replay_hold && !global_pending && !(port_valid && global_invalidation);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= ready_base && (request_transfer ? room[2] : room[1]);
    end
  end

endmodule
