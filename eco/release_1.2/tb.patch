--- a/tb/pamplonita_tb.sv
+++ b/tb/pamplonita_tb.sv
@@ -241,6 +241,14 @@
   bit ni_out_frozen = 1'b0;
   bit ni_out_drain_varied = 1'b0;
 
+  // Migration counts
+  logic [255:0] count_atoms [512];
+  longint leave_edges [$];
+  longint tracked_edges [$];
+  int tracked_slot = -1;
+  longint ni_in_not_before = 0;
+  longint ni_in_sent_edge = -1;
+
   // Reset tracking and quiet ports
 
   always @(posedge clk) begin
@@ -473,7 +481,10 @@
     bit slow_now;
     if ((run_mode & MODE_DIRECTED) != 0) return;
     slow_now = slow_due();
-    if ((run_mode & MODE_SCALING) != 0) begin
+    if ((run_mode & MODE_QUIET) != 0) begin
+      push_beat(0, null_packet(32'(fast_delivery)), 1'b1);
+      if (slow_now) push_beat(1, null_packet(32'(slow_delivery)), 1'b1);
+    end else if ((run_mode & MODE_SCALING) != 0) begin
       push_beat(0, null_packet(32'(fast_delivery)), 1'b1);
       if (slow_now) begin
         logic [63:0] beats [$];
@@ -704,6 +715,9 @@
       next_pos_tready = next_pos_ready();
 
       note_force_collisions();
+      if (fast_tvalid && fast_tready && !fast_tdata[15] && int'(fast_tdata[8:0]) == tracked_slot) begin
+        tracked_edges.push_back(cycle);
+      end
       source_beat(0, fast_tvalid, fast_tready, fast_tlast);
       source_beat(1, slow_tvalid, slow_tready, slow_tlast);
       if (fast_queue.size() > 0) begin
@@ -755,9 +769,10 @@
         end
       end
       if (ni_in_credits > 0 && ni_in_index < network_count && $urandom_range(99) >= ni_in_gap_percent
-          && !(network_flits[ni_in_index][200] && ni_markers_in_buffer > 0)) begin
+          && !(network_flits[ni_in_index][200] && ni_markers_in_buffer > 0) && cycle >= ni_in_not_before) begin
         next_mig_in_valid = 1'b1;
         next_mig_in_data = network_flits[ni_in_index];
+        if (!network_flits[ni_in_index][200]) ni_in_sent_edge = cycle + 1;
         ni_sent_marker.push_back(network_flits[ni_in_index][200]);
         if (network_flits[ni_in_index][200]) ni_markers_in_buffer++;
         ni_in_index++;
@@ -768,7 +783,10 @@
       end
 
       // Departures: credits are granted 16 cycles after our own reset, then one per flit drained
-      if (mig_out_valid && rst_n) network_receive(mig_out_data);
+      if (mig_out_valid && rst_n) begin
+        if (!mig_out_data[200]) leave_edges.push_back(cycle);
+        network_receive(mig_out_data);
+      end
       if (ni_out_grant_delay > 0) begin
         ni_out_grant_delay--;
         if (ni_out_grant_delay == 0) ni_out_to_grant = ni_out_depth;
@@ -1106,6 +1124,8 @@
     expect_register(REG_STATUS, 16'h0000, where);
     expect_register(REG_ATOM_COUNT, 16'h0000, where);
     expect_register(REG_STRAY_COUNT, 16'h0000, where);
+    expect_register(REG_LEAVE_COUNT, 16'h0000, where);
+    expect_register(REG_ARRIVE_COUNT, 16'h0000, where);
     expect_register(REG_LOG2K, 16'h0000, where);
     expect_register(REG_OUTER_STEPS, 16'h0000, where);
     expect_register(REG_CELL_LO_X, 16'h0000, where);
@@ -1116,7 +1136,7 @@
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {"build/eco/src/tests/cases/", name, "/"};
     case_name = name;
     for (int index = 0; index < 4; index++) script[index] = 32'h0;
     $readmemh({folder, "script.hex"}, script);
@@ -1228,6 +1248,12 @@
           push_beat(1, force_word(9'(value), STRAY_FORCE, 6'd0, 1'b0), 1'b0);
         end
         OP_HOOK: hook(int'(value));
+        OP_COUNTS: begin
+          logic [31:0] expected;
+          expected = script[counter];
+          counter++;
+          expect_counts(value, expected[31:16], expected[15:0], $sformatf("%s operation %0d", name, counter - 6));
+        end
         default: fail($sformatf("unknown script operation %h", operation));
       endcase
     end
@@ -1813,8 +1839,8 @@
     if (second_not_ready == 0) fail("second back-to-back write was not answered not ready");
     expect_register(REG_FACTOR_0 + 7'd7, 16'h2222, "back-to-back writes");
     // unlisted and read-only addresses
-    write_register(7'h0E, 16'hFFFF);
-    expect_register(7'h0E, 16'h0000, "unlisted address");
+    write_register(7'h20, 16'hFFFF);
+    expect_register(7'h20, 16'h0000, "unlisted address");
     write_register(REG_ID, 16'h0000);
     expect_register(REG_ID, 16'h5049, "ID after a write");
     write_register(REG_LOG2K, 16'hFFFF);
@@ -1823,6 +1849,405 @@
     play_case("ring");
   endtask
 
+  // Migration counts
+
+  // Both counts against their expected values, and ATOM_COUNT against them from base, its value at the
+  // last clear of both counts.
+  task automatic expect_counts(input logic [15:0] base, input logic [15:0] arrive, input logic [15:0] leave,
+                               input string where);
+    logic [15:0] atoms;
+    logic [15:0] arrived;
+    logic [15:0] left;
+    read_register(REG_ATOM_COUNT, atoms);
+    read_register(REG_ARRIVE_COUNT, arrived);
+    read_register(REG_LEAVE_COUNT, left);
+    if (arrived !== arrive || left !== leave) begin
+      fail($sformatf("%s: ARRIVE_COUNT %h and LEAVE_COUNT %h, expected %h and %h", where, arrived, left, arrive,
+                     leave));
+    end
+    if (16'(atoms - base) !== 16'(arrived - left)) begin
+      fail($sformatf("%s: ATOM_COUNT went from %h to %h, but ARRIVE_COUNT - LEAVE_COUNT is %h", where, base, atoms,
+                     16'(arrived - left)));
+    end
+  endtask
+
+  task automatic clear_counts(input string where);
+    write_register(REG_LEAVE_COUNT, 16'($urandom));
+    write_register(REG_ARRIVE_COUNT, 16'($urandom));
+    expect_register(REG_LEAVE_COUNT, 16'h0000, where);
+    expect_register(REG_ARRIVE_COUNT, 16'h0000, where);
+  endtask
+
+  // Loads and unloads of the testbench's own atoms. Into an empty cell atom i takes slot i, so an unload
+  // returns them in load order.
+  task automatic start_load(input int count);
+    for (int index = 0; index < count; index++) network_flits[index] = count_atoms[index];
+    network_flits[count] = 256'd1 << 200;
+    network_count = count + 1;
+    ni_in_index = 0;
+    write_register(REG_COMMAND, 16'd2);
+  endtask
+
+  task automatic count_load(input int count);
+    start_load(count);
+    wait_idle("load");
+  endtask
+
+  task automatic start_unload(input int count);
+    for (int index = 0; index < count; index++) expected_flits[index] = count_atoms[index];
+    expected_flits[count] = 256'd1 << 200;
+    expected_flit_count = count + 1;
+    mig_index = 0;
+    leave_edges.delete();
+    write_register(REG_COMMAND, 16'd3);
+  endtask
+
+  task automatic count_unload(input int count, input string where);
+    start_unload(count);
+    wait_idle(where);
+    wait_cycles(8);
+    if (mig_index != count + 1) fail($sformatf("%s: %0d of %0d flits seen", where, mig_index, count + 1));
+  endtask
+
+  function automatic int leaves_before(input longint at);
+    int count;
+    count = 0;
+    foreach (leave_edges[index]) begin
+      if (leave_edges[index] < at) count++;
+    end
+    return count;
+  endfunction
+
+  function automatic bit leave_on(input longint at);
+    foreach (leave_edges[index]) begin
+      if (leave_edges[index] == at) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Timed fetches and clears of LEAVE_COUNT through unloads of a full cell, until a fetch has met a
+  // counted flit on its clk edge and another on the edge after one, and a clear has met one. The clears
+  // are dropped, because the block is busy.
+  task automatic leave_edge_test();
+    int fetch_hits;
+    int after_hits;
+    int clear_hits;
+    int fetches;
+    int clears;
+    fetch_hits = 0;
+    after_hits = 0;
+    clear_hits = 0;
+    fetches = 0;
+    clears = 0;
+    for (int round = 0; round < 4 && (fetch_hits == 0 || after_hits == 0 || clear_hits == 0); round++) begin
+      count_load(512);
+      clear_counts("before a timed unload");
+      start_unload(512);
+      // Stop well before the last flit, so that every clear meets a busy block.
+      while (mig_index < 440) begin
+        logic [15:0] value;
+        logic [15:0] status;
+        longint acted;
+        // Let the STATUS write cross first, or the fetch is answered not ready and starts late.
+        repeat (8) @(posedge ring_clk);
+        timed_read(REG_LEAVE_COUNT, value, acted);
+        fetches++;
+        if (leave_on(acted)) fetch_hits++;
+        else if (leave_on(acted - 1)) after_hits++;
+        if (value !== 16'(leaves_before(acted))) begin
+          fail($sformatf("LEAVE_COUNT fetched at cycle %0d is %0d, expected %0d", acted, value, leaves_before(acted)));
+        end
+        timed_write(REG_LEAVE_COUNT, 16'($urandom), acted);
+        clears++;
+        if (leave_on(acted)) clear_hits++;
+        read_register(REG_STATUS, status);
+        if (status[5:4] != 2'b10 || !status[0]) begin
+          fail($sformatf("STATUS reads %h after a write to LEAVE_COUNT in an unload, expected busy and write_dropped",
+                         status));
+        end
+        write_register(REG_STATUS, 16'h0020);
+      end
+      wait_idle("timed unload");
+      wait_cycles(8);
+      if (mig_index != 513) fail($sformatf("timed unload: %0d of 513 flits seen", mig_index));
+      expect_counts(16'd512, 16'd0, 16'd512, "after a timed unload");
+    end
+    $display("counts: %0d fetches of LEAVE_COUNT, %0d on a counted flit and %0d on the edge after one", fetches,
+             fetch_hits, after_hits);
+    $display("counts: %0d dropped clears of LEAVE_COUNT, %0d on a counted flit", clears, clear_hits);
+    if (fetch_hits == 0) fail("no fetch of LEAVE_COUNT met a counted flit");
+    if (after_hits == 0) fail("no fetch of LEAVE_COUNT came on the edge after a counted flit");
+    if (clear_hits == 0) fail("no write to LEAVE_COUNT met a counted flit");
+  endtask
+
+  function automatic longint edge_now();
+    longint period_ps;
+    period_ps = longint'(clk_period_ns * 1000.0 + 0.5);
+    return (longint'($realtime * 1000.0) - (period_ps - period_ps / 2)) / period_ps;
+  endfunction
+
+  // The clocks are fixed, so the clk edge on which a timed access acts is known before it starts. Returns
+  // the falling ring_clk edge to start on and that clk edge, which is at or after earliest and at least
+  // 100 ps clear of the ring edge that samples the access.
+  task automatic plan_access(input bit write, input longint earliest, output longint start_ps, output longint target);
+    longint period_ps;
+    longint low_ps;
+    longint sample_ps;
+    longint first;
+    period_ps = longint'(clk_period_ns * 1000.0 + 0.5);
+    low_ps = period_ps - period_ps / 2;
+    start_ps = longint'($realtime * 1000.0) + 1500;
+    start_ps = 5300 + 4000 * ((start_ps - 5300 + 3999) / 4000);
+    forever begin
+      sample_ps = start_ps + (write ? 6000 : 2000);
+      first = (sample_ps - low_ps) / period_ps + 1;
+      target = first + 2;
+      if (sample_ps - (low_ps + (first - 1) * period_ps) >= 100 && low_ps + first * period_ps - sample_ps >= 100
+          && target >= earliest) begin
+        break;
+      end
+      start_ps += 4000;
+    end
+  endtask
+
+  // Arrivals in a run, one per boundary into a known slot, with no atom leaving. Zero forces sent to
+  // that slot on the fast stream are discarded before the arrival's write and added from it, so the
+  // rise in STRAY_COUNT gives the clk edge that counts the arrival. The first boundary measures the
+  // cycles from a flit on mig_in_valid to that edge, and the later ones send their arrival so that it
+  // is counted on the edge of a timed fetch, or one edge before or after it, or on the edge of a timed
+  // clear (dropped, since the run is busy).
+  localparam int QUIET_BOUNDARIES = 7;
+  localparam bit QUIET_FETCH [2:QUIET_BOUNDARIES] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1};
+  localparam int QUIET_OFFSET [2:QUIET_BOUNDARIES] = '{0, 0, 1, 0, -1, 0};
+
+  task automatic arrive_edge_test();
+    localparam int ATOMS = 16;
+    localparam int BOUNDARIES = QUIET_BOUNDARIES;
+    longint lead;
+    longint start;
+    logic [15:0] strays_before;
+    int fetch_hits;
+    int after_hits;
+    int clear_hits;
+    for (int index = 0; index < 6; index++) write_register(REG_CELL_LO_X + 7'(index), 16'h0000);
+    count_load(ATOMS);
+    clear_counts("before the quiet run");
+    write_register(REG_STRAY_COUNT, 16'h0000);
+
+    // expected steps and links
+    case_name = "quiet run";
+    record_total = 0;
+    for (int step = 0; step <= BOUNDARIES; step++) begin
+      step_start[step] = record_total;
+      step_sizes[step] = 32'(ATOMS + step);
+      for (int slot = 0; slot < ATOMS + step; slot++) begin
+        expected_records[record_total] = {1'b1, 14'd0, 9'(slot), count_atoms[slot][199:192], count_atoms[slot][95:0]};
+        record_total++;
+      end
+    end
+    step_total = BOUNDARIES + 1;
+    for (int boundary = 1; boundary <= BOUNDARIES; boundary++) begin
+      network_flits[2 * boundary - 2] = count_atoms[ATOMS + boundary - 1];
+      network_flits[2 * boundary - 1] = 256'd1 << 200;
+      expected_flits[boundary - 1] = 256'd1 << 200;
+    end
+    network_count = 0;
+    ni_in_index = 0;
+    expected_flit_count = BOUNDARIES;
+    mig_index = 0;
+    step_index = 0;
+    clear_step();
+
+    // run
+    write_register(REG_LOG2K, 16'd0);
+    write_register(REG_OUTER_STEPS, 16'(BOUNDARIES));
+    run_mode = MODE_QUIET;
+    run_k = 1;
+    run_step = 0;
+    run_start_cycle = cycle;
+    fast_delivery = 0;
+    slow_delivery = 0;
+    previous_got = '{default: 1'b0};
+    in_run = 1'b1;
+    write_register(REG_COMMAND, 16'd1);
+    lead = 0;
+    strays_before = 16'h0000;
+    fetch_hits = 0;
+    after_hits = 0;
+    clear_hits = 0;
+    for (int boundary = 1; boundary <= BOUNDARIES; boundary++) begin
+      logic [15:0] strays_now;
+      logic [15:0] value;
+      logic [15:0] status;
+      longint acted;
+      longint counted;
+      longint target;
+      longint start_ps;
+      int strays;
+      bit fetch;
+      int offset;
+      fetch = boundary > 1 && QUIET_FETCH[boundary];
+      offset = boundary > 1 ? QUIET_OFFSET[boundary] : 0;
+      start = cycle;
+      while (mig_index < boundary && cycle - start < 20000) wait_cycles(1);
+      tracked_slot = ATOMS + boundary - 1;
+      tracked_edges.delete();
+      for (int index = 0; index < (boundary == 1 ? 300 : 2 * lead + 120); index++) begin
+        push_beat(0, force_word(9'(tracked_slot), 48'd0, 6'd0, 1'b0), 1'b0);
+      end
+      acted = -1;
+      target = -1;
+      if (boundary == 1) begin
+        network_count = 2;
+      end else begin
+        plan_access(!fetch, edge_now() + lead + 5, start_ps, target);
+        ni_in_not_before = target - offset - lead - 1;
+        network_count = 2 * boundary;
+        #(real'(start_ps - longint'($realtime * 1000.0) - 1000) / 1000.0);
+        if (fetch) timed_read(REG_ARRIVE_COUNT, value, acted);
+        else timed_write(REG_ARRIVE_COUNT, 16'($urandom), acted);
+      end
+      start = cycle;
+      while (step_index <= boundary && cycle - start < 20000) wait_cycles(8);
+
+      // the arrival's edge from the zero forces that were discarded
+      read_register(REG_STRAY_COUNT, strays_now);
+      strays = int'(16'(strays_now - strays_before));
+      strays_before = strays_now;
+      counted = -1;
+      if (strays == 0 || strays >= tracked_edges.size()) begin
+        fail($sformatf("boundary %0d: %0d of %0d zero forces discarded, so they do not bracket the arrival", boundary,
+                       strays, tracked_edges.size()));
+      end else if (tracked_edges[strays] != tracked_edges[strays - 1] + 1) begin
+        fail($sformatf("boundary %0d: a gap in the zero forces at the arrival", boundary));
+      end else begin
+        counted = tracked_edges[strays];
+      end
+      if (boundary == 1) begin
+        lead = counted < 0 ? 0 : counted - ni_in_sent_edge;
+        $display("counts: an arrival on mig_in_valid at cycle %0d is counted at cycle %0d", ni_in_sent_edge, counted);
+      end else if (fetch) begin
+        if (counted == acted) fetch_hits++;
+        if (counted == acted - 1) after_hits++;
+        if (value !== 16'(boundary - 1 + int'(counted < acted))) begin
+          fail($sformatf("ARRIVE_COUNT fetched at cycle %0d is %0d with the arrival counted at cycle %0d", acted, value,
+                         counted));
+        end
+      end else begin
+        if (counted == acted) clear_hits++;
+        expect_register(REG_ARRIVE_COUNT, 16'(boundary),
+                        $sformatf("write to ARRIVE_COUNT in the run at cycle %0d", acted));
+        read_register(REG_STATUS, status);
+        if (status[5:4] != 2'b10) fail($sformatf("STATUS reads %h after a write to ARRIVE_COUNT in a run", status));
+        write_register(REG_STATUS, 16'h0020);
+      end
+      if (boundary > 1) begin
+        $display("counts: boundary %0d, %s at cycle %0d (aimed at %0d), arrival counted at %0d", boundary,
+                 fetch ? "fetch" : "clear", acted, target, counted);
+      end
+    end
+    start = cycle;
+    while (step_index < step_total && cycle - start < 20000) wait_cycles(8);
+    wait_idle("quiet run");
+    in_run = 1'b0;
+    tracked_slot = -1;
+    ni_in_not_before = 0;
+    if (step_index != step_total) fail($sformatf("quiet run: %0d of %0d position steps", step_index, step_total));
+    if (mig_index != BOUNDARIES) fail($sformatf("quiet run: %0d of %0d end markers", mig_index, BOUNDARIES));
+    expect_counts(16'(ATOMS), 16'(BOUNDARIES), 16'd0, "after the quiet run");
+    if (fetch_hits == 0) fail("no fetch of ARRIVE_COUNT met a counted arrival");
+    if (after_hits == 0) fail("no fetch of ARRIVE_COUNT came on the edge after a counted arrival");
+    if (clear_hits == 0) fail("no write to ARRIVE_COUNT met a counted arrival");
+  endtask
+
+  // A ring reset alone, in an unload and while idle, leaves the counts alone.
+  task automatic ring_reset_counts(input int atoms, input logic [15:0] base, input logic [15:0] arrive);
+    longint start;
+    start_unload(atoms);
+    start = cycle;
+    while (mig_index < 6 && cycle - start < 20000) wait_cycles(1);
+    ring_reset(16);
+    first_enumerate(16'h0007);
+    wait_idle("unload with a ring reset");
+    wait_cycles(8);
+    if (mig_index != atoms + 1) fail($sformatf("unload with a ring reset: %0d of %0d flits", mig_index, atoms + 1));
+    expect_counts(base, arrive, 16'(atoms), "ring reset in an unload");
+    ring_reset(16);
+    first_enumerate(16'h000B);
+    expect_counts(base, arrive, 16'(atoms), "ring reset while idle");
+  endtask
+
+  // Core resets in an unload and in a load, with the accesses in the first cycles after the first.
+  task automatic core_reset_counts();
+    logic [15:0] answer;
+    logic [15:0] answer_data;
+    longint start;
+    count_load(64);
+    start_unload(64);
+    start = cycle;
+    while (mig_index < 12 && cycle - start < 20000) wait_cycles(1);
+    first_access_probe = 1'b1;
+    core_reset(64);
+    first_access_probe = 1'b0;
+    ring_frame(ring_header(0, REG_LEAVE_COUNT), 16'h0, answer, answer_data);
+    if (answer[13:12] != 2'd2) begin
+      fail($sformatf("read of LEAVE_COUNT in the first ring cycle after the core reset answered status %0d",
+                     answer[13:12]));
+    end
+    expect_core_reset_state("core reset in an unload");
+    flush_sources();
+
+    start_load(64);
+    start = cycle;
+    while (ni_in_index < 24 && cycle - start < 20000) wait_cycles(1);
+    core_reset(64);
+    expect_core_reset_state("core reset in a load");
+
+    // neither the atom offered in the first cycle nor the cut load is counted later
+    count_load(8);
+    expect_counts(16'd0, 16'd8, 16'd0, "first load after the core resets");
+    count_unload(8, "first unload after the core resets");
+    expect_counts(16'd0, 16'd8, 16'd8, "first unload after the core resets");
+  endtask
+
+  // 128 loads and unloads of a full cell take both counts through 0xFFFF to zero.
+  task automatic count_wrap();
+    clear_counts("before the wrap");
+    for (int pair = 0; pair < 128; pair++) begin
+      count_load(512);
+      expect_counts(16'd0, 16'(512 * (pair + 1)), 16'(512 * pair), $sformatf("load %0d of the wrap", pair + 1));
+      count_unload(512, "wrap");
+      expect_counts(16'd0, 16'(512 * (pair + 1)), 16'(512 * (pair + 1)), $sformatf("unload %0d of the wrap", pair + 1));
+    end
+  endtask
+
+  task automatic test_counts();
+    longint start;
+    for (int index = 0; index < 512; index++) begin
+      count_atoms[index] = {16'hC0DE, 32'(index), 7'($urandom), 1'b0, 8'($urandom), 96'd0, $urandom, $urandom, $urandom};
+    end
+    start = cycle;
+    play_case("counts_migration");
+    $display("counts: migration case %0d cycles", cycle - start);
+    clear_counts("clear while idle");
+    expect_counts(16'd0, 16'd0, 16'd0, "clear while idle");
+
+    start = cycle;
+    leave_edge_test();
+    $display("counts: LEAVE_COUNT edges %0d cycles", cycle - start);
+    start = cycle;
+    arrive_edge_test();
+    $display("counts: ARRIVE_COUNT edges %0d cycles", cycle - start);
+    start = cycle;
+    ring_reset_counts(16 + QUIET_BOUNDARIES, 16'd16, 16'(QUIET_BOUNDARIES));
+    core_reset_counts();
+    $display("counts: resets %0d cycles", cycle - start);
+
+    start = cycle;
+    count_wrap();
+    $display("counts: wrap %0d cycles", cycle - start);
+  endtask
+
   // Collision counts, and the runs that must hit each collision at least once
   function automatic void require_hits(input string what, input longint count);
     if (count == 0) fail($sformatf("collision never hit: %s", what));
@@ -1852,6 +2277,7 @@
     case (test_name)
       "workload": watchdog_limit = 250000;
       "reset_random": watchdog_limit = 200000;
+      "counts": watchdog_limit = 1600000;
       default: watchdog_limit = 120000;
     endcase
     if (test_name == "exodus") begin
@@ -1876,6 +2302,7 @@
       "exodus": test_exodus();
       "reset_ports": test_reset_ports();
       "collisions": test_collisions();
+      "counts": test_counts();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     report_collisions();
--- a/tb/pamplonita_tb_pkg.sv
+++ b/tb/pamplonita_tb_pkg.sv
@@ -14,6 +14,7 @@
   localparam logic [7:0] OP_STUCK = 8'h08;
   localparam logic [7:0] OP_LEAVER_PACKET = 8'h09;
   localparam logic [7:0] OP_HOOK = 8'h0A;
+  localparam logic [7:0] OP_COUNTS = 8'h0B;
 
   // Run modes
   localparam int MODE_EAGER = 1;
@@ -21,6 +22,7 @@
   localparam int MODE_STRAY = 4;
   localparam int MODE_FLOOD = 8;
   localparam int MODE_DIRECTED = 16;
+  localparam int MODE_QUIET = 32;
 
   // Unload checks
   localparam int UNLOAD_SCALING_REFERENCE = 1;
@@ -35,6 +37,8 @@
   localparam logic [6:0] REG_STRAY_COUNT = 7'h05;
   localparam logic [6:0] REG_ATOM_COUNT = 7'h06;
   localparam logic [6:0] REG_CELL_LO_X = 7'h08;
+  localparam logic [6:0] REG_LEAVE_COUNT = 7'h0E;
+  localparam logic [6:0] REG_ARRIVE_COUNT = 7'h0F;
   localparam logic [6:0] REG_FACTOR_0 = 7'h10;
 
   localparam logic [7:0] HEAVY_CODE = 8'h5A;
