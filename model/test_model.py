"""Unit tests of the reference model; run with pytest or as a script."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pamplonita_model as pm  # noqa: E402


class Trace:
    def __init__(self):
        self.steps = []
        self.flits = []

    def positions(self, records):
        self.steps.append(dict(records))

    def migration(self, flits):
        self.flits.append(list(flits))

    def stuck(self, records):
        self.steps.append(dict(records))


def null_source(records):
    return [pm.force_packet(0, (0, 0, 0), null=True)]


def constant_source(force):
    def source(records):
        return [pm.force_packet(slot, force) for slot in sorted(records)]
    return source


def one_atom_cell(factor=4096, log2k=0, outer_steps=1, position=(0, 0, 0), velocity=(0, 0, 0)):
    cell = pm.Cell()
    cell.write(pm.FACTORS, factor)
    cell.write(pm.LOG2K, log2k)
    cell.write(pm.OUTER_STEPS, outer_steps)
    cell.network = [pm.pack_state(position, velocity, tag=1), pm.MARKER_FLIT]
    cell.load()
    cell.network = [pm.MARKER_FLIT] * outer_steps
    return cell


def record_x(record):
    return record & pm.MASK32


# Arithmetic

def test_rna_ties_away_from_zero():
    assert pm.rna(4096, 13) == 1
    assert pm.rna(-4096, 13) == -1
    assert pm.rna(3 * 4096, 13) == 2
    assert pm.rna(-3 * 4096, 13) == -2
    assert pm.rna(4095, 13) == 0
    assert pm.rna(-4095, 13) == 0
    assert pm.rna(4097, 13) == 1
    assert pm.rna(-4097, 13) == -1
    assert pm.rna(8192 + 4095, 13) == 1
    assert pm.rna(-(8192 + 4095), 13) == -1
    assert pm.rna(0, 13) == 0


def test_shift_exponents():
    s, force = 3, 5
    assert pm.kick_delta(s, force, 0, pm.FAST_FULL, None) == pm.rna(s * force * 2, 13)
    assert pm.kick_delta(s, force, 0, pm.FAST_HALF, None) == pm.rna(s * force, 13)
    for log2k in range(4):
        exponents = pm.slow_exponents(log2k)
        full = pm.kick_delta(4096, 0, force, None, exponents["full"])
        half = pm.kick_delta(4096, 0, force, None, exponents["half"])
        assert full == force * (1 << log2k)
        assert pm.kick_delta(4096, 0, 1, None, exponents["half"]) == pm.rna(4096 << log2k, 13)
        assert 2 * half == full or log2k == 0
    # k = 1: a half slow kick is a right shift by one, and an odd product is a tie
    assert pm.kick_delta(4096, 0, 1, None, pm.slow_exponents(0)["half"]) == 1
    assert pm.kick_delta(4096, 0, -1, None, pm.slow_exponents(0)["half"]) == -1
    assert pm.kick_delta(4096, 0, 3, None, pm.slow_exponents(0)["half"]) == 2
    # Both classes share the one rounding
    assert pm.kick_delta(2048, 1, 1, pm.FAST_FULL, pm.slow_exponents(0)["full"]) == 1
    assert pm.kick_delta(1, 0x0FFFFF, 0, pm.FAST_FULL, None) == pm.rna(0x1FFFFE, 13)


def test_largest_product():
    delta = pm.kick_delta(0xFFFF, -(1 << 20), -(1 << 20), pm.FAST_FULL, 3)
    assert delta == -pm.rna(0xFFFF * ((1 << 21) + (1 << 24)), 13)


def test_accumulator_wraps_at_21_bits():
    cell = one_atom_cell()
    for _ in range(40):
        cell.accept(pm.FAST, pm.force_packet(0, (0x7FFF, -0x8000, 1)))
    sums = [pm.signed(value, 21) for value in cell.sums[pm.FAST][0]]
    assert sums == [40 * 0x7FFF - (1 << 21), -40 * 0x8000 + (1 << 21), 40]


def test_order_does_not_change_sums():
    packets = [pm.force_packet(0, (value, -value, 3 * value)) for value in (30000, -20000, 32767, 5, -32768)]
    first = one_atom_cell()
    second = one_atom_cell()
    first.deliver(pm.FAST, packets)
    second.deliver(pm.FAST, list(reversed(packets)))
    assert first.sums == second.sums


def test_null_beat_and_stray():
    cell = one_atom_cell()
    cell.accept(pm.FAST, pm.force_packet(0, (7, 7, 7), null=True))
    assert cell.sums[pm.FAST][0] == [0, 0, 0]
    assert cell.stray_count == 0
    cell.accept(pm.SLOW, pm.force_packet(2, (7, 7, 7)))
    cell.accept(pm.SLOW, pm.force_packet(2, (7, 7, 7), null=True))
    assert cell.stray_count == 1
    cell.accept(pm.FAST, pm.force_packet(0, (1, 0, 0), reserved=0x3F))
    assert cell.sums[pm.FAST][0] == [1, 0, 0]
    cell.stray_count = 0xFFFF
    cell.accept(pm.FAST, pm.force_packet(9, (1, 0, 0)))
    assert cell.stray_count == 0xFFFF


# Schedule

def test_pass_schedule():
    assert pm.pass_schedule(2, 2) == ["P", "B", "KD", "KD", "KD", "B", "KD", "KD", "KD", "K"]
    assert pm.pass_schedule(0, 0) == ["P", "K"]
    assert pm.pass_schedule(0, 2) == ["P", "B", "B", "K"]


def test_deliveries_per_run():
    seen = {"fast": [], "slow": []}

    def fast(records):
        seen["fast"].append(len(trace.steps) - 1)
        return null_source(records)

    def slow(records):
        seen["slow"].append(len(trace.steps) - 1)
        return null_source(records)

    trace = Trace()
    cell = one_atom_cell(log2k=2, outer_steps=2)
    cell.run(fast, slow, trace)
    assert seen["fast"] == list(range(9))
    # P, the third KD and the sixth KD
    assert seen["slow"] == [0, 4, 8]
    assert cell.step_count == 2


def test_worked_example_k4():
    cell = one_atom_cell(factor=4096, log2k=2, outer_steps=1)
    trace = Trace()
    slow = constant_source((1, 0, 0))
    cell.run(null_source, slow, trace)
    assert [record_x(step[0]) for step in trace.steps] == [0, 2, 4, 6, 8]
    word = cell.words[0]
    assert pm.state_velocity(word)[0] == 4
    assert pm.state_position(word)[0] == 8


def test_slow_kick_scales_with_k():
    """Velocity change per outer step at k = 4 is four times that at k = 1, fast forces zero."""
    changes = {}
    for log2k in (0, 2):
        cell = one_atom_cell(factor=2 * 8192, log2k=log2k, outer_steps=3)
        before = []
        trace = Trace()
        velocities = []

        class Recorder(Trace):
            def positions(self, records):
                velocities.append(pm.state_velocity(cell.words[0])[0])
                super().positions(records)

        cell.run(null_source, constant_source((-3, 0, 0)), Recorder())
        k = 1 << log2k
        # velocity just after the second B and just after the third B
        second = velocities[1 + k]
        third = velocities[1 + 2 * k]
        changes[log2k] = pm.signed(third - second, 32)
        before.append(velocities)
    assert changes[0] == 2 * -3 * 2
    assert changes[2] == 4 * changes[0]


def test_run_of_no_outer_steps_kicks_nothing():
    # N = 0: P then K, which clears both classes' sums and changes no velocity
    cell = one_atom_cell(factor=4096, log2k=3, outer_steps=0, position=(5, 6, 7), velocity=(1, 2, 3))
    trace = Trace()
    cell.run(constant_source((2, 0, 0)), constant_source((1, 0, 0)), trace)
    assert len(trace.steps) == 1
    assert pm.state_position(cell.words[0]) == [5, 6, 7]
    assert pm.state_velocity(cell.words[0]) == [1, 2, 3]
    assert cell.sums[pm.FAST][0] == [0, 0, 0]
    assert cell.sums[pm.SLOW][0] == [0, 0, 0]


def test_k_closes_with_half_kicks():
    # N = 1 at k = 8 with the fast forces only in P's delivery: B's half kick and K's half kick
    # see different sums, so K's is the slow half alone
    cell = one_atom_cell(factor=4096, log2k=3, outer_steps=1, position=(5, 6, 7), velocity=(1, 2, 3))
    calls = []

    def fast(records):
        calls.append(1)
        return constant_source((2, 0, 0))(records) if len(calls) == 1 else null_source(records)

    cell.run(fast, constant_source((1, 0, 0)), Trace())
    # B: fast half 1 and slow half 4; K: slow half 4 on the sum delivered after the last KD
    assert pm.state_velocity(cell.words[0])[0] == 1 + 1 + 4 + 4


def test_sums_cleared_after_each_pass():
    cell = one_atom_cell(factor=8192, log2k=0, outer_steps=2)
    trace = Trace()
    calls = []

    def fast(records):
        calls.append(1)
        return [pm.force_packet(0, (1, 0, 0))] if len(calls) == 1 else null_source(records)

    cell.run(fast, null_source, trace)
    # Only the first delivery carries a force: half kick of 1 in the first B, nothing later
    assert pm.state_velocity(cell.words[0])[0] == 1


# Leave test

def test_leave_test():
    lows = [0x4000, 0xF000, 0]
    highs = [0xC000, 0x1000, 0]
    inside = [0x40000000, 0xF0000000, 0x12345678]
    assert not pm.leaves_cell(inside, lows, highs)
    assert pm.leaves_cell([0x3FFFFFFF, 0xF0000000, 0], lows, highs)
    assert pm.leaves_cell([0xC0000000, 0xF0000000, 0], lows, highs)
    assert not pm.leaves_cell([0xBFFFFFFF, 0x0FFFFFFF, 0xFFFFFFFF], lows, highs)
    assert pm.leaves_cell([0x50000000, 0x10000000, 0], lows, highs)
    assert pm.leaves_cell([0x50000000, 0xEFFFFFFF, 0], lows, highs)
    # LO equal to HI spans the whole box
    assert not pm.leaves_cell([0, 0, 0], [0, 0, 0], [0, 0, 0])
    assert not pm.leaves_cell([0xFFFFFFFF] * 3, [7, 7, 7], [7, 7, 7])


# Migration

def test_slot_rule_and_leavers_first():
    cell = pm.Cell()
    cell.network = [pm.pack_state((0, 0, 0), (0, 0, 0), tag=t) for t in range(5)] + [pm.MARKER_FLIT]
    cell.load()
    # even on a tie, then the bank with more free slots
    assert cell.occupied() == [0, 1, 2, 3, 4]
    cell.write(pm.CELL_BOUNDS, 0x4000)
    cell.write(pm.CELL_BOUNDS + 1, 0x8000)
    cell.write(pm.LOG2K, 0)
    cell.write(pm.OUTER_STEPS, 1)
    for slot in (0, 2):
        cell.words[slot] = pm.pack_state((0x50000000, 0, 0), (0, 0, 0), tag=100 + slot)
    cell.network = [pm.pack_state((0x50000000, 0, 0), (0, 0, 0), tag=200 + t) for t in range(3)]
    cell.network.append(pm.MARKER_FLIT)
    trace = Trace()
    cell.run(null_source, null_source, trace)
    # leavers 1, 3 and 4 ascending, then the marker
    assert [pm.state_tag(flit) for flit in trace.flits[0][:-1]] == [1, 3, 4]
    assert trace.flits[0][-1] == pm.MARKER_FLIT
    # free: even 254, odd 256, so odd twice, then the tie goes to the even bank
    assert [pm.state_tag(cell.words[slot]) for slot in (1, 3, 4)] == [200, 201, 202]
    assert set(trace.steps[1]) == {0, 2, 1, 4, 3}


def test_full_cell_overflow():
    cell = pm.Cell()
    cell.network = [pm.pack_state((0, 0, 0), (0, 0, 0), tag=t) for t in range(512)] + [pm.MARKER_FLIT]
    cell.load()
    assert cell.atom_count() == 512
    cell.write(pm.OUTER_STEPS, 1)
    cell.network = [pm.pack_state((1, 1, 1), (0, 0, 0), tag=999), pm.MARKER_FLIT]
    trace = Trace()
    try:
        cell.run(null_source, null_source, trace)
        raise AssertionError("no overflow")
    except pm.Overflow:
        pass
    assert cell.overflow
    assert cell.read(pm.STATUS) & 0x10
    assert cell.atom_count() == 512
    assert all(pm.state_tag(cell.words[slot]) == slot for slot in range(512))
    assert len(cell.network) == 2


def test_whole_cell_leaves_at_one_boundary():
    cell = pm.Cell()
    cell.network = [pm.pack_state((0x50000000, 0, 0), (0, 0, 0), tag=t) for t in range(512)] + [pm.MARKER_FLIT]
    cell.load()
    cell.write(pm.CELL_BOUNDS, 0x1000)
    cell.write(pm.CELL_BOUNDS + 1, 0x2000)
    cell.write(pm.OUTER_STEPS, 1)
    cell.network = [pm.pack_state((0x18000000, 0, 0), (0, 0, 0), tag=600 + t) for t in range(3)]
    cell.network.append(pm.MARKER_FLIT)
    trace = Trace()
    cell.run(null_source, null_source, trace)
    # all 512 leave in slot order, then the arrivals fill an empty cell from slot 0
    assert [pm.state_tag(flit) for flit in trace.flits[0][:-1]] == list(range(512))
    assert trace.flits[0][-1] == pm.MARKER_FLIT
    assert cell.occupied() == [0, 1, 2]
    assert sorted(trace.steps[1]) == [0, 1, 2]


def test_stray_count_saturates():
    cell = pm.Cell()
    stray = pm.force_packet(3, (1, 1, 1))
    cell.deliver(pm.FAST, [stray] * 0xFFFE)
    assert cell.read(pm.STRAY_COUNT) == 0xFFFE
    cell.deliver(pm.SLOW, [stray] * 3)
    assert cell.read(pm.STRAY_COUNT) == 0xFFFF
    cell.write(pm.STRAY_COUNT, 0x1234)
    assert cell.read(pm.STRAY_COUNT) == 0


def test_status_bits_clear_one_by_one():
    cell = pm.Cell()
    cell.overflow = True
    cell.drop_write()
    assert cell.read(pm.STATUS) == 0x30
    cell.write(pm.STATUS, 0x10)
    assert cell.read(pm.STATUS) == 0x20
    cell.write(pm.STATUS, 0x10)
    assert cell.read(pm.STATUS) == 0x20
    cell.write(pm.STATUS, 0x20)
    assert cell.read(pm.STATUS) == 0


def test_stray_to_free_slot_never_reaches_arrival():
    cell = pm.Cell()
    cell.write(pm.FACTORS, 8192)
    cell.write(pm.OUTER_STEPS, 2)
    cell.network = [pm.pack_state((0, 0, 0), (0, 0, 0), tag=1), pm.MARKER_FLIT]
    cell.load()
    cell.network = [pm.MARKER_FLIT, pm.pack_state((0, 0, 0), (0, 0, 0), tag=2), pm.MARKER_FLIT]
    calls = []

    def fast(records):
        calls.append(1)
        packets = [pm.force_packet(slot, (1, 0, 0)) for slot in records]
        if len(calls) == 2:
            packets.append(pm.force_packet(1, (1000, 0, 0)))
        return packets

    cell.run(fast, null_source, Trace())
    assert cell.stray_count == 1
    # the arrival took slot 1 at the second B and got only the closing half kick of 1
    assert pm.state_tag(cell.words[1]) == 2
    assert pm.signed(pm.state_velocity(cell.words[1])[0], 32) == 1
    assert pm.signed(pm.state_velocity(cell.words[0])[0], 32) == 4


def test_unload_round_trip():
    cell = pm.Cell()
    atoms = [pm.pack_state((t, 2 * t, 3 * t), (-t, t, 0), type_byte=t, flags=t & 0x7F, tag=t) for t in range(20)]
    cell.network = list(atoms) + [pm.MARKER_FLIT]
    cell.load()
    flits = cell.unload()
    assert flits[-1] == pm.MARKER_FLIT
    assert sorted(flits[:-1]) == sorted(atoms)
    assert cell.atom_count() == 0


def test_registers():
    cell = pm.Cell()
    assert cell.read(pm.ID) == 0x5049
    cell.write(pm.LOG2K, 7)
    assert cell.read(pm.LOG2K) == 3
    cell.write(0x20, 5)
    assert cell.read(0x20) == 0
    cell.write(pm.FACTORS + 15, 0xABCD)
    assert cell.read(pm.FACTORS + 15) == 0xABCD
    cell.stray_count = 9
    cell.write(pm.STRAY_COUNT, 0)
    assert cell.read(pm.STRAY_COUNT) == 0


def test_migration_counts():
    cell = pm.Cell()
    cell.write(pm.CELL_BOUNDS, 0x1000)
    cell.write(pm.CELL_BOUNDS + 1, 0x2000)
    cell.write(pm.OUTER_STEPS, 1)
    inside = [pm.pack_state((0x18000000, 0, 0), (0, 0, 0), tag=t) for t in range(3)]
    outside = pm.pack_state((0x30000000, 0, 0), (0, 0, 0), tag=9)
    cell.network = inside + [outside, pm.MARKER_FLIT]
    cell.load()
    assert (cell.read(pm.ARRIVE_COUNT), cell.read(pm.LEAVE_COUNT)) == (4, 0)
    # one leaver and its end marker out, one arrival and the network's marker in
    cell.network = [inside[0], pm.MARKER_FLIT]
    cell.run(null_source, null_source, Trace())
    assert (cell.read(pm.ARRIVE_COUNT), cell.read(pm.LEAVE_COUNT)) == (5, 1)
    cell.unload()
    assert (cell.read(pm.ARRIVE_COUNT), cell.read(pm.LEAVE_COUNT)) == (5, 5)
    assert cell.atom_count() == (cell.arrive_count - cell.leave_count) & pm.MASK16
    cell.write(pm.LEAVE_COUNT, 0x1234)
    cell.write(pm.ARRIVE_COUNT, 0xFFFF)
    assert (cell.read(pm.ARRIVE_COUNT), cell.read(pm.LEAVE_COUNT)) == (0, 0)


def test_migration_counts_wrap():
    cell = pm.Cell()
    atoms = [pm.pack_state((t, 0, 0), (0, 0, 0), tag=t) for t in range(512)]
    for pair in range(128):
        cell.network = list(atoms) + [pm.MARKER_FLIT]
        cell.load()
        if pair == 127:
            assert (cell.arrive_count, cell.leave_count) == (0, 0xFE00)
            assert cell.atom_count() == (cell.arrive_count - cell.leave_count) & pm.MASK16
        cell.unload()
    assert (cell.arrive_count, cell.leave_count, cell.atom_count()) == (0, 0, 0)


def test_waiting_arrival_not_counted():
    cell = pm.Cell()
    cell.network = [pm.pack_state((0, 0, 0), (0, 0, 0), tag=t) for t in range(512)] + [pm.MARKER_FLIT]
    cell.load()
    cell.write(pm.OUTER_STEPS, 1)
    cell.network = [pm.pack_state((1, 1, 1), (0, 0, 0), tag=999), pm.MARKER_FLIT]
    try:
        cell.run(null_source, null_source, Trace())
    except pm.Overflow:
        pass
    assert cell.read(pm.ARRIVE_COUNT) == 512


if __name__ == "__main__":
    passed = failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                passed += 1
            except Exception as error:  # noqa: BLE001
                failed += 1
                print(f"FAILED {name}: {error!r}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
