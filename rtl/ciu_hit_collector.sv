// Hit collector

module ciu_hit_collector
  import ciu_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  // Row-0 tiles
  input  logic [3:0]                      column_valid,
  input  logic [3:0][HIT_WIDTH-1:0]       column_data,
  output logic [3:0]                      column_ready,
  output logic [3:0]                      credit_return,

  // FIFO
  output logic                            out_valid,
  output logic [HIT_WIDTH-1:0]            out_data,
  input  logic                            out_ready
);

  logic [3:0]                slot_valid;
  logic [3:0][HIT_WIDTH-1:0] slot_data;
  logic [3:0]                take;
  logic [3:0]                grant;
  logic [1:0]                grant_column;
  logic [1:0]                last_column;
  logic                      found;
  logic [3:0]                slot_valid_next;

  // Take a record into an empty slot; the ready is registered toward the tile
  assign take = column_valid & column_ready;
  assign credit_return = take;

  // Pick the next full slot, round robin
  always_comb begin
    grant_column = last_column;
    found = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!found && slot_valid[2'(last_column + offset)]) begin
        grant_column = 2'(last_column + offset);
        found = 1'b1;
      end
    end
    grant = '0;
    if (found && out_ready) begin
      grant[grant_column] = 1'b1;
    end
  end

  assign out_valid = found;
  assign out_data = slot_data[grant_column];
  assign slot_valid_next = (slot_valid & ~grant) | take;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 4'b0000;
      column_ready <= 4'b0000;
      last_column <= 2'd3;
    end else begin
      slot_valid <= slot_valid_next;
      column_ready <= ~slot_valid_next;
      if (|grant) begin
        last_column <= grant_column;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      if (take[column]) begin
        slot_data[column] <= column_data[column];
      end
    end
  end

endmodule
