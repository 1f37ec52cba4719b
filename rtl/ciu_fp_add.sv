// FP32 adder

module ciu_fp_add
  import ciu_fp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] result
);

  // Report whether a right shift loses bits below the sticky position
  function automatic logic lost_bits(input logic [23:0] significand, input logic [4:0] shift);
    logic lost;
    lost = 1'b0;
    for (int position = 0; position < 24; position++) begin
      if (position + 4 <= int'(shift)) begin
        lost = lost | significand[position];
      end
    end
    return lost;
  endfunction

  // Stage 1: order the operands

  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        swap;
  logic [30:0] larger;
  logic [30:0] smaller;
  logic [8:0]  difference_ab;
  logic [8:0]  difference_ba;
  logic [4:0]  shift_ab;
  logic [4:0]  shift_ba;

  // Read subnormals as zero
  assign a_magnitude = (a[30:23] == 8'd0) ? 31'd0 : a[30:0];
  assign b_magnitude = (b[30:23] == 8'd0) ? 31'd0 : b[30:0];

  // Compare magnitudes
  // The raw fields order the operands as the flushed ones do wherever the order matters,
  // because a subnormal lies below every normal value and two zeros sum to zero either way.
  assign swap = b[30:0] > a[30:0];
  assign larger = swap ? b_magnitude : a_magnitude;
  assign smaller = swap ? a_magnitude : b_magnitude;

  // Subtract exponents both ways, limited to the field width
  assign difference_ab = {1'b0, a_magnitude[30:23]} - {1'b0, b_magnitude[30:23]};
  assign difference_ba = {1'b0, b_magnitude[30:23]} - {1'b0, a_magnitude[30:23]};
  assign shift_ab = (difference_ab > 9'd27) ? 5'd27 : difference_ab[4:0];
  assign shift_ba = (difference_ba > 9'd27) ? 5'd27 : difference_ba[4:0];

  logic [23:0] a_significand;
  logic [23:0] b_significand;

  // Find the sticky bit of either order ahead of the shift
  assign a_significand = {(a_magnitude[30:23] != 8'd0), a_magnitude[22:0]};
  assign b_significand = {(b_magnitude[30:23] != 8'd0), b_magnitude[22:0]};

  logic        valid_1;
  logic [22:0] larger_fraction_1;
  logic [23:0] smaller_significand_1;
  logic [4:0]  shift_1;
  logic        sticky_1;
  logic [7:0]  larger_exponent_1;
  logic        larger_sign_1;
  logic        subtract_1;
  logic        both_negative_1;

  always_ff @(posedge clk) begin
    valid_1 <= in_valid & ~reset;
    larger_fraction_1 <= larger[22:0];
    smaller_significand_1 <= {(smaller[30:23] != 8'd0), smaller[22:0]};
    shift_1 <= swap ? shift_ba : shift_ab;
    sticky_1 <= swap ? lost_bits(a_significand, shift_ba) : lost_bits(b_significand, shift_ab);
    larger_exponent_1 <= larger[30:23];
    larger_sign_1 <= swap ? b[31] : a[31];
    subtract_1 <= a[31] ^ b[31];
    both_negative_1 <= a[31] & b[31];
  end

  // Stage 2: align and add

  logic [23:0] larger_significand;
  logic [26:0] shifted;
  logic [26:0] aligned;
  logic [27:0] addend;
  logic [28:0] carry_sum;

  // Align with guard, round and sticky bits
  assign shifted = {smaller_significand_1, 3'b000} >> shift_1;
  assign aligned = {shifted[26:1], shifted[0] | sticky_1};

  // Add or subtract with one carry chain
  assign larger_significand = {(larger_exponent_1 != 8'd0), larger_fraction_1};
  assign addend = subtract_1 ? ~{1'b0, aligned} : {1'b0, aligned};
  assign carry_sum = {1'b0, larger_significand, 3'b000, 1'b1} + {addend, subtract_1};

  logic        valid_2;
  logic [27:0] sum_2;
  logic [7:0]  larger_exponent_2;
  logic        larger_sign_2;
  logic        both_negative_2;

  always_ff @(posedge clk) begin
    valid_2 <= valid_1 & ~reset;
    sum_2 <= carry_sum[28:1];
    larger_exponent_2 <= larger_exponent_1;
    larger_sign_2 <= larger_sign_1;
    both_negative_2 <= both_negative_1;
  end

  // Stage 3: normalize

  logic [5:0] leading_zeros;

  // Pad with ones so a zero sum counts 28
  ciu_fp_leading_zeros u_leading_zeros (
    .value({sum_2, 4'b1111}),
    .count(leading_zeros)
  );

  // Keep the significand, the guard bit and one sticky bit. A zero sum leaves bit 25 clear.
  logic [27:0] normalized;
  logic        valid_3;
  logic [25:0] normalized_3;
  logic [9:0]  exponent_3;
  logic        larger_sign_3;
  logic        both_negative_3;

  assign normalized = sum_2 << leading_zeros;

  always_ff @(posedge clk) begin
    valid_3 <= valid_2 & ~reset;
    normalized_3 <= {normalized[27:3], normalized[2:0] != 3'd0};
    exponent_3 <= {2'b00, larger_exponent_2} + 10'd1 - {4'd0, leading_zeros};
    larger_sign_3 <= larger_sign_2;
    both_negative_3 <= both_negative_2;
  end

  // Stage 4: round and pack

  logic [31:0] packed_value;

  // Exact zero takes the sign that both operands share, else plus
  always_comb begin
    if (!normalized_3[25]) begin
      packed_value = {both_negative_3, 31'd0};
    end else begin
      packed_value = round_pack(larger_sign_3, exponent_3, normalized_3[25:2], normalized_3[1], normalized_3[0]);
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= valid_3 & ~reset;
    result <= packed_value;
  end

endmodule
