// Front end testbench

module front_end_tb;
  import ciu_fp_pkg::*;

  parameter int CONTEXTS = 4;

  localparam int MAXIMUM_SLOTS = 4000;
  localparam int FIELDS = 1 + 12 + 20 * CONTEXTS;
  localparam int SLOT_CYCLES = front_end_cycles(CONTEXTS);

  logic                clk = 1'b0;
  logic                reset = 1'b1;
  logic                start = 1'b0;
  logic [383:0]        window = '0;
  logic [CONTEXTS-1:0] active = '0;
  logic [2:0]          context_select;
  logic [383:0]        context_frame = '0;
  logic                coef_valid;
  logic [2:0]          coef_context;
  logic [2:0]          coef_index;
  logic [31:0]         coef_value;

  always #5 clk = ~clk;

  ciu_front_end #(
    .CONTEXTS(CONTEXTS)
  ) dut (
    .clk(clk),
    .reset(reset),
    .start(start),
    .window(window),
    .active(active),
    .context_select(context_select),
    .context_frame(context_frame),
    .coef_valid(coef_valid),
    .coef_context(coef_context),
    .coef_index(coef_index),
    .coef_value(coef_value)
  );

  // Fields: active mask, window, frames of every context, coefficients of every context
  logic [31:0] slot_field [MAXIMUM_SLOTS][FIELDS];
  int          slot_count;

  initial begin
    string path;
    int    file;
    int    fields;
    int    contexts_given;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL no +vectors= file given");
      $finish;
    end
    if ($value$plusargs("contexts=%d", contexts_given) && contexts_given != CONTEXTS) begin
      $display("BENCH FAIL built for %0d contexts, run for %0d", CONTEXTS, contexts_given);
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    slot_count = 0;
    while (!$feof(file) && slot_count < MAXIMUM_SLOTS) begin
      fields = 0;
      for (int field = 0; field < FIELDS; field++) begin
        fields += $fscanf(file, "%h", slot_field[slot_count][field]);
      end
      if (fields == FIELDS) begin
        slot_count++;
      end else if (fields > 0) begin
        $display("BENCH FAIL slot %0d has %0d of %0d fields", slot_count, fields, FIELDS);
        $finish;
      end
    end
    if (!$feof(file)) begin
      $display("BENCH FAIL the file holds more vectors than the bench");
      $finish;
    end
    $fclose(file);
    $display("read %0d slots of %0d contexts from %s, slot of %0d cycles", slot_count, CONTEXTS, path, SLOT_CYCLES);
  end

  // Registered frame mux, as the tile builds it
  int current_slot = 0;

  always @(posedge clk) begin
    for (int field = 0; field < 12; field++) begin
      context_frame[32*field +: 32] <= slot_field[current_slot][13 + 12*int'(context_select) + field];
    end
  end

  // Check each coefficient once, in time, and only for active contexts
  int   cycle_in_slot = 0;
  int   checked_slot = 0;
  int   latest = 0;
  int   errors = 0;
  int   received = 0;
  logic seen [CONTEXTS][8];

  always @(posedge clk) begin
    cycle_in_slot <= start ? 1 : cycle_in_slot + 1;
    if (coef_valid) begin
      int expected_field;
      expected_field = 13 + 12 * CONTEXTS + 8 * int'(coef_context) + int'(coef_index);
      received++;
      if (cycle_in_slot > latest) begin
        latest <= cycle_in_slot;
      end
      if (int'(coef_context) >= CONTEXTS || !slot_field[checked_slot][0][coef_context]) begin
        $display("slot %0d: coefficient for inactive context %0d", checked_slot, coef_context);
        errors++;
      end else if (seen[coef_context][coef_index]) begin
        $display("slot %0d: context %0d coefficient %0d twice", checked_slot, coef_context, coef_index);
        errors++;
      end else if (coef_value !== slot_field[checked_slot][expected_field]) begin
        if (errors < 20) begin
          $display("slot %0d context %0d coefficient %0d: got %08x expected %08x", checked_slot, coef_context, coef_index, coef_value, slot_field[checked_slot][expected_field]);
        end
        errors++;
      end
      if (int'(coef_context) < CONTEXTS) begin
        seen[coef_context][coef_index] = 1'b1;
      end
    end
  end

  // Count what a slot was owed
  function automatic int owed(input int slot);
    int count;
    count = 0;
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      if (slot_field[slot][0][context_index]) begin
        count += 8;
      end
    end
    return count;
  endfunction

  // Start a slot every SLOT_CYCLES cycles, the shortest spacing allowed
  initial begin
    int expected_total;
    expected_total = 0;
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    repeat (3) @(posedge clk);
    for (int slot = 0; slot < slot_count; slot++) begin
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        for (int index = 0; index < 8; index++) begin
          seen[context_index][index] = 1'b0;
        end
      end
      checked_slot = slot;
      current_slot = slot;
      expected_total += owed(slot);
      start <= 1'b1;
      active <= CONTEXTS'(slot_field[slot][0]);
      for (int field = 0; field < 12; field++) begin
        window[32*field +: 32] <= slot_field[slot][1 + field];
      end
      @(posedge clk);
      start <= 1'b0;
      window <= {12{$urandom}};
      active <= CONTEXTS'($urandom);
      repeat (SLOT_CYCLES - 1) @(posedge clk);
    end
    repeat (SLOT_CYCLES) @(posedge clk);
    $display("last coefficient %0d cycles after start, front_end_cycles %0d", latest, SLOT_CYCLES);
    $display("FIGURE front_end_last_coefficient %0d", latest);
    if (slot_count == 0) begin
      $display("BENCH FAIL no slots");
    end else if (received != expected_total) begin
      $display("BENCH FAIL received %0d coefficients, expected %0d", received, expected_total);
    end else if (errors != 0) begin
      $display("BENCH FAIL %0d coefficient errors", errors);
    end else if (latest >= SLOT_CYCLES) begin
      $display("BENCH FAIL coefficient after the slot");
    end else if (latest != SLOT_CYCLES - 1) begin
      $display("BENCH FAIL front_end_cycles is not one past the last coefficient");
    end else begin
      $display("BENCH PASS %0d slots, %0d coefficients", slot_count, received);
    end
    $finish;
  end

endmodule
