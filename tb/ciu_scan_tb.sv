// Scan shift testbench

`timescale 1ns / 1ps

module ciu_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 68;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 16384;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string pattern_file;
  string capture_file;
  int cycles;
  int capture;

  // Both clocks shift in phase, resets held inactive
`ifdef SCAN_TOP
  ciu_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(clk),
    .hresetn(1'b1),
    .ray_valid(1'b0),
    .ray_ready(),
    .ray_data(256'd0),
    .fill_valid(1'b0),
    .fill_ready(),
    .fill_point(128'd0),
    .fill_strand_start(1'b0),
    .hit_valid(),
    .hit_ready(1'b1),
    .hit_data(),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hmastlock(1'b0),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(),
    .hresp(),
    .hrdata(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  ciu_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .stall(1'b0),
    .bcast_in_valid(1'b0),
    .bcast_in_kind(3'd0),
    .bcast_in_data(416'd0),
    .bcast_out_valid(),
    .bcast_out_kind(),
    .bcast_out_data(),
    .hit_in_valid(1'b0),
    .hit_in_data(96'd0),
    .hit_in_ready(),
    .hit_out_valid(),
    .hit_out_data(),
    .hit_out_ready(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("capture=%s", capture_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_tb: needs +pattern=FILE +capture=FILE +cycles=N");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_tb: %0d cycles exceed the limit of %0d", cycles, MAX_CYCLES);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    capture = $fopen(capture_file, "w");
    $display("scan_tb: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Drive each bit with the clock low and record the output after the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      $fwrite(capture, "%h\n", scan_out);
      if ((cycle + 1) % 1000 == 0) begin
        $display("scan_tb: cycle %0d", cycle + 1);
      end
    end

    $fclose(capture);
    $display("scan_tb: done");
    $finish;
  end

endmodule
