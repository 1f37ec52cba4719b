// Retire unit bench

module retire_tb;
  import ciu_pkg::*;

  localparam int MAXIMUM_TESTS = 4096;

  typedef struct packed {
    logic [27:0] fmin;
    logic [7:0]  ef;
    logic [27:0] zmin;
    logic [7:0]  ez;
    logic [31:0] inverse_length;
    logic [31:0] t_max;
    logic [31:0] zf;
    logic [31:0] sf;
    logic [31:0] ts;
    logic [31:0] t;
    logic [3:0]  hit;
  } vector_t;

  vector_t vectors [MAXIMUM_TESTS];
  int      vector_count;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic candidate_valid = 1'b0;
  logic [2:0] candidate_context = '0;
  logic [1:0] candidate_status = STATUS_LIVE;
  logic [27:0] candidate_fmin = '0;
  logic [27:0] candidate_zmin = '0;
  logic [15:0] candidate_u = '0;
  logic [7:0] candidate_ef = '0;
  logic [7:0] candidate_ez = '0;
  logic start = 1'b0;
  logic [31:0] segment_index = '0;
  logic [NUM_CONTEXTS-1:0] active = '1;
  logic [NUM_CONTEXTS-1:0][31:0] inverse_length = '0;
  logic [NUM_CONTEXTS-1:0][31:0] t_max = '0;
  logic [NUM_CONTEXTS-1:0][31:0] best_t = '0;
  logic update_valid;
  logic [2:0] update_context;
  logic [31:0] update_t;
  logic [15:0] update_u;
  logic [31:0] update_segment;
  logic busy;

  ciu_retire dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  int checked = 0;
  int base;
  int size;
  int issued;
  int differences;
  int products;
  int updates;
  logic [NUM_CONTEXTS-1:0] expected_update;

  // Report one mismatch
  task automatic miss(input string what, input int number, input logic [31:0] seen, input logic [31:0] wanted);
    errors++;
    if (errors <= 12) begin
      $display("MISMATCH test %0d %s: %h, model %h", number, what, seen, wanted);
    end
  endtask

  // Check the arithmetic of each candidate in context order
  always @(negedge clk) begin
    if (!reset) begin
      if (dut.issue) begin
        if (dut.wait_depth != vectors[base + issued].zf) miss("zf", base + issued, dut.wait_depth, vectors[base + issued].zf);
        if (dut.offset != {~vectors[base + issued].sf[31], vectors[base + issued].sf[30:0]}) miss("sf", base + issued, dut.offset, vectors[base + issued].sf);
        issued++;
      end
      if (dut.add_valid) begin
        if (dut.depth_difference != vectors[base + differences].ts) miss("ts", base + differences, dut.depth_difference, vectors[base + differences].ts);
        differences++;
      end
      if (dut.multiply_valid) begin
        if (update_t != vectors[base + products].t) miss("t", base + products, update_t, vectors[base + products].t);
        if (dut.hit != vectors[base + products].hit[0]) miss("hit", base + products, 32'(dut.hit), 32'(vectors[base + products].hit));
        checked++;
        products++;
      end
      if (update_valid) begin
        if (!expected_update[update_context] || update_t != vectors[base + int'(update_context)].t || update_u != 16'(base + int'(update_context)) || update_segment != 32'(base)) begin
          miss("update", base + int'(update_context), update_t, vectors[base + int'(update_context)].t);
        end
        updates++;
      end
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    $readmemh(path, vectors);
    if (!$value$plusargs("count=%d", vector_count) || vector_count > MAXIMUM_TESTS) begin
      $fatal(1, "no valid +count");
    end
    $display("retire: %0d vectors", vector_count);
    repeat (3) @(negedge clk);
    reset <= 1'b0;

    base = 0;
    while (base < vector_count) begin
      int expected_updates;
      int cycles;
      size = (vector_count - base < NUM_CONTEXTS) ? vector_count - base : NUM_CONTEXTS;
      issued = 0;
      differences = 0;
      products = 0;
      updates = 0;
      expected_updates = 0;
      expected_update = '0;
      active = '0;

      // Write the candidates of this group
      for (int i = 0; i < size; i++) begin
        @(negedge clk);
        candidate_valid <= 1'b1;
        candidate_context <= 3'(i);
        candidate_fmin <= vectors[base + i].fmin;
        candidate_zmin <= vectors[base + i].zmin;
        candidate_ef <= vectors[base + i].ef;
        candidate_ez <= vectors[base + i].ez;
        candidate_u <= 16'(base + i);
        active[i] <= 1'b1;
        inverse_length[i] <= vectors[base + i].inverse_length;
        t_max[i] <= vectors[base + i].t_max;
        best_t[i] <= 32'h7F800000;
        expected_update[i] = vectors[base + i].hit[0] && (vectors[base + i].t < 32'h7F800000);
        if (expected_update[i]) begin
          expected_updates++;
        end
      end
      @(negedge clk);
      candidate_valid <= 1'b0;
      start <= 1'b1;
      segment_index <= 32'(base);
      @(negedge clk);
      start <= 1'b0;
      cycles = 0;
      while (busy && cycles < 500) begin
        @(negedge clk);
        cycles++;
      end
      if (busy || products != size || updates != expected_updates) begin
        $display("GROUP at %0d: busy %0d, %0d results, %0d updates of %0d", base, busy, products, updates, expected_updates);
        errors++;
      end
      base += size;
      if (base % 400 == 0) begin
        $display("retire: %0d of %0d tests run", base, vector_count);
      end
    end
    $display("retire: %0d checked, %0d mismatches", checked, errors);
    if (errors == 0 && checked == vector_count) begin
      $display("RESULT PASS retire");
    end else begin
      $display("RESULT FAIL retire");
    end
    $finish;
  end

endmodule
