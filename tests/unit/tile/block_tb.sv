// Block conversion unit bench

module block_tb;
  import ciu_pkg::*;

  localparam int MAXIMUM_TESTS = 4096;

  typedef struct packed {
    logic [4:0][31:0] f;
    logic [2:0][31:0] z;
    logic [31:0]      zmax;
    logic [7:0]       er;
    logic [7:0]       ef;
    logic [7:0]       ez;
    logic [27:0]      zlim;
    logic [4:0][27:0] fixed_f;
    logic [2:0][27:0] fixed_z;
  } vector_t;

  vector_t vectors [MAXIMUM_TESTS];
  int      vector_count;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic in_valid = 1'b0;
  logic [2:0] in_context = '0;
  logic [4:0][7:0] in_exponent_f = '0;
  logic [2:0][7:0] in_exponent_z = '0;
  logic [31:0] in_zmax = '0;
  logic [31:0] converted_zmax = '0;
  logic [7:0] radius_exponent = '0;
  logic [4:0][SIGNIFICAND_WIDTH-1:0] value_f = '0;
  logic [2:0][SIGNIFICAND_WIDTH-1:0] value_z = '0;
  logic out_valid;
  logic [2:0] out_context;
  logic [NUM_CONTEXTS-1:0] out_select;
  logic [4:0][27:0] out_f;
  logic [2:0][27:0] out_z;
  logic [7:0] out_ef;
  logic [7:0] out_ez;
  logic [27:0] out_zlim;

  ciu_block_convert dut (.*);

  always #5 clk = ~clk;

  // Return the form in which the coefficient buffer keeps a value: its signed significand
  function automatic logic [SIGNIFICAND_WIDTH-1:0] stored(input logic [31:0] value);
    int magnitude;
    if (value[30:23] == 8'd0) begin
      return '0;
    end
    magnitude = int'({1'b1, value[22:0]});
    return SIGNIFICAND_WIDTH'(value[31] ? -magnitude : magnitude);
  endfunction

  int errors = 0;
  int checked = 0;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    $readmemh(path, vectors);
    if (!$value$plusargs("count=%d", vector_count) || vector_count > MAXIMUM_TESTS) begin
      $fatal(1, "no valid +count");
    end
    $display("block: %0d vectors", vector_count);
    if (vector_count == 0) begin
      $fatal(1, "no vectors read");
    end
    repeat (2) @(posedge clk);
    reset <= 1'b0;

    // Drive on the falling edge, check one cycle later; the values, zmax and Er stay put for that
    // cycle, as they do in the coefficient buffer, the contexts and the front end, and reach it in
    // the form the buffer keeps them
    for (int i = 0; i <= vector_count; i++) begin
      @(negedge clk);
      if (i > 0) begin
        vector_t expected;
        expected = vectors[i - 1];
        checked++;
        if (!out_valid || out_context != 3'((i - 1) % 4) || out_select != NUM_CONTEXTS'(1 << ((i - 1) % 4)) ||
            out_f != expected.fixed_f || out_z != expected.fixed_z ||
            out_ef != expected.ef || out_ez != expected.ez || out_zlim != expected.zlim) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH %0d: Er %h E %h/%h %h/%h zlim %h/%h f %h/%h z %h/%h", i - 1, expected.er, out_ef,
                     expected.ef, out_ez, expected.ez, out_zlim, expected.zlim, out_f, expected.fixed_f, out_z,
                     expected.fixed_z);
          end
        end
      end
      in_valid <= (i < vector_count);
      in_context <= 3'(i % 4);
      if (i < vector_count) begin
        for (int k = 0; k < 5; k++) begin
          in_exponent_f[k] <= vectors[i].f[k][30:23];
        end
        for (int k = 0; k < 3; k++) begin
          in_exponent_z[k] <= vectors[i].z[k][30:23];
        end
        for (int k = 0; k < 5; k++) begin
          value_f[k] <= stored(vectors[i].f[k]);
        end
        for (int k = 0; k < 3; k++) begin
          value_z[k] <= stored(vectors[i].z[k]);
        end
        in_zmax <= vectors[i].zmax;
        converted_zmax <= vectors[i].zmax;
        radius_exponent <= vectors[i].er;
      end
    end
    $display("block: %0d checked, %0d mismatches", checked, errors);
    if (errors == 0 && checked == vector_count) begin
      $display("RESULT PASS block");
    end else begin
      $display("RESULT FAIL block");
    end
    $finish;
  end

endmodule
