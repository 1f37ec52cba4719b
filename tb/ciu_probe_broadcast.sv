// Broadcast latency probe

module ciu_probe_broadcast (
  input logic               clk,
  input logic               reset,
  input logic               held_clk,
  input logic [3:0]         sram_ce,
  input logic [3:0][7:0]    sram_address,
  input logic [3:0][63:0]   sram_data,
  input logic               command_clk,
  input logic [3:0]         command_valid,
  input logic [2:0]         command_kind,
  input logic [415:0]       command_data,
  input logic [15:0]        tile_clk,
  input logic [15:0]        tile_valid,
  input logic [15:0][2:0]   tile_kind,
  input logic [15:0][415:0] tile_data
);

  localparam logic [2:0] KIND_SEGMENT = 3'd3;
  localparam logic [2:0] KIND_FIRST_SEGMENT = 3'd4;

  // Edge counters of the free and the held clocks
  longint edges = 0;
  longint held_edges = 0;
  longint command_edges = 0;
  longint tile_edges [16];

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  always @(posedge held_clk) begin
    held_edges <= held_edges + 1;
  end

  always @(posedge command_clk) begin
    command_edges <= command_edges + 1;
  end

  for (genvar tile = 0; tile < 16; tile++) begin : gen_tile_edges
    longint count = 0;

    always @(posedge tile_clk[tile]) begin
      count <= count + 1;
    end

    assign tile_edges[tile] = count;
  end

  // SRAM inputs seen before the next edge
  logic [3:0]       next_ce = '0;
  logic [3:0][7:0]  next_address = '0;

  // Last address capture of each SRAM, and the first edge of its run of equal captures
  logic [3:0]       captured = '0;
  logic [3:0][7:0]  captured_address = '0;
  logic [3:0][63:0] captured_data = '0;
  longint           captured_edge [4];
  longint           captured_held [4];
  longint           run_edge [4];

  // Clock counts at the previous sample
  longint seen_command_edges = 0;
  longint seen_tile_edges [16];

  // Windows sent, by segment index
  logic [383:0] window_by_index [logic [31:0]];

  function automatic logic is_segment(input logic [2:0] kind);
    return kind == KIND_SEGMENT || kind == KIND_FIRST_SEGMENT;
  endfunction

  initial begin
    for (int index = 0; index < 16; index++) begin
      seen_tile_edges[index] = 0;
    end
    for (int index = 0; index < 4; index++) begin
      captured_edge[index] = 0;
      captured_held[index] = 0;
      run_edge[index] = 0;
    end
  end

  // Sample between edges, when every register of the last edge has settled
  always @(negedge clk) begin
    logic [31:0]  index;
    logic [7:0]   completing;
    logic [127:0] point;
    int           bank;
    int           found;

    // Find the read behind a window the command register took on this edge
    if (command_edges != seen_command_edges && !reset && command_valid != 4'b0000 && is_segment(command_kind)) begin
      index = command_data[415:384];
      completing = index[7:0] + 8'd2;
      point = command_data[383:256];
      found = 0;
      for (int candidate = 0; candidate < 2; candidate++) begin
        if (captured[2 * candidate] && captured[2 * candidate + 1]
            && captured_address[2 * candidate] == completing && captured_address[2 * candidate + 1] == completing
            && {captured_data[2 * candidate + 1], captured_data[2 * candidate]} == point) begin
          bank = candidate;
          found++;
        end
      end
      if (found != 1) begin
        $display("PROBE error segment %08h: %0d SRAM banks hold its completing point at address %0d", index, found, completing);
      end else begin
        window_by_index[index] = command_data[383:0];
        $display("PROBE segment %08h bank %0d first %0d read %0d read_held %0d command %0d command_held %0d",
                 index, bank, run_edge[2 * bank], captured_edge[2 * bank], captured_held[2 * bank], edges, held_edges);
      end
    end
    seen_command_edges = command_edges;

    // Match every tile's capture to its segment
    for (int tile = 0; tile < 16; tile++) begin
      if (tile_edges[tile] != seen_tile_edges[tile] && !reset && tile_valid[tile] && is_segment(tile_kind[tile])) begin
        index = tile_data[tile][415:384];
        if (!window_by_index.exists(index)) begin
          $display("PROBE error tile %0d took segment %08h, which the command register never sent", tile, index);
        end else if (tile_data[tile][383:0] != window_by_index[index]) begin
          $display("PROBE error tile %0d took segment %08h with another window", tile, index);
        end else begin
          $display("PROBE capture tile %0d segment %08h edge %0d held %0d", tile, index, edges, held_edges);
        end
      end
      seen_tile_edges[tile] = tile_edges[tile];
    end

    // Record what each SRAM captured on this edge
    for (int sram = 0; sram < 4; sram++) begin
      if (next_ce[sram]) begin
        if (!captured[sram] || captured_address[sram] != next_address[sram]) begin
          run_edge[sram] = edges;
        end
        captured_edge[sram] = edges;
        captured_held[sram] = held_edges;
        captured_address[sram] = next_address[sram];
      end
      captured[sram] = next_ce[sram];
      captured_data[sram] = sram_data[sram];
    end
    next_ce = sram_ce;
    next_address = sram_address;
  end

endmodule
