// AHB-Lite register slave

module ciu_ahb_slave
  import ciu_pkg::*;
(
  input  logic                        hclk,
  input  logic                        hresetn,

  // AHB-Lite
  input  logic                        hsel,
  input  logic [11:0]                 haddr,
  input  logic [1:0]                  htrans,
  input  logic                        hwrite,
  input  logic [2:0]                  hsize,
  input  logic [31:0]                 hwdata,
  input  logic                        hready,
  output logic                        hreadyout,
  output logic                        hresp,
  output logic [31:0]                 hrdata,

  // Configuration
  output logic [STEP_LIMIT_WIDTH-1:0] step_limit,
  output logic [TOLERANCE_WIDTH-1:0]  tolerance,
  output logic [5:0]                  hit_threshold,
  output logic                        config_written,
  input  logic                        config_pending,

  // Status, synchronized to hclk
  input  logic                        compute_in_reset,
  input  logic                        pass_active,
  input  logic                        stall,

  // Counter snapshot
  output logic                        counter_start,
  output logic [2:0]                  counter_select,
  input  logic                        counter_done,
  input  logic                        counter_error,
  input  logic [31:0]                 counter_value
);

  localparam logic [1:0] PHASE_OKAY = 2'd0;
  localparam logic [1:0] PHASE_ERROR_FIRST = 2'd1;
  localparam logic [1:0] PHASE_ERROR_SECOND = 2'd2;
  localparam logic [1:0] PHASE_COUNTER = 2'd3;

  localparam logic [2:0] SELECT_STEP_LIMIT = 3'd0;
  localparam logic [2:0] SELECT_TOLERANCE = 3'd1;
  localparam logic [2:0] SELECT_HIT_THRESHOLD = 3'd2;
  localparam logic [2:0] SELECT_CONTEXTS = 3'd3;
  localparam logic [2:0] SELECT_STATUS = 3'd4;
  localparam logic [2:0] SELECT_COUNTER = 3'd5;

  logic [1:0]  phase;
  logic        transfer;
  logic        word_access;
  logic        writable;
  logic        readable;
  logic        counter_address;
  logic        access_error;
  logic [2:0]  address_select;
  logic        write_phase;
  logic [2:0]  write_select;
  logic        read_phase;
  logic [2:0]  read_select;
  logic [31:0] read_word;

  // Decode the address phase
  assign transfer = hsel && hready && htrans[1];
  assign word_access = hsize == 3'b010 && haddr[1:0] == 2'b00;
  assign counter_address = haddr[11:5] == 7'd1 && haddr[4:2] <= 3'd5;

  always_comb begin
    writable = 1'b1;
    readable = 1'b1;
    address_select = SELECT_COUNTER;
    case (haddr[11:2])
      10'h000: address_select = SELECT_STEP_LIMIT;
      10'h001: address_select = SELECT_TOLERANCE;
      10'h002: address_select = SELECT_HIT_THRESHOLD;
      10'h003: begin
        address_select = SELECT_CONTEXTS;
        writable = 1'b0;
      end
      10'h004: begin
        address_select = SELECT_STATUS;
        writable = 1'b0;
      end
      default: begin
        writable = 1'b0;
        readable = counter_address;
      end
    endcase
  end

  // Refuse counter reads while the compute side is in reset
  assign access_error = !word_access || !readable || (hwrite && !writable) || (!hwrite && counter_address && compute_in_reset);

  // Response phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= PHASE_OKAY;
      write_phase <= 1'b0;
      read_phase <= 1'b0;
    end else begin
      case (phase)
        PHASE_COUNTER: begin
          if (counter_error) begin
            phase <= PHASE_ERROR_FIRST;
            read_phase <= 1'b0;
          end else if (counter_done) begin
            phase <= PHASE_OKAY;
          end
        end

        PHASE_ERROR_FIRST: begin
          phase <= PHASE_ERROR_SECOND;
        end

        default: begin
          write_phase <= transfer && !access_error && hwrite;
          read_phase <= transfer && !access_error && !hwrite;
          if (transfer && access_error) begin
            phase <= PHASE_ERROR_FIRST;
          end else if (transfer && !hwrite && counter_address) begin
            phase <= PHASE_COUNTER;
          end else begin
            phase <= PHASE_OKAY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer && hreadyout) begin
      write_select <= address_select;
      read_select <= address_select;
    end
  end

  assign hreadyout = phase != PHASE_ERROR_FIRST && phase != PHASE_COUNTER;
  assign hresp = phase == PHASE_ERROR_FIRST || phase == PHASE_ERROR_SECOND;

  // Start a snapshot in the address phase of a counter read
  assign counter_start = transfer && hreadyout && !access_error && !hwrite && counter_address;
  assign counter_select = haddr[4:2];

  // Write in the data phase
  assign config_written = write_phase;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      step_limit <= STEP_LIMIT_WIDTH'(8);
      tolerance <= '0;
      hit_threshold <= 6'd24;
    end else if (write_phase) begin
      case (write_select)
        SELECT_STEP_LIMIT: step_limit <= hwdata[STEP_LIMIT_WIDTH-1:0];
        SELECT_TOLERANCE: tolerance <= hwdata[TOLERANCE_WIDTH-1:0];
        SELECT_HIT_THRESHOLD: hit_threshold <= hwdata[5:0];
        default: begin
        end
      endcase
    end
  end

  // Read data
  always_comb begin
    case (read_select)
      SELECT_STEP_LIMIT: read_word = {28'd0, step_limit};
      SELECT_TOLERANCE: read_word = {16'd0, tolerance};
      SELECT_HIT_THRESHOLD: read_word = {26'd0, hit_threshold};
      SELECT_CONTEXTS: read_word = {16'd0, 8'(NUM_TILES), 8'(NUM_CONTEXTS)};
      SELECT_STATUS: read_word = {28'd0, stall, pass_active, config_pending, compute_in_reset};
      default: read_word = counter_value;
    endcase
  end

  assign hrdata = read_phase && hreadyout && !hresp ? read_word : 32'd0;

endmodule
