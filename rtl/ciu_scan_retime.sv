// Scan retiming of the tile chains beside the west edge
//
// Each tile chain passes one flop after its scan_in port and one before its
// scan_out port. The port's budget then covers only the short wire between
// the pin and its flop, and the channel wire between the west edge and the
// tile gets a whole period. Both stages keep their value's polarity, so a
// tile chain seen from the ports is two flops longer than in the tile.

module ciu_scan_retime #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] scan_in,
  output logic [WIDTH-1:0] tile_scan_in,
  input  logic [WIDTH-1:0] tile_scan_out,
  output logic [WIDTH-1:0] scan_out
);

  always_ff @(posedge clk) begin
    tile_scan_in <= scan_in;
    scan_out <= tile_scan_out;
  end

endmodule
