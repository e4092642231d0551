module tracker_allocation
  import caladesi_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH
) (
  input  logic                              clk,
  input  logic                              reset,

  input  logic                              alloc_valid,
  output logic [ENTRY_BITS-1:0]             alloc_entry,
  output logic [2:0]                        alloc_free,

  input  logic [DEPTH-1:0]                  live,
  input  logic [DEPTH-1:0]                  retiring,
  input  logic                              retire_load,

  output logic [DEPTH-1:0]                  alloc_here,
  output logic [DEPTH-1:0]                  tail_mask
);

  localparam int WINDOW = 8;

  logic [DEPTH-1:0]        tail_onehot;
  logic [WINDOW-1:0]       free_window;
  logic [WINDOW-1:0]       retire_window;
  logic [WINDOW-1:0]       free_or_retiring;

  assign alloc_here = alloc_valid ? tail_onehot : '0;

  // tail, its one-hot copy and the mask of entries at or above it
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_entry <= '0;
      tail_onehot <= DEPTH'(1);
      tail_mask <= '1;
    end else if (alloc_valid) begin
      if (tail_onehot[DEPTH-1]) begin
        alloc_entry <= '0;
        tail_mask <= '1;
      end else begin
        alloc_entry <= alloc_entry + 1'b1;
        tail_mask <= tail_mask & ~tail_onehot;
      end
      tail_onehot <= {tail_onehot[DEPTH-2:0], tail_onehot[DEPTH-1]};
    end
  end

  // free slots from the tail on
  // The count is made for each case of allocation and commit load at this
  // edge, and the late commit load only picks one, so a slot freed by a
  // commit can be taken one edge later.
  for (genvar k = 0; k < WINDOW; k++) begin : g_window
    logic [DEPTH-1:0] free_shifted;
    logic [DEPTH-1:0] retire_shifted;

    for (genvar e = 0; e < DEPTH; e++) begin : g_slot
      assign free_shifted[e] = !live[(e + k) % DEPTH];
      assign retire_shifted[e] = retiring[(e + k) % DEPTH];
    end

    assign free_window[k] = |(tail_onehot & free_shifted);
    assign retire_window[k] = |(tail_onehot & retire_shifted);
  end

  // leading free slots, from the tail or from the slot after it, up to 7
  function automatic logic [2:0] leading_free(input logic [WINDOW-2:0] slots);
    leading_free = '0;
    for (int k = WINDOW - 2; k >= 0; k--) begin
      if (slots[k]) begin
        leading_free = leading_free + 3'd1;
      end else begin
        leading_free = '0;
      end
    end
  endfunction

  assign free_or_retiring = free_window | retire_window;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_free <= '0;
    end else begin
      unique case ({alloc_valid, retire_load})
        2'b00: alloc_free <= leading_free(free_window[WINDOW-2:0]);
        2'b01: alloc_free <= leading_free(free_or_retiring[WINDOW-2:0]);
        2'b10: alloc_free <= leading_free(free_window[WINDOW-1:1]);
        default: alloc_free <= leading_free(free_or_retiring[WINDOW-1:1]);
      endcase
    end
  end

endmodule
