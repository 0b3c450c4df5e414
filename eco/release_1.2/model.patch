--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -24,6 +24,7 @@
 OP_STUCK = 0x08
 OP_LEAVER_PACKET = 0x09
 OP_HOOK = 0x0A
+OP_COUNTS = 0x0B
 
 # Run modes
 MODE_EAGER = 1
@@ -158,6 +159,7 @@
         self.arrivals = None
         self.mode = 0
         self.leaver_packets = []
+        self.count_base = 0
 
     # Trace callbacks of the model
 
@@ -224,6 +226,19 @@
             value = self.cell.read(address)
         self.operations.append(word(OP_READ, address, value))
 
+    def counts(self):
+        """Migration counts, checked against the model and against ATOM_COUNT since the last clear."""
+        cell = self.cell
+        self.operations.append(word(OP_COUNTS, 0, self.count_base))
+        self.operations.append((cell.arrive_count << 16) | cell.leave_count)
+
+    def clear_counts(self, leave_data=0xFFFF, arrive_data=0x0001):
+        self.write(pm.LEAVE_COUNT, leave_data)
+        self.write(pm.ARRIVE_COUNT, arrive_data)
+        self.read(pm.LEAVE_COUNT)
+        self.read(pm.ARRIVE_COUNT)
+        self.count_base = self.cell.atom_count()
+
     def hook(self, number):
         self.operations.append(word(OP_HOOK, 0, number))
 
@@ -266,6 +281,7 @@
         self.send(list(atoms) + [pm.MARKER_FLIT])
         self.operations.append(word(OP_LOAD))
         self.cell.load()
+        self.counts()
 
     def start(self, mode, arrivals=None, during=None):
         """Start a run; during() adds operations issued while it is busy."""
@@ -278,6 +294,7 @@
     def finish(self):
         self.cell.run(self.fast_source, self.slow_source, self)
         self.operations.append(word(OP_WAIT, 0, len(self.steps)))
+        self.counts()
 
     def run(self, mode, arrivals=None, during=None):
         self.start(mode, arrivals, during)
@@ -295,6 +312,7 @@
     def unload(self, check=0):
         self.outgoing.extend(self.cell.unload())
         self.operations.append(word(OP_UNLOAD, 0, check))
+        self.counts()
 
     def status_reads(self):
         for address in (pm.STATUS, pm.ATOM_COUNT, pm.STEP_COUNT, pm.STRAY_COUNT):
@@ -427,6 +445,9 @@
         return [quiet_atom(case_.rng, 1000 + index, lows, highs) for index in range(2)]
 
     case.run_stuck(0, arrivals)
+    # the arrival that waits for a slot is not counted
+    case.read(pm.ARRIVE_COUNT)
+    case.read(pm.LEAVE_COUNT)
     return case
 
 
@@ -583,6 +604,50 @@
     return case
 
 
+def heavy_arrivals(lows, highs, departures, limit=400):
+    """Sixty to ninety arrivals a boundary, most of them on their way out again."""
+    def arrivals(case, leavers):
+        rng = case.rng
+        departures.append(leavers)
+        count = min(rng.randint(60, 90), limit - case.cell.atom_count())
+        atoms = []
+        for _ in range(count):
+            if rng.random() < 0.85:
+                atoms.append(edge_atom(rng, rng.randrange(1 << 48), lows, highs, axis=rng.randrange(2)))
+            else:
+                atoms.append(random_atom(rng, rng.randrange(1 << 48), lows, highs))
+        return atoms
+    return arrivals
+
+
+def counts_migration():
+    """Heavy migration at every k, with the counts cleared while idle and written while busy."""
+    case = Case("counts_migration", 11)
+    lows, highs = [0x4000, 0xF000, 0x1234], [0xC000, 0x1000, 0x1234]
+    case.bounds(lows, highs)
+    case.factors(WORKLOAD_FACTORS)
+    case.load(initial_atoms(case.rng, 240, lows, highs, edge_fraction=0.4))
+    departures = []
+
+    def dropped_clears(case_):
+        case_.write_dropped(pm.LEAVE_COUNT, 0x0000)
+        case_.write_dropped(pm.ARRIVE_COUNT, 0xFFFF)
+
+    for log2k in range(4):
+        if log2k == 2:
+            case.clear_counts()
+        case.configure(log2k, 2)
+        case.run(0, heavy_arrivals(lows, highs, departures), dropped_clears if log2k == 1 else None)
+        case.status_reads()
+        if log2k == 1:
+            case.write(pm.STATUS, 0x20)
+            case.read(pm.STATUS)
+    if min(departures) < 40:
+        raise RuntimeError(f"counts_migration: leavers per boundary {departures}")
+    case.unload()
+    return case
+
+
 EXODUS_DRIFT = 1 << 20
 
 
