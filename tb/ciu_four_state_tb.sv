// Four-state reset testbench

`timescale 1ns / 1ps

module ciu_four_state_tb;

  // Register map
  localparam logic [11:0] ADDRESS_STEP_LIMIT = 12'h000;
  localparam logic [11:0] ADDRESS_RAYS = 12'h020;

  // AHB-Lite codes
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // Control outputs
  localparam int OUTPUTS = 5;
  localparam int RAY_READY = 0;
  localparam int FILL_READY = 1;
  localparam int HIT_VALID = 2;
  localparam int HREADYOUT = 3;
  localparam int HRESP = 4;

  // Reset lengths and limits
  localparam int COMPUTE_RESET_CYCLES = 16;
  localparam int BUS_RESET_CYCLES = 8;
  localparam int TRANSFER_LIMIT = 64;

  // Clocks and resets, unknown until power-up settles
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;

  // Ray, fill and hit ports
  logic ray_valid = 1'b0;
  logic ray_ready;
  logic [255:0] ray_data = '0;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [127:0] fill_point = '0;
  logic fill_strand_start = 1'b0;
  logic hit_valid;
  logic hit_ready = 1'b1;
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

  // Scan port, functional mode
  logic scan_en = 1'b0;
  logic [67:0] scan_in = '0;
  logic [67:0] scan_out;

  // Single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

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
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Compute clock of 1.111 ns, split into whole picoseconds
  always begin
    #0.556 clk = 1'b1;
    #0.555 clk = 1'b0;
  end

  // Fabric clock of 2 ns, out of phase with the compute clock
  initial begin
    #0.37;
    forever begin
      #1.0 hclk = 1'b1;
      #1.0 hclk = 1'b0;
    end
  end

  // Options from the case file
  int idle_cycles = 300;
  bit skip_compute_reset = 1'b0;
  bit skip_bus_reset = 1'b0;

  // Sampling state
  string output_names [OUTPUTS] = '{"ray_ready", "fill_ready", "hit_valid", "hreadyout", "hresp"};
  bit compute_watch = 1'b0;
  bit bus_watch = 1'b0;
  bit compute_in_reset = 1'b0;
  string phase = "power_up";
  int samples [OUTPUTS];
  int unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int reset_samples;
  int reset_high_samples;
  int passed = 0;
  int failed = 0;

  // Check the compute outputs in the middle of every clk cycle
  always @(negedge clk) begin
    if (compute_watch) begin
      sample(RAY_READY, ray_ready);
      sample(FILL_READY, fill_ready);
      sample(HIT_VALID, hit_valid);
      if (compute_in_reset) begin
        reset_samples++;
        if (ray_ready !== 1'b0 || fill_ready !== 1'b0 || hit_valid !== 1'b0) begin
          reset_high_samples++;
        end
      end
    end
  end

  // Check the bus outputs in the middle of every hclk cycle
  always @(negedge hclk) begin
    if (bus_watch) begin
      sample(HREADYOUT, hreadyout);
      sample(HRESP, hresp);
    end
  end

  function automatic void sample(input int index, input logic value);
    samples[index]++;
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown_samples[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("four_state: %s is %b at %.3f ns (%s)", output_names[index], value, $realtime, phase);
      end
      unknown_samples[index]++;
    end
  endfunction

  // Record one check result
  task automatic check(input bit condition, input string text);
    if (condition) begin
      passed++;
      $display("CHECK PASS %s %s", phase, text);
    end else begin
      failed++;
      $display("CHECK FAIL %s %s", phase, text);
    end
  endtask

  // Close a phase with one check per control output
  task automatic close_phase();
    int unknown_scan;
    $display("four_state: %s ends with ray_ready %b, fill_ready %b, hit_valid %b, hreadyout %b, hresp %b", phase,
             ray_ready, fill_ready, hit_valid, hreadyout, hresp);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] == 0) begin
        check(samples[index] > 0, $sformatf("%s known in all %0d samples", output_names[index], samples[index]));
      end else begin
        check(1'b0, $sformatf("%s unknown in %0d of %0d samples, first at %.3f ns", output_names[index],
                              unknown_samples[index], samples[index], first_unknown[index]));
      end
      samples[index] = 0;
      unknown_samples[index] = 0;
    end
    if (reset_samples > 0) begin
      check(reset_high_samples == 0, $sformatf("ray_ready, fill_ready and hit_valid low in %0d of %0d samples in reset",
                                               reset_samples - reset_high_samples, reset_samples));
    end
    reset_samples = 0;
    reset_high_samples = 0;

    // Count unknown scan outputs, which carry chain data and are not judged
    unknown_scan = 0;
    for (int bit_index = 0; bit_index < 68; bit_index++) begin
      if (scan_out[bit_index] !== 1'b0 && scan_out[bit_index] !== 1'b1) begin
        unknown_scan++;
      end
    end
    $display("four_state: %s scan_out has %0d of 68 bits unknown (not judged)", phase, unknown_scan);
  endtask

  // Run one AHB-Lite transfer and return its response and read data
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic response, output logic [31:0] read_data, output bit completed);
    int waits;

    // Address phase
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize = SIZE_WORD;
    waits = 0;
    while (hready !== 1'b1 && waits < TRANSFER_LIMIT) begin
      @(negedge hclk);
      waits++;
    end
    @(posedge hclk);

    // Data phase, ended by the slave's ready
    @(negedge hclk);
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hwdata = write ? data : '0;
    waits = 0;
    while (hready !== 1'b1 && waits < TRANSFER_LIMIT) begin
      @(negedge hclk);
      waits++;
    end
    completed = hready === 1'b1;
    response = hresp;
    read_data = hrdata;
    @(posedge hclk);
  endtask

  // Check a word read
  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic response;
    logic [31:0] read_data;
    bit completed;
    transfer(1'b0, address, '0, response, read_data, completed);
    check(completed && response === 1'b0 && read_data === expected,
          $sformatf("read %s gives %h with response %b (expected %h, OKAY)", name, read_data, response, expected));
  endtask

  // Check a word write
  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input string name);
    logic response;
    logic [31:0] read_data;
    bit completed;
    transfer(1'b1, address, data, response, read_data, completed);
    check(completed && response === 1'b0, $sformatf("write %s = %h with response %b (expected OKAY)", name, data, response));
  endtask

  initial begin
    if ($value$plusargs("idle_cycles=%d", idle_cycles)) begin
      $display("four_state: %0d idle cycles after each reset", idle_cycles);
    end
    skip_compute_reset = $test$plusargs("skip_compute_reset");
    skip_bus_reset = $test$plusargs("skip_bus_reset");

    // Power up with both resets asserted, unless the case leaves one out
    #0.3;
    rst_n = skip_compute_reset;
    hresetn = skip_bus_reset;
    compute_in_reset = !skip_compute_reset;
    $display("four_state: power-up at %.3f ns, rst_n = %b, hresetn = %b", $realtime, rst_n, hresetn);
    if (skip_compute_reset) begin
      $display("four_state: case leaves rst_n out");
    end
    if (skip_bus_reset) begin
      $display("four_state: case leaves hresetn out");
    end

    // Judge every output from the first edge of its clock
    @(posedge clk);
    compute_watch = 1'b1;
    @(posedge hclk);
    bus_watch = 1'b1;

    // Release rst_n between clk edges, then hresetn just after an hclk edge
    repeat (COMPUTE_RESET_CYCLES) @(posedge clk);
    #0.43;
    if (!skip_compute_reset) begin
      rst_n = 1'b1;
      compute_in_reset = 1'b0;
      $display("four_state: rst_n released at %.3f ns", $realtime);
    end
    repeat (BUS_RESET_CYCLES) @(posedge hclk);
    #0.1;
    if (!skip_bus_reset) begin
      hresetn = 1'b1;
      $display("four_state: hresetn released at %.3f ns", $realtime);
    end

    // Idle, then one short access
    repeat (idle_cycles) @(posedge clk);
    $display("four_state: AHB access at %.3f ns", $realtime);
    expect_write(ADDRESS_STEP_LIMIT, 32'd5, "STEP_LIMIT");
    expect_read(ADDRESS_STEP_LIMIT, 32'd5, "STEP_LIMIT");
    expect_read(ADDRESS_RAYS, 32'd0, "RAYS");
    repeat (32) @(posedge clk);
    close_phase();

    // Reset the compute side alone, released between clk edges
    phase = "compute_reset";
    #0.21;
    rst_n = 1'b0;
    compute_in_reset = 1'b1;
    $display("four_state: rst_n asserted alone at %.3f ns", $realtime);
    repeat (COMPUTE_RESET_CYCLES) @(posedge clk);
    #0.43;
    rst_n = 1'b1;
    compute_in_reset = 1'b0;
    $display("four_state: rst_n released at %.3f ns", $realtime);
    repeat (idle_cycles) @(posedge clk);
    expect_read(ADDRESS_STEP_LIMIT, 32'd5, "STEP_LIMIT");
    expect_read(ADDRESS_RAYS, 32'd0, "RAYS");
    repeat (32) @(posedge clk);
    close_phase();

    // Reset the bus alone and read in the first cycle after its release
    phase = "bus_reset";
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    $display("four_state: hresetn asserted alone at %.3f ns", $realtime);
    repeat (BUS_RESET_CYCLES) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    $display("four_state: hresetn released at %.3f ns", $realtime);
    expect_read(ADDRESS_STEP_LIMIT, 32'd8, "STEP_LIMIT");
    repeat (idle_cycles) @(posedge clk);
    expect_read(ADDRESS_RAYS, 32'd0, "RAYS");
    repeat (32) @(posedge clk);
    close_phase();

    $display("four_state: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
