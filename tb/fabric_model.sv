package fabric_control;

  typedef struct {
    logic [5:0] tag;
    logic [45:0] line;
    longint due;
  } grant_t;

  // fabric request side and grants
  int fabric_stall_percent;
  bit fabric_hold;
  int grant_gap_percent;
  int grant_delay_min = 16;
  int grant_delay_max = 24;
  bit held_lines[logic [45:0]];
  grant_t grants_waiting[$];

  // snoops and their responses
  logic [45:0] snoop_queue[$];
  int snoop_gap_percent;
  int response_stall_percent;
  bit response_hold;
  logic [3:0] next_snoop_id;

  // edges after the fall of rst_n for which the links stay up, offering these snoops and grants
  int reset_linger;
  logic [45:0] linger_snoops[$];
  logic [5:0] linger_grants[$];

  function automatic void release_line(logic [45:0] line);
    if (held_lines.exists(line)) held_lines.delete(line);
  endfunction

endpackage

module fabric_model (
  input  logic clk,
  input  logic rst_n,
  input  logic fabric_valid,
  output logic fabric_ready,
  input  logic [5:0] fabric_tag,
  input  logic [45:0] fabric_line,
  output logic snoop_valid,
  input  logic snoop_ready,
  output logic [3:0] snoop_id,
  output logic [45:0] snoop_line,
  input  logic snoop_response_valid,
  output logic snoop_response_ready,
  output logic grant_valid,
  input  logic grant_ready,
  output logic [5:0] grant_tag
);

  import fabric_control::*;

  logic fabric_ready_q;
  logic snoop_valid_q;
  logic response_ready_q;
  logic grant_valid_q;
  logic [3:0] snoop_id_q;
  logic [45:0] snoop_line_q;
  logic [5:0] grant_tag_q;
  longint edge_count;

  // links kept up after the fall of rst_n
  logic lingering = 1'b0;
  int linger_left;
  logic linger_snoop_valid;
  logic [3:0] linger_id;
  logic [45:0] linger_line;
  logic linger_grant_valid;
  logic [5:0] linger_tag;

  assign fabric_ready = rst_n ? fabric_ready_q : lingering;
  assign snoop_valid = rst_n ? snoop_valid_q : lingering & linger_snoop_valid;
  assign snoop_id = rst_n ? snoop_id_q : linger_id;
  assign snoop_line = rst_n ? snoop_line_q : linger_line;
  assign snoop_response_ready = rst_n ? response_ready_q : lingering;
  assign grant_valid = rst_n ? grant_valid_q : lingering & linger_grant_valid;
  assign grant_tag = rst_n ? grant_tag_q : linger_tag;

  // grants for requests made before a reset are held back for good
  always @(negedge rst_n) begin
    grants_waiting.delete();
    snoop_queue.delete();
    held_lines.delete();
  end

  // what each link shows at the fall stays, and the lists follow one transfer at a time
  always @(negedge rst_n) begin
    linger_left = reset_linger;
    lingering = reset_linger > 0;
    linger_snoop_valid = snoop_valid_q;
    linger_id = snoop_id_q;
    linger_line = snoop_line_q;
    linger_grant_valid = grant_valid_q;
    linger_tag = grant_tag_q;
    if (lingering && !linger_snoop_valid && linger_snoops.size() > 0) begin
      linger_snoop_valid = 1'b1;
      linger_id = linger_id + 4'd1;
      linger_line = linger_snoops.pop_front();
    end
    if (lingering && !linger_grant_valid && linger_grants.size() > 0) begin
      linger_grant_valid = 1'b1;
      linger_tag = linger_grants.pop_front();
    end
  end

  always @(posedge clk) begin
    if (!rst_n && lingering) begin
      if (linger_snoop_valid && snoop_ready) begin
        linger_snoop_valid <= linger_snoops.size() > 0;
        linger_id <= linger_id + 4'd1;
        if (linger_snoops.size() > 0) linger_line <= linger_snoops.pop_front();
      end
      if (linger_grant_valid && grant_ready) begin
        linger_grant_valid <= linger_grants.size() > 0;
        if (linger_grants.size() > 0) linger_tag <= linger_grants.pop_front();
      end
      linger_left--;
      if (linger_left == 0) lingering <= 1'b0;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!rst_n) begin
      fabric_ready_q <= 1'b0;
      snoop_valid_q <= 1'b0;
      response_ready_q <= 1'b0;
      grant_valid_q <= 1'b0;
    end else begin

      // requests
      if (fabric_valid && fabric_ready) begin
        grant_t grant;
        grant.tag = fabric_tag;
        grant.line = fabric_line;
        grant.due = edge_count + $urandom_range(grant_delay_max, grant_delay_min) - 1;
        grants_waiting.push_back(grant);
      end
      fabric_ready_q <= !fabric_hold && $urandom_range(99) >= fabric_stall_percent;

      // grants, earliest due first
      if (!grant_valid_q || grant_ready) begin
        int chosen;
        chosen = -1;
        foreach (grants_waiting[i])
          if (grants_waiting[i].due <= edge_count && !held_lines.exists(grants_waiting[i].line)
              && (chosen < 0 || grants_waiting[i].due < grants_waiting[chosen].due))
            chosen = i;
        if (chosen >= 0 && $urandom_range(99) >= grant_gap_percent) begin
          grant_valid_q <= 1'b1;
          grant_tag_q <= grants_waiting[chosen].tag;
          grants_waiting.delete(chosen);
        end else begin
          grant_valid_q <= 1'b0;
        end
      end

      // snoops
      if (!snoop_valid_q || snoop_ready) begin
        if (snoop_queue.size() > 0 && $urandom_range(99) >= snoop_gap_percent) begin
          snoop_valid_q <= 1'b1;
          snoop_line_q <= snoop_queue.pop_front();
          snoop_id_q <= next_snoop_id;
          next_snoop_id <= next_snoop_id + 4'd1;
        end else begin
          snoop_valid_q <= 1'b0;
        end
      end
      response_ready_q <= !response_hold && $urandom_range(99) >= response_stall_percent;
    end
  end

endmodule
