module bank_row_writer
  import caladesi_pkg::*;
  import bank_ecc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  // a lookup holds the srams this cycle
  input  logic sram_busy,
  input  logic [127:0] tag_read,
  input  logic [127:0] data0_read,
  input  logic [127:0] data1_read,

  // row jobs of the miss registers
  input  logic job_request,
  input  logic [3:0] job_pick,
  input  logic [SET_BITS-1:0] job_pick_set,
  output logic [3:0] job_select,
  output logic job_done,
  input  logic job_invalidate,
  input  logic job_marked,
  input  logic [29:0] job_tag,
  input  logic [11:0] job_extension,
  input  logic job_dropped,
  input  logic [1:0] job_dropped_way,
  input  logic [FRAME_BITS-1:0] job_frame,
  input  logic job_read,
  input  logic job_write,

  input  logic sweep_request,
  output logic sweep_done,
  output logic sweeping,

  // sram access
  output logic row_access,
  output logic row_write,
  output logic [SET_BITS-1:0] row_set,
  output logic [127:0] tag_row,
  output logic [127:0] data0_row,
  output logic [127:0] data1_row,
  output logic row_pending,

  output logic write_hold,
  output logic write_hold_next
);

  typedef enum logic [2:0] {
    ROW_IDLE,
    ROW_READ,
    ROW_CAPTURE,
    ROW_MODIFY,
    ROW_WRITE,
    ROW_SWEEP
  } row_state_t;

  // kept in its own encoding, so that the netlist's state register matches
  // the RTL's in the equivalence check
  (* fsm_encoding = "none" *) row_state_t state;
  row_state_t state_next;
  logic [3:0] job_index;
  logic [4:0] wait_count;
  logic [1:0] rotate_way;
  logic write_granted;
  logic read_granted;
  logic modify_writes;
  logic sweep_start;
  logic sweep_last;

  // new row of the job
  logic [127:0] tag_new;
  logic [127:0] data0_new;
  logic [127:0] data1_new;
  logic install_rotates;

  assign read_granted = state == ROW_READ && !sram_busy;
  assign write_granted = (state == ROW_WRITE || state == ROW_SWEEP) && !sram_busy && !reset;
  assign sweep_start = state == ROW_IDLE && sweep_request;
  assign sweep_last = state == ROW_SWEEP && write_granted && row_set == 8'hff;
  assign job_done = (state == ROW_MODIFY && !modify_writes) || (state == ROW_WRITE && write_granted);
  assign sweep_done = sweep_last;

  always_comb begin
    state_next = state;
    case (state)
      ROW_IDLE: begin
        if (sweep_request) begin
          state_next = ROW_SWEEP;
        end else if (job_request) begin
          state_next = ROW_READ;
        end
      end
      ROW_READ: begin
        if (read_granted) begin
          state_next = ROW_CAPTURE;
        end
      end
      ROW_CAPTURE: begin
        state_next = ROW_MODIFY;
      end
      ROW_MODIFY: begin
        if (modify_writes) begin
          state_next = ROW_WRITE;
        end else begin
          state_next = ROW_IDLE;
        end
      end
      ROW_WRITE: begin
        if (write_granted) begin
          state_next = ROW_IDLE;
        end
      end
      ROW_SWEEP: begin
        if (sweep_last) begin
          state_next = ROW_IDLE;
        end
      end
      default: begin
        state_next = ROW_IDLE;
      end
    endcase
  end

  // the reset sweep starts as soon as reset ends
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ROW_SWEEP;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || sweep_start) begin
      row_set <= '0;
    end else if (state == ROW_IDLE && job_request) begin
      row_set <= job_pick_set;
    end else if (state == ROW_SWEEP && write_granted) begin
      row_set <= row_set + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      job_index <= '0;
    end else if (state == ROW_IDLE && !sweep_request && job_request) begin
      job_index <= job_pick;
    end
  end

  // only the set follows the pick while idle, to keep the priority pick off the modify path
  assign job_select = job_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      rotate_way <= '0;
    end else if (state == ROW_MODIFY && install_rotates) begin
      rotate_way <= rotate_way + 2'd1;
    end
  end

  // waiting for an idle sram cycle
  logic waiting;

  assign waiting = (state == ROW_READ || state == ROW_WRITE) && sram_busy;
  assign write_hold_next = !reset && !job_done && (write_hold || (waiting && wait_count == 5'd15));

  always_ff @(posedge clk) begin
    if (reset || state == ROW_IDLE) begin
      wait_count <= '0;
    end else if (waiting && wait_count != 5'd16) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    write_hold <= write_hold_next;
  end

  // way tables of the captured row
  logic [3:0] way_valid;
  logic [3:0] way_parity_bad;
  logic [3:0] way_same_key;
  logic [1:0] victim;

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [EXTENSION_BITS-1:0] stored_extension;

    assign stored_extension = (w < 2) ? data0_row[64*(w%2) + EXTENSION_FIRST_POSITION +: EXTENSION_BITS] : data1_row[64*(w%2) + EXTENSION_FIRST_POSITION +: EXTENSION_BITS];
    assign way_valid[w] = tag_row[32*w + 30];
    assign way_parity_bad[w] = ^tag_row[32*w +: 32];
    assign way_same_key[w] = way_valid[w] && tag_row[32*w +: 30] == job_tag && stored_extension == job_extension;
  end

  // victim order: a stale copy of the key, the way the lookup dropped, a
  // way with bad parity, an empty way, then the rotating way
  always_comb begin
    install_rotates = 1'b0;
    victim = rotate_way;
    if (way_same_key != 4'b0) begin
      for (int w = 3; w >= 0; w--) begin
        if (way_same_key[w]) begin
          victim = 2'(w);
        end
      end
    end else if (job_dropped) begin
      victim = job_dropped_way;
    end else if (way_parity_bad != 4'b0) begin
      for (int w = 3; w >= 0; w--) begin
        if (way_parity_bad[w]) begin
          victim = 2'(w);
        end
      end
    end else if (way_valid != 4'hf) begin
      for (int w = 3; w >= 0; w--) begin
        if (!way_valid[w]) begin
          victim = 2'(w);
        end
      end
    end else begin
      install_rotates = !job_invalidate && !job_marked;
    end
  end

  // translation word
  logic [DATA_BITS-1:0] install_data;
  logic [63:0] install_word;
  logic [31:0] install_tag;

  assign install_data[FRAME_LSB +: FRAME_BITS] = job_frame;
  assign install_data[READ_BIT] = job_read;
  assign install_data[WRITE_BIT] = job_write;
  assign install_data[EXTENSION_LSB +: EXTENSION_BITS] = job_extension;
  assign install_data[RESERVED_LSB +: RESERVED_BITS] = '0;

  bank_secded_encode u_encode (
    .data(install_data),
    .word(install_word)
  );

  assign install_tag = {^{1'b1, job_tag}, 1'b1, job_tag};

  // invalidation clears every way of the key; a marked fill installs nothing
  always_comb begin
    tag_new = tag_row;
    data0_new = data0_row;
    data1_new = data1_row;
    if (job_invalidate) begin
      for (int w = 0; w < 4; w++) begin
        if (way_same_key[w]) begin
          tag_new[32*w +: 32] = '0;
        end
      end
    end else begin
      for (int w = 0; w < 4; w++) begin
        if (victim == 2'(w)) begin
          tag_new[32*w +: 32] = install_tag;
        end
      end
      for (int w = 0; w < 2; w++) begin
        if (victim == 2'(w)) begin
          data0_new[64*w +: 64] = install_word;
        end
        if (victim == 2'(w + 2)) begin
          data1_new[64*w +: 64] = install_word;
        end
      end
    end
  end

  assign modify_writes = job_invalidate ? (way_same_key != 4'b0) : !job_marked;

  // row register
  logic row_clk;
  logic row_load;

  assign row_load = reset || sweep_start || state == ROW_CAPTURE || (state == ROW_MODIFY && modify_writes);

  clock_gate u_row_gate (
    .clk(clk),
    .enable(row_load),
    .scan_enable(scan_enable),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (reset || sweep_start) begin
      tag_row <= '0;
      data0_row <= '0;
      data1_row <= '0;
    end else if (state == ROW_CAPTURE) begin
      tag_row <= tag_read;
      data0_row <= data0_read;
      data1_row <= data1_read;
    end else begin
      tag_row <= tag_new;
      data0_row <= data0_new;
      data1_row <= data1_new;
    end
  end

  assign row_access = read_granted || write_granted;
  assign row_write = write_granted;
  assign row_pending = state == ROW_WRITE;
  assign sweeping = state == ROW_SWEEP;

endmodule
