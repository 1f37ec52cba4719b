// Top-level unit test

`timescale 1ps / 1ps

module top_test;
  import ciu_pkg::*;

  localparam int CLK_HALF = 555;
  localparam int HCLK_HALF = 1000;
  localparam int N = NUM_CONTEXTS;
  localparam int GROUP_SIZE = 16 * N;
  localparam int SETUP_GAP = N * RAY_SETUP_CYCLES;
  localparam int MAX_POINTS = 8192;
  localparam int MAX_RAYS = 4096;
  localparam int MAX_SEGMENTS = 256;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         ray_valid = 1'b0;
  logic         ray_ready;
  logic [255:0] ray_data = '0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [127:0] fill_point = '0;
  logic         fill_strand_start = 1'b0;
  logic         hit_valid;
  logic         hit_ready = 1'b0;
  logic [95:0]  hit_data;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [67:0]  scan_out;

  ciu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_point(fill_point),
    .fill_strand_start(fill_strand_start),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hmastlock(1'b0),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #CLK_HALF clk = !clk;
  always #HCLK_HALF hclk = !hclk;

  // Results
  int errors = 0;
  string test_name;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Stimulus streams
  logic [127:0] stream_point [MAX_POINTS];
  logic         stream_strand [MAX_POINTS];
  int           stream_length = 0;
  int           fill_sent = 0;
  logic [255:0] ray_stream [MAX_RAYS];
  int           ray_group [MAX_RAYS];
  int           ray_length = 0;
  int           ray_sent = 0;
  int           group_count = 0;
  int           rays_in_open_group = 0;
  int           fill_gap_percent = 0;
  int           ray_gap_percent = 0;
  int           hit_ready_percent = 100;
  logic         hit_ready_force_low = 1'b0;
  logic         traffic_enable = 1'b1;
  int           fill_hold_point = -1;

  // Scoreboard
  bit           record_expected [65536];
  bit           record_seen [65536];
  int           records_received = 0;
  int           rays_expected = 0;
  logic [31:0]  expected_step_limit = 8;
  logic [31:0]  expected_tolerance = 0;

  // Add a strand of the given length with random coordinates
  task automatic add_strand(input int length, input bit first_flag);
    for (int index = 0; index < length; index++) begin
      stream_point[stream_length] = {$urandom, $urandom, $urandom, $urandom};
      stream_strand[stream_length] = index == 0 ? first_flag : 1'b0;
      stream_length++;
    end
  endtask

  // Fill a bank with random strand lengths between the bounds
  task automatic add_random_bank(input int shortest, input int longest);
    int remaining;
    int length;
    remaining = 256 - (stream_length % 256);
    while (remaining > 0) begin
      length = shortest + ($urandom % (longest - shortest + 1));
      if (length > remaining) begin
        length = remaining;
      end
      add_strand(length, 1'b1);
      remaining -= length;
    end
  endtask

  // Add a group of rays, closing it with batch end unless it is full
  task automatic add_group(input int size, input bit batch_end);
    logic [255:0] ray;
    for (int index = 0; index < size; index++) begin
      ray = '0;
      ray[223:0] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      ray[239:224] = 16'(ray_length);
      ray[240] = batch_end && index == size - 1;
      ray_stream[ray_length] = ray;
      ray_group[ray_length] = group_count;
      ray_length++;
    end
    group_count++;
  endtask

  // Fill driver
  bit fill_transfer_pending = 0;
  always @(negedge clk) begin
    if (fill_transfer_pending) begin
      fill_sent++;
    end
    fill_valid <= 1'b0;
    if (traffic_enable && fill_sent < stream_length && fill_sent != fill_hold_point && ($urandom % 100) >= fill_gap_percent) begin
      fill_valid <= 1'b1;
      fill_point <= stream_point[fill_sent];
      fill_strand_start <= stream_strand[fill_sent];
    end
    #20;
    fill_transfer_pending = fill_valid && fill_ready;
  end

  // Ray driver
  bit ray_transfer_pending = 0;
  always @(negedge clk) begin
    if (ray_transfer_pending) begin
      record_expected[ray_stream[ray_sent][239:224]] = 1'b1;
      rays_expected++;
      ray_sent++;
    end
    ray_valid <= 1'b0;
    if (traffic_enable && ray_sent < ray_length && ($urandom % 100) >= ray_gap_percent) begin
      ray_valid <= 1'b1;
      ray_data <= ray_stream[ray_sent];
    end
    #20;
    ray_transfer_pending = ray_valid && ray_ready;
  end

  // Hit receiver
  always @(negedge clk) begin
    logic [15:0] ray_id;
    hit_ready <= !hit_ready_force_low && ($urandom % 100) < hit_ready_percent;
    #20;
    if (hit_valid && hit_ready) begin
      ray_id = hit_data[15:0];
      if (!record_expected[ray_id]) begin
        fail($sformatf("record for unknown ray %0d", ray_id));
      end else if (record_seen[ray_id]) begin
        fail($sformatf("second record for ray %0d", ray_id));
      end
      record_seen[ray_id] = 1'b1;
      records_received++;
    end
    if (hresetn && rst_n && ^{ray_ready, fill_ready, hit_valid, hreadyout, hresp} === 1'bx) begin
      fail("a control output is unknown");
    end
    if (!rst_n && (ray_ready || fill_ready || hit_valid)) begin
      fail("a port is ready or valid while rst_n is low");
    end
  end

  // Command monitor state
  longint edge_number = 0;
  longint stall_free = 0;
  longint stall_edges = 0;
  longint stall_pass_edges = 0;
  bit     fifo_stall_seen = 0;
  bit     stall_phase_seen [256];
  int     passes_started = 0;
  int     passes_ended = 0;
  int     pass_segments = 0;
  int     segments_seen = 0;
  int     rays_seen = 0;
  int     slot = 72;
  int     previous_slot = 72;
  longint last_segment_time = 0;
  int     last_segment_address = 0;
  longint pass_end_time = -1000000;
  longint last_ray_time = -1000000;
  longint busy_expected = 0;
  bit     in_pass = 0;
  logic [2:0]   expected_kind [MAX_SEGMENTS];
  logic [415:0] expected_data [MAX_SEGMENTS];
  int           expected_address [MAX_SEGMENTS];
  int           expected_count = 0;
  int           latency_checks = 0;
  int           first_segments = 0;

  // Build the segment commands of a pass from its bank
  task automatic build_expected(input int pass);
    int base;
    int held;
    bit start;
    base = 256 * pass;
    held = 0;
    expected_count = 0;
    for (int address = 0; address < 256; address++) begin
      start = stream_strand[base + address] || address == 0;
      if (!start && held >= 2) begin
        expected_kind[expected_count] = held == 2 ? KIND_FIRST_SEGMENT : KIND_SEGMENT;
        expected_data[expected_count] = {32'(base + address - 2), stream_point[base + address], stream_point[base + address - 1], stream_point[base + address - 2]};
        expected_address[expected_count] = address;
        expected_count++;
      end
      if (start) begin
        held = 1;
      end else if (held < 3) begin
        held++;
      end
    end
  endtask

  // Previous-cycle samples for the stall and latency checks
  logic         previous_stall = 1'b0;
  logic         stall_expected = 1'b0;
  logic         stall_inputs_known = 1'b0;
  logic [5:0]   stall_threshold;
  logic [3:0]   previous_valid;
  logic [2:0]   previous_kind;
  logic [415:0] previous_data;
  logic [7:0]   previous_address;
  longint       stall_window_end = 0;
  logic         sram_ce_history [4][4];
  logic [7:0]   sram_address_history [4][4];
  logic         sequencer_valid_history [2];

  // Check one row-0 command capture
  task automatic check_command(input logic [3:0] valid, input logic [2:0] kind, input logic [415:0] data);
    int gap;
    int expected_gap;
    int address;
    if (kind == KIND_RAY) begin
      if (valid != 4'b0001 && valid != 4'b0010 && valid != 4'b0100 && valid != 4'b1000) begin
        fail($sformatf("RAY with column valids %b", valid));
      end
      if (data[415:256] !== '0 || data[255:0] !== ray_stream[rays_seen]) begin
        fail($sformatf("RAY %0d carries the wrong data", rays_seen));
      end
      if (ray_group[rays_seen] != passes_started) begin
        fail($sformatf("ray %0d of group %0d sent after %0d pass starts", rays_seen, ray_group[rays_seen], passes_started));
      end
      rays_seen++;
      last_ray_time = stall_free;
      return;
    end
    if (valid != 4'b1111) begin
      fail($sformatf("command kind %0d with column valids %b", kind, valid));
    end
    case (kind)
      KIND_PASS_START: begin
        if (in_pass) begin
          fail("PASS_START inside a pass");
        end
        if (stall_free - pass_end_time < 3 * previous_slot + 16) begin
          fail($sformatf("PASS_START %0d cycles after PASS_END, drain needs %0d", stall_free - pass_end_time, 3 * previous_slot + 16));
        end
        if (stall_free - last_ray_time < SETUP_GAP) begin
          fail($sformatf("PASS_START %0d cycles after the last RAY", stall_free - last_ray_time));
        end
        if (rays_seen == 0 || ray_group[rays_seen - 1] != passes_started || (rays_seen < ray_length && ray_group[rays_seen] == passes_started)) begin
          fail($sformatf("PASS_START %0d before its group was complete", passes_started));
        end
        if (data !== {396'd0, expected_tolerance[15:0], expected_step_limit[3:0]}) begin
          fail($sformatf("PASS_START carries %h, expected step limit %0d tolerance %0d", data[19:0], expected_step_limit, expected_tolerance));
        end
        slot = int'(slot_length(data[3:0]));
        build_expected(passes_started);
        pass_segments = 0;
        in_pass = 1;
        passes_started++;
      end

      KIND_SEGMENT, KIND_FIRST_SEGMENT: begin
        if (!in_pass) begin
          fail("segment outside a pass");
        end else if (pass_segments >= expected_count) begin
          fail("more segments than the bank holds");
        end else begin
          if (kind !== expected_kind[pass_segments] || data !== expected_data[pass_segments]) begin
            fail($sformatf("segment %0d of pass %0d: kind %0d index %0d, expected kind %0d index %0d", pass_segments, passes_started - 1, kind, data[415:384], expected_kind[pass_segments], expected_data[pass_segments][415:384]));
          end
          address = expected_address[pass_segments];
          if (pass_segments > 0) begin
            gap = int'(stall_free - last_segment_time);
            expected_gap = 2 * (address - last_segment_address);
            if (expected_gap < slot) begin
              expected_gap = slot;
            end
            if (gap != expected_gap) begin
              fail($sformatf("segment spacing %0d, expected %0d", gap, expected_gap));
            end
            busy_expected += gap;
          end
          if (kind == KIND_FIRST_SEGMENT) begin
            first_segments++;
          end
          last_segment_time = stall_free;
          last_segment_address = address;
          pass_segments++;
          segments_seen++;
        end
      end

      KIND_PASS_END: begin
        if (!in_pass) begin
          fail("PASS_END outside a pass");
        end
        if (pass_segments != expected_count) begin
          fail($sformatf("pass %0d sent %0d of %0d segments", passes_started - 1, pass_segments, expected_count));
        end
        if (data !== '0) begin
          fail("PASS_END carries data");
        end
        if (pass_segments > 0) begin
          gap = int'(stall_free - last_segment_time);
          expected_gap = 2 * (255 - last_segment_address) + 1;
          if (expected_gap < slot) begin
            expected_gap = slot;
          end
          if (gap != expected_gap) begin
            fail($sformatf("PASS_END %0d cycles after the last segment, expected %0d", gap, expected_gap));
          end
          busy_expected += slot;
        end
        in_pass = 0;
        previous_slot = slot;
        pass_end_time = stall_free;
        passes_ended++;
      end

      default: begin
        fail($sformatf("command kind %0d", kind));
      end
    endcase
  endtask

  // Command and stall monitor, sampled in the low phase before each edge
  always @(negedge clk) begin
    logic [3:0]   valid;
    logic [2:0]   kind;
    logic [415:0] data;
    int           bank;
    #30;
    if (rst_n && !dut.reset) begin
      edge_number++;
      valid = dut.command_valid;
      kind = dut.command_kind;
      data = dut.command_data;

      // Held registers stay put through a stall
      if (previous_stall && (valid !== previous_valid || kind !== previous_kind || (valid != 0 && data !== previous_data) || dut.read_address !== previous_address)) begin
        fail("command register or read address moved during a stall");
      end

      if (!dut.stall) begin
        stall_free++;
        if (valid != 4'b0000) begin
          check_command(valid, kind, data);
        end
      end else begin
        stall_edges++;
        stall_window_end = edge_number + 8;
        if (dut.u_hit_fifo.count >= 6'd32) begin
          fifo_stall_seen = 1'b1;
        end
        if (in_pass) begin
          stall_pass_edges++;
          if (!previous_stall && pass_segments > 0) begin
            stall_phase_seen[int'(stall_free - last_segment_time) % slot] = 1'b1;
          end
        end
      end

      // Latency: SRAM read at edge 0, command register at edge 1, row 0 now at edge 2
      if (!dut.stall && valid != 4'b0000 && (kind == KIND_SEGMENT || kind == KIND_FIRST_SEGMENT) && edge_number > stall_window_end) begin
        bank = dut.read_bank;
        if (!sequencer_valid_history[0]) begin
          fail("segment reached row 0 without a sequencer command one edge before");
        end
        if (!sram_ce_history[1][2 * bank] || !sram_ce_history[1][2 * bank + 1] || sram_address_history[1][2 * bank] != 8'(last_segment_address)) begin
          fail($sformatf("segment at row 0 without the SRAM read of address %0d two edges before", last_segment_address));
        end
        latency_checks++;
      end

      // The stall register follows the FIFO threshold and the empty-bank request of the cycle before
      if (stall_inputs_known && dut.stall !== stall_expected) begin
        fail($sformatf("stall %0d, expected %0d", dut.stall, stall_expected));
      end
      stall_threshold = dut.hit_threshold == 6'd0 ? 6'd32 : dut.hit_threshold;
      stall_expected = dut.u_stall_control.fifo_count >= stall_threshold || dut.empty_bank;
      stall_inputs_known = 1'b1;

      // Keep the last samples
      previous_stall = dut.stall;
      previous_valid = valid;
      previous_kind = kind;
      previous_data = data;
      previous_address = dut.read_address;
      sequencer_valid_history[1] = sequencer_valid_history[0];
      sequencer_valid_history[0] = dut.sequencer_valid && !dut.stall;
      for (int index = 0; index < 4; index++) begin
        sram_ce_history[1][index] = sram_ce_history[0][index];
        sram_address_history[1][index] = sram_address_history[0][index];
      end
      sram_ce_history[0][0] = dut.u_segment_buffer.gen_sram[0].u_sram.ce;
      sram_ce_history[0][1] = dut.u_segment_buffer.gen_sram[1].u_sram.ce;
      sram_ce_history[0][2] = dut.u_segment_buffer.gen_sram[2].u_sram.ce;
      sram_ce_history[0][3] = dut.u_segment_buffer.gen_sram[3].u_sram.ce;
      sram_address_history[0][0] = dut.u_segment_buffer.gen_sram[0].u_sram.addr;
      sram_address_history[0][1] = dut.u_segment_buffer.gen_sram[1].u_sram.addr;
      sram_address_history[0][2] = dut.u_segment_buffer.gen_sram[2].u_sram.addr;
      sram_address_history[0][3] = dut.u_segment_buffer.gen_sram[3].u_sram.addr;
    end else begin
      stall_inputs_known = 1'b0;
    end
  end

  // Row-3 latency: the segment seen at row 0 reaches row 3 three edges later
  logic [415:0] row0_data_history [4];
  logic         row0_segment_history [4];
  int           row3_checks = 0;
  always @(negedge clk) begin
    #30;
    if (rst_n && !dut.reset) begin
      for (int index = 3; index > 0; index--) begin
        row0_data_history[index] = row0_data_history[index - 1];
        row0_segment_history[index] = row0_segment_history[index - 1];
      end
      row0_data_history[0] = dut.u_tile_r0_c2.bcast_in_data;
      row0_segment_history[0] = dut.u_tile_r0_c2.bcast_in_valid && (dut.u_tile_r0_c2.bcast_in_kind == KIND_SEGMENT || dut.u_tile_r0_c2.bcast_in_kind == KIND_FIRST_SEGMENT) && !dut.stall;
      if (row0_segment_history[3] && edge_number > stall_window_end) begin
        if (dut.u_tile_r3_c2.bcast_in_valid !== 1'b1 || dut.u_tile_r3_c2.bcast_in_data !== row0_data_history[3]) begin
          fail("segment did not reach row 3 three edges after row 0");
        end
        row3_checks++;
      end

      // A RAY leaving row 3 found no free context
      for (int column = 0; column < 4; column++) begin
        if (row3_out_ray(column)) begin
          fail($sformatf("RAY left row 3 of column %0d unused", column));
        end
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        row0_segment_history[index] = 1'b0;
      end
    end
  end

  function automatic bit row3_out_ray(input int column);
    case (column)
      0: return dut.u_tile_r3_c0.bcast_out_valid && dut.u_tile_r3_c0.bcast_out_kind == KIND_RAY;
      1: return dut.u_tile_r3_c1.bcast_out_valid && dut.u_tile_r3_c1.bcast_out_kind == KIND_RAY;
      2: return dut.u_tile_r3_c2.bcast_out_valid && dut.u_tile_r3_c2.bcast_out_kind == KIND_RAY;
      default: return dut.u_tile_r3_c3.bcast_out_valid && dut.u_tile_r3_c3.bcast_out_kind == KIND_RAY;
    endcase
  endfunction

  // Forget everything the compute side loses in a reset
  task automatic clear_compute_model();
    for (int index = 0; index < 65536; index++) begin
      record_expected[index] = 1'b0;
      record_seen[index] = 1'b0;
    end
    stream_length = 0;
    fill_sent = 0;
    ray_length = 0;
    ray_sent = 0;
    group_count = 0;
    records_received = 0;
    rays_expected = 0;
    passes_started = 0;
    passes_ended = 0;
    rays_seen = 0;
    segments_seen = 0;
    in_pass = 0;
    pass_end_time = -1000000;
    last_ray_time = -1000000;
    busy_expected = 0;
    stall_edges = 0;
    fill_transfer_pending = 0;
    ray_transfer_pending = 0;
  endtask

  // AHB-Lite master
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output int wait_states);
    bit first_error_seen;
    @(negedge hclk);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= size;
    @(negedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= write_data;
    wait_states = 0;
    first_error_seen = 0;
    #10;
    while (!hreadyout) begin
      if (hresp) begin
        first_error_seen = 1;
      end
      wait_states++;
      @(negedge hclk);
      #10;
    end
    read_data = hrdata;
    error = hresp;
    if (error && !first_error_seen) begin
      fail($sformatf("ERROR response at %h without its first cycle", address));
    end
    if (!error && first_error_seen) begin
      fail($sformatf("first ERROR cycle at %h not followed by the second", address));
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error);
    logic [31:0] unused;
    bit error;
    int wait_states;
    ahb_access(1'b1, address, 3'b010, value, unused, error, wait_states);
    if (error != expect_error) begin
      fail($sformatf("write %h: error %0d, expected %0d", address, error, expect_error));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, input logic [31:0] expected, input bit check_value, input bit expect_error);
    logic [31:0] value;
    bit error;
    int wait_states;
    ahb_access(1'b0, address, 3'b010, 32'd0, value, error, wait_states);
    if (error != expect_error) begin
      fail($sformatf("read %h: error %0d, expected %0d", address, error, expect_error));
    end else if (!error && check_value && value !== expected) begin
      fail($sformatf("read %h: %0d, expected %0d", address, value, expected));
    end
  endtask

  task automatic ahb_read_value(input logic [11:0] address, output logic [31:0] value);
    bit error;
    int wait_states;
    ahb_access(1'b0, address, 3'b010, 32'd0, value, error, wait_states);
    if (error) begin
      fail($sformatf("read %h ended in ERROR", address));
    end
  endtask

  // Wait for every expected record, then for the array to go quiet
  task automatic wait_for_records(input int limit_cycles);
    int cycles;
    cycles = 0;
    while ((records_received < rays_expected || ray_sent < ray_length || fill_sent < stream_length) && cycles < limit_cycles) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
    if (records_received != rays_expected || ray_sent != ray_length) begin
      fail($sformatf("%0d of %0d records after %0d cycles (%0d of %0d rays sent, %0d passes)", records_received, rays_expected, cycles, ray_sent, ray_length, passes_ended));
    end
    for (int index = 0; index < 65536; index++) begin
      if (record_expected[index] && !record_seen[index]) begin
        fail($sformatf("no record for ray %0d", index));
        break;
      end
    end
  endtask

  task automatic check_credits_full();
    for (int column = 0; column < 4; column++) begin
      if (dut.u_dispatcher.credits[column] != 5'(4 * N)) begin
        fail($sformatf("column %0d ends with %0d credits", column, dut.u_dispatcher.credits[column]));
      end
    end
  endtask

  task automatic compute_reset(input int cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // Tests
  task automatic test_basic();
    for (int bank = 0; bank < 4; bank++) begin
      add_random_bank(3, 12);
    end
    add_group(1, 1'b1);
    add_group(GROUP_SIZE, 1'b0);
    add_group(20, 1'b1);
    add_group(37, 1'b1);
    wait_for_records(400000);
    check_credits_full();
    if (passes_ended != 4) begin
      fail($sformatf("%0d passes ended, expected 4", passes_ended));
    end
  endtask

  task automatic test_strands();
    // Strands of three points
    for (int strand = 0; strand < 85; strand++) begin
      add_strand(3, 1'b1);
    end
    add_strand(1, 1'b1);
    // Padding points, then a strand with its start bit cleared on the bank's first point
    for (int point = 0; point < 200; point++) begin
      add_strand(1, 1'b1);
    end
    add_strand(56, 1'b1);
    add_strand(10, 1'b0);
    add_random_bank(3, 5);
    // A long strand running over the end of the bank into the next
    add_strand(100, 1'b1);
    add_strand(156, 1'b1);
    add_strand(256, 1'b0);
    for (int group = 0; group < 5; group++) begin
      add_group(16, 1'b1);
    end
    wait_for_records(600000);
    check_credits_full();
    if (first_segments == 0) begin
      fail("no FIRST_SEGMENT seen");
    end
  endtask

  task automatic test_stall();
    int phases;
    // A threshold of 0 acts as 32, so records of one pass are still queued when the next starts
    ahb_write(12'h008, 32'd0, 1'b0);
    repeat (40) @(posedge clk);
    hit_ready_percent = 10;
    fill_gap_percent = 70;
    for (int bank = 0; bank < 6; bank++) begin
      add_random_bank(3, 9);
    end
    for (int group = 0; group < 6; group++) begin
      add_group(GROUP_SIZE, 1'b0);
    end
    fork
      wait_for_records(900000);
      begin
        // Hold the hit port closed at intervals
        while (records_received < rays_expected || ray_sent < ray_length) begin
          repeat (3000) @(posedge clk);
          hit_ready_force_low = 1'b1;
          repeat (700) @(posedge clk);
          hit_ready_force_low = 1'b0;
        end
      end
      begin
        // Records only come at pass end, so present a full FIFO to the stall register at random points of a pass
        while (records_received < rays_expected || ray_sent < ray_length) begin
          repeat (20 + $urandom % 400) @(negedge clk);
          force dut.u_stall_control.fifo_count = 6'd33;
          repeat (1 + $urandom % 12) @(negedge clk);
          release dut.u_stall_control.fifo_count;
        end
      end
    join
    check_credits_full();
    if (stall_edges == 0) begin
      fail("the stall never rose");
    end
    phases = 0;
    for (int index = 0; index < 256; index++) begin
      phases += int'(stall_phase_seen[index]);
    end
    $display("stall held %0d edges, %0d of them inside a pass, rising at %0d of %0d slot phases", stall_edges, stall_pass_edges, phases, slot);
    if (stall_pass_edges == 0) begin
      fail("the stall never rose inside a pass");
    end
    if (!fifo_stall_seen) begin
      fail("the FIFO never raised the stall at its threshold");
    end
  endtask

  task automatic test_empty_bank();
    // The rays come first and the bank arrives slowly, so the empty-bank stall rises
    add_random_bank(4, 8);
    add_random_bank(4, 8);
    add_group(8, 1'b1);
    add_group(8, 1'b1);
    fill_hold_point = 200;
    repeat (3000) @(posedge clk);
    if (!dut.stall || !dut.empty_bank) begin
      fail("no empty-bank stall while the bank waits");
    end
    fill_hold_point = -1;
    wait_for_records(300000);
    check_credits_full();
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    bit error;
    int wait_states;

    // Write in the first cycle after hresetn releases
    @(negedge hclk);
    hresetn <= 1'b0;
    repeat (3) @(negedge hclk);
    hresetn <= 1'b1;
    hsel <= 1'b1;
    haddr <= 12'h004;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    hsize <= 3'b010;
    @(negedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= 32'h0000_1234;
    @(negedge hclk);
    ahb_read(12'h004, 32'h1234, 1'b1, 1'b0);

    // Registers and their reset values
    ahb_read(12'h000, 32'd8, 1'b1, 1'b0);
    ahb_read(12'h008, 32'd24, 1'b1, 1'b0);
    ahb_read(12'h00C, {16'd0, 8'd16, 8'(N)}, 1'b1, 1'b0);
    ahb_write(12'h000, 32'hFFFF_FFF5, 1'b0);
    ahb_read(12'h000, 32'd5, 1'b1, 1'b0);
    ahb_write(12'h008, 32'd63, 1'b0);
    ahb_read(12'h008, 32'd63, 1'b1, 1'b0);

    // Write then read back to back
    ahb_write(12'h004, 32'h0000_00AA, 1'b0);
    ahb_read(12'h004, 32'hAA, 1'b1, 1'b0);

    // Errors
    ahb_write(12'h00C, 32'd1, 1'b1);
    ahb_write(12'h010, 32'd1, 1'b1);
    ahb_write(12'h020, 32'd1, 1'b1);
    ahb_read(12'h018, 32'd0, 1'b0, 1'b1);
    ahb_read(12'h038, 32'd0, 1'b0, 1'b1);
    ahb_read(12'h100, 32'd0, 1'b0, 1'b1);
    ahb_read(12'h002, 32'd0, 1'b0, 1'b1);
    ahb_access(1'b0, 12'h000, 3'b001, 32'd0, value, error, wait_states);
    if (!error) begin
      fail("halfword read without ERROR");
    end

    // Counters read zero, with wait states
    ahb_access(1'b0, 12'h020, 3'b010, 32'd0, value, error, wait_states);
    if (error || value != 0 || wait_states == 0) begin
      fail($sformatf("RAYS read: error %0d value %0d wait states %0d", error, value, wait_states));
    end

    // Traffic with the configuration written, then counters
    ahb_write(12'h000, 32'd3, 1'b0);
    ahb_write(12'h004, 32'd77, 1'b0);
    ahb_write(12'h008, 32'd24, 1'b0);
    expected_step_limit = 3;
    expected_tolerance = 77;
    repeat (20) @(posedge clk);
    add_random_bank(3, 8);
    add_group(10, 1'b1);
    wait_for_records(200000);
    ahb_read(12'h020, 32'(rays_expected), 1'b1, 1'b0);
    ahb_read(12'h024, 32'(records_received), 1'b1, 1'b0);
    ahb_read(12'h028, 32'(passes_started), 1'b1, 1'b0);
    ahb_read(12'h02C, 32'(segments_seen), 1'b1, 1'b0);
    ahb_read(12'h030, 32'(busy_expected), 1'b1, 1'b0);
    ahb_read(12'h034, 32'(stall_edges), 1'b1, 1'b0);
    ahb_read(12'h010, 32'd0, 1'b1, 1'b0);

    // A counter read while rst_n is low ends in ERROR
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (8) @(negedge hclk);
    ahb_read(12'h020, 32'd0, 1'b0, 1'b1);
    ahb_read(12'h010, 32'd3, 1'b1, 1'b0);
    ahb_read(12'h000, 32'd3, 1'b1, 1'b0);
    @(negedge clk);
    rst_n <= 1'b1;
    clear_compute_model();
    repeat (10) @(negedge hclk);

    // Configuration kept through rst_n and sent again
    ahb_read(12'h028, 32'd0, 1'b1, 1'b0);
    add_random_bank(3, 8);
    add_group(5, 1'b1);
    wait_for_records(200000);

    // A counter read that rst_n interrupts ends in ERROR
    @(negedge hclk);
    hsel <= 1'b1;
    haddr <= 12'h028;
    htrans <= 2'b10;
    hwrite <= 1'b0;
    rst_n <= 1'b0;
    @(negedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    wait_states = 0;
    #10;
    while (!hreadyout) begin
      wait_states++;
      @(negedge hclk);
      #10;
    end
    if (!hresp) begin
      fail("counter read interrupted by rst_n ended OKAY");
    end
    repeat (4) @(negedge hclk);
    rst_n <= 1'b1;
    clear_compute_model();
    repeat (10) @(negedge hclk);
    ahb_read(12'h028, 32'd0, 1'b1, 1'b0);

    // hresetn alone returns the defaults to the compute side
    @(negedge hclk);
    hresetn <= 1'b0;
    @(negedge hclk);
    hresetn <= 1'b1;
    ahb_read(12'h000, 32'd8, 1'b1, 1'b0);
    expected_step_limit = 8;
    expected_tolerance = 0;
    repeat (20) @(posedge clk);
    add_random_bank(3, 8);
    add_group(5, 1'b1);
    wait_for_records(200000);
    ahb_read(12'h028, 32'd1, 1'b1, 1'b0);
  endtask

  task automatic test_config();
    // The step limit sets the slot, 0 acts as 1
    ahb_write(12'h000, 32'd15, 1'b0);
    ahb_write(12'h004, 32'd5, 1'b0);
    expected_step_limit = 15;
    expected_tolerance = 5;
    repeat (20) @(posedge clk);
    add_random_bank(3, 8);
    add_group(3, 1'b1);
    wait_for_records(200000);
    if (slot != 128) begin
      fail($sformatf("slot %0d at step limit 15", slot));
    end
    ahb_write(12'h000, 32'd0, 1'b0);
    expected_step_limit = 0;
    repeat (20) @(posedge clk);
    add_random_bank(3, 8);
    add_group(3, 1'b1);
    wait_for_records(200000);
    if (slot != 16 * N + 24) begin
      fail($sformatf("slot %0d at step limit 0", slot));
    end
  endtask

  task automatic test_reset();
    // Reset in mid-pass
    add_random_bank(3, 10);
    add_random_bank(3, 10);
    add_group(GROUP_SIZE, 1'b0);
    add_group(30, 1'b1);
    wait (passes_started == 1 && segments_seen > 20);
    traffic_enable = 1'b0;
    compute_reset(6);
    if (dut.u_hit_fifo.count != 0 || dut.stall) begin
      fail("state left after rst_n");
    end
    clear_compute_model();
    traffic_enable = 1'b1;

    // Traffic from scratch, indexes counted from 0 again
    add_random_bank(3, 10);
    add_random_bank(3, 10);
    add_group(12, 1'b1);
    add_group(40, 1'b1);
    wait_for_records(400000);
    check_credits_full();
    if (passes_ended != 2) begin
      fail($sformatf("%0d passes after the reset, expected 2", passes_ended));
    end

    // Reset with records waiting at the hit port and both input ports ready
    hit_ready_force_low = 1'b1;
    add_random_bank(3, 10);
    add_group(10, 1'b1);
    wait (records_received + dut.u_hit_fifo.count == rays_expected && rays_expected == ray_length && dut.u_hit_fifo.count > 3);
    @(negedge clk);
    if (!hit_valid || !fill_ready || !ray_ready) begin
      fail("ports not open before the second reset");
    end
    compute_reset(5);
    clear_compute_model();
    hit_ready_force_low = 1'b0;
    repeat (20) @(negedge clk);
    if (hit_valid) begin
      fail("records left after the reset");
    end

    // Traffic again
    add_random_bank(3, 10);
    add_group(7, 1'b1);
    wait_for_records(200000);
    check_credits_full();
  endtask

  // Watchdog
  initial begin
    #2_000_000_000;
    fail("watchdog");
    $display("TEST %s FAIL", test_name);
    $finish;
  end

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("test %s, %0d contexts per tile", test_name, N);

    // Both resets
    repeat (5) @(negedge hclk);
    hresetn <= 1'b1;
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (10) @(negedge clk);

    if (test_name == "basic") begin
      test_basic();
    end else if (test_name == "strands") begin
      test_strands();
    end else if (test_name == "stall") begin
      test_stall();
    end else if (test_name == "empty_bank") begin
      test_empty_bank();
    end else if (test_name == "ahb") begin
      test_ahb();
    end else if (test_name == "config") begin
      test_config();
    end else if (test_name == "reset") begin
      test_reset();
    end else begin
      fail("unknown test");
    end

    $display("%0d passes, %0d segments, %0d records, %0d row-0 and %0d row-3 latency checks", passes_ended, segments_seen, records_received, latency_checks, row3_checks);
    if (errors == 0) begin
      $display("TEST %s PASS", test_name);
    end else begin
      $display("TEST %s FAIL (%0d errors)", test_name, errors);
    end
    $finish;
  end

endmodule
