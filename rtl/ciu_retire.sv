// Candidate retire

module ciu_retire
  import ciu_pkg::*;
  import ciu_fp_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   candidate_valid,
  input  logic [CONTEXT_INDEX_WIDTH-1:0]         candidate_context,
  input  logic [1:0]                             candidate_status,
  input  logic [FIXED_WIDTH-1:0]                 candidate_fmin,
  input  logic [FIXED_WIDTH-1:0]                 candidate_zmin,
  input  logic [U_WIDTH-1:0]                     candidate_u,
  input  logic [EXPONENT_WIDTH-1:0]              candidate_ef,
  input  logic [EXPONENT_WIDTH-1:0]              candidate_ez,
  input  logic                                   start,
  input  logic [SEGMENT_INDEX_WIDTH-1:0]         segment_index,
  input  logic [NUM_CONTEXTS-1:0]                active,
  input  logic [NUM_CONTEXTS-1:0][31:0]          inverse_length,
  input  logic [NUM_CONTEXTS-1:0][31:0]          t_max,
  input  logic [NUM_CONTEXTS-1:0][31:0]          best_t,
  output logic                                   update_valid,
  output logic [CONTEXT_INDEX_WIDTH-1:0]         update_context,
  output logic [31:0]                            update_t,
  output logic [U_WIDTH-1:0]                     update_u,
  output logic [SEGMENT_INDEX_WIDTH-1:0]         update_segment,
  output logic                                   busy
);

  // Candidate buffer
  logic [NUM_CONTEXTS-1:0]                    found;
  logic [NUM_CONTEXTS-1:0][FIXED_WIDTH-1:0]   fmin;
  logic [NUM_CONTEXTS-1:0][FIXED_WIDTH-1:0]   zmin;
  logic [NUM_CONTEXTS-1:0][U_WIDTH-1:0]       u;
  logic [NUM_CONTEXTS-1:0][EXPONENT_WIDTH-1:0] ef;
  logic [NUM_CONTEXTS-1:0][EXPONENT_WIDTH-1:0] ez;

  always_ff @(posedge clk) begin
    if (reset) begin
      found <= '0;
    end else if (candidate_valid) begin
      found[candidate_context] <= (candidate_status != STATUS_DEAD);
    end
    if (candidate_valid) begin
      fmin[candidate_context] <= candidate_fmin;
      zmin[candidate_context] <= candidate_zmin;
      u[candidate_context] <= candidate_u;
      ef[candidate_context] <= candidate_ef;
      ez[candidate_context] <= candidate_ez;
    end
  end

  // Sequencer
  logic                           running;
  logic [CONTEXT_INDEX_WIDTH-1:0] index;
  logic [SEGMENT_INDEX_WIDTH-1:0] segment;
  logic                           take;
  logic                           advance;
  logic                           prepare_valid;
  logic                           prepare_move;

  assign advance = running & (~prepare_valid | prepare_move);
  assign take = advance & active[index] & found[index];

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      index <= '0;
      segment <= segment_index;
    end else if (advance) begin
      index <= index + 1'b1;
      if (index == CONTEXT_INDEX_WIDTH'(NUM_CONTEXTS - 1)) begin
        running <= 1'b0;
      end
    end
  end

  // Prepare: square root operand and normalized depth

  logic [FIXED_WIDTH-1:0]  depth_magnitude;
  logic [4:0]              depth_zeros;
  logic [28:0]             offset_magnitude;
  logic [4:0]              offset_zeros;
  logic [4:0]              offset_scale;
  logic signed [9:0]       offset_power;
  logic                    offset_odd;

  // Count leading zeros
  function automatic logic [4:0] leading_zeros(input logic [28:0] value);
    logic [4:0] zeros;
    zeros = 5'd29;
    for (int i = 0; i < 29; i++) begin
      if (value[i]) begin
        zeros = 5'(28 - i);
      end
    end
    return zeros;
  endfunction

  always_comb begin
    depth_magnitude = zmin[index][FIXED_WIDTH-1] ? (~zmin[index] + 1'b1) : zmin[index];
    depth_zeros = leading_zeros({1'b0, depth_magnitude}) - 5'd1;

    // Make the power of two even, then scale into [2^46, 2^48)
    offset_odd = ~ef[index][0];
    offset_magnitude = {1'b0, ~fmin[index] + 1'b1} << offset_odd;
    offset_zeros = leading_zeros(offset_magnitude);
    offset_scale = 5'((6'd19 + {1'b0, offset_zeros}) >> 1);
    offset_power = $signed({2'b00, ef[index]}) - 10'sd153 - $signed({9'd0, offset_odd});
  end

  logic [CONTEXT_INDEX_WIDTH-1:0] prepare_context;
  logic [U_WIDTH-1:0]             prepare_u;
  logic [47:0]                    prepare_radicand;
  logic                           prepare_offset_zero;
  logic [9:0]                     prepare_offset_exponent;
  logic                           prepare_depth_sign;
  logic                           prepare_depth_zero;
  logic [FIXED_WIDTH-1:0]         prepare_depth_normalized;
  logic [9:0]                     prepare_depth_exponent;

  always_ff @(posedge clk) begin
    if (reset) begin
      prepare_valid <= 1'b0;
    end else if (advance) begin
      prepare_valid <= take;
    end else if (prepare_move) begin
      prepare_valid <= 1'b0;
    end
    if (advance) begin
      prepare_context <= index;
      prepare_u <= u[index];
      prepare_radicand <= 48'(offset_magnitude) << {offset_scale, 1'b0};
      prepare_offset_zero <= (fmin[index] == '0);
      prepare_offset_exponent <= 10'((offset_power >>> 1) - $signed({5'd0, offset_scale}) + 10'sd150);
      prepare_depth_sign <= zmin[index][FIXED_WIDTH-1];
      prepare_depth_zero <= (zmin[index] == '0);
      prepare_depth_normalized <= depth_magnitude << depth_zeros;
      prepare_depth_exponent <= 10'({2'b00, ez[index]} + 10'd1 - {5'd0, depth_zeros});
    end
  end

  // Root and rounded depth wait for the adder

  logic        root_busy;
  logic        root_done;
  logic [23:0] root;
  logic        wait_valid;
  logic        root_ready;
  logic        issue;
  logic        adder_free;
  logic [CONTEXT_INDEX_WIDTH-1:0] wait_context;
  logic [U_WIDTH-1:0]             wait_u;
  logic                           wait_offset_zero;
  logic [9:0]                     wait_offset_exponent;
  logic [31:0]                    wait_depth;

  assign prepare_move = prepare_valid & (~wait_valid | issue);

  ciu_isqrt u_isqrt (
    .clk(clk),
    .reset(reset),
    .start(prepare_move),
    .radicand(prepare_radicand),
    .busy(root_busy),
    .done(root_done),
    .root(root)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_valid <= 1'b0;
      root_ready <= 1'b0;
    end else begin
      if (prepare_move) begin
        wait_valid <= 1'b1;
      end else if (issue) begin
        wait_valid <= 1'b0;
      end
      root_ready <= (root_ready | root_done) & ~issue;
    end
    if (prepare_move) begin
      wait_context <= prepare_context;
      wait_u <= prepare_u;
      wait_offset_zero <= prepare_offset_zero;
      wait_offset_exponent <= prepare_offset_exponent;
      if (prepare_depth_zero) begin
        wait_depth <= 32'd0;
      end else begin
        wait_depth <= round_pack(prepare_depth_sign, prepare_depth_exponent, prepare_depth_normalized[27:4],
                                 prepare_depth_normalized[3], |prepare_depth_normalized[2:0]);
      end
    end
  end

  // Subtract the offset from the depth, then scale by the inverse length

  logic [31:0] offset;
  logic        add_valid;
  logic [31:0] depth_difference;
  logic        multiply_valid;
  logic [31:0] product;
  logic        arithmetic_busy;
  logic [CONTEXT_INDEX_WIDTH-1:0] arithmetic_context;
  logic [U_WIDTH-1:0]             arithmetic_u;
  logic                           difference_negative;
  logic                           compare_valid;
  logic                           hit;
  logic                           closer;

  assign adder_free = ~arithmetic_busy;
  assign issue = wait_valid & (root_ready | root_done) & adder_free;

  always_comb begin
    offset = round_pack(1'b1, wait_offset_exponent, root, 1'b0, 1'b0);
    if (wait_offset_zero) begin
      offset = 32'h80000000;
    end
  end

  ciu_fp_add u_add (
    .clk(clk),
    .reset(reset),
    .in_valid(issue),
    .a(wait_depth),
    .b(offset),
    .out_valid(add_valid),
    .result(depth_difference)
  );

  ciu_fp_mul u_multiply (
    .clk(clk),
    .reset(reset),
    .in_valid(add_valid),
    .a(depth_difference),
    .b(inverse_length[arithmetic_context]),
    .out_valid(multiply_valid),
    .result(product)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      arithmetic_busy <= 1'b0;
    end else if (issue) begin
      arithmetic_busy <= 1'b1;
    end else if (compare_valid) begin
      arithmetic_busy <= 1'b0;
    end
    if (issue) begin
      arithmetic_context <= wait_context;
      arithmetic_u <= wait_u;
    end
    if (add_valid) begin
      difference_negative <= depth_difference[31];
    end
  end

  // Take a depth bound behind the origin as a hit at the origin
  logic [31:0] hit_t;

  assign hit_t = difference_negative ? 32'd0 : product;

  // Compare with the ray's limit and its best hit
  assign compare_valid = multiply_valid;
  assign hit = hit_t <= t_max[arithmetic_context];
  assign closer = hit_t < best_t[arithmetic_context];

  assign update_valid = compare_valid & hit & closer;
  assign update_context = arithmetic_context;
  assign update_t = hit_t;
  assign update_u = arithmetic_u;
  assign update_segment = segment;

  assign busy = running | prepare_valid | wait_valid | arithmetic_busy;

endmodule
