// Leading zero counter

module ciu_fp_leading_zeros (
  input  logic [31:0] value,
  output logic [5:0]  count
);

  // Node i of level l covers bits [2^l * i +: 2^l]
  logic [5:0][31:0]      any;
  logic [5:0][31:0][5:0] zeros;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : leaf
    assign any[0][bit_index] = value[bit_index];
    assign zeros[0][bit_index] = {5'd0, ~value[bit_index]};
  end

  // Merge pairs, upper half first
  for (genvar level = 1; level < 6; level++) begin : merge
    for (genvar node = 0; node < (32 >> level); node++) begin : pair
      assign any[level][node] = any[level-1][2*node+1] | any[level-1][2*node];
      assign zeros[level][node] = any[level-1][2*node+1] ? zeros[level-1][2*node+1]
                                : any[level-1][2*node] ? (zeros[level-1][2*node] | 6'(1 << (level - 1)))
                                : 6'(1 << level);
    end
    for (genvar node = 32 >> level; node < 32; node++) begin : unused
      assign any[level][node] = 1'b0;
      assign zeros[level][node] = 6'd0;
    end
  end

  assign count = zeros[5][0];

endmodule
