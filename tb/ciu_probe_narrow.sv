// Narrowing step probe

module ciu_probe_narrow
  import ciu_pkg::*;
(
  input logic                           clk,
  input logic                           reset,
  input logic                           narrow_clk,
  input logic                           entry_valid,
  input logic [CONTEXT_INDEX_WIDTH-1:0] entry_context,
  input logic [STEP_LIMIT_WIDTH-1:0]    step_limit,
  input logic                           step_valid,
  input logic [CONTEXT_INDEX_WIDTH-1:0] step_context,
  input logic                           step_finishing
);

  // Edge counters of the free and the loop's own clock
  longint edges = 0;
  longint loop_edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  always @(posedge narrow_clk) begin
    loop_edges <= loop_edges + 1;
  end

  // One test per context
  logic   running [NUM_CONTEXTS];
  int     limit [NUM_CONTEXTS];
  int     steps [NUM_CONTEXTS];
  longint last_edge [NUM_CONTEXTS];
  longint last_loop_edge [NUM_CONTEXTS];
  longint longest [NUM_CONTEXTS];
  longint longest_loop [NUM_CONTEXTS];
  longint shortest_loop [NUM_CONTEXTS];

  // Loop inputs seen before the next edge
  logic                           next_entry = 1'b0;
  logic [CONTEXT_INDEX_WIDTH-1:0] next_context = '0;
  logic [STEP_LIMIT_WIDTH-1:0]    next_limit = '0;
  longint                         seen_loop_edges = 0;

  string path;

  initial begin
    path = $sformatf("%m");
    for (int context_index = 0; context_index < NUM_CONTEXTS; context_index++) begin
      running[context_index] = 1'b0;
    end
  end

  // Sample between edges, when every register of the last edge has settled
  always @(negedge clk) begin
    int context_index;
    longint gap;
    longint loop_gap;

    if (loop_edges != seen_loop_edges && !reset) begin

      // Time each pass of a test through the step stage
      if (step_valid) begin
        context_index = int'(step_context);
        if (!running[context_index]) begin
          $display("PROBE error %s context %0d reached the step stage without an entry", path, context_index);
        end else begin
          if (last_edge[context_index] >= 0) begin
            gap = edges - last_edge[context_index];
            loop_gap = loop_edges - last_loop_edge[context_index];
            if (gap > longest[context_index]) begin
              longest[context_index] = gap;
            end
            if (loop_gap > longest_loop[context_index]) begin
              longest_loop[context_index] = loop_gap;
            end
            if (shortest_loop[context_index] == 0 || loop_gap < shortest_loop[context_index]) begin
              shortest_loop[context_index] = loop_gap;
            end
          end
          last_edge[context_index] = edges;
          last_loop_edge[context_index] = loop_edges;

          // The finishing pass leaves the loop and is no step
          if (step_finishing) begin
            $display("PROBE test %s context %0d steps %0d limit %0d gap_min %0d gap_max %0d edges_max %0d",
                     path, context_index, steps[context_index], limit[context_index],
                     shortest_loop[context_index], longest_loop[context_index], longest[context_index]);
            running[context_index] = 1'b0;
          end else begin
            steps[context_index]++;
          end
        end
      end

      // Start a test where the loop took an entry on this edge
      if (next_entry) begin
        context_index = int'(next_context);
        if (running[context_index]) begin
          $display("PROBE error %s context %0d entered again before its test left the loop", path, context_index);
        end
        running[context_index] = 1'b1;
        limit[context_index] = int'(next_limit);
        steps[context_index] = 0;
        last_edge[context_index] = -1;
        longest[context_index] = 0;
        longest_loop[context_index] = 0;
        shortest_loop[context_index] = 0;
      end
    end
    seen_loop_edges = loop_edges;

    // Drop tests cut off by a reset
    if (reset) begin
      for (int index = 0; index < NUM_CONTEXTS; index++) begin
        running[index] = 1'b0;
      end
    end
    next_entry = entry_valid;
    next_context = entry_context;
    next_limit = step_limit;
  end

endmodule
