// synchronizer with random resolution, for the crossing test only: a change
// of async_in is seen one cycle late half of the time, as a metastable first
// stage may resolve either way, but never later than that
module synchronizer #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;
  logic second_stage;
  logic held_back;
  int unsigned late_changes = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      second_stage <= RESET_VALUE;
      held_back <= 1'b0;
    end else begin
      held_back <= 1'b0;
      if (async_in != first_stage && !held_back && $urandom_range(1) == 0) begin
        held_back <= 1'b1;
        late_changes++;
      end else begin
        first_stage <= async_in;
      end
      second_stage <= first_stage;
    end
  end

  assign sync_out = second_stage;

  final $display("late first stage: %m %0d", late_changes);

endmodule
