// Stall injection probe

module ciu_probe_stall (
  input logic clk,
  input logic reset
);

  int period = 0;
  int phase = 0;
  int length = 0;
  int injected = 0;

  initial begin
    void'($value$plusargs("probe_stall_period=%d", period));
    if (period > 0) begin
      $display("PROBE stall injection every %0d cycles", period);
    end
  end

  // Force the stall register high for one to three cycles at a time. With a period prime to the
  // slot length, the stalls start in many different phases of the slot.
  always @(negedge clk) begin
    if (period > 0 && !reset) begin
      phase = phase + 1;
      if (phase == period) begin
        phase = 0;
        length = 1 + injected % 3;
        injected++;
        force u_stall_control.stall = 1'b1;
      end else if (phase == length) begin
        release u_stall_control.stall;
      end
    end
  end

  final begin
    if (period > 0) begin
      $display("PROBE stall injected %0d times", injected);
    end
  end

endmodule
