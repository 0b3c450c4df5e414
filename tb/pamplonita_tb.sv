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

  always @(posedge clk) begin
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
    slow_now = slow_due();
    if ((run_mode & MODE_SCALING) != 0) begin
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
          && !(network_flits[ni_in_index][200] && ni_markers_in_buffer > 0)) begin
        next_mig_in_valid = 1'b1;
        next_mig_in_data = network_flits[ni_in_index];
        ni_sent_marker.push_back(network_flits[ni_in_index][200]);
        if (network_flits[ni_in_index][200]) ni_markers_in_buffer++;
        ni_in_index++;
        ni_in_credits--;
      end else begin
        next_mig_in_valid = 1'b0;
        next_mig_in_data = '0;
      end

      // Departures: credits are granted 16 cycles after our own reset, then one per flit drained
      if (mig_out_valid && rst_n) network_receive(mig_out_data);
      if (ni_out_grant_delay > 0) begin
        ni_out_grant_delay--;
        if (ni_out_grant_delay == 0) ni_out_to_grant = ni_out_depth;
      end
      if (ni_out_batch && ni_out_held >= ni_out_depth) ni_out_draining = 1'b1;
      if (ni_out_held > 0 && (!ni_out_batch || ni_out_draining)) begin
        ni_out_drain_timer++;
        if (ni_out_drain_timer >= ni_out_drain_interval) begin
          ni_out_drain_timer = 0;
          ni_out_held--;
          ni_out_to_grant++;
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

  // Resets

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    in_run = 1'b0;
    repeat (length) @(negedge clk);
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
        repeat (64) @(negedge clk);
        rst_n = 1'b1;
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
    expect_register(REG_LOG2K, 16'h0000, where);
    expect_register(REG_OUTER_STEPS, 16'h0000, where);
    expect_register(REG_CELL_LO_X, 16'h0000, where);
    expect_register(REG_FACTOR_0 + 7'd15, 16'h0000, where);
  endtask

  // Case player

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int index = 0; index < 4; index++) script[index] = 32'h0;
    $readmemh({folder, "script.hex"}, script);
    $readmemh({folder, "network.hex"}, network_flits);
    $readmemh({folder, "migration.hex"}, expected_flits);
    $readmemh({folder, "steps.hex"}, step_sizes);
    $readmemh({folder, "positions.hex"}, expected_records);
    network_count = int'(script[0]);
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
    ni_reset_skew = 2;
    play_case("reset_traffic_cut");
    cut = mig_received + 3;
    while (mig_received < cut && cycle < watchdog_limit) wait_cycles(1);
    // core reset in mid-migration, with a ring access during the reset
    @(negedge clk);
    rst_n = 1'b0;
    in_run = 1'b0;
    repeat (40) @(negedge clk);
    ring_frame(ring_header(0, REG_STATUS), 16'h0, answer, answer_data);
    if (answer[13:12] != 2'd2) fail($sformatf("ring read during core reset answered status %0d", answer[13:12]));
    repeat (64) @(negedge clk);
    rst_n = 1'b1;
    // access in the first cycle after the reset
    idle_beats = beats_accepted[0] + beats_accepted[1];
    push_beat(0, null_packet(32'h1), 1'b0);
    push_beat(1, null_packet(32'h2), 1'b0);
    expect_core_reset_state("after core reset in migration");
    wait_cycles(200);
    if (ni_in_credits != 4) fail($sformatf("after reset the interface holds %0d credits, expected 4", ni_in_credits));
    play_case("reset_traffic");
  endtask

  // A ring write crossing to the core, cut by a reset after offset cycles of the chosen clock.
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
    for (int offset = 0; offset < 16; offset++) transfer_reset(2, offset);
    play_case("reset_traffic");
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
    write_register(7'h0E, 16'hFFFF);
    expect_register(7'h0E, 16'h0000, "unlisted address");
    write_register(REG_ID, 16'h0000);
    expect_register(REG_ID, 16'h5049, "ID after a write");
    write_register(REG_LOG2K, 16'hFFFF);
    expect_register(REG_LOG2K, 16'h0003, "LOG2K width");
    ring_write(REG_FACTOR_0 + 7'd7, 16'h0000, not_ready);
    play_case("ring");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    ring_trace = $test$plusargs("ring_trace");
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    case (test_name)
      "workload": watchdog_limit = 250000;
      "reset_random": watchdog_limit = 200000;
      default: watchdog_limit = 120000;
    endcase
    if (test_name == "exodus") begin
      ni_out_depth = 300;
      ni_out_batch = 1'b1;
    end
    start_bench(test_name == "reset_random");
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "migration": test_migration();
      "reset_traffic": test_reset_traffic();
      "reset_random": test_reset_random();
      "corners": test_corners();
      "ring": test_ring();
      "exodus": test_exodus();
      default: fail($sformatf("unknown test %s", test_name));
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