@@ -639,14 +704,16 @@
 
 
 def main():
-    cases = [workload(), backpressure(), migration_full(), migration_near_full(), migration(), *reset_traffic(), corners(), ring(), exodus()]
+    cases = [workload(), backpressure(), migration_full(), migration_near_full(), migration(), *reset_traffic(),
+             corners(), ring(), exodus(), counts_migration()]
     total = 0
     for case in cases:
         size = case.write_files()
         total += size
         stray = case.cell.stray_count
         print(f"{case.name}: {len(case.steps)} position steps, {len(case.network)} flits in, "
-              f"{len(case.outgoing)} flits out, {size} bytes, stray {stray}")
+              f"{len(case.outgoing)} flits out, {size} bytes, stray {stray}, "
+              f"leave {case.cell.leave_count}, arrive {case.cell.arrive_count}")
     print(f"total {total} bytes")
 
 
--- a/model/pamplonita_model.py
+++ b/model/pamplonita_model.py
@@ -22,6 +22,8 @@
 ATOM_COUNT = 0x06
 STEP_COUNT = 0x07
 CELL_BOUNDS = 0x08
+LEAVE_COUNT = 0x0E
+ARRIVE_COUNT = 0x0F
 FACTORS = 0x10
 
 COMMAND_RUN = 1
@@ -152,6 +154,8 @@
         self.sums = [[[0, 0, 0] for _ in range(SLOTS)] for _ in range(2)]
         self.registers = {address: 0 for address in range(0x20)}
         self.stray_count = 0
+        self.leave_count = 0
+        self.arrive_count = 0
         self.step_count = 0
         self.overflow = False
         self.write_dropped = False
@@ -168,7 +172,11 @@
                 self.write_dropped = False
         elif address == STRAY_COUNT:
             self.stray_count = 0
-        elif address in (LOG2K, OUTER_STEPS) or CELL_BOUNDS <= address <= 0x0D or address >= FACTORS:
+        elif address == LEAVE_COUNT:
+            self.leave_count = 0
+        elif address == ARRIVE_COUNT:
+            self.arrive_count = 0
+        elif address in (LOG2K, OUTER_STEPS) or CELL_BOUNDS <= address <= 0x0D or FACTORS <= address < FACTORS + 16:
             if address == LOG2K:
                 value &= 3
             self.registers[address] = value
@@ -184,7 +192,11 @@
             return self.atom_count()
         if address == STEP_COUNT:
             return self.step_count
-        if address in (LOG2K, OUTER_STEPS) or CELL_BOUNDS <= address <= 0x0D or address >= FACTORS:
+        if address == LEAVE_COUNT:
+            return self.leave_count
+        if address == ARRIVE_COUNT:
+            return self.arrive_count
+        if address in (LOG2K, OUTER_STEPS) or CELL_BOUNDS <= address <= 0x0D or FACTORS <= address < FACTORS + 16:
             return self.registers[address]
         return 0
 
@@ -265,6 +277,7 @@
                 flits.append(self.words[slot])
                 self.words[slot] = None
                 self.leaving[slot] = False
+                self.leave_count = (self.leave_count + 1) & MASK16
         flits.append(MARKER_FLIT)
         return flits
 
@@ -299,6 +312,7 @@
                 raise Overflow(placed)
             self.network.pop(0)
             self.words[slot] = flit
