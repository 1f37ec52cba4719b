// Ray frame setup

module ciu_ray_setup
  import ciu_fp_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [95:0]  direction,
  input  logic [31:0]  t_max,
  output logic         busy,
  output logic         done,
  output logic [351:0] frame
);

  localparam int STEPS = 21;

  // Frame registers
  // The normal starts as the direction, zmax as t_max and the length turns into its inverse.
  // Scale holds the squared length, then den and then a.
  // Intermediate products stay in the unit's result register until the next step reads them.
  logic [31:0] normal_x;
  logic [31:0] normal_y;
  logic [31:0] normal_z;
  logic [31:0] zmax;
  logic [31:0] inverse_length;
  logic [31:0] scale;
  logic [31:0] cross_term;
  logic [31:0] e1_x;

  logic [4:0]  step;
  logic        running;
  logic        launch;
  logic        unit_done;
  logic [31:0] unit_result;

  // Frame sign from n.z, valid once step 10 has written it
  logic        negative;
  logic [31:0] sign_value;
  logic [31:0] signed_result;

  assign negative = normal_z[31];
  assign sign_value = negative ? FP_MINUS_ONE : FP_ONE;
  assign signed_result = {unit_result[31] ^ negative, unit_result[30:0]};

  // Program of the frame
  logic [1:0]  operation;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_comb begin
    operation = OP_MUL;
    operand_a = normal_x;
    operand_b = normal_x;
    case (step)
      5'd0: begin
        operand_a = normal_x;
        operand_b = normal_x;
      end
      5'd1: begin
        operand_a = normal_y;
        operand_b = normal_y;
      end
      5'd2: begin
        operation = OP_ADD;
        operand_a = scale;
        operand_b = unit_result;
      end
      5'd3: begin
        operand_a = normal_z;
        operand_b = normal_z;
      end
      5'd4: begin
        operation = OP_ADD;
        operand_a = scale;
        operand_b = unit_result;
      end
      5'd5: begin
        operation = OP_SQRT;
        operand_a = scale;
        operand_b = scale;
      end
      5'd6: begin
        operand_a = zmax;
        operand_b = inverse_length;
      end
      5'd7: begin
        operation = OP_DIV;
        operand_a = FP_ONE;
        operand_b = inverse_length;
      end
      5'd8: begin
        operand_a = normal_x;
        operand_b = inverse_length;
      end
      5'd9: begin
        operand_a = normal_y;
        operand_b = inverse_length;
      end
      5'd10: begin
        operand_a = normal_z;
        operand_b = inverse_length;
      end
      5'd11: begin
        operation = OP_ADD;
        operand_a = sign_value;
        operand_b = normal_z;
      end
      5'd12: begin
        operation = OP_DIV;
        operand_a = FP_MINUS_ONE;
        operand_b = scale;
      end
      5'd13: begin
        operand_a = normal_x;
        operand_b = normal_y;
      end
      5'd14: begin
        operand_a = unit_result;
        operand_b = scale;
      end
      5'd15: begin
        operand_a = normal_x;
        operand_b = normal_x;
      end
      5'd16: begin
        operand_a = unit_result;
        operand_b = scale;
      end
      5'd17: begin
        operation = OP_ADD;
        operand_a = FP_ONE;
        operand_b = signed_result;
      end
      5'd18: begin
        operand_a = normal_y;
        operand_b = normal_y;
      end
      5'd19: begin
        operand_a = unit_result;
        operand_b = scale;
      end
      default: begin
        operation = OP_ADD;
        operand_a = sign_value;
        operand_b = unit_result;
      end
    endcase
  end

  // Iterative arithmetic
  // Operands depend only on the step and on registers written at done, so they hold for the whole operation.
  ciu_fp_iter u_unit (
    .clk(clk),
    .reset(reset),
    .start(launch),
    .op(operation),
    .a(operand_a),
    .b(operand_b),
    .busy(),
    .done(unit_done),
    .result(unit_result)
  );

  // Step through the program
  always_ff @(posedge clk) begin
    launch <= 1'b0;
    done <= 1'b0;
    if (reset) begin
      running <= 1'b0;
      step <= 5'd0;
    end else if (!running) begin
      if (start) begin
        running <= 1'b1;
        launch <= 1'b1;
        step <= 5'd0;
        normal_x <= direction[31:0];
        normal_y <= direction[63:32];
        normal_z <= direction[95:64];
        zmax <= t_max;
      end
    end else if (unit_done) begin
      case (step)
        5'd0: scale <= unit_result;
        5'd2: scale <= unit_result;
        5'd4: scale <= unit_result;
        5'd5: inverse_length <= unit_result;
        5'd6: zmax <= unit_result;
        5'd7: inverse_length <= unit_result;
        5'd8: normal_x <= unit_result;
        5'd9: normal_y <= unit_result;
        5'd10: normal_z <= unit_result;
        5'd11: scale <= unit_result;
        5'd12: scale <= unit_result;
        5'd14: cross_term <= unit_result;
        5'd17: e1_x <= unit_result;
        default: begin
        end
      endcase
      if (step == 5'(STEPS - 1)) begin
        running <= 1'b0;
        done <= 1'b1;
      end else begin
        step <= step + 5'd1;
        launch <= 1'b1;
      end
    end
  end

  assign busy = running;

  // Frame of the context
  // The last step's sum, e2.y, is still in the unit's result register when done is raised.
  assign frame[31:0] = e1_x;
  assign frame[63:32] = {cross_term[31] ^ negative, cross_term[30:0]};
  assign frame[95:64] = {normal_x[31] ^ ~negative, normal_x[30:0]};
  assign frame[127:96] = cross_term;
  assign frame[159:128] = unit_result;
  assign frame[191:160] = {~normal_y[31], normal_y[30:0]};
  assign frame[223:192] = normal_x;
  assign frame[255:224] = normal_y;
  assign frame[287:256] = normal_z;
  assign frame[319:288] = inverse_length;
  assign frame[351:320] = zmax;

endmodule
