"""Transaction-level reference model of Pamplonita-INT, bit-exact at the ports."""

MASK16 = (1 << 16) - 1
MASK21 = (1 << 21) - 1
MASK32 = (1 << 32) - 1

SLOTS = 512
FAST = 0
SLOW = 1
MARKER_BIT = 200
MARKER_FLIT = 1 << MARKER_BIT
RECEIVE_DEPTH = 4
ID_VALUE = 0x5049

# Register addresses
ID = 0x00
COMMAND = 0x01
LOG2K = 0x02
OUTER_STEPS = 0x03
STATUS = 0x04
STRAY_COUNT = 0x05
ATOM_COUNT = 0x06
STEP_COUNT = 0x07
CELL_BOUNDS = 0x08
LEAVE_COUNT = 0x0E
ARRIVE_COUNT = 0x0F
FACTORS = 0x10

COMMAND_RUN = 1
COMMAND_LOAD = 2
COMMAND_UNLOAD = 3

# Shift exponents of the kicks
FAST_FULL = 0
FAST_HALF = -1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def rna(numerator, shift):
    """numerator / 2^shift rounded to nearest, ties away from zero."""
    half = 1 << (shift - 1)
    if numerator >= 0:
        return (numerator + half) >> shift
    return -((-numerator + half) >> shift)


def kick_delta(factor, fast_sum, slow_sum, fast_exponent, slow_exponent):
    """Velocity change of one axis; an exponent of None means the class is not kicked."""
    scaled = 0
    if fast_exponent is not None:
        scaled += fast_sum << (fast_exponent + 1)
    if slow_exponent is not None:
        scaled += slow_sum << (slow_exponent + 1)
    return rna(factor * scaled, 13)


def slow_exponents(log2k):
    return {"full": log2k, "half": log2k - 1}


def pack_state(position, velocity, type_byte=0, flags=0, tag=0):
    word = 0
    for axis in range(3):
        word |= (position[axis] & MASK32) << (32 * axis)
        word |= (velocity[axis] & MASK32) << (96 + 32 * axis)
    word |= (type_byte & 0xFF) << 192
    word |= (flags & 0x7F) << 201
    word |= (tag & ((1 << 48) - 1)) << 208
    return word


def state_position(word):
    return [(word >> (32 * axis)) & MASK32 for axis in range(3)]


def state_velocity(word):
    return [(word >> (96 + 32 * axis)) & MASK32 for axis in range(3)]


def state_type(word):
    return (word >> 192) & 0xFF


def state_tag(word):
    return word >> 208


def with_motion(word, position, velocity):
    keep = word & ~((1 << 192) - 1)
    return keep | pack_state(position, velocity) & ((1 << 192) - 1)


def is_marker(flit):
    return (flit >> MARKER_BIT) & 1 == 1


def position_record(word, slot):
    record = word & ((1 << 96) - 1)
    record |= state_type(word) << 96
    record |= slot << 104
    record |= 1 << 127
    return record


def force_packet(slot, force, null=False, reserved=0):
    data = slot & 0x1FF
    data |= (reserved & 0x3F) << 9
    data |= int(null) << 15
    for axis in range(3):
        data |= (force[axis] & MASK16) << (16 + 16 * axis)
    return data


def leaves_cell(position, lows, highs):
    for axis in range(3):
        low = lows[axis]
        high = highs[axis]
        if low == high:
            continue
        top = position[axis] >> 16
        if ((top - low) & MASK16) >= ((high - low) & MASK16):
            return True
    return False


def pass_schedule(log2k, outer_steps):
    """Pass names of one run: P, N x (B, (k - 1) x KD), K."""
    k = 1 << log2k
    passes = ["P"]
    for _ in range(outer_steps):
        passes.append("B")
        passes.extend(["KD"] * (k - 1))
    passes.append("K")
    return passes


class Overflow(Exception):
    """An arrival found no free slot; the block waits for a core reset."""


