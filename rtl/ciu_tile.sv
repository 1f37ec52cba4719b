// Intersection tile

module ciu_tile
  import ciu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     stall,
  input  logic                     bcast_in_valid,
  input  logic [KIND_WIDTH-1:0]    bcast_in_kind,
  input  logic [COMMAND_WIDTH-1:0] bcast_in_data,
  output logic                     bcast_out_valid,
  output logic [KIND_WIDTH-1:0]    bcast_out_kind,
  output logic [COMMAND_WIDTH-1:0] bcast_out_data,
  input  logic                     hit_in_valid,
  input  logic [HIT_WIDTH-1:0]     hit_in_data,
  output logic                     hit_in_ready,
  output logic                     hit_out_valid,
  output logic [HIT_WIDTH-1:0]     hit_out_data,
  input  logic                     hit_out_ready,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

  // Reset register
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Held clocks, stopped while the stall is high
  logic hold_enable;
  logic broadcast_clk;
  logic contexts_clk;
  logic control_clk;
  logic front_clk;
  logic narrow_clk;
  logic retire_clk;

  assign hold_enable = ~stall | reset;

  ciu_clock_gate u_gate_broadcast (
    .clk(clk),
    .enable(hold_enable),
    .test_enable(scan_en),
    .gated_clk(broadcast_clk)
  );

  ciu_clock_gate u_gate_contexts (
    .clk(clk),
    .enable(hold_enable),
    .test_enable(scan_en),
    .gated_clk(contexts_clk)
  );

  ciu_clock_gate u_gate_control (
    .clk(clk),
    .enable(hold_enable),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  ciu_clock_gate u_gate_front (
    .clk(clk),
    .enable(hold_enable),
    .test_enable(scan_en),
    .gated_clk(front_clk)
  );

  ciu_clock_gate u_gate_narrow (
    .clk(clk),
    .enable(hold_enable),
    .test_enable(scan_en),
    .gated_clk(narrow_clk)
  );

  ciu_clock_gate u_gate_retire (
    .clk(clk),
    .enable(hold_enable),
    .test_enable(scan_en),
    .gated_clk(retire_clk)
  );

  // Broadcast stage
  logic                     command_valid;
  logic [KIND_WIDTH-1:0]    command_kind;
  logic [COMMAND_WIDTH-1:0] command_data;
  logic                     command_take;
  logic                     context_available;

  ciu_tile_broadcast u_broadcast (
    .clk(broadcast_clk),
    .reset(reset),
    .bcast_in_valid(bcast_in_valid),
    .bcast_in_kind(bcast_in_kind),
    .bcast_in_data(bcast_in_data),
    .bcast_out_valid(bcast_out_valid),
    .bcast_out_kind(bcast_out_kind),
    .bcast_out_data(bcast_out_data),
    .context_available(context_available),
    .command_valid(command_valid),
    .command_kind(command_kind),
    .command_data(command_data),
    .command_take(command_take)
  );

  // Slot control
  logic                           pass_start;
  logic                           pass_end;
  logic [STEP_LIMIT_WIDTH-1:0]    step_count;
  logic [TOLERANCE_WIDTH-1:0]     tolerance;
  logic                           front_start;
  logic                           entry_valid;
  logic [CONTEXT_INDEX_WIDTH-1:0] entry_context;
  logic                           retire_start;
  logic [SEGMENT_INDEX_WIDTH-1:0] retire_segment;
  logic                           retire_busy;
  logic                           exit_valid;
  logic [NUM_CONTEXTS-1:0]        active;

  ciu_slot_control u_slot_control (
    .clk(control_clk),
    .reset(reset),
    .command_valid(command_valid),
    .command_kind(command_kind),
    .command_data(command_data),
    .active(active),
    .pass_start(pass_start),
    .pass_end(pass_end),
    .step_count(step_count),
    .tolerance(tolerance),
    .front_start(front_start),
    .entry_valid(entry_valid),
    .entry_context(entry_context),
    .exit_valid(exit_valid),
    .retire_start(retire_start),
    .retire_segment(retire_segment),
    .retire_busy(retire_busy)
  );

  // Contexts
  logic                                   claim;
  logic [CONTEXT_INDEX_WIDTH-1:0]         frame_select;
  logic [CONTEXT_FRAME_WIDTH-1:0]         frame;
  logic [NUM_CONTEXTS-1:0][31:0]          inverse_length;
  logic [NUM_CONTEXTS-1:0][31:0]          t_max;
  logic [NUM_CONTEXTS-1:0][31:0]          zmax;
  logic [NUM_CONTEXTS-1:0][31:0]          best_t;
  logic                                   update_valid;
  logic [CONTEXT_INDEX_WIDTH-1:0]         update_context;
  logic [31:0]                            update_t;
  logic [U_WIDTH-1:0]                     update_u;
  logic [SEGMENT_INDEX_WIDTH-1:0]         update_segment;
  logic [NUM_CONTEXTS-1:0]                record_pending;
  logic [NUM_CONTEXTS-1:0][HIT_WIDTH-1:0] record;
  logic [NUM_CONTEXTS-1:0]                record_taken;

  assign claim = command_valid & (command_kind == KIND_RAY) & command_take;

  ciu_contexts u_contexts (
    .clk(clk),
    .held_clk(contexts_clk),
    .reset(reset),
    .stall(stall),
    .claim(claim),
    .ray(command_data[RAY_WIDTH-1:0]),
    .context_available(context_available),
    .pass_start(pass_start),
    .pass_end(pass_end),
    .frame_select(frame_select),
    .frame(frame),
    .active(active),
    .inverse_length(inverse_length),
    .t_max(t_max),
    .zmax(zmax),
    .best_t(best_t),
    .update_valid(update_valid),
    .update_context(update_context),
    .update_t(update_t),
    .update_u(update_u),
    .update_segment(update_segment),
    .record_pending(record_pending),
    .record(record),
    .record_taken(record_taken)
  );

  // Front end and coefficient buffer
  logic                              converted_valid;
  logic [CONTEXT_INDEX_WIDTH-1:0]    converted_context;
  logic [NUM_CONTEXTS-1:0]           converted_select;
  logic                              coefficient_valid;
  logic [CONTEXT_INDEX_WIDTH-1:0]    coefficient_context;
  logic [2:0]                        coefficient_index;
  logic [31:0]                       coefficient_value;
  logic [4:0][7:0]                   stored_exponent_f;
  logic [2:0][7:0]                   stored_exponent_z;
  logic [4:0][SIGNIFICAND_WIDTH-1:0] stored_f;
  logic [2:0][SIGNIFICAND_WIDTH-1:0] stored_z;
  logic [7:0]                        radius_exponent;

  ciu_front_end u_front_end (
    .clk(front_clk),
    .reset(reset),
    .start(front_start),
    .window(command_data[WINDOW_WIDTH-1:0]),
    .active(active),
    .context_select(frame_select),
    .context_frame(frame),
    .coef_valid(coefficient_valid),
    .coef_context(coefficient_context),
    .coef_index(coefficient_index),
    .coef_value(coefficient_value),
    .radius_exponent(radius_exponent)
  );

  ciu_coefficient_buffer u_coefficient_buffer (
    .clk(front_clk),
    .write_valid(coefficient_valid),
    .write_context(coefficient_context),
    .write_index(coefficient_index),
    .write_value(coefficient_value),
    .exponent_context(entry_context),
    .exponent_f(stored_exponent_f),
    .exponent_z(stored_exponent_z),
    .read_select(converted_select),
    .read_f(stored_f),
    .read_z(stored_z)
  );

  // Block conversion and narrowing loop
  logic [4:0][FIXED_WIDTH-1:0]    converted_f;
  logic [2:0][FIXED_WIDTH-1:0]    converted_z;
  logic [EXPONENT_WIDTH-1:0]      converted_ef;
  logic [EXPONENT_WIDTH-1:0]      converted_ez;
  logic [FIXED_WIDTH-1:0]         converted_zlim;
  logic [CONTEXT_INDEX_WIDTH-1:0] exit_context;
  logic [1:0]                     exit_status;
  logic [FIXED_WIDTH-1:0]         exit_fmin;
  logic [FIXED_WIDTH-1:0]         exit_zmin;
  logic [U_WIDTH-1:0]             exit_u;
  logic [EXPONENT_WIDTH-1:0]      exit_ef;
  logic [EXPONENT_WIDTH-1:0]      exit_ez;

  ciu_block_convert u_block_convert (
    .clk(narrow_clk),
    .reset(reset),
    .in_valid(entry_valid),
    .in_context(entry_context),
    .in_exponent_f(stored_exponent_f),
    .in_exponent_z(stored_exponent_z),
    .in_zmax(zmax[entry_context]),
    .converted_zmax(zmax[converted_context]),
    .radius_exponent(radius_exponent),
    .value_f(stored_f),
    .value_z(stored_z),
    .out_valid(converted_valid),
    .out_context(converted_context),
    .out_select(converted_select),
    .out_f(converted_f),
    .out_z(converted_z),
    .out_ef(converted_ef),
    .out_ez(converted_ez),
    .out_zlim(converted_zlim)
  );

  ciu_narrow u_narrow (
    .clk(narrow_clk),
    .reset(reset),
    .scan_en(scan_en),
    .step_count(step_count),
    .tolerance(tolerance),
    .entry_valid(converted_valid),
    .entry_context(converted_context),
    .entry_f(converted_f),
    .entry_z(converted_z),
    .entry_ef(converted_ef),
    .entry_ez(converted_ez),
    .entry_zlim(converted_zlim),
    .exit_valid(exit_valid),
    .exit_context(exit_context),
    .exit_status(exit_status),
    .exit_a(),
    .exit_clamp(),
    .exit_level(),
    .exit_f(),
    .exit_z(),
    .exit_fmin(exit_fmin),
    .exit_zmin(exit_zmin),
    .exit_u(exit_u),
    .exit_ef(exit_ef),
    .exit_ez(exit_ez),
    .busy()
  );

  // Retire
  ciu_retire u_retire (
    .clk(retire_clk),
    .reset(reset),
    .candidate_valid(exit_valid),
    .candidate_context(exit_context),
    .candidate_status(exit_status),
    .candidate_fmin(exit_fmin),
    .candidate_zmin(exit_zmin),
    .candidate_u(exit_u),
    .candidate_ef(exit_ef),
    .candidate_ez(exit_ez),
    .start(retire_start),
    .segment_index(retire_segment),
    .active(active),
    .inverse_length(inverse_length),
    .t_max(t_max),
    .best_t(best_t),
    .update_valid(update_valid),
    .update_context(update_context),
    .update_t(update_t),
    .update_u(update_u),
    .update_segment(update_segment),
    .busy(retire_busy)
  );

  // Hit arbiter, free-running
  ciu_hit_arbiter u_hit_arbiter (
    .clk(clk),
    .reset(reset),
    .hit_in_valid(hit_in_valid),
    .hit_in_data(hit_in_data),
    .hit_in_ready(hit_in_ready),
    .hit_out_valid(hit_out_valid),
    .hit_out_data(hit_out_data),
    .hit_out_ready(hit_out_ready),
    .record_pending(record_pending),
    .record(record),
    .record_taken(record_taken)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 4'b0000;

endmodule
