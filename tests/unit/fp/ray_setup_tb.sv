// Ray setup testbench

module ray_setup_tb;
  import ciu_pkg::*;

  localparam int MAXIMUM_VECTORS = 20000;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         start = 1'b0;
  logic [95:0]  direction = '0;
  logic [31:0]  t_max = '0;
  logic         busy;
  logic         done;
  logic [351:0] frame;

  always #5 clk = ~clk;

  ciu_ray_setup dut (
    .clk(clk),
    .reset(reset),
    .start(start),
    .direction(direction),
    .t_max(t_max),
    .busy(busy),
    .done(done),
    .frame(frame)
  );

  // Fields: dx dy dz tmax, then the frame from e1.x to zmax
  logic [31:0] vector [MAXIMUM_VECTORS][15];
  int          vector_count;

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
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       vector[vector_count][0], vector[vector_count][1], vector[vector_count][2],
                       vector[vector_count][3], vector[vector_count][4], vector[vector_count][5],
                       vector[vector_count][6], vector[vector_count][7], vector[vector_count][8],
                       vector[vector_count][9], vector[vector_count][10], vector[vector_count][11],
                       vector[vector_count][12], vector[vector_count][13], vector[vector_count][14]);
      if (fields == 15) begin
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

  // Count cycles from start to done as the unit sees them
  int cycles = 0;
  int longest = 0;
  logic counting = 1'b0;

  always @(posedge clk) begin
    if (start && !busy) begin
      counting <= 1'b1;
      cycles <= 1;
    end else if (counting) begin
      cycles <= cycles + 1;
    end
    if (done) begin
      counting <= 1'b0;
      if (cycles > longest) begin
        longest <= cycles;
      end
    end
  end

  int errors = 0;

  initial begin
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);
    for (int index = 0; index < vector_count; index++) begin
      start <= 1'b1;
      direction <= {vector[index][2], vector[index][1], vector[index][0]};
      t_max <= vector[index][3];
      @(posedge clk);
      start <= 1'b0;
      direction <= {$urandom, $urandom, $urandom};
      t_max <= $urandom;
      do begin
        @(posedge clk);
      end while (!done && cycles < 1000);
      if (!done) begin
        $display("BENCH FAIL no done after 1000 cycles");
        $finish;
      end
      for (int field = 0; field < 11; field++) begin
        if (frame[32*field +: 32] !== vector[index][4+field]) begin
          if (errors < 20) begin
            $display("mismatch in vector %0d field %0d: got %08x expected %08x", index, field, frame[32*field +: 32], vector[index][4+field]);
          end
          errors++;
        end
      end
    end
    @(posedge clk);
    $display("longest setup %0d cycles from start to done, limit %0d", longest, RAY_SETUP_CYCLES);
    $display("FIGURE ray_setup_cycles %0d", longest);
    if (vector_count == 0) begin
      $display("BENCH FAIL no vectors");
    end else if (errors != 0) begin
      $display("BENCH FAIL %0d frame fields wrong", errors);
    end else if (longest > RAY_SETUP_CYCLES) begin
      $display("BENCH FAIL setup longer than %0d cycles", RAY_SETUP_CYCLES);
    end else begin
      $display("BENCH PASS %0d frames", vector_count);
    end
    $finish;
  end

endmodule
