// Tile hit arbiter

module ciu_hit_arbiter
  import ciu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   hit_in_valid,
  input  logic [HIT_WIDTH-1:0]                   hit_in_data,
  output logic                                   hit_in_ready,
  output logic                                   hit_out_valid,
  output logic [HIT_WIDTH-1:0]                   hit_out_data,
  input  logic                                   hit_out_ready,
  input  logic [NUM_CONTEXTS-1:0]                record_pending,
  input  logic [NUM_CONTEXTS-1:0][HIT_WIDTH-1:0] record,
  output logic [NUM_CONTEXTS-1:0]                record_taken
);

  // Output ready register
  logic output_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_ready <= 1'b0;
    end else begin
      output_ready <= hit_out_ready;
    end
  end

  // Outcome of the record offered in the previous cycle
  logic                    offered;
  logic                    offered_own;
  logic [NUM_CONTEXTS-1:0] offered_context;
  logic                    accepted;

  assign accepted = offered & output_ready;
  assign record_taken = (accepted & offered_own) ? offered_context : '0;

  // Input register, loaded only by a transfer, holds one record from the tile above.
  // The ready is registered, so it is lowered for every cycle in which the register is full
  // or has just been loaded.
  logic                 input_full;
  logic [HIT_WIDTH-1:0] input_data;
  logic                 input_load;
  logic                 input_pop;

  assign input_load = hit_in_valid & hit_in_ready;
  assign input_pop = accepted & ~offered_own;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_full <= 1'b0;
      hit_in_ready <= 1'b0;
    end else begin
      input_full <= (input_full & ~input_pop) | input_load;
      hit_in_ready <= ~((input_full & ~input_pop) | input_load);
    end
    if (input_load) begin
      input_data <= hit_in_data;
    end
  end

  // Choose the next offer, round robin between own records and the input register
  logic [NUM_CONTEXTS-1:0] own_candidates;
  logic [NUM_CONTEXTS-1:0] own_choice;
  logic                    input_candidate;
  logic                    prefer_input;
  logic                    choose_own;
  logic                    choose_input;

  assign own_candidates = record_pending & ~record_taken;
  assign input_candidate = input_full & ~input_pop;

  always_comb begin
    own_choice = '0;
    for (int i = NUM_CONTEXTS - 1; i >= 0; i--) begin
      if (own_candidates[i]) begin
        own_choice = '0;
        own_choice[i] = 1'b1;
      end
    end
    choose_input = input_candidate & (prefer_input | (own_choice == '0));
    choose_own = (own_choice != '0) & ~choose_input;
  end

  // Offer every other cycle, since the ready is seen one cycle late
  logic [HIT_WIDTH-1:0] own_record;

  always_comb begin
    own_record = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      if (own_choice[i]) begin
        own_record = record[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_out_valid <= 1'b0;
      offered <= 1'b0;
      prefer_input <= 1'b0;
    end else begin
      offered <= hit_out_valid;
      hit_out_valid <= ~hit_out_valid & (choose_own | choose_input);
      if (!hit_out_valid && (choose_own || choose_input)) begin
        prefer_input <= choose_own;
      end
    end
    if (!hit_out_valid) begin
      offered_own <= choose_own;
      offered_context <= own_choice;
      hit_out_data <= choose_input ? input_data : own_record;
    end
  end

endmodule
