// Narrowing loop unit bench

module narrow_tb;
  import ciu_pkg::*;

  localparam int MAXIMUM_TESTS = 4096;

  // One test: inputs, group, expected result
  typedef struct packed {
    logic [3:0]       group_size;
    logic [3:0]       steps;
    logic [15:0]      tolerance;
    logic [4:0][27:0] f;
    logic [2:0][27:0] z;
    logic [7:0]       ef;
    logic [7:0]       ez;
    logic [27:0]      zlim;
    logic [1:0]       status;
    logic             kept;
    logic [16:0]      a;
    logic [16:0]      clamp;
    logic [3:0]       level;
    logic [27:0]      fmin;
    logic [27:0]      zmin;
    logic [15:0]      u;
    logic [4:0][27:0] final_f;
    logic [2:0][27:0] final_z;
    logic             aside;
    logic [27:0]      aside_f;
    logic [27:0]      aside_z;
  } vector_t;

  vector_t vectors [MAXIMUM_TESTS];
  int      vector_count;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic [3:0] step_count = 4'd1;
  logic [15:0] tolerance = '0;
  logic entry_valid = 1'b0;
  logic [2:0] entry_context = '0;
  logic [4:0][27:0] entry_f = '0;
  logic [2:0][27:0] entry_z = '0;
  logic [7:0] entry_ef = '0;
  logic [7:0] entry_ez = '0;
  logic [27:0] entry_zlim = '0;
  logic exit_valid;
  logic [2:0] exit_context;
  logic [1:0] exit_status;
  logic [16:0] exit_a;
  logic [16:0] exit_clamp;
  logic [3:0] exit_level;
  logic [4:0][27:0] exit_f;
  logic [2:0][27:0] exit_z;
  logic [27:0] exit_fmin;
  logic [27:0] exit_zmin;
  logic [15:0] exit_u;
  logic [7:0] exit_ef;
  logic [7:0] exit_ez;
  logic busy;

  ciu_narrow dut (.*);

  always #5 clk = ~clk;

  int base;
  int errors = 0;
  int checked = 0;
  int set_aside = 0;
  int exits_seen;
  int cycles;

  // Set-aside bounds of the contexts, read flat so that the Yosys reading gives the same bits. A
  // bound is held when its F is 0 or less.
  logic [NUM_CONTEXTS-1:0]      aside_valid;
  logic [NUM_CONTEXTS*28-1:0]   aside_f;
  logic [NUM_CONTEXTS*28-1:0]   aside_z;

  always_comb begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      aside_valid[c] = aside_f[28*c + 27] || aside_f[28*c +: 28] == '0;
    end
  end

  assign aside_f = dut.aside_f;
  assign aside_z = dut.aside_z;

  // Compare one exit with its vector: the candidate, the kept interval of a test that did not
  // die, and the set-aside bound of one that did. The finishing round folds a kept interval into
  // the bound, so such a test's bound is part of its candidate and is checked through it. The
  // candidate's u of a test that died with a bound is its own max(a, c).
  task automatic check_exit();
    vector_t expected;
    logic    bad;
    int      index;
    index = int'(exit_context);
    expected = vectors[base + index];
    bad = (exit_status != expected.status);
    if (expected.kept) begin
      bad |= exit_a != expected.a;
      bad |= exit_clamp != expected.clamp;
      bad |= exit_level != expected.level;
      bad |= exit_f != expected.final_f;
      bad |= exit_z != expected.final_z;
    end
    if (expected.status != STATUS_DEAD) begin
      bad |= exit_fmin != expected.fmin;
      bad |= exit_zmin != expected.zmin;
      bad |= exit_u != expected.u;
    end
    if (!expected.kept) begin
      bad |= aside_valid[index] != expected.aside;
      if (expected.aside) begin
        bad |= aside_f[28*index +: 28] != expected.aside_f;
        bad |= aside_z[28*index +: 28] != expected.aside_z;
      end
    end
    bad |= exit_ef != expected.ef;
    bad |= exit_ez != expected.ez;
    checked++;
    if (expected.aside) begin
      set_aside++;
    end
    if (bad) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH test %0d: status %0d/%0d a %h/%h c %h/%h k %0d/%0d fmin %h/%h zmin %h/%h u %h/%h",
                 base + index, exit_status, expected.status, exit_a, expected.a, exit_clamp, expected.clamp,
                 exit_level, expected.level, exit_fmin, expected.fmin, exit_zmin, expected.zmin, exit_u, expected.u);
        $display("  set aside %0d/%0d f %h/%h z %h/%h", aside_valid[index], expected.aside,
                 aside_f[28*index +: 28], expected.aside_f, aside_z[28*index +: 28], expected.aside_z);
      end
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    $readmemh(path, vectors);
    if (!$value$plusargs("count=%d", vector_count) || vector_count > MAXIMUM_TESTS) begin
      $fatal(1, "no valid +count");
    end
    $display("narrow: %0d vectors", vector_count);
    if (vector_count == 0) begin
      $fatal(1, "no vectors read");
    end

    repeat (3) @(posedge clk);
    reset <= 1'b0;
    base = 0;
    while (base < vector_count) begin
      int size;
      size = int'(vectors[base].group_size);
      @(negedge clk);
      step_count <= (vectors[base].steps == 0) ? 4'd1 : vectors[base].steps;
      tolerance <= vectors[base].tolerance;

      // Enter the group on consecutive cycles
      exits_seen = 0;
      for (int i = 0; i < size; i++) begin
        @(negedge clk);
        entry_valid <= 1'b1;
        entry_context <= 3'(i);
        entry_f <= vectors[base + i].f;
        entry_z <= vectors[base + i].z;
        entry_ef <= vectors[base + i].ef;
        entry_ez <= vectors[base + i].ez;
        entry_zlim <= vectors[base + i].zlim;
      end
      @(negedge clk);
      entry_valid <= 1'b0;
      if (exit_valid) begin
        check_exit();
        exits_seen++;
      end

      // Collect the exits
      cycles = 0;
      while (exits_seen < size && cycles < 200) begin
        @(negedge clk);
        if (exit_valid) begin
          check_exit();
          exits_seen++;
        end
        cycles++;
      end
      if (exits_seen != size) begin
        $display("MISSING exits for group at %0d", base);
        errors++;
      end
      @(negedge clk);
      if (busy) begin
        $display("BUSY after group at %0d", base);
        errors++;
      end
      base += size;
      if (base % 500 < size) begin
        $display("narrow: %0d of %0d tests run", base, vector_count);
      end
    end
    $display("narrow: %0d checked, %0d with a set-aside bound, %0d mismatches", checked, set_aside, errors);
    if (errors == 0 && checked == vector_count) begin
      $display("RESULT PASS narrow");
    end else begin
      $display("RESULT FAIL narrow");
    end
    $finish;
  end

endmodule
