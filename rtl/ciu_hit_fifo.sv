// Hit FIFO and output register

module ciu_hit_fifo
  import ciu_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 port_enable,
  input  logic                 scan_en,

  // Collector
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [HIT_WIDTH-1:0] in_data,

  // Hit port
  output logic                 hit_valid,
  input  logic                 hit_ready,
  output logic [HIT_WIDTH-1:0] hit_data,

  // Fill level, output register included
  output logic [5:0]           count,
  output logic                 record_sent
);

  localparam int DEPTH = 32;

  logic [DEPTH-1:0][HIT_WIDTH-1:0] memory;
  logic [4:0]           write_pointer;
  logic [4:0]           read_pointer;
  logic [5:0]           stored_count;
  logic                 output_valid;
  logic                 push;
  logic                 pop;
  logic                 load_output;
  logic                 from_memory;
  logic                 bypass;
  logic                 write_memory;

  // Handshakes
  assign in_ready = stored_count != 6'(DEPTH);
  assign push = in_valid && in_ready;
  assign hit_valid = output_valid && port_enable;
  assign pop = hit_valid && hit_ready;
  assign record_sent = pop;

  // Refill the output register from memory, or straight from the collector when empty
  assign load_output = !output_valid || pop;
  assign from_memory = load_output && stored_count != 6'd0;
  assign bypass = load_output && stored_count == 6'd0 && push;
  assign write_memory = push && !bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      stored_count <= 6'd0;
      output_valid <= 1'b0;
    end else begin
      if (write_memory) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (from_memory) begin
        read_pointer <= read_pointer + 5'd1;
      end
      if (write_memory && !from_memory) begin
        stored_count <= stored_count + 6'd1;
      end else if (from_memory && !write_memory) begin
        stored_count <= stored_count - 6'd1;
      end
      output_valid <= from_memory || bypass || (output_valid && !pop);
    end
  end

  // Clock each word through its own gate instead of an enable mux per bit
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_word
    logic                 word_clk;
    logic [HIT_WIDTH-1:0] word;

    ciu_clock_gate u_word_gate (
      .clk(clk),
      .enable(write_memory && write_pointer == 5'(entry)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= in_data;
    end

    assign memory[entry] = word;
  end

  always_ff @(posedge clk) begin
    if (from_memory) begin
      hit_data <= memory[read_pointer];
    end else if (bypass) begin
      hit_data <= in_data;
    end
  end

  assign count = stored_count + {5'd0, output_valid};

endmodule
