// Configuration crossing to the compute clock

module ciu_config_cdc
  import ciu_pkg::*;
(
  // Fabric side
  input  logic                        hclk,
  input  logic                        hresetn,
  input  logic                        config_written,
  input  logic                        compute_in_reset,
  input  logic [STEP_LIMIT_WIDTH-1:0] step_limit_in,
  input  logic [TOLERANCE_WIDTH-1:0]  tolerance_in,
  input  logic [5:0]                  hit_threshold_in,
  output logic                        pending,

  // Compute side
  input  logic                        clk,
  input  logic                        reset,
  output logic [STEP_LIMIT_WIDTH-1:0] step_limit,
  output logic [TOLERANCE_WIDTH-1:0]  tolerance,
  output logic [5:0]                  hit_threshold
);

  localparam int CONFIG_WIDTH = STEP_LIMIT_WIDTH + TOLERANCE_WIDTH + 6;

  logic                    send_wanted;
  logic                    request;
  logic                    acknowledge;
  logic                    acknowledge_sync;
  logic                    request_sync;
  logic                    launch;
  logic [CONFIG_WIDTH-1:0] config_hold;

  // Send again after a write, after hresetn and after a compute reset
  assign launch = hresetn && send_wanted && !request && !acknowledge_sync && !compute_in_reset;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      send_wanted <= 1'b1;
    end else begin
      send_wanted <= (send_wanted && !launch) || config_written || compute_in_reset;
    end
  end

  // Let either reset alone finish a handshake in flight, because its acknowledge may still be
  // crossing and would otherwise end the next one early. Both resets together clear it at power-up.
  always_ff @(posedge hclk) begin
    if (!hresetn && compute_in_reset) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Hold the data stable from request to acknowledge
  always_ff @(posedge hclk) begin
    if (launch) begin
      config_hold <= {hit_threshold_in, tolerance_in, step_limit_in};
    end
  end

  // The compute side holds the reset values while it is in reset
  assign pending = send_wanted || request || compute_in_reset;

  ciu_sync u_acknowledge_sync (
    .clk(hclk),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  ciu_sync u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_sync)
  );

  // Capture the held data, then follow the request back to zero
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      step_limit <= STEP_LIMIT_WIDTH'(8);
      tolerance <= '0;
      hit_threshold <= 6'd24;
    end else if (request_sync && !acknowledge) begin
      acknowledge <= 1'b1;
      step_limit <= config_hold[STEP_LIMIT_WIDTH-1:0];
      tolerance <= config_hold[STEP_LIMIT_WIDTH +: TOLERANCE_WIDTH];
      hit_threshold <= config_hold[CONFIG_WIDTH-1 -: 6];
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
