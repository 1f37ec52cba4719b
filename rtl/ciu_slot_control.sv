// Segment slot control

module ciu_slot_control
  import ciu_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           command_valid,
  input  logic [KIND_WIDTH-1:0]          command_kind,
  input  logic [COMMAND_WIDTH-1:0]       command_data,
  input  logic [NUM_CONTEXTS-1:0]        active,
  output logic                           pass_start,
  output logic                           pass_end,
  output logic [STEP_LIMIT_WIDTH-1:0]    step_count,
  output logic [TOLERANCE_WIDTH-1:0]     tolerance,
  output logic                           front_start,
  output logic                           entry_valid,
  output logic [CONTEXT_INDEX_WIDTH-1:0] entry_context,
  input  logic                           exit_valid,
  output logic                           retire_start,
  output logic [SEGMENT_INDEX_WIDTH-1:0] retire_segment,
  input  logic                           retire_busy
);

  // Decode the operand register
  logic segment_command;
  logic pass_start_command;
  logic pass_end_command;

  assign segment_command = command_valid & ((command_kind == KIND_SEGMENT) | (command_kind == KIND_FIRST_SEGMENT));
  assign pass_start_command = command_valid & (command_kind == KIND_PASS_START);
  assign pass_end_command = command_valid & (command_kind == KIND_PASS_END);

  // Pass settings
  logic [SLOT_COUNTER_WIDTH-1:0] slot_cycles;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_count <= 4'd1;
      tolerance <= '0;
      slot_cycles <= slot_length(4'd1);
    end else if (pass_start_command) begin
      step_count <= effective_steps(command_data[3:0]);
      tolerance <= command_data[19:4];
      slot_cycles <= slot_length(command_data[3:0]);
    end
  end

  assign pass_start = pass_start_command;

  // Slots: a segment command starts one, and the last segment's front-end slot ends on time
  logic                           front_valid;
  logic [SEGMENT_INDEX_WIDTH-1:0] front_segment;
  logic [SLOT_COUNTER_WIDTH-1:0]  position;
  logic                           slot_start;
  logic                           narrow_start;

  assign slot_start = segment_command | (front_valid & (position == slot_cycles));
  assign narrow_start = slot_start & front_valid;
  assign front_start = segment_command;

  always_ff @(posedge clk) begin
    if (reset) begin
      front_valid <= 1'b0;
      position <= '0;
    end else begin
      if (slot_start) begin
        front_valid <= segment_command;
        position <= SLOT_COUNTER_WIDTH'(1);
      end else if (position != slot_cycles) begin
        position <= position + 1'b1;
      end
    end
    if (segment_command) begin
      front_segment <= command_data[415:384];
    end
  end

  // Loop entry: the active contexts in turn, from the cycle after the slot start
  logic                           entering;
  logic                           narrowing;
  logic [CONTEXT_INDEX_WIDTH-1:0] entries;
  logic [CONTEXT_INDEX_WIDTH-1:0] exits;
  logic [SEGMENT_INDEX_WIDTH-1:0] narrow_segment;
  logic                           narrow_done;
  logic [CONTEXT_INDEX_WIDTH-1:0] trailing;
  logic [SEGMENT_INDEX_WIDTH-1:0] trailing_segment;
  logic                           trailing_done;
  logic [CONTEXT_INDEX_WIDTH-1:0] exits_now;

  // The loop's last exits of a segment can fall up to three cycles into the next slot, after the
  // next segment's first entries, so they are counted apart. Exits come in entry order.
  assign entry_valid = entering & active[entry_context];
  assign exits_now = exits + CONTEXT_INDEX_WIDTH'(exit_valid);
  assign narrow_done = narrowing & ~entering & (trailing == '0) & (exits_now == entries);
  assign trailing_done = exit_valid & (trailing == CONTEXT_INDEX_WIDTH'(1));

  always_ff @(posedge clk) begin
    if (reset) begin
      entering <= 1'b0;
      narrowing <= 1'b0;
      trailing <= '0;
    end else if (narrow_start) begin
      entering <= 1'b1;
      narrowing <= 1'b1;
      entry_context <= '0;
      entries <= '0;
      exits <= '0;
      narrow_segment <= front_segment;
      trailing <= '0;
      if (narrowing && !narrow_done) begin
        trailing <= entries - exits_now;
        trailing_segment <= narrow_segment;
      end
    end else begin
      if (entering) begin
        entry_context <= entry_context + 1'b1;
        if (entry_context == CONTEXT_INDEX_WIDTH'(NUM_CONTEXTS - 1)) begin
          entering <= 1'b0;
        end
      end
      if (entry_valid) begin
        entries <= entries + 1'b1;
      end
      if (exit_valid) begin
        if (trailing != '0) begin
          trailing <= trailing - 1'b1;
        end else begin
          exits <= exits + 1'b1;
        end
      end
      if (narrow_done) begin
        narrowing <= 1'b0;
      end
    end
  end

  // Retire after the last exit of a segment
  assign retire_start = narrow_done | trailing_done;
  assign retire_segment = trailing_done ? trailing_segment : narrow_segment;

  // Pass end waits until the last segment has retired
  logic pass_end_waiting;

  assign pass_end = pass_end_waiting & ~front_valid & ~narrowing & (trailing == '0) & ~retire_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_end_waiting <= 1'b0;
    end else if (pass_end_command) begin
      pass_end_waiting <= 1'b1;
    end else if (pass_end) begin
      pass_end_waiting <= 1'b0;
    end
  end

endmodule
