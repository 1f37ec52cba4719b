// FP32 pipelined unit testbench

module fp_pipeline_tb;
  import ciu_fp_pkg::*;

  // Unit under test: 0 adder, 1 multiplier
  parameter int UNIT = 0;

  localparam int LATENCY = (UNIT == 0) ? ADD_LATENCY : MUL_LATENCY;
  localparam int MAXIMUM_VECTORS = 200000;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic        out_valid;
  logic [31:0] result;

  always #5 clk = ~clk;

  if (UNIT == 0) begin : adder
    ciu_fp_add dut (
      .clk(clk),
      .reset(reset),
      .in_valid(in_valid),
      .a(a),
      .b(b),
      .out_valid(out_valid),
      .result(result)
    );
  end else begin : multiplier
    ciu_fp_mul dut (
      .clk(clk),
      .reset(reset),
      .in_valid(in_valid),
      .a(a),
      .b(b),
      .out_valid(out_valid),
      .result(result)
    );
  end

  logic [31:0] vector_a [MAXIMUM_VECTORS];
  logic [31:0] vector_b [MAXIMUM_VECTORS];
  logic [31:0] vector_result [MAXIMUM_VECTORS];
  int          vector_count;

  // Read the vector file
  initial begin
    string path;
    int    file;
    int    fields;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL no +vectors= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    vector_count = 0;
    while (!$feof(file) && vector_count < MAXIMUM_VECTORS) begin
      fields = $fscanf(file, "%h %h %h\n", vector_a[vector_count], vector_b[vector_count], vector_result[vector_count]);
      if (fields == 3) begin
        vector_count++;
      end else if (fields > 0) begin
        $display("BENCH FAIL unparsed line after vector %0d", vector_count);
        $finish;
      end
    end
    if (!$feof(file)) begin
      $display("BENCH FAIL the file holds more vectors than the bench");
      $finish;
    end
    $fclose(file);
    $display("read %0d vectors from %s", vector_count, path);
  end

  int cycle = 0;
  int sent_cycle [$];
  int sent_index [$];
  int checked = 0;
  int errors = 0;
  int next_index = 0;
  int driven_index = 0;

  // Drive one vector a cycle with random idle cycles
  initial begin
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    while (next_index < vector_count) begin
      @(posedge clk);
      if ($urandom_range(7) == 0) begin
        in_valid <= 1'b0;
        a <= $urandom;
        b <= $urandom;
      end else begin
        in_valid <= 1'b1;
        a <= vector_a[next_index];
        b <= vector_b[next_index];
        driven_index <= next_index;
        next_index++;
      end
    end
    @(posedge clk);
    in_valid <= 1'b0;
    repeat (LATENCY + 3) @(posedge clk);
    if (checked != vector_count || sent_index.size() != 0) begin
      $display("BENCH FAIL checked %0d of %0d results", checked, vector_count);
    end else if (errors != 0) begin
      $display("BENCH FAIL %0d of %0d results wrong", errors, vector_count);
    end else begin
      $display("BENCH PASS %0d results", checked);
    end
    $finish;
  end

  // Check every result at its fixed latency
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && !reset) begin
      sent_cycle.push_back(cycle);
      sent_index.push_back(driven_index);
    end
    if (out_valid) begin
      if (sent_index.size() == 0) begin
        $display("BENCH FAIL result without operation at cycle %0d", cycle);
        errors++;
      end else begin
        int index;
        int start;
        index = sent_index.pop_front();
        start = sent_cycle.pop_front();
        if (cycle - start != LATENCY) begin
          $display("latency %0d, expected %0d", cycle - start, LATENCY);
          errors++;
        end
        if (result !== vector_result[index]) begin
          if (errors < 20) begin
            $display("mismatch %08x %08x: got %08x expected %08x", vector_a[index], vector_b[index], result, vector_result[index]);
          end
          errors++;
        end
        checked++;
      end
    end
  end

  // Stop a hung run
  initial begin
    #(10 * (4 * MAXIMUM_VECTORS + 100));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
