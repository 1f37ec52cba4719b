// Integer square root

module ciu_isqrt (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [47:0] radicand,
  output logic        busy,
  output logic        done,
  output logic [23:0] root
);

  localparam int BITS_PER_CYCLE = 2;
  localparam int CYCLES = 24 / BITS_PER_CYCLE;

  logic [47:0] pending;
  logic [26:0] remainder;
  logic [3:0]  count;

  // Produce root digits, two per cycle
  logic [47:0] pending_next;
  logic [26:0] remainder_next;
  logic [23:0] root_next;

  always_comb begin
    logic [26:0] widened;
    logic [26:0] trial;
    pending_next = pending;
    remainder_next = remainder;
    root_next = root;
    for (int i = 0; i < BITS_PER_CYCLE; i++) begin
      widened = {remainder_next[24:0], pending_next[47:46]};
      trial = {1'b0, root_next, 2'b01};
      pending_next = {pending_next[45:0], 2'b00};
      if (widened >= trial) begin
        remainder_next = widened - trial;
        root_next = {root_next[22:0], 1'b1};
      end else begin
        remainder_next = widened;
        root_next = {root_next[22:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      pending <= radicand;
      remainder <= '0;
      root <= '0;
      count <= 4'(CYCLES - 1);
    end else if (busy) begin
      pending <= pending_next;
      remainder <= remainder_next;
      root <= root_next;
      count <= count - 4'd1;
      if (count == 4'd0) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
