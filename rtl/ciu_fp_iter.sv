// FP32 iterative unit

module ciu_fp_iter
  import ciu_fp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [1:0]  op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        busy,
  output logic        done,
  output logic [31:0] result
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    ITERATE,
    NORMALIZE,
    ROUND
  } state_t;

  state_t     state;
  logic [4:0] counter;

  // Working registers, shared by the operations
  // The first register ends with the significand, guard and sticky bits for rounding.
  logic        sign;
  logic [9:0]  exponent;
  logic        zero;
  logic        zero_sign;
  logic        subtract;
  logic [25:0] first;
  logic [25:0] second;
  logic [47:0] work;

  // Unpack the operands with subnormals read as zero
  // The caller holds op, a and b from start until done, so the unit keeps no copy.
  logic        a_zero;
  logic        b_zero;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_zero = (a_exponent == 8'd0);
  assign b_zero = (b_exponent == 8'd0);
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  // Order the addends

  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        swap;
  logic [30:0] larger;
  logic [30:0] smaller;
  logic [8:0]  exponent_difference;

  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];
  assign swap = b_magnitude > a_magnitude;
  assign larger = swap ? b_magnitude : a_magnitude;
  assign smaller = swap ? a_magnitude : b_magnitude;
  // The larger magnitude never has the smaller exponent, so the alignment shift needs only the
  // exponents and not the full comparison.
  assign exponent_difference = (a_exponent >= b_exponent) ? {1'b0, a_exponent} - {1'b0, b_exponent}
                                                          : {1'b0, b_exponent} - {1'b0, a_exponent};

  // Align and add

  logic [53:0] shift_field;
  logic [26:0] aligned;
  logic [27:0] addend;
  logic [28:0] carry_sum;

  assign shift_field = {second[23:0], 30'd0} >> counter;
  assign aligned = {shift_field[53:28], shift_field[27] | (shift_field[26:0] != 27'd0)};
  assign addend = subtract ? ~{1'b0, aligned} : {1'b0, aligned};
  assign carry_sum = {1'b0, first[23:0], 3'b000, 1'b1} + {addend, subtract};

  // Multiply four bits a step

  logic [27:0] multiple;
  logic [27:0] product_high;

  assign multiple = (second[0] ? 28'(first[23:0]) : 28'd0)
                  + (second[1] ? 28'(first[23:0]) << 1 : 28'd0)
                  + (second[2] ? 28'(first[23:0]) << 2 : 28'd0)
                  + (second[3] ? 28'(first[23:0]) << 3 : 28'd0);
  assign product_high = {4'd0, work[47:24]} + multiple;

  // Divide one bit a step

  logic [26:0] division_difference;
  logic        quotient_bit;

  assign division_difference = {1'b0, work[25:0]} - {3'b000, first[23:0]};
  assign quotient_bit = ~division_difference[26];

  // Take one root bit a step

  logic [27:0] root_candidate;
  logic [28:0] root_difference;
  logic        root_bit;

  assign root_candidate = {work[25:0], first[25:24]};
  assign root_difference = {1'b0, root_candidate} - {2'b00, second[24:0], 2'b01};
  assign root_bit = ~root_difference[28];

  // Normalize the sum

  logic [5:0]  leading_zeros;
  logic [27:0] normalized;

  ciu_fp_leading_zeros u_leading_zeros (
    .value({work[27:0], 4'b1111}),
    .count(leading_zeros)
  );

  assign normalized = work[27:0] << leading_zeros;

  // Sequence the operation

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
          end
        end

        SETUP: begin
          state <= ITERATE;
          work <= '0;
          second <= '0;
          case (op)
            OP_ADD: begin
              sign <= swap ? b[31] : a[31];
              exponent <= {2'b00, larger[30:23]};
              zero_sign <= a[31] & b[31];
              subtract <= a[31] ^ b[31];
              first <= {2'b00, (larger[30:23] != 8'd0), larger[22:0]};
              second <= {2'b00, (smaller[30:23] != 8'd0), smaller[22:0]};
              counter <= (exponent_difference > 9'd27) ? 5'd27 : exponent_difference[4:0];
            end
            OP_MUL: begin
              sign <= a[31] ^ b[31];
              exponent <= {2'b00, a_exponent} + {2'b00, b_exponent} - 10'd127;
              zero <= a_zero | b_zero;
              zero_sign <= a[31] ^ b[31];
              first <= {2'b00, a_significand};
              second <= {2'b00, b_significand};
              counter <= 5'd5;
            end
            OP_DIV: begin
              sign <= a[31] ^ b[31];
              zero <= a_zero;
              zero_sign <= a[31] ^ b[31];
              first <= {2'b00, b_significand};
              counter <= 5'd24;
              if (a_significand < b_significand) begin
                exponent <= {2'b00, a_exponent} - {2'b00, b_exponent} + 10'd126;
                work <= {23'd0, a_significand, 1'b0};
              end else begin
                exponent <= {2'b00, a_exponent} - {2'b00, b_exponent} + 10'd127;
                work <= {24'd0, a_significand};
              end
            end
            default: begin
              sign <= a[31];
              zero <= a_zero;
              zero_sign <= a[31];
              counter <= 5'd24;
              exponent <= ({2'b00, a_exponent} + 10'd127) >> 1;
              // An even biased exponent is an odd true one, so the radicand doubles
              if (!a_exponent[0]) begin
                first <= {a_significand, 2'b00};
              end else begin
                first <= {1'b0, a_significand, 1'b0};
              end
            end
          endcase
        end

        ITERATE: begin
          counter <= counter - 5'd1;
          if (counter == 5'd0) begin
            state <= NORMALIZE;
          end
          case (op)
            OP_ADD: begin
              work <= {20'd0, carry_sum[28:1]};
              state <= NORMALIZE;
            end
            OP_MUL: begin
              work <= {product_high, work[23:4]};
              second <= second >> 4;
            end
            OP_DIV: begin
              second <= {second[24:0], quotient_bit};
              if (quotient_bit) begin
                work <= {21'd0, division_difference[25:0], 1'b0};
              end else begin
                work <= {21'd0, work[25:0], 1'b0};
              end
            end
            default: begin
              second <= {second[24:0], root_bit};
              first <= first << 2;
              if (root_bit) begin
                work <= {20'd0, root_difference[27:0]};
              end else begin
                work <= {20'd0, root_candidate};
              end
            end
          endcase
        end

        NORMALIZE: begin
          state <= ROUND;
          case (op)
            OP_ADD: begin
              zero <= (work[27:0] == 28'd0);
              exponent <= exponent + 10'd1 - {4'd0, leading_zeros};
              first <= {normalized[27:3], normalized[2:0] != 3'd0};
            end
            OP_MUL: begin
              if (work[47]) begin
                exponent <= exponent + 10'd1;
                first <= {work[47:23], work[22:0] != 23'd0};
              end else begin
                first <= {work[46:22], work[21:0] != 22'd0};
              end
            end
            default: begin
              first <= {second[24:0], work[27:0] != 28'd0};
            end
          endcase
        end

        ROUND: begin
          state <= IDLE;
          done <= 1'b1;
          if (zero) begin
            result <= {zero_sign, 31'd0};
          end else begin
            result <= round_pack(sign, exponent, first[25:2], first[1], first[0]);
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

endmodule
