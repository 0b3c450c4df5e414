// Pamplonita-INT top: RESPA integrator and atom migration for one home cell
module pamplonita #(
  parameter int KICK_LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         fast_tvalid,
  output logic         fast_tready,
  input  logic [63:0]  fast_tdata,
  input  logic         fast_tlast,

  input  logic         slow_tvalid,
  output logic         slow_tready,
  input  logic [63:0]  slow_tdata,
  input  logic         slow_tlast,

  output logic         pos_tvalid,
  input  logic         pos_tready,
  output logic [255:0] pos_tdata,
  output logic         pos_tlast,

  output logic         mig_out_valid,
  output logic [255:0] mig_out_data,
  input  logic         mig_out_credit,

  input  logic         mig_in_valid,
  input  logic [255:0] mig_in_data,
  output logic         mig_in_credit,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  import pamplonita_pkg::*;

  // Scan chains are stitched in the layout
  logic scan_in_unused;

  assign scan_in_unused = ^scan_in;
  assign scan_out = 9'd0;

  // Resets
  logic core_reset_n;
  logic reset;
  logic ring_reset_n;
  logic ring_reset;

  synchronizer #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_reset_sync (
    .clk(clk),
    .reset(1'b0),
    .async_in(rst_n),
    .sync_out(core_reset_n)
  );

  synchronizer #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ring_reset_sync (
    .clk(ring_clk),
    .reset(1'b0),
    .async_in(ring_rst_n),
    .sync_out(ring_reset_n)
  );

  assign reset = !core_reset_n;
  assign ring_reset = !ring_reset_n;

  // Register ring and registers
  logic         access_request;
  logic         access_write;
  logic [6:0]   access_address;
  logic [15:0]  access_data;
  logic         access_acknowledge;
  logic [15:0]  access_read_data;
  logic [1:0]   core_level;
  logic         ring_reset_level;

  ring_node u_ring_node (
    .clk(ring_clk),
    .reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .core_level(core_level),
    .ring_reset_level(ring_reset_level)
  );

  logic         busy;
  logic         clearing;
  logic [1:0]   activity;
  logic         overflow;
  logic         fast_stray;
  logic         slow_stray;
  logic [9:0]   atom_count;
  logic [15:0]  step_count;
  logic         leave_flit;
  logic         arrival_write;
  logic         command_run;
  logic         command_load;
  logic         command_unload;
  logic [1:0]   log2k;
  logic [15:0]  outer_steps;
  logic [95:0]  bounds;
  logic [255:0] factors;

  regs u_regs (
    .clk(clk),
    .reset(reset),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .ring_reset_level(ring_reset_level),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .core_level(core_level),
    .busy(busy),
    .clearing(clearing),
    .activity(activity),
    .overflow(overflow),
    .stray({slow_stray, fast_stray}),
    .leave(leave_flit),
    .arrive(arrival_write),
    .atom_count(atom_count),
    .step_count(step_count),
    .command_run(command_run),
    .command_load(command_load),
    .command_unload(command_unload),
    .log2k(log2k),
    .outer_steps(outer_steps),
    .bounds(bounds),
    .factors(factors)
  );

  // Sequencer
  logic         sweep_start;
  logic         fast_sweep_busy;
  logic         slow_sweep_busy;
  logic         fast_enable;
  logic         slow_enable;
  logic         fast_marker;
  logic         slow_marker;
  logic         fast_drained;
  logic         slow_drained;
  logic         pass_start;
  pass_config_t pass_config;
  logic         pass_active;
  logic         lane_owns_fast;
  logic         lane_owns_slow;
  logic [1:0]   lane_busy;
  logic         step_end;
  logic         step_end_done;
  logic         migration_release;
  logic         load_start;
  logic         unload_start;
  logic         migrate_out_done;
  logic         migrate_in_done;

  sequencer u_sequencer (
    .clk(clk),
    .reset(reset),
    .command_run(command_run),
    .command_load(command_load),
    .command_unload(command_unload),
    .log2k(log2k),
    .outer_steps(outer_steps),
    .busy(busy),
    .clearing(clearing),
    .activity(activity),
    .step_count(step_count),
    .sweep_start(sweep_start),
    .fast_sweep_busy(fast_sweep_busy),
    .slow_sweep_busy(slow_sweep_busy),
    .fast_enable(fast_enable),
    .slow_enable(slow_enable),
    .fast_marker(fast_marker),
    .slow_marker(slow_marker),
    .fast_drained(fast_drained),
    .slow_drained(slow_drained),
    .pass_start(pass_start),
    .pass_config(pass_config),
    .pass_active(pass_active),
    .lane_owns_fast(lane_owns_fast),
    .lane_owns_slow(lane_owns_slow),
    .lane_busy(lane_busy),
    .step_end(step_end),
    .step_end_done(step_end_done),
    .migration_release(migration_release),
    .load_start(load_start),
    .unload_start(unload_start),
    .migrate_out_done(migrate_out_done),
    .migrate_in_done(migrate_in_done)
  );

  // Slot bitmaps
  logic [511:0] free_slots;
  logic [511:0] leave_slots;
  logic [1:0]   slot_retired;
  logic         fast_packet_valid;
  logic [8:0]   fast_packet_slot;
  logic [47:0]  fast_packet_force;
  logic         slow_packet_valid;
  logic [8:0]   slow_packet_slot;
  logic [47:0]  slow_packet_force;
  logic [8:0]   free_count_even;
  logic [8:0]   free_count_odd;
  logic [1:0]   leave_set;
  logic [17:0]  leave_slot;
  logic         free_set;
  logic [8:0]   free_set_slot;
  logic         free_clear;
  logic [8:0]   free_clear_slot;

  slot_map u_slot_map (
    .clk(clk),
    .reset(reset),
    .leave_set(leave_set),
    .leave_slot(leave_slot),
    .free_set(free_set),
    .free_set_slot(free_set_slot),
    .free_clear(free_clear),
    .free_clear_slot(free_clear_slot),
    .free_slots(free_slots),
    .leave_slots(leave_slots),
    .lookup_slot({slow_packet_slot, fast_packet_slot}),
    .lookup_retired(slot_retired),
    .free_count_even(free_count_even),
    .free_count_odd(free_count_odd),
    .atom_count(atom_count)
  );

  // Force inputs and accumulators

  force_ingress u_ingress_fast (
    .clk(clk),
    .reset(reset),
    .s_tvalid(fast_tvalid),
    .s_tready(fast_tready),
    .s_tdata(fast_tdata),
    .s_tlast(fast_tlast),
    .enable(fast_enable),
    .packet_valid(fast_packet_valid),
    .packet_slot(fast_packet_slot),
    .packet_force(fast_packet_force),
    .marker(fast_marker)
  );

  force_ingress u_ingress_slow (
    .clk(clk),
    .reset(reset),
    .s_tvalid(slow_tvalid),
    .s_tready(slow_tready),
    .s_tdata(slow_tdata),
    .s_tlast(slow_tlast),
    .enable(slow_enable),
    .packet_valid(slow_packet_valid),
    .packet_slot(slow_packet_slot),
    .packet_force(slow_packet_force),
    .marker(slow_marker)
  );

  // Lane-side accumulator ports, per bank
  logic [1:0]   fast_ren;
  logic [15:0]  fast_raddr;
  logic [127:0] fast_rdata;
  logic [1:0]   fast_wen;
  logic [15:0]  fast_waddr;
  logic [1:0]   slow_ren;
  logic [15:0]  slow_raddr;
  logic [127:0] slow_rdata;
  logic [1:0]   slow_wen;
  logic [15:0]  slow_waddr;

  accumulate u_acc_fast (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .packet_valid(fast_packet_valid),
    .packet_slot(fast_packet_slot),
    .packet_force(fast_packet_force),
    .slot_retired(slot_retired[0]),
    .stray(fast_stray),
    .drained(fast_drained),
    .marker(fast_marker),
    .sweep_start(sweep_start),
    .sweep_busy(fast_sweep_busy),
    .lane_owns(lane_owns_fast),
    .lane_ren(fast_ren),
    .lane_raddr(fast_raddr),
    .lane_rdata(fast_rdata),
    .lane_wen(fast_wen),
    .lane_waddr(fast_waddr)
  );

  accumulate u_acc_slow (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .packet_valid(slow_packet_valid),
    .packet_slot(slow_packet_slot),
    .packet_force(slow_packet_force),
    .slot_retired(slot_retired[1]),
    .stray(slow_stray),
    .drained(slow_drained),
    .marker(slow_marker),
    .sweep_start(sweep_start),
    .sweep_busy(slow_sweep_busy),
    .lane_owns(lane_owns_slow),
    .lane_ren(slow_ren),
    .lane_raddr(slow_raddr),
    .lane_rdata(slow_rdata),
    .lane_wen(slow_wen),
    .lane_waddr(slow_waddr)
  );

  // Kick lanes. With one lane it walks both banks, and lane 1's signals stay idle.
  logic [1:0][1:0]   lane_state_ce;
  logic [1:0][1:0]   lane_state_we;
  logic [1:0][15:0]  lane_state_addr;
  logic [1:0][511:0] lane_state_wdata;
  logic [511:0]      state_rdata;
  logic [1:0][1:0]   lane_fast_ren;
  logic [1:0][15:0]  lane_fast_raddr;
  logic [1:0][1:0]   lane_fast_wen;
  logic [1:0][15:0]  lane_fast_waddr;
  logic [1:0][1:0]   lane_slow_ren;
  logic [1:0][15:0]  lane_slow_raddr;
  logic [1:0][1:0]   lane_slow_wen;
  logic [1:0][15:0]  lane_slow_waddr;
  logic [1:0]        lane_record_valid;
  logic [1:0][127:0] lane_record;
  logic              lane_stall;

  if (KICK_LANES == 2) begin : g_two_lanes
    kick_lane #(.BANKS(1), .LANE_BANK(1'b0)) u_lane0 (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .pass_start(pass_start),
      .pass_config(pass_config),
      .pass_busy(lane_busy[0]),
      .factors(factors),
      .bounds(bounds),
      .free_slots(free_slots),
      .leave_set(leave_set[0]),
      .leave_slot(leave_slot[8:0]),
      .state_ce(lane_state_ce[0]),
      .state_we(lane_state_we[0]),
      .state_addr(lane_state_addr[0]),
      .state_wdata(lane_state_wdata[0]),
      .state_rdata(state_rdata),
      .fast_ren(lane_fast_ren[0]),
      .fast_raddr(lane_fast_raddr[0]),
      .fast_rdata(fast_rdata),
      .fast_wen(lane_fast_wen[0]),
      .fast_waddr(lane_fast_waddr[0]),
      .slow_ren(lane_slow_ren[0]),
      .slow_raddr(lane_slow_raddr[0]),
      .slow_rdata(slow_rdata),
      .slow_wen(lane_slow_wen[0]),
      .slow_waddr(lane_slow_waddr[0]),
      .record_valid(lane_record_valid[0]),
      .record(lane_record[0]),
      .record_stall(lane_stall)
    );

    kick_lane #(.BANKS(1), .LANE_BANK(1'b1)) u_lane1 (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .pass_start(pass_start),
      .pass_config(pass_config),
      .pass_busy(lane_busy[1]),
      .factors(factors),
      .bounds(bounds),
      .free_slots(free_slots),
      .leave_set(leave_set[1]),
      .leave_slot(leave_slot[17:9]),
      .state_ce(lane_state_ce[1]),
      .state_we(lane_state_we[1]),
      .state_addr(lane_state_addr[1]),
      .state_wdata(lane_state_wdata[1]),
      .state_rdata(state_rdata),
      .fast_ren(lane_fast_ren[1]),
      .fast_raddr(lane_fast_raddr[1]),
      .fast_rdata(fast_rdata),
      .fast_wen(lane_fast_wen[1]),
      .fast_waddr(lane_fast_waddr[1]),
      .slow_ren(lane_slow_ren[1]),
      .slow_raddr(lane_slow_raddr[1]),
      .slow_rdata(slow_rdata),
      .slow_wen(lane_slow_wen[1]),
      .slow_waddr(lane_slow_waddr[1]),
      .record_valid(lane_record_valid[1]),
      .record(lane_record[1]),
      .record_stall(lane_stall)
    );
  end else begin : g_one_lane
    kick_lane #(.BANKS(2), .LANE_BANK(1'b0)) u_lane0 (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .pass_start(pass_start),
      .pass_config(pass_config),
      .pass_busy(lane_busy[0]),
      .factors(factors),
      .bounds(bounds),
      .free_slots(free_slots),
      .leave_set(leave_set[0]),
      .leave_slot(leave_slot[8:0]),
      .state_ce(lane_state_ce[0]),
      .state_we(lane_state_we[0]),
      .state_addr(lane_state_addr[0]),
      .state_wdata(lane_state_wdata[0]),
      .state_rdata(state_rdata),
      .fast_ren(lane_fast_ren[0]),
      .fast_raddr(lane_fast_raddr[0]),
      .fast_rdata(fast_rdata),
      .fast_wen(lane_fast_wen[0]),
      .fast_waddr(lane_fast_waddr[0]),
      .slow_ren(lane_slow_ren[0]),
      .slow_raddr(lane_slow_raddr[0]),
      .slow_rdata(slow_rdata),
      .slow_wen(lane_slow_wen[0]),
      .slow_waddr(lane_slow_waddr[0]),
      .record_valid(lane_record_valid[0]),
      .record(lane_record[0]),
      .record_stall(lane_stall)
    );

    assign lane_busy[1] = 1'b0;
    assign leave_set[1] = 1'b0;
    assign leave_slot[17:9] = 9'd0;
    assign lane_state_ce[1] = 2'b00;
    assign lane_state_we[1] = 2'b00;
    assign lane_state_addr[1] = 16'd0;
    assign lane_state_wdata[1] = 512'd0;
    assign lane_fast_ren[1] = 2'b00;
    assign lane_fast_raddr[1] = 16'd0;
    assign lane_fast_wen[1] = 2'b00;
    assign lane_fast_waddr[1] = 16'd0;
    assign lane_slow_ren[1] = 2'b00;
    assign lane_slow_raddr[1] = 16'd0;
    assign lane_slow_wen[1] = 2'b00;
    assign lane_slow_waddr[1] = 16'd0;
    assign lane_record_valid[1] = 1'b0;
    assign lane_record[1] = 128'd0;
  end

  // Bank 1 belongs to lane 1 when there are two lanes
  localparam int BANK1_LANE = (KICK_LANES == 2) ? 1 : 0;

  assign fast_ren = {lane_fast_ren[BANK1_LANE][1], lane_fast_ren[0][0]};
  assign fast_raddr = {lane_fast_raddr[BANK1_LANE][15:8], lane_fast_raddr[0][7:0]};
  assign fast_wen = {lane_fast_wen[BANK1_LANE][1], lane_fast_wen[0][0]};
  assign fast_waddr = {lane_fast_waddr[BANK1_LANE][15:8], lane_fast_waddr[0][7:0]};
  assign slow_ren = {lane_slow_ren[BANK1_LANE][1], lane_slow_ren[0][0]};
  assign slow_raddr = {lane_slow_raddr[BANK1_LANE][15:8], lane_slow_raddr[0][7:0]};
  assign slow_wen = {lane_slow_wen[BANK1_LANE][1], lane_slow_wen[0][0]};
  assign slow_waddr = {lane_slow_waddr[BANK1_LANE][15:8], lane_slow_waddr[0][7:0]};

  // Migration
  logic [1:0]   out_state_ce;
  logic [7:0]   out_state_addr;
  logic         out_scan_done;
  logic [1:0]   in_state_ce;
  logic [7:0]   in_state_addr;
  logic [255:0] in_state_wdata;
  logic         arrival_valid;
  logic [127:0] arrival_record;
  logic         arrival_ready;

  migrate_out u_migrate_out (
    .clk(clk),
    .reset(reset),
    .release_start(migration_release),
    .unload_start(unload_start),
    .leave_slots(leave_slots),
    .free_slots(free_slots),
    .port_available(!pass_active),
    .state_ce(out_state_ce),
    .state_addr(out_state_addr),
    .state_rdata(state_rdata),
    .free_set(free_set),
    .free_set_slot(free_set_slot),
    .scan_done(out_scan_done),
    .done(migrate_out_done),
    .mig_out_valid(mig_out_valid),
    .mig_out_data(mig_out_data),
    .mig_out_credit(mig_out_credit)
  );

  migrate_in u_migrate_in (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .clearing(clearing),
    .release_start(migration_release),
    .load_start(load_start),
    .out_scan_done(out_scan_done),
    .free_slots(free_slots),
    .free_count_even(free_count_even),
    .free_count_odd(free_count_odd),
    .port_available(!pass_active),
    .state_ce(in_state_ce),
    .state_addr(in_state_addr),
    .state_wdata(in_state_wdata),
    .free_clear(free_clear),
    .free_clear_slot(free_clear_slot),
    .arrival_valid(arrival_valid),
    .arrival_record(arrival_record),
    .arrival_ready(arrival_ready),
    .done(migrate_in_done),
    .overflow(overflow),
    .mig_in_valid(mig_in_valid),
    .mig_in_data(mig_in_data),
    .mig_in_credit(mig_in_credit)
  );

  // Migration events for the counts: an atom flit on the output port, and an arrival's state write
  assign leave_flit = mig_out_valid && !mig_out_data[200];
  assign arrival_write = in_state_ce != 2'b00;

  // State SRAM ports. The lanes own both banks while a pass is active and the
  // migration units use them otherwise; the sequencer never runs the two together,
  // and migrate_in places nothing before migrate_out has read its last atom.
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [15:0]  bank_addr;
  logic [511:0] bank_wdata;
  logic [1:0]   lane_ce;
  logic [1:0]   lane_we;
  logic [15:0]  lane_addr;
  logic [511:0] lane_wdata;

  assign lane_ce = {lane_state_ce[BANK1_LANE][1], lane_state_ce[0][0]};
  assign lane_we = {lane_state_we[BANK1_LANE][1], lane_state_we[0][0]};
  assign lane_addr = {lane_state_addr[BANK1_LANE][15:8], lane_state_addr[0][7:0]};
  assign lane_wdata = {lane_state_wdata[BANK1_LANE][511:256], lane_state_wdata[0][255:0]};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b] = lane_ce[b] | out_state_ce[b] | in_state_ce[b];
      bank_we[b] = lane_we[b] | in_state_ce[b];
      if (pass_active) begin
        bank_addr[8*b +: 8] = lane_addr[8*b +: 8];
        bank_wdata[256*b +: 256] = lane_wdata[256*b +: 256];
      end else begin
        bank_addr[8*b +: 8] = out_state_ce[b] ? out_state_addr : in_state_addr;
        bank_wdata[256*b +: 256] = in_state_wdata;
      end
    end
  end

  sram_state u_state_even (
    .clk(clk),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[7:0]),
    .wdata(bank_wdata[255:0]),
    .rdata(state_rdata[255:0])
  );

  sram_state u_state_odd (
    .clk(clk),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[15:8]),
    .wdata(bank_wdata[511:256]),
    .rdata(state_rdata[511:256])
  );

  // Position output
  position_egress u_egress (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lane_valid(lane_record_valid),
    .lane_record(lane_record),
    .lane_stall(lane_stall),
    .arrival_valid(arrival_valid),
    .arrival_record(arrival_record),
    .arrival_ready(arrival_ready),
    .step_end(step_end),
    .step_end_done(step_end_done),
    .pos_tvalid(pos_tvalid),
    .pos_tready(pos_tready),
    .pos_tdata(pos_tdata),
    .pos_tlast(pos_tlast)
  );

endmodule
