// Segment sequencer

module ciu_sequencer
  import ciu_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        stall,

  // Configuration
  input  logic [STEP_LIMIT_WIDTH-1:0] step_limit,
  input  logic [TOLERANCE_WIDTH-1:0]  tolerance,

  // Segment buffer
  input  logic [1:0]                  bank_full,
  output logic [1:0]                  bank_release,
  output logic                        read_enable,
  output logic                        read_bank,
  output logic [7:0]                  read_address,
  output logic                        read_take,
  input  logic [POINT_WIDTH-1:0]      read_point,
  input  logic                        read_strand,

  // Dispatcher
  input  logic                        group_ready,
  input  logic                        ray_setup_elapsed,
  output logic                        pass_start_sent,

  // Command
  output logic                        command_valid,
  output logic [KIND_WIDTH-1:0]       command_kind,
  output logic [COMMAND_WIDTH-1:0]    command_data,

  // Stall and status
  output logic                        empty_bank,
  output logic                        pass_active,
  output logic                        segment_sent,
  output logic [9:0]                  busy_increment
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_READ = 2'd1;
  localparam logic [1:0] STATE_END = 2'd2;
  localparam int DRAIN_WIDTH = 10;
  localparam int GAP_WIDTH = 10;

  logic [1:0]                    state;
  logic                          pass_bank;
  logic [23:0]                   pass_number;
  logic [7:0]                    address;
  logic                          data_valid;
  logic [POINT_WIDTH-1:0]        point0;
  logic [POINT_WIDTH-1:0]        point1;
  logic [1:0]                    held_count;
  logic [GAP_WIDTH-1:0]          slot_count;
  logic [SLOT_COUNTER_WIDTH-1:0] slot_limit;
  logic                          any_segment;
  logic [DRAIN_WIDTH-1:0]        drain_count;
  logic [DRAIN_WIDTH-1:0]        drain_limit;

  logic                          completes;
  logic                          slot_open;
  logic                          drain_done;
  logic                          last_point;
  logic                          take;
  logic                          start_pass;
  logic                          issue_segment;
  logic                          end_pass;
  logic [SLOT_COUNTER_WIDTH-1:0] slot_length_next;
  logic [DRAIN_WIDTH-1:0]        drain_limit_next;
  logic [SEGMENT_INDEX_WIDTH-1:0] segment_index;

  // Window decisions
  // A pass starts with no held points, so its first point opens a strand whatever its flag.
  assign completes = !read_strand && held_count[1];
  assign slot_open = !any_segment || slot_count >= GAP_WIDTH'(slot_limit);
  assign drain_done = drain_count >= drain_limit;
  assign last_point = address == 8'd255;

  // Take a point at once unless it completes a window before its slot
  assign take = state == STATE_READ && data_valid && (!completes || slot_open) && !stall;
  assign issue_segment = take && completes;
  assign start_pass = state == STATE_IDLE && bank_full[pass_bank] && group_ready && ray_setup_elapsed && drain_done && !stall;
  assign end_pass = state == STATE_END && slot_open && !stall;

  // Slot and drain lengths of the next pass
  assign slot_length_next = slot_length(step_limit);
  assign drain_limit_next = DRAIN_WIDTH'(3) * DRAIN_WIDTH'(slot_length_next) + DRAIN_WIDTH'(15);

  // Command
  assign segment_index = {pass_number, address - 8'd2};

  always_comb begin
    command_valid = start_pass || issue_segment || end_pass;
    command_kind = KIND_NONE;
    command_data = '0;
    if (issue_segment) begin
      command_kind = held_count == 2'd2 ? KIND_FIRST_SEGMENT : KIND_SEGMENT;
      command_data = {segment_index, read_point, point1, point0};
    end else if (start_pass) begin
      command_kind = KIND_PASS_START;
      command_data[STEP_LIMIT_WIDTH +: TOLERANCE_WIDTH] = tolerance;
      command_data[STEP_LIMIT_WIDTH-1:0] = step_limit;
    end else if (end_pass) begin
      command_kind = KIND_PASS_END;
    end
  end

  // Pass state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      pass_bank <= 1'b0;
      pass_number <= 24'd0;
      pass_active <= 1'b0;
      address <= 8'd0;
      data_valid <= 1'b0;
      held_count <= 2'd0;
      slot_count <= '0;
      slot_limit <= '0;
      any_segment <= 1'b0;
      drain_count <= '0;
      drain_limit <= '0;
    end else begin
      // Count the slot and the drain
      if (issue_segment) begin
        slot_count <= '0;
      end else if (slot_count != '1) begin
        slot_count <= slot_count + 1'b1;
      end
      if (!drain_done) begin
        drain_count <= drain_count + 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (start_pass) begin
            state <= STATE_READ;
            pass_active <= 1'b1;
            address <= 8'd0;
            data_valid <= 1'b0;
            held_count <= 2'd0;
            any_segment <= 1'b0;
            slot_limit <= slot_length_next - 1'b1;
            drain_limit <= drain_limit_next;
          end
        end

        STATE_READ: begin
          data_valid <= !take;
          if (take) begin
            address <= address + 8'd1;
            if (read_strand) begin
              held_count <= 2'd1;
            end else if (held_count != 2'd3) begin
              held_count <= held_count + 2'd1;
            end
            if (last_point) begin
              state <= STATE_END;
            end
          end
          if (issue_segment) begin
            any_segment <= 1'b1;
          end
        end

        STATE_END: begin
          if (end_pass) begin
            state <= STATE_IDLE;
            pass_active <= 1'b0;
            pass_bank <= !pass_bank;
            pass_number <= pass_number + 24'd1;
            drain_count <= '0;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Window registers
  always_ff @(posedge clk) begin
    if (take) begin
      point0 <= point1;
      point1 <= read_point;
    end
  end

  // Read port
  assign read_enable = state == STATE_READ;
  assign read_bank = pass_bank;
  assign read_address = address;
  assign read_take = take;

  // Release the bank once its last point has been taken
  assign bank_release[0] = take && last_point && !pass_bank;
  assign bank_release[1] = take && last_point && pass_bank;

  // Outputs to free-running logic
  assign pass_start_sent = start_pass;
  assign segment_sent = issue_segment;

  // Stall for the bank only once the group is closed, since every ray of an open group must still be
  // sent before its pass can start
  assign empty_bank = state == STATE_IDLE && drain_done && !bank_full[pass_bank] && group_ready;


  // Add each gap between segments, and one slot after the last
  always_comb begin
    busy_increment = '0;
    if (issue_segment && any_segment) begin
      busy_increment = slot_count + 1'b1;
    end else if (end_pass && any_segment) begin
      busy_increment = GAP_WIDTH'(slot_limit) + 1'b1;
    end
  end

endmodule
