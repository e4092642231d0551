package walker_control;

  typedef struct {
    logic [4:0] id;
    logic [51:0] key;
    logic [39:0] frame;
    bit read;
    bit write;
    bit fault;
    longint due;
  } fill_t;

  int walk_stall_percent;
  int fill_gap_percent;
  int fill_delay_min = 6;
  int fill_delay_max = 14;
  bit held_keys[logic [51:0]];
  int key_delay[logic [51:0]];
  fill_t fills_waiting[$];

  // edges after the fall of rst_n for which the links stay up, offering these fills
  int reset_linger;
  fill_t linger_fills[$];

endpackage

module walker_model (
  input  logic clk,
  input  logic rst_n,
  input  logic walk_valid,
  output logic walk_ready,
  input  logic [4:0] walk_id,
  input  logic [15:0] walk_requester,
  input  logic [35:0] walk_page,
  output logic fill_valid,
  input  logic fill_ready,
  output logic [4:0] fill_id,
  output logic [39:0] fill_frame,
  output logic fill_read,
  output logic fill_write,
  output logic fill_fault
);

  import walker_control::*;
  import caladesi_model::*;

  logic walk_ready_q;
  logic fill_valid_q;
  longint edge_count;
  int linger_left;
  logic lingering = 1'b0;

  assign walk_ready = walk_ready_q & (rst_n | lingering);
  assign fill_valid = fill_valid_q & (rst_n | lingering);

  function automatic void show_fill(fill_t fill);
    fill_id = fill.id;
    fill_frame = fill.frame;
    fill_read = fill.read;
    fill_write = fill.write;
    fill_fault = fill.fault;
  endfunction

  always @(negedge rst_n) begin
    fills_waiting.delete();
    held_keys.delete();
    linger_left = reset_linger;
    lingering = reset_linger > 0;
    if (lingering) begin
      walk_ready_q = 1'b1;
      if (!fill_valid_q && linger_fills.size() > 0) begin
        fill_valid_q = 1'b1;
        show_fill(linger_fills.pop_front());
      end
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!rst_n && lingering) begin
      if (fill_valid_q && fill_ready) begin
        fill_t next_fill;
        fill_valid_q <= linger_fills.size() > 0;
        if (linger_fills.size() > 0) begin
          next_fill = linger_fills.pop_front();
          fill_id <= next_fill.id;
          fill_frame <= next_fill.frame;
          fill_read <= next_fill.read;
          fill_write <= next_fill.write;
          fill_fault <= next_fill.fault;
        end
      end
      linger_left--;
      if (linger_left == 0) begin
        lingering <= 1'b0;
        walk_ready_q <= 1'b0;
        fill_valid_q <= 1'b0;
      end
    end else if (!rst_n) begin
      walk_ready_q <= 1'b0;
      fill_valid_q <= 1'b0;
    end else begin

      // the walk reads the page table as it stands when the walk arrives
      if (walk_valid && walk_ready) begin
        fill_t fill;
        translation t;
        fill.id = walk_id;
        fill.key = {walk_requester, walk_page};
        t = current_translation(fill.key);
        fill.frame = t.frame;
        fill.read = t.read;
        fill.write = t.write;
        fill.fault = t.fault;
        fill.due = edge_count + $urandom_range(fill_delay_max, fill_delay_min);
        if (key_delay.exists(fill.key)) fill.due = edge_count + key_delay[fill.key];
        fills_waiting.push_back(fill);
      end
      walk_ready_q <= $urandom_range(99) >= walk_stall_percent;

      // fills, earliest due first
      if (!fill_valid_q || fill_ready) begin
        int chosen;
        chosen = -1;
        foreach (fills_waiting[i])
          if (fills_waiting[i].due <= edge_count && !held_keys.exists(fills_waiting[i].key)
              && (chosen < 0 || fills_waiting[i].due < fills_waiting[chosen].due))
            chosen = i;
        if (chosen >= 0 && $urandom_range(99) >= fill_gap_percent) begin
          fill_valid_q <= 1'b1;
          fill_id <= fills_waiting[chosen].id;
          fill_frame <= fills_waiting[chosen].frame;
          fill_read <= fills_waiting[chosen].read;
          fill_write <= fills_waiting[chosen].write;
          fill_fault <= fills_waiting[chosen].fault;
          fills_waiting.delete(chosen);
        end else begin
          fill_valid_q <= 1'b0;
        end
      end
    end
  end

endmodule
