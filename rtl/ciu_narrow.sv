// Narrowing loop

module ciu_narrow
  import ciu_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic [STEP_LIMIT_WIDTH-1:0]    step_count,
  input  logic [TOLERANCE_WIDTH-1:0]     tolerance,
  input  logic                           entry_valid,
  input  logic [CONTEXT_INDEX_WIDTH-1:0] entry_context,
  input  logic [4:0][FIXED_WIDTH-1:0]    entry_f,
  input  logic [2:0][FIXED_WIDTH-1:0]    entry_z,
  input  logic [EXPONENT_WIDTH-1:0]      entry_ef,
  input  logic [EXPONENT_WIDTH-1:0]      entry_ez,
  input  logic [FIXED_WIDTH-1:0]         entry_zlim,
  output logic                           exit_valid,
  output logic [CONTEXT_INDEX_WIDTH-1:0] exit_context,
  output logic [1:0]                     exit_status,
  output logic [POSITION_WIDTH-1:0]      exit_a,
  output logic [POSITION_WIDTH-1:0]      exit_clamp,
  output logic [3:0]                     exit_level,
  output logic [4:0][FIXED_WIDTH-1:0]    exit_f,
  output logic [2:0][FIXED_WIDTH-1:0]    exit_z,
  output logic [FIXED_WIDTH-1:0]         exit_fmin,
  output logic [FIXED_WIDTH-1:0]         exit_zmin,
  output logic [U_WIDTH-1:0]             exit_u,
  output logic [EXPONENT_WIDTH-1:0]      exit_ef,
  output logic [EXPONENT_WIDTH-1:0]      exit_ez,
  output logic                           busy
);

  localparam int DIVISOR_WIDTH = FIXED_WIDTH + 1;
  localparam int WIDE = FIXED_WIDTH + 4;

  typedef logic signed [FIXED_WIDTH-1:0] fixed_t;
  typedef logic signed [WIDE-1:0]        wide_t;

  typedef struct packed {
    logic                           valid;
    logic [CONTEXT_INDEX_WIDTH-1:0] context_index;
    fixed_t [4:0]                   f;
    fixed_t [2:0]                   z;
    logic [DIVISOR_WIDTH-1:0]       remainder;
  } carry_t;

  typedef struct packed {
    logic [1:0]               digit;
    logic [DIVISOR_WIDTH-1:0] remainder;
  } digit_t;

  // Return floor((x + y) / 2)
  function automatic fixed_t average(input fixed_t x, input fixed_t y);
    logic signed [FIXED_WIDTH:0] sum;
    sum = {x[FIXED_WIDTH-1], x} + {y[FIXED_WIDTH-1], y};
    return fixed_t'(sum >>> 1);
  endfunction

  // Return x + 2y + z less the rounding losses of the averages (x, y) and (y, z); shifted right by
  // two places it gives the average of those two averages
  function automatic wide_t second_sum(input fixed_t x, input fixed_t y, input fixed_t z);
    logic [1:0] loss;

    // Widen the low bits by concatenation. Yosys (read_slang) sign-extends a bit of a signed
    // typedef in a cast or a wider assignment, which would count a loss of one as three.
    loss = {1'b0, x[0] ^ y[0]} + {1'b0, y[0] ^ z[0]};
    return wide_t'(x) + (wide_t'(y) <<< 1) + wide_t'(z) - wide_t'(loss);
  endfunction

  // Return 1 when the value is zero or negative
  function automatic logic not_positive(input fixed_t x);
    return x[FIXED_WIDTH-1] | (x == '0);
  endfunction

  // Return the smaller value
  function automatic fixed_t least(input fixed_t x, input fixed_t y);
    return (y < x) ? y : x;
  endfunction

  // Return the smallest of three values, comparing every pair at once
  function automatic fixed_t least_of_three(input fixed_t x, input fixed_t y, input fixed_t z);
    fixed_t smallest;
    smallest = x;
    if ((z < x) && (z < y)) begin
      smallest = z;
    end else if (y < x) begin
      smallest = y;
    end
    return smallest;
  endfunction

  // Per-context state; only the coefficients, the quotient remainder and the later quotient
  // digits travel in the loop. A position or clamp stays below 2^16, so its bit 16 is not kept.
  logic [NUM_CONTEXTS-1:0][FIXED_WIDTH-1:0]    zlim;
  logic [NUM_CONTEXTS-1:0][EXPONENT_WIDTH-1:0] ef;
  logic [NUM_CONTEXTS-1:0][EXPONENT_WIDTH-1:0] ez;
  logic [NUM_CONTEXTS-1:0][POSITION_WIDTH-2:0] position;
  logic [NUM_CONTEXTS-1:0][3:0]                level;
  logic [NUM_CONTEXTS-1:0][POSITION_WIDTH-2:0] clamp;
  logic [NUM_CONTEXTS-1:0][1:0]                status;
  logic [NUM_CONTEXTS-1:0][3:0]                rounds;
  logic [NUM_CONTEXTS-1:0]                     applied;
  logic [NUM_CONTEXTS-1:0][DIVISOR_WIDTH-1:0]  divisor;
  logic [NUM_CONTEXTS-1:0][DIVISOR_WIDTH+1:0]  triple;
  logic [NUM_CONTEXTS-1:0][1:0]                quotient_first;

  // Set-aside bound per context: the least F and Z over the halves set aside. The round that
  // finishes a test folds its kept interval in, so the bound is then the candidate's F and Z.
  // Every half that survives has a least F of 0 or less, so a positive F marks an empty bound.
  // The last value of a half, b01234, is folded into F one cycle later from the loop register,
  // and F4 of a kept interval at the exit.
  logic [NUM_CONTEXTS-1:0][FIXED_WIDTH-1:0]    aside_f;
  logic [NUM_CONTEXTS-1:0][FIXED_WIDTH-1:0]    aside_z;

  // Loop registers: stage 0 holds two subdivision levels, stages 1 to 7 the plain test
  carry_t [7:1]                   stage;
  logic [1:0]                     digits_2;
  logic [3:0]                     digits_3;
  logic [5:0]                     digits_4;
  logic [7:0]                     digits_5;
  logic [9:0]                     digits_6;
  logic [11:0]                    digits_7;
  logic [13:0]                    digits_0;
  logic [NUM_CONTEXTS-1:0]        select_6;
  logic [5:0]                     larger_7;
  logic                           left_fit_7;
  logic                           right_fit_7;
  logic                           finishing_7;
  logic                           stepping_7;
  logic                           valid_0;
  logic [CONTEXT_INDEX_WIDTH-1:0] context_0;
  logic                           finishing_0;
  logic                           stepping_0;
  logic                           newton_0;
  logic                           left_fit_0;
  logic                           right_fit_0;
  fixed_t                         b01234_0;
  logic                           bound_low_0;
  logic                           blocked_0;
  logic                           covered_0;
  wide_t                          bound_0;
  fixed_t [6:0]                   f_0;
  fixed_t [4:0]                   z_0;
  logic                           finishing_1;
  logic                           aside_1;
  logic                           aside_left_1;

  // Stage 7: steepest pair, depth and end tests of both halves, seventh quotient digit

  carry_t                         next;
  logic [5:0]                     larger_next;
  logic [1:0]                     z_low_1;
  logic [1:0]                     z_carry_1;
  logic                           z_carry_2;
  wide_t [4:0]                    z_scaled;
  logic [3:0]                     level_7;
  logic [POSITION_WIDTH-1:0]      start_7;
  logic [POSITION_WIDTH-1:0]      left_end;
  logic [POSITION_WIDTH-1:0]      right_end;
  logic [POSITION_WIDTH-1:0]      newton_coarse;
  wide_t                          z_error;
  wide_t                          depth_limit;
  logic                           left_near;
  logic                           right_near;
  logic                           left_depth;
  logic                           right_depth;
  logic                           left_open;
  logic                           right_open;
  logic [FIXED_WIDTH-1:0]         zlim_7;
  logic [POSITION_WIDTH-1:0]      clamp_7;
  logic [1:0]                     digit_7;
  logic                           applied_7;
  logic [3:0]                     rounds_7;
  logic [1:0]                     status_7;

  // Read the context of stage 6 through its own one-hot copy of the index, which has a large fanout
  always_comb begin
    level_7 = '0;
    start_7 = '0;
    zlim_7 = '0;
    clamp_7 = '0;
    digit_7 = '0;
    applied_7 = 1'b0;
    rounds_7 = '0;
    status_7 = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      level_7 = level_7 | (select_6[c] ? level[c] : '0);
      start_7 = start_7 | (select_6[c] ? position[c] : '0);
      zlim_7 = zlim_7 | (select_6[c] ? zlim[c] : '0);
      clamp_7 = clamp_7 | (select_6[c] ? clamp[c] : '0);
      digit_7 = digit_7 | (select_6[c] ? quotient_first[c] : '0);
      applied_7 = applied_7 | (select_6[c] & applied[c]);
      rounds_7 = rounds_7 | (select_6[c] ? rounds[c] : '0);
      status_7 = status_7 | (select_6[c] ? status[c] : '0);
    end
  end

  always_comb begin
    next = stage[6];

    // Compare every pair of differences F[i] - F[i+1] without forming them
    larger_next[0] = (wide_t'(next.f[0]) - (wide_t'(next.f[1]) <<< 1) + wide_t'(next.f[2])) >= 0;
    larger_next[1] = (wide_t'(next.f[0]) - wide_t'(next.f[1]) - wide_t'(next.f[2]) + wide_t'(next.f[3])) >= 0;
    larger_next[2] = (wide_t'(next.f[0]) - wide_t'(next.f[1]) - wide_t'(next.f[3]) + wide_t'(next.f[4])) >= 0;
    larger_next[3] = (wide_t'(next.f[1]) - (wide_t'(next.f[2]) <<< 1) + wide_t'(next.f[3])) >= 0;
    larger_next[4] = (wide_t'(next.f[1]) - wide_t'(next.f[2]) - wide_t'(next.f[3]) + wide_t'(next.f[4])) >= 0;
    larger_next[5] = (wide_t'(next.f[2]) - (wide_t'(next.f[3]) <<< 1) + wide_t'(next.f[4])) >= 0;

    // Find the rounding losses of the z averages from the low bits
    for (int i = 0; i < 2; i++) begin
      {z_low_1[i], z_carry_1[i]} = 2'(next.z[i][1:0]) + 2'(next.z[i + 1][1:0]);
    end
    z_carry_2 = z_low_1[0] ^ z_low_1[1];

    // Scale the z points to exact integers: z0, z01, z012, z12, z2
    z_scaled[0] = wide_t'(next.z[0]);
    z_scaled[1] = wide_t'(next.z[0]) + wide_t'(next.z[1]) - wide_t'(z_carry_1[0]);
    z_scaled[2] = wide_t'(next.z[0]) + (wide_t'(next.z[1]) <<< 1) + wide_t'(next.z[2])
                - wide_t'(z_carry_1[0]) - wide_t'(z_carry_1[1]) - (wide_t'(z_carry_2) <<< 1);
    z_scaled[3] = wide_t'(next.z[1]) + wide_t'(next.z[2]) - wide_t'(z_carry_1[1]);
    z_scaled[4] = wide_t'(next.z[2]);

    // Test both z halves against the depth window, each point at its own scale
    z_error = wide_t'({1'b0, level_7}) + 2;
    depth_limit = wide_t'($signed({1'b0, zlim_7}));
    left_near = (z_scaled[0] + z_error >= 0) | (z_scaled[1] + (z_error <<< 1) >= 0) | (z_scaled[2] + (z_error <<< 2) >= 0);
    right_near = (z_scaled[2] + (z_error <<< 2) >= 0) | (z_scaled[3] + (z_error <<< 1) >= 0) | (z_scaled[4] + z_error >= 0);
    left_depth = (z_scaled[0] <= depth_limit) | (z_scaled[1] <= (depth_limit <<< 1)) | (z_scaled[2] <= (depth_limit <<< 2));
    right_depth = (z_scaled[2] <= (depth_limit <<< 2)) | (z_scaled[3] <= (depth_limit <<< 1)) | (z_scaled[4] <= depth_limit);

    // Compare both half ends with the clamp and with the last Newton bound. Both ends are
    // multiples of 2^(15 - k), so only the bound's first digit can change the outcome.
    left_end = start_7 | (POSITION_WIDTH'(1) << (4'd15 - level_7));
    right_end = start_7 + (POSITION_WIDTH'(1) << (5'd16 - {1'b0, level_7}));
    newton_coarse = (start_7 & ~(POSITION_WIDTH'(1) << (5'd16 - {1'b0, level_7})))
                  | POSITION_WIDTH'({digit_7, 14'd0} >> (level_7 - 4'd1));
    left_open = (left_end > clamp_7) & (~applied_7 | (left_end > newton_coarse));
    right_open = (right_end > clamp_7) & (~applied_7 | (right_end > newton_coarse));
  end

  digit_t [8:2] digit_next;

  always_ff @(posedge clk) begin
    stage[7].valid <= stage[6].valid & ~reset;
    stage[7].context_index <= stage[6].context_index;
    stage[7].f <= stage[6].f;
    stage[7].z <= stage[6].z;
    stage[7].remainder <= digit_next[7].remainder;
    larger_7 <= larger_next;
    finishing_7 <= rounds_7 == step_count;
    stepping_7 <= stage[6].valid & (rounds_7 != step_count) & (status_7 == STATUS_LIVE);
    left_fit_7 <= left_open & left_near & left_depth;
    right_fit_7 <= right_open & right_near & right_depth;
  end

  // Stage 0: two subdivision levels, Newton bound, last quotient digit

  carry_t                         last;
  logic [CONTEXT_INDEX_WIDTH-1:0] last_context;
  logic                           last_finishing;
  logic                           last_stepping;
  fixed_t                         b01;
  fixed_t                         b34;
  fixed_t                         z01;
  fixed_t                         z12;
  logic [3:0]                     steepest;
  wide_t                          upper;
  wide_t                          lower;
  fixed_t                         b012_next;
  fixed_t                         b123_next;
  fixed_t                         b234_next;
  wide_t                          sum_01234_next;
  wide_t                          bound_next;

  always_comb begin
    last = stage[7];
    last_context = last.context_index;
    last_finishing = finishing_7;
    last_stepping = stepping_7;
    b01 = average(last.f[0], last.f[1]);
    b34 = average(last.f[3], last.f[4]);
    z01 = average(last.z[0], last.z[1]);
    z12 = average(last.z[1], last.z[2]);
    b012_next = fixed_t'(second_sum(last.f[0], last.f[1], last.f[2]) >>> 2);
    b123_next = fixed_t'(second_sum(last.f[1], last.f[2], last.f[3]) >>> 2);
    b234_next = fixed_t'(second_sum(last.f[2], last.f[3], last.f[4]) >>> 2);
    sum_01234_next = second_sum(b012_next, b123_next, b234_next);

    // Take the steepest pair found in stage 7
    steepest[0] = larger_7[0] & larger_7[1] & larger_7[2];
    steepest[1] = ~larger_7[0] & larger_7[3] & larger_7[4];
    steepest[2] = ~larger_7[1] & ~larger_7[3] & larger_7[5];
    steepest[3] = ~larger_7[2] & ~larger_7[4] & ~larger_7[5];
    upper = '0;
    lower = '0;
    for (int i = 0; i < 4; i++) begin
      upper = upper | (steepest[i] ? wide_t'(last.f[i]) : '0);
      lower = lower | (steepest[i] ? wide_t'(last.f[i + 1]) : '0);
    end
    bound_next = upper - lower + wide_t'({level[last_context], 1'b1});
  end

  always_ff @(posedge clk) begin
    valid_0 <= last.valid & ~reset;
    context_0 <= last_context;
    finishing_0 <= last_finishing;
    stepping_0 <= last_stepping;
    newton_0 <= last_stepping & ~last.f[0][FIXED_WIDTH-1] & (last.f[0] != '0);
    left_fit_0 <= left_fit_7;
    right_fit_0 <= right_fit_7;

    // Form a stepping test's last split point a stage early, since its sign selects most of
    // stage 1. A test that does not step ignores it.
    b01234_0 <= fixed_t'(sum_01234_next >>> 2);
    bound_0 <= bound_next;

    // Form Newton's outcome for the half choice here as well: F0 against two and four bounds
    bound_low_0 <= bound_next <= 0;
    blocked_0 <= (wide_t'(last.f[0]) - (bound_next <<< 1)) >= 0;
    covered_0 <= (wide_t'(last.f[0]) - (bound_next <<< 2)) >= 0;
    f_0[0] <= last.f[0];
    f_0[5] <= b34;
    f_0[6] <= last.f[4];
    z_0[0] <= last.z[0];
    z_0[3] <= z12;
    z_0[4] <= last.z[2];

    // A test that does not step keeps its plain coefficients
    if (last_stepping) begin
      f_0[1] <= b01;
      f_0[2] <= b012_next;
      f_0[3] <= b123_next;
      f_0[4] <= b234_next;
      z_0[1] <= z01;
      z_0[2] <= fixed_t'(second_sum(last.z[0], last.z[1], last.z[2]) >>> 2);
    end else begin
      f_0[1] <= last.f[1];
      f_0[2] <= last.f[2];
      f_0[3] <= last.f[3];
      f_0[4] <= last.f[4];
      z_0[1] <= last.z[1];
      z_0[2] <= last.z[2];
    end
  end

  // Stage 1: last subdivision levels, sign tests, Newton outcome, half choice, set-aside bound

  fixed_t                    b012;
  fixed_t                    b123;
  fixed_t                    b234;
  fixed_t                    b0123;
  fixed_t                    b1234;
  fixed_t                    b01234;
  logic                      left_sign;
  logic                      right_sign;
  logic [POSITION_WIDTH-1:0] position_0;
  logic [3:0]                level_0;
  logic [POSITION_WIDTH-1:0] half_1;
  wide_t                     f0_wide;
  wide_t [3:1]               minus;
  logic [3:1]                covered;
  logic                      newton_dead;
  logic                      left_blocked;
  logic [1:0]                digit_1;
  logic [DIVISOR_WIDTH-1:0]  remainder_1;
  logic                      left_keep;
  logic                      right_keep;
  logic                      keep_right;
  logic                      step_dead;
  fixed_t                    z_left_pair;
  fixed_t                    z_left_low;
  fixed_t                    z_right_pair;
  fixed_t                    z_right_low;
  logic                      right_below_middle;
  logic                      right_nearer;
  logic                      aside_0;
  logic                      fold_0;
  logic                      take_left;
  logic                      aside_held;
  fixed_t                    f_left_early;
  fixed_t                    f_right_early;
  fixed_t                    f_left_middle;
  fixed_t                    f_aside;
  fixed_t                    z_aside;
  fixed_t                    z_bound;
  logic                      z_left_below;
  logic                      z_right_below;
  logic                      z_middle_below;
  logic                      z_taken;
  logic                      clamp_raised;
  fixed_t [4:0]              f_next;
  fixed_t [2:0]              z_next;
  logic [POSITION_WIDTH-1:0] newton_end;
  logic [POSITION_WIDTH-1:0] position_next;
  logic [3:0]                level_next;
  logic [POSITION_WIDTH-1:0] clamp_next;
  logic [1:0]                status_next;
  logic [3:0]                rounds_next;
  logic                      applied_next;
  fixed_t                    aside_f_next;
  fixed_t                    aside_z_next;

  always_comb begin
    position_0 = position[context_0];
    level_0 = level[context_0];
    b012 = f_0[2];
    b123 = f_0[3];
    b234 = f_0[4];
    b0123 = average(b012, b123);
    b1234 = average(b123, b234);
    b01234 = b01234_0;

    // Test the signs of both halves
    left_sign = not_positive(f_0[0]) | not_positive(f_0[1]) | not_positive(b012)
              | not_positive(b0123) | not_positive(b01234);
    right_sign = not_positive(b01234) | not_positive(b1234) | not_positive(b234)
               | not_positive(f_0[5]) | not_positive(f_0[6]);
    half_1 = POSITION_WIDTH'(1) << (4'd15 - level_0);

    // Compare F0 with one to three bounds for the first digit. The blocked left half and the
    // death come from stage 0.
    f0_wide = wide_t'(f_0[0]);
    for (int j = 1; j < 4; j++) begin
      minus[j] = f0_wide - wide_t'(j) * bound_0;
      covered[j] = ~minus[j][WIDE-1];
    end
    newton_dead = newton_0 & (bound_low_0 | covered_0);
    left_blocked = newton_0 & blocked_0;
    if (covered[3]) begin
      digit_1 = 2'd3;
      remainder_1 = minus[3][DIVISOR_WIDTH-1:0];
    end else if (covered[2]) begin
      digit_1 = 2'd2;
      remainder_1 = minus[2][DIVISOR_WIDTH-1:0];
    end else if (covered[1]) begin
      digit_1 = 2'd1;
      remainder_1 = minus[1][DIVISOR_WIDTH-1:0];
    end else begin
      digit_1 = 2'd0;
      remainder_1 = f0_wide[DIVISOR_WIDTH-1:0];
    end

    // Find the least z of each half. The right half is nearer when its least z is smaller, which is
    // decided from the pairs because it selects most of the stage.
    z_left_pair = least(z_0[0], z_0[1]);
    z_left_low = least(z_left_pair, z_0[2]);
    z_right_pair = least(z_0[3], z_0[4]);
    right_below_middle = z_right_pair < z_0[2];
    z_right_low = right_below_middle ? z_right_pair : z_0[2];
    right_nearer = (z_right_pair < z_left_pair) & right_below_middle;

    // Keep the nearer half when both survive, and set the other aside
    left_keep = left_fit_0 & left_sign & ~left_blocked;
    right_keep = right_fit_0 & right_sign;
    keep_right = right_keep & (~left_keep | right_nearer);
    step_dead = newton_dead | ~(left_keep | right_keep);
    aside_0 = stepping_0 & ~newton_dead & left_keep & right_keep;

    // Fold a finishing test's kept interval in through the left-half path, whose values are then
    // F0 to F3 and Z0 to Z2
    fold_0 = finishing_0 & (status[context_0] != STATUS_DEAD);
    take_left = right_nearer | finishing_0;
    f_next = f_0[4:0];
    z_next = z_0[2:0];
    if (stepping_0) begin
      if (keep_right) begin
        f_next = {f_0[6], f_0[5], b234, b1234, b01234};
        z_next = z_0[4:2];
      end else begin
        f_next = {b01234, b0123, f_0[2], f_0[1], f_0[0]};
      end
    end

    // Fold the least f of each half into the bound except b01234, the deepest sum, which follows
    // in the next cycle. A fold takes F0 to F3 here. The bound, read through the context index, and
    // b1234 or b0123, which pass an adder, arrive last, so they meet the least of the loop
    // register's values in a single comparison.
    aside_held = not_positive(fixed_t'(aside_f[context_0]));
    f_left_early = least_of_three(f_0[0], f_0[1], f_0[2]);
    f_right_early = least_of_three(f_0[4], f_0[5], f_0[6]);
    f_left_middle = finishing_0 ? f_0[3] : b0123;
    f_aside = least_of_three(f_right_early, fixed_t'(aside_f[context_0]), b1234);
    if (take_left) begin
      f_aside = least_of_three(f_left_early, fixed_t'(aside_f[context_0]), f_left_middle);
    end

    // Take the least z when it is below the bound's, or for the first half. Both halves are
    // compared before the choice, each through its pair and the shared middle value.
    z_aside = take_left ? z_left_low : z_right_low;
    z_bound = fixed_t'(aside_z[context_0]);
    z_left_below = z_left_pair < z_bound;
    z_right_below = z_right_pair < z_bound;
    z_middle_below = z_0[2] < z_bound;
    z_taken = ~aside_held | z_middle_below | (take_left ? z_left_below : z_right_below);

    // Finish the last step's clamp now that its final digit is known
    newton_end = (position_0 & ~(POSITION_WIDTH'(1) << (5'd16 - {1'b0, level_0})))
               | POSITION_WIDTH'({quotient_first[context_0], digits_0} >> (level_0 - 4'd1));
    clamp_raised = applied[context_0] & (newton_end > clamp[context_0]);

    // Form the next state of the context once. A test that dies in the split keeps its position,
    // and its Newton clamp is raised in the next round as for a live one, because a dead test with
    // a bound takes its u from them. Newton kills a test only in its first step, before any bound,
    // since every kept half has an F of 0 or less.
    position_next = position_0;
    level_next = level_0;
    clamp_next = clamp_raised ? newton_end : clamp[context_0];
    status_next = status[context_0];
    rounds_next = finishing_0 ? rounds[context_0] : rounds[context_0] + 4'd1;
    applied_next = finishing_0 & applied[context_0];
    if (stepping_0) begin
      applied_next = newton_0 & ~newton_dead;
      level_next = level_0 + 4'd1;
      if (keep_right) begin
        position_next = position_0 | half_1;
      end
      if (step_dead) begin
        status_next = STATUS_DEAD;
      end else if ({1'b0, tolerance} >= half_1) begin
        status_next = STATUS_DONE;
      end
    end
    aside_f_next = fixed_t'(aside_f[context_0]);
    aside_z_next = z_bound;
    if (aside_0 || fold_0) begin
      aside_f_next = f_aside;
      if (z_taken) begin
        aside_z_next = z_aside;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage[1].valid <= valid_0 & ~reset;
    stage[1].context_index <= context_0;
    stage[1].f <= f_next;
    stage[1].z <= z_next;
    stage[1].remainder <= remainder_1;
    finishing_1 <= finishing_0;
    aside_1 <= aside_0 & ~reset;
    aside_left_1 <= aside_0 & right_nearer;
  end

  // Stage 2: fold b01234 of the half set aside, which is also the kept half's end in the loop
  // register: F0 when the left half was set aside, else F4. The exit compares F4 through the same
  // comparator.
  logic [CONTEXT_INDEX_WIDTH-1:0] aside_context;
  fixed_t                         f_last;
  logic                           f_last_below;
  logic                           f_last_lower;
  fixed_t                         f_last_next;

  assign aside_context = stage[1].context_index;

  always_comb begin
    f_last = aside_left_1 ? stage[1].f[0] : stage[1].f[4];
    f_last_below = f_last < fixed_t'(aside_f[aside_context]);
    f_last_lower = aside_1 & f_last_below;
    f_last_next = f_last_lower ? f_last : fixed_t'(aside_f[aside_context]);
  end

  // Stages 2 to 7 and 0: quotient digits, loop entry in stage 6

  for (genvar i = 2; i < 9; i++) begin : g_digit
    localparam int FROM = (i == 8) ? 7 : i - 1;

    logic [DIVISOR_WIDTH-1:0] divisor_read;
    logic [DIVISOR_WIDTH+1:0] triple_read;

    // Read the divisor through a decoded index, one AND-OR per bit
    always_comb begin
      divisor_read = '0;
      triple_read = '0;
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (stage[FROM].context_index == CONTEXT_INDEX_WIDTH'(c)) begin
          divisor_read = divisor_read | divisor[c];
          triple_read = triple_read | triple[c];
        end
      end
    end

    ciu_narrow_divide #(.WIDTH(DIVISOR_WIDTH)) u_digit (
      .remainder_in(stage[FROM].remainder),
      .divisor(divisor_read),
      .divisor_triple(triple_read),
      .digit(digit_next[i].digit),
      .remainder_out(digit_next[i].remainder)
    );
  end

  always_ff @(posedge clk) begin
    stage[2].valid <= stage[1].valid & ~finishing_1 & ~reset;
    for (int i = 3; i < 6; i++) begin
      stage[i].valid <= stage[i - 1].valid & ~reset;
    end
    for (int i = 2; i < 6; i++) begin
      stage[i].context_index <= stage[i - 1].context_index;
      stage[i].f <= stage[i - 1].f;
      stage[i].z <= stage[i - 1].z;
    end
    for (int i = 2; i < 7; i++) begin
      stage[i].remainder <= digit_next[i].remainder;
    end

    // Enter a new test in place of the empty slot behind it
    stage[6].valid <= (stage[5].valid | entry_valid) & ~reset;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      select_6[c] <= entry_valid ? (entry_context == CONTEXT_INDEX_WIDTH'(c)) : (stage[5].context_index == CONTEXT_INDEX_WIDTH'(c));
    end
    if (entry_valid) begin
      stage[6].context_index <= entry_context;
      stage[6].f <= entry_f;
      stage[6].z <= entry_z;
    end else begin
      stage[6].context_index <= stage[5].context_index;
      stage[6].f <= stage[5].f;
      stage[6].z <= stage[5].z;
    end
  end

  // Per-context registers, clocked through gates of their own so that they need no hold
  // multiplexer: the depth limit and exponents on entry, the step state on entry or a step, and
  // the bound's F also for the fold of b01234
  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context
    logic entry_write;
    logic step_write;
    logic fold_write;
    logic entry_clk;
    logic step_clk;
    logic aside_clk;

    assign entry_write = entry_valid & (entry_context == CONTEXT_INDEX_WIDTH'(c));
    assign step_write = valid_0 & (context_0 == CONTEXT_INDEX_WIDTH'(c));
    assign fold_write = aside_1 & (aside_context == CONTEXT_INDEX_WIDTH'(c));

    ciu_clock_gate u_gate_entry (
      .clk(clk),
      .enable(entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    ciu_clock_gate u_gate_step (
      .clk(clk),
      .enable(entry_write | step_write),
      .test_enable(scan_en),
      .gated_clk(step_clk)
    );

    ciu_clock_gate u_gate_aside (
      .clk(clk),
      .enable(entry_write | step_write | fold_write),
      .test_enable(scan_en),
      .gated_clk(aside_clk)
    );

    // Take the test's depth limit and exponents
    always_ff @(posedge entry_clk) begin
      zlim[c] <= entry_zlim;
      ef[c] <= entry_ef;
      ez[c] <= entry_ez;
    end

    // Start a test or take its step. Entry leaves junk in the divisor, the first digit and the
    // bound's Z, which the first step and the first fold write before they are used.
    always_ff @(posedge step_clk) begin
      quotient_first[c] <= digit_1;
      divisor[c] <= bound_0[DIVISOR_WIDTH-1:0];
      triple[c] <= (DIVISOR_WIDTH+2)'(bound_0 + (bound_0 <<< 1));
      aside_z[c] <= aside_z_next;
      if (entry_write) begin
        position[c] <= '0;
        level[c] <= '0;
        clamp[c] <= '0;
        status[c] <= STATUS_LIVE;
        rounds[c] <= '0;
        applied[c] <= 1'b0;
      end else begin
        position[c] <= position_next[POSITION_WIDTH-2:0];
        level[c] <= level_next;
        clamp[c] <= clamp_next[POSITION_WIDTH-2:0];
        status[c] <= status_next;
        rounds[c] <= rounds_next;
        applied[c] <= applied_next;
      end
    end

    // Empty the bound on entry, fold a step's half into it, or fold b01234 one cycle later. The
    // step's value is selected last, because it arrives last.
    always_ff @(posedge aside_clk) begin
      if (step_write && !entry_write) begin
        aside_f[c] <= aside_f_next;
      end else if (entry_write) begin
        aside_f[c] <= FIXED_WIDTH'(1);
      end else begin
        aside_f[c] <= f_last_next;
      end
    end
  end

  // Carry the quotient digits after the first with the test, for the clamp of its next round
  always_ff @(posedge clk) begin
    digits_2 <= digit_next[2].digit;
    digits_3 <= {digits_2, digit_next[3].digit};
    digits_4 <= {digits_3, digit_next[4].digit};
    digits_5 <= {digits_4, digit_next[5].digit};
    digits_6 <= {digits_5, digit_next[6].digit};
    digits_7 <= {digits_6, digit_next[7].digit};
    digits_0 <= {digits_7, digit_next[8].digit};
  end

  // Exit, once the last clamp is final. The candidate is the bound with F4 of a kept interval,
  // and u the test's own max(a, c). A test that died with a bound exits LIVE, and one that died
  // without a bound has no candidate and exits DEAD.
  logic [CONTEXT_INDEX_WIDTH-1:0] exit_index;

  assign exit_index = stage[1].context_index;

  always_comb begin
    exit_fmin = aside_f[exit_index];
    if (status[exit_index] != STATUS_DEAD && f_last_below) begin
      exit_fmin = stage[1].f[4];
    end
    exit_zmin = aside_z[exit_index];
    exit_status = status[exit_index];
    if (status[exit_index] == STATUS_DEAD && not_positive(fixed_t'(aside_f[exit_index]))) begin
      exit_status = STATUS_LIVE;
    end
  end

  assign exit_valid = stage[1].valid & finishing_1;
  assign exit_context = exit_index;
  assign exit_u = (clamp[exit_index] > position[exit_index]) ? clamp[exit_index][U_WIDTH-1:0]
                                                            : position[exit_index][U_WIDTH-1:0];
  assign exit_a = position[exit_index];
  assign exit_clamp = clamp[exit_index];
  assign exit_level = level[exit_index];
  assign exit_f = stage[1].f;
  assign exit_z = stage[1].z;
  assign exit_ef = ef[exit_index];
  assign exit_ez = ez[exit_index];

  always_comb begin
    busy = valid_0;
    for (int i = 1; i < 8; i++) begin
      busy = busy | stage[i].valid;
    end
  end

endmodule
