// Coefficient buffer

module ciu_coefficient_buffer
  import ciu_pkg::*;
(
  input  logic                           clk,
  input  logic                           write_valid,
  input  logic [CONTEXT_INDEX_WIDTH-1:0] write_context,
  input  logic [2:0]                     write_index,
  input  logic [31:0]                    write_value,
  input  logic [CONTEXT_INDEX_WIDTH-1:0] exponent_context,
  output logic [4:0][7:0]                exponent_f,
  output logic [2:0][7:0]                exponent_z,
  input  logic [CONTEXT_INDEX_WIDTH-1:0] read_context,
  output logic [4:0][31:0]               read_f,
  output logic [2:0][31:0]               read_z
);

  // The loop takes each context's values in the first cycles of its slot, before the front end
  // writes the next segment's first value, so one bank is enough. The exponents are read in the
  // cycle of loop entry and the values one cycle later.
  logic [NUM_CONTEXTS-1:0][7:0][31:0] value;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      value[write_context][write_index] <= write_value;
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      exponent_f[i] = value[exponent_context][i][30:23];
    end
    for (int i = 0; i < 3; i++) begin
      exponent_z[i] = value[exponent_context][5 + i][30:23];
    end
  end

  assign read_f = value[read_context][4:0];
  assign read_z = value[read_context][7:5];

endmodule
