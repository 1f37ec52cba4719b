// Global stall register

module ciu_stall_control (
  input  logic       clk,
  input  logic       reset,
  input  logic [5:0] fifo_count,
  input  logic [5:0] hit_threshold,
  input  logic       empty_bank,
  output logic       stall
);

  logic [5:0] threshold;
  logic       fifo_high;

  // Read a threshold of 0 as 32
  assign threshold = hit_threshold == 6'd0 ? 6'd32 : hit_threshold;
  assign fifo_high = fifo_count >= threshold;

  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= fifo_high || empty_bank;
    end
  end

endmodule
