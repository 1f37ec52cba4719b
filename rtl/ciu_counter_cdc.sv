// Status counters and their snapshot crossing

module ciu_counter_cdc (
  // Compute side
  input  logic        clk,
  input  logic        reset,
  input  logic        ray_accepted,
  input  logic        record_sent,
  input  logic        pass_start_sent,
  input  logic        segment_sent,
  input  logic [9:0]  busy_increment,
  input  logic        stall,

  // Fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        read_start,
  input  logic [2:0]  read_select,
  input  logic        abort,
  output logic        read_done,
  output logic        read_error,
  output logic [31:0] read_value
);

  logic [31:0] counters [6];
  logic        ray_event;
  logic        record_event;
  logic        pass_event;
  logic        segment_event;
  logic [9:0]  busy_event;
  logic        stall_event;
  logic [31:0] snapshot;
  logic [2:0]  select_wanted;
  logic [2:0]  select_hold;
  logic        waiting;
  logic        start_request;
  logic        request;
  logic        request_live;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;

  // Register the events
  // The counters lag their events by one cycle, so the event logic and the
  // 32-bit increments fall in separate cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      ray_event <= 1'b0;
      record_event <= 1'b0;
      pass_event <= 1'b0;
      segment_event <= 1'b0;
      busy_event <= 10'd0;
      stall_event <= 1'b0;
    end else begin
      ray_event <= ray_accepted;
      record_event <= record_sent;
      pass_event <= pass_start_sent;
      segment_event <= segment_sent;
      busy_event <= busy_increment;
      stall_event <= stall;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < 6; index++) begin
        counters[index] <= 32'd0;
      end
    end else begin
      counters[0] <= counters[0] + {31'd0, ray_event};
      counters[1] <= counters[1] + {31'd0, record_event};
      counters[2] <= counters[2] + {31'd0, pass_event};
      counters[3] <= counters[3] + {31'd0, segment_event};
      counters[4] <= counters[4] + {22'd0, busy_event};
      counters[5] <= counters[5] + {31'd0, stall_event};
    end
  end

  // Request a snapshot once the previous handshake has ended
  assign start_request = hresetn && waiting && !request && !acknowledge_sync && !abort;
  assign read_done = request_live && acknowledge_sync && !abort;
  assign read_error = (waiting || request_live) && abort;

  // Either reset alone abandons the read but lets its handshake finish, because an acknowledge still
  // crossing would otherwise complete the next read. Both resets together clear it at power-up.
  always_ff @(posedge hclk) begin
    if (!hresetn && abort) begin
      request <= 1'b0;
    end else if (start_request) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn || abort) begin
      waiting <= 1'b0;
      request_live <= 1'b0;
    end else begin
      if (read_start) begin
        waiting <= 1'b1;
      end else if (start_request) begin
        waiting <= 1'b0;
      end
      if (start_request) begin
        request_live <= 1'b1;
      end else if (acknowledge_sync) begin
        request_live <= 1'b0;
      end
    end
  end

  // Hold the select stable from request to acknowledge
  always_ff @(posedge hclk) begin
    if (read_start) begin
      select_wanted <= read_select;
    end
  end

  always_ff @(posedge hclk) begin
    if (start_request) begin
      select_hold <= select_wanted;
    end
  end

  // Take the value once the snapshot is stable
  always_ff @(posedge hclk) begin
    if (read_done) begin
      read_value <= snapshot;
    end
  end

  ciu_sync u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_sync)
  );

  ciu_sync u_acknowledge_sync (
    .clk(hclk),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  // Snapshot on the request, then follow it back to zero
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (request_sync && !acknowledge) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Keep the snapshot through a compute reset
  always_ff @(posedge clk) begin
    if (request_sync && !acknowledge && !reset) begin
      snapshot <= counters[select_hold];
    end
  end

endmodule
