// Segment buffer fill writer

module ciu_fill_writer
  import ciu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_enable,

  // Fill port
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [POINT_WIDTH-1:0] fill_point,
  input  logic                   fill_strand_start,

  // Bank state
  input  logic [1:0]             bank_release,
  output logic [1:0]             bank_full,

  // Write port
  output logic                   write_enable,
  output logic                   write_bank,
  output logic [7:0]             write_address,
  output logic [POINT_WIDTH-1:0] write_point,
  output logic                   write_strand
);

  logic       ready_register;
  logic       accept;
  logic       accept_bank;
  logic [7:0] accept_index;
  logic       accept_bank_next;
  logic [1:0] bank_complete;
  logic [1:0] bank_full_next;

  // Accept only while the compute side is out of reset
  assign fill_ready = ready_register & port_enable;
  assign accept = fill_valid & fill_ready;

  // Advance to the other bank after its last point
  always_comb begin
    accept_bank_next = accept_bank;
    if (accept && accept_index == 8'd255) begin
      accept_bank_next = !accept_bank;
    end
  end

  // Mark a bank full on its last write, free it on release
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_complete[bank] = write_enable && write_bank == bank[0] && write_address == 8'd255;
      bank_full_next[bank] = (bank_full[bank] && !bank_release[bank]) || bank_complete[bank];
    end
  end

  // Accept side
  always_ff @(posedge clk) begin
    if (reset) begin
      accept_bank <= 1'b0;
      accept_index <= 8'd0;
      bank_full <= 2'b00;
      ready_register <= 1'b0;
    end else begin
      if (accept) begin
        accept_index <= accept_index + 8'd1;
      end
      accept_bank <= accept_bank_next;
      bank_full <= bank_full_next;
      ready_register <= !bank_full_next[accept_bank_next];
    end
  end

  // Write stage
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_bank <= accept_bank;
      write_address <= accept_index;
      write_point <= fill_point;
      write_strand <= fill_strand_start;
    end
  end

endmodule
