// Self-checking top-level testbench of pamplonita
module pamplonita_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pamplonita_tb_pkg::*;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic fast_tvalid = 1'b0;
  logic fast_tlast = 1'b0;
  logic [63:0] fast_tdata = '0;
  logic fast_tready;
  logic slow_tvalid = 1'b0;
  logic slow_tlast = 1'b0;
  logic [63:0] slow_tdata = '0;
  logic slow_tready;
  logic pos_tvalid;
  logic pos_tlast;
  logic [255:0] pos_tdata;
  logic pos_tready = 1'b0;
  logic mig_out_valid;
  logic [255:0] mig_out_data;
  logic mig_out_credit = 1'b0;
  logic mig_in_valid = 1'b0;
  logic [255:0] mig_in_data = '0;
  logic mig_in_credit;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  pamplonita dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .fast_tvalid(fast_tvalid),
    .fast_tready(fast_tready),
    .fast_tdata(fast_tdata),
    .fast_tlast(fast_tlast),
    .slow_tvalid(slow_tvalid),
    .slow_tready(slow_tready),
    .slow_tdata(slow_tdata),
    .slow_tlast(slow_tlast),
    .pos_tvalid(pos_tvalid),
    .pos_tready(pos_tready),
    .pos_tdata(pos_tdata),
    .pos_tlast(pos_tlast),
    .mig_out_valid(mig_out_valid),
    .mig_out_data(mig_out_data),
    .mig_out_credit(mig_out_credit),
    .mig_in_valid(mig_in_valid),
    .mig_in_data(mig_in_data),
    .mig_in_credit(mig_in_credit),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control and reporting

  string test_name = "workload";
  int errors = 0;
  longint cycle = 0;
  longint watchdog_limit = 400000;
  bit finishing = 1'b0;

  function automatic void fail(input string reason);
    errors++;
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, reason, cycle, $time);
    if (errors >= 100) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, errors);
      $finish;
    end
  endfunction

  // Clocks
  real clk_period_ns = 0.941;
  real clk_high_ns = 0.470;
  real clk_low_ns = 0.471;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.941;
    period_ps = int'(clk_period_ns * 1000.0 + 0.5);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #2.0 ring_clk = 1'b1;
      #2.0 ring_clk = 1'b0;
    end
  end

  realtime last_clk_rise = 0.0;

  always @(posedge clk) begin
    last_clk_rise = $realtime;
    cycle <= cycle + 1;
    if (cycle > watchdog_limit && !finishing) begin
      fail($sformatf("watchdog: test still running after %0d cycles", watchdog_limit));
      $finish;
    end
  end

  // Case data written by model/make_cases.py

  localparam int SCRIPT_MAX = 2048;
  localparam int NETWORK_MAX = 2048;
  localparam int MIGRATION_MAX = 2048;
  localparam int STEP_MAX = 128;
  localparam int RECORD_MAX = 24576;

  logic [31:0] script [SCRIPT_MAX];
  logic [255:0] network_flits [NETWORK_MAX];
  logic [255:0] expected_flits [MIGRATION_MAX];
  logic [31:0] step_sizes [STEP_MAX];
  logic [127:0] expected_records [RECORD_MAX];
  int step_start [STEP_MAX];
  int network_count = 0;
  int expected_flit_count = 0;
  int step_total = 0;
  int record_total = 0;
  string case_name = "";

  // Bench state shared by the core-domain models

  bit armed = 1'b0;                 // outputs are judged only after the first reset
  bit in_run = 1'b0;                // between the run command and the idle status
  int run_mode = 0;
  int run_k = 1;
  int run_step = 0;
  int log2k_shadow = 0;
  int fast_delivery = 0;
  int slow_delivery = 0;
  longint reset_fall_cycle = -1;
  longint reset_rise_cycle = -1;
  bit rst_seen_low = 1'b0;

  // Force sources
  logic [64:0] fast_queue [$];
  logic [64:0] slow_queue [$];
  logic [63:0] held_packet [2];
  bit held_valid [2];
  bit in_step [2];
  longint marker_cycle [2];
  int stall_cycles [2];
  longint beats_accepted [2];

  // Position sink
  logic [127:0] got_record [512];
  bit got [512];
  int got_count = 0;
  int step_index = 0;
  int ready_percent = 100;
  int withhold_step_a = -1;
  int withhold_step_b = -1;
  int withhold_after = 8;
  int withhold_cycles = 0;
  int withhold_left = 0;
  bit withheld_done_a = 1'b0;
  bit withheld_done_b = 1'b0;
  bit previous_pos_stalled = 1'b0;
  logic [256:0] previous_pos_beat = '0;
  bit stuck_mode = 1'b0;
  int stuck_step = -1;
  int stuck_records = 0;
  int mismatch_prints = 0;
  longint position_beats = 0;

  // Step time figures
  longint boundary_step_k1 = 0;
  longint inner_step_k8 = 0;
  longint boundary_step_k8 = 0;

  // Network interface on both links
  int ni_in_index = 0;
  int ni_in_credits = 0;
  int ni_reset_skew = 0;
  int reset_low_cycles = 0;
  longint ni_credits_since_reset = 0;
  bit ni_sent_marker [$];
  int ni_markers_in_buffer = 0;
  int ni_in_gap_percent = 0;
  int ni_out_depth = 8;
  bit ni_out_batch = 1'b0;          // drain only when full or after our end marker
  bit ni_out_draining = 1'b0;
  int ni_out_peak = 0;
  int ni_out_drain_interval = 1;
  int ni_out_held = 0;
  int ni_out_to_grant = 0;
  int ni_out_granted_unused = 0;
  int ni_out_grant_delay = 0;
  int ni_out_drain_timer = 0;
  int mig_index = 0;
  longint mig_received = 0;
  int unload_check = 0;
  logic [95:0] scaling_reference [logic [47:0]];
  int scaling_compared = 0;
  longint idle_beats = 0;

  // Collisions seen at the ports
  longint same_slot_hits [2][4];
  longint cross_slot_hits = 0;
  longint pass_wait_cycles [2] = '{default: 0};
  longint inner_slow_packets = 0;
  longint arrival_reuse_hits = 0;
  longint credit_spend_hits = 0;
  longint receive_meet_hits = 0;
  logic [8:0] taken_slot [2][3];
  bit taken_valid [2][3];
  bit credit_history [2] = '{default: 1'b0};
  bit previous_got [512] = '{default: 1'b0};
  bit arrival_key [logic [103:0]];
  longint run_start_cycle = 0;

  // Directed runs
  localparam int DIRECTED_ATOMS = 40;
  logic [255:0] directed_atom [DIRECTED_ATOMS];
  logic [20:0] directed_sum [2][DIRECTED_ATOMS][3];
  longint stray_cycles [$];
  bit first_access_probe = 1'b0;
  bit ni_out_frozen = 1'b0;
  bit ni_out_drain_varied = 1'b0;

  // Migration counts
  logic [255:0] count_atoms [512];
  longint leave_edges [$];
  longint tracked_edges [$];
  int tracked_slot = -1;
  longint ni_in_not_before = 0;
  longint ni_in_sent_edge = -1;

  // Reset tracking and quiet ports

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!rst_seen_low) reset_fall_cycle <= cycle;
      rst_seen_low <= 1'b1;
    end else if (rst_seen_low) begin
      rst_seen_low <= 1'b0;
      reset_rise_cycle <= cycle;
    end
  end

  // No port takes or grants anything from a few cycles into a reset until the sweep after it ends,
  // and the force streams stay closed between runs.
  always @(posedge clk) begin
    if (armed) begin
      if (rst_seen_low && cycle >= reset_fall_cycle + 4 || !rst_seen_low && cycle < reset_rise_cycle + 128) begin
        if (fast_tready || slow_tready) fail("force tready high in reset or in the clear sweep");
        if (mig_in_credit) fail("migration credit granted in reset or in the clear sweep");
        if (pos_tvalid) fail("position beat in reset or in the clear sweep");
        if (mig_out_valid) fail("migration flit in reset or in the clear sweep");
      end
      if (rst_n && !rst_seen_low && !in_run) begin
        if (fast_tready || slow_tready) fail("force tready high between runs");
        if (pos_tvalid) fail("position beat outside a run");
      end
    end
  end

  // Force sources

  function automatic void push_beat(input int force_class, input logic [63:0] data, input logic last);
    if (force_class == 0) fast_queue.push_back({last, data});
    else slow_queue.push_back({last, data});
  endfunction

  function automatic void source_beat(input int force_class, input logic valid, input logic ready,
                                      input logic last);
    if (valid && ready) begin
      beats_accepted[force_class]++;
      if (force_class == 0) void'(fast_queue.pop_front());
      else void'(slow_queue.pop_front());
      in_step[force_class] = !last;
      if (last) marker_cycle[force_class] = cycle;
    end else if (valid && !ready && in_step[force_class]) begin
      stall_cycles[force_class]++;
      if (stall_cycles[force_class] <= 3) begin
        fail($sformatf("%s tready low inside a step with a packet offered",
                       force_class == 0 ? "fast" : "slow"));
      end
    end
  endfunction

  function automatic void forget_taken();
    for (int force_class = 0; force_class < 2; force_class++) begin
      for (int distance = 0; distance < 3; distance++) begin
        taken_valid[force_class][distance] = 1'b0;
        taken_slot[force_class][distance] = 9'd0;
      end
    end
  endfunction

  // Same-slot packets on one stream, by distance to the nearest earlier one, and on both streams in one cycle
  function automatic void note_force_collisions();
    bit taken [2];
    logic [8:0] slot [2];
    taken[0] = fast_tvalid && fast_tready && !fast_tdata[15];
    taken[1] = slow_tvalid && slow_tready && !slow_tdata[15];
    slot[0] = fast_tdata[8:0];
    slot[1] = slow_tdata[8:0];
    for (int force_class = 0; force_class < 2; force_class++) begin
      if (taken[force_class]) begin
        for (int distance = 1; distance <= 3; distance++) begin
          if (taken_valid[force_class][distance - 1] && taken_slot[force_class][distance - 1] == slot[force_class]) begin
            same_slot_hits[force_class][distance]++;
            break;
          end
        end
      end
      for (int index = 2; index > 0; index--) begin
        taken_valid[force_class][index] = taken_valid[force_class][index - 1];
        taken_slot[force_class][index] = taken_slot[force_class][index - 1];
      end
      taken_valid[force_class][0] = taken[force_class];
      taken_slot[force_class][0] = slot[force_class];
      if (in_run && !in_step[force_class] && marker_cycle[force_class] > run_start_cycle
          && (force_class == 0 ? fast_tvalid && !fast_tready : slow_tvalid && !slow_tready)) begin
        pass_wait_cycles[force_class]++;
      end
      if (taken[force_class] && (run_mode & MODE_DIRECTED) != 0 && slot[force_class] >= DIRECTED_ATOMS) begin
        stray_cycles.push_back(cycle);
      end
    end
    if (taken[0] && taken[1] && slot[0] == slot[1]) cross_slot_hits++;
    if (taken[1] && in_run && got_count > 0 && inner_step(run_step)) inner_slow_packets++;
  endfunction

  function automatic void flush_sources();
    fast_queue.delete();
    slow_queue.delete();
    held_valid[0] = 1'b0;
    held_valid[1] = 1'b0;
    in_step[0] = 1'b0;
    in_step[1] = 1'b0;
  endfunction

  // Deliveries

  function automatic bit slow_due();
    return run_k == 1 || (run_step % run_k) == 0;
  endfunction

  function automatic bit inner_step(input int step);
    return step >= 1 && run_k > 1 && ((step - 1) % run_k) != 0;
  endfunction

  function automatic bit boundary_step(input int step);
    return step >= 1 && ((step - 1) % run_k) == 0;
  endfunction

  function automatic void push_strays(ref logic [63:0] beats [$]);
    for (int bank = 0; bank < 2; bank++) begin
      for (int slot = bank; slot < 512; slot += 2) begin
        if (!got[slot]) begin
          beats.push_back(force_word(9'(slot), STRAY_FORCE, 6'd0, 1'b0));
          break;
        end
      end
    end
  endfunction

  // Strays to every free slot in turn, on both streams, to saturate STRAY_COUNT
  function automatic void push_flood(ref logic [63:0] beats [$]);
    int free [$];
    for (int slot = 0; slot < 512; slot++) begin
      if (!got[slot]) free.push_back(slot);
    end
    for (int index = 0; index < FLOOD_COUNT; index++) begin
      beats.push_back(force_word(9'(free[index % free.size()]), STRAY_FORCE, 6'd0, 1'b0));
    end
  endfunction

  function automatic void batch_delivery(input int force_class, input int delivery);
    logic [31:0] slot_h [512];
    int slot_count [512];
    int slot_next [512];
    int order [$];
    int members [$];
    logic [63:0] beats [$];
    int position;
    int group;
    int emitted;
    bit busy;
    for (int index = 0; index < 512; index++) begin
      int slot;
      slot = (index * 197 + delivery * 43) & 511;
      if (got[slot]) begin
        slot_h[slot] = slot_hash(force_class, delivery, 9'(slot), got_record[slot][95:0]);
        slot_count[slot] = packet_count(slot_h[slot], 9'(slot));
        slot_next[slot] = 0;
        if (slot_count[slot] > 0) order.push_back(slot);
      end
    end
    position = 0;
    group = 0;
    emitted = 0;
    while (position < order.size()) begin
      int size;
      size = 1 + int'(mix(32'(group) ^ (32'(delivery) << 8) ^ (32'(force_class) << 30)) % 3);
      members.delete();
      for (int member = 0; member < size && position < order.size(); member++) begin
        members.push_back(order[position]);
        position++;
      end
      // Round robin inside a group gives same-slot packets one, two and three cycles apart.
      do begin
        busy = 1'b0;
        foreach (members[member]) begin
          int slot;
          slot = members[member];
          if (slot_next[slot] < slot_count[slot]) begin
            beats.push_back(slot_packet(slot_h[slot], slot_next[slot], 9'(slot),
                                        slot_count[slot] == HEAVY_COUNT));
            slot_next[slot]++;
            emitted++;
            busy = 1'b1;
            if (mix(32'(emitted) ^ 32'(delivery) ^ (32'(force_class) << 20)) % 23 == 0) begin
              beats.push_back(null_packet(mix(32'(emitted))));
            end
          end
        end
      end while (busy);
      group++;
    end
    if (force_class == 0 && (run_mode & MODE_STRAY) != 0) push_strays(beats);
    if ((run_mode & MODE_FLOOD) != 0) push_flood(beats);
    if (beats.size() == 0) beats.push_back(null_packet(32'(delivery)));
    foreach (beats[index]) push_beat(force_class, beats[index], index == beats.size() - 1);
  endfunction

  function automatic void eager_record(input int force_class, input int delivery, input int slot,
                                       input logic [127:0] record);
    logic [31:0] h;
    int count;
    h = slot_hash(force_class, delivery, 9'(slot), record[95:0]);
    count = packet_count(h, 9'(slot));
    for (int index = 0; index < count; index++) begin
      logic [63:0] packet;
      packet = slot_packet(h, index, 9'(slot), count == HEAVY_COUNT);
      // The last packet of slot 0 is kept back to be the step's marker.
      if (slot == 0 && index == count - 1) begin
        held_packet[force_class] = packet;
        held_valid[force_class] = 1'b1;
      end else begin
        push_beat(force_class, packet, 1'b0);
      end
    end
  endfunction

  function automatic void eager_close(input int force_class);
    logic [63:0] beats [$];
    if (force_class == 0 && (run_mode & MODE_STRAY) != 0) push_strays(beats);
    foreach (beats[index]) push_beat(force_class, beats[index], 1'b0);
    if (held_valid[force_class]) push_beat(force_class, held_packet[force_class], 1'b1);
    else push_beat(force_class, null_packet(32'(cycle)), 1'b1);
    held_valid[force_class] = 1'b0;
  endfunction

  function automatic void deliver_step();
    bit slow_now;
    if ((run_mode & MODE_DIRECTED) != 0) return;
    slow_now = slow_due();
    if ((run_mode & MODE_QUIET) != 0) begin
      push_beat(0, null_packet(32'(fast_delivery)), 1'b1);
      if (slow_now) push_beat(1, null_packet(32'(slow_delivery)), 1'b1);
    end else if ((run_mode & MODE_SCALING) != 0) begin
      push_beat(0, null_packet(32'(fast_delivery)), 1'b1);
      if (slow_now) begin
        logic [63:0] beats [$];
        for (int slot = 0; slot < 512; slot++) begin
          if (got[slot]) beats.push_back(scaling_packet(9'(slot)));
        end
        if (beats.size() == 0) beats.push_back(null_packet(0));
        foreach (beats[index]) push_beat(1, beats[index], index == beats.size() - 1);
      end
    end else if ((run_mode & MODE_EAGER) != 0) begin
      eager_close(0);
      if (slow_now) eager_close(1);
    end else begin
      batch_delivery(0, fast_delivery);
      if (slow_now) batch_delivery(1, slow_delivery);
    end
    fast_delivery++;
    if (slow_now) slow_delivery++;
  endfunction

  // Position sink

  function automatic bit check_step(input int index);
    int start;
    int count;
    bit good;
    good = 1'b1;
    if (index >= step_total) begin
      fail($sformatf("position step %0d of case %s was not expected", index, case_name));
      return 1'b0;
    end
    start = step_start[index];
    count = int'(step_sizes[index]);
    if (got_count != count) begin
      fail($sformatf("position step %0d: %0d records, expected %0d", index, got_count, count));
      good = 1'b0;
    end
    for (int entry = 0; entry < count; entry++) begin
      logic [127:0] record;
      int slot;
      record = expected_records[start + entry];
      slot = int'(record[112:104]);
      if (!got[slot]) begin
        good = 1'b0;
        if (mismatch_prints++ < 10) fail($sformatf("position step %0d: slot %0d missing", index, slot));
      end else if (got_record[slot] !== record) begin
        good = 1'b0;
        if (mismatch_prints++ < 10) begin
          fail($sformatf("position step %0d slot %0d: got %h expected %h", index, slot, got_record[slot], record));
        end
      end
    end
    return good;
  endfunction

  function automatic void clear_step();
    for (int slot = 0; slot < 512; slot++) got[slot] = 1'b0;
    got_count = 0;
  endfunction

  function automatic void note_step_time();
    longint start;
    longint length;
    bit boundary;
    if (run_step == 0) return;
    boundary = ((run_step - 1) % run_k) == 0;
    start = marker_cycle[0];
    if (boundary && marker_cycle[1] > start) start = marker_cycle[1];
    length = cycle - start;
    if (run_k == 1 && length > boundary_step_k1) boundary_step_k1 = length;
    if (run_k == 8 && boundary && length > boundary_step_k8) boundary_step_k8 = length;
    if (run_k == 8 && !boundary && length > inner_step_k8) inner_step_k8 = length;
  endfunction

  function automatic void position_record(input logic [127:0] record);
    int slot;
    if (record[126:113] != 0) fail($sformatf("position record with nonzero bits 126:113: %h", record));
    slot = int'(record[112:104]);
    if (got[slot]) begin
      fail($sformatf("slot %0d sent twice in position step %0d", slot, step_index));
      return;
    end
    got[slot] = 1'b1;
    got_record[slot] = record;
    got_count++;
    if (in_run && boundary_step(run_step) && previous_got[slot] && arrival_key.exists(record[103:0])) begin
      arrival_reuse_hits++;
    end
    if ((run_mode & MODE_EAGER) != 0 && (run_mode & MODE_SCALING) == 0) begin
      eager_record(0, fast_delivery, slot, record);
      if (slow_due()) eager_record(1, slow_delivery, slot, record);
    end
  endfunction

  function automatic void position_beat(input logic [255:0] data, input logic last);
    position_beats++;
    if (stuck_mode && step_index == stuck_step && got_count >= stuck_records) begin
      fail("position beat after the cell overflowed");
    end
    if (data[255] && !data[127]) fail("position record 1 valid without record 0");
    if (data[127]) position_record(data[127:0]);
    if (data[255]) position_record(data[255:128]);
    if (last) begin
      if (stuck_mode && step_index == stuck_step) fail("position step closed while an arrival had no free slot");
      void'(check_step(step_index));
      note_step_time();
      deliver_step();
      previous_got = got;
      clear_step();
      step_index++;
      run_step++;
    end
  endfunction

  function automatic logic next_pos_ready();
    bit withhold_now;
    withhold_now = 1'b0;
    if (withhold_left > 0) begin
      withhold_left--;
      return 1'b0;
    end
    if (run_step == withhold_step_a && !withheld_done_a && got_count >= withhold_after) begin
      withheld_done_a = 1'b1;
      withhold_now = 1'b1;
    end
    if (run_step == withhold_step_b && !withheld_done_b && got_count >= withhold_after) begin
      withheld_done_b = 1'b1;
      withhold_now = 1'b1;
    end
    if (withhold_now) begin
      withhold_left = withhold_cycles - 1;
      return 1'b0;
    end
    if (ready_percent >= 100) return 1'b1;
    return $urandom_range(99) < ready_percent;
  endfunction

  // Network interface

  function automatic void network_receive(input logic [255:0] flit);
    mig_received++;
    if (ni_out_granted_unused == 0) fail("migration flit sent without a credit");
    else ni_out_granted_unused--;
    ni_out_held++;
    if (ni_out_held > ni_out_peak) ni_out_peak = ni_out_held;
    if (ni_out_batch && flit[200]) ni_out_draining = 1'b1;
    if (mig_index >= expected_flit_count) begin
      fail($sformatf("unexpected migration flit %h", flit));
      return;
    end
    if (flit !== expected_flits[mig_index]) begin
      fail($sformatf("migration flit %0d: got %h expected %h", mig_index, flit, expected_flits[mig_index]));
    end
    mig_index++;
    if (flit[200]) return;
    if (unload_check == UNLOAD_SCALING_REFERENCE) begin
      scaling_reference[flit[255:208]] = flit[191:96];
    end else if (unload_check == UNLOAD_SCALING_COMPARE) begin
      if (!scaling_reference.exists(flit[255:208])) begin
        fail($sformatf("atom %h has no k = 1 reference", flit[255:208]));
      end else begin
        logic [95:0] reference;
        reference = scaling_reference[flit[255:208]];
        scaling_compared++;
        if (reference == 0) fail($sformatf("atom %h: no velocity change at k = 1", flit[255:208]));
        for (int axis = 0; axis < 3; axis++) begin
          if (flit[96 + 32 * axis +: 32] !== 32'(reference[32 * axis +: 32] * 4)) begin
            fail($sformatf("atom %h axis %0d: velocity change %h at k = 4, %h at k = 1", flit[255:208], axis,
                           flit[96 + 32 * axis +: 32], reference[32 * axis +: 32]));
          end
        end
      end
    end
  endfunction

  // Core-domain models, one edge at a time

  always @(posedge clk) begin
    reset_low_cycles <= rst_n ? 0 : reset_low_cycles + 1;
  end

  // Inputs change on the falling edge, half a cycle clear of the edge that samples them, so a gated
  // clock inside the design cannot see them early.
  logic next_fast_tvalid = 1'b0;
  logic next_fast_tlast = 1'b0;
  logic [63:0] next_fast_tdata = '0;
  logic next_slow_tvalid = 1'b0;
  logic next_slow_tlast = 1'b0;
  logic [63:0] next_slow_tdata = '0;
  logic next_pos_tready = 1'b0;
  logic next_mig_in_valid = 1'b0;
  logic [255:0] next_mig_in_data = '0;
  logic next_mig_out_credit = 1'b0;

  always @(negedge clk) begin
    fast_tvalid = next_fast_tvalid;
    fast_tlast = next_fast_tlast;
    fast_tdata = next_fast_tdata;
    slow_tvalid = next_slow_tvalid;
    slow_tlast = next_slow_tlast;
    slow_tdata = next_slow_tdata;
    pos_tready = next_pos_tready;
    mig_in_valid = next_mig_in_valid;
    mig_in_data = next_mig_in_data;
    mig_out_credit = next_mig_out_credit;
  end

  always @(posedge clk) begin
    // Force pipelines and position sink
    if (!rst_n) begin
      flush_sources();
      clear_step();
      forget_taken();
      next_fast_tvalid = 1'b0;
      next_slow_tvalid = 1'b0;
      next_pos_tready = 1'b0;
      previous_pos_stalled = 1'b0;
      withhold_left = 0;
    end else begin
      if (previous_pos_stalled && armed) begin
        if (!pos_tvalid || {pos_tlast, pos_tdata} !== previous_pos_beat) begin
          fail("position beat changed or withdrawn before it was taken");
        end
      end
      if (pos_tvalid && pos_tready) position_beat(pos_tdata, pos_tlast);
      previous_pos_stalled = pos_tvalid && !pos_tready;
      previous_pos_beat = {pos_tlast, pos_tdata};
      next_pos_tready = next_pos_ready();

      note_force_collisions();
      if (fast_tvalid && fast_tready && !fast_tdata[15] && int'(fast_tdata[8:0]) == tracked_slot) begin
        tracked_edges.push_back(cycle);
      end
      source_beat(0, fast_tvalid, fast_tready, fast_tlast);
      source_beat(1, slow_tvalid, slow_tready, slow_tlast);
      if (fast_queue.size() > 0) begin
        next_fast_tvalid = 1'b1;
        {next_fast_tlast, next_fast_tdata} = fast_queue[0];
      end else begin
        next_fast_tvalid = 1'b0;
      end
      if (slow_queue.size() > 0) begin
        next_slow_tvalid = 1'b1;
        {next_slow_tlast, next_slow_tdata} = slow_queue[0];
      end else begin
        next_slow_tvalid = 1'b0;
      end
    end

    // The block registers mig_out_credit and mig_out_valid, so a credit sampled two edges before a
    // flit is seen was counted in the cycle in which that flit spent one.
    if (mig_out_valid && credit_history[1]) credit_spend_hits++;
    if (mig_in_valid && mig_in_credit && rst_n) receive_meet_hits++;
    credit_history[1] = credit_history[0];
    credit_history[0] = mig_out_credit;

    // Network interface. It enters reset ni_reset_skew cycles after rst_n falls and leaves it as
    // soon as rst_n rises, so it can run on into our reset and is released before us.
    if (!rst_n && reset_low_cycles >= ni_reset_skew) begin
      next_mig_in_valid = 1'b0;
      next_mig_out_credit = 1'b0;
      ni_in_credits = 0;
      ni_in_index = network_count;
      ni_credits_since_reset = 0;
      ni_sent_marker.delete();
      ni_markers_in_buffer = 0;
      ni_out_held = 0;
      ni_out_to_grant = 0;
      ni_out_granted_unused = 0;
      ni_out_grant_delay = 16;
      ni_out_drain_timer = 0;
      ni_out_draining = 1'b0;
    end else begin
      // Arrivals: the credit count starts at zero and rises by one per credit pulse
      if (mig_in_credit) begin
        ni_in_credits++;
        ni_credits_since_reset++;
        if (ni_in_credits > 4) fail($sformatf("%0d credits granted for a four-flit buffer", ni_in_credits));
        // Credits after the first four are for flits taken from the buffer, in order.
        if (ni_credits_since_reset > 4 && ni_sent_marker.size() > 0) begin
          if (ni_sent_marker.pop_front()) ni_markers_in_buffer--;
        end
      end
      if (ni_in_credits > 0 && ni_in_index < network_count && $urandom_range(99) >= ni_in_gap_percent
          && !(network_flits[ni_in_index][200] && ni_markers_in_buffer > 0) && cycle >= ni_in_not_before) begin
        next_mig_in_valid = 1'b1;
        next_mig_in_data = network_flits[ni_in_index];
        if (!network_flits[ni_in_index][200]) ni_in_sent_edge = cycle + 1;
        ni_sent_marker.push_back(network_flits[ni_in_index][200]);
        if (network_flits[ni_in_index][200]) ni_markers_in_buffer++;
        ni_in_index++;
        ni_in_credits--;
      end else begin
        next_mig_in_valid = 1'b0;
        next_mig_in_data = '0;
      end

      // Departures: credits are granted 16 cycles after our own reset, then one per flit drained
      if (mig_out_valid && rst_n) begin
        if (!mig_out_data[200]) leave_edges.push_back(cycle);
        network_receive(mig_out_data);
      end
      if (ni_out_grant_delay > 0) begin
        ni_out_grant_delay--;
        if (ni_out_grant_delay == 0) ni_out_to_grant = ni_out_depth;
      end
      if (ni_out_batch && ni_out_held >= ni_out_depth) ni_out_draining = 1'b1;
      if (ni_out_held > 0 && (!ni_out_batch || ni_out_draining) && !ni_out_frozen) begin
        ni_out_drain_timer++;
        if (ni_out_drain_timer >= ni_out_drain_interval) begin
          ni_out_drain_timer = 0;
          ni_out_held--;
          ni_out_to_grant++;
          // Credits come back one to six cycles after their flits, so some meet a flit.
          if (ni_out_drain_varied) ni_out_drain_interval = 1 + int'(mig_received % 6);
        end
      end
      if (ni_out_held == 0) ni_out_draining = 1'b0;
      if (ni_out_to_grant > 0) begin
        next_mig_out_credit = 1'b1;
        ni_out_to_grant--;
        ni_out_granted_unused++;
      end else begin
        next_mig_out_credit = 1'b0;
      end
    end
  end

  // Register ring master

  int node_number = 0;
  logic [15:0] ring_return [$];

  bit ring_trace = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_trace && (ring_in_valid || ring_out_valid)) begin
      $display("ring %0t: in %b %h out %b %h", $time, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    end
    if (!ring_rst_n) ring_return.delete();
    else if (ring_out_valid) ring_return.push_back(ring_out_data);
  end

  task automatic ring_send(input logic [15:0] header, input logic [15:0] data);
    ring_return.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_collect(output logic [15:0] header, output logic [15:0] data, output bit ok);
    int waited;
    waited = 0;
    while (ring_return.size() < 2 && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    ok = ring_return.size() >= 2;
    header = ok ? ring_return[0] : 16'h0;
    data = ok ? ring_return[1] : 16'h0;
  endtask

  task automatic frame_now(input logic [15:0] header, input logic [15:0] data, output logic [15:0] answer,
                           output logic [15:0] answer_data);
    bit ok;
    ring_send(header, data);
    ring_collect(answer, answer_data, ok);
    if (!ok) fail($sformatf("ring frame %h %h did not come back", header, data));
    else if (answer[15:14] != header[15:14] || answer[11:0] != header[11:0]) begin
      fail($sformatf("ring frame %h came back as %h", header, answer));
    end
  endtask

  // Repeats a read or write while the node answers not ready.
  task automatic access_now(input logic [15:0] header, input logic [15:0] data, output logic [15:0] value,
                            output int not_ready);
    logic [15:0] answer;
    logic [15:0] answer_data;
    not_ready = 0;
    value = 16'h0;
    forever begin
      frame_now(header, data, answer, answer_data);
      if (answer[13:12] == 2'd1) begin
        value = answer_data;
        break;
      end
      if (answer[13:12] != 2'd2) begin
        fail($sformatf("access %h answered with status %0d", header, answer[13:12]));
        break;
      end
      not_ready++;
      if (not_ready > 300) begin
        fail($sformatf("access %h answered not ready %0d times", header, not_ready));
        break;
      end
    end
  endtask

  // Every register access goes through this one process, so its code is built once.
  bit ring_request = 1'b0;
  bit ring_request_retry = 1'b0;
  logic [15:0] ring_request_header = '0;
  logic [15:0] ring_request_data = '0;
  logic [15:0] ring_answer = '0;
  logic [15:0] ring_answer_data = '0;
  int ring_not_ready = 0;

  initial begin
    forever begin
      wait (ring_request);
      if (ring_request_retry) begin
        access_now(ring_request_header, ring_request_data, ring_answer_data, ring_not_ready);
      end else begin
        frame_now(ring_request_header, ring_request_data, ring_answer, ring_answer_data);
      end
      ring_request = 1'b0;
    end
  end

  task automatic ring_call(input bit retry, input logic [15:0] header, input logic [15:0] data);
    ring_request_retry = retry;
    ring_request_header = header;
    ring_request_data = data;
    ring_request = 1'b1;
    wait (!ring_request);
  endtask

  task automatic ring_frame(input logic [15:0] header, input logic [15:0] data, output logic [15:0] answer,
                            output logic [15:0] answer_data);
    ring_call(1'b0, header, data);
    answer = ring_answer;
    answer_data = ring_answer_data;
  endtask

  function automatic logic [15:0] ring_header(input int operation, input logic [6:0] address);
    return {2'(operation), 2'b00, 5'(node_number), address};
  endfunction

  task automatic ring_enumerate(input logic [15:0] base);
    logic [15:0] answer;
    logic [15:0] answer_data;
    ring_frame({2'd2, 14'd0}, base, answer, answer_data);
    if (answer_data !== base + 16'd1) begin
      fail($sformatf("enumerate from %h came back as %h, expected one node", base, answer_data));
    end
    node_number = int'(base[4:0]);
  endtask

  // The enumerate in the first ring cycle after a ring reset. When it fails, it is reported and
  // repeated a few cycles later so that the rest of the run still tests the node.
  // The first frame a master that shares ring_rst_n can send: its header is
  // sampled on the fourth ring_clk edge after the release.
  task automatic first_enumerate(input logic [15:0] base);
    int failures;
    failures = errors;
    repeat (2) @(negedge ring_clk);
    ring_enumerate(base);
    if (errors != failures) begin
      repeat (4) @(posedge ring_clk);
      ring_enumerate(base);
    end
  endtask

  // Returns the number of not-ready answers before the access was done.
  task automatic ring_write(input logic [6:0] address, input logic [15:0] value, output int not_ready);
    ring_call(1'b1, ring_header(1, address), value);
    not_ready = ring_not_ready;
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [15:0] value, output int not_ready);
    ring_call(1'b1, ring_header(0, address), 16'h0);
    value = ring_answer_data;
    not_ready = ring_not_ready;
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    int not_ready;
    ring_write(address, value, not_ready);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] value, input string where);
    logic [15:0] got_value;
    int not_ready;
    ring_read(address, got_value, not_ready);
    if (got_value !== value) begin
      fail($sformatf("%s: register %h reads %h, expected %h", where, address, got_value, value));
    end
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    int not_ready;
    ring_read(address, value, not_ready);
  endtask

  // Accesses timed against clk. A write reaches the registers on the third clk edge after the ring_clk
  // edge that samples its data word, and a read takes its value on the third clk edge after the edge
  // that samples its header. An access whose ring_clk edge falls within 50 ps of a clk edge is repeated,
  // because the synchroniser may take either clk edge there.
  task automatic timed_edge(output longint taken, output bit near);
    realtime sampled;
    sampled = $realtime;
    near = sampled - last_clk_rise < 0.05;
    @(posedge clk);
    if ($realtime - sampled < 0.05) near = 1'b1;
    repeat (2) @(posedge clk);
    taken = cycle;
  endtask

  task automatic timed_write(input logic [6:0] address, input logic [15:0] value, output longint applied);
    logic [15:0] answer;
    logic [15:0] answer_data;
    bit ok;
    bit near;
    applied = -1;
    for (int attempt = 0; attempt < 8 && applied < 0; attempt++) begin
      ring_return.delete();
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = ring_header(1, address);
      @(negedge ring_clk);
      ring_in_data = value;
      @(posedge ring_clk);
      fork
        begin
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
          ring_in_data = '0;
        end
        timed_edge(applied, near);
      join
      ring_collect(answer, answer_data, ok);
      if (!ok || answer[13:12] != 2'd1 || near) applied = -1;
    end
    if (applied < 0) fail($sformatf("timed write to %h was not done", address));
  endtask

  task automatic timed_read(input logic [6:0] address, output logic [15:0] value, output longint fetched);
    logic [15:0] answer;
    logic [15:0] answer_data;
    bit ok;
    bit near;
    fetched = -1;
    value = 16'h0;
    for (int attempt = 0; attempt < 8 && fetched < 0; attempt++) begin
      ring_return.delete();
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = ring_header(0, address);
      @(posedge ring_clk);
      fork
        begin
          @(negedge ring_clk);
          ring_in_data = '0;
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
        end
        timed_edge(fetched, near);
      join
      ring_collect(answer, answer_data, ok);
      if (!ok || answer[13:12] != 2'd2) near = 1'b1;
      repeat (12) @(posedge ring_clk);
      frame_now(ring_header(0, address), 16'h0, answer, answer_data);
      if (answer[13:12] != 2'd1) near = 1'b1;
      value = answer_data;
      if (near) fetched = -1;
    end
    if (fetched < 0) fail($sformatf("timed read of %h was not done", address));
  endtask

  // Resets

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    in_run = 1'b0;
    repeat (length - 1) @(negedge clk);
    release_core();
  endtask

  // With first_access_probe set, the interface offers an atom and a credit, and the force source a
  // null beat, in the first cycle after rst_n rises. The block is still in reset then, so it must
  // ignore the atom and the credit, and the beat must wait for the next run.
  task automatic release_core();
    if (first_access_probe) begin
      @(posedge clk);
      #0.1;
      next_mig_in_valid = 1'b1;
      next_mig_in_data = {48'hDEAD_0000_0001, 208'd0};
      next_mig_out_credit = 1'b1;
      push_beat(0, null_packet(32'h0F1A57), 1'b0);
      {next_fast_tlast, next_fast_tdata} = fast_queue[0];
      next_fast_tvalid = 1'b1;
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Both resets fall on one edge of clk; each ends after its own minimum length.
  task automatic both_resets();
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    in_run = 1'b0;
    fork
      begin
        repeat (63) @(negedge clk);
        release_core();
      end
      begin
        repeat (16) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Every register that resets to zero, read after a core reset.
  task automatic expect_core_reset_state(input string where);
    expect_register(REG_ID, 16'h5049, where);
    expect_register(REG_STATUS, 16'h0000, where);
    expect_register(REG_ATOM_COUNT, 16'h0000, where);
    expect_register(REG_STRAY_COUNT, 16'h0000, where);
    expect_register(REG_LEAVE_COUNT, 16'h0000, where);
    expect_register(REG_ARRIVE_COUNT, 16'h0000, where);
    expect_register(REG_LOG2K, 16'h0000, where);
    expect_register(REG_OUTER_STEPS, 16'h0000, where);
    expect_register(REG_CELL_LO_X, 16'h0000, where);
    expect_register(REG_FACTOR_0 + 7'd15, 16'h0000, where);
  endtask

  // Case player

  task automatic load_case(input string name);
    string folder;
    folder = {"build/eco/src/tests/cases/", name, "/"};
    case_name = name;
    for (int index = 0; index < 4; index++) script[index] = 32'h0;
    $readmemh({folder, "script.hex"}, script);
    $readmemh({folder, "network.hex"}, network_flits);
    $readmemh({folder, "migration.hex"}, expected_flits);
    $readmemh({folder, "steps.hex"}, step_sizes);
    $readmemh({folder, "positions.hex"}, expected_records);
    network_count = int'(script[0]);
    arrival_key.delete();
    for (int index = 0; index < network_count && index < NETWORK_MAX; index++) begin
      if (!network_flits[index][200]) arrival_key[{network_flits[index][199:192], network_flits[index][95:0]}] = 1'b1;
    end
    expected_flit_count = int'(script[1]);
    step_total = int'(script[2]);
    record_total = int'(script[3]);
    if (network_count == 0 && step_total == 0) fail($sformatf("case %s is missing or empty", name));
    if (network_count > NETWORK_MAX || expected_flit_count > MIGRATION_MAX || step_total > STEP_MAX
        || record_total > RECORD_MAX) begin
      fail($sformatf("case %s is larger than the testbench arrays", name));
    end
    step_start[0] = 0;
    for (int index = 1; index < step_total; index++) begin
      step_start[index] = step_start[index - 1] + int'(step_sizes[index - 1]);
    end
    step_index = 0;
    mig_index = 0;
    ni_in_index = 0;
    fast_delivery = 0;
    slow_delivery = 0;
    mismatch_prints = 0;
    stuck_mode = 1'b0;
    clear_step();
  endtask

  task automatic wait_idle(input string where);
    logic [15:0] status;
    int polls;
    polls = 0;
    forever begin
      read_register(REG_STATUS, status);
      if (!status[0]) break;
      polls++;
      if (polls > 4000) begin
        fail($sformatf("%s: block still busy", where));
        break;
      end
      wait_cycles(40);
    end
  endtask

  task automatic play_case_now(input string name);
    int counter;
    load_case(name);
    counter = 4;
    forever begin
      logic [31:0] operation;
      logic [6:0] address;
      logic [15:0] value;
      operation = script[counter];
      counter++;
      address = operation[22:16];
      value = operation[15:0];
      case (operation[31:24])
        OP_END: break;
        OP_WRITE: begin
          if (!in_run && address == REG_LOG2K) log2k_shadow = int'(value[1:0]);
          write_register(address, value);
        end
        OP_READ: expect_register(address, value, $sformatf("%s operation %0d", name, counter - 5));
        OP_LOAD: begin
          write_register(REG_COMMAND, 16'd2);
          wait_idle("load");
        end
        OP_RUN: begin
          run_mode = int'(value);
          run_k = 1 << log2k_shadow;
          run_step = 0;
          run_start_cycle = cycle;
          previous_got = '{default: 1'b0};
          in_run = 1'b1;
          write_register(REG_COMMAND, 16'd1);
        end
        OP_WAIT: begin
          longint start;
          start = cycle;
          while (step_index < int'(value) && cycle - start < 200000) wait_cycles(64);
          wait_idle("run");
          in_run = 1'b0;
          if (step_index != int'(value)) begin
            fail($sformatf("run ended after %0d position steps, expected %0d", step_index, value));
          end
        end
        OP_UNLOAD: begin
          unload_check = int'(value);
          write_register(REG_COMMAND, 16'd3);
          wait_idle("unload");
          wait_cycles(8);
          unload_check = 0;
        end
        OP_STUCK: stuck_check(int'(value));
        OP_LEAVER_PACKET: begin
          if (address[0]) begin
            longint seen;
            longint start;
            seen = mig_received;
            start = cycle;
            while (mig_received == seen && cycle - start < 100000) wait_cycles(1);
          end
          push_beat(1, force_word(9'(value), STRAY_FORCE, 6'd0, 1'b0), 1'b0);
        end
        OP_HOOK: hook(int'(value));
        OP_COUNTS: begin
          logic [31:0] expected;
          expected = script[counter];
          counter++;
          expect_counts(value, expected[31:16], expected[15:0], $sformatf("%s operation %0d", name, counter - 6));
        end
        default: fail($sformatf("unknown script operation %h", operation));
      endcase
    end
    wait_cycles(16);
    if (!stuck_mode && !in_run) begin
      if (mig_index != expected_flit_count) begin
        fail($sformatf("case %s: %0d of %0d migration flits seen", name, mig_index, expected_flit_count));
      end
      if (step_index != step_total) begin
        fail($sformatf("case %s: %0d of %0d position steps seen", name, step_index, step_total));
      end
    end
  endtask

  bit case_request = 1'b0;
  string case_request_name = "";

  initial begin
    forever begin
      wait (case_request);
      play_case_now(case_request_name);
      case_request = 1'b0;
    end
  end

  task automatic play_case(input string name);
    case_request_name = name;
    case_request = 1'b1;
    wait (!case_request);
  endtask

  // A full cell: the arrival that finds no slot stays in the buffer with its credit withheld.
  task automatic stuck_check(input int records);
    longint start;
    int credits;
    logic [15:0] status;
    stuck_records = records;
    stuck_step = step_total - 1;
    stuck_mode = 1'b1;
    start = cycle;
    while ((step_index != stuck_step || got_count < records) && cycle - start < 60000) wait_cycles(16);
    void'(check_step(step_index));
    credits = ni_in_credits;
    wait_cycles(3000);
    if (ni_in_credits != credits || ni_in_credits != 2) begin
      fail($sformatf("overflow: interface holds %0d credits, expected 2 with the arrival and marker held",
                     ni_in_credits));
    end
    read_register(REG_STATUS, status);
    if (status[4:0] != 5'h15) fail($sformatf("overflow: STATUS reads %h, expected busy, run and overflow", status));
    expect_register(REG_ATOM_COUNT, 16'd512, "overflow");
  endtask

  // Resets inside traffic

  // A ring reset with a read in flight, then an enumerate in the first ring cycle after it.
  task automatic ring_reset_in_access(input int variant);
    logic [15:0] answer;
    logic [15:0] answer_data;
    logic [15:0] status;
    bit ok;
    if (variant == 0) begin
      ring_send(ring_header(0, REG_STATUS), 16'h0);
      ring_collect(answer, answer_data, ok);
    end else begin
      ring_return.delete();
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = ring_header(0, REG_ATOM_COUNT);
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (16) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    first_enumerate(16'h0009 + 16'(variant));
    read_register(REG_STATUS, status);
    if (in_run && !status[0]) fail("ring reset: STATUS not busy in a run");
  endtask

  task automatic hook(input int number);
    case (number)
      1: begin
        // early arrivals fill the receive buffer and wait there
        wait_cycles(800);
        if (ni_in_credits != 0 || ni_in_index >= network_count) begin
          fail($sformatf("early arrivals: interface holds %0d credits after filling the buffer", ni_in_credits));
        end
      end
      2: ring_reset_in_access(0);
      3: begin
        // force packets offered between runs must wait
        idle_beats = beats_accepted[0] + beats_accepted[1];
        push_beat(0, null_packet(32'h0BAD), 1'b0);
        push_beat(1, null_packet(32'h0BAD), 1'b0);
        wait_cycles(300);
        if (beats_accepted[0] + beats_accepted[1] != idle_beats) fail("force beat accepted between runs");
      end
      4: ring_reset_in_access(1);
      default: fail($sformatf("unknown hook %0d", number));
    endcase
  endtask

  // Tests

  task automatic start_bench(input bit minimum_resets);
    flush_sources();
    for (int index = 0; index < 2; index++) begin
      marker_cycle[index] = 0;
      stall_cycles[index] = 0;
      beats_accepted[index] = 0;
    end
    if (minimum_resets) begin
      both_resets();
    end else begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      repeat (100) @(negedge clk);
      rst_n = 1'b1;
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
    end
    armed = 1'b1;
    // Setup only; the accesses in the first cycle after a reset are tested by the reset runs.
    repeat (4) @(posedge ring_clk);
    ring_enumerate(16'h0015);
  endtask

  task automatic test_workload();
    longint start;
    start = cycle;
    play_case("workload");
    $display("FIGURE cycles %0d", cycle - start);
    $display("FIGURE force_stall_cycles %0d", stall_cycles[0] + stall_cycles[1]);
    $display("FIGURE boundary_step_cycles_k1 %0d", boundary_step_k1);
    $display("FIGURE inner_step_cycles_k8 %0d", inner_step_k8);
    $display("FIGURE boundary_step_cycles_k8 %0d", boundary_step_k8);
    $display("force beats accepted: fast %0d, slow %0d; scaling atoms compared %0d",
             beats_accepted[0], beats_accepted[1], scaling_compared);
    if (scaling_compared != 64) fail($sformatf("%0d atoms in the k = 4 scaling check, expected 64", scaling_compared));
  endtask

  task automatic test_backpressure();
    ready_percent = 60;
    withhold_step_a = 1;
    withhold_step_b = 2;
    withhold_after = 8;
    withhold_cycles = 3000;
    ni_in_gap_percent = 30;
    play_case("backpressure");
    if (!withheld_done_a || !withheld_done_b) fail("position stream was not withheld for a whole pass");
  endtask

  task automatic test_migration();
    play_case("migration_full");
    // The block sets STATUS.overflow again in every cycle while the arrival waits, so writing one to
    // clear it meets that set and must leave it set.
    write_register(REG_STATUS, 16'h0030);
    expect_register(REG_STATUS, 16'h0015, "overflow after a write of one to clear it");
    core_reset(64);
    stuck_mode = 1'b0;
    expect_core_reset_state("after overflow");
    play_case("migration_near_full");
    ni_out_depth = 1;
    ni_out_drain_interval = 9;
    core_reset(64);
    expect_core_reset_state("before credit exhaustion");
    play_case("migration");
  endtask

  task automatic test_reset_traffic();
    logic [15:0] answer;
    logic [15:0] answer_data;
    longint cut;
    logic [15:0] factor;
    ni_reset_skew = 2;
    play_case("reset_traffic_cut");
    cut = mig_received + 3;
    while (mig_received < cut && cycle < watchdog_limit) wait_cycles(1);
    // a read fetched before the reset, whose value the node holds
    read_register(REG_FACTOR_0 + 7'd9, factor);
    if (factor == 16'h0) fail("FACTOR_9 is zero before the reset, so the held-value check proves nothing");
    ring_frame(ring_header(0, REG_FACTOR_0 + 7'd9), 16'h0, answer, answer_data);
    if (answer[13:12] != 2'd2) fail($sformatf("second read of FACTOR_9 answered status %0d", answer[13:12]));
    repeat (12) @(posedge ring_clk);
    // core reset in mid-migration, with a ring access during the reset
    @(negedge clk);
    rst_n = 1'b0;
    in_run = 1'b0;
    repeat (40) @(negedge clk);
    ring_frame(ring_header(0, REG_STATUS), 16'h0, answer, answer_data);
    if (answer[13:12] != 2'd2) fail($sformatf("ring read during core reset answered status %0d", answer[13:12]));
    repeat (63) @(negedge clk);
    first_access_probe = 1'b1;
    release_core();
    first_access_probe = 1'b0;
    // accesses in the first cycles after the reset
    idle_beats = beats_accepted[0] + beats_accepted[1];
    push_beat(0, null_packet(32'h1), 1'b0);
    push_beat(1, null_packet(32'h2), 1'b0);
    ring_frame(ring_header(0, REG_FACTOR_0 + 7'd9), 16'h0, answer, answer_data);
    if (answer[13:12] != 2'd2) fail($sformatf("read in the first ring cycle after the core reset answered status %0d",
                                              answer[13:12]));
    expect_register(REG_FACTOR_0 + 7'd9, 16'h0000, "read held over the core reset");
    expect_core_reset_state("after core reset in migration");
    wait_cycles(200);
    if (ni_in_credits != 4) fail($sformatf("after reset the interface holds %0d credits, expected 4", ni_in_credits));
    play_case("reset_traffic");
  endtask

  // A ring write crossing to the core, cut by a reset after offset cycles of the chosen clock.
  int ring_cut_lost = 0;
  int ring_cut_applied = 0;

  task automatic transfer_reset(input int which, input int offset);
    logic [15:0] old_value;
    logic [15:0] written;
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] fresh;
    old_value = 16'($urandom);
    written = 16'($urandom) | 16'h1;
    fresh = written ^ 16'h8000;
    write_register(REG_FACTOR_0 + 7'd4, 16'hA5A5);
    write_register(REG_FACTOR_0 + 7'd5, old_value);
    // Let that write's handshake finish first, or the node answers the next access not ready and
    // the reset cuts no transfer.
    repeat (8) @(posedge ring_clk);
    fork
      ring_send(ring_header(1, REG_FACTOR_0 + 7'd5), written);
      begin
        @(posedge ring_clk);
        if (which == 0) begin
          repeat (offset) @(posedge clk);
        end else begin
          repeat (offset) @(posedge ring_clk);
        end
        case (which)
          0: core_reset(64);
          1: ring_reset(16);
          default: both_resets();
        endcase
      end
    join
    if (which != 0) first_enumerate(16'h0003 + 16'(offset));
    ring_return.delete();
    expect_register(REG_FACTOR_0 + 7'd4, which == 1 ? 16'hA5A5 : 16'h0000,
                    $sformatf("reset %0d at offset %0d", which, offset));
    read_register(REG_FACTOR_0 + 7'd5, first);
    if (which == 1 && first === written) ring_cut_applied++;
    if (which == 1 && first === old_value) ring_cut_lost++;
    if (first !== written && first !== (which == 1 ? old_value : 16'h0)) begin
      fail($sformatf("reset %0d at offset %0d: FACTOR_5 reads %h, neither %h nor its earlier value", which, offset,
                     first, written));
    end
    wait_cycles(40);
    read_register(REG_FACTOR_0 + 7'd5, second);
    if (second !== first) begin
      fail($sformatf("reset %0d at offset %0d: FACTOR_5 changed from %h to %h after the reset", which, offset,
                     first, second));
    end
    write_register(REG_FACTOR_0 + 7'd5, fresh);
    expect_register(REG_FACTOR_0 + 7'd5, fresh, $sformatf("reset %0d at offset %0d, write after", which, offset));
  endtask

  // A ring read crossing to the core and back, cut by a reset after offset cycles of the chosen clock.
  // After a core reset the read must return the reset value, never the one fetched before it.
  task automatic read_transfer_reset(input int which, input int offset);
    logic [15:0] value;
    value = 16'($urandom) | 16'h0001;
    write_register(REG_FACTOR_0 + 7'd6, value);
    repeat (8) @(posedge ring_clk);
    fork
      ring_send(ring_header(0, REG_FACTOR_0 + 7'd6), 16'h0);
      begin
        @(posedge ring_clk);
        if (which == 0) begin
          repeat (offset) @(posedge clk);
        end else begin
          repeat (offset) @(posedge ring_clk);
        end
        case (which)
          0: core_reset(64);
          1: ring_reset(16);
          default: both_resets();
        endcase
      end
    join
    if (which != 0) first_enumerate(16'h0005 + 16'(offset));
    ring_return.delete();
    expect_register(REG_FACTOR_0 + 7'd6, which == 1 ? value : 16'h0000,
                    $sformatf("read cut by reset %0d at offset %0d", which, offset));
  endtask

  task automatic test_reset_random();
    // from the start state to a core reset in random traffic
    int delay;
    play_case("reset_traffic_cut");
    ni_reset_skew = int'($urandom_range(2));
    delay = 500 + int'($urandom_range(3500));
    $display("reset_random: core reset %0d cycles into the run, interface %0d cycles late into reset", delay,
             ni_reset_skew);
    wait_cycles(delay);
    core_reset(64);
    expect_core_reset_state("core reset in a run");
    wait_cycles(200);
    if (ni_in_credits != 4) fail($sformatf("after reset the interface holds %0d credits, expected 4", ni_in_credits));
    for (int offset = 0; offset < 64; offset++) transfer_reset(0, offset);
    for (int offset = 0; offset < 16; offset++) transfer_reset(1, offset);
    $display("reset_random: ring resets cut %0d writes before the core and %0d after", ring_cut_lost, ring_cut_applied);
    if (ring_cut_lost == 0 || ring_cut_applied == 0) fail("the ring resets did not span the write's crossing");
    for (int offset = 0; offset < 16; offset++) transfer_reset(2, offset);
    for (int offset = 0; offset < 64; offset++) read_transfer_reset(0, offset);
    for (int offset = 0; offset < 16; offset++) read_transfer_reset(1, offset);
    for (int offset = 0; offset < 16; offset++) read_transfer_reset(2, offset);
    // a ring reset and then both resets at random points of one run
    play_case("reset_traffic_cut");
    delay = 500 + int'($urandom_range(1500));
    wait_cycles(delay);
    ring_reset_in_access(int'($urandom_range(1)));
    delay = int'($urandom_range(1500));
    $display("reset_random: both resets %0d cycles after a ring reset in the run", delay);
    wait_cycles(delay);
    both_resets();
    first_enumerate(16'h0013);
    expect_core_reset_state("both resets in a run");
    wait_cycles(200);
    if (ni_in_credits != 4) fail($sformatf("after both resets the interface holds %0d credits, expected 4", ni_in_credits));
    play_case("reset_traffic");
  endtask

  // Both resets at their minimum lengths while both force streams are inside a step, with the
  // first-cycle accesses on the migration links and the force stream, then a full round.
  task automatic test_reset_ports();
    logic [15:0] answer;
    logic [15:0] answer_data;
    longint start;
    ni_reset_skew = 1;
    play_case("reset_traffic_cut");
    start = cycle;
    while (!(in_step[0] && in_step[1] && beats_accepted[0] > 20 && beats_accepted[1] > 20) && cycle - start < 20000) begin
      wait_cycles(1);
    end
    if (!in_step[0] || !in_step[1]) fail("both force streams were never inside a step together");
    first_access_probe = 1'b1;
    both_resets();
    first_access_probe = 1'b0;
    first_enumerate(16'h0011);
    ring_frame(ring_header(0, REG_FACTOR_0 + 7'd9), 16'h0, answer, answer_data);
    if (answer[13:12] != 2'd2) fail($sformatf("read during the sweep after both resets answered status %0d",
                                              answer[13:12]));
    expect_core_reset_state("after both resets in mid-stream");
    expect_register(REG_FACTOR_0 + 7'd9, 16'h0000, "after both resets in mid-stream");
    wait_cycles(200);
    if (ni_in_credits != 4) fail($sformatf("after both resets the interface holds %0d credits, expected 4", ni_in_credits));
    play_case("reset_traffic");
  endtask

  // Directed collisions. The testbench loads atoms of its own into an empty cell, where atom i takes
  // slot i, and runs P, one B and K (N = 1, k = 1) with planned packets in P's step. B applies half of
  // each class's sum, so every velocity must come out as v + RNA(s * (F_fast + F_slow) / 2^13), and
  // K adds half of the few fast packets of B's step. The cell bounds are zero, so no atom leaves.

  function automatic logic [47:0] random_force();
    return {16'($urandom), 16'($urandom), 16'($urandom)};
  endfunction

  function automatic void directed_packet(input int force_class, input int slot, input logic [47:0] force_xyz,
                                          input logic last);
    push_beat(force_class, force_word(9'(slot), force_xyz, 6'($urandom), 1'b0), last);
    if (slot < DIRECTED_ATOMS) begin
      for (int axis = 0; axis < 3; axis++) begin
        directed_sum[force_class][slot][axis] += 21'($signed(force_xyz[16 * axis +: 16]));
      end
    end
  endfunction

  function automatic void directed_plan();
    // one slot in every cycle, on both streams at once, with sums that wrap
    for (int index = 0; index < 40; index++) begin
      directed_packet(0, 3, {16'h8000, 16'h8000, 16'h7FFF}, 1'b0);
      directed_packet(1, 3, {16'($urandom), 16'h7FFF, 16'h8000}, 1'b0);
    end
    // two slots in turn, then three
    for (int index = 0; index < 24; index++) begin
      directed_packet(0, 5 + index % 2, random_force(), 1'b0);
      directed_packet(1, 5 + index % 2, random_force(), 1'b0);
    end
    for (int index = 0; index < 24; index++) begin
      directed_packet(0, 7 + index % 3, random_force(), 1'b0);
      directed_packet(1, 9 - index % 3, random_force(), 1'b0);
    end
    // random slots, with null beats
    for (int index = 0; index < 150; index++) begin
      directed_packet(0, int'($urandom_range(DIRECTED_ATOMS - 1)), random_force(), 1'b0);
      directed_packet(1, int'($urandom_range(DIRECTED_ATOMS - 1)), random_force(), 1'b0);
      if (index % 17 == 0) push_beat(0, null_packet($urandom), 1'b0);
    end
    // strays to free slots, long enough for a timed read and a timed clear of STRAY_COUNT
    for (int index = 0; index < 400; index++) begin
      directed_packet(0, DIRECTED_ATOMS + (index * 7) % (512 - DIRECTED_ATOMS), random_force(), 1'b0);
      directed_packet(1, DIRECTED_ATOMS + (index * 11 + 3) % (512 - DIRECTED_ATOMS), random_force(), 1'b0);
    end
    directed_packet(0, 0, random_force(), 1'b1);
    directed_packet(1, 1, random_force(), 1'b1);
  endfunction

  function automatic logic [31:0] directed_kick(input logic [31:0] velocity, input logic [15:0] factor,
                                                input logic [20:0] fast_sum, input logic [20:0] slow_sum);
    longint product;
    longint delta;
    product = longint'(factor) * (longint'($signed(fast_sum)) + longint'($signed(slow_sum)));
    if (product >= 0) delta = (product + 4096) >>> 13;
    else delta = -((-product + 4096) >>> 13);
    return velocity + 32'(delta);
  endfunction

  function automatic longint strays_counted(input longint first_edge, input longint last_edge);
    longint count;
    count = 0;
    foreach (stray_cycles[index]) begin
      if (stray_cycles[index] + 3 >= first_edge && stray_cycles[index] + 3 <= last_edge) count++;
    end
    return count;
  endfunction

  task automatic test_collisions();
    logic [15:0] factors [16];
    logic [15:0] value;
    longint fetched;
    longint cleared;
    longint expected;
    longint fast_planned;
    longint start;
    longint received;
    logic [20:0] next_sum [3];
    for (int index = 0; index < 16; index++) begin
      factors[index] = 16'($urandom);
      write_register(REG_FACTOR_0 + 7'(index), factors[index]);
    end

    // atoms, their position step and their unloaded words
    case_name = "collisions";
    for (int slot = 0; slot < DIRECTED_ATOMS; slot++) begin
      logic [191:0] motion;
      logic [7:0] type_byte;
      motion = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      type_byte = 8'($urandom);
      directed_atom[slot] = {16'hC011, 32'(slot), 7'($urandom), 1'b0, type_byte, motion};
      network_flits[slot] = directed_atom[slot];
      expected_records[slot] = {1'b1, 14'd0, 9'(slot), type_byte, motion[95:0]};
      for (int axis = 0; axis < 3; axis++) begin
        directed_sum[0][slot][axis] = 21'd0;
        directed_sum[1][slot][axis] = 21'd0;
      end
    end
    network_flits[DIRECTED_ATOMS] = 256'd1 << 200;
    network_flits[DIRECTED_ATOMS + 1] = 256'd1 << 200;
    network_count = DIRECTED_ATOMS + 2;
    step_total = 2;
    step_sizes[0] = DIRECTED_ATOMS;
    step_start[0] = 0;
    step_sizes[1] = DIRECTED_ATOMS;
    step_start[1] = DIRECTED_ATOMS;
    step_index = 0;
    mig_index = 0;
    ni_in_index = 0;
    expected_flits[0] = 256'd1 << 200;
    expected_flit_count = 1;
    arrival_key.delete();
    stray_cycles.delete();
    write_register(REG_COMMAND, 16'd2);
    wait_idle("directed load");
    expect_register(REG_ATOM_COUNT, 16'(DIRECTED_ATOMS), "directed load");

    // run P, B and K
    write_register(REG_LOG2K, 16'd0);
    write_register(REG_OUTER_STEPS, 16'd1);
    run_mode = MODE_DIRECTED;
    run_k = 1;
    run_step = 0;
    run_start_cycle = cycle;
    in_run = 1'b1;
    write_register(REG_COMMAND, 16'd1);
    start = cycle;
    while (step_index < 1 && cycle - start < 20000) wait_cycles(8);
    directed_plan();

    // B's kick and drift, and its position step
    for (int slot = 0; slot < DIRECTED_ATOMS; slot++) begin
      logic [255:0] word;
      logic [15:0] factor;
      word = directed_atom[slot];
      factor = factors[word[195:192]];
      for (int axis = 0; axis < 3; axis++) begin
        word[96 + 32 * axis +: 32] = directed_kick(word[96 + 32 * axis +: 32], factor, directed_sum[0][slot][axis],
                                                   directed_sum[1][slot][axis]);
        word[32 * axis +: 32] = word[32 * axis +: 32] + word[96 + 32 * axis +: 32];
      end
      directed_atom[slot] = word;
      expected_records[DIRECTED_ATOMS + slot] = {1'b1, 14'd0, 9'(slot), word[199:192], word[95:0]};
    end

    // B's step, whose packets are offered while B reads and clears both classes and must wait, then
    // packets of the next run, which must wait for it
    for (int axis = 0; axis < 3; axis++) next_sum[axis] = 21'd0;
    for (int index = 0; index < 3; index++) begin
      logic [47:0] force_xyz;
      force_xyz = random_force();
      push_beat(0, force_word(9'd3, force_xyz, 6'd0, 1'b0), 1'b0);
      for (int axis = 0; axis < 3; axis++) next_sum[axis] += 21'($signed(force_xyz[16 * axis +: 16]));
    end
    push_beat(0, null_packet(32'h0B), 1'b1);
    push_beat(1, null_packet(32'h0B), 1'b1);
    fast_planned = beats_accepted[0] + fast_queue.size();
    for (int index = 0; index < 2; index++) push_beat(0, force_word(9'd3, random_force(), 6'd0, 1'b0), 1'b0);

    // a timed read and a timed clear of STRAY_COUNT inside the stray flood
    while (stray_cycles.size() == 0 && cycle - start < 20000) wait_cycles(1);
    timed_read(REG_STRAY_COUNT, value, fetched);
    expected = strays_counted(0, fetched - 1);
    if (value != 16'(expected)) fail($sformatf("STRAY_COUNT read at cycle %0d is %0d, expected %0d", fetched, value,
                                               expected));
    timed_write(REG_STRAY_COUNT, 16'h0000, cleared);
    wait_idle("directed run");
    in_run = 1'b0;
    if (strays_counted(cleared, cleared) == 0) fail($sformatf("no stray was counted at the clear (cycle %0d)", cleared));
    if (strays_counted(cleared + 1, longint'(1) << 40) == 0) fail("the stray flood ended before the clear");
    expected = strays_counted(cleared, longint'(1) << 40);
    expect_register(REG_STRAY_COUNT, 16'(expected), "strays counted on and after the clear");
    $display("collisions: STRAY_COUNT read at cycle %0d, cleared at cycle %0d with %0d strays on that edge", fetched,
             cleared, strays_counted(cleared, cleared));
    if (step_index != 2) fail($sformatf("directed run sent %0d position steps, expected 2", step_index));
    if (beats_accepted[0] != fast_planned) begin
      fail($sformatf("%0d fast beats accepted, expected %0d", beats_accepted[0], fast_planned));
    end

    // unload with two credits, returned one to six cycles after their flits
    for (int slot = 0; slot < DIRECTED_ATOMS; slot++) expected_flits[1 + slot] = directed_atom[slot];
    for (int axis = 0; axis < 3; axis++) begin
      expected_flits[4][96 + 32 * axis +: 32] = directed_kick(directed_atom[3][96 + 32 * axis +: 32],
                                                              factors[directed_atom[3][195:192]], next_sum[axis], 21'd0);
    end
    expected_flits[DIRECTED_ATOMS + 1] = 256'd1 << 200;
    expected_flit_count = DIRECTED_ATOMS + 2;
    ni_out_drain_varied = 1'b1;
    received = mig_received;
    write_register(REG_COMMAND, 16'd3);
    // With returns stopped, the block must spend exactly the credits that it was granted.
    start = cycle;
    while (mig_received < received + 16 && cycle - start < 20000) wait_cycles(1);
    ni_out_frozen = 1'b1;
    wait_cycles(200);
    if (ni_out_granted_unused != 0) begin
      fail($sformatf("block sent no flit for %0d granted credits", ni_out_granted_unused));
    end
    ni_out_frozen = 1'b0;
    wait_idle("directed unload");
    wait_cycles(8);
    if (mig_index != expected_flit_count) begin
      fail($sformatf("directed unload: %0d of %0d flits seen", mig_index, expected_flit_count));
    end
    expect_register(REG_ATOM_COUNT, 16'h0000, "directed unload");
    flush_sources();
  endtask

  // A run of N = 0 on four loaded atoms with forces on both classes. It has no B, so K must leave
  // every atom as loaded (atom 0 has velocity x = -759, which a half kick would make -758).
  task automatic test_no_outer_steps();
    int failures;
    longint start;
    write_register(REG_LOG2K, 16'd0);
    write_register(REG_OUTER_STEPS, 16'd0);
    for (int index = 0; index < 6; index++) write_register(REG_CELL_LO_X + 7'(index), 16'h0000);
    for (int index = 0; index < 16; index++) write_register(REG_FACTOR_0 + 7'(index), 16'd4096);

    // load slots 0 to 3
    case_name = "no outer steps";
    for (int slot = 0; slot < 4; slot++) begin
      logic [95:0] position;
      logic [95:0] velocity;
      position = {32'(slot * 3 + 3), 32'(slot * 3 + 2), 32'(slot * 3 + 1) << 16};
      velocity = {-32'(slot + 2), 32'(slot * 5 + 7), slot == 0 ? -32'd759 : 32'(slot * 100)};
      network_flits[slot] = {16'h0A70, 32'(slot), 7'd0, 1'b0, 8'd0, velocity, position};
      expected_records[slot] = {1'b1, 14'd0, 9'(slot), 8'd0, position};
      expected_flits[slot] = network_flits[slot];
    end
    network_flits[4] = 256'd1 << 200;
    network_count = 5;
    step_total = 1;
    step_sizes[0] = 4;
    step_start[0] = 0;
    step_index = 0;
    mig_index = 0;
    ni_in_index = 0;
    expected_flit_count = 0;
    arrival_key.delete();
    write_register(REG_COMMAND, 16'd2);
    wait_idle("load for a run of N = 0");

    // P and K, with one fast packet per atom and a slow null beat
    run_mode = MODE_DIRECTED;
    run_k = 1;
    run_step = 0;
    run_start_cycle = cycle;
    in_run = 1'b1;
    write_register(REG_COMMAND, 16'd1);
    start = cycle;
    while (step_index < 1 && cycle - start < 20000) wait_cycles(8);
    for (int slot = 0; slot < 4; slot++) push_beat(0, force_word(9'(slot), {16'd2, 16'd2, 16'd2}, 6'd0, 1'b0), slot == 3);
    push_beat(1, null_packet(32'h0), 1'b1);
    wait_idle("run of N = 0");
    in_run = 1'b0;
    if (step_index != 1) fail($sformatf("run of N = 0 sent %0d position steps, expected 1", step_index));

    // every atom unloads as loaded
    failures = errors;
    expected_flits[4] = 256'd1 << 200;
    expected_flit_count = 5;
    write_register(REG_COMMAND, 16'd3);
    wait_idle("unload after a run of N = 0");
    wait_cycles(8);
    if (mig_index != expected_flit_count) begin
      fail($sformatf("unload after a run of N = 0: %0d of %0d flits seen", mig_index, expected_flit_count));
    end
    if (errors != failures) fail("a run of N = 0 changed the atoms' state words");
    flush_sources();
  endtask

  task automatic test_corners();
    idle_beats = 0;
    play_case("corners");
  endtask

  // Every atom leaves at one boundary. The interface grants its 300-flit buffer up front and
  // returns credits only when the buffer is full or our end marker is in it, so a sender that
  // miscounts its credits hangs.
  task automatic test_exodus();
    withhold_step_a = 1;
    withhold_after = 260;
    withhold_cycles = 1500;
    play_case("exodus");
    if (!withheld_done_a) fail("position stream was not withheld while arrivals were placed");
    if (ni_out_peak != ni_out_depth) begin
      fail($sformatf("interface buffer peaked at %0d flits, expected it full at %0d", ni_out_peak, ni_out_depth));
    end
  endtask

  task automatic test_ring();
    logic [15:0] answer;
    logic [15:0] answer_data;
    int not_ready;
    int second_not_ready;
    // an unnumbered node passes reads and writes on unchanged
    ring_reset(16);
    ring_frame({2'd0, 2'd0, 5'd0, REG_ID}, 16'h1234, answer, answer_data);
    if (answer[13:12] != 0 || answer_data != 16'h1234) fail("unnumbered node changed a read frame");
    ring_enumerate(16'h001D);
    // frames for other nodes and reserved operations pass unchanged
    ring_frame({2'd0, 2'd0, 5'd2, REG_ID}, 16'h4321, answer, answer_data);
    if (answer[13:12] != 0 || answer_data != 16'h4321) fail("node changed a read frame for another node");
    ring_frame({2'd3, 2'd0, 5'(node_number), REG_ID}, 16'h5555, answer, answer_data);
    if (answer[13:12] != 0 || answer_data != 16'h5555) fail("node changed a reserved operation");
    // a read is not ready until fetched, then done
    ring_frame(ring_header(0, REG_ID), 16'h0, answer, answer_data);
    if (answer[13:12] != 2'd2) fail($sformatf("first read of ID answered status %0d, expected not ready", answer[13:12]));
    expect_register(REG_ID, 16'h5049, "ID");
    // back-to-back writes to one register: the second waits, and the core applies them in ring order
    ring_frame(ring_header(1, REG_FACTOR_0 + 7'd7), 16'h1111, answer, answer_data);
    if (answer[13:12] != 2'd1) fail($sformatf("first of two writes answered status %0d", answer[13:12]));
    ring_write(REG_FACTOR_0 + 7'd7, 16'h2222, second_not_ready);
    if (second_not_ready == 0) fail("second back-to-back write was not answered not ready");
    expect_register(REG_FACTOR_0 + 7'd7, 16'h2222, "back-to-back writes");
    // unlisted and read-only addresses
    write_register(7'h20, 16'hFFFF);
    expect_register(7'h20, 16'h0000, "unlisted address");
    write_register(REG_ID, 16'h0000);
    expect_register(REG_ID, 16'h5049, "ID after a write");
    write_register(REG_LOG2K, 16'hFFFF);
    expect_register(REG_LOG2K, 16'h0003, "LOG2K width");
    ring_write(REG_FACTOR_0 + 7'd7, 16'h0000, not_ready);
    play_case("ring");
    test_ring_reads();
  endtask

  // Interleaved ring accesses

  localparam int READ_ATTEMPTS = 4;
  localparam int HOLD_RING_CYCLES = 1024;
  localparam logic [6:0] REG_FACTOR_2 = REG_FACTOR_0 + 7'd2;
  localparam logic [6:0] REG_FACTOR_11 = REG_FACTOR_0 + 7'd11;

  // Two accesses of this node in turn, a header every spacing ring cycles on the master's own
  // schedule. Access 0 is a read, sent again until it is answered done. With stream clear, access 1
  // is a read handled the same way; with stream set, it is a write sent at every turn of its own,
  // with a new value each time, until the read is done. value_b is then the last value written.
  task automatic ring_interleave(input logic [15:0] header_a, input logic [15:0] header_b, input logic [15:0] data_b,
                                 input int spacing, input bit stream, output int attempts_a, output int attempts_b,
                                 output logic [15:0] value_a, output logic [15:0] value_b, output int writes_done);
    logic [15:0] header [2];
    logic [15:0] data [2];
    logic [15:0] value [2];
    int attempts [2];
    bit done [2];
    int sent [$];
    logic [15:0] sent_data [$];
    int turn;
    int tick;
    bit send;
    bit data_next;
    logic [15:0] data_word;
    header[0] = header_a;
    header[1] = header_b;
    data[0] = 16'h0;
    data[1] = data_b;
    done = '{default: 1'b0};
    attempts = '{default: 0};
    value = '{default: 16'h0};
    writes_done = 0;
    data_next = 1'b0;
    data_word = 16'h0;
    tick = 0;
    ring_return.delete();
    // Frames still on the ring at the time limit are collected before the task returns.
    while (((!done[0] || (!stream && !done[1])) && tick < 64 * spacing || sent.size() > 0 || data_next)
           && tick < 64 * spacing + 64) begin
      @(negedge ring_clk);

      // answers
      while (ring_return.size() >= 2 && sent.size() > 0) begin
        logic [15:0] answer;
        logic [15:0] answer_data;
        logic [15:0] frame_data;
        int which;
        answer = ring_return.pop_front();
        answer_data = ring_return.pop_front();
        which = sent.pop_front();
        frame_data = sent_data.pop_front();
        if (answer[15:14] != header[which][15:14] || answer[11:0] != header[which][11:0]) begin
          fail($sformatf("interleaved frame %h came back as %h", header[which], answer));
        end
        if (answer[13:12] == 2'd1) begin
          done[which] = 1'b1;
          value[which] = stream && which == 1 ? frame_data : answer_data;
          if (stream && which == 1) writes_done++;
        end else if (answer[13:12] != 2'd2) begin
          fail($sformatf("interleaved access %h answered status %0d", header[which], answer[13:12]));
        end
      end

      // next word
      turn = (tick / spacing) % 2;
      send = tick % spacing == 0 && tick < 64 * spacing && !done[0];
      if (turn == 1 && !stream) send = tick % spacing == 0 && tick < 64 * spacing && !done[1];
      if (data_next) begin
        ring_in_data = data_word;
        data_next = 1'b0;
      end else if (send) begin
        data_word = stream && turn == 1 ? data[1] + 16'(attempts[1]) : data[turn];
        ring_in_valid = 1'b1;
        ring_in_data = header[turn];
        data_next = 1'b1;
        sent.push_back(turn);
        sent_data.push_back(data_word);
        attempts[turn]++;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
      tick++;
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    if (sent.size() > 0) fail($sformatf("%0d interleaved frames did not come back", sent.size()));
    if (!done[0] || (!stream && !done[1])) begin
      fail($sformatf("interleaved accesses %h and %h, a frame every %0d ring cycles: not done after %0d and %0d attempts",
                     header[0], header[1], spacing, attempts[0], attempts[1]));
    end
    attempts_a = attempts[0];
    attempts_b = attempts[1];
    value_a = value[0];
    value_b = value[1];
  endtask

  // Reads of two registers in turn, and a read between writes, each read done within READ_ATTEMPTS
  // attempts; then the edges of the held value: a read of another address waits for it, a write leaves
  // it alone, and an abandoned one is dropped after HOLD_RING_CYCLES ring cycles.
  task automatic test_ring_reads();
    logic [15:0] read_a;
    logic [15:0] value [2];
    logic [15:0] answer;
    logic [15:0] answer_data;
    int attempts [2];
    int most_attempts;
    int writes_done;
    int not_ready;
    realtime fetched;
    realtime collected;
    write_register(REG_FACTOR_2, 16'h2A5C);
    write_register(REG_FACTOR_11, 16'hB1E7);

    // two reads in turn
    read_a = ring_header(0, REG_FACTOR_2);
    most_attempts = 0;
    for (int spacing = 2; spacing <= 16; spacing++) begin
      ring_interleave(read_a, ring_header(0, REG_FACTOR_11), 16'h0, spacing, 1'b0, attempts[0], attempts[1], value[0],
                      value[1], writes_done);
      most_attempts = attempts[0] > most_attempts ? attempts[0] : most_attempts;
      most_attempts = attempts[1] > most_attempts ? attempts[1] : most_attempts;
      if (attempts[0] > READ_ATTEMPTS || attempts[1] > READ_ATTEMPTS) begin
        fail($sformatf("reads of FACTOR_2 and FACTOR_11 in turn, a frame every %0d ring cycles: %0d and %0d attempts",
                       spacing, attempts[0], attempts[1]));
      end else if (value[0] !== 16'h2A5C || value[1] !== 16'hB1E7) begin
        fail($sformatf("reads of FACTOR_2 and FACTOR_11 in turn, a frame every %0d ring cycles: read %h and %h",
                       spacing, value[0], value[1]));
      end
    end

    // a read between writes
    for (int turn = 0; turn < 3; turn++) begin
      logic [6:0] target;
      int spacing;
      spacing = 6 + 3 * turn;
      target = REG_CELL_LO_X + 7'(2 * turn + turn % 2);
      ring_interleave(read_a, ring_header(1, target), 16'(16'h4100 * (turn + 1)), spacing, 1'b1, attempts[0], attempts[1],
                      value[0], value[1], writes_done);
      most_attempts = attempts[0] > most_attempts ? attempts[0] : most_attempts;
      if (attempts[0] > READ_ATTEMPTS || value[0] !== 16'h2A5C) begin
        fail($sformatf("read of FACTOR_2 between writes to %h, a frame every %0d ring cycles: %0d attempts, read %h",
                       target, spacing, attempts[0], value[0]));
      end
      if (writes_done == 0) fail($sformatf("no write to %h done between reads of FACTOR_2", target));
      else expect_register(target, value[1], "last write done between reads");
    end

    // a read of another address waits for the held value and starts no fetch
    ring_frame(read_a, 16'h0, answer, answer_data);
    if (answer[13:12] != 2'd2) fail($sformatf("first read of FACTOR_2 answered status %0d", answer[13:12]));
    repeat (20) @(posedge ring_clk);
    ring_frame(ring_header(0, REG_FACTOR_11), 16'h0, answer, answer_data);
    if (answer[13:12] != 2'd2) fail("read of FACTOR_11 while FACTOR_2 is held was answered done");
    repeat (20) @(posedge ring_clk);
    ring_frame(read_a, 16'h0, answer, answer_data);
    if (answer[13:12] != 2'd1 || answer_data !== 16'h2A5C) begin
      fail($sformatf("held read of FACTOR_2 after a read of FACTOR_11: status %0d, value %h", answer[13:12], answer_data));
    end

    // a write while a value is held is applied, and one to the held address leaves the value as fetched
    ring_frame(read_a, 16'h0, answer, answer_data);
    if (answer[13:12] != 2'd2) fail($sformatf("read of FACTOR_2 before the writes answered status %0d", answer[13:12]));
    repeat (20) @(posedge ring_clk);
    ring_frame(ring_header(1, REG_CELL_LO_X + 7'd1), 16'h5A5A, answer, answer_data);
    if (answer[13:12] != 2'd1) fail($sformatf("write to CELL_HI_X while a value is held answered status %0d", answer[13:12]));
    repeat (20) @(posedge ring_clk);
    ring_frame(ring_header(1, REG_FACTOR_2), 16'h2A5D, answer, answer_data);
    if (answer[13:12] != 2'd1) fail($sformatf("write to the held FACTOR_2 answered status %0d", answer[13:12]));
    repeat (20) @(posedge ring_clk);
    ring_frame(read_a, 16'h0, answer, answer_data);
    if (answer[13:12] != 2'd1 || answer_data !== 16'h2A5C) begin
      fail($sformatf("held read of FACTOR_2 after a write to it: status %0d, value %h, expected %h as fetched",
                     answer[13:12], answer_data, 16'h2A5C));
    end
    expect_register(REG_FACTOR_2, 16'h2A5D, "FACTOR_2 written while held");
    expect_register(REG_CELL_LO_X + 7'd1, 16'h5A5A, "CELL_HI_X written while a value was held");

    // an abandoned read holds the node for HOLD_RING_CYCLES ring cycles
    ring_frame(read_a, 16'h0, answer, answer_data);
    fetched = $realtime;
    collected = 0.0;
    for (int attempt = 0; attempt < 400 && collected == 0.0; attempt++) begin
      ring_frame(ring_header(0, REG_FACTOR_11), 16'h0, answer, answer_data);
      if (answer[13:12] == 2'd1) begin
        collected = $realtime;
        if (answer_data !== 16'hB1E7) fail($sformatf("FACTOR_11 read %h after the hold ended", answer_data));
      end
    end
    if (collected == 0.0) begin
      fail("read of FACTOR_11 not done after an abandoned read of FACTOR_2");
    end else if (collected - fetched < HOLD_RING_CYCLES * 4.0 || collected - fetched > (HOLD_RING_CYCLES + 40) * 4.0) begin
      fail($sformatf("read of FACTOR_11 done %0d ring cycles after an abandoned read of FACTOR_2, expected %0d to %0d",
                     int'((collected - fetched) / 4.0), HOLD_RING_CYCLES, HOLD_RING_CYCLES + 40));
    end
    $display("ring reads: at most %0d attempts a read; FACTOR_11 done %0d ring cycles after an abandoned read",
             most_attempts, int'((collected - fetched) / 4.0));
    ring_read(REG_FACTOR_2, value[0], not_ready);
    if (not_ready == 0 || value[0] !== 16'h2A5D) begin
      fail($sformatf("FACTOR_2 after its held value was dropped: %0d not ready, read %h", not_ready, value[0]));
    end
  endtask

  // Migration counts

  // Both counts against their expected values, and ATOM_COUNT against them from base, its value at the
  // last clear of both counts.
  task automatic expect_counts(input logic [15:0] base, input logic [15:0] arrive, input logic [15:0] leave,
                               input string where);
    logic [15:0] atoms;
    logic [15:0] arrived;
    logic [15:0] left;
    read_register(REG_ATOM_COUNT, atoms);
    read_register(REG_ARRIVE_COUNT, arrived);
    read_register(REG_LEAVE_COUNT, left);
    if (arrived !== arrive || left !== leave) begin
      fail($sformatf("%s: ARRIVE_COUNT %h and LEAVE_COUNT %h, expected %h and %h", where, arrived, left, arrive,
                     leave));
    end
    if (16'(atoms - base) !== 16'(arrived - left)) begin
      fail($sformatf("%s: ATOM_COUNT went from %h to %h, but ARRIVE_COUNT - LEAVE_COUNT is %h", where, base, atoms,
                     16'(arrived - left)));
    end
  endtask

  task automatic clear_counts(input string where);
    write_register(REG_LEAVE_COUNT, 16'($urandom));
    write_register(REG_ARRIVE_COUNT, 16'($urandom));
    expect_register(REG_LEAVE_COUNT, 16'h0000, where);
    expect_register(REG_ARRIVE_COUNT, 16'h0000, where);
  endtask

  // Loads and unloads of the testbench's own atoms. Into an empty cell atom i takes slot i, so an unload
  // returns them in load order.
  task automatic start_load(input int count);
    for (int index = 0; index < count; index++) network_flits[index] = count_atoms[index];
    network_flits[count] = 256'd1 << 200;
    network_count = count + 1;
    ni_in_index = 0;
    write_register(REG_COMMAND, 16'd2);
  endtask

  task automatic count_load(input int count);
    start_load(count);
    wait_idle("load");
  endtask

  task automatic start_unload(input int count);
    for (int index = 0; index < count; index++) expected_flits[index] = count_atoms[index];
    expected_flits[count] = 256'd1 << 200;
    expected_flit_count = count + 1;
    mig_index = 0;
    leave_edges.delete();
    write_register(REG_COMMAND, 16'd3);
  endtask

  task automatic count_unload(input int count, input string where);
    start_unload(count);
    wait_idle(where);
    wait_cycles(8);
    if (mig_index != count + 1) fail($sformatf("%s: %0d of %0d flits seen", where, mig_index, count + 1));
  endtask

  function automatic int leaves_before(input longint at);
    int count;
    count = 0;
    foreach (leave_edges[index]) begin
      if (leave_edges[index] < at) count++;
    end
    return count;
  endfunction

  function automatic bit leave_on(input longint at);
    foreach (leave_edges[index]) begin
      if (leave_edges[index] == at) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Timed fetches and clears of LEAVE_COUNT through unloads of a full cell, until a fetch has met a
  // counted flit on its clk edge and another on the edge after one, and a clear has met one. The clears
  // are dropped, because the block is busy.
  task automatic leave_edge_test();
    int fetch_hits;
    int after_hits;
    int clear_hits;
    int fetches;
    int clears;
    fetch_hits = 0;
    after_hits = 0;
    clear_hits = 0;
    fetches = 0;
    clears = 0;
    for (int round = 0; round < 4 && (fetch_hits == 0 || after_hits == 0 || clear_hits == 0); round++) begin
      count_load(512);
      clear_counts("before a timed unload");
      start_unload(512);
      // Stop well before the last flit, so that every clear meets a busy block.
      while (mig_index < 440) begin
        logic [15:0] value;
        logic [15:0] status;
        longint acted;
        // Let the STATUS write cross first, or the fetch is answered not ready and starts late.
        repeat (8) @(posedge ring_clk);
        timed_read(REG_LEAVE_COUNT, value, acted);
        fetches++;
        if (leave_on(acted)) fetch_hits++;
        else if (leave_on(acted - 1)) after_hits++;
        if (value !== 16'(leaves_before(acted))) begin
          fail($sformatf("LEAVE_COUNT fetched at cycle %0d is %0d, expected %0d", acted, value, leaves_before(acted)));
        end
        timed_write(REG_LEAVE_COUNT, 16'($urandom), acted);
        clears++;
        if (leave_on(acted)) clear_hits++;
        read_register(REG_STATUS, status);
        if (status[5:4] != 2'b10 || !status[0]) begin
          fail($sformatf("STATUS reads %h after a write to LEAVE_COUNT in an unload, expected busy and write_dropped",
                         status));
        end
        write_register(REG_STATUS, 16'h0020);
      end
      wait_idle("timed unload");
      wait_cycles(8);
      if (mig_index != 513) fail($sformatf("timed unload: %0d of 513 flits seen", mig_index));
      expect_counts(16'd512, 16'd0, 16'd512, "after a timed unload");
    end
    $display("counts: %0d fetches of LEAVE_COUNT, %0d on a counted flit and %0d on the edge after one", fetches,
             fetch_hits, after_hits);
    $display("counts: %0d dropped clears of LEAVE_COUNT, %0d on a counted flit", clears, clear_hits);
    if (fetch_hits == 0) fail("no fetch of LEAVE_COUNT met a counted flit");
    if (after_hits == 0) fail("no fetch of LEAVE_COUNT came on the edge after a counted flit");
    if (clear_hits == 0) fail("no write to LEAVE_COUNT met a counted flit");
  endtask

  function automatic longint edge_now();
    longint period_ps;
    period_ps = longint'(clk_period_ns * 1000.0 + 0.5);
    return (longint'($realtime * 1000.0) - (period_ps - period_ps / 2)) / period_ps;
  endfunction

  // The clocks are fixed, so the clk edge on which a timed access acts is known before it starts. Returns
  // the falling ring_clk edge to start on and that clk edge, which is at or after earliest and at least
  // 100 ps clear of the ring edge that samples the access.
  task automatic plan_access(input bit write, input longint earliest, output longint start_ps, output longint target);
    longint period_ps;
    longint low_ps;
    longint sample_ps;
    longint first;
    period_ps = longint'(clk_period_ns * 1000.0 + 0.5);
    low_ps = period_ps - period_ps / 2;
    start_ps = longint'($realtime * 1000.0) + 1500;
    start_ps = 5300 + 4000 * ((start_ps - 5300 + 3999) / 4000);
    forever begin
      sample_ps = start_ps + (write ? 6000 : 2000);
      first = (sample_ps - low_ps) / period_ps + 1;
      target = first + 2;
      if (sample_ps - (low_ps + (first - 1) * period_ps) >= 100 && low_ps + first * period_ps - sample_ps >= 100
          && target >= earliest) begin
        break;
      end
      start_ps += 4000;
    end
  endtask

  // Arrivals in a run, one per boundary into a known slot, with no atom leaving. Zero forces sent to
  // that slot on the fast stream are discarded before the arrival's write and added from it, so the
  // rise in STRAY_COUNT gives the clk edge that counts the arrival. The first boundary measures the
  // cycles from a flit on mig_in_valid to that edge, and the later ones send their arrival so that it
  // is counted on the edge of a timed fetch, or one edge before or after it, or on the edge of a timed
  // clear (dropped, since the run is busy).
  localparam int QUIET_BOUNDARIES = 7;
  localparam bit QUIET_FETCH [2:QUIET_BOUNDARIES] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1};
  localparam int QUIET_OFFSET [2:QUIET_BOUNDARIES] = '{0, 0, 1, 0, -1, 0};

  task automatic arrive_edge_test();
    localparam int ATOMS = 16;
    localparam int BOUNDARIES = QUIET_BOUNDARIES;
    longint lead;
    longint start;
    logic [15:0] strays_before;
    int fetch_hits;
    int after_hits;
    int clear_hits;
    for (int index = 0; index < 6; index++) write_register(REG_CELL_LO_X + 7'(index), 16'h0000);
    count_load(ATOMS);
    clear_counts("before the quiet run");
    write_register(REG_STRAY_COUNT, 16'h0000);

    // expected steps and links
    case_name = "quiet run";
    record_total = 0;
    for (int step = 0; step <= BOUNDARIES; step++) begin
      step_start[step] = record_total;
      step_sizes[step] = 32'(ATOMS + step);
      for (int slot = 0; slot < ATOMS + step; slot++) begin
        expected_records[record_total] = {1'b1, 14'd0, 9'(slot), count_atoms[slot][199:192], count_atoms[slot][95:0]};
        record_total++;
      end
    end
    step_total = BOUNDARIES + 1;
    for (int boundary = 1; boundary <= BOUNDARIES; boundary++) begin
      network_flits[2 * boundary - 2] = count_atoms[ATOMS + boundary - 1];
      network_flits[2 * boundary - 1] = 256'd1 << 200;
      expected_flits[boundary - 1] = 256'd1 << 200;
    end
    network_count = 0;
    ni_in_index = 0;
    expected_flit_count = BOUNDARIES;
    mig_index = 0;
    step_index = 0;
    clear_step();

    // run
    write_register(REG_LOG2K, 16'd0);
    write_register(REG_OUTER_STEPS, 16'(BOUNDARIES));
    run_mode = MODE_QUIET;
    run_k = 1;
    run_step = 0;
    run_start_cycle = cycle;
    fast_delivery = 0;
    slow_delivery = 0;
    previous_got = '{default: 1'b0};
    in_run = 1'b1;
    write_register(REG_COMMAND, 16'd1);
    lead = 0;
    strays_before = 16'h0000;
    fetch_hits = 0;
    after_hits = 0;
    clear_hits = 0;
    for (int boundary = 1; boundary <= BOUNDARIES; boundary++) begin
      logic [15:0] strays_now;
      logic [15:0] value;
      logic [15:0] status;
      longint acted;
      longint counted;
      longint target;
      longint start_ps;
      int strays;
      bit fetch;
      int offset;
      fetch = boundary > 1 && QUIET_FETCH[boundary];
      offset = boundary > 1 ? QUIET_OFFSET[boundary] : 0;
      start = cycle;
      while (mig_index < boundary && cycle - start < 20000) wait_cycles(1);
      tracked_slot = ATOMS + boundary - 1;
      tracked_edges.delete();
      for (int index = 0; index < (boundary == 1 ? 300 : 2 * lead + 120); index++) begin
        push_beat(0, force_word(9'(tracked_slot), 48'd0, 6'd0, 1'b0), 1'b0);
      end
      acted = -1;
      target = -1;
      if (boundary == 1) begin
        network_count = 2;
      end else begin
        plan_access(!fetch, edge_now() + lead + 5, start_ps, target);
        ni_in_not_before = target - offset - lead - 1;
        network_count = 2 * boundary;
        #(real'(start_ps - longint'($realtime * 1000.0) - 1000) / 1000.0);
        if (fetch) timed_read(REG_ARRIVE_COUNT, value, acted);
        else timed_write(REG_ARRIVE_COUNT, 16'($urandom), acted);
      end
      start = cycle;
      while (step_index <= boundary && cycle - start < 20000) wait_cycles(8);

      // the arrival's edge from the zero forces that were discarded
      read_register(REG_STRAY_COUNT, strays_now);
      strays = int'(16'(strays_now - strays_before));
      strays_before = strays_now;
      counted = -1;
      if (strays == 0 || strays >= tracked_edges.size()) begin
        fail($sformatf("boundary %0d: %0d of %0d zero forces discarded, so they do not bracket the arrival", boundary,
                       strays, tracked_edges.size()));
      end else if (tracked_edges[strays] != tracked_edges[strays - 1] + 1) begin
        fail($sformatf("boundary %0d: a gap in the zero forces at the arrival", boundary));
      end else begin
        counted = tracked_edges[strays];
      end
      if (boundary == 1) begin
        lead = counted < 0 ? 0 : counted - ni_in_sent_edge;
        $display("counts: an arrival on mig_in_valid at cycle %0d is counted at cycle %0d", ni_in_sent_edge, counted);
      end else if (fetch) begin
        if (counted == acted) fetch_hits++;
        if (counted == acted - 1) after_hits++;
        if (value !== 16'(boundary - 1 + int'(counted < acted))) begin
          fail($sformatf("ARRIVE_COUNT fetched at cycle %0d is %0d with the arrival counted at cycle %0d", acted, value,
                         counted));
        end
      end else begin
        if (counted == acted) clear_hits++;
        expect_register(REG_ARRIVE_COUNT, 16'(boundary),
                        $sformatf("write to ARRIVE_COUNT in the run at cycle %0d", acted));
        read_register(REG_STATUS, status);
        if (status[5:4] != 2'b10) fail($sformatf("STATUS reads %h after a write to ARRIVE_COUNT in a run", status));
        write_register(REG_STATUS, 16'h0020);
      end
      if (boundary > 1) begin
        $display("counts: boundary %0d, %s at cycle %0d (aimed at %0d), arrival counted at %0d", boundary,
                 fetch ? "fetch" : "clear", acted, target, counted);
      end
    end
    start = cycle;
    while (step_index < step_total && cycle - start < 20000) wait_cycles(8);
    wait_idle("quiet run");
    in_run = 1'b0;
    tracked_slot = -1;
    ni_in_not_before = 0;
    if (step_index != step_total) fail($sformatf("quiet run: %0d of %0d position steps", step_index, step_total));
    if (mig_index != BOUNDARIES) fail($sformatf("quiet run: %0d of %0d end markers", mig_index, BOUNDARIES));
    expect_counts(16'(ATOMS), 16'(BOUNDARIES), 16'd0, "after the quiet run");
    if (fetch_hits == 0) fail("no fetch of ARRIVE_COUNT met a counted arrival");
    if (after_hits == 0) fail("no fetch of ARRIVE_COUNT came on the edge after a counted arrival");
    if (clear_hits == 0) fail("no write to ARRIVE_COUNT met a counted arrival");
  endtask

  // A ring reset alone, in an unload and while idle, leaves the counts alone.
  task automatic ring_reset_counts(input int atoms, input logic [15:0] base, input logic [15:0] arrive);
    longint start;
    start_unload(atoms);
    start = cycle;
    while (mig_index < 6 && cycle - start < 20000) wait_cycles(1);
    ring_reset(16);
    first_enumerate(16'h0007);
    wait_idle("unload with a ring reset");
    wait_cycles(8);
    if (mig_index != atoms + 1) fail($sformatf("unload with a ring reset: %0d of %0d flits", mig_index, atoms + 1));
    expect_counts(base, arrive, 16'(atoms), "ring reset in an unload");
    ring_reset(16);
    first_enumerate(16'h000B);
    expect_counts(base, arrive, 16'(atoms), "ring reset while idle");
  endtask

  // Core resets in an unload and in a load, with the accesses in the first cycles after the first.
  task automatic core_reset_counts();
    logic [15:0] answer;
    logic [15:0] answer_data;
    longint start;
    count_load(64);
    start_unload(64);
    start = cycle;
    while (mig_index < 12 && cycle - start < 20000) wait_cycles(1);
    first_access_probe = 1'b1;
    core_reset(64);
    first_access_probe = 1'b0;
    ring_frame(ring_header(0, REG_LEAVE_COUNT), 16'h0, answer, answer_data);
    if (answer[13:12] != 2'd2) begin
      fail($sformatf("read of LEAVE_COUNT in the first ring cycle after the core reset answered status %0d",
                     answer[13:12]));
    end
    expect_core_reset_state("core reset in an unload");
    flush_sources();

    start_load(64);
    start = cycle;
    while (ni_in_index < 24 && cycle - start < 20000) wait_cycles(1);
    core_reset(64);
    expect_core_reset_state("core reset in a load");

    // neither the atom offered in the first cycle nor the cut load is counted later
    count_load(8);
    expect_counts(16'd0, 16'd8, 16'd0, "first load after the core resets");
    count_unload(8, "first unload after the core resets");
    expect_counts(16'd0, 16'd8, 16'd8, "first unload after the core resets");
  endtask

  // 128 loads and unloads of a full cell take both counts through 0xFFFF to zero.
  task automatic count_wrap();
    clear_counts("before the wrap");
    for (int pair = 0; pair < 128; pair++) begin
      count_load(512);
      expect_counts(16'd0, 16'(512 * (pair + 1)), 16'(512 * pair), $sformatf("load %0d of the wrap", pair + 1));
      count_unload(512, "wrap");
      expect_counts(16'd0, 16'(512 * (pair + 1)), 16'(512 * (pair + 1)), $sformatf("unload %0d of the wrap", pair + 1));
    end
  endtask

  task automatic test_counts();
    longint start;
    for (int index = 0; index < 512; index++) begin
      count_atoms[index] = {16'hC0DE, 32'(index), 7'($urandom), 1'b0, 8'($urandom), 96'd0, $urandom, $urandom, $urandom};
    end
    start = cycle;
    play_case("counts_migration");
    $display("counts: migration case %0d cycles", cycle - start);
    clear_counts("clear while idle");
    expect_counts(16'd0, 16'd0, 16'd0, "clear while idle");

    start = cycle;
    leave_edge_test();
    $display("counts: LEAVE_COUNT edges %0d cycles", cycle - start);
    start = cycle;
    arrive_edge_test();
    $display("counts: ARRIVE_COUNT edges %0d cycles", cycle - start);
    start = cycle;
    ring_reset_counts(16 + QUIET_BOUNDARIES, 16'd16, 16'(QUIET_BOUNDARIES));
    core_reset_counts();
    $display("counts: resets %0d cycles", cycle - start);

    start = cycle;
    count_wrap();
    $display("counts: wrap %0d cycles", cycle - start);
  endtask

  // Collision counts, and the runs that must hit each collision at least once
  function automatic void require_hits(input string what, input longint count);
    if (count == 0) fail($sformatf("collision never hit: %s", what));
  endfunction

  function automatic void report_collisions();
    $display("same slot 1/2/3 cycles apart: fast %0d/%0d/%0d, slow %0d/%0d/%0d; both streams %0d",
             same_slot_hits[0][1], same_slot_hits[0][2], same_slot_hits[0][3], same_slot_hits[1][1],
             same_slot_hits[1][2], same_slot_hits[1][3], cross_slot_hits);
    $display("waits for a pass: fast %0d, slow %0d; slow packets during KD %0d", pass_wait_cycles[0],
             pass_wait_cycles[1], inner_slow_packets);
    $display("arrivals into vacated slots %0d; credits counted as one is spent %0d; flits in as a credit goes out %0d",
             arrival_reuse_hits, credit_spend_hits, receive_meet_hits);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    forget_taken();
    for (int force_class = 0; force_class < 2; force_class++) begin
      for (int distance = 0; distance < 4; distance++) same_slot_hits[force_class][distance] = 0;
    end
    ring_trace = $test$plusargs("ring_trace");
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    case (test_name)
      "workload": watchdog_limit = 250000;
      "reset_random": watchdog_limit = 200000;
      "counts": watchdog_limit = 1600000;
      default: watchdog_limit = 120000;
    endcase
    if (test_name == "exodus") begin
      ni_out_depth = 300;
      ni_out_batch = 1'b1;
    end
    // Tight credits, so that a credit the block takes while in reset shows as a flit sent without one
    if (test_name == "reset_traffic" || test_name == "reset_ports") begin
      ni_out_depth = 1;
      ni_out_drain_interval = 9;
    end
    if (test_name == "collisions") ni_out_depth = 2;
    start_bench(test_name == "reset_random" || test_name == "reset_ports");
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "migration": test_migration();
      "reset_traffic": test_reset_traffic();
      "reset_random": test_reset_random();
      "corners": test_corners();
      "ring": test_ring();
      "exodus": test_exodus();
      "reset_ports": test_reset_ports();
      "collisions": begin
        test_no_outer_steps();
        test_collisions();
      end
      "counts": test_counts();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    report_collisions();
    case (test_name)
      "workload": begin
        for (int distance = 1; distance <= 3; distance++) begin
          require_hits($sformatf("fast packets to one slot %0d cycles apart", distance), same_slot_hits[0][distance]);
          require_hits($sformatf("slow packets to one slot %0d cycles apart", distance), same_slot_hits[1][distance]);
        end
        require_hits("fast and slow packets to one slot in one cycle", cross_slot_hits);
        require_hits("an arrival into the slot of an atom that left at the same boundary", arrival_reuse_hits);
        require_hits("a flit arriving in the cycle in which a credit is granted", receive_meet_hits);
      end
      "backpressure", "migration": begin
        require_hits("fast packets waiting for the pass that reads them", pass_wait_cycles[0]);
        require_hits("slow packets taken during a KD pass", inner_slow_packets);
        require_hits("an arrival into the slot of an atom that left at the same boundary", arrival_reuse_hits);
      end
      "exodus": require_hits("a credit counted in the cycle in which another is spent", credit_spend_hits);
      "collisions": begin
        for (int distance = 1; distance <= 3; distance++) begin
          require_hits($sformatf("fast packets to one slot %0d cycles apart", distance), same_slot_hits[0][distance]);
          require_hits($sformatf("slow packets to one slot %0d cycles apart", distance), same_slot_hits[1][distance]);
        end
        require_hits("fast and slow packets to one slot in one cycle", cross_slot_hits);
        require_hits("fast packets waiting for the pass that reads them", pass_wait_cycles[0]);
        require_hits("a credit counted in the cycle in which another is spent", credit_spend_hits);
      end
      default: ;
    endcase
    finishing = 1'b1;
    if (stall_cycles[0] + stall_cycles[1] != 0) begin
      fail($sformatf("force streams stalled inside a step for %0d cycles", stall_cycles[0] + stall_cycles[1]));
    end
    $display("%s: %0d cycles, %0d position beats, %0d migration flits", test_name, cycle, position_beats,
             mig_received);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d checks failed", test_name, errors);
    $finish;
  end

endmodule
