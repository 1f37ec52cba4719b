// Coefficient buffer

module ciu_coefficient_buffer
  import ciu_pkg::*;
(
  input  logic                              clk,
  input  logic                              write_valid,
  input  logic [CONTEXT_INDEX_WIDTH-1:0]    write_context,
  input  logic [2:0]                        write_index,
  input  logic [31:0]                       write_value,
  input  logic [CONTEXT_INDEX_WIDTH-1:0]    exponent_context,
  output logic [4:0][7:0]                   exponent_f,
  output logic [2:0][7:0]                   exponent_z,
  input  logic [NUM_CONTEXTS-1:0]           read_select,
  output logic [4:0][SIGNIFICAND_WIDTH-1:0] read_f,
  output logic [2:0][SIGNIFICAND_WIDTH-1:0] read_z
);

  // The loop takes each context's values in the first cycles of its slot, before the front end
  // writes the next segment's first value, so one bank is enough. The exponents are read in the
  // cycle of loop entry and the values one cycle later.
  logic [NUM_CONTEXTS-1:0][7:0][7:0]                   exponent;
  logic [NUM_CONTEXTS-1:0][7:0][SIGNIFICAND_WIDTH-1:0] significand;

  // Keep each value as its exponent field and its signed significand, negated here once rather
  // than on every read; a zero or subnormal keeps a zero significand.
  logic [SIGNIFICAND_WIDTH-1:0] magnitude;
  logic [SIGNIFICAND_WIDTH-1:0] signed_value;

  always_comb begin
    magnitude = {2'b01, write_value[22:0]};
    signed_value = write_value[31] ? (~magnitude + 1'b1) : magnitude;
    if (write_value[30:23] == 8'd0) begin
      signed_value = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      exponent[write_context][write_index] <= write_value[30:23];
      significand[write_context][write_index] <= signed_value;
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      exponent_f[i] = exponent[exponent_context][i];
    end
    for (int i = 0; i < 3; i++) begin
      exponent_z[i] = exponent[exponent_context][5 + i];
    end
  end

  // Read the values through the one-hot context of the conversion stage
  always_comb begin
    read_f = '0;
    read_z = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      read_f = read_f | (read_select[c] ? significand[c][4:0] : '0);
      read_z = read_z | (read_select[c] ? significand[c][7:5] : '0);
    end
  end

endmodule
