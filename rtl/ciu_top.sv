// Assisi-CIU top level

module ciu_top
  import ciu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Ray port
  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [255:0] ray_data,

  // Fill port
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_point,
  input  logic         fill_strand_start,

  // Hit port
  output logic         hit_valid,
  input  logic         hit_ready,
  output logic [95:0]  hit_data,

  // AHB-Lite
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Scan
  input  logic         scan_en,
  input  logic [67:0]  scan_in,
  output logic [67:0]  scan_out
);

  // Compute reset
  logic       compute_reset_n;
  logic       reset;
  logic [3:0] column_reset_n;

  // Tile chains behind the scan retiming stage
  logic [67:4] tile_scan_in;
  logic [67:4] tile_scan_out;

  // Stall and held clocks
  logic       stall_next;
  logic       stall;
  logic [3:0] stall_column;
  logic       held_enable;
  logic       sequencer_clk;
  logic       dispatcher_clk;
  logic       command_clk;

  // Configuration in clk
  logic [STEP_LIMIT_WIDTH-1:0] step_limit;
  logic [TOLERANCE_WIDTH-1:0]  tolerance;
  logic [5:0]                  hit_threshold;

  // Segment buffer
  logic                   write_enable;
  logic                   write_bank;
  logic [7:0]             write_address;
  logic [POINT_WIDTH-1:0] write_point;
  logic                   write_strand;
  logic [1:0]             bank_full;
  logic [1:0]             bank_release;
  logic                   read_enable;
  logic                   read_bank;
  logic [7:0]             read_address;
  logic                   read_take;
  logic [POINT_WIDTH-1:0] read_point;
  logic                   read_strand;

  // Sequencer and dispatcher
  logic                     sequencer_valid;
  logic [KIND_WIDTH-1:0]    sequencer_kind;
  logic [COMMAND_WIDTH-1:0] sequencer_data;
  logic                     pass_start_sent;
  logic                     segment_sent;
  logic [9:0]               busy_increment;
  logic                     empty_bank;
  logic                     pass_active;
  logic                     group_ready;
  logic                     ray_setup_elapsed;
  logic                     ray_send;
  logic [1:0]               ray_column;
  logic [RAY_WIDTH-1:0]     ray_command;
  logic                     ray_accepted;
  logic [3:0]               credit_return;

  // Broadcast rows
  logic [3:0]               command_valid;
  logic [KIND_WIDTH-1:0]    command_kind;
  logic [COMMAND_WIDTH-1:0] command_data;
  logic [3:0][3:0]                     bcast_valid;
  logic [3:0][3:0][KIND_WIDTH-1:0]    bcast_kind;
  logic [3:0][3:0][COMMAND_WIDTH-1:0] bcast_data;

  // Hit chain
  logic [3:0][3:0]                     hit_chain_valid;
  logic [3:0][3:0][HIT_WIDTH-1:0]     hit_chain_data;
  logic [3:0][3:0]                     hit_chain_ready;
  logic [3:0]               column_hit_valid;
  logic [3:0][HIT_WIDTH-1:0] column_hit_data;
  logic [3:0]               column_hit_ready;
  logic                     collected_valid;
  logic [HIT_WIDTH-1:0]     collected_data;
  logic                     collected_ready;
  logic [5:0]               fifo_count;
  logic                     record_sent;

  // Fabric side
  logic [STEP_LIMIT_WIDTH-1:0] register_step_limit;
  logic [TOLERANCE_WIDTH-1:0]  register_tolerance;
  logic [5:0]                  register_hit_threshold;
  logic                        config_written;
  logic                        config_pending;
  logic                        status_pass_active;
  logic                        status_stall;
  logic [2:0]                  status_sync;
  logic                        compute_in_reset;
  logic                        counter_start;
  logic [2:0]                  counter_select;
  logic                        counter_done;
  logic                        counter_error;
  logic [31:0]                 counter_value;

  // Synchronize the compute reset, then distribute it through registers
  ciu_reset_sync u_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_n_out(compute_reset_n)
  );

  always_ff @(posedge clk) begin
    reset <= !compute_reset_n;
  end

  // Column reset registers, one under each tile column
  ciu_column_register u_reset_column_0 (
    .clk(clk),
    .d(!reset),
    .q(column_reset_n[0])
  );

  ciu_column_register u_reset_column_1 (
    .clk(clk),
    .d(!reset),
    .q(column_reset_n[1])
  );

  ciu_column_register u_reset_column_2 (
    .clk(clk),
    .d(!reset),
    .q(column_reset_n[2])
  );

  ciu_column_register u_reset_column_3 (
    .clk(clk),
    .d(!reset),
    .q(column_reset_n[3])
  );

  // Stall register
  ciu_stall_control u_stall_control (
    .clk(clk),
    .reset(reset),
    .fifo_count(fifo_count),
    .hit_threshold(hit_threshold),
    .empty_bank(empty_bank),
    .stall_next(stall_next),
    .stall(stall)
  );

  // Stall copies, one under each tile column, sharing the strip register's D
  ciu_column_register u_stall_column_0 (
    .clk(clk),
    .d(stall_next),
    .q(stall_column[0])
  );

  ciu_column_register u_stall_column_1 (
    .clk(clk),
    .d(stall_next),
    .q(stall_column[1])
  );

  ciu_column_register u_stall_column_2 (
    .clk(clk),
    .d(stall_next),
    .q(stall_column[2])
  );

  ciu_column_register u_stall_column_3 (
    .clk(clk),
    .d(stall_next),
    .q(stall_column[3])
  );

  // Held clocks
  assign held_enable = !stall || reset;

  ciu_clock_gate u_sequencer_gate (
    .clk(clk),
    .enable(held_enable),
    .test_enable(scan_en),
    .gated_clk(sequencer_clk)
  );

  ciu_clock_gate u_dispatcher_gate (
    .clk(clk),
    .enable(held_enable),
    .test_enable(scan_en),
    .gated_clk(dispatcher_clk)
  );

  ciu_clock_gate u_command_gate (
    .clk(clk),
    .enable(held_enable),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  // Fill path
  ciu_fill_writer u_fill_writer (
    .clk(clk),
    .reset(reset),
    .port_enable(compute_reset_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_point(fill_point),
    .fill_strand_start(fill_strand_start),
    .bank_release(bank_release),
    .bank_full(bank_full),
    .write_enable(write_enable),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_point(write_point),
    .write_strand(write_strand)
  );

  ciu_segment_buffer u_segment_buffer (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_point(write_point),
    .write_strand(write_strand),
    .read_enable(read_enable),
    .read_bank(read_bank),
    .read_address(read_address),
    .read_take(read_take),
    .read_point(read_point),
    .read_strand(read_strand)
  );

  // Command path
  ciu_sequencer u_sequencer (
    .clk(sequencer_clk),
    .reset(reset),
    .stall(stall),
    .step_limit(step_limit),
    .tolerance(tolerance),
    .bank_full(bank_full),
    .bank_release(bank_release),
    .read_enable(read_enable),
    .read_bank(read_bank),
    .read_address(read_address),
    .read_take(read_take),
    .read_point(read_point),
    .read_strand(read_strand),
    .group_ready(group_ready),
    .ray_setup_elapsed(ray_setup_elapsed),
    .pass_start_sent(pass_start_sent),
    .command_valid(sequencer_valid),
    .command_kind(sequencer_kind),
    .command_data(sequencer_data),
    .empty_bank(empty_bank),
    .pass_active(pass_active),
    .segment_sent(segment_sent),
    .busy_increment(busy_increment)
  );

  ciu_dispatcher u_dispatcher (
    .clk(clk),
    .held_clk(dispatcher_clk),
    .reset(reset),
    .stall(stall),
    .port_enable(compute_reset_n),
    .scan_en(scan_en),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .sequencer_command(sequencer_valid),
    .pass_start_sent(pass_start_sent),
    .group_ready(group_ready),
    .ray_setup_elapsed(ray_setup_elapsed),
    .send(ray_send),
    .send_column(ray_column),
    .send_data(ray_command),
    .credit_return(credit_return),
    .ray_accepted(ray_accepted)
  );

  ciu_command_register u_command_register (
    .clk(command_clk),
    .reset(reset),
    .sequencer_valid(sequencer_valid),
    .sequencer_kind(sequencer_kind),
    .sequencer_data(sequencer_data),
    .ray_send(ray_send),
    .ray_column(ray_column),
    .ray_data(ray_command),
    .column_valid(command_valid),
    .kind(command_kind),
    .data(command_data)
  );

  // Drive the row-0 tiles straight from the command register
  for (genvar column = 0; column < 4; column++) begin : gen_row0_command
    assign bcast_valid[0][column] = command_valid[column];
    assign bcast_kind[0][column] = command_kind;
    assign bcast_data[0][column] = command_data;
  end

  // Tile array
  ciu_tile u_tile_r0_c0 (
    .clk(clk),
    .rst_n(column_reset_n[0]),
    .stall(stall_column[0]),
    .bcast_in_valid(bcast_valid[0][0]),
    .bcast_in_kind(bcast_kind[0][0]),
    .bcast_in_data(bcast_data[0][0]),
    .bcast_out_valid(bcast_valid[1][0]),
    .bcast_out_kind(bcast_kind[1][0]),
    .bcast_out_data(bcast_data[1][0]),
    .hit_in_valid(hit_chain_valid[1][0]),
    .hit_in_data(hit_chain_data[1][0]),
    .hit_in_ready(hit_chain_ready[1][0]),
    .hit_out_valid(hit_chain_valid[0][0]),
    .hit_out_data(hit_chain_data[0][0]),
    .hit_out_ready(hit_chain_ready[0][0]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[7:4]),
    .scan_out(tile_scan_out[7:4])
  );

  ciu_tile u_tile_r0_c1 (
    .clk(clk),
    .rst_n(column_reset_n[1]),
    .stall(stall_column[1]),
    .bcast_in_valid(bcast_valid[0][1]),
    .bcast_in_kind(bcast_kind[0][1]),
    .bcast_in_data(bcast_data[0][1]),
    .bcast_out_valid(bcast_valid[1][1]),
    .bcast_out_kind(bcast_kind[1][1]),
    .bcast_out_data(bcast_data[1][1]),
    .hit_in_valid(hit_chain_valid[1][1]),
    .hit_in_data(hit_chain_data[1][1]),
    .hit_in_ready(hit_chain_ready[1][1]),
    .hit_out_valid(hit_chain_valid[0][1]),
    .hit_out_data(hit_chain_data[0][1]),
    .hit_out_ready(hit_chain_ready[0][1]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[11:8]),
    .scan_out(tile_scan_out[11:8])
  );

  ciu_tile u_tile_r0_c2 (
    .clk(clk),
    .rst_n(column_reset_n[2]),
    .stall(stall_column[2]),
    .bcast_in_valid(bcast_valid[0][2]),
    .bcast_in_kind(bcast_kind[0][2]),
    .bcast_in_data(bcast_data[0][2]),
    .bcast_out_valid(bcast_valid[1][2]),
    .bcast_out_kind(bcast_kind[1][2]),
    .bcast_out_data(bcast_data[1][2]),
    .hit_in_valid(hit_chain_valid[1][2]),
    .hit_in_data(hit_chain_data[1][2]),
    .hit_in_ready(hit_chain_ready[1][2]),
    .hit_out_valid(hit_chain_valid[0][2]),
    .hit_out_data(hit_chain_data[0][2]),
    .hit_out_ready(hit_chain_ready[0][2]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[15:12]),
    .scan_out(tile_scan_out[15:12])
  );

  ciu_tile u_tile_r0_c3 (
    .clk(clk),
    .rst_n(column_reset_n[3]),
    .stall(stall_column[3]),
    .bcast_in_valid(bcast_valid[0][3]),
    .bcast_in_kind(bcast_kind[0][3]),
    .bcast_in_data(bcast_data[0][3]),
    .bcast_out_valid(bcast_valid[1][3]),
    .bcast_out_kind(bcast_kind[1][3]),
    .bcast_out_data(bcast_data[1][3]),
    .hit_in_valid(hit_chain_valid[1][3]),
    .hit_in_data(hit_chain_data[1][3]),
    .hit_in_ready(hit_chain_ready[1][3]),
    .hit_out_valid(hit_chain_valid[0][3]),
    .hit_out_data(hit_chain_data[0][3]),
    .hit_out_ready(hit_chain_ready[0][3]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[19:16]),
    .scan_out(tile_scan_out[19:16])
  );

  ciu_tile u_tile_r1_c0 (
    .clk(clk),
    .rst_n(column_reset_n[0]),
    .stall(stall_column[0]),
    .bcast_in_valid(bcast_valid[1][0]),
    .bcast_in_kind(bcast_kind[1][0]),
    .bcast_in_data(bcast_data[1][0]),
    .bcast_out_valid(bcast_valid[2][0]),
    .bcast_out_kind(bcast_kind[2][0]),
    .bcast_out_data(bcast_data[2][0]),
    .hit_in_valid(hit_chain_valid[2][0]),
    .hit_in_data(hit_chain_data[2][0]),
    .hit_in_ready(hit_chain_ready[2][0]),
    .hit_out_valid(hit_chain_valid[1][0]),
    .hit_out_data(hit_chain_data[1][0]),
    .hit_out_ready(hit_chain_ready[1][0]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[23:20]),
    .scan_out(tile_scan_out[23:20])
  );

  ciu_tile u_tile_r1_c1 (
    .clk(clk),
    .rst_n(column_reset_n[1]),
    .stall(stall_column[1]),
    .bcast_in_valid(bcast_valid[1][1]),
    .bcast_in_kind(bcast_kind[1][1]),
    .bcast_in_data(bcast_data[1][1]),
    .bcast_out_valid(bcast_valid[2][1]),
    .bcast_out_kind(bcast_kind[2][1]),
    .bcast_out_data(bcast_data[2][1]),
    .hit_in_valid(hit_chain_valid[2][1]),
    .hit_in_data(hit_chain_data[2][1]),
    .hit_in_ready(hit_chain_ready[2][1]),
    .hit_out_valid(hit_chain_valid[1][1]),
    .hit_out_data(hit_chain_data[1][1]),
    .hit_out_ready(hit_chain_ready[1][1]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[27:24]),
    .scan_out(tile_scan_out[27:24])
  );

  ciu_tile u_tile_r1_c2 (
    .clk(clk),
    .rst_n(column_reset_n[2]),
    .stall(stall_column[2]),
    .bcast_in_valid(bcast_valid[1][2]),
    .bcast_in_kind(bcast_kind[1][2]),
    .bcast_in_data(bcast_data[1][2]),
    .bcast_out_valid(bcast_valid[2][2]),
    .bcast_out_kind(bcast_kind[2][2]),
    .bcast_out_data(bcast_data[2][2]),
    .hit_in_valid(hit_chain_valid[2][2]),
    .hit_in_data(hit_chain_data[2][2]),
    .hit_in_ready(hit_chain_ready[2][2]),
    .hit_out_valid(hit_chain_valid[1][2]),
    .hit_out_data(hit_chain_data[1][2]),
    .hit_out_ready(hit_chain_ready[1][2]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[31:28]),
    .scan_out(tile_scan_out[31:28])
  );

  ciu_tile u_tile_r1_c3 (
    .clk(clk),
    .rst_n(column_reset_n[3]),
    .stall(stall_column[3]),
    .bcast_in_valid(bcast_valid[1][3]),
    .bcast_in_kind(bcast_kind[1][3]),
    .bcast_in_data(bcast_data[1][3]),
    .bcast_out_valid(bcast_valid[2][3]),
    .bcast_out_kind(bcast_kind[2][3]),
    .bcast_out_data(bcast_data[2][3]),
    .hit_in_valid(hit_chain_valid[2][3]),
    .hit_in_data(hit_chain_data[2][3]),
    .hit_in_ready(hit_chain_ready[2][3]),
    .hit_out_valid(hit_chain_valid[1][3]),
    .hit_out_data(hit_chain_data[1][3]),
    .hit_out_ready(hit_chain_ready[1][3]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[35:32]),
    .scan_out(tile_scan_out[35:32])
  );

  ciu_tile u_tile_r2_c0 (
    .clk(clk),
    .rst_n(column_reset_n[0]),
    .stall(stall_column[0]),
    .bcast_in_valid(bcast_valid[2][0]),
    .bcast_in_kind(bcast_kind[2][0]),
    .bcast_in_data(bcast_data[2][0]),
    .bcast_out_valid(bcast_valid[3][0]),
    .bcast_out_kind(bcast_kind[3][0]),
    .bcast_out_data(bcast_data[3][0]),
    .hit_in_valid(hit_chain_valid[3][0]),
    .hit_in_data(hit_chain_data[3][0]),
    .hit_in_ready(hit_chain_ready[3][0]),
    .hit_out_valid(hit_chain_valid[2][0]),
    .hit_out_data(hit_chain_data[2][0]),
    .hit_out_ready(hit_chain_ready[2][0]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[39:36]),
    .scan_out(tile_scan_out[39:36])
  );

  ciu_tile u_tile_r2_c1 (
    .clk(clk),
    .rst_n(column_reset_n[1]),
    .stall(stall_column[1]),
    .bcast_in_valid(bcast_valid[2][1]),
    .bcast_in_kind(bcast_kind[2][1]),
    .bcast_in_data(bcast_data[2][1]),
    .bcast_out_valid(bcast_valid[3][1]),
    .bcast_out_kind(bcast_kind[3][1]),
    .bcast_out_data(bcast_data[3][1]),
    .hit_in_valid(hit_chain_valid[3][1]),
    .hit_in_data(hit_chain_data[3][1]),
    .hit_in_ready(hit_chain_ready[3][1]),
    .hit_out_valid(hit_chain_valid[2][1]),
    .hit_out_data(hit_chain_data[2][1]),
    .hit_out_ready(hit_chain_ready[2][1]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[43:40]),
    .scan_out(tile_scan_out[43:40])
  );

  ciu_tile u_tile_r2_c2 (
    .clk(clk),
    .rst_n(column_reset_n[2]),
    .stall(stall_column[2]),
    .bcast_in_valid(bcast_valid[2][2]),
    .bcast_in_kind(bcast_kind[2][2]),
    .bcast_in_data(bcast_data[2][2]),
    .bcast_out_valid(bcast_valid[3][2]),
    .bcast_out_kind(bcast_kind[3][2]),
    .bcast_out_data(bcast_data[3][2]),
    .hit_in_valid(hit_chain_valid[3][2]),
    .hit_in_data(hit_chain_data[3][2]),
    .hit_in_ready(hit_chain_ready[3][2]),
    .hit_out_valid(hit_chain_valid[2][2]),
    .hit_out_data(hit_chain_data[2][2]),
    .hit_out_ready(hit_chain_ready[2][2]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[47:44]),
    .scan_out(tile_scan_out[47:44])
  );

  ciu_tile u_tile_r2_c3 (
    .clk(clk),
    .rst_n(column_reset_n[3]),
    .stall(stall_column[3]),
    .bcast_in_valid(bcast_valid[2][3]),
    .bcast_in_kind(bcast_kind[2][3]),
    .bcast_in_data(bcast_data[2][3]),
    .bcast_out_valid(bcast_valid[3][3]),
    .bcast_out_kind(bcast_kind[3][3]),
    .bcast_out_data(bcast_data[3][3]),
    .hit_in_valid(hit_chain_valid[3][3]),
    .hit_in_data(hit_chain_data[3][3]),
    .hit_in_ready(hit_chain_ready[3][3]),
    .hit_out_valid(hit_chain_valid[2][3]),
    .hit_out_data(hit_chain_data[2][3]),
    .hit_out_ready(hit_chain_ready[2][3]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[51:48]),
    .scan_out(tile_scan_out[51:48])
  );

  ciu_tile u_tile_r3_c0 (
    .clk(clk),
    .rst_n(column_reset_n[0]),
    .stall(stall_column[0]),
    .bcast_in_valid(bcast_valid[3][0]),
    .bcast_in_kind(bcast_kind[3][0]),
    .bcast_in_data(bcast_data[3][0]),
    .bcast_out_valid(),
    .bcast_out_kind(),
    .bcast_out_data(),
    .hit_in_valid(1'b0),
    .hit_in_data('0),
    .hit_in_ready(),
    .hit_out_valid(hit_chain_valid[3][0]),
    .hit_out_data(hit_chain_data[3][0]),
    .hit_out_ready(hit_chain_ready[3][0]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[55:52]),
    .scan_out(tile_scan_out[55:52])
  );

  ciu_tile u_tile_r3_c1 (
    .clk(clk),
    .rst_n(column_reset_n[1]),
    .stall(stall_column[1]),
    .bcast_in_valid(bcast_valid[3][1]),
    .bcast_in_kind(bcast_kind[3][1]),
    .bcast_in_data(bcast_data[3][1]),
    .bcast_out_valid(),
    .bcast_out_kind(),
    .bcast_out_data(),
    .hit_in_valid(1'b0),
    .hit_in_data('0),
    .hit_in_ready(),
    .hit_out_valid(hit_chain_valid[3][1]),
    .hit_out_data(hit_chain_data[3][1]),
    .hit_out_ready(hit_chain_ready[3][1]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[59:56]),
    .scan_out(tile_scan_out[59:56])
  );

  ciu_tile u_tile_r3_c2 (
    .clk(clk),
    .rst_n(column_reset_n[2]),
    .stall(stall_column[2]),
    .bcast_in_valid(bcast_valid[3][2]),
    .bcast_in_kind(bcast_kind[3][2]),
    .bcast_in_data(bcast_data[3][2]),
    .bcast_out_valid(),
    .bcast_out_kind(),
    .bcast_out_data(),
    .hit_in_valid(1'b0),
    .hit_in_data('0),
    .hit_in_ready(),
    .hit_out_valid(hit_chain_valid[3][2]),
    .hit_out_data(hit_chain_data[3][2]),
    .hit_out_ready(hit_chain_ready[3][2]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[63:60]),
    .scan_out(tile_scan_out[63:60])
  );

  ciu_tile u_tile_r3_c3 (
    .clk(clk),
    .rst_n(column_reset_n[3]),
    .stall(stall_column[3]),
    .bcast_in_valid(bcast_valid[3][3]),
    .bcast_in_kind(bcast_kind[3][3]),
    .bcast_in_data(bcast_data[3][3]),
    .bcast_out_valid(),
    .bcast_out_kind(),
    .bcast_out_data(),
    .hit_in_valid(1'b0),
    .hit_in_data('0),
    .hit_in_ready(),
    .hit_out_valid(hit_chain_valid[3][3]),
    .hit_out_data(hit_chain_data[3][3]),
    .hit_out_ready(hit_chain_ready[3][3]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[67:64]),
    .scan_out(tile_scan_out[67:64])
  );

  // Hit path
  for (genvar column = 0; column < 4; column++) begin : gen_row0_hit
    assign column_hit_valid[column] = hit_chain_valid[0][column];
    assign column_hit_data[column] = hit_chain_data[0][column];
    assign hit_chain_ready[0][column] = column_hit_ready[column];
  end

  ciu_hit_collector u_hit_collector (
    .clk(clk),
    .reset(reset),
    .column_valid(column_hit_valid),
    .column_data(column_hit_data),
    .column_ready(column_hit_ready),
    .credit_return(credit_return),
    .out_valid(collected_valid),
    .out_data(collected_data),
    .out_ready(collected_ready)
  );

  ciu_hit_fifo u_hit_fifo (
    .clk(clk),
    .reset(reset),
    .port_enable(compute_reset_n),
    .scan_en(scan_en),
    .in_valid(collected_valid),
    .in_ready(collected_ready),
    .in_data(collected_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .count(fifo_count),
    .record_sent(record_sent)
  );

  // Register the status bits before they cross
  always_ff @(posedge clk) begin
    status_pass_active <= pass_active;
    status_stall <= stall;
  end

  ciu_sync #(
    .WIDTH(3)
  ) u_status_sync (
    .clk(hclk),
    .data_in({status_stall, status_pass_active, compute_reset_n}),
    .data_out(status_sync)
  );

  assign compute_in_reset = !status_sync[0];

  // AHB-Lite registers
  ciu_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .step_limit(register_step_limit),
    .tolerance(register_tolerance),
    .hit_threshold(register_hit_threshold),
    .config_written(config_written),
    .config_pending(config_pending),
    .compute_in_reset(compute_in_reset),
    .pass_active(status_sync[1]),
    .stall(status_sync[2]),
    .counter_start(counter_start),
    .counter_select(counter_select),
    .counter_done(counter_done),
    .counter_error(counter_error),
    .counter_value(counter_value)
  );

  ciu_config_cdc u_config_cdc (
    .hclk(hclk),
    .hresetn(hresetn),
    .config_written(config_written),
    .compute_in_reset(compute_in_reset),
    .step_limit_in(register_step_limit),
    .tolerance_in(register_tolerance),
    .hit_threshold_in(register_hit_threshold),
    .pending(config_pending),
    .clk(clk),
    .reset(reset),
    .step_limit(step_limit),
    .tolerance(tolerance),
    .hit_threshold(hit_threshold)
  );

  ciu_counter_cdc u_counter_cdc (
    .clk(clk),
    .reset(reset),
    .ray_accepted(ray_accepted),
    .record_sent(record_sent),
    .pass_start_sent(pass_start_sent),
    .segment_sent(segment_sent),
    .busy_increment(busy_increment),
    .stall(stall),
    .hclk(hclk),
    .hresetn(hresetn),
    .read_start(counter_start),
    .read_select(counter_select),
    .abort(compute_in_reset),
    .read_done(counter_done),
    .read_error(counter_error),
    .read_value(counter_value)
  );

  // Tile chains 4 to 67 pass a retiming flop at each end, beside the west edge
  ciu_scan_retime #(
    .WIDTH(64)
  ) u_scan_retime (
    .clk(clk),
    .scan_in(scan_in[67:4]),
    .tile_scan_in(tile_scan_in),
    .tile_scan_out(tile_scan_out),
    .scan_out(scan_out[67:4])
  );

  // The flow inserts the top's own chains 0 to 3
  assign scan_out[3:0] = 4'b0000;

endmodule
