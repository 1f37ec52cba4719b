// FP32 iterative unit testbench

module fp_iter_tb;
  import ciu_fp_pkg::*;

  localparam int MAXIMUM_VECTORS = 200000;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        start = 1'b0;
  logic [1:0]  op = '0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic        busy;
  logic        done;
  logic [31:0] result;

  always #5 clk = ~clk;

  ciu_fp_iter dut (
    .clk(clk),
    .reset(reset),
    .start(start),
    .op(op),
    .a(a),
    .b(b),
    .busy(busy),
    .done(done),
    .result(result)
  );

  logic [31:0] vector_a [MAXIMUM_VECTORS];
  logic [31:0] vector_b [MAXIMUM_VECTORS];
  logic [31:0] vector_result [MAXIMUM_VECTORS];
  int          vector_count;
  int          operation;

  // Read the operation and its vectors
  initial begin
    string path;
    int    file;
    int    fields;
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("operation=%d", operation)) begin
      $display("BENCH FAIL give +vectors= and +operation=");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    vector_count = 0;
    while (!$feof(file) && vector_count < MAXIMUM_VECTORS) begin
      if (operation == 3) begin
        vector_b[vector_count] = '0;
        fields = $fscanf(file, "%h %h\n", vector_a[vector_count], vector_result[vector_count]) + 1;
      end else begin
        fields = $fscanf(file, "%h %h %h\n", vector_a[vector_count], vector_b[vector_count], vector_result[vector_count]);
      end
      if (fields == 3) begin
        vector_count++;
      end else if (fields > 1) begin
        $display("BENCH FAIL unparsed line after vector %0d", vector_count);
        $finish;
      end
    end
    if (!$feof(file)) begin
      $display("BENCH FAIL the file holds more vectors than the bench");
      $finish;
    end
    $fclose(file);
    $display("read %0d vectors for operation %0d from %s", vector_count, operation, path);
  end

  int errors = 0;
  int longest = 0;

  // Run one operation at a time, counting cycles from start to done
  initial begin
    int cycles;
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);
    for (int index = 0; index < vector_count; index++) begin
      start <= 1'b1;
      op <= 2'(operation);
      a <= vector_a[index];
      b <= vector_b[index];
      @(posedge clk);
      start <= 1'b0;
      cycles = 0;
      while (!done) begin
        @(posedge clk);
        cycles++;
        if (cycles > 100) begin
          $display("BENCH FAIL no done after 100 cycles");
          $finish;
        end
      end
      if (busy) begin
        $display("busy with done");
        errors++;
      end
      if (cycles > longest) begin
        longest = cycles;
      end
      if (result !== vector_result[index]) begin
        if (errors < 20) begin
          $display("mismatch %08x %08x: got %08x expected %08x", vector_a[index], vector_b[index], result, vector_result[index]);
        end
        errors++;
      end
      // Operands are held only while the unit works
      a <= $urandom;
      b <= $urandom;
      op <= 2'($urandom);
      if ($urandom_range(3) == 0) begin
        @(posedge clk);
      end
    end
    $display("longest operation %0d cycles from start to done", longest);
    if (vector_count == 0) begin
      $display("BENCH FAIL no vectors");
    end else if (errors != 0) begin
      $display("BENCH FAIL %0d of %0d results wrong", errors, vector_count);
    end else begin
      $display("BENCH PASS %0d results", vector_count);
    end
    $finish;
  end

endmodule
