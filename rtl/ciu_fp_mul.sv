// FP32 multiplier

module ciu_fp_mul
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

  // Rows left after each carry-save level
  function automatic int rows_after(input int levels);
    int rows;
    rows = 24;
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  localparam int LEVELS = 7;

  // Stage 1: partial products reduced to carry-save form

  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [LEVELS:0][23:0][47:0] tree;

  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  // Form one shifted row per multiplier bit
  for (genvar row = 0; row < 24; row++) begin : partial
    assign tree[0][row] = b_significand[row] ? (48'(a_significand) << row) : 48'd0;
  end

  // Compress three rows into two at every level
  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int KEPT = COUNT % 3;

    for (genvar group = 0; group < GROUPS; group++) begin : compress
      logic [47:0] x;
      logic [47:0] y;
      logic [47:0] z;
      assign x = tree[level][3*group];
      assign y = tree[level][3*group+1];
      assign z = tree[level][3*group+2];
      assign tree[level+1][2*group] = x ^ y ^ z;
      assign tree[level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar row = 0; row < KEPT; row++) begin : pass
      assign tree[level+1][2*GROUPS+row] = tree[level][3*GROUPS+row];
    end

    for (genvar row = 2 * GROUPS + KEPT; row < 24; row++) begin : unused
      assign tree[level+1][row] = 48'd0;
    end
  end

  // Add the low columns here, keeping only their carry and whether their sum is nonzero.
  // The sum of the low columns is zero exactly when each half-sum bit equals the OR of the
  // column below, which needs no carry chain.
  logic [21:0] low_sum_row;
  logic [21:0] low_carry_row;
  logic [22:0] low_sum;
  logic [21:0] low_half_sum;
  logic [21:0] low_below;

  assign low_sum_row = tree[LEVELS][0][21:0];
  assign low_carry_row = tree[LEVELS][1][21:0];
  assign low_sum = {1'b0, low_sum_row} + {1'b0, low_carry_row};
  assign low_half_sum = low_sum_row ^ low_carry_row;
  assign low_below = {low_sum_row[20:0] | low_carry_row[20:0], 1'b0};

  logic        valid_1;
  logic [25:0] sum_row_1;
  logic [25:0] carry_row_1;
  logic        low_carry_1;
  logic        low_sticky_1;
  logic [9:0]  exponent_1;
  logic        sign_1;
  logic        zero_1;

  // Zero covers subnormal inputs read as zero
  always_ff @(posedge clk) begin
    valid_1 <= in_valid & ~reset;
    sum_row_1 <= tree[LEVELS][0][47:22];
    carry_row_1 <= tree[LEVELS][1][47:22];
    low_carry_1 <= low_sum[22];
    low_sticky_1 <= (low_half_sum != low_below);
    exponent_1 <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    sign_1 <= a[31] ^ b[31];
    zero_1 <= (a[30:23] == 8'd0) | (b[30:23] == 8'd0);
  end

  // Stage 2: final add and normalize

  logic [25:0] product;
  logic        high;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;

  // Bits 47 down to 22 of the full product
  assign product = sum_row_1 + carry_row_1 + {25'd0, low_carry_1};
  assign high = product[25];
  assign significand = high ? product[25:2] : product[24:1];
  assign guard = high ? product[1] : product[0];
  assign sticky = high ? (product[0] | low_sticky_1) : low_sticky_1;

  logic        valid_2;
  logic [23:0] significand_2;
  logic        guard_2;
  logic        sticky_2;
  logic [9:0]  exponent_2;
  logic        sign_2;
  logic        zero_2;

  always_ff @(posedge clk) begin
    valid_2 <= valid_1 & ~reset;
    significand_2 <= significand;
    guard_2 <= guard;
    sticky_2 <= sticky;
    exponent_2 <= exponent_1 + {9'd0, high};
    sign_2 <= sign_1;
    zero_2 <= zero_1;
  end

  // Stage 3: round and pack

  logic [31:0] packed_value;

  always_comb begin
    if (zero_2) begin
      packed_value = {sign_2, 31'd0};
    end else begin
      packed_value = round_pack(sign_2, exponent_2, significand_2, guard_2, sticky_2);
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= valid_2 & ~reset;
    result <= packed_value;
  end

endmodule