class Cell:
    def __init__(self):
        self.reset()

    def reset(self):
        self.words = [None] * SLOTS
        self.leaving = [False] * SLOTS
        self.sums = [[[0, 0, 0] for _ in range(SLOTS)] for _ in range(2)]
        self.registers = {address: 0 for address in range(0x20)}
        self.stray_count = 0
        self.leave_count = 0
        self.arrive_count = 0
        self.step_count = 0
        self.overflow = False
        self.write_dropped = False
        self.network = []

    # Registers

    def write(self, address, value):
        value &= MASK16
        if address == STATUS:
            if value & 0x10:
                self.overflow = False
            if value & 0x20:
                self.write_dropped = False
        elif address == STRAY_COUNT:
            self.stray_count = 0
        elif address == LEAVE_COUNT:
            self.leave_count = 0
        elif address == ARRIVE_COUNT:
            self.arrive_count = 0
        elif address in (LOG2K, OUTER_STEPS) or CELL_BOUNDS <= address <= 0x0D or FACTORS <= address < FACTORS + 16:
            if address == LOG2K:
                value &= 3
            self.registers[address] = value

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return (int(self.overflow) << 4) | (int(self.write_dropped) << 5)
        if address == STRAY_COUNT:
            return self.stray_count
        if address == ATOM_COUNT:
            return self.atom_count()
        if address == STEP_COUNT:
            return self.step_count
        if address == LEAVE_COUNT:
            return self.leave_count
        if address == ARRIVE_COUNT:
            return self.arrive_count
        if address in (LOG2K, OUTER_STEPS) or CELL_BOUNDS <= address <= 0x0D or FACTORS <= address < FACTORS + 16:
            return self.registers[address]
        return 0

    def drop_write(self):
        """A configuration write that reached the core while it was busy."""
        self.write_dropped = True

    def atom_count(self):
        return sum(word is not None for word in self.words)

    def occupied(self):
        return [slot for slot in range(SLOTS) if self.words[slot] is not None]

    def bounds(self):
        lows = [self.registers[CELL_BOUNDS + 2 * axis] for axis in range(3)]
        highs = [self.registers[CELL_BOUNDS + 2 * axis + 1] for axis in range(3)]
        return lows, highs

    # Force streams

    def accept(self, force_class, data):
        if (data >> 15) & 1:
            return
        slot = data & 0x1FF
        if self.words[slot] is None or self.leaving[slot]:
            self.stray_count = min(self.stray_count + 1, MASK16)
            return
        sums = self.sums[force_class][slot]
        for axis in range(3):
            component = signed(data >> (16 + 16 * axis), 16)
            sums[axis] = (sums[axis] + component) & MASK21

    def deliver(self, force_class, packets):
        for data in packets:
            self.accept(force_class, data)

    # Passes

    def kick_pass(self, fast_exponent, slow_exponent, drift, leave_test):
        """Kick, drift and leave-test every occupied slot; returns sent records by slot."""
        lows, highs = self.bounds()
        sent = {}
        for slot in range(SLOTS):
            word = self.words[slot]
            if word is None:
                continue
            factor = self.registers[FACTORS + (state_type(word) & 0xF)]
            position = state_position(word)
            velocity = state_velocity(word)
            for axis in range(3):
                fast_sum = signed(self.sums[FAST][slot][axis], 21)
                slow_sum = signed(self.sums[SLOW][slot][axis], 21)
                delta = kick_delta(factor, fast_sum, slow_sum, fast_exponent, slow_exponent)
                velocity[axis] = (velocity[axis] + delta) & MASK32
                if drift:
                    position[axis] = (position[axis] + velocity[axis]) & MASK32
            word = with_motion(word, position, velocity)
            self.words[slot] = word
            if leave_test and leaves_cell(position, lows, highs):
                self.leaving[slot] = True
            else:
                sent[slot] = position_record(word, slot)
        if fast_exponent is not None:
            self.clear(FAST)
        if slow_exponent is not None:
            self.clear(SLOW)
        return sent

    def clear(self, force_class):
        for slot in range(SLOTS):
            self.sums[force_class][slot] = [0, 0, 0]

    def send_leavers(self):
        flits = []
        self.last_leavers = [slot for slot in range(SLOTS) if self.leaving[slot]]
        for slot in range(SLOTS):
            if self.leaving[slot]:
                flits.append(self.words[slot])
                self.words[slot] = None
                self.leaving[slot] = False
                self.leave_count = (self.leave_count + 1) & MASK16
        flits.append(MARKER_FLIT)
        return flits

    def free_slot(self):
        free = [0, 0]
        lowest = [None, None]
        for slot in range(SLOTS):
            if self.words[slot] is None:
                bank = slot & 1
                free[bank] += 1
                if lowest[bank] is None:
                    lowest[bank] = slot
        if free[0] == 0 and free[1] == 0:
            return None
        if free[0] >= free[1]:
            return lowest[0]
        return lowest[1]

    def take_arrivals(self):
        """Place arrivals from the network up to its marker; returns placed slots in order."""
        placed = []
        while True:
            if not self.network:
                raise RuntimeError("network interface sent no end marker")
            flit = self.network[0]
            if is_marker(flit):
                self.network.pop(0)
                return placed
            slot = self.free_slot()
            if slot is None:
                self.overflow = True
                raise Overflow(placed)
            self.network.pop(0)
            self.words[slot] = flit
            self.arrive_count = (self.arrive_count + 1) & MASK16
            placed.append(slot)

    # Commands

    def load(self):
        self.take_arrivals()

    def unload(self):
        flits = []
        for slot in range(SLOTS):
            if self.words[slot] is not None:
                flits.append(self.words[slot])
                self.words[slot] = None
                self.leave_count = (self.leave_count + 1) & MASK16
        flits.append(MARKER_FLIT)
        return flits

    def run(self, fast_source, slow_source, trace):
        """One run of P, N x (B, (k - 1) x KD), K. With N = 0, K applies no kick.

        fast_source(positions) and slow_source(positions) return the packets of one delivery
        computed from a step's sent records. trace receives positions(records) and
        migration(flits) in order. Raises Overflow when an arrival finds no free slot.
        """
        log2k = self.registers[LOG2K] & 3
        k = 1 << log2k
        outer_steps = self.registers[OUTER_STEPS]
        slow = slow_exponents(log2k)
        self.step_count = 0

        records = {slot: position_record(self.words[slot], slot) for slot in self.occupied()}
        trace.positions(records)
        self.deliver(FAST, fast_source(records))
        self.deliver(SLOW, slow_source(records))

        for step in range(outer_steps):
            first = step == 0
            records = self.kick_pass(
                FAST_HALF if first else FAST_FULL,
                slow["half"] if first else slow["full"],
                drift=True,
                leave_test=True,
            )
            trace.migration(self.send_leavers())
            try:
                placed = self.take_arrivals()
            except Overflow as stuck:
                for slot in stuck.args[0]:
                    records[slot] = position_record(self.words[slot], slot)
                trace.stuck(records)
                raise
            for slot in placed:
                records[slot] = position_record(self.words[slot], slot)
            trace.positions(records)
            self.deliver(FAST, fast_source(records))
            if k == 1:
                self.deliver(SLOW, slow_source(records))

            for inner in range(1, k):
                records = self.kick_pass(FAST_FULL, None, drift=True, leave_test=False)
                trace.positions(records)
                self.deliver(FAST, fast_source(records))
                if inner == k - 1:
                    self.deliver(SLOW, slow_source(records))
            self.step_count += 1

        # A run of no outer steps opened no half kick, so K only reads and clears the sums
        if outer_steps == 0:
            self.clear(FAST)
            self.clear(SLOW)
        else:
            self.kick_pass(FAST_HALF, slow["half"], drift=False, leave_test=False)
