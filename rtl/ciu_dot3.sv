// FP32 three-term dot product

module ciu_dot3
  import ciu_fp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [31:0] a0,
  input  logic [31:0] a1,
  input  logic [31:0] a2,
  input  logic [31:0] b0,
  input  logic [31:0] b1,
  input  logic [31:0] b2,
  output logic        out_valid,
  output logic [31:0] result
);

  logic [31:0] a [3];
  logic [31:0] b [3];

  assign a[0] = a0;
  assign a[1] = a1;
  assign a[2] = a2;
  assign b[0] = b0;
  assign b[1] = b1;
  assign b[2] = b2;

  // Products a * b

  logic [2:0]  product_valid;
  logic [31:0] product [3];

  for (genvar term = 0; term < 3; term++) begin : multiply
    ciu_fp_mul u_multiply (
      .clk(clk),
      .reset(reset),
      .in_valid(in_valid),
      .a(a[term]),
      .b(b[term]),
      .out_valid(product_valid[term]),
      .result(product[term])
    );
  end

  // First sum, third product delayed

  logic        partial_valid;
  logic [31:0] partial_sum;
  logic [31:0] product_delay [ADD_LATENCY];

  ciu_fp_add u_partial (
    .clk(clk),
    .reset(reset),
    .in_valid(product_valid[0]),
    .a(product[0]),
    .b(product[1]),
    .out_valid(partial_valid),
    .result(partial_sum)
  );

  always_ff @(posedge clk) begin
    product_delay[0] <= product[2];
    for (int stage = 1; stage < ADD_LATENCY; stage++) begin
      product_delay[stage] <= product_delay[stage-1];
    end
  end

  // Final sum

  ciu_fp_add u_final (
    .clk(clk),
    .reset(reset),
    .in_valid(partial_valid),
    .a(partial_sum),
    .b(product_delay[ADD_LATENCY-1]),
    .out_valid(out_valid),
    .result(result)
  );

endmodule
