// Ray dispatcher

module ciu_dispatcher
  import ciu_pkg::*;
(
  input  logic                        clk,
  input  logic                        held_clk,
  input  logic                        reset,
  input  logic                        stall,
  input  logic                        port_enable,
  input  logic                        scan_en,

  // Ray port
  input  logic                        ray_valid,
  output logic                        ray_ready,
  input  logic [RAY_WIDTH-1:0]        ray_data,

  // Sequencer
  input  logic                        sequencer_command,
  input  logic                        pass_start_sent,
  output logic                        group_ready,
  output logic                        ray_setup_elapsed,

  // Command register
  output logic                        send,
  output logic [1:0]                  send_column,
  output logic [RAY_WIDTH-1:0]        send_data,

  // Credits
  input  logic [3:0]                  credit_return,
  output logic                        ray_accepted
);

  localparam int QUEUE_DEPTH = 4;
  localparam int COLUMN_CREDITS = 4 * NUM_CONTEXTS;
  localparam int GROUP_SIZE = NUM_TILES * NUM_CONTEXTS;
  localparam int RAY_SETUP_GAP = NUM_CONTEXTS * RAY_SETUP_CYCLES;
  localparam int RAY_STORED_WIDTH = 241;

  // Widths hold 4N credits, 16N rays and the setup gap for N up to 6
  localparam int CREDIT_WIDTH = 5;
  localparam int GROUP_WIDTH = 7;
  localparam int GAP_WIDTH = 12;

  logic [QUEUE_DEPTH-1:0][RAY_STORED_WIDTH-1:0] queue;
  logic [1:0]                  write_pointer;
  logic [1:0]                  read_pointer;
  logic [2:0]                  queue_count;
  logic [2:0]                  queue_count_next;
  logic                        ready_register;
  logic                        head_valid;
  logic                        head_batch_end;

  logic [CREDIT_WIDTH-1:0]     credits [4];
  logic [3:0]                  has_credit;
  logic                        column_found;
  logic [1:0]                  last_column;
  logic [GROUP_WIDTH-1:0]      group_count;
  logic                        group_closed;
  logic [GAP_WIDTH-1:0]        gap_count;

  // Input queue
  assign ray_ready = ready_register & port_enable;
  assign ray_accepted = ray_valid & ray_ready;
  assign head_valid = queue_count != 3'd0;
  assign send_data = {(RAY_WIDTH - RAY_STORED_WIDTH)'(0), queue[read_pointer]};
  assign head_batch_end = send_data[RAY_STORED_WIDTH-1];

  always_comb begin
    queue_count_next = queue_count;
    if (ray_accepted && !send) begin
      queue_count_next = queue_count + 3'd1;
    end else if (send && !ray_accepted) begin
      queue_count_next = queue_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
      ready_register <= 1'b0;
    end else begin
      if (ray_accepted) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (send) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count_next;
      ready_register <= queue_count_next != 3'(QUEUE_DEPTH);
    end
  end

  // Clock each entry through its own gate instead of an enable mux per bit
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_entry
    logic                        entry_clk;
    logic [RAY_STORED_WIDTH-1:0] ray;

    ciu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(ray_accepted && write_pointer == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ray <= ray_data[RAY_STORED_WIDTH-1:0];
    end

    assign queue[entry] = ray;
  end

  // Pick the next column with a credit, round robin
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      has_credit[column] = credits[column] != '0;
    end
    send_column = last_column;
    column_found = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!column_found && has_credit[2'(last_column + offset)]) begin
        send_column = 2'(last_column + offset);
        column_found = 1'b1;
      end
    end
  end

  // Send in a cycle the sequencer leaves free
  assign send = head_valid && !group_closed && column_found && !sequencer_command && !stall;

  // Credits run free of the stall
  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      if (reset) begin
        credits[column] <= CREDIT_WIDTH'(COLUMN_CREDITS);
      end else if (send && send_column == column[1:0] && !credit_return[column]) begin
        credits[column] <= credits[column] - 1'b1;
      end else if (credit_return[column] && !(send && send_column == column[1:0])) begin
        credits[column] <= credits[column] + 1'b1;
      end
    end
  end

  // Group and setup gap, held by the stall
  always_ff @(posedge held_clk) begin
    if (reset) begin
      last_column <= 2'd3;
      group_count <= '0;
      group_closed <= 1'b0;
      gap_count <= '0;
    end else begin
      if (send) begin
        last_column <= send_column;
        group_count <= group_count + 1'b1;
        gap_count <= '0;
        if (head_batch_end || group_count == GROUP_WIDTH'(GROUP_SIZE - 1)) begin
          group_closed <= 1'b1;
        end
      end else if (gap_count != GAP_WIDTH'(RAY_SETUP_GAP - 1)) begin
        gap_count <= gap_count + 1'b1;
      end
      if (pass_start_sent) begin
        group_count <= '0;
        group_closed <= 1'b0;
      end
    end
  end

  assign group_ready = group_closed;
  assign ray_setup_elapsed = gap_count == GAP_WIDTH'(RAY_SETUP_GAP - 1);

endmodule
