// Block fixed-point conversion

module ciu_block_convert
  import ciu_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           in_valid,
  input  logic [CONTEXT_INDEX_WIDTH-1:0] in_context,
  input  logic [4:0][7:0]                in_exponent_f,
  input  logic [2:0][7:0]                in_exponent_z,
  input  logic [4:0][31:0]               value_f,
  input  logic [2:0][31:0]               value_z,
  input  logic [31:0]                    value_zmax,
  output logic                           out_valid,
  output logic [CONTEXT_INDEX_WIDTH-1:0] out_context,
  output logic [4:0][FIXED_WIDTH-1:0]    out_f,
  output logic [2:0][FIXED_WIDTH-1:0]    out_z,
  output logic [EXPONENT_WIDTH-1:0]      out_ef,
  output logic [EXPONENT_WIDTH-1:0]      out_ez,
  output logic [FIXED_WIDTH-1:0]         out_zlim
);

  localparam logic [FIXED_WIDTH-1:0] FIXED_LIMIT = {1'b0, {(FIXED_WIDTH-1){1'b1}}};

  // Return floor(value * 2^(153 - block_exponent))
  function automatic logic [FIXED_WIDTH-1:0] to_fixed(input logic [31:0] value, input logic [7:0] block_exponent);
    logic [7:0]             distance;
    logic [FIXED_WIDTH-1:0] scaled;
    logic [FIXED_WIDTH-1:0] signed_value;
    logic [FIXED_WIDTH-1:0] result;
    distance = block_exponent - value[30:23];
    scaled = {1'b0, 1'b1, value[22:0], 3'b000};
    signed_value = value[31] ? (~scaled + 1'b1) : scaled;

    // Shift right with floor; 27 places or more leave only the sign
    if (distance >= 8'd27) begin
      result = {FIXED_WIDTH{signed_value[FIXED_WIDTH-1]}};
    end else begin
      result = FIXED_WIDTH'($signed(signed_value) >>> distance[4:0]);
    end

    if (value[30:23] == 8'd0) begin
      result = '0;
    end
    return result;
  endfunction

  // Return min(2^27 - 1, ceil(value * 2^(153 - block_exponent)))
  function automatic logic [FIXED_WIDTH-1:0] to_limit(input logic [31:0] value, input logic [7:0] block_exponent);
    logic signed [9:0]      shift;
    logic [23:0]            significand;
    logic [23:0]            rounded_up;
    logic [4:0]             right;
    logic [FIXED_WIDTH-1:0] result;
    significand = {1'b1, value[22:0]};
    shift = $signed({2'b00, value[30:23]}) + 10'sd3 - $signed({2'b00, block_exponent});
    right = (-shift > 10'sd24) ? 5'd24 : 5'(-shift);
    rounded_up = 24'((({1'b0, significand} + (25'd1 << right) - 25'd1)) >> right);

    if (shift > 10'sd3) begin
      result = FIXED_LIMIT;
    end else if (shift >= 10'sd0) begin
      result = FIXED_WIDTH'({significand, 3'b000} >> (2'd3 - shift[1:0]));
    end else begin
      result = FIXED_WIDTH'(rounded_up);
    end

    if (value[30:23] == 8'd0) begin
      result = '0;
    end
    if (block_exponent == 8'd0) begin
      result = FIXED_LIMIT;
    end
    return result;
  endfunction

  // Find the block exponents; a subnormal has field 0 and counts as zero
  logic [7:0] f_maximum;
  logic [7:0] z_maximum;

  always_comb begin
    f_maximum = 8'd0;
    for (int i = 0; i < 5; i++) begin
      if (in_exponent_f[i] > f_maximum) begin
        f_maximum = in_exponent_f[i];
      end
    end
    z_maximum = 8'd0;
    for (int i = 0; i < 3; i++) begin
      if (in_exponent_z[i] > z_maximum) begin
        z_maximum = in_exponent_z[i];
      end
    end
  end

  // Stage 1 register; the values stay in the coefficient buffer and are read again by context
  logic                           valid_1;
  logic [CONTEXT_INDEX_WIDTH-1:0] context_1;
  logic [7:0]                     ef_1;
  logic [7:0]                     ez_1;

  always_ff @(posedge clk) begin
    valid_1 <= in_valid & ~reset;
    context_1 <= in_context;
    ef_1 <= f_maximum;
    ez_1 <= z_maximum;
  end

  // Convert to the block exponents
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      out_f[i] = to_fixed(value_f[i], ef_1);
    end
    for (int i = 0; i < 3; i++) begin
      out_z[i] = to_fixed(value_z[i], ez_1);
    end
  end

  assign out_valid = valid_1;
  assign out_context = context_1;
  assign out_ef = ef_1;
  assign out_ez = ez_1;
  assign out_zlim = to_limit(value_zmax, ez_1);

endmodule
