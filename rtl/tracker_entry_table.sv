module tracker_entry_table
  import caladesi_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_enable,

  input  logic [DEPTH-1:0]                  alloc_here,
  input  logic [STREAM_BITS-1:0]            alloc_stream,
  input  logic                              alloc_ordered,
  input  logic [1:0]                        alloc_kind,
  input  logic [5:0]                        alloc_line_offset,

  input  logic [3:0]                        result_valid,
  input  logic [3:0][ENTRY_BITS-1:0]        result_entry,
  input  logic [3:0][FRAME_BITS-1:0]        result_frame,
  input  logic [3:0][1:0]                   result_status,
  input  logic [3:0]                        result_hit,

  input  logic                              done_valid,
  input  logic [ENTRY_BITS-1:0]             done_entry,

  input  logic                              grant_valid,
  input  logic [ENTRY_BITS-1:0]             grant_tag,

  input  logic [DEPTH-1:0]                  issue,
  input  logic [DEPTH-1:0]                  mark,
  input  logic [DEPTH-1:0]                  retire,

  output logic [DEPTH-1:0]                  live,
  output logic [DEPTH-1:0]                  first_hit,
  output logic [DEPTH-1:0]                  first_fill,
  output logic [DEPTH-1:0]                  replay,
  output logic [DEPTH-1:0]                  committable,
  output logic [DEPTH-1:0]                  issued,
  output logic [DEPTH-1:0]                  ordered,
  output logic [DEPTH-1:0]                  barrier,
  output logic [DEPTH-1:0][STREAM_BITS-1:0] stream,
  output logic [DEPTH-1:0][1:0]             status,
  output logic [DEPTH-1:0][LINE_BITS-1:0]   line
);

  // translated with issued set is an entry marked for replay
  typedef enum logic [2:0] {
    FREE,
    ALLOCATED,
    TRANSLATED,
    REQUESTED,
    OWNED,
    READY
  } entry_state_t;

  logic alloc_ready;
  logic alloc_barrier;
  logic [1:0] alloc_status;

  assign alloc_ready = alloc_kind == ALLOC_FAULT || alloc_kind == ALLOC_CONFIG_DONE;
  assign alloc_barrier = alloc_kind == ALLOC_CONFIG_DONE || alloc_kind == ALLOC_INVALIDATE;

  always_comb begin
    unique case (alloc_kind)
      ALLOC_TRANSLATE: alloc_status = STATUS_TRANSLATED;
      ALLOC_FAULT: alloc_status = STATUS_FAULT;
      default: alloc_status = STATUS_ACKNOWLEDGE;
    endcase
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    entry_state_t          state;
    entry_state_t          state_next;
    logic [1:0]            count;
    logic                  issued_bit;
    logic                  hit;
    logic                  ordered_bit;
    logic                  barrier_bit;
    logic [STREAM_BITS-1:0] stream_bits;
    logic [1:0]            status_bits;
    logic [LINE_BITS-1:0]  line_bits;

    logic [3:0]            result_here;
    logic                  translation_here;
    logic [FRAME_BITS-1:0] frame_in;
    logic [1:0]            status_in;
    logic                  hit_in;
    logic                  done_here;
    logic                  grant_taken;
    logic                  line_enable;
    logic                  line_clock;

    // result ports
    for (genvar p = 0; p < 4; p++) begin : g_port
      assign result_here[p] = result_valid[p] && result_entry[p] == ENTRY_BITS'(e);
    end

    assign translation_here = |result_here && state == ALLOCATED && !barrier_bit;

    always_comb begin
      frame_in = '0;
      status_in = '0;
      hit_in = 1'b0;
      for (int p = 0; p < 4; p++) begin
        frame_in = frame_in | ({FRAME_BITS{result_here[p]}} & result_frame[p]);
        status_in = status_in | ({2{result_here[p]}} & result_status[p]);
        hit_in = hit_in | (result_here[p] && result_hit[p]);
      end
    end

    assign done_here = done_valid && done_entry == ENTRY_BITS'(e) && state == ALLOCATED && barrier_bit;

    // a grant with no request outstanding is dropped
    assign grant_taken = grant_valid && grant_tag == ENTRY_BITS'(e) && count != 2'd0;

    // state
    always_comb begin
      state_next = state;
      unique case (state)
        ALLOCATED: begin
          if (done_here) begin
            state_next = READY;
          end else if (translation_here && status_in == STATUS_TRANSLATED) begin
            state_next = TRANSLATED;
          end else if (translation_here) begin
            state_next = READY;
          end
        end
        TRANSLATED: begin
          // a request loaded at the marking edge follows the snoop, so it stands
          if (issue[e]) begin
            state_next = REQUESTED;
          end
        end
        REQUESTED: begin
          if (mark[e]) begin
            state_next = TRANSLATED;
          end else if (grant_taken && count == 2'd1) begin
            state_next = OWNED;
          end
        end
        OWNED: begin
          if (mark[e]) begin
            state_next = TRANSLATED;
          end
        end
        default: begin
        end
      endcase
      if (alloc_here[e] && alloc_ready) begin
        state_next = READY;
      end else if (alloc_here[e]) begin
        state_next = ALLOCATED;
      end
      if (retire[e]) begin
        state_next = FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        state <= FREE;
        count <= '0;
        issued_bit <= 1'b0;
      end else begin
        state <= state_next;
        count <= count + 2'(issue[e]) - 2'(grant_taken);
        if (retire[e]) begin
          issued_bit <= 1'b0;
        end else if (issue[e]) begin
          issued_bit <= 1'b1;
        end
      end
    end

    // attributes
    always_ff @(posedge clk) begin
      if (alloc_here[e]) begin
        ordered_bit <= alloc_ordered;
        barrier_bit <= alloc_barrier;
        stream_bits <= alloc_stream;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_here[e]) begin
        status_bits <= alloc_status;
      end else if (translation_here) begin
        status_bits <= status_in;
      end
    end

    always_ff @(posedge clk) begin
      if (translation_here) begin
        hit <= hit_in;
      end
    end

    // line address, loaded at allocation (offset) and at translation (frame)
    assign line_enable = alloc_here[e] || translation_here;

    clock_gate u_line_gate (
      .clk(clk),
      .enable(line_enable),
      .scan_enable(scan_enable),
      .gated_clk(line_clock)
    );

    always_ff @(posedge line_clock) begin
      line_bits[LINE_BITS-1:6] <= frame_in;
      if (alloc_here[e]) begin
        line_bits[5:0] <= alloc_line_offset;
      end
    end

    // views for the selects
    assign live[e] = state != FREE;
    assign first_hit[e] = state == TRANSLATED && !issued_bit && hit;
    assign first_fill[e] = state == TRANSLATED && !issued_bit && !hit;
    assign replay[e] = state == TRANSLATED && issued_bit && count != 2'd3;
    assign committable[e] = state == OWNED || state == READY;
    assign issued[e] = issued_bit;
    assign ordered[e] = ordered_bit;
    assign barrier[e] = barrier_bit;
    assign stream[e] = stream_bits;
    assign status[e] = status_bits;
    assign line[e] = line_bits;
  end

endmodule
