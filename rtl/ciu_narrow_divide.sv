// Newton quotient digit

module ciu_narrow_divide #(
  parameter int WIDTH = 29
) (
  input  logic [WIDTH-1:0] remainder_in,
  input  logic [WIDTH-1:0] divisor,
  input  logic [WIDTH+1:0] divisor_triple,
  output logic [1:0]       digit,
  output logic [WIDTH-1:0] remainder_out
);

  // Take one radix-4 digit, trying the three multiples at once
  logic signed [WIDTH+3:0] shifted;
  logic signed [WIDTH+3:0] once;
  logic signed [WIDTH+3:0] twice;
  logic signed [WIDTH+3:0] thrice;

  always_comb begin
    shifted = {2'b00, remainder_in, 2'b00};
    once = shifted - $signed({4'b0000, divisor});
    twice = shifted - $signed({3'b000, divisor, 1'b0});
    thrice = shifted - $signed({2'b00, divisor_triple});
    if (!thrice[WIDTH+3]) begin
      digit = 2'd3;
      remainder_out = thrice[WIDTH-1:0];
    end else if (!twice[WIDTH+3]) begin
      digit = 2'd2;
      remainder_out = twice[WIDTH-1:0];
    end else if (!once[WIDTH+3]) begin
      digit = 2'd1;
      remainder_out = once[WIDTH-1:0];
    end else begin
      digit = 2'd0;
      remainder_out = shifted[WIDTH-1:0];
    end
  end

endmodule
