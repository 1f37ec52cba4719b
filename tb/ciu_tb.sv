// Assisi-CIU top testbench

`timescale 1ns / 1ps

module ciu_tb;

  // Case file layout
  localparam int WORD_WIDTH = 272;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_FILLS = 4096;
  localparam int MAX_RAYS = 2048;
  localparam int MAX_BATCHES = 64;
  localparam logic [7:0] TAG_HEADER = 8'h01;
  localparam logic [7:0] TAG_BATCH = 8'h02;
  localparam logic [7:0] TAG_FILL = 8'h03;
  localparam logic [7:0] TAG_RAY = 8'h04;
  localparam logic [7:0] TAG_RECORD = 8'h05;
  localparam logic [7:0] TAG_END = 8'hFF;

  // Register map
  localparam logic [11:0] ADDRESS_STEP_LIMIT = 12'h000;
  localparam logic [11:0] ADDRESS_TOLERANCE = 12'h004;
  localparam logic [11:0] ADDRESS_HIT_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDRESS_CONTEXTS = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_RAYS = 12'h020;
  localparam logic [11:0] ADDRESS_RECORDS = 12'h024;
  localparam logic [11:0] ADDRESS_PASSES = 12'h028;
  localparam logic [11:0] ADDRESS_SEGMENTS = 12'h02C;
  localparam logic [11:0] ADDRESS_BUSY_CYCLES = 12'h030;
  localparam logic [11:0] ADDRESS_STALL_CYCLES = 12'h034;

  // AHB-Lite codes
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_HALFWORD = 3'b001;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // Clocks and resets
  real clock_period_ns = 1.111;
  real bus_period_ns = 2.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // Ray, fill and hit ports
  logic ray_valid;
  logic ray_ready;
  logic [255:0] ray_data;
  logic fill_valid;
  logic fill_ready;
  logic [127:0] fill_point;
  logic fill_strand_start;
  logic hit_valid;
  logic hit_ready = 1'b0;
  logic [95:0] hit_data;

  // AHB-Lite port
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = TRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = SIZE_WORD;
  logic [2:0] hburst = 3'b000;
  logic [3:0] hprot = 4'b0011;
  logic hmastlock = 1'b0;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;

  // Scan port
  logic scan_en = 1'b0;
  logic [67:0] scan_in = '0;
  logic [67:0] scan_out;

  // Single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  ciu_top dut (
    .clk (clk),
    .rst_n (rst_n),
    .hclk (hclk),
    .hresetn (hresetn),
    .ray_valid (ray_valid),
    .ray_ready (ray_ready),
    .ray_data (ray_data),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_point (fill_point),
    .fill_strand_start (fill_strand_start),
    .hit_valid (hit_valid),
    .hit_ready (hit_ready),
    .hit_data (hit_data),
    .hsel (hsel),
    .haddr (haddr),
    .htrans (htrans),
    .hwrite (hwrite),
    .hsize (hsize),
    .hburst (hburst),
    .hprot (hprot),
    .hmastlock (hmastlock),
    .hwdata (hwdata),
    .hready (hready),
    .hreadyout (hreadyout),
    .hresp (hresp),
    .hrdata (hrdata),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Run state
  string test_name = "";
  int errors = 0;
  int max_errors = 20;
  int contexts = 0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  bit reset_check_enable = 1'b0;
  bit after_first_reset = 1'b0;

  // Case contents
  logic [WORD_WIDTH-1:0] case_words [MAX_WORDS];
  logic [128:0] fill_words [MAX_FILLS];
  logic [255:0] ray_words [MAX_RAYS];
  int fill_total = 0;
  int ray_total = 0;
  int record_total = 0;
  int batch_total = 0;
  int batch_step [MAX_BATCHES];
  int batch_tolerance [MAX_BATCHES];
  int batch_phase [MAX_BATCHES];
  int batch_segments [MAX_BATCHES];
  int batch_fill_first [MAX_BATCHES];
  int batch_fill_count [MAX_BATCHES];
  int batch_ray_first [MAX_BATCHES];
  int batch_ray_count [MAX_BATCHES];
  int batch_record_count [MAX_BATCHES];
  int batch_received [MAX_BATCHES];

  // Expected records by ray ID
  logic [95:0] expected_record [int];
  int expected_batch [int];
  bit record_seen [int];
  int current_phase = 0;

  // Stream statistics
  int records_received = 0;
  longint first_fill_cycle = -1;
  longint last_record_cycle = -1;

  // Report a failure
  function automatic void fail(string message);
    $display("BENCH FAIL %s", message);
    errors++;
    if (errors >= max_errors) begin
      $display("ciu_tb: too many failures, stopping at cycle %0d", cycle);
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endfunction

  // Print the verdict and stop
  task automatic finish_run();
    $display("ciu_tb: %s finished at cycle %0d, %0d records, %0d errors", test_name, cycle, records_received, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // Step past a clock edge before driving, so the design samples the old value
  task automatic bus_edge();
    @(posedge hclk);
    #0.1;
  endtask

  task automatic clock_edge();
    @(posedge clk);
    #0.1;
  endtask

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    forever begin
      #(clock_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      #(bus_period_ns / 2.0);
      hclk = ~hclk;
    end
  end

  // Note the clk phase at each hclk edge, in periods of clk
  realtime clock_rise_time = 0.0;
  real bus_edge_phase = 0.0;

  always @(posedge clk) begin
    clock_rise_time = $realtime;
  end

  always @(posedge hclk) begin
    bus_edge_phase = ($realtime - clock_rise_time) / clock_period_ns;
  end

  // Count cycles and watch the run
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // Check the ports while the compute side is in reset
  always @(posedge clk) begin
    if (reset_check_enable && !rst_n) begin
      if (ray_ready !== 1'b0) begin
        fail("ray_ready not low during rst_n");
      end
      if (fill_ready !== 1'b0) begin
        fail("fill_ready not low during rst_n");
      end
      if (hit_valid !== 1'b0) begin
        fail("hit_valid not low during rst_n");
      end
    end
  end

  // Check control outputs for unknown values
  always @(posedge clk) begin
    if (after_first_reset && rst_n) begin
      if ($isunknown({ray_ready, fill_ready, hit_valid})) begin
        fail("unknown value on ray_ready, fill_ready or hit_valid");
      end
      if (hit_valid === 1'b1 && $isunknown(hit_data)) begin
        fail("unknown value on hit_data while hit_valid");
      end
    end
  end

  always @(posedge hclk) begin
    if (after_first_reset && hresetn) begin
      if ($isunknown({hreadyout, hresp})) begin
        fail("unknown value on hreadyout or hresp");
      end
    end
  end

  // Fill driver
  int fill_index = 0;
  int fill_limit = 0;
  int fill_limit_held = 0;
  bit fill_enable = 1'b0;
  bit fill_enable_held = 1'b0;
  int fill_gap_percent = 0;
  int fill_gap = 0;
  int fill_jump_target = 0;
  int fill_jump_request = 0;
  int fill_jump_done = 0;
  int fills_accepted = 0;

  assign fill_valid = fill_enable_held && fill_gap == 0 && fill_index < fill_limit_held;
  assign fill_point = fill_words[fill_index[11:0]][127:0];
  assign fill_strand_start = fill_words[fill_index[11:0]][128];

  always @(posedge clk) begin
    fill_limit_held <= fill_limit;
    fill_enable_held <= fill_enable;
    if (fill_jump_request != fill_jump_done) begin
      fill_index <= fill_jump_target;
      fill_jump_done <= fill_jump_request;
    end else if (fill_valid && fill_ready) begin
      fill_index <= fill_index + 1;
      fills_accepted <= fills_accepted + 1;
      if (first_fill_cycle < 0) begin
        first_fill_cycle <= cycle;
      end
      if (fill_gap_percent > 0 && $urandom_range(99) < fill_gap_percent) begin
        fill_gap <= 1 + $urandom_range(5);
      end
    end else if (fill_gap > 0) begin
      fill_gap <= fill_gap - 1;
    end
  end

  // Ray driver
  int ray_index = 0;
  int ray_limit = 0;
  int ray_limit_held = 0;
  bit ray_enable = 1'b0;
  bit ray_enable_held = 1'b0;
  int ray_gap_percent = 0;
  int ray_gap = 0;
  int ray_jump_target = 0;
  int ray_jump_request = 0;
  int ray_jump_done = 0;
  int rays_accepted = 0;

  assign ray_valid = ray_enable_held && ray_gap == 0 && ray_index < ray_limit_held;
  assign ray_data = ray_words[ray_index[10:0]];

  always @(posedge clk) begin
    ray_limit_held <= ray_limit;
    ray_enable_held <= ray_enable;
    if (ray_jump_request != ray_jump_done) begin
      ray_index <= ray_jump_target;
      ray_jump_done <= ray_jump_request;
    end else if (ray_valid && ray_ready) begin
      ray_index <= ray_index + 1;
      rays_accepted <= rays_accepted + 1;
      if (ray_gap_percent > 0 && $urandom_range(99) < ray_gap_percent) begin
        ray_gap <= 1 + $urandom_range(7);
      end
    end else if (ray_gap > 0) begin
      ray_gap <= ray_gap - 1;
    end
  end

  // Hit ready pattern
  int hit_period = 0;
  int hit_low_cycles = 0;
  int hit_random_percent = 0;
  int hit_phase = 0;
  bit hit_hold_low = 1'b0;
  int hit_take_limit = -1;

  always @(posedge clk) begin
    if (hit_period > 0) begin
      hit_phase <= (hit_phase + 1) % hit_period;
    end
    if (hit_hold_low) begin
      hit_ready <= 1'b0;
    end else if (hit_take_limit >= 0) begin
      hit_ready <= records_received + int'(hit_valid && hit_ready) < hit_take_limit;
    end else if (hit_period > 0) begin
      hit_ready <= hit_phase >= hit_low_cycles;
    end else if (hit_random_percent > 0) begin
      hit_ready <= $urandom_range(99) >= hit_random_percent;
    end else begin
      hit_ready <= 1'b1;
    end
  end

  // Check every record against the model
  function automatic void check_record(logic [95:0] record);
    int ray_id;
    int batch;
    ray_id = int'(record[15:0]);
    if (!expected_record.exists(ray_id)) begin
      fail($sformatf("record %h for ray %0d, which has no expected record", record, ray_id));
      return;
    end
    batch = expected_batch[ray_id];
    if (batch_phase[batch] != current_phase) begin
      fail($sformatf("record of ray %0d (batch %0d, phase %0d) came out in phase %0d", ray_id, batch, batch_phase[batch], current_phase));
      return;
    end
    if (record_seen[ray_id]) begin
      fail($sformatf("duplicate record %h for ray %0d of batch %0d", record, ray_id, batch));
      return;
    end
    record_seen[ray_id] = 1'b1;
    batch_received[batch]++;
    if (record !== expected_record[ray_id]) begin
      fail($sformatf("batch %0d ray %0d: record %h, model %h", batch, ray_id, record, expected_record[ray_id]));
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && hit_valid && hit_ready) begin
      check_record(hit_data);
      records_received <= records_received + 1;
      last_record_cycle <= cycle;
    end
  end

  // Read a case file
  task automatic load_cases(string name);
    string path;
    int handle;
    int word_index;
    int batch;
    int ray_id;
    logic [7:0] tag;
    logic [WORD_WIDTH-1:0] word;
    bit ended;

    path = $sformatf("tests/cases/ciu_top_%s_n%0d.hex", name, contexts);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing (generate it with tests/cases/gen_cases.py --contexts %0d)", path, contexts));
      finish_run();
    end
    $fclose(handle);
    foreach (case_words[i]) begin
      case_words[i] = '0;
    end
    $readmemh(path, case_words);

    // Sort the words by tag
    ended = 1'b0;
    for (word_index = 0; word_index < MAX_WORDS && !ended; word_index++) begin
      word = case_words[word_index];
      tag = word[271:264];
      batch = int'(word[263:256]);
      case (tag)
        TAG_HEADER: begin
          if (int'(word[7:0]) != contexts) begin
            fail($sformatf("%s was generated for %0d contexts, the design has %0d", path, word[7:0], contexts));
            finish_run();
          end
        end
        TAG_BATCH: begin
          batch = int'(word[7:0]);
          batch_total = batch + 1;
          batch_step[batch] = int'(word[11:8]);
          batch_tolerance[batch] = int'(word[27:12]);
          batch_phase[batch] = int'(word[35:28]);
          batch_segments[batch] = int'(word[51:36]);
          batch_fill_first[batch] = fill_total;
          batch_fill_count[batch] = 0;
          batch_ray_first[batch] = ray_total;
          batch_ray_count[batch] = 0;
          batch_record_count[batch] = 0;
          batch_received[batch] = 0;
        end
        TAG_FILL: begin
          fill_words[fill_total] = word[128:0];
          fill_total++;
          batch_fill_count[batch]++;
        end
        TAG_RAY: begin
          ray_words[ray_total] = word[255:0];
          ray_total++;
          batch_ray_count[batch]++;
        end
        TAG_RECORD: begin
          ray_id = int'(word[15:0]);
          if (expected_record.exists(ray_id)) begin
            fail($sformatf("%s repeats ray ID %0d", path, ray_id));
          end
          expected_record[ray_id] = word[95:0];
          expected_batch[ray_id] = batch;
          record_seen[ray_id] = 1'b0;
          record_total++;
          batch_record_count[batch]++;
        end
        TAG_END: begin
          ended = 1'b1;
        end
        default: begin
          fail($sformatf("%s: unknown tag %h at word %0d", path, tag, word_index));
          finish_run();
        end
      endcase
    end
    if (!ended) begin
      fail($sformatf("%s has no end word", path));
      finish_run();
    end
    $display("ciu_tb: %s has %0d batches, %0d points, %0d rays, %0d records", path, batch_total, fill_total, ray_total, record_total);
  endtask

  // AHB-Lite transfer, called just after a rising hclk edge, returns just after one
  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data, input logic [2:0] size, output logic [31:0] read_data, output bit error);
    int waits;
    bit first_error_cycle;

    // Address phase
    hsel <= 1'b1;
    haddr <= address;
    htrans <= TRANS_NONSEQ;
    hwrite <= write;
    hsize <= size;
    @(negedge hclk);
    waits = 0;
    while (hreadyout !== 1'b1) begin
      bus_edge();
      @(negedge hclk);
      waits++;
      if (waits > 1000) begin
        fail($sformatf("AHB address phase at %h never accepted", address));
        break;
      end
    end
    bus_edge();

    // Data phase
    hsel <= 1'b0;
    htrans <= TRANS_IDLE;
    hwrite <= 1'b0;
    hwdata <= write_data;
    first_error_cycle = 1'b0;
    error = 1'b0;
    read_data = '0;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1 && !first_error_cycle) begin
          fail($sformatf("AHB %s %h: ERROR without its first cycle", write ? "write" : "read", address));
        end
        if (hresp !== 1'b1 && first_error_cycle) begin
          fail($sformatf("AHB %s %h: ERROR response not held for its second cycle", write ? "write" : "read", address));
        end
        error = hresp === 1'b1;
        read_data = hrdata;
        break;
      end
      if (first_error_cycle) begin
        fail($sformatf("AHB %s %h: ERROR response longer than two cycles", write ? "write" : "read", address));
      end
      if (hresp === 1'b1) begin
        first_error_cycle = 1'b1;
      end
      bus_edge();
      waits++;
      if (waits > 1000) begin
        fail($sformatf("AHB %s %h: more than 1000 wait states", write ? "write" : "read", address));
        break;
      end
    end
    bus_edge();
  endtask

  // Register write expecting OKAY
  task automatic bus_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    bus_edge();
    bus_transfer(1'b1, address, value, SIZE_WORD, unused, error);
    if (error) begin
      fail($sformatf("AHB write %h to %h got ERROR", value, address));
    end
  endtask

  // Register read expecting OKAY
  task automatic bus_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bus_edge();
    bus_transfer(1'b0, address, '0, SIZE_WORD, value, error);
    if (error) begin
      fail($sformatf("AHB read of %h got ERROR", address));
    end
  endtask

  // Register read against an expected value
  task automatic bus_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bus_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // Access expecting an ERROR response
  task automatic bus_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] value;
    bit error;
    bus_edge();
    bus_transfer(write, address, 32'hA5A5_5A5A, size, value, error);
    if (!error) begin
      fail($sformatf("%s: %s of %h with size %0d got OKAY, expected ERROR", what, write ? "write" : "read", address, size));
    end
  endtask

  // Wait until the configuration has crossed
  task automatic wait_configuration();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      bus_read(ADDRESS_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail("STATUS[1] never cleared after a configuration write");
        break;
      end
    end while (status[1]);
  endtask

  // Write the configuration of a batch and wait for it to cross
  task automatic configure_batch(int batch);
    bus_write(ADDRESS_STEP_LIMIT, 32'(batch_step[batch]));
    bus_write(ADDRESS_TOLERANCE, 32'(batch_tolerance[batch]));
    wait_configuration();
  endtask

  // Wait until the PASSES counter reaches a count
  task automatic wait_passes(int count);
    logic [31:0] passes;
    int polls;
    polls = 0;
    do begin
      bus_read(ADDRESS_PASSES, passes);
      polls++;
      if (polls > 5000) begin
        fail($sformatf("PASSES never reached %0d (reads %0d)", count, passes));
        break;
      end
    end while (int'(passes) < count);
  endtask

  // Let the drivers send everything up to the end of a batch
  task automatic release_fills(int batch, int held_back);
    fill_limit = batch_fill_first[batch] + batch_fill_count[batch] - held_back;
  endtask

  task automatic release_rays(int batch);
    ray_limit = batch_ray_first[batch] + batch_ray_count[batch];
  endtask

  // Wait until every record of a batch is in
  task automatic wait_batch(int batch, longint timeout_cycles);
    longint start;
    start = cycle;
    while (batch_received[batch] < batch_record_count[batch]) begin
      clock_edge();
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("batch %0d: %0d of %0d records after %0d cycles", batch, batch_received[batch], batch_record_count[batch], timeout_cycles));
        finish_run();
      end
    end
    $display("ciu_tb: batch %0d complete, %0d records, cycle %0d", batch, batch_record_count[batch], cycle);
  endtask

  // Slot length of a batch
  function automatic int slot_cycles(int batch);
    int steps;
    int narrowing;
    int front_end;
    steps = batch_step[batch] == 0 ? 1 : batch_step[batch];
    narrowing = 8 * steps + 8;
    front_end = 16 * contexts + 24;
    return narrowing > front_end ? narrowing : front_end;
  endfunction

  // Check the counters against the batches sent since the last rst_n
  task automatic check_counters(int first, int last, int ray_last, bit check_busy);
    int rays;
    int passes;
    int segments;
    longint busy;
    rays = 0;
    passes = 0;
    segments = 0;
    busy = 0;
    for (int batch = first; batch <= ray_last; batch++) begin
      if (batch_phase[batch] == current_phase) begin
        rays += batch_ray_count[batch];
      end
    end
    for (int batch = first; batch <= last; batch++) begin
      if (batch_phase[batch] == current_phase) begin
        if (batch_fill_count[batch] == 256) begin
          passes++;
          segments += batch_segments[batch];
          busy += longint'(batch_segments[batch]) * longint'(slot_cycles(batch));
        end
      end
    end
    bus_expect(ADDRESS_RAYS, 32'(rays), "RAYS counter");
    bus_expect(ADDRESS_RECORDS, 32'(records_in_phase()), "RECORDS counter");
    bus_expect(ADDRESS_PASSES, 32'(passes), "PASSES counter");
    bus_expect(ADDRESS_SEGMENTS, 32'(segments), "SEGMENTS counter");
    if (check_busy) begin
      bus_expect(ADDRESS_BUSY_CYCLES, 32'(busy), "BUSY_CYCLES counter");
    end
  endtask

  function automatic int records_in_phase();
    int count;
    count = 0;
    for (int batch = 0; batch < batch_total; batch++) begin
      if (batch_phase[batch] == current_phase) begin
        count += batch_received[batch];
      end
    end
    return count;
  endfunction

  // Check that every batch of the phase with a bank got all its records
  task automatic check_phase_complete();
    for (int batch = 0; batch < batch_total; batch++) begin
      if (batch_phase[batch] == current_phase && batch_received[batch] != batch_record_count[batch]) begin
        fail($sformatf("batch %0d: %0d of %0d records", batch, batch_received[batch], batch_record_count[batch]));
      end
    end
  endtask

  // Start both resets and release them
  task automatic power_on_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;

    // Judge the ports only once the reset has had a few edges to act
    repeat (8) clock_edge();
    reset_check_enable = 1'b1;
    repeat (6) bus_edge();
    hresetn <= 1'b1;
    repeat (12) clock_edge();
    rst_n <= 1'b1;
    repeat (4) clock_edge();
    after_first_reset = 1'b1;
  endtask

  // Read the contexts per tile
  task automatic read_contexts();
    logic [31:0] value;
    bus_read(ADDRESS_CONTEXTS, value);
    contexts = int'(value[7:0]);
    $display("ciu_tb: CONTEXTS reads %h, %0d contexts per tile", value, contexts);
    if (value[15:8] != 8'd16 || value[31:16] != 16'd0 || contexts < 3 || contexts > 6) begin
      fail($sformatf("CONTEXTS reads %h, expected 16 tiles and 3 to 6 contexts", value));
      finish_run();
    end
  endtask

  // Wait until STATUS[0] shows the compute side out of reset
  task automatic wait_compute_running();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      bus_read(ADDRESS_STATUS, status);
      polls++;
      if (polls > 100) begin
        fail("STATUS[0] stays set after rst_n released");
        break;
      end
    end while (status[0]);
  endtask

  // Apply rst_n alone in mid-traffic and move the drivers to the next phase
  task automatic compute_reset(int next_batch, bit valid_during_reset, bit interrupt_counter_read);
    logic [31:0] value;
    bit error;
    int polls;

    // Start the reset, optionally in the middle of a counter read
    if (interrupt_counter_read) begin
      fork
        begin
          bus_edge();
          bus_transfer(1'b0, ADDRESS_SEGMENTS, '0, SIZE_WORD, value, error);
          if (!error) begin
            fail($sformatf("counter read interrupted by rst_n ended OKAY with %h", value));
          end else begin
            $display("ciu_tb: counter read interrupted by rst_n ended with ERROR");
          end
        end
        begin
          bus_edge();
          bus_edge();
          @(negedge hclk);
          polls = 0;
          while (!(htrans == TRANS_IDLE && hreadyout === 1'b0) && polls < 20) begin
            @(negedge hclk);
            polls++;
          end
          if (polls == 20) begin
            fail("counter read showed no wait state to interrupt");
          end
          clock_edge();
          rst_n <= 1'b0;
          $display("ciu_tb: rst_n asserted in a counter read wait state, cycle %0d", cycle);
        end
      join
    end else begin
      clock_edge();
      rst_n <= 1'b0;
      $display("ciu_tb: rst_n asserted, cycle %0d", cycle);
    end

    // Move the drivers to the next phase
    clock_edge();
    fill_enable = valid_during_reset;
    ray_enable = valid_during_reset;
    fill_jump_target = batch_fill_first[next_batch];
    fill_jump_request++;
    ray_jump_target = batch_ray_first[next_batch];
    ray_jump_request++;
    release_fills(next_batch, 0);
    release_rays(next_batch);
    current_phase = batch_phase[next_batch];
    repeat (4) clock_edge();

    // Check the bus side during the reset
    polls = 0;
    do begin
      bus_read(ADDRESS_STATUS, value);
      polls++;
      if (polls > 20) begin
        fail("STATUS[0] not set while rst_n is asserted");
        break;
      end
    end while (!value[0]);
    bus_edge();
    bus_transfer(1'b0, ADDRESS_RAYS, '0, SIZE_WORD, value, error);
    if (!error) begin
      fail($sformatf("counter read during rst_n ended OKAY with %h", value));
    end
    repeat (8) clock_edge();

    // Release and check the first transfers
    rst_n <= 1'b1;
    $display("ciu_tb: rst_n released, cycle %0d", cycle);
    if (valid_during_reset) begin
      check_first_transfers_held();
    end else begin
      check_first_transfers_late();
    end
  endtask

  // Valid was held through the reset: the first cycle with ready must transfer
  task automatic check_first_transfers_held();
    bit fill_done;
    bit ray_done;
    longint start;
    fill_done = 1'b0;
    ray_done = 1'b0;
    start = cycle;
    while (!(fill_done && ray_done)) begin
      @(negedge clk);
      if (!fill_done && fill_ready === 1'b1) begin
        if (fill_valid !== 1'b1) begin
          fail("fill_valid not presented in the first cycle of fill_ready");
        end
        fill_done = 1'b1;
        $display("ciu_tb: first fill transfer after rst_n at cycle %0d", cycle);
      end
      if (!ray_done && ray_ready === 1'b1) begin
        if (ray_valid !== 1'b1) begin
          fail("ray_valid not presented in the first cycle of ray_ready");
        end
        ray_done = 1'b1;
        $display("ciu_tb: first ray transfer after rst_n at cycle %0d", cycle);
      end
      if (cycle - start > 200) begin
        fail("fill_ready or ray_ready not raised within 200 cycles of rst_n release");
        break;
      end
    end
  endtask

  // Valid is raised in the cycle after ready rises and must be accepted there
  task automatic check_first_transfers_late();
    bit fill_seen;
    bit ray_seen;
    bit fill_done;
    bit ray_done;
    longint start;
    fill_seen = 1'b0;
    ray_seen = 1'b0;
    fill_done = 1'b0;
    ray_done = 1'b0;
    start = cycle;
    while (!(fill_done && ray_done)) begin
      @(negedge clk);
      if (fill_seen && !fill_done) begin
        if (!(fill_valid === 1'b1 && fill_ready === 1'b1)) begin
          fail("first fill transfer in the cycle after fill_ready rose not accepted");
        end
        fill_done = 1'b1;
      end
      if (ray_seen && !ray_done) begin
        if (!(ray_valid === 1'b1 && ray_ready === 1'b1)) begin
          fail("first ray transfer in the cycle after ray_ready rose not accepted");
        end
        ray_done = 1'b1;
      end
      if (!fill_seen && fill_ready === 1'b1) begin
        fill_seen = 1'b1;
        fill_enable = 1'b1;
        $display("ciu_tb: fill_ready rose at cycle %0d, fill presented in the next cycle", cycle);
      end
      if (!ray_seen && ray_ready === 1'b1) begin
        ray_seen = 1'b1;
        ray_enable = 1'b1;
        $display("ciu_tb: ray_ready rose at cycle %0d, ray presented in the next cycle", cycle);
      end
      if (cycle - start > 200) begin
        fail("fill_ready or ray_ready not raised within 200 cycles of rst_n release");
        break;
      end
    end
  endtask

  // Apply hresetn alone and write a register in the first cycle after release
  task automatic bus_reset(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit error;
    bus_edge();
    hresetn <= 1'b0;
    $display("ciu_tb: hresetn asserted, cycle %0d", cycle);

    // Check that the slave shows ready and OKAY in reset, as AHB-Lite requires
    repeat (5) begin
      @(negedge hclk);
      if (hresetn === 1'b0 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail("hreadyout not high with OKAY during hresetn");
      end
      bus_edge();
    end
    hresetn <= 1'b1;
    bus_transfer(1'b1, address, value, SIZE_WORD, unused, error);
    if (error) begin
      fail("write in the first cycle after hresetn got ERROR");
    end
    $display("ciu_tb: hresetn released with a write to %h, cycle %0d", address, cycle);
  endtask

  // Check the configuration registers
  task automatic expect_configuration(logic [31:0] step, logic [31:0] tolerance, logic [31:0] threshold, string what);
    bus_expect(ADDRESS_STEP_LIMIT, step, what);
    bus_expect(ADDRESS_TOLERANCE, tolerance, what);
    bus_expect(ADDRESS_HIT_THRESHOLD, threshold, what);
  endtask

  // Start the drivers
  task automatic start_drivers(int fill_gaps, int ray_gaps);
    fill_gap_percent = fill_gaps;
    ray_gap_percent = ray_gaps;
    fill_enable = 1'b1;
    ray_enable = 1'b1;
  endtask

  // Run every batch in order with its own configuration
  task automatic run_batches_in_order(int first, int last, longint timeout_cycles);
    for (int batch = first; batch <= last; batch++) begin
      if (batch > first) begin
        wait_passes(batch);
      end
      configure_batch(batch);
      release_fills(batch, 0);
      release_rays(batch);
      $display("ciu_tb: batch %0d released (step limit %0d, tolerance %0d, %0d segments, %0d rays), cycle %0d", batch, batch_step[batch], batch_tolerance[batch], batch_segments[batch], batch_ray_count[batch], cycle);
    end
    for (int batch = first; batch <= last; batch++) begin
      wait_batch(batch, timeout_cycles);
    end
  endtask

  // Register map and error responses
  task automatic check_register_map();
    logic [11:0] unmapped [6];
    logic [11:0] read_only [8];
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h100, 12'hFFC};
    read_only = '{ADDRESS_CONTEXTS, ADDRESS_STATUS, ADDRESS_RAYS, ADDRESS_RECORDS, ADDRESS_PASSES, ADDRESS_SEGMENTS, ADDRESS_BUSY_CYCLES, ADDRESS_STALL_CYCLES};

    // Check the reset values
    expect_configuration(32'd8, 32'd0, 32'd24, "reset value");
    wait_configuration();
    bus_expect(ADDRESS_STATUS, 32'd0, "STATUS after reset");
    bus_expect(ADDRESS_RAYS, 32'd0, "RAYS after reset");
    bus_expect(ADDRESS_RECORDS, 32'd0, "RECORDS after reset");
    bus_expect(ADDRESS_PASSES, 32'd0, "PASSES after reset");
    bus_expect(ADDRESS_SEGMENTS, 32'd0, "SEGMENTS after reset");
    bus_expect(ADDRESS_BUSY_CYCLES, 32'd0, "BUSY_CYCLES after reset");
    bus_expect(ADDRESS_STALL_CYCLES, 32'd0, "STALL_CYCLES after reset");

    // Check the writable fields
    bus_write(ADDRESS_STEP_LIMIT, 32'hFFFF_FFFF);
    bus_write(ADDRESS_TOLERANCE, 32'hFFFF_FFFF);
    bus_write(ADDRESS_HIT_THRESHOLD, 32'hFFFF_FFFF);
    expect_configuration(32'h0000_000F, 32'h0000_FFFF, 32'h0000_003F, "all-ones write");
    bus_write(ADDRESS_STEP_LIMIT, 32'h0000_0003);
    bus_write(ADDRESS_TOLERANCE, 32'h0001_2345);
    bus_write(ADDRESS_HIT_THRESHOLD, 32'h0000_0041);
    expect_configuration(32'h0000_0003, 32'h0000_2345, 32'h0000_0001, "masked write");

    // Check the error responses
    bus_expect_error(1'b0, ADDRESS_STEP_LIMIT, SIZE_BYTE, "byte access");
    bus_expect_error(1'b1, ADDRESS_TOLERANCE, SIZE_HALFWORD, "halfword access");
    bus_expect_error(1'b0, 12'h002, SIZE_WORD, "unaligned access");
    bus_expect_error(1'b1, 12'h005, SIZE_WORD, "unaligned access");
    foreach (unmapped[i]) begin
      bus_expect_error(1'b0, unmapped[i], SIZE_WORD, "unmapped address");
      bus_expect_error(1'b1, unmapped[i], SIZE_WORD, "unmapped address");
    end
    foreach (read_only[i]) begin
      bus_expect_error(1'b1, read_only[i], SIZE_WORD, "write to a read-only register");
    end
    expect_configuration(32'h0000_0003, 32'h0000_2345, 32'h0000_0001, "after refused accesses");
    bus_expect(ADDRESS_CONTEXTS, {16'd0, 8'd16, 8'(contexts)}, "CONTEXTS after refused write");
    bus_expect(ADDRESS_RAYS, 32'd0, "RAYS after refused write");
    bus_write(ADDRESS_HIT_THRESHOLD, 32'd24);
  endtask

  // Sustained throughput with every context busy
  task automatic test_workload();
    logic [31:0] busy;
    logic [31:0] segments;
    longint run_cycles;
    real tests;

    // Check that every group fills every context
    for (int batch = 0; batch < batch_total; batch++) begin
      if (batch_ray_count[batch] != 16 * contexts || batch_step[batch] != 8 || batch_tolerance[batch] != 0) begin
        fail($sformatf("workload batch %0d has %0d rays, step limit %0d, tolerance %0d", batch, batch_ray_count[batch], batch_step[batch], batch_tolerance[batch]));
      end
    end
    bus_write(ADDRESS_STEP_LIMIT, 32'd8);
    bus_write(ADDRESS_TOLERANCE, 32'd0);
    wait_configuration();
    release_fills(batch_total - 1, 0);
    release_rays(batch_total - 1);
    start_drivers(0, 0);
    for (int batch = 0; batch < batch_total; batch++) begin
      wait_batch(batch, 100000);
    end
    check_phase_complete();
    check_counters(0, batch_total - 1, batch_total - 1, 1'b1);

    // Report the figures
    bus_read(ADDRESS_BUSY_CYCLES, busy);
    bus_read(ADDRESS_SEGMENTS, segments);
    run_cycles = last_record_cycle - first_fill_cycle + 1;
    tests = real'(segments) * 16.0 * real'(contexts);
    if (segments == 0) begin
      fail("workload sent no segment");
    end else begin
      $display("FIGURE cycles_per_16_tests %0.3f", real'(busy) * 16.0 / tests);
      $display("FIGURE contexts %0d", contexts);
      $display("FIGURE run_cycles_per_16_tests %0.3f", real'(run_cycles) * 16.0 / tests);
    end
    $display("ciu_tb: %0d segments, %0d busy cycles, %0d cycles from the first fill to the last record", segments, busy, run_cycles);
  endtask

  // Hit back-pressure at intervals with a low threshold
  task automatic test_backpressure();
    logic [31:0] stall_cycles;
    int last;
    last = batch_total - 1;

    // Run the soak batches while records of the one before drain under back-pressure
    bus_write(ADDRESS_HIT_THRESHOLD, 32'd2);
    configure_batch(0);
    release_fills(last - 1, 0);
    release_rays(last - 1);
    start_drivers(5, 5);
    hit_period = 37;
    hit_low_cycles = 29;
    wait_batch(0, 40000);
    hit_period = 53;
    hit_low_cycles = 41;
    for (int batch = 1; batch < last; batch++) begin
      wait_batch(batch, 40000);
    end
    hit_period = 0;

    // Check that a full group is accepted again
    if (batch_ray_count[last] != 16 * contexts) begin
      fail($sformatf("last backpressure batch has %0d rays, expected %0d", batch_ray_count[last], 16 * contexts));
    end
    // Hold the hit port until the full group has retired, so the FIFO fills and the tiles back up
    hit_hold_low = 1'b1;
    release_fills(last, 0);
    release_rays(last);
    wait_passes(last + 1);
    repeat ((batch_segments[last] + 4) * slot_cycles(last) + 100) clock_edge();
    hit_hold_low = 1'b0;
    hit_random_percent = 50;
    wait_batch(last, 40000);
    hit_random_percent = 0;
    check_phase_complete();
    check_counters(0, batch_total - 1, batch_total - 1, 1'b0);
    bus_read(ADDRESS_STALL_CYCLES, stall_cycles);
    $display("ciu_tb: STALL_CYCLES reads %0d", stall_cycles);
    if (stall_cycles == 0) begin
      fail("backpressure run never raised the stall");
    end
  endtask

  // rst_n alone in mid-traffic, after an odd and after an even number of writes
  task automatic test_reset_compute();
    // Phase 0: one configuration write, then reset while rays are loading
    bus_write(ADDRESS_STEP_LIMIT, 32'(batch_step[0]));
    wait_configuration();
    release_fills(0, 0);
    release_rays(0);
    start_drivers(0, 0);
    while (rays_accepted < batch_ray_count[0] / 2 || fills_accepted < 128) begin
      clock_edge();
    end
    compute_reset(1, 1'b1, 1'b0);
    wait_compute_running();
    expect_configuration(32'(batch_step[0]), 32'd0, 32'd24, "configuration after rst_n");

    // Phase 1: configuration kept through the reset
    if (batch_step[1] != batch_step[0] || batch_tolerance[1] != 0) begin
      fail("reset_compute cases: batch 1 must keep the configuration of batch 0");
    end
    release_rays(2);
    wait_batch(1, 30000);
    check_counters(1, 1, 2, 1'b0);

    // Phase 1: a second write, then reset in a counter read during the next pass
    bus_write(ADDRESS_TOLERANCE, 32'(batch_tolerance[2]));
    wait_configuration();
    release_fills(2, 0);
    wait_passes(2);
    compute_reset(3, 1'b0, 1'b1);
    wait_compute_running();
    expect_configuration(32'(batch_step[2]), 32'(batch_tolerance[2]), 32'd24, "configuration after the second rst_n");

    // Phase 2: configuration kept again
    wait_batch(3, 30000);
    check_phase_complete();
    check_counters(3, 3, 3, 1'b0);
  endtask

  // hresetn alone in mid-traffic, after an odd and after an even number of writes
  task automatic test_reset_bus();
    // Pass 0 under one configuration write
    bus_write(ADDRESS_STEP_LIMIT, 32'(batch_step[0]));
    wait_configuration();
    release_fills(0, 0);
    release_fills(1, 1);
    release_rays(2);
    start_drivers(0, 0);
    wait_passes(1);

    // First bus reset, then configuration of pass 1
    bus_reset(ADDRESS_STEP_LIMIT, 32'(batch_step[1]));
    expect_configuration(32'(batch_step[1]), 32'd0, 32'd24, "after the first hresetn");
    bus_write(ADDRESS_TOLERANCE, 32'(batch_tolerance[1]));
    wait_configuration();
    release_fills(1, 0);
    wait_batch(0, 30000);
    wait_passes(2);

    // Second bus reset after two writes, then pass 2
    release_fills(2, 1);
    bus_reset(ADDRESS_STEP_LIMIT, 32'(batch_step[2]));
    expect_configuration(32'(batch_step[2]), 32'd0, 32'd24, "after the second hresetn");
    if (batch_tolerance[2] != 0) begin
      fail("reset_bus cases: batch 2 must run at the reset tolerance");
    end
    wait_configuration();
    release_fills(2, 0);
    for (int batch = 1; batch < batch_total; batch++) begin
      wait_batch(batch, 30000);
    end
    check_phase_complete();
    check_counters(0, batch_total - 1, batch_total - 1, 1'b0);
  endtask

  // Register map, step limits, tolerance and writes in mid-batch
  task automatic test_configuration();
    check_register_map();
    start_drivers(10, 10);
    run_batches_in_order(0, batch_total - 1, 30000);
    check_phase_complete();
    check_counters(0, batch_total - 1, batch_total - 1, 1'b1);
  endtask

  // One ray a batch against the closest-hit cases
  task automatic test_closest();
    configure_batch(0);
    release_fills(batch_total - 1, 0);
    release_rays(batch_total - 1);
    start_drivers(0, 0);
    for (int batch = 0; batch < batch_total; batch++) begin
      wait_batch(batch, 30000);
    end
    check_phase_complete();
  endtask

  // Strand, bank and group edge cases
  task automatic test_edges();
    logic [31:0] status;
    int last_full;

    // Send every bank and ray at once
    last_full = -1;
    for (int batch = 0; batch < batch_total; batch++) begin
      if (batch_fill_count[batch] == 256) begin
        last_full = batch;
      end
    end
    configure_batch(0);
    release_fills(batch_total - 1, 0);
    release_rays(batch_total - 1);
    start_drivers(20, 20);
    for (int batch = 0; batch <= last_full; batch++) begin
      wait_batch(batch, 30000);
    end
    check_phase_complete();

    // A group without a bank waits under the empty-bank stall
    if (last_full != batch_total - 1) begin
      repeat (400) clock_edge();
      bus_read(ADDRESS_STATUS, status);
      if (!status[3]) begin
        fail($sformatf("STATUS reads %h with a ray group waiting for a bank, expected the stall bit", status));
      end
      if (records_received != record_total) begin
        fail("records came out for a group without a bank");
      end
    end
    check_counters(0, batch_total - 1, batch_total - 1, 1'b0);
  endtask

  // A whole group before its bank, once after reset and once after a drained pass
  task automatic test_ray_first();
    longint start;
    bus_write(ADDRESS_HIT_THRESHOLD, 32'd63);
    wait_configuration();
    start_drivers(0, 0);
    for (int batch = 0; batch < batch_total; batch++) begin
      if (batch_ray_count[batch] != 16 * contexts) begin
        fail($sformatf("ray_first batch %0d has %0d rays, expected %0d", batch, batch_ray_count[batch], 16 * contexts));
      end
      if (batch > 0) begin
        repeat (3 * slot_cycles(batch - 1) + 16) clock_edge();
      end

      // Send the rays with fill_valid low
      release_rays(batch);
      start = cycle;
      $display("ciu_tb: batch %0d: %0d rays presented with no point, cycle %0d", batch, batch_ray_count[batch], cycle);
      while (rays_accepted < batch_ray_first[batch] + batch_ray_count[batch]) begin
        clock_edge();
        if (cycle - start > 2000) begin
          fail($sformatf("batch %0d: %0d of %0d rays taken in 2000 cycles before any point, ray_ready %b, fill_ready %b", batch, rays_accepted - batch_ray_first[batch], batch_ray_count[batch], ray_ready, fill_ready));
          finish_run();
        end
      end
      if (fills_accepted != batch_fill_first[batch]) begin
        fail($sformatf("batch %0d: a point was taken before the last ray", batch));
      end
      $display("ciu_tb: batch %0d: every ray taken in %0d cycles, then the bank", batch, cycle - start);

      // Fill the bank and let the pass run
      release_fills(batch, 0);
      wait_batch(batch, 20000);
    end
    check_phase_complete();
    check_counters(0, batch_total - 1, batch_total - 1, 1'b1);
  endtask

  // Counter read abandoned by hresetn at exactly one hclk edge, then a read of RECORDS
  task automatic abandoned_read(logic [11:0] first_address, string first_name, int bin);
    logic [31:0] value;
    bit error;
    int edges;
    real phase;
    string response;

    // Move to an hclk edge at the wanted clk phase
    edges = 0;
    do begin
      bus_edge();
      edges++;
    end while (int'($floor(bus_edge_phase * 8.0)) != bin && edges < 64);
    phase = bus_edge_phase;

    // Read at edge E1, hold hresetn low at E3 alone, read RECORDS at E4
    hsel <= 1'b1;
    haddr <= first_address;
    htrans <= TRANS_NONSEQ;
    hwrite <= 1'b0;
    hsize <= SIZE_WORD;
    bus_edge();
    hsel <= 1'b0;
    htrans <= TRANS_IDLE;
    bus_edge();
    hresetn <= 1'b0;
    bus_edge();
    hresetn <= 1'b1;
    bus_transfer(1'b0, ADDRESS_RECORDS, '0, SIZE_WORD, value, error);
    response = "OKAY";
    if (error) begin
      response = "ERROR";
    end
    $display("ciu_tb: %s read abandoned, then RECORDS reads %s %h (clk phase %0.3f at the first edge)", first_name, response, value, phase);
    if (error || value !== 32'd0) begin
      fail($sformatf("RECORDS read after a %s read abandoned by hresetn: %s %h, expected OKAY 0 (clk phase %0.3f)", first_name, response, value, phase));
    end
  endtask

  task automatic test_bus_reset_read();
    logic [31:0] status;
    logic [31:0] stall_cycles;

    // Let a closed group wait for its bank
    release_rays(0);
    start_drivers(0, 0);
    repeat (400) clock_edge();
    bus_read(ADDRESS_STATUS, status);
    if (!status[3]) begin
      fail($sformatf("STATUS reads %h with a group waiting for its bank, expected the stall bit", status));
    end

    // Abandon a read of STALL_CYCLES, then of RAYS, at eight clk phases each
    for (int bin = 0; bin < 8; bin++) begin
      abandoned_read(ADDRESS_STALL_CYCLES, "STALL_CYCLES", bin);
    end
    for (int bin = 0; bin < 8; bin++) begin
      abandoned_read(ADDRESS_RAYS, "RAYS", bin);
    end

    // Check the counters again
    bus_expect(ADDRESS_RAYS, 32'(batch_ray_count[0]), "RAYS after the abandoned reads");
    bus_expect(ADDRESS_RECORDS, 32'd0, "RECORDS after the abandoned reads");
    bus_expect(ADDRESS_PASSES, 32'd0, "PASSES after the abandoned reads");
    bus_read(ADDRESS_STALL_CYCLES, stall_cycles);
    if (stall_cycles == 0) begin
      fail("STALL_CYCLES reads 0 with a group waiting for its bank");
    end
  endtask

  // Read STATUS in back-to-back transfers
  task automatic read_status_stream(int count, output logic [31:0] values [64]);
    bus_edge();
    hsel <= 1'b1;
    haddr <= ADDRESS_STATUS;
    htrans <= TRANS_NONSEQ;
    hwrite <= 1'b0;
    hsize <= SIZE_WORD;
    bus_edge();
    for (int index = 0; index < count; index++) begin
      if (index == count - 1) begin
        hsel <= 1'b0;
        htrans <= TRANS_IDLE;
      end
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("STATUS read %0d: hreadyout %b, hresp %b", index, hreadyout, hresp));
      end
      values[index] = hrdata;
      bus_edge();
    end
  endtask

  // STATUS[1] through a compute reset that takes the values away
  task automatic test_reset_status();
    logic [31:0] status;
    logic [31:0] values [64];
    int count;
    bit error;
    bit cleared;
    int early;
    int again;
    string shown;

    // Send step limit 3 and tolerance 7
    bus_write(ADDRESS_STEP_LIMIT, 32'(batch_step[0]));
    bus_write(ADDRESS_TOLERANCE, 32'(batch_tolerance[0]));
    wait_configuration();

    // Assert rst_n between clk edges and read STATUS 6 hclk cycles later
    @(posedge clk);
    #(clock_period_ns / 4.0);
    rst_n <= 1'b0;
    $display("ciu_tb: rst_n asserted, cycle %0d", cycle);
    repeat (6) bus_edge();
    bus_transfer(1'b0, ADDRESS_STATUS, '0, SIZE_WORD, status, error);
    $display("ciu_tb: STATUS reads %h during rst_n", status);
    if (error || status !== 32'h3) begin
      fail($sformatf("STATUS reads %h during rst_n, expected 3", status));
    end

    // Release rst_n between clk edges, then read STATUS back to back
    repeat (8) clock_edge();
    @(posedge clk);
    #(clock_period_ns / 4.0);
    rst_n <= 1'b1;
    $display("ciu_tb: rst_n released, cycle %0d", cycle);
    count = 40;
    read_status_stream(count, values);
    shown = "";
    cleared = 1'b0;
    early = -1;
    again = -1;
    for (int index = 0; index < count; index++) begin
      shown = {shown, $sformatf(" %0h", values[index])};
      if (values[index][0] && !values[index][1] && early < 0) begin
        early = index;
      end
      if (cleared && values[index][1] && again < 0) begin
        again = index;
      end
      cleared = cleared || !values[index][1];
    end
    $display("ciu_tb: STATUS after release:%s", shown);
    if (early >= 0) begin
      fail($sformatf("STATUS read %0d after release is %h: bit 1 clear while the compute side is in reset", early, values[early]));
    end
    if (again >= 0) begin
      fail($sformatf("STATUS read %0d after release is %h: bit 1 rose again with no write", again, values[again]));
    end
    if (values[count - 1] !== 32'h0) begin
      fail($sformatf("STATUS reads %h %0d transfers after release, expected 0", values[count - 1], count));
    end

    // Check that the pass uses the values sent again
    release_fills(0, 0);
    release_rays(0);
    start_drivers(0, 0);
    wait_batch(0, 20000);
    check_phase_complete();
    check_counters(0, 0, 0, 1'b1);
  endtask

  // Wait until the hit port has sent a number of records
  task automatic wait_records(int count, longint timeout_cycles);
    longint start;
    start = cycle;
    while (records_received < count) begin
      clock_edge();
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%0d of %0d records after %0d cycles", records_received, count, timeout_cycles));
        finish_run();
      end
    end
  endtask

  // Offer rays up to a limit and check whether the stall holds them in the ray queue
  task automatic expect_rays_held(int limit, bit held, string what);
    ray_limit = limit;
    repeat (64) clock_edge();
    $display("ciu_tb: %s: %0d of %0d rays taken, ray_ready %b, cycle %0d", what, rays_accepted, limit, ray_ready, cycle);
    if (held && (rays_accepted >= limit || ray_ready !== 1'b0)) begin
      fail($sformatf("%s: %0d of %0d rays taken in 64 cycles and ray_ready %b, expected the stall to hold them", what, rays_accepted, limit, ray_ready));
    end
    if (!held && rays_accepted != limit) begin
      fail($sformatf("%s: %0d of %0d rays taken in 64 cycles, expected all with the stall low", what, rays_accepted, limit));
    end
  endtask

  // Stall threshold from a compute reset until the values sent after it arrive
  task automatic test_reset_threshold();
    int first;
    longint start;

    // Send step limit 3, tolerance 7 and threshold 2
    if (batch_step[0] != 8 || batch_tolerance[0] != 0 || batch_ray_count[0] != 24 || batch_ray_count[1] != 16) begin
      fail("reset_threshold cases: expected 24 rays at step limit 8 and tolerance 0, then 16 rays");
      finish_run();
    end
    bus_write(ADDRESS_STEP_LIMIT, 32'd3);
    bus_write(ADDRESS_TOLERANCE, 32'd7);
    bus_write(ADDRESS_HIT_THRESHOLD, 32'd2);
    wait_configuration();
    bus_expect(ADDRESS_STATUS, 32'd0, "STATUS before rst_n");

    // Hold the hit port and assert rst_n
    hit_take_limit = 0;
    clock_edge();
    rst_n <= 1'b0;
    $display("ciu_tb: rst_n asserted, cycle %0d", cycle);
    repeat (4) bus_edge();
    bus_expect(ADDRESS_STATUS, 32'd3, "STATUS during rst_n");

    // Release it with hclk 2,000 times slower than clk. The values sent again then arrive about 5,000
    // cycles later, well after the pass's records are held (about 3,100 cycles at N = 6).
    bus_period_ns = 2000.0 * clock_period_ns;
    repeat (2) clock_edge();
    rst_n <= 1'b1;
    $display("ciu_tb: rst_n released with hclk at %0.1f ns, cycle %0d", bus_period_ns, cycle);

    // Run the pass at the reset values and gather its 24 records, about 30 cycles from the first
    release_fills(0, 0);
    release_rays(0);
    start_drivers(0, 0);
    start = cycle;
    while (hit_valid !== 1'b1) begin
      clock_edge();
      if (cycle - start > 10000) begin
        fail("no record offered in 10000 cycles after rst_n");
        finish_run();
      end
    end
    repeat (200) clock_edge();

    // Check the stall at threshold 24 with 24 records held, then with 23
    first = batch_ray_first[1];
    expect_rays_held(first + 8, 1'b1, "24 records held before the values arrive");
    hit_take_limit = 1;
    expect_rays_held(first + 8, 1'b0, "23 records held before the values arrive");

    // Return hclk to its own period and wait for the values
    bus_period_ns = 2.0;
    wait_configuration();
    $display("ciu_tb: values arrived by cycle %0d", cycle);

    // Check the stall at threshold 2 with 23, 2 and 1 records held
    expect_rays_held(first + 16, 1'b1, "23 records held after the values arrive");
    hit_take_limit = 22;
    wait_records(22, 1000);
    expect_rays_held(first + 16, 1'b1, "2 records held after the values arrive");
    hit_take_limit = 23;
    expect_rays_held(first + 16, 1'b0, "1 record held after the values arrive");

    // Let the last record out and check the pass
    hit_take_limit = -1;
    wait_batch(0, 1000);
    check_phase_complete();
    check_counters(0, 1, 1, 1'b1);
  endtask

  // Pick the run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("max_errors=%d", max_errors));
    $display("ciu_tb: test %s, clk period %0.3f ns", test_name, clock_period_ns);
    power_on_reset();
    bus_edge();
    read_contexts();
    wait_compute_running();
    load_cases(test_name);
    case (test_name)
      "configuration": begin
        watchdog_cycles = 80000 * contexts / 3;
        test_configuration();
      end
      "workload": begin
        watchdog_cycles = 30000;
        test_workload();
      end
      "backpressure": begin
        watchdog_cycles = 30000;
        test_backpressure();
      end
      "reset_compute": begin
        watchdog_cycles = 30000;
        test_reset_compute();
      end
      "reset_bus": begin
        watchdog_cycles = 30000;
        test_reset_bus();
      end
      "edges": begin
        watchdog_cycles = 30000;
        test_edges();
      end
      "ray_first": begin
        watchdog_cycles = 30000;
        test_ray_first();
      end
      "bus_reset_read": begin
        watchdog_cycles = 30000;
        test_bus_reset_read();
      end
      "reset_status": begin
        watchdog_cycles = 30000;
        test_reset_status();
      end
      "closest": begin
        watchdog_cycles = 30000;
        test_closest();
      end
      "reset_threshold": begin
        watchdog_cycles = 30000;
        test_reset_threshold();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
