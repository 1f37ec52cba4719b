// Transform and coefficient front end

module ciu_front_end
  import ciu_fp_pkg::*;
#(
  parameter int CONTEXTS = ciu_pkg::NUM_CONTEXTS
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                start,
  input  logic [383:0]        window,
  input  logic [CONTEXTS-1:0] active,
  output logic [2:0]          context_select,
  input  logic [383:0]        context_frame,
  output logic                coef_valid,
  output logic [2:0]          coef_context,
  output logic [2:0]          coef_index,
  output logic [31:0]         coef_value,
  output logic [7:0]          radius_exponent
);

  // Schedule, in steps after start
  // The pair slots and blend slots of the distance phase stay apart only up to six contexts.
  localparam int DISTANCE_STEP = distance_step(CONTEXTS);
  localparam int DISTANCE_SLOTS = distance_slots(CONTEXTS);
  localparam int LAST_PAIR = last_pair_offset(CONTEXTS);
  localparam int LAST_STEP = front_end_cycles(CONTEXTS) - 1;

  // Product kinds
  localparam logic [1:0] KIND_TRANSFORM = 2'd0;
  localparam logic [1:0] KIND_DISTANCE = 2'd1;
  localparam logic [1:0] KIND_BLEND = 2'd2;

  // Transform order in a block: X1 Y1 X0 Y0 X2 Y2 Z1 Z0 Z2
  localparam logic [17:0] BLOCK_POINTS = {2'd2, 2'd0, 2'd1, 2'd2, 2'd2, 2'd0, 2'd0, 2'd1, 2'd1};
  localparam logic [17:0] BLOCK_ROWS = {2'd2, 2'd2, 2'd2, 2'd1, 2'd0, 2'd1, 2'd0, 2'd1, 2'd0};

  typedef struct packed {
    logic       valid;
    logic [2:0] context_index;
    logic [1:0] point;
    logic [1:0] row;
  } transform_t;

  // A transform names its point and row, a distance term g_ij its i and j
  typedef struct packed {
    logic       valid;
    logic       other;
    logic [1:0] kind;
    logic [2:0] context_index;
    logic [1:0] left;
    logic [1:0] right;
  } product_t;

  // Return the transform whose difference starts at a step
  function automatic transform_t transform_at(input logic [7:0] step);
    transform_t transform;
    int         offset;
    transform = '0;
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      offset = int'(step) - TRANSFORM_START - TRANSFORM_BLOCK * context_index;
      if (offset >= 0 && offset < TRANSFORM_BLOCK - 1) begin
        transform.valid = 1'b1;
        transform.context_index = 3'(context_index);
        transform.point = BLOCK_POINTS[2*offset +: 2];
        transform.row = BLOCK_ROWS[2*offset +: 2];
      end
    end
    return transform;
  endfunction

  // Return the product that enters the multipliers at a step
  // Each context's g02 and g11 come in a pair, and its f2 follows g11 by DOT3_LATENCY + 1
  // steps, so g11 can be loaded straight from the result. The other four terms fill the
  // free slots in context order, counted by other_context and other_term.
  function automatic product_t product_at(
    input logic [7:0] step,
    input logic [2:0] other_context,
    input logic [1:0] other_term
  );
    product_t   product;
    transform_t transform;
    int         offset;
    int         pair;
    product = '0;
    transform = transform_at(step - 8'(ADD_LATENCY));
    offset = int'(step) - DISTANCE_STEP;
    if (transform.valid) begin
      product.valid = 1'b1;
      product.kind = KIND_TRANSFORM;
      product.context_index = transform.context_index;
      product.left = transform.point;
      product.right = transform.row;
    end else if (offset >= 0 && offset < DISTANCE_SLOTS) begin
      product.valid = (int'(other_context) < CONTEXTS);
      product.other = product.valid;
      product.kind = KIND_DISTANCE;
      product.context_index = other_context;
      case (other_term)
        2'd0: begin
          product.left = 2'd0;
          product.right = 2'd0;
        end
        2'd1: begin
          product.left = 2'd0;
          product.right = 2'd1;
        end
        2'd2: begin
          product.left = 2'd1;
          product.right = 2'd2;
        end
        default: begin
          product.left = 2'd2;
          product.right = 2'd2;
        end
      endcase
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        pair = (context_index == CONTEXTS - 1) ? LAST_PAIR : 2 * context_index;
        if (offset == pair) begin
          product.valid = 1'b1;
          product.other = 1'b0;
          product.context_index = 3'(context_index);
          product.left = 2'd0;
          product.right = 2'd2;
        end else if (offset == pair + 1) begin
          product.valid = 1'b1;
          product.other = 1'b0;
          product.context_index = 3'(context_index);
          product.left = 2'd1;
          product.right = 2'd1;
        end else if (offset == pair + DOT3_LATENCY + 2) begin
          product.valid = 1'b1;
          product.other = 1'b0;
          product.kind = KIND_BLEND;
          product.context_index = 3'(context_index);
        end
      end
    end
    return product;
  endfunction

  // Return the frame block a step belongs to
  function automatic logic [2:0] block_at(input logic [7:0] step);
    logic [2:0] block;
    block = '0;
    for (int context_index = 1; context_index < CONTEXTS; context_index++) begin
      if (int'(step) >= TRANSFORM_START + TRANSFORM_BLOCK * context_index) begin
        block = 3'(context_index);
      end
    end
    return block;
  endfunction

  // Halve exactly, flushing below 2^-126
  function automatic logic [31:0] half(input logic [31:0] value);
    logic [31:0] halved;
    if (value[30:23] <= 8'd1) begin
      halved = {value[31], 31'd0};
    end else begin
      halved = {value[31], value[30:23] - 8'd1, value[22:0]};
    end
    return halved;
  endfunction

  function automatic logic [31:0] negate(input logic [31:0] value);
    return {~value[31], value[30:0]};
  endfunction

  // Step counter and decoded controls
  // Controls are decoded ahead and registered. The operands of a product are loaded one step
  // ahead from the decode of the step after next. The result side replays the product
  // schedule DOT3_LATENCY steps later, and each decode keeps its own count of the other terms.

  logic       running;
  logic [7:0] step;
  logic [7:0] next_step;

  // Every decode is empty for the first steps, so start only clears them
  assign next_step = step + 8'd1;

  product_t   upcoming;
  product_t   finished;
  logic [2:0] upcoming_other_context;
  logic [1:0] upcoming_other_term;
  logic [2:0] finished_other_context;
  logic [1:0] finished_other_term;

  transform_t next_issue;
  product_t   next_upcoming;
  product_t   next_finished;

  assign next_issue = start ? '0 : transform_at(next_step);
  assign next_upcoming = start ? '0 : product_at(next_step + 8'd1, upcoming_other_context, upcoming_other_term);
  assign next_finished = start ? '0 : product_at(next_step - 8'(DOT3_LATENCY), finished_other_context, finished_other_term);

  // Operand selects of the difference adders and the multipliers
  logic       subtrahend_origin;
  logic       subtrahend_radius;
  logic       multiplying;
  logic       multiplicand_difference;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      step <= 8'd0;
      context_select <= 3'd0;
      subtrahend_origin <= 1'b0;
      subtrahend_radius <= 1'b0;
      multiplying <= 1'b0;
      multiplicand_difference <= 1'b0;
      upcoming <= '0;
      finished <= '0;
      upcoming_other_context <= 3'd0;
      upcoming_other_term <= 2'd0;
      finished_other_context <= 3'd0;
      finished_other_term <= 2'd0;
    end else if (start || running) begin
      running <= start || (step != 8'(LAST_STEP));
      step <= start ? 8'd1 : next_step;
      context_select <= start ? 3'd0 : block_at(next_step + 8'd1);
      upcoming <= next_upcoming;
      finished <= next_finished;

      // Difference adders: transforms, or W0.xyz, W2.xyz and the radii in steps 1 to 3
      // Past step 3 the adders only serve transforms, so the world subtrahend may stay on P1.r.
      subtrahend_origin <= next_issue.valid;
      subtrahend_radius <= !start && next_step >= 8'd3;

      // Multipliers
      multiplying <= upcoming.valid;
      multiplicand_difference <= upcoming.valid && upcoming.kind == KIND_TRANSFORM;

      if (start) begin
        upcoming_other_context <= 3'd0;
        upcoming_other_term <= 2'd0;
        finished_other_context <= 3'd0;
        finished_other_term <= 2'd0;
      end
      if (next_upcoming.other) begin
        {upcoming_other_context, upcoming_other_term} <= {upcoming_other_context, upcoming_other_term} + 5'd1;
      end
      if (next_finished.other) begin
        {finished_other_context, finished_other_term} <= {finished_other_context, finished_other_term} + 5'd1;
      end
    end
  end

  // Window and world points

  // Each slot holds P0, P1, P2 at start and W0, W1, W2 once the world adds return. The xyz
  // slots are free once the last transform has started. Slots 0 to 5 (W0.xyz, W1.xyz) then
  // keep X and Y of the last context, and slots 6 to 8 (W2.xyz) the multiplicands of the
  // distance and blend products.
  logic [31:0]         point [3][4];
  logic [CONTEXTS-1:0] active_register;

  // Differences W - o of the transforms, or sums of the world points
  // The minuend is loaded one step ahead, from the window for the first world add. X0 of the
  // first block starts in the step after W0 returns, so its minuend is taken from the adder
  // output rather than from the point slots. In idle steps the minuend register keeps the
  // last result, which an f2 needs one step later.

  logic [31:0] minuend [3];
  logic [31:0] subtrahend [3];
  logic [31:0] difference [3];
  logic [31:0] result;
  logic [7:0]  world_step;

  assign world_step = step - 8'(ADD_LATENCY);

  always_ff @(posedge clk) begin
    for (int component = 0; component < 3; component++) begin
      if (start) begin
        minuend[component] <= window[32*component +: 32];
      end else if (next_issue.valid && next_issue.point == 2'd0 && world_step == 8'd1) begin
        minuend[component] <= half(difference[component]);
      end else if (next_issue.valid) begin
        minuend[component] <= point[next_issue.point][component];
      end else if (step == 8'd1) begin
        minuend[component] <= point[2][component];
      end else if (step == 8'd2) begin
        minuend[component] <= point[(component == 0) ? 0 : 2][3];
      end else begin
        minuend[component] <= result;
      end
    end
  end

  always_comb begin
    for (int component = 0; component < 3; component++) begin
      subtrahend[component] = subtrahend_radius ? point[1][3] : point[1][component];
      if (subtrahend_origin) begin
        subtrahend[component] = negate(context_frame[32*component +: 32]);
      end
    end
  end

  for (genvar component = 0; component < 3; component++) begin : subtract
    ciu_fp_add u_subtract (
      .clk(clk),
      .reset(reset),
      .in_valid(running),
      .a(minuend[component]),
      .b(subtrahend[component]),
      .out_valid(),
      .result(difference[component])
    );
  end

  // Stored X and Y
  // Contexts before the last keep theirs in transformed, the last one in point slots 0 to 5.
  logic [31:0] transformed [CONTEXTS-1][6];

  function automatic logic [31:0] stored(input logic [2:0] context_index, input logic [2:0] slot);
    logic [31:0] value;
    value = point[slot / 3][slot % 3];
    if (int'(context_index) < CONTEXTS - 1) begin
      value = transformed[context_index][slot];
    end
    return value;
  endfunction

  logic [2:0]  finished_slot;
  logic        finished_stored;

  assign finished_slot = 3'(2 * finished.left) + 3'(finished.right);
  assign finished_stored = finished.valid && finished.kind == KIND_TRANSFORM && finished.right != 2'd2;

  always_ff @(posedge clk) begin
    if (finished_stored && int'(finished.context_index) < CONTEXTS - 1) begin
      transformed[finished.context_index][finished_slot] <= result;
    end
  end

  // Capture the window, replace P0 and P2 by W0 and W2, then reuse the xyz slots
  logic [2:0] upcoming_context;
  logic [1:0] upcoming_left;
  logic [1:0] upcoming_right;

  assign upcoming_context = upcoming.context_index;
  assign upcoming_left = upcoming.left;
  assign upcoming_right = upcoming.right;

  always_ff @(posedge clk) begin
    if (start) begin
      active_register <= active;
      for (int point_index = 0; point_index < 3; point_index++) begin
        for (int component = 0; component < 4; component++) begin
          point[point_index][component] <= window[128*point_index+32*component +: 32];
        end
      end
    end else if (running) begin
      if (world_step == 8'd1 || world_step == 8'd2) begin
        for (int component = 0; component < 3; component++) begin
          point[(world_step == 8'd1) ? 0 : 2][component] <= half(difference[component]);
        end
      end
      if (world_step == 8'd3) begin
        point[0][3] <= half(difference[0]);
        point[2][3] <= half(difference[1]);
      end
      if (finished_stored && int'(finished.context_index) == CONTEXTS - 1) begin
        point[finished_slot / 3][finished_slot % 3] <= result;
      end
      if (upcoming.valid && upcoming.kind == KIND_DISTANCE) begin
        point[2][0] <= stored(upcoming_context, 3'(2 * upcoming_right));
        point[2][1] <= stored(upcoming_context, 3'(2 * upcoming_right + 1));
        point[2][2] <= point[upcoming_right][3];
      end
      if (upcoming.valid && upcoming.kind == KIND_BLEND) begin
        point[2][0] <= FP_ONE_THIRD;
        point[2][1] <= FP_TWO_THIRDS;
        point[2][2] <= FP_ZERO;
      end
    end
  end

  // Largest exponent field of the world radii, for the depth window of the segment's tests
  // It is taken in step ADD_LATENCY + 4, once W0.r and W2.r are in place. The block converter
  // reads it for the previous segment up to cycle 7 of the slot (six contexts), so it must not
  // change earlier.
  logic [7:0] radius_largest;

  always_comb begin
    radius_largest = point[0][3][30:23];
    for (int point_index = 1; point_index < 3; point_index++) begin
      if (point[point_index][3][30:23] > radius_largest) begin
        radius_largest = point[point_index][3][30:23];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running && world_step == 8'd4) begin
      radius_exponent <= radius_largest;
    end
  end

  // Held factors
  // Every product takes its factors from held_factor, loaded one step ahead. The rows e1 and
  // e2 come from the frame while it still shows the transform's context. The frame has moved
  // on when the Z transforms of a block reach the products, so n is loaded once, in the
  // block's idle step, ahead of Z1, and kept for Z0 and Z2. An f2 takes g02 from the
  // previous result and g11 from the current one.
  logic [31:0] held_factor [3];

  always_ff @(posedge clk) begin
    if (upcoming.valid) begin
      case (upcoming.kind)
        KIND_TRANSFORM: begin
          if (upcoming_right != 2'd2 || upcoming_left == 2'd1) begin
            for (int component = 0; component < 3; component++) begin
              held_factor[component] <= context_frame[96 + 96*upcoming_right + 32*component +: 32];
            end
          end
        end
        KIND_DISTANCE: begin
          held_factor[0] <= stored(upcoming_context, 3'(2 * upcoming_left));
          held_factor[1] <= stored(upcoming_context, 3'(2 * upcoming_left + 1));
          held_factor[2] <= negate(point[upcoming_left][3]);
        end
        default: begin
          held_factor[0] <= minuend[0];
          held_factor[1] <= result;
          held_factor[2] <= FP_ZERO;
        end
      endcase
    end
  end

  // Products

  logic [31:0] multiplicand [3];

  always_comb begin
    for (int component = 0; component < 3; component++) begin
      multiplicand[component] = multiplicand_difference ? difference[component] : point[2][component];
    end
  end

  ciu_dot3 u_dot3 (
    .clk(clk),
    .reset(reset),
    .in_valid(multiplying),
    .a0(held_factor[0]),
    .a1(held_factor[1]),
    .a2(held_factor[2]),
    .b0(multiplicand[0]),
    .b1(multiplicand[1]),
    .b2(multiplicand[2]),
    .out_valid(),
    .result(result)
  );

  // Stream the coefficients of active contexts

  logic       emit;
  logic [2:0] index;

  always_comb begin
    emit = 1'b1;
    index = 3'd0;
    case (finished.kind)
      KIND_TRANSFORM: begin
        emit = (finished.right == 2'd2);
        index = 3'd5 + 3'(finished.left);
      end
      KIND_DISTANCE: begin
        case ({finished.left, finished.right})
          4'b0000: index = 3'd0;
          4'b0001: index = 3'd1;
          4'b0110: index = 3'd3;
          4'b1010: index = 3'd4;
          default: emit = 1'b0;
        endcase
      end
      default: index = 3'd2;
    endcase
  end

  assign coef_valid = finished.valid & emit & active_register[finished.context_index];
  assign coef_context = finished.context_index;
  assign coef_index = index;
  assign coef_value = result;

endmodule
