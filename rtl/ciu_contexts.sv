// Ray contexts

module ciu_contexts
  import ciu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    held_clk,
  input  logic                                    reset,
  input  logic                                    stall,
  input  logic                                    claim,
  input  logic [RAY_WIDTH-1:0]                    ray,
  output logic                                    context_available,
  input  logic                                    pass_start,
  input  logic                                    pass_end,
  input  logic [CONTEXT_INDEX_WIDTH-1:0]          frame_select,
  output logic [CONTEXT_FRAME_WIDTH-1:0]          frame,
  output logic [NUM_CONTEXTS-1:0]                 active,
  output logic [NUM_CONTEXTS-1:0][31:0]           inverse_length,
  output logic [NUM_CONTEXTS-1:0][31:0]           t_max,
  output logic [NUM_CONTEXTS-1:0][31:0]           zmax,
  output logic [NUM_CONTEXTS-1:0][31:0]           best_t,
  input  logic                                    update_valid,
  input  logic [CONTEXT_INDEX_WIDTH-1:0]          update_context,
  input  logic [31:0]                             update_t,
  input  logic [U_WIDTH-1:0]                      update_u,
  input  logic [SEGMENT_INDEX_WIDTH-1:0]          update_segment,
  output logic [NUM_CONTEXTS-1:0]                 record_pending,
  output logic [NUM_CONTEXTS-1:0][HIT_WIDTH-1:0]  record,
  input  logic [NUM_CONTEXTS-1:0]                 record_taken
);

  // Free-running flags
  logic [NUM_CONTEXTS-1:0] free;
  logic [NUM_CONTEXTS-1:0] claimed;
  logic [NUM_CONTEXTS-1:0] claim_select;
  logic [NUM_CONTEXTS-1:0] retiring;

  // Pick the lowest free context
  always_comb begin
    claim_select = '0;
    for (int i = NUM_CONTEXTS - 1; i >= 0; i--) begin
      if (free[i]) begin
        claim_select = '0;
        claim_select[i] = 1'b1;
      end
    end
  end

  assign claimed = claim ? claim_select : '0;
  assign retiring = pass_end ? active : '0;
  assign context_available = |(free & ~claimed);

  // Take held events only on edges where the held clock runs, so a stalled claim or pass end counts once
  always_ff @(posedge clk) begin
    if (reset) begin
      free <= '1;
      record_pending <= '0;
    end else begin
      free <= (free & ~(stall ? '0 : claimed)) | record_taken;
      record_pending <= (record_pending | (stall ? '0 : retiring)) & ~record_taken;
    end
  end

  // Ray registers
  logic [NUM_CONTEXTS-1:0][RAY_ID_WIDTH-1:0] ray_id;
  logic [NUM_CONTEXTS-1:0][95:0]             origin;
  logic [NUM_CONTEXTS-1:0][95:0]             e1;
  logic [NUM_CONTEXTS-1:0][95:0]             e2;
  logic [NUM_CONTEXTS-1:0][95:0]             normal;
  logic [NUM_CONTEXTS-1:0][31:0]             best_segment;
  logic [NUM_CONTEXTS-1:0][U_WIDTH-1:0]      best_u;
  logic [NUM_CONTEXTS-1:0]                   setup_done;
  logic [NUM_CONTEXTS-1:0]                   waiting;

  assign waiting = ~free & ~active & ~record_pending;

  // Ray setup, one waiting context at a time
  logic                           setup_running;
  logic                           setup_start;
  logic [CONTEXT_INDEX_WIDTH-1:0] setup_context;
  logic [NUM_CONTEXTS-1:0]        setup_wanted;
  logic                           setup_found;
  logic [CONTEXT_INDEX_WIDTH-1:0] setup_next;
  logic                           setup_busy;
  logic                           setup_finished;
  logic [SETUP_FRAME_WIDTH-1:0]   setup_frame;

  assign setup_wanted = waiting & ~setup_done;

  always_comb begin
    setup_found = 1'b0;
    setup_next = '0;
    for (int i = NUM_CONTEXTS - 1; i >= 0; i--) begin
      if (setup_wanted[i]) begin
        setup_found = 1'b1;
        setup_next = CONTEXT_INDEX_WIDTH'(i);
      end
    end
  end

  // The direction waits in the normal register until the frame replaces it
  ciu_ray_setup u_ray_setup (
    .clk(held_clk),
    .reset(reset),
    .start(setup_start),
    .direction(normal[setup_context]),
    .t_max(t_max[setup_context]),
    .busy(setup_busy),
    .done(setup_finished),
    .frame(setup_frame)
  );

  always_ff @(posedge held_clk) begin
    if (reset) begin
      setup_running <= 1'b0;
      setup_start <= 1'b0;
    end else begin
      setup_start <= 1'b0;
      if (!setup_running && setup_found) begin
        setup_running <= 1'b1;
        setup_start <= 1'b1;
        setup_context <= setup_next;
      end else if (setup_finished) begin
        setup_running <= 1'b0;
      end
    end
  end

  // Context registers
  always_ff @(posedge held_clk) begin
    if (reset) begin
      active <= '0;
      setup_done <= '0;
    end else begin
      if (pass_start) begin
        active <= active | waiting;
      end else if (pass_end) begin
        active <= '0;
      end
      setup_done <= (setup_done | (setup_finished ? (NUM_CONTEXTS'(1) << setup_context) : '0)) & ~claimed;
    end

    for (int i = 0; i < NUM_CONTEXTS; i++) begin

      // Load a new ray
      if (claimed[i]) begin
        origin[i] <= ray[95:0];
        normal[i] <= ray[191:96];
        t_max[i] <= ray[223:192];
        ray_id[i] <= ray[239:224];
      end

      // Store its frame
      if (setup_finished && setup_context == CONTEXT_INDEX_WIDTH'(i)) begin
        e1[i] <= setup_frame[95:0];
        e2[i] <= setup_frame[191:96];
        normal[i] <= setup_frame[287:192];
        inverse_length[i] <= setup_frame[319:288];
        zmax[i] <= setup_frame[351:320];
      end

      // Clear the closest hit at pass start
      if (pass_start && waiting[i]) begin
        best_t[i] <= MISS_T;
        best_segment[i] <= MISS_SEGMENT;
        best_u[i] <= '0;
      end else if (update_valid && update_context == CONTEXT_INDEX_WIDTH'(i)) begin
        best_t[i] <= update_t;
        best_segment[i] <= update_segment;
        best_u[i] <= update_u;
      end
    end
  end

  // Frame of the context the front end asks for, one cycle after its select. An active context's
  // frame is stable for the whole pass, so registering the select instead of the 384-bit mux output
  // gives the same value in the same cycle.
  logic [CONTEXT_INDEX_WIDTH-1:0] frame_context;

  always_ff @(posedge held_clk) begin
    frame_context <= frame_select;
  end

  assign frame = {normal[frame_context], e2[frame_context], e1[frame_context], origin[frame_context]};

  // Hit records
  always_comb begin
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      record[i] = {best_u[i], best_t[i], best_segment[i], ray_id[i]};
    end
  end

endmodule
