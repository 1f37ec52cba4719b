// Dot product unit testbench

module dot3_tb;
  import ciu_fp_pkg::*;

  localparam int LATENCY = ADD_LATENCY + DOT3_LATENCY;
  localparam int MAXIMUM_VECTORS = 200000;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] operand [9];
  logic        out_valid;
  logic [31:0] result;

  always #5 clk = ~clk;

  // Form b - s in three adders and hold a back, as the front end does
  logic [31:0] difference [3];
  logic [31:0] factor_delay [ADD_LATENCY][3];
  logic        valid_delay [ADD_LATENCY];

  for (genvar term = 0; term < 3; term++) begin : subtract
    ciu_fp_add u_subtract (
      .clk(clk),
      .reset(reset),
      .in_valid(in_valid),
      .a(operand[3+term]),
      .b({~operand[6+term][31], operand[6+term][30:0]}),
      .out_valid(),
      .result(difference[term])
    );
  end

  always @(posedge clk) begin
    valid_delay[0] <= in_valid & ~reset;
    for (int term = 0; term < 3; term++) begin
      factor_delay[0][term] <= operand[term];
    end
    for (int stage = 1; stage < ADD_LATENCY; stage++) begin
      valid_delay[stage] <= valid_delay[stage-1];
      factor_delay[stage] <= factor_delay[stage-1];
    end
  end

  ciu_dot3 dut (
    .clk(clk),
    .reset(reset),
    .in_valid(valid_delay[ADD_LATENCY-1]),
    .a0(factor_delay[ADD_LATENCY-1][0]),
    .a1(factor_delay[ADD_LATENCY-1][1]),
    .a2(factor_delay[ADD_LATENCY-1][2]),
    .b0(difference[0]),
    .b1(difference[1]),
    .b2(difference[2]),
    .out_valid(out_valid),
    .result(result)
  );

  logic [31:0] vector_operand [MAXIMUM_VECTORS][9];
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
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h\n",
                       vector_operand[vector_count][0], vector_operand[vector_count][1], vector_operand[vector_count][2],
                       vector_operand[vector_count][3], vector_operand[vector_count][4], vector_operand[vector_count][5],
                       vector_operand[vector_count][6], vector_operand[vector_count][7], vector_operand[vector_count][8],
                       vector_result[vector_count]);
      if (fields == 10) begin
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
        for (int field = 0; field < 9; field++) begin
          operand[field] <= $urandom;
        end
      end else begin
        in_valid <= 1'b1;
        for (int field = 0; field < 9; field++) begin
          operand[field] <= vector_operand[next_index][field];
        end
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
            $display("mismatch at vector %0d: got %08x expected %08x", index, result, vector_result[index]);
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
