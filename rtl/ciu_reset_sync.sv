// Reset synchronizer

module ciu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic first_stage;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b0;
      reset_n_out <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      reset_n_out <= first_stage;
    end
  end

endmodule
