// Broadcast command register

module ciu_command_register
  import ciu_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  // Sequencer
  input  logic                     sequencer_valid,
  input  logic [KIND_WIDTH-1:0]    sequencer_kind,
  input  logic [COMMAND_WIDTH-1:0] sequencer_data,

  // Dispatcher
  input  logic                     ray_send,
  input  logic [1:0]               ray_column,
  input  logic [RAY_WIDTH-1:0]     ray_data,

  // Row-0 tiles
  output logic [3:0]               column_valid,
  output logic [KIND_WIDTH-1:0]    kind,
  output logic [COMMAND_WIDTH-1:0] data
);

  // Send sequencer commands to every column and a ray to one
  always_ff @(posedge clk) begin
    if (reset) begin
      column_valid <= 4'b0000;
      kind <= KIND_NONE;
    end else if (sequencer_valid) begin
      column_valid <= 4'b1111;
      kind <= sequencer_kind;
    end else if (ray_send) begin
      column_valid <= 4'b0001 << ray_column;
      kind <= KIND_RAY;
    end else begin
      column_valid <= 4'b0000;
      kind <= KIND_NONE;
    end
  end

  // Keep the data of an idle cycle to save power
  always_ff @(posedge clk) begin
    if (sequencer_valid) begin
      data <= sequencer_data;
    end else if (ray_send) begin
      data <= {(COMMAND_WIDTH - RAY_WIDTH)'(0), ray_data};
    end
  end

endmodule
