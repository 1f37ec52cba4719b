// Segment buffer

module ciu_segment_buffer
  import ciu_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,

  // Write port
  input  logic                   write_enable,
  input  logic                   write_bank,
  input  logic [7:0]             write_address,
  input  logic [POINT_WIDTH-1:0] write_point,
  input  logic                   write_strand,

  // Read port
  input  logic                   read_enable,
  input  logic                   read_bank,
  input  logic [7:0]             read_address,
  input  logic                   read_take,
  output logic [POINT_WIDTH-1:0] read_point,
  output logic                   read_strand
);

  logic [1:0]   bank_reading;
  logic [1:0]   bank_writing;
  logic [3:0]   sram_ce;
  logic [3:0]   sram_we;
  logic [7:0]   sram_address [4];
  logic [63:0]  sram_write_data [4];
  logic [63:0]  sram_read_data [4];
  logic [1:0]   oldest_flag;

  // Select the read or the write port per bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_reading[bank] = read_enable && read_bank == bank[0];
      bank_writing[bank] = write_enable && write_bank == bank[0];
      for (int half = 0; half < 2; half++) begin
        sram_ce[2 * bank + half] = bank_reading[bank] || bank_writing[bank];
        sram_we[2 * bank + half] = bank_writing[bank];
        sram_address[2 * bank + half] = bank_reading[bank] ? read_address : write_address;
        sram_write_data[2 * bank + half] = write_point[64 * half +: 64];
      end
    end
  end

  // Bank b is SRAM 2b (low half) and SRAM 2b+1 (high half)
  for (genvar index = 0; index < 4; index++) begin : gen_sram
    ciu_sram_256x64 u_sram (
      .clk(clk),
      .ce(sram_ce[index]),
      .we(sram_we[index]),
      .addr(sram_address[index]),
      .wdata(sram_write_data[index]),
      .rdata(sram_read_data[index])
    );
  end

  assign read_point = read_bank ? {sram_read_data[3], sram_read_data[2]} : {sram_read_data[1], sram_read_data[0]};

  // Strand flags
  // A bank is written and read in address order, so each bank's flags form a shift register
  // that a write shifts in at the top and a taken point shifts out at bit 0.
  for (genvar bank = 0; bank < 2; bank++) begin : gen_flags
    logic         flags_clk;
    logic [255:0] flags;

    ciu_clock_gate u_flags_gate (
      .clk(clk),
      .enable(bank_writing[bank] || (bank_reading[bank] && read_take)),
      .test_enable(scan_en),
      .gated_clk(flags_clk)
    );

    always_ff @(posedge flags_clk) begin
      flags <= {write_strand, flags[255:1]};
    end

    assign oldest_flag[bank] = flags[0];
  end

  assign read_strand = oldest_flag[read_bank];

endmodule
