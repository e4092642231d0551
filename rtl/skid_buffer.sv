module skid_buffer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_transfer;
  logic             out_free;

  assign in_transfer = in_valid && in_ready;
  assign out_free = !out_valid || out_ready;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= spare_valid || in_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // spare register, filled only while the output register is stuck
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (out_free) begin
      spare_valid <= 1'b0;
    end else if (in_transfer) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && in_transfer) begin
      spare_data <= in_data;
    end
  end

  // ready for one more whenever the spare will be empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= out_free || !(spare_valid || in_transfer);
    end
  end

endmodule
