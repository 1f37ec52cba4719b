// Assisi-CIU tile package

package ciu_pkg;

  // Array size
  localparam int NUM_CONTEXTS = 3;
  localparam int NUM_TILES = 16;
  localparam int CONTEXT_INDEX_WIDTH = 3;

  // Command kinds
  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_RAY = 3'd1;
  localparam logic [2:0] KIND_PASS_START = 3'd2;
  localparam logic [2:0] KIND_SEGMENT = 3'd3;
  localparam logic [2:0] KIND_FIRST_SEGMENT = 3'd4;
  localparam logic [2:0] KIND_PASS_END = 3'd5;

  // Port and field widths
  localparam int KIND_WIDTH = 3;
  localparam int COMMAND_WIDTH = 416;
  localparam int POINT_WIDTH = 128;
  localparam int WINDOW_WIDTH = 384;
  localparam int RAY_WIDTH = 256;
  localparam int HIT_WIDTH = 96;
  localparam int RAY_ID_WIDTH = 16;
  localparam int SEGMENT_INDEX_WIDTH = 32;
  localparam int U_WIDTH = 16;
  localparam int STEP_LIMIT_WIDTH = 4;
  localparam int TOLERANCE_WIDTH = 16;
  localparam int SETUP_FRAME_WIDTH = 352;
  localparam int CONTEXT_FRAME_WIDTH = 384;

  // Narrowing number formats
  localparam int FIXED_WIDTH = 28;
  localparam int SIGNIFICAND_WIDTH = 25;
  localparam int EXPONENT_WIDTH = 8;
  localparam int POSITION_WIDTH = 17;

  // Narrowing status
  localparam logic [1:0] STATUS_DEAD = 2'd0;
  localparam logic [1:0] STATUS_LIVE = 2'd1;
  localparam logic [1:0] STATUS_DONE = 2'd2;

  // Slot timing
  localparam int LOOP_CYCLES = 8;
  // F covers the front end's schedule for 3 to 6 contexts
  localparam int FRONT_END_CYCLES = 16 * NUM_CONTEXTS + 24;
  localparam int SLOT_COUNTER_WIDTH = 8;
  localparam int RAY_SETUP_CYCLES = 280;

  // Hit record constants
  localparam logic [31:0] MISS_T = 32'h7F800000;
  localparam logic [31:0] MISS_SEGMENT = 32'hFFFFFFFF;

  // Return the step count of a pass
  function automatic logic [STEP_LIMIT_WIDTH-1:0] effective_steps(input logic [STEP_LIMIT_WIDTH-1:0] step_limit);
    logic [STEP_LIMIT_WIDTH-1:0] steps;
    steps = step_limit;
    if (step_limit == '0) begin
      steps = 4'd1;
    end
    return steps;
  endfunction

  // Return the slot length of a pass
  function automatic logic [SLOT_COUNTER_WIDTH-1:0] slot_length(input logic [STEP_LIMIT_WIDTH-1:0] step_limit);
    logic [SLOT_COUNTER_WIDTH-1:0] narrowing_cycles;
    logic [SLOT_COUNTER_WIDTH-1:0] length;
    narrowing_cycles = SLOT_COUNTER_WIDTH'(LOOP_CYCLES) * SLOT_COUNTER_WIDTH'(effective_steps(step_limit));
    narrowing_cycles = narrowing_cycles + SLOT_COUNTER_WIDTH'(LOOP_CYCLES);
    length = SLOT_COUNTER_WIDTH'(FRONT_END_CYCLES);
    if (narrowing_cycles > length) begin
      length = narrowing_cycles;
    end
    return length;
  endfunction

endpackage
