// Column copy of a top register

// Kept as a module of its own, so that synthesis does not merge the copies
(* keep_hierarchy *)
module ciu_column_register (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
