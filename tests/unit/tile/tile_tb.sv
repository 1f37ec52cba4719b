// Tile smoke bench

module tile_tb;
  import ciu_pkg::*;

  localparam int MAXIMUM_STEPS = 4096;
  localparam int MAXIMUM_RECORDS = 1024;

  localparam logic [3:0] OPERATION_COMMAND = 4'd1;
  localparam logic [3:0] OPERATION_WAIT = 4'd2;
  localparam logic [3:0] OPERATION_DRAIN = 4'd3;

  typedef struct packed {
    logic [3:0]   operation;
    logic [3:0]   kind;
    logic [31:0]  count;
    logic [415:0] data;
  } step_t;

  step_t            script [MAXIMUM_STEPS];
  logic [95:0]      expected [MAXIMUM_RECORDS];
  logic [95:0]      received [MAXIMUM_RECORDS];
  int               step_total;
  int               expected_total;
  int               received_total = 0;
  int               stall_percent = 0;
  int               ready_percent = 100;
  int               inject_total = 0;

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

  ciu_tile dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  int forwarded_rays = 0;
  int expected_forwards = 0;

  // Report a failure
  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Collect records and count forwarded rays
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && hit_out_valid && hit_out_ready) begin
      if (received_total < MAXIMUM_RECORDS) begin
        received[received_total] = hit_out_data;
      end
      received_total <= received_total + 1;
    end
    if (rst_n && bcast_out_valid && bcast_out_kind == KIND_RAY) begin
      forwarded_rays <= forwarded_rays + 1;
    end
  end

  // Check that every command leaves one held cycle after it entered
  logic         previous_valid;
  logic [2:0]   previous_kind;
  logic [415:0] previous_data;
  logic         previous_taken;

  always @(posedge clk) begin
    if (rst_n && !stall) begin
      if (previous_valid && !previous_taken) begin
        if (!bcast_out_valid || bcast_out_kind != previous_kind || bcast_out_data != previous_data) begin
          fail("command not forwarded");
        end
      end
      previous_valid <= bcast_in_valid;
      previous_kind <= bcast_in_kind;
      previous_data <= bcast_in_data;
      previous_taken <= bcast_in_valid && bcast_in_kind == KIND_RAY && dut.context_available;
    end
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end
  end

  // Coefficients of a context must not change before the loop has taken them
  logic [NUM_CONTEXTS-1:0] rewritten;

  always @(posedge clk) begin
    if (rst_n && !stall) begin
      if (dut.entry_valid && rewritten[dut.entry_context]) begin
        fail("coefficients overwritten before loop entry");
      end
      if (dut.u_slot_control.slot_start) begin
        rewritten <= '0;
      end else if (dut.coefficient_valid) begin
        rewritten[dut.coefficient_context] <= 1'b1;
      end
      if (dut.retire_start && dut.retire_busy) begin
        fail("retire started while busy");
      end
      if (dut.u_hit_arbiter.input_load && dut.u_hit_arbiter.input_full && !dut.u_hit_arbiter.input_pop) begin
        fail("hit input register overwritten");
      end
    end
  end

  // The radius exponent that the loop takes for a segment must be the one of its front-end run,
  // which the front end replaces partway through the next run
  logic [7:0] narrowed_radius_exponent;

  always @(posedge clk) begin
    if (rst_n && !stall) begin
      if (dut.u_slot_control.narrow_start) begin
        narrowed_radius_exponent <= dut.radius_exponent;
      end
      if (dut.converted_valid && dut.radius_exponent != narrowed_radius_exponent) begin
        fail("radius exponent changed before the loop took it");
      end
    end
  end

  // Segment commands must come at least one slot apart
  int since_segment = 1 << 20;

  always @(posedge clk) begin
    if (rst_n && !stall && bcast_in_valid) begin
      if (bcast_in_kind == KIND_SEGMENT || bcast_in_kind == KIND_FIRST_SEGMENT) begin
        if (since_segment < slot_length_now) begin
          fail($sformatf("segment %0d cycles after the previous one, slot %0d", since_segment, slot_length_now));
        end
        since_segment <= 1;
      end else begin
        since_segment <= since_segment + 1;
      end
    end else if (rst_n && !stall) begin
      since_segment <= since_segment + 1;
    end
  end

  // Trace the slot pipeline with +trace
  int since_start = 0;

  always @(posedge clk) begin
    if (dut.front_start) begin
      since_start <= 0;
    end else begin
      since_start <= since_start + 1;
    end
    if ($test$plusargs("trace")) begin
      if (dut.front_start) begin
        $display("TRACE %0d front start", cycle);
      end
      if (dut.coefficient_valid) begin
        $display("TRACE %0d write context %0d index %0d at %0d", cycle, dut.coefficient_context, dut.coefficient_index,
                 since_start);
      end
      if (dut.entry_valid) begin
        $display("TRACE %0d entry context %0d at %0d", cycle, dut.entry_context, since_start);
      end
      if (dut.exit_valid) begin
        $display("TRACE %0d exit context %0d status %0d fmin %h zmin %h u %h", cycle, dut.exit_context, dut.exit_status,
                 dut.exit_fmin, dut.exit_zmin, dut.exit_u);
      end
      if (dut.retire_start) begin
        $display("TRACE %0d retire start %h", cycle, dut.retire_segment);
      end
      if (dut.update_valid) begin
        $display("TRACE %0d update context %0d t %h u %h segment %h", cycle, dut.update_context, dut.update_t,
                 dut.update_u, dut.update_segment);
      end
    end
  end

  // Every segment must be retired once
  int segments_started = 0;
  int segments_retired = 0;

  always @(posedge clk) begin
    if (rst_n && !stall) begin
      if (dut.front_start) begin
        segments_started <= segments_started + 1;
      end
      if (dut.retire_start) begin
        segments_retired <= segments_retired + 1;
      end
    end
  end

  // Longest ray setup, in held cycles
  int setup_cycles = 0;
  int setup_longest = 0;

  always @(posedge clk) begin
    if (rst_n && !stall) begin
      if (dut.u_contexts.setup_start) begin
        setup_cycles <= 1;
      end else if (dut.u_contexts.setup_finished) begin
        if (setup_cycles > setup_longest) begin
          setup_longest <= setup_cycles;
        end
      end else begin
        setup_cycles <= setup_cycles + 1;
      end
    end
  end

  // Random stall and back-pressure
  always @(negedge clk) begin
    if (rst_n) begin
      stall <= ($urandom_range(99) < stall_percent);
      hit_out_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  // Fake tile above: records that must pass through unchanged
  int injected = 0;
  int inject_gap = 0;
  logic inject_transfer = 1'b0;
  logic edge_stall = 1'b0;

  always @(posedge clk) begin
    inject_transfer = hit_in_valid & hit_in_ready;
    edge_stall = stall;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (inject_transfer) begin
        injected <= injected + 1;
        hit_in_valid <= 1'b0;
        inject_transfer = 1'b0;
      end else if (!hit_in_valid && injected < inject_total && inject_gap == 0) begin
        hit_in_valid <= 1'b1;
        hit_in_data <= {16'hABCD, 32'h12345678 + 32'(injected), 32'hFFFF0000 | 32'(injected), 16'hF000 | 16'(injected)};
        inject_gap <= $urandom_range(40);
      end else if (inject_gap != 0) begin
        inject_gap <= inject_gap - 1;
      end
    end
  end

  // Return the slot length of a step limit, as the top spaces segments
  function automatic int slot_of(input logic [3:0] step_limit);
    int narrowing;
    narrowing = 8 * ((step_limit == 4'd0) ? 1 : int'(step_limit)) + 8;
    return (narrowing > FRONT_END_CYCLES) ? narrowing : FRONT_END_CYCLES;
  endfunction

  // Drive the script; the command source is held by the stall like the top's register
  int position = 0;
  int waiting = 0;
  int slot_length_now = FRONT_END_CYCLES;

  logic started = 1'b0;

  always @(negedge clk) begin
    if (started && !edge_stall) begin
      bcast_in_valid <= 1'b0;
      if (waiting > 0) begin
        waiting <= waiting - 1;
      end else if (position < step_total) begin
        case (script[position].operation)
          OPERATION_COMMAND: begin
            bcast_in_valid <= 1'b1;
            bcast_in_kind <= script[position].kind[2:0];
            bcast_in_data <= script[position].data;
            position <= position + 1;
            if (script[position].kind[2:0] == KIND_PASS_START) begin
              slot_length_now <= slot_of(script[position].data[3:0]);
            end
          end
          OPERATION_WAIT: begin
            waiting <= int'(script[position].kind) * slot_length_now + int'(script[position].count) - 1;
            position <= position + 1;
          end
          OPERATION_DRAIN: begin
            if (received_total >= int'(script[position].count)) begin
              position <= position + 1;
            end
          end
          default: begin
            position <= position + 1;
          end
        endcase
      end
    end
  end

  initial begin
    string path;
    int timeout;
    if (!$value$plusargs("script=%s", path)) $fatal(1, "no +script");
    $readmemh(path, script);
    if (!$value$plusargs("steps=%d", step_total)) $fatal(1, "no +steps");
    if (!$value$plusargs("expected=%s", path)) $fatal(1, "no +expected");
    $readmemh(path, expected);
    if (!$value$plusargs("records=%d", expected_total)) $fatal(1, "no +records");
    if (!$value$plusargs("forwards=%d", expected_forwards)) $fatal(1, "no +forwards");
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("inject=%d", inject_total));
    $display("tile: %0d script steps, %0d records expected, stall %0d%%, ready %0d%%, %0d injected", step_total,
             expected_total, stall_percent, ready_percent, inject_total);

    repeat (4) @(negedge clk);
    rst_n <= 1'b1;

    // The tile registers its reset once more
    repeat (2) @(negedge clk);
    started <= 1'b1;

    // Run the script, then wait for the last records
    timeout = 0;
    while ((position < step_total || received_total < expected_total + inject_total) && timeout < 400000) begin
      @(posedge clk);
      timeout++;
      if (timeout % 20000 == 0) begin
        $display("tile: cycle %0d, script step %0d of %0d, %0d records", timeout, position, step_total, received_total);
      end
    end
    repeat (200) @(posedge clk);

    // Compare the records as a set
    if (received_total != expected_total + inject_total) begin
      fail($sformatf("%0d records received, %0d expected", received_total, expected_total + inject_total));
    end
    for (int i = 0; i < expected_total; i++) begin
      int match_count;
      match_count = 0;
      for (int j = 0; j < received_total && j < MAXIMUM_RECORDS; j++) begin
        if (received[j] == expected[i]) begin
          match_count++;
        end
      end
      if (match_count != 1) begin
        fail($sformatf("record %h received %0d times", expected[i], match_count));
      end
    end
    for (int j = 0; j < received_total && j < MAXIMUM_RECORDS; j++) begin
      int match_count;
      match_count = 0;
      for (int i = 0; i < expected_total; i++) begin
        if (received[j] == expected[i]) begin
          match_count++;
        end
      end
      if (match_count == 0 && received[j][15:12] != 4'hF) begin
        fail($sformatf("unexpected record %h", received[j]));
      end
    end
    $display("tile: longest ray setup %0d cycles, limit %0d", setup_longest, RAY_SETUP_CYCLES);
    if (setup_longest > RAY_SETUP_CYCLES) begin
      fail("ray setup longer than RAY_SETUP_CYCLES");
    end
    if (segments_started != segments_retired) begin
      fail($sformatf("%0d segments started, %0d retired", segments_started, segments_retired));
    end
    if (forwarded_rays != expected_forwards) begin
      fail($sformatf("%0d rays forwarded, %0d expected", forwarded_rays, expected_forwards));
    end
    $display("tile: %0d records, %0d forwarded rays, %0d segments retired, %0d errors", received_total, forwarded_rays,
             segments_retired, errors);
    if (errors == 0) begin
      $display("RESULT PASS tile");
    end else begin
      $display("RESULT FAIL tile");
    end
    $finish;
  end

endmodule
