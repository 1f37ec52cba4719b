// FP32 arithmetic package

package ciu_fp_pkg;

  // Pipeline latencies
  localparam int ADD_LATENCY = 4;
  localparam int MUL_LATENCY = 3;
  localparam int DOT3_LATENCY = MUL_LATENCY + 2 * ADD_LATENCY;

  // Iterative unit operations
  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] OP_MUL = 2'd1;
  localparam logic [1:0] OP_DIV = 2'd2;
  localparam logic [1:0] OP_SQRT = 2'd3;

  // Front end schedule
  // Steps count from the cycle after start. The world adds take steps 1 to 3, then each
  // context gets a block of nine transforms and one idle step. A transform reaches the
  // products ADD_LATENCY steps after its difference starts. Its X or Y is stored
  // ADD_LATENCY + DOT3_LATENCY + 1 steps after that start and is loaded for a distance
  // product one step before the product, so the product can come one step later still.
  localparam int TRANSFORM_START = 4;
  localparam int TRANSFORM_BLOCK = 10;
  localparam int LAST_XY_TRANSFORM = 5;
  localparam int TRANSFORM_READY = ADD_LATENCY + DOT3_LATENCY + 2;

  function automatic int maximum(input int first, input int second);
    return (first > second) ? first : second;
  endfunction

  // First product step of the distance and blend phase
  function automatic int distance_step(input int contexts);
    return TRANSFORM_START + TRANSFORM_BLOCK * contexts + ADD_LATENCY - 1;
  endfunction

  // Phase offset of the last context's g02, once its X and Y are ready
  function automatic int last_pair_offset(input int contexts);
    int ready;
    ready = TRANSFORM_START + TRANSFORM_BLOCK * (contexts - 1) + LAST_XY_TRANSFORM + TRANSFORM_READY;
    return maximum(2 * (contexts - 1), ready - distance_step(contexts));
  endfunction

  // Product slots of the distance and blend phase
  // f2 of a context enters DOT3_LATENCY + 1 steps after its g11, so the last context's
  // f2 can end the phase after an idle slot.
  function automatic int distance_slots(input int contexts);
    return maximum(7 * contexts, last_pair_offset(contexts) + DOT3_LATENCY + 3);
  endfunction

  // Cycles from start until every coefficient has left
  function automatic int front_end_cycles(input int contexts);
    return distance_step(contexts) + distance_slots(contexts) + DOT3_LATENCY;
  endfunction

  // FP32 constants
  localparam logic [31:0] FP_ZERO = 32'h00000000;
  localparam logic [31:0] FP_ONE = 32'h3F800000;
  localparam logic [31:0] FP_MINUS_ONE = 32'hBF800000;
  localparam logic [31:0] FP_ONE_THIRD = 32'h3EAAAAAB;
  localparam logic [31:0] FP_TWO_THIRDS = 32'h3F2AAAAB;

  // Round to nearest even and pack
  // The exponent is biased and unbounded, the significand carries its leading one in bit 23.
  // A rounded value below 2^-126 becomes a zero of the same sign and one at 2^128 or above an infinity.
  function automatic logic [31:0] round_pack(
    input logic        sign,
    input logic [9:0]  exponent,
    input logic [23:0] significand,
    input logic        guard,
    input logic        sticky
  );
    logic        round_up;
    logic [24:0] rounded;
    logic [9:0]  final_exponent;
    logic [31:0] packed_value;

    // Round the significand
    round_up = guard & (sticky | significand[0]);
    rounded = {1'b0, significand} + {24'd0, round_up};
    final_exponent = exponent + {9'd0, rounded[24]};

    // Flush or saturate out of range
    if (final_exponent[9] || final_exponent == 10'd0) begin
      packed_value = {sign, 31'd0};
    end else if (final_exponent >= 10'd255) begin
      packed_value = {sign, 8'hFF, 23'd0};
    end else begin
      packed_value = {sign, final_exponent[7:0], rounded[22:0]};
    end
    return packed_value;
  endfunction

endpackage
