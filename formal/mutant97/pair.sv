// migrate_in and slot_map, connected as in pamplonita, with free_clear_slot kept inside
module pair (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         clearing,
  input  logic         release_start,
  input  logic         load_start,
  input  logic         out_scan_done,
  input  logic         port_available,
  input  logic         arrival_ready,
  input  logic         mig_in_valid,
  input  logic [255:0] mig_in_data,
  input  logic [1:0]   leave_set,
  input  logic [17:0]  leave_slot,
  input  logic         free_set,
  input  logic [8:0]   free_set_slot,
  input  logic [17:0]  lookup_slot,
  output logic [1:0]   state_ce,
  output logic [7:0]   state_addr,
  output logic [255:0] state_wdata,
  output logic         free_clear,
  output logic         arrival_valid,
  output logic [127:0] arrival_record,
  output logic         done,
  output logic         overflow,
  output logic         mig_in_credit,
  output logic [511:0] free_slots,
  output logic [511:0] leave_slots,
  output logic [1:0]   lookup_retired,
  output logic [8:0]   free_count_even,
  output logic [8:0]   free_count_odd,
  output logic [9:0]   atom_count
);

  logic [8:0] free_clear_slot;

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
    .lookup_slot(lookup_slot),
    .lookup_retired(lookup_retired),
    .free_count_even(free_count_even),
    .free_count_odd(free_count_odd),
    .atom_count(atom_count)
  );

  migrate_in u_migrate_in (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .clearing(clearing),
    .release_start(release_start),
    .load_start(load_start),
    .out_scan_done(out_scan_done),
    .free_slots(free_slots),
    .free_count_even(free_count_even),
    .free_count_odd(free_count_odd),
    .port_available(port_available),
    .state_ce(state_ce),
    .state_addr(state_addr),
    .state_wdata(state_wdata),
    .free_clear(free_clear),
    .free_clear_slot(free_clear_slot),
    .arrival_valid(arrival_valid),
    .arrival_record(arrival_record),
    .arrival_ready(arrival_ready),
    .done(done),
    .overflow(overflow),
    .mig_in_valid(mig_in_valid),
    .mig_in_data(mig_in_data),
    .mig_in_credit(mig_in_credit)
  );

endmodule