+            self.arrive_count = (self.arrive_count + 1) & MASK16
             placed.append(slot)
 
     # Commands
@@ -312,6 +326,7 @@
             if self.words[slot] is not None:
                 flits.append(self.words[slot])
                 self.words[slot] = None
+                self.leave_count = (self.leave_count + 1) & MASK16
         flits.append(MARKER_FLIT)
         return flits
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -355,8 +355,8 @@
     assert cell.read(pm.ID) == 0x5049
     cell.write(pm.LOG2K, 7)
     assert cell.read(pm.LOG2K) == 3
-    cell.write(0x0E, 5)
-    assert cell.read(0x0E) == 0
+    cell.write(0x20, 5)
+    assert cell.read(0x20) == 0
     cell.write(pm.FACTORS + 15, 0xABCD)
     assert cell.read(pm.FACTORS + 15) == 0xABCD
     cell.stray_count = 9
@@ -364,6 +364,54 @@
     assert cell.read(pm.STRAY_COUNT) == 0
 
 
+def test_migration_counts():
+    cell = pm.Cell()
+    cell.write(pm.CELL_BOUNDS, 0x1000)
+    cell.write(pm.CELL_BOUNDS + 1, 0x2000)
+    cell.write(pm.OUTER_STEPS, 1)
+    inside = [pm.pack_state((0x18000000, 0, 0), (0, 0, 0), tag=t) for t in range(3)]
+    outside = pm.pack_state((0x30000000, 0, 0), (0, 0, 0), tag=9)
+    cell.network = inside + [outside, pm.MARKER_FLIT]
+    cell.load()
+    assert (cell.read(pm.ARRIVE_COUNT), cell.read(pm.LEAVE_COUNT)) == (4, 0)
+    # one leaver and its end marker out, one arrival and the network's marker in
+    cell.network = [inside[0], pm.MARKER_FLIT]
+    cell.run(null_source, null_source, Trace())
+    assert (cell.read(pm.ARRIVE_COUNT), cell.read(pm.LEAVE_COUNT)) == (5, 1)
+    cell.unload()
+    assert (cell.read(pm.ARRIVE_COUNT), cell.read(pm.LEAVE_COUNT)) == (5, 5)
+    assert cell.atom_count() == (cell.arrive_count - cell.leave_count) & pm.MASK16
+    cell.write(pm.LEAVE_COUNT, 0x1234)
+    cell.write(pm.ARRIVE_COUNT, 0xFFFF)
+    assert (cell.read(pm.ARRIVE_COUNT), cell.read(pm.LEAVE_COUNT)) == (0, 0)
+
+
+def test_migration_counts_wrap():
+    cell = pm.Cell()
+    atoms = [pm.pack_state((t, 0, 0), (0, 0, 0), tag=t) for t in range(512)]
+    for pair in range(128):
+        cell.network = list(atoms) + [pm.MARKER_FLIT]
+        cell.load()
+        if pair == 127:
+            assert (cell.arrive_count, cell.leave_count) == (0, 0xFE00)
+            assert cell.atom_count() == (cell.arrive_count - cell.leave_count) & pm.MASK16
+        cell.unload()
+    assert (cell.arrive_count, cell.leave_count, cell.atom_count()) == (0, 0, 0)
+
+
+def test_waiting_arrival_not_counted():
+    cell = pm.Cell()
+    cell.network = [pm.pack_state((0, 0, 0), (0, 0, 0), tag=t) for t in range(512)] + [pm.MARKER_FLIT]
+    cell.load()
+    cell.write(pm.OUTER_STEPS, 1)
+    cell.network = [pm.pack_state((1, 1, 1), (0, 0, 0), tag=999), pm.MARKER_FLIT]
+    try:
+        cell.run(null_source, null_source, Trace())
+    except pm.Overflow:
+        pass
+    assert cell.read(pm.ARRIVE_COUNT) == 512
+
+
 if __name__ == "__main__":
     passed = failed = 0
     for name, test in sorted(globals().items()):
