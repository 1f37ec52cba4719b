// Block fixed-point conversion

module ciu_block_convert
  import ciu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              in_valid,
  input  logic [CONTEXT_INDEX_WIDTH-1:0]    in_context,
  input  logic [4:0][7:0]                   in_exponent_f,
  input  logic [2:0][7:0]                   in_exponent_z,
  input  logic [31:0]                       in_zmax,
  input  logic [31:0]                       converted_zmax,
  input  logic [7:0]                        radius_exponent,
  input  logic [4:0][SIGNIFICAND_WIDTH-1:0] value_f,
  input  logic [2:0][SIGNIFICAND_WIDTH-1:0] value_z,
  output logic                              out_valid,
  output logic [CONTEXT_INDEX_WIDTH-1:0]    out_context,
  output logic [NUM_CONTEXTS-1:0]           out_select,
  output logic [4:0][FIXED_WIDTH-1:0]       out_f,
  output logic [2:0][FIXED_WIDTH-1:0]       out_z,
  output logic [EXPONENT_WIDTH-1:0]         out_ef,
  output logic [EXPONENT_WIDTH-1:0]         out_ez,
  output logic [FIXED_WIDTH-1:0]            out_zlim
);

  localparam logic [FIXED_WIDTH-1:0] FIXED_LIMIT = {1'b0, {(FIXED_WIDTH-1){1'b1}}};

  // Return a shift of 31 for distances of 32 or more; 27 places or more leave only the sign
  function automatic logic [4:0] saturate(input logic [7:0] distance);
    return (distance[7:5] != 3'd0) ? 5'd31 : distance[4:0];
  endfunction

  // Find the block exponents and the distance of each exponent below them. Every pairwise
  // difference is formed at once, so the largest exponent is picked from their signs and each
  // distance is read from the picked row. A subnormal has field 0 and counts as zero.
  logic [4:0][4:0][8:0] f_difference;
  logic [2:0][2:0][8:0] z_difference;
  logic [2:0][8:0]      zmax_difference;
  logic [4:0]           f_pick;
  logic [2:0]           z_pick;
  logic [7:0]           f_maximum;
  logic [7:0]           z_maximum;
  logic [4:0][7:0]      f_distance;
  logic [2:0][7:0]      z_distance;
  logic [8:0]           zmax_distance;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      for (int i = 0; i < 5; i++) begin
        f_difference[k][i] = {1'b0, in_exponent_f[k]} - {1'b0, in_exponent_f[i]};
      end
    end
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 3; i++) begin
        z_difference[k][i] = {1'b0, in_exponent_z[k]} - {1'b0, in_exponent_z[i]};
      end
      zmax_difference[k] = {1'b0, in_exponent_z[k]} - {1'b0, in_zmax[30:23]};
    end

    // Pick the largest: above every lower index, at least every higher one
    for (int k = 0; k < 5; k++) begin
      f_pick[k] = 1'b1;
      for (int i = 0; i < 5; i++) begin
        if (i < k) begin
          f_pick[k] = f_pick[k] & ~f_difference[k][i][8] & (f_difference[k][i] != 9'd0);
        end else if (i > k) begin
          f_pick[k] = f_pick[k] & ~f_difference[k][i][8];
        end
      end
    end
    for (int k = 0; k < 3; k++) begin
      z_pick[k] = 1'b1;
      for (int i = 0; i < 3; i++) begin
        if (i < k) begin
          z_pick[k] = z_pick[k] & ~z_difference[k][i][8] & (z_difference[k][i] != 9'd0);
        end else if (i > k) begin
          z_pick[k] = z_pick[k] & ~z_difference[k][i][8];
        end
      end
    end

    // Select the picked row
    f_maximum = '0;
    f_distance = '0;
    for (int k = 0; k < 5; k++) begin
      f_maximum = f_maximum | (f_pick[k] ? in_exponent_f[k] : '0);
      for (int i = 0; i < 5; i++) begin
        f_distance[i] = f_distance[i] | (f_pick[k] ? f_difference[k][i][7:0] : '0);
      end
    end
    z_maximum = '0;
    z_distance = '0;
    zmax_distance = '0;
    for (int k = 0; k < 3; k++) begin
      z_maximum = z_maximum | (z_pick[k] ? in_exponent_z[k] : '0);
      for (int i = 0; i < 3; i++) begin
        z_distance[i] = z_distance[i] | (z_pick[k] ? z_difference[k][i][7:0] : '0);
      end
      zmax_distance = zmax_distance | (z_pick[k] ? zmax_difference[k] : '0);
    end
  end

  // Stage 1 register; the values stay in the coefficient buffer and are read again by context
  logic                           valid_1;
  logic [CONTEXT_INDEX_WIDTH-1:0] context_1;
  logic [NUM_CONTEXTS-1:0]        select_1;
  logic [7:0]                     ef_1;
  logic [7:0]                     ez_1;
  logic [4:0][4:0]                f_shift_1;
  logic [2:0][4:0]                z_shift_1;
  logic [4:0]                     zmax_shift_1;
  logic                           zmax_limit_1;

  always_ff @(posedge clk) begin
    valid_1 <= in_valid & ~reset;
    context_1 <= in_context;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      select_1[c] <= in_context == CONTEXT_INDEX_WIDTH'(c);
    end
    ef_1 <= f_maximum;
    ez_1 <= z_maximum;
    for (int i = 0; i < 5; i++) begin
      f_shift_1[i] <= saturate(f_distance[i]);
    end
    for (int i = 0; i < 3; i++) begin
      z_shift_1[i] <= saturate(z_distance[i]);
    end
    zmax_shift_1 <= saturate(zmax_distance[7:0]);
    zmax_limit_1 <= zmax_distance[8] | (z_maximum == 8'd0);
  end

  // Shift the signed significands, which the buffer keeps in two's complement, with floor
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      out_f[i] = FIXED_WIDTH'($signed({value_f[i], 3'b000}) >>> f_shift_1[i]);
    end
    for (int i = 0; i < 3; i++) begin
      out_z[i] = FIXED_WIDTH'($signed({value_z[i], 3'b000}) >>> z_shift_1[i]);
    end
  end

  // Find the radius allowance 2^(Er - Ez + 27) within 2^0 to 2^27 as its power of two. A power of
  // 31 stands for none, since it shifts the one out of the sum below. The front end holds Er until
  // every test of the segment has been converted.
  logic signed [9:0] allowance_power;
  logic [4:0]        allowance;

  always_comb begin
    allowance_power = $signed({2'b00, radius_exponent}) - $signed({2'b00, ez_1}) + 10'sd27;
    allowance = allowance_power[4:0];
    if (allowance_power < 0) begin
      allowance = 5'd0;
    end else if (allowance_power > 10'sd27) begin
      allowance = 5'd27;
    end
    if (radius_exponent == 8'd0 || ez_1 == 8'd0) begin
      allowance = 5'd31;
    end
  end

  // Round the depth limit up, adding one when a set bit falls off, then add the allowance. The
  // limit wins over a zero. A context's zmax stays put for the whole pass, so it is read again here
  // (converted_zmax, of out_context) rather than kept from stage 0.
  logic [FIXED_WIDTH-2:0] zmax_scaled;
  logic [FIXED_WIDTH-2:0] zmax_lost;
  logic [FIXED_WIDTH-2:0] zmax_kept;
  logic [FIXED_WIDTH:0]   zlim_sum;
  logic [FIXED_WIDTH-1:0] zlim;

  always_comb begin
    zmax_scaled = {1'b1, converted_zmax[22:0], 3'b000};
    zmax_lost = zmax_scaled & ~({(FIXED_WIDTH-1){1'b1}} << zmax_shift_1);
    zmax_kept = zmax_scaled >> zmax_shift_1;
    if (converted_zmax[30:23] == 8'd0) begin
      zmax_kept = '0;
      zmax_lost = '0;
    end
    zlim_sum = {2'b00, zmax_kept} + ((FIXED_WIDTH+1)'(1) << allowance) + (FIXED_WIDTH+1)'(zmax_lost != '0);
    zlim = zlim_sum[FIXED_WIDTH-1:0];
    if (zmax_limit_1 || zlim_sum[FIXED_WIDTH:FIXED_WIDTH-1] != 2'b00) begin
      zlim = FIXED_LIMIT;
    end
  end

  assign out_valid = valid_1;
  assign out_context = context_1;
  assign out_select = select_1;
  assign out_ef = ef_1;
  assign out_ez = ez_1;
  assign out_zlim = zlim;

endmodule
