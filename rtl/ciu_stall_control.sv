// Global stall register

module ciu_stall_control (
  input  logic       clk,
  input  logic       reset,
  input  logic [5:0] fifo_count,
  input  logic [5:0] hit_threshold,
  input  logic       empty_bank,
  output logic       stall_next,
  output logic       stall
);

  logic [5:0] threshold;
  logic       fifo_high;

  // Read a threshold of 0 as 32
  assign threshold = hit_threshold == 6'd0 ? 6'd32 : hit_threshold;
  assign fifo_high = fifo_count >= threshold;

  // Share the next value with the tile columns' copies
  assign stall_next = !reset && (fifo_high || empty_bank);

  always_ff @(posedge clk) begin
    stall <= stall_next;
  end

endmodule
