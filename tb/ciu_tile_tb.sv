// Assisi-CIU tile testbench

`timescale 1ns / 1ps

module ciu_tile_tb;

  // Case file layout
  localparam int WORD_WIDTH = 432;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_PASSES = 64;
  localparam logic [7:0] TAG_HEADER = 8'h01;
  localparam logic [7:0] TAG_PASS = 8'h02;
  localparam logic [7:0] TAG_RAY = 8'h03;
  localparam logic [7:0] TAG_SEGMENT = 8'h04;
  localparam logic [7:0] TAG_FIRST_SEGMENT = 8'h05;
  localparam logic [7:0] TAG_RECORD = 8'h06;
  localparam logic [7:0] TAG_EXTRA_RAY = 8'h07;
  localparam logic [7:0] TAG_END = 8'hFF;

  // Command kinds
  localparam logic [2:0] KIND_RAY = 3'd1;
  localparam logic [2:0] KIND_PASS_START = 3'd2;
  localparam logic [2:0] KIND_SEGMENT = 3'd3;
  localparam logic [2:0] KIND_FIRST_SEGMENT = 3'd4;
  localparam logic [2:0] KIND_PASS_END = 3'd5;

  // Tile size from the design package
  localparam int CONTEXTS = ciu_pkg::NUM_CONTEXTS;
  localparam int SETUP_GAP = CONTEXTS * ciu_pkg::RAY_SETUP_CYCLES;

  // Clock and ports
  real clock_period_ns = 1.111;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic stall = 1'b0;
  logic bcast_in_valid = 1'b0;
  logic [2:0] bcast_in_kind = '0;
  logic [415:0] bcast_in_data = '0;
  logic bcast_out_valid;
  logic [2:0] bcast_out_kind;
  logic [415:0] bcast_out_data;
  logic hit_in_valid = 1'b0;
  logic [95:0] hit_in_data = '0;
  logic hit_in_ready;
  logic hit_out_valid;
  logic [95:0] hit_out_data;
  logic hit_out_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  ciu_tile dut (
    .clk (clk),
    .rst_n (rst_n),
    .stall (stall),
    .bcast_in_valid (bcast_in_valid),
    .bcast_in_kind (bcast_in_kind),
    .bcast_in_data (bcast_in_data),
    .bcast_out_valid (bcast_out_valid),
    .bcast_out_kind (bcast_out_kind),
    .bcast_out_data (bcast_out_data),
    .hit_in_valid (hit_in_valid),
    .hit_in_data (hit_in_data),
    .hit_in_ready (hit_in_ready),
    .hit_out_valid (hit_out_valid),
    .hit_out_data (hit_out_data),
    .hit_out_ready (hit_out_ready),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Run state
  string test_name = "";
  int errors = 0;
  longint cycle = 0;
  longint free_cycles = 0;
  longint watchdog_cycles = 100000;

  // Case contents
  logic [WORD_WIDTH-1:0] case_words [MAX_WORDS];
  int pass_total = 0;
  int pass_step [MAX_PASSES];
  int pass_tolerance [MAX_PASSES];
  int pass_phase [MAX_PASSES];
  bit pass_cut [MAX_PASSES];
  int cut_segments [MAX_PASSES];
  int cut_cycles [MAX_PASSES];
  logic [255:0] rays [MAX_PASSES][$];
  logic [255:0] extra_rays [MAX_PASSES][$];
  logic [418:0] segments [MAX_PASSES][$];
  int pass_records [MAX_PASSES];
  int pass_received [MAX_PASSES];
  longint last_segment_free_cycle [MAX_PASSES];
  bit pass_complete [MAX_PASSES];

  // Expected records by ray ID
  logic [95:0] expected_record [int];
  int expected_pass [int];
  bit record_seen [int];
  bit injected_seen [int];
  logic [95:0] injected_record [int];
  int current_phase = 0;
  int injected_received = 0;

  // Context bookkeeping
  int contexts_busy = 0;
  int records_outstanding = 0;
  longint last_ray_free_cycle = -1000000;
  longint last_pass_end_free_cycle = -1000000;
  int last_slot = 0;

  // Report a failure
  function automatic void fail(string message);
    $display("BENCH FAIL %s", message);
    errors++;
    if (errors >= 20) begin
      $display("ciu_tile_tb: too many failures, stopping at cycle %0d", cycle);
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endfunction

  // Print the verdict and stop
  task automatic finish_run();
    $display("ciu_tile_tb: %s finished at cycle %0d, %0d errors", test_name, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // Step past a clock edge before driving, so the design samples the old value
  task automatic clock_edge();
    @(posedge clk);
    #0.1;
  endtask

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    forever begin
      #(clock_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Count cycles and watch the run
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!stall) begin
      free_cycles <= free_cycles + 1;
    end
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // Stall pulses from the top's stall register
  int stall_percent = 0;
  int stall_left = 0;

  always @(posedge clk) begin
    if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      stall <= 1'b1;
    end else if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
      stall_left <= $urandom_range(6);
      stall <= 1'b1;
    end else begin
      stall <= 1'b0;
    end
  end

  // Back-pressure from the tile below
  int hit_low_percent = 0;

  always @(posedge clk) begin
    hit_out_ready <= hit_low_percent == 0 || $urandom_range(99) >= hit_low_percent;
  end

  // Records from a tile above
  int inject_total = 0;
  int inject_sent = 0;
  int inject_gap_percent = 50;

  always @(posedge clk) begin
    if (hit_in_valid && hit_in_ready) begin
      inject_sent <= inject_sent + 1;
      hit_in_valid <= 1'b0;
    end else if (!hit_in_valid && rst_n && inject_sent < inject_total && $urandom_range(99) >= inject_gap_percent) begin
      hit_in_valid <= 1'b1;
      hit_in_data <= injected_record[32'hF000 + inject_sent];
    end
  end

  // Check records leaving the tile
  function automatic void check_record(logic [95:0] record);
    int ray_id;
    int pass;
    ray_id = int'(record[15:0]);
    if (injected_record.exists(ray_id)) begin
      if (injected_seen[ray_id]) begin
        fail($sformatf("record %h from the tile above passed twice", record));
      end else if (record !== injected_record[ray_id]) begin
        fail($sformatf("record from the tile above changed: %h, sent %h", record, injected_record[ray_id]));
      end
      injected_seen[ray_id] = 1'b1;
      injected_received++;
      return;
    end
    if (!expected_record.exists(ray_id)) begin
      fail($sformatf("record %h for ray %0d, which has no expected record", record, ray_id));
      return;
    end
    pass = expected_pass[ray_id];
    if (pass_phase[pass] != current_phase) begin
      fail($sformatf("record of ray %0d from pass %0d came out after rst_n", ray_id, pass));
      return;
    end
    if (record_seen[ray_id]) begin
      fail($sformatf("duplicate record %h for ray %0d", record, ray_id));
      return;
    end
    record_seen[ray_id] = 1'b1;
    pass_received[pass]++;
    contexts_busy--;
    records_outstanding--;
    if (record !== expected_record[ray_id]) begin
      fail($sformatf("pass %0d ray %0d: record %h, model %h", pass, ray_id, record, expected_record[ray_id]));
    end
    check_record_time(pass, ray_id);
  endfunction

  // Check when a record leaves. A pass's last segment is narrowed in the slot after it arrives,
  // for 8L + 8 cycles, so no record of the pass can leave before that narrowing has ended.
  function automatic void check_record_time(int pass, int ray_id);
    longint earliest;
    if (segments[pass].size() == 0) begin
      return;
    end
    earliest = last_segment_free_cycle[pass] + slot_cycles(pass) + narrowing_cycles(pass);
    if (free_cycles < earliest) begin
      fail($sformatf("pass %0d ray %0d: record %0d stall-free cycles after the last segment, before its narrowing could end (%0d)",
                     pass, ray_id, free_cycles - last_segment_free_cycle[pass], earliest - last_segment_free_cycle[pass]));
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && hit_out_valid && hit_out_ready) begin
      check_record(hit_out_data);
    end
  end

  // Expected broadcast output, one stall-free cycle after the input
  bit take_expected = 1'b0;
  bit forward_check = 1'b0;
  logic expected_valid = 1'b0;
  logic [2:0] expected_kind = '0;
  logic [415:0] expected_data = '0;

  always @(posedge clk) begin
    if (!stall) begin
      expected_valid <= bcast_in_valid && !(bcast_in_kind == KIND_RAY && take_expected);
      expected_kind <= bcast_in_kind;
      expected_data <= bcast_in_data;
    end
  end

  always @(negedge clk) begin
    if (forward_check) begin
      if (bcast_out_valid !== expected_valid) begin
        fail($sformatf("bcast_out_valid %b, expected %b (kind %0d) at cycle %0d", bcast_out_valid, expected_valid, expected_kind, cycle));
      end else if (expected_valid && (bcast_out_kind !== expected_kind || bcast_out_data !== expected_data)) begin
        fail($sformatf("command of kind %0d forwarded as kind %0d with other data at cycle %0d", expected_kind, bcast_out_kind, cycle));
      end
    end
  end

  // Check control outputs for unknown values
  always @(negedge clk) begin
    if (forward_check && $isunknown({bcast_out_valid, hit_out_valid, hit_in_ready})) begin
      fail("unknown value on a control output");
    end
  end

  // Read a case file
  task automatic load_cases(string name);
    string path;
    int handle;
    int pass;
    int ray_id;
    logic [7:0] tag;
    logic [WORD_WIDTH-1:0] word;
    bit ended;

    path = $sformatf("tests/cases/ciu_tile_%s_n%0d.hex", name, CONTEXTS);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing (generate it with tests/cases/gen_cases.py --contexts %0d)", path, CONTEXTS));
      finish_run();
    end
    $fclose(handle);
    foreach (case_words[i]) begin
      case_words[i] = '0;
    end
    $readmemh(path, case_words);

    // Sort the words by tag
    ended = 1'b0;
    for (int index = 0; index < MAX_WORDS && !ended; index++) begin
      word = case_words[index];
      tag = word[431:424];
      pass = int'(word[423:416]);
      case (tag)
        TAG_HEADER: begin
          if (int'(word[7:0]) != CONTEXTS) begin
            fail($sformatf("%s was generated for %0d contexts, the tile has %0d", path, word[7:0], CONTEXTS));
            finish_run();
          end
        end
        TAG_PASS: begin
          pass_total = pass + 1;
          pass_step[pass] = int'(word[3:0]);
          pass_tolerance[pass] = int'(word[19:4]);
          pass_phase[pass] = int'(word[27:20]);
          pass_cut[pass] = word[44];
          cut_segments[pass] = int'(word[52:45]);
          cut_cycles[pass] = int'(word[60:53]);
          pass_records[pass] = 0;
          pass_received[pass] = 0;
        end
        TAG_RAY: begin
          rays[pass].push_back(word[255:0]);
        end
        TAG_EXTRA_RAY: begin
          extra_rays[pass].push_back(word[255:0]);
        end
        TAG_SEGMENT, TAG_FIRST_SEGMENT: begin
          segments[pass].push_back({tag == TAG_FIRST_SEGMENT ? KIND_FIRST_SEGMENT : KIND_SEGMENT, word[415:0]});
        end
        TAG_RECORD: begin
          ray_id = int'(word[15:0]);
          expected_record[ray_id] = word[95:0];
          expected_pass[ray_id] = pass;
          record_seen[ray_id] = 1'b0;
          pass_records[pass]++;
        end
        TAG_END: begin
          ended = 1'b1;
        end
        default: begin
          fail($sformatf("%s: unknown tag %h at word %0d", path, tag, index));
          finish_run();
        end
      endcase
    end
    if (!ended) begin
      fail($sformatf("%s has no end word", path));
      finish_run();
    end
    $display("ciu_tile_tb: %s has %0d passes for %0d contexts", path, pass_total, CONTEXTS);
  endtask

  // Make the records of the tile above
  task automatic make_injected(int count);
    logic [95:0] record;
    for (int index = 0; index < count; index++) begin
      record = {$urandom, $urandom, $urandom};
      record[15:0] = 16'(32'hF000 + index);
      injected_record[32'hF000 + index] = record;
      injected_seen[32'hF000 + index] = 1'b0;
    end
    inject_total = count;
  endtask

  // Put one command in the bench's command register until a stall-free edge takes it
  task automatic issue(logic [2:0] kind, logic [415:0] data, bit take);
    bcast_in_valid = 1'b1;
    bcast_in_kind = kind;
    bcast_in_data = data;
    take_expected = take;
    do begin
      @(negedge clk);
    end while (stall);
    clock_edge();
    bcast_in_valid = 1'b0;
    bcast_in_kind = '0;
    bcast_in_data = '0;
    take_expected = 1'b0;
  endtask

  // Leave the command register idle for a number of stall-free edges
  task automatic idle(int count);
    for (int index = 0; index < count; index++) begin
      do begin
        @(negedge clk);
      end while (stall);
      clock_edge();
    end
  endtask

  // Send a ray the tile must take
  task automatic send_ray(logic [255:0] ray);
    if (contexts_busy >= CONTEXTS || records_outstanding > 0) begin
      fail("bench sent a ray without a known free context");
    end
    issue(KIND_RAY, {160'd0, ray}, 1'b1);
    contexts_busy++;
    last_ray_free_cycle = free_cycles;
  endtask

  // Send a ray the tile must forward
  task automatic send_extra_ray(logic [255:0] ray);
    if (contexts_busy != CONTEXTS || records_outstanding > 0) begin
      fail("bench sent an extra ray while a context may be free");
    end
    issue(KIND_RAY, {160'd0, ray}, 1'b0);
  endtask

  // Narrowing time of a pass's segment
  function automatic int narrowing_cycles(int pass);
    int steps;
    steps = pass_step[pass] == 0 ? 1 : pass_step[pass];
    return 8 * steps + 8;
  endfunction

  // Slot length of a pass
  function automatic int slot_cycles(int pass);
    int narrowing;
    int front_end;
    narrowing = narrowing_cycles(pass);
    front_end = 16 * CONTEXTS + 24;
    return narrowing > front_end ? narrowing : front_end;
  endfunction

  // Use idle cycles, sending rays of the next pass where a context is known free
  int next_ray_pass = 0;
  int next_ray_index = 0;

  task automatic gap(int count, int limit_pass);
    for (int index = 0; index < count; index++) begin
      if (next_ray_pass <= limit_pass && next_ray_pass < pass_total && next_ray_index < rays[next_ray_pass].size()
          && contexts_busy < CONTEXTS && records_outstanding == 0) begin
        send_ray(rays[next_ray_pass][next_ray_index]);
        next_ray_index++;
        if (next_ray_index == rays[next_ray_pass].size()) begin
          next_ray_pass++;
          next_ray_index = 0;
        end
      end else begin
        idle(1);
      end
    end
  endtask

  // Wait in stall-free cycles until a free-cycle count is reached
  task automatic idle_until(longint target, int limit_pass);
    while (free_cycles < target) begin
      gap(1, limit_pass);
    end
  endtask

  // Run one pass through the tile, or, for a cut pass, reset the tile at its cut point
  task automatic run_pass(int pass, bit reserved_kinds);
    int slot;
    int sent;
    slot = slot_cycles(pass);

    // Load the rest of this pass's rays, then the extra ones
    while (next_ray_pass <= pass) begin
      if (contexts_busy < CONTEXTS && records_outstanding == 0) begin
        gap(1, pass);
      end else begin
        idle(1);
        if (free_cycles - last_pass_end_free_cycle > 20000) begin
          fail($sformatf("pass %0d: no context came free", pass));
          finish_run();
        end
      end
    end
    foreach (extra_rays[pass][index]) begin
      send_extra_ray(extra_rays[pass][index]);
    end

    // Keep the ray setup and drain distances
    idle_until(last_ray_free_cycle + SETUP_GAP, pass);
    idle_until(last_pass_end_free_cycle + 3 * (slot > last_slot ? slot : last_slot) + 16, pass);
    issue(KIND_PASS_START, {396'd0, 16'(pass_tolerance[pass]), 4'(pass_step[pass])}, 1'b0);
    $display("ciu_tile_tb: pass %0d start (step limit %0d, tolerance %0d, %0d rays, %0d segments), cycle %0d", pass, pass_step[pass], pass_tolerance[pass], rays[pass].size(), segments[pass].size(), cycle);

    // Segments one slot apart, rays of the next pass in between
    sent = 0;
    foreach (segments[pass][index]) begin
      if (pass_cut[pass] && sent == cut_segments[pass]) begin
        break;
      end
      issue(segments[pass][index][418:416], segments[pass][index][415:0], 1'b0);
      last_segment_free_cycle[pass] = free_cycles;
      sent++;
      if (pass_cut[pass] && sent == cut_segments[pass]) begin
        break;
      end
      if (reserved_kinds && index == 0) begin
        issue(3'd6, {$urandom, 352'd0, $urandom}, 1'b0);
        issue(3'd7, {416{1'b1}}, 1'b0);
        gap(slot - 3, pass + 1);
      end else begin
        gap(slot - 1, pass + 1);
      end
    end
    if (pass_cut[pass] && sent < segments[pass].size()) begin
      idle(cut_cycles[pass]);
      reset_tile(pass);
      return;
    end
    if (pass_cut[pass] && sent > 0) begin
      gap(slot - 1, pass + 1);
    end
    issue(KIND_PASS_END, '0, 1'b0);
    if (pass_cut[pass]) begin
      idle(cut_cycles[pass]);
      reset_tile(pass);
      return;
    end
    last_pass_end_free_cycle = free_cycles;
    last_slot = slot;
    records_outstanding += pass_records[pass];
  endtask

  // Pulse rst_n; the cut pass and anything sent after it are lost
  task automatic reset_tile(int pass);
    rst_n = 1'b0;
    $display("ciu_tile_tb: rst_n asserted in pass %0d, %0d cycles after its last command, cycle %0d", pass, cut_cycles[pass], cycle);
    forward_check = 1'b0;
    repeat (3) clock_edge();
    if (pass + 1 < pass_total) begin
      current_phase = pass_phase[pass + 1];
    end
    contexts_busy = 0;
    records_outstanding = 0;
    next_ray_pass = pass + 1;
    next_ray_index = 0;
    repeat (8) begin
      @(negedge clk);
      if (hit_out_valid !== 1'b0 || bcast_out_valid !== 1'b0 || hit_in_ready !== 1'b0) begin
        fail("hit_out_valid, bcast_out_valid or hit_in_ready not low in reset");
      end
    end
    clock_edge();
    rst_n = 1'b1;
    $display("ciu_tile_tb: rst_n released, cycle %0d", cycle);
    repeat (4) clock_edge();
    forward_check = 1'b1;
    last_pass_end_free_cycle = free_cycles - 1000;
    last_ray_free_cycle = free_cycles - SETUP_GAP;
  endtask

  // Wait for every record of a pass
  task automatic wait_pass(int pass, longint timeout_cycles);
    longint start;
    if (pass_complete[pass]) begin
      return;
    end
    start = cycle;
    while (pass_received[pass] < pass_records[pass]) begin
      clock_edge();
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("pass %0d: %0d of %0d records after %0d cycles", pass, pass_received[pass], pass_records[pass], timeout_cycles));
        finish_run();
      end
    end
    pass_complete[pass] = 1'b1;
    $display("ciu_tile_tb: pass %0d complete, %0d records, cycle %0d", pass, pass_records[pass], cycle);
  endtask

  // Wait for the records of the tile above
  task automatic wait_injected(longint timeout_cycles);
    longint start;
    start = cycle;
    while (injected_received < inject_total) begin
      clock_edge();
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%0d of %0d records from the tile above came out", injected_received, inject_total));
        finish_run();
      end
    end
  endtask

  // Run every pass of the case in order
  task automatic run_all(bit reserved_kinds);
    for (int pass = 0; pass < pass_total; pass++) begin
      if (pass_cut[pass]) begin
        wait_earlier(pass);
      end
      run_pass(pass, reserved_kinds);
    end
    wait_earlier(pass_total);
    wait_injected(20000);
  endtask

  // Wait for the records of every pass before one, since a reset would lose them
  task automatic wait_earlier(int pass);
    for (int earlier = 0; earlier < pass; earlier++) begin
      if (!pass_cut[earlier]) begin
        wait_pass(earlier, 20000);
      end
    end
  endtask

  // Pick the run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    $display("ciu_tile_tb: test %s, %0d contexts, clk period %0.3f ns", test_name, CONTEXTS, clock_period_ns);
    load_cases(test_name);
    repeat (8) clock_edge();
    rst_n = 1'b1;
    repeat (4) clock_edge();
    forward_check = 1'b1;
    case (test_name)
      "basic": begin
        make_injected(6);
        run_all(1'b1);
      end
      "stall": begin
        stall_percent = 8;
        make_injected(10);
        run_all(1'b0);
      end
      "backpressure": begin
        hit_low_percent = 70;
        inject_gap_percent = 0;
        make_injected(60);
        run_all(1'b0);
      end
      "configuration": begin
        stall_percent = 3;
        hit_low_percent = 30;
        run_all(1'b0);
      end
      "reset": begin
        run_all(1'b0);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    repeat (20) clock_edge();
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
