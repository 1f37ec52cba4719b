// Tile broadcast stage

module ciu_tile_broadcast
  import ciu_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     bcast_in_valid,
  input  logic [KIND_WIDTH-1:0]    bcast_in_kind,
  input  logic [COMMAND_WIDTH-1:0] bcast_in_data,
  output logic                     bcast_out_valid,
  output logic [KIND_WIDTH-1:0]    bcast_out_kind,
  output logic [COMMAND_WIDTH-1:0] bcast_out_data,
  input  logic                     context_available,
  output logic                     command_valid,
  output logic [KIND_WIDTH-1:0]    command_kind,
  output logic [COMMAND_WIDTH-1:0] command_data,
  output logic                     command_take
);

  // Take a ray while a context is free
  logic take;
  assign take = bcast_in_valid & (bcast_in_kind == KIND_RAY) & context_available;

  // Operand register, which also drives the tile above
  logic forward;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      command_kind <= KIND_NONE;
      command_take <= 1'b0;
    end else begin
      command_valid <= bcast_in_valid;
      command_kind <= bcast_in_kind;
      command_take <= take;
    end
    command_data <= bcast_in_data;
  end

  // Forward every command but a ray taken here; the data needs no gating
  assign forward = command_valid & ~command_take;
  assign bcast_out_valid = forward;
  assign bcast_out_kind = command_kind;
  assign bcast_out_data = command_data;

endmodule
