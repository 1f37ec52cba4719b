// Stall injection probe

module ciu_probe_stall (
  input logic       clk,
  input logic       reset,
  input logic       stall,
  input logic [3:0] stall_column,
  input logic [3:0] column_reset_n
);

  int period = 0;
  int phase = 0;
  int length = 0;
  int injected = 0;
  int compared = 0;

  initial begin
    void'($value$plusargs("probe_stall_period=%d", period));
    if (period > 0) begin
      $display("PROBE stall injection every %0d cycles", period);
    end
  end

  // Force the stall registers' shared D input high for one to three cycles at a time. With a
  // period prime to the slot length, the stalls start in many different phases of the slot.
  always @(negedge clk) begin
    if (period > 0 && !reset) begin
      phase = phase + 1;
      if (phase == period) begin
        phase = 0;
        length = 1 + injected % 3;
        injected++;
        force u_stall_control.stall_next = 1'b1;
      end else if (phase == length) begin
        release u_stall_control.stall_next;
      end
    end
  end

  // Compare the column copies with the strip's register after every edge
  always @(negedge clk) begin
    compared++;
    if (stall_column !== {4{stall}}) begin
      $display("PROBE error stall copies %b against the strip's %b at edge %0d", stall_column, stall, compared);
    end
    if (column_reset_n !== {4{column_reset_n[0]}}) begin
      $display("PROBE error column resets %b at edge %0d", column_reset_n, compared);
    end
  end

  final begin
    $display("PROBE stall copies compared on %0d edges", compared);
    if (period > 0) begin
      $display("PROBE stall injected %0d times", injected);
    end
  end

endmodule
