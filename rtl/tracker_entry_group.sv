module tracker_entry_group
  import caladesi_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH,
  parameter int FIRST = 0,
  parameter int SIZE = 8
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_enable,

  input  logic [DEPTH-1:0]                 alloc_here,
  input  logic [STREAM_BITS-1:0]           alloc_stream,
  input  logic                             alloc_ordered,
  input  logic                             alloc_barrier,
  input  logic                             alloc_ready,
  input  logic [1:0]                       alloc_status,
  input  logic [5:0]                       alloc_line_offset,

  input  logic [3:0]                       result_valid,
  input  logic [3:0][ENTRY_BITS-1:0]       result_entry,
  input  logic [3:0][FRAME_BITS-1:0]       result_frame,
  input  logic [3:0][1:0]                  result_status,
  input  logic [3:0]                       result_hit,

  input  logic                             done_valid,
  input  logic [ENTRY_BITS-1:0]            done_entry,

  input  logic                             grant_valid,
  input  logic [ENTRY_BITS-1:0]            grant_tag,

  input  logic [SIZE-1:0]                  issue,
  input  logic [SIZE-1:0]                  retire,

  input  logic                             held_valid,
  input  logic [LINE_BITS-1:0]             held_line,
  input  logic [DEPTH-1:0]                 match_all,
  input  logic [DEPTH-1:0]                 same_stream_all,
  input  logic [DEPTH-1:0]                 pending_all,
  input  logic [DEPTH-1:0]                 pending_barrier_all,
  input  logic [DEPTH-1:0]                 first_hit_all,
  input  logic [DEPTH-1:0]                 first_fill_all,
  input  logic [DEPTH-1:0]                 replay_all,
  input  logic [DEPTH-1:0]                 eligible_all,
  // a group reads only its own entries' columns of the kept age bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DEPTH-1:0][DEPTH-1:0]      age_kept_all,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [SIZE-1:0]                  prefetch_pick,
  input  logic [SIZE-1:0]                  commit_pick,
  input  logic [SIZE-1:0]                  read_pick,
  input  logic                             select_load,
  input  logic                             pipeline_advance,
  input  logic                             pipeline_clear,

  output logic [SIZE-1:0]                  live,
  output logic [SIZE-1:0]                  first_hit,
  output logic [SIZE-1:0]                  first_fill,
  output logic [SIZE-1:0]                  replay,
  output logic [SIZE-1:0]                  pending,
  output logic [SIZE-1:0]                  pending_barrier,
  output logic [SIZE-1:0]                  eligible,
  output logic [SIZE-1:0][2:0]             state,
  output logic [SIZE-1:0][1:0]             count,

  output logic [SIZE-1:0]                  match,
  output logic [SIZE-1:0]                  same_stream,
  output logic                             cancel,

  output logic [SIZE-1:0]                  hit_oldest,
  output logic [SIZE-1:0]                  fill_oldest,
  output logic [SIZE-1:0]                  replay_oldest,
  output logic [SIZE-1:0]                  commit_oldest,
  output logic [SIZE-1:0][DEPTH-1:0]       age_kept,

  output logic [LINE_BITS-1:0]             prefetch_line,
  output logic [FRAME_BITS+1:0]            commit_data
);

  // translated with issued set is an entry marked for replay
  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] ALLOCATED = 3'd1;
  localparam logic [2:0] TRANSLATED = 3'd2;
  localparam logic [2:0] REQUESTED = 3'd3;
  localparam logic [2:0] OWNED = 3'd4;
  localparam logic [2:0] READY = 3'd5;

  logic [SIZE-1:0]                   in_pipeline;
  logic [SIZE-1:0]                   committable;
  logic [SIZE-1:0]                   mark;
  logic [SIZE-1:0][LINE_BITS-1:0]    line;
  logic [SIZE-1:0][FRAME_BITS+1:0]   frame_and_status;

  for (genvar k = 0; k < SIZE; k++) begin : g_entry
    localparam int E = FIRST + k;

    logic [2:0]            state_bits;
    logic [2:0]            state_next;
    logic                  live_bit;
    logic [1:0]            count_bits;
    logic                  issued_bit;
    logic                  hit;
    logic                  ordered_bit;
    logic                  barrier_bit;
    logic [STREAM_BITS-1:0] stream_bits;
    logic [1:0]            status_bits;
    logic [LINE_BITS-1:0]  line_bits;
    logic                  issued_next;
    logic [1:0]            count_next;
    logic                  live_next;
    logic                  pipeline_next;
    logic                  pending_bit;
    logic                  first_bit;
    logic                  replay_bit;

    logic [3:0]            result_here;
    logic                  translation_here;
    logic [FRAME_BITS-1:0] frame_in;
    logic [1:0]            status_in;
    logic                  hit_in;
    logic                  done_here;
    logic                  grant_taken;
    logic                  line_enable;
    logic                  line_clock;

    logic [DEPTH-1:0]      older_row;
    logic [DEPTH-1:0]      age_row;
    logic                  younger;
    logic                  stream_blocked;
    logic                  order_blocked;

    // result ports
    for (genvar p = 0; p < 4; p++) begin : g_port
      assign result_here[p] = result_valid[p] && result_entry[p] == ENTRY_BITS'(E);
    end

    assign translation_here = |result_here && state_bits == ALLOCATED && !barrier_bit;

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

    assign done_here = done_valid && done_entry == ENTRY_BITS'(E) && state_bits == ALLOCATED && barrier_bit;

    // a grant with no request outstanding is dropped
    assign grant_taken = grant_valid && grant_tag == ENTRY_BITS'(E) && count_bits != 2'd0;

    // state
    always_comb begin
      state_next = state_bits;
      unique case (state_bits)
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
          if (issue[k]) begin
            state_next = REQUESTED;
          end
        end
        REQUESTED: begin
          if (mark[k]) begin
            state_next = TRANSLATED;
          end else if (grant_taken && count_bits == 2'd1) begin
            state_next = OWNED;
          end
        end
        OWNED: begin
          if (mark[k]) begin
            state_next = TRANSLATED;
          end
        end
        default: begin
        end
      endcase
      if (alloc_here[E] && alloc_ready) begin
        state_next = READY;
      end else if (alloc_here[E]) begin
        state_next = ALLOCATED;
      end
      if (retire[k]) begin
        state_next = FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        state_bits <= FREE;
        count_bits <= '0;
        issued_bit <= 1'b0;
      end else begin
        state_bits <= state_next;
        count_bits <= count_bits + 2'(issue[k]) - 2'(grant_taken);
        if (retire[k]) begin
          issued_bit <= 1'b0;
        end else if (issue[k]) begin
          issued_bit <= 1'b1;
        end
      end
    end

    // live copy of the state
    // Whether the entry is live is kept in a flop of its own, set at
    // allocation and cleared at retirement as the state leaves and enters
    // FREE. Decoded from the state, synthesis rebuilt it for one entry from
    // the state's next-value logic, which put the prefetch select and the
    // snoop match in front of the commit and allocation searches.
    always_ff @(posedge clk) begin
      if (reset) begin
        live_bit <= 1'b0;
      end else if (retire[k]) begin
        live_bit <= 1'b0;
      end else if (alloc_here[E]) begin
        live_bit <= 1'b1;
      end
    end

    // attributes
    always_ff @(posedge clk) begin
      if (alloc_here[E]) begin
        ordered_bit <= alloc_ordered;
        barrier_bit <= alloc_barrier;
        stream_bits <= alloc_stream;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_here[E]) begin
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
    assign line_enable = alloc_here[E] || translation_here;

    clock_gate u_line_gate (
      .clk(clk),
      .enable(line_enable),
      .scan_enable(scan_enable),
      .gated_clk(line_clock)
    );

    always_ff @(posedge line_clock) begin
      line_bits[LINE_BITS-1:6] <= frame_in;
      if (alloc_here[E]) begin
        line_bits[5:0] <= alloc_line_offset;
      end
    end

    // snoop match
    assign match[k] = held_valid && issued_bit && line_bits == held_line;
    assign same_stream[k] = live_bit && stream_bits == alloc_stream;

    // age rows
    // The stream row is written when the entry is allocated, and its column
    // for this entry is cleared in every other row, since every entry still
    // live is older. The age relation keeps one bit for each pair of entries,
    // in the row of the higher entry, and the lower entry reads its
    // complement. Bits for a free entry are stale, and every vector read
    // against the rows holds live entries only.
    for (genvar o = 0; o < DEPTH; o++) begin : g_column
      if (o == E) begin : g_diagonal
        assign older_row[o] = 1'b0;
        assign age_row[o] = 1'b0;
        assign age_kept[k][o] = 1'b0;
      end else begin : g_bit
        logic older_bit;

        always_ff @(posedge clk) begin
          if (alloc_here[E]) begin
            older_bit <= same_stream_all[o];
          end else if (alloc_here[o]) begin
            older_bit <= 1'b0;
          end
        end

        assign older_row[o] = older_bit;
      end

      if (o < E) begin : g_kept
        logic age_bit;

        always_ff @(posedge clk) begin
          if (alloc_here[E]) begin
            age_bit <= 1'b1;
          end else if (alloc_here[o]) begin
            age_bit <= 1'b0;
          end
        end

        assign age_row[o] = age_bit;
        assign age_kept[k][o] = age_bit;
      end else if (o > E) begin : g_complement
        assign age_row[o] = !age_kept_all[o][E];
        assign age_kept[k][o] = 1'b0;
      end
    end

    // replay marks
    assign younger = |(older_row & match_all);
    assign mark[k] = issued_bit && (match[k] || younger);

    // pending entries
    // Entries in the commit pipeline count as committed for the order rules.
    // The pending flag is kept in a flop, loaded from the next state of the
    // live flag and of the two pipeline registers, so that the commit select
    // starts from flops.
    assign in_pipeline[k] = commit_pick[k] || read_pick[k];
    assign live_next = !retire[k] && (alloc_here[E] || live_bit);
    assign pipeline_next = !pipeline_clear && ((select_load ? commit_oldest[k] : commit_pick[k])
                                               || (pipeline_advance ? commit_pick[k] : read_pick[k]));

    always_ff @(posedge clk) begin
      if (reset) begin
        pending_bit <= 1'b0;
      end else begin
        pending_bit <= live_next && !pipeline_next;
      end
    end

    assign pending[k] = pending_bit;
    assign pending_barrier[k] = pending_bit && barrier_bit;

    // commit order
    // An ordered entry or a configuration packet waits for every older pending
    // entry, and every entry waits for older pending configuration packets.
    assign stream_blocked = |(older_row & pending_all);
    assign order_blocked = |(age_row & pending_barrier_all) || ((ordered_bit || barrier_bit) && |(age_row & pending_all));
    assign eligible[k] = committable[k] && pending[k] && !stream_blocked && !order_blocked;
    assign commit_oldest[k] = eligible[k] && !(|(age_row & eligible_all));

    // oldest of each prefetch class
    assign hit_oldest[k] = first_hit[k] && !(|(age_row & first_hit_all));
    assign fill_oldest[k] = first_fill[k] && !(|(age_row & first_fill_all));
    assign replay_oldest[k] = replay[k] && !(|(age_row & replay_all));

    // prefetch classes
    // Whether the entry waits for its first request or for a replay is kept
    // in flops, loaded from the entry's next state, so that the prefetch
    // select starts from flops.
    assign issued_next = !retire[k] && (issue[k] || issued_bit);
    assign count_next = count_bits + 2'(issue[k]) - 2'(grant_taken);

    always_ff @(posedge clk) begin
      if (reset) begin
        first_bit <= 1'b0;
        replay_bit <= 1'b0;
      end else begin
        first_bit <= state_next == TRANSLATED && !issued_next;
        replay_bit <= state_next == TRANSLATED && issued_next && count_next != 2'd3;
      end
    end

    // views for the selects
    assign live[k] = live_bit;
    assign first_hit[k] = first_bit && hit;
    assign first_fill[k] = first_bit && !hit;
    assign replay[k] = replay_bit;
    assign committable[k] = state_bits == OWNED || state_bits == READY;
    assign state[k] = state_bits;
    assign count[k] = count_bits;
    assign line[k] = line_bits;
    assign frame_and_status[k] = {line_bits[LINE_BITS-1:6], status_bits};
  end

  // the group's share of the commit cancel
  // The select takes an entry only when every older entry of its stream is in
  // the pipeline ahead of it or gone, so a pipeline entry can be marked by
  // another entry's match only when the read register's entry matches, which
  // cancels the load by itself. The cancel therefore reads the matches of the
  // pipeline entries, not their marks, and the younger-entry mask stays off
  // the commit load.
  assign cancel = |(in_pipeline & (match | ~committable));

  // the group's share of the two selects
  tracker_onehot_mux #(
    .DEPTH(SIZE),
    .WIDTH(LINE_BITS)
  ) u_prefetch_mux (
    .select(prefetch_pick),
    .data(line),
    .result(prefetch_line)
  );

  tracker_onehot_mux #(
    .DEPTH(SIZE),
    .WIDTH(FRAME_BITS + 2)
  ) u_commit_mux (
    .select(commit_pick),
    .data(frame_and_status),
    .result(commit_data)
  );

endmodule
