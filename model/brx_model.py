# Upolu-BRX reference model

from collections import deque

LANES = 24
RING_SLOTS = 256
QUEUE_DEPTH = 16
MAX_PREAMBLE = 64
D = 16
NLMS_LANES = (3, 9, 15, 21)

TAP_POSITIONS = {2: (0, 1), 3: (-1, 0, 1), 4: (-1, 0, 1, 2)}

# register addresses
ID = 0x0000
CONTROL = 0x0001
STEP = 0x0002
LEVEL = 0x0003
TAP_INIT = 0x0004
STATUS = 0x0008
ESTIMATE = 0x0009
TAPS = 0x000A
WANDER = 0x000B
BURSTS = 0x0010
OVERFLOWS = 0x0011
ERRORS = 0x0012
BLOCKS = 0x0013

ID_VALUE = 0x42525801
RESET_VALUES = {CONTROL: 0x0000001B, STEP: 0x00000305, LEVEL: 0x00001010, TAP_INIT: 0x00001000}
WRITE_MASKS = {CONTROL: 0x0000001F, STEP: 0x00000707, LEVEL: 0x00001F1F, TAP_INIT: 0x3F3F3F3F}
COUNTER_WIDTHS = {BURSTS: 16, OVERFLOWS: 16, ERRORS: 16, BLOCKS: 32}
SATURATING = (OVERFLOWS, ERRORS)
MAPPED = (ID, CONTROL, STEP, LEVEL, TAP_INIT, STATUS, ESTIMATE, TAPS, WANDER,
          BURSTS, OVERFLOWS, ERRORS, BLOCKS)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def usat(value, bits):
    high = (1 << bits) - 1
    return high if value > high else 0 if value < 0 else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def leading_one(value):
    return value.bit_length() - 1 if value > 1 else 0


def tap_field(position):
    return 8 * (position + 1)


def estimate(samples_sum, sample_max, sample_min, window_log2, target):
    dc = sat(rnd(samples_sum * 683, 14 + window_log2), 8)
    half = (sample_max - sample_min + 1) >> 1
    gain = 255 if half == 0 else min(255, (256 * target + half) // (2 * half))
    return dc, gain


class Burst:

    def __init__(self, number, preamble, passes, payload_adapt, refused=False):
        self.number = number
        self.preamble = preamble
        self.passes = passes
        self.payload_adapt = payload_adapt
        self.refused = refused
        self.overflowed = False
        self.dropped = 0
        self.received = 0
        self.end_index = None
        self.first_slot = None
        self.write_cycles = []
        self.peak = 0

        # read state
        self.head_since = None
        self.phase = "pass"
        self.pass_number = 1
        self.pass_start = None
        self.payload_start = None
        self.next_index = 0
        self.last_read = None

        # estimator
        self.window_log2 = preamble.bit_length() - 1
        self.window_first = preamble - (1 << self.window_log2)
        self.samples_sum = 0
        self.sample_max = -128
        self.sample_min = 127
        self.estimate = None


class Block:

    def __init__(self, burst, index, kind, pass_number, first, last):
        self.burst = burst
        self.index = index
        self.kind = kind
        self.pass_number = pass_number
        self.first = first
        self.last = last
        self.read_cycle = None
        self.issue = None
        self.samples = None
        self.lookahead = None
        self.adapt_wander = False
        self.adapt_taps = False
        self.payload_first = False
        self.payload_last = False


class BrxModel:

    def __init__(self, taps=4, datapath=True):
        if taps not in TAP_POSITIONS:
            raise ValueError("TAPS must be 2, 3 or 4")
        self.taps = taps
        self.datapath = datapath
        self.positions = TAP_POSITIONS[taps]
        self.cycle = 0
        self.reset()

    # reset state of the clk domain
    def reset(self):
        self.registers = dict(RESET_VALUES)
        self.counters = {address: 0 for address in COUNTER_WIDTHS}

        self.dc = 0
        self.gain = 128
        self.wander = 0
        self.accumulators = self.tap_init_accumulators()
        self.power = 256
        self.history = {}

        self.write_pointer = 0
        self.ring = {}
        self.written_slot = None
        self.read_slot = None
        self.queue = deque()
        self.open_burst = None
        self.burst_count = 0
        self.input_entry = None
        self.write_entry = None

        self.lookahead_block = None
        self.issued = {}
        self.in_flight = []
        self.wander_updates = {}
        self.tap_updates = {}
        self.loads = {}
        self.outputs = {}
        self.previous_input = None
        self.bursts = []
        self.trace = {}
        self.tap_log = []

    # register port
    def tap_init_accumulators(self):
        init = self.registers[TAP_INIT]
        return {k: signed(init >> tap_field(k), 6) * 256 for k in self.positions}

    def taps_value(self, accumulators=None):
        accumulators = self.accumulators if accumulators is None else accumulators
        value = 0
        for k in self.positions:
            value |= (sat(rnd(accumulators[k], 8), 6) & 0x3F) << tap_field(k)
        return value

    def busy(self):
        return bool(self.queue or self.open_burst or self.lookahead_block or self.issued
                    or self.in_flight or self.input_entry or self.write_entry
                    or self.outputs)

    def read_register(self, address):
        if address == ID:
            return ID_VALUE
        if address in RESET_VALUES:
            return self.registers[address]
        if address == STATUS:
            return int(self.busy()) | (len(self.queue) << 4)
        if address == ESTIMATE:
            return (self.dc & 0xFF) | (self.gain << 8)
        if address == TAPS:
            return self.taps_value()
        if address == WANDER:
            return self.wander & 0xFFFF
        if address in self.counters:
            return self.counters[address]
        return 0

    def write_register(self, address, data):
        if address in WRITE_MASKS:
            self.registers[address] = data & WRITE_MASKS[address]
        elif address in self.counters:
            self.counters[address] = 0

    # OVERFLOWS and ERRORS hold at their top value, BURSTS and BLOCKS wrap
    def count(self, address):
        top = (1 << COUNTER_WIDTHS[address]) - 1
        if address in SATURATING:
            self.counters[address] = min(self.counters[address] + 1, top)
        else:
            self.counters[address] = (self.counters[address] + 1) & top

    # register fields
    def passes(self):
        return max(1, self.registers[CONTROL] & 3)

    def payload_adapt(self):
        return bool(self.registers[CONTROL] >> 2 & 1)

    def wander_enable(self):
        return bool(self.registers[CONTROL] >> 3 & 1)

    def nlms_enable(self):
        return bool(self.registers[CONTROL] >> 4 & 1)

    def nlms_step(self):
        return self.registers[STEP] & 7

    def wander_step(self):
        return self.registers[STEP] >> 8 & 7

    def level(self):
        return self.registers[LEVEL] & 0x1F

    def target(self):
        return self.registers[LEVEL] >> 8 & 0x1F

    # ring occupancy
    def oldest_needed(self):
        if not self.queue:
            return self.write_pointer
        head = self.queue[0]
        if head.first_slot is None:
            return self.write_pointer
        if head.phase == "pass" and head.pass_number < head.passes:
            return head.first_slot
        return head.first_slot + head.next_index

    def needed(self):
        return self.write_pointer - self.oldest_needed()

    # slots that a queued burst still reads, oldest first
    def needed_slots(self, burst):
        if burst.first_slot is None:
            return range(0)
        end = burst.first_slot + len(burst.write_cycles)
        if burst.phase == "pass" and burst.pass_number < burst.passes:
            return range(burst.first_slot, end)
        return range(burst.first_slot + burst.next_index, end)

    # one clock cycle
    def step(self, valid=False, samples=None, start=False, end=False, preamble=0):
        cycle = self.cycle
        output = self.outputs.pop(cycle, None)
        if output is not None:
            self.count(BLOCKS)
            if output[1]:
                self.count(BURSTS)

        self.written_slot = None
        self.read_slot = None
        self.write_stage(cycle)
        self.input_stage(cycle)
        self.read_stage(cycle)
        self.loop_stage(cycle)
        self.datapath_stage(cycle)

        # A 1R1W SRAM cannot read and write one address in a cycle.
        if self.written_slot is not None and self.read_slot is not None \
                and self.written_slot % RING_SLOTS == self.read_slot % RING_SLOTS:
            raise RuntimeError("cycle %d: ring slot %d written and read in one cycle"
                               % (cycle, self.written_slot % RING_SLOTS))

        if valid:
            self.input_entry = ([int(x) for x in samples], bool(start), bool(end), preamble & 0x7F)
        else:
            self.input_entry = None

        self.in_flight = [block for block in self.in_flight if block.issue + 10 >= cycle]
        self.trace[cycle] = (self.read_register(STATUS), self.read_register(ESTIMATE),
                             self.read_register(TAPS), self.read_register(WANDER),
                             self.counters[OVERFLOWS], self.counters[ERRORS])
        self.cycle += 1
        return output

    def idle(self):
        return not self.busy() and not self.wander_updates and not self.tap_updates \
            and not self.loads

    # input register: burst framing and protocol errors
    def input_stage(self, cycle):
        block = self.input_entry
        self.input_entry = None
        if block is None:
            return
        samples, start, end, preamble = block
        burst = self.open_burst
        if burst is not None:
            if start:
                self.count(ERRORS)
            index = burst.received
            burst.received += 1
            if end:
                if index < burst.preamble:
                    self.count(ERRORS)
                else:
                    burst.end_index = index
                    self.open_burst = None
            self.write_entry = (burst, index, samples)
            return
        if not start:
            if end:
                self.count(ERRORS)
            return

        if preamble == 0 or preamble > MAX_PREAMBLE:
            self.count(ERRORS)
        preamble = min(max(preamble, 1), MAX_PREAMBLE)
        refused = len(self.queue) >= QUEUE_DEPTH
        burst = Burst(self.burst_count, preamble, self.passes(), self.payload_adapt(), refused)
        self.burst_count += 1
        self.bursts.append(burst)
        if refused:
            self.count(OVERFLOWS)
        else:
            if not self.queue:
                burst.head_since = cycle
            self.queue.append(burst)
        burst.received = 1
        if end:
            self.count(ERRORS)
        self.open_burst = burst
        self.write_entry = (burst, 0, samples)

    # ring write and overflow
    def write_stage(self, cycle):
        entry = self.write_entry
        self.write_entry = None
        if entry is None:
            return
        burst, index, samples = entry
        if burst.refused or burst.overflowed:
            return
        needed = self.needed()
        if needed >= RING_SLOTS:
            self.overflow(burst, cycle)
            return
        slot = self.write_pointer

        # A write may never land on a slot that a queued burst still reads.
        for queued in self.queue:
            kept = self.needed_slots(queued)
            if len(kept) and (slot - kept.start) % RING_SLOTS < len(kept):
                raise RuntimeError("cycle %d: write of ring slot %d overwrites a slot that burst %d "
                                   "still needs" % (cycle, slot % RING_SLOTS, queued.number))
        self.write_pointer += 1
        self.written_slot = slot
        self.ring[slot] = samples
        if index == 0:
            burst.first_slot = slot
        burst.write_cycles.append(cycle)
        burst.peak = max(burst.peak, needed + 1)
        stale = slot - RING_SLOTS
        self.ring.pop(stale, None)

    def overflow(self, burst, cycle):
        burst.overflowed = True
        self.count(OVERFLOWS)
        was_head = bool(self.queue) and self.queue[0] is burst
        self.queue.remove(burst)
        if was_head:
            # reads stop now, and blocks not yet at G1 are dropped
            if self.lookahead_block is not None and self.lookahead_block.burst is burst:
                self.lookahead_block = None
                burst.dropped += 1
            for issue in [t for t, block in self.issued.items() if block.burst is burst and t > cycle]:
                del self.issued[issue]
                burst.dropped += 1
            if self.queue:
                self.queue[0].head_since = cycle

    # burst control: at most one read a cycle
    def read_stage(self, cycle):
        if not self.queue:
            return
        head = self.queue[0]
        if head.head_since is None or head.head_since >= cycle:
            return
        index = head.next_index
        if head.phase == "pass":
            if head.pass_number == 1:
                if index >= len(head.write_cycles) or head.write_cycles[index] + 1 > cycle:
                    return
                if head.last_read is not None and cycle < head.last_read + 1:
                    return
            elif cycle < head.pass_start + index:
                return
            last = index == head.preamble - 1
            block = Block(head, index, "pass", head.pass_number, index == 0, last)
            if head.pass_number == 2 and index == 0:
                self.loads[cycle] = head
            self.read_block(head, block, cycle)
            head.next_index += 1
            if last:
                head.next_index = 0
                if head.pass_number < head.passes:
                    head.pass_number += 1
                    head.pass_start = cycle + D
                else:
                    head.phase = "payload"
                    head.next_index = head.preamble
                    head.payload_start = cycle + D
            return

        if index >= len(head.write_cycles) or head.write_cycles[index] + 1 > cycle:
            return
        if cycle < head.payload_start or cycle < head.last_read + 1:
            return
        last = index == head.end_index
        block = Block(head, index, "payload", 0, index == head.preamble, last)
        block.payload_first = index == head.preamble
        block.payload_last = last
        if index == head.preamble and head.passes == 1:
            self.loads[cycle] = head
        self.read_block(head, block, cycle)
        head.next_index += 1
        if last:
            self.queue.popleft()
            if self.queue:
                self.queue[0].head_since = cycle

    def read_block(self, burst, block, cycle):
        slot = burst.first_slot + block.index
        self.read_slot = slot
        block.read_cycle = cycle
        block.samples = self.ring[slot]
        burst.last_read = cycle
        if block.kind == "pass":
            block.adapt_wander = block.pass_number > 1 and self.wander_enable()
            block.adapt_taps = block.pass_number > 1 and self.nlms_enable()
        else:
            block.adapt_wander = self.wander_enable()
            block.adapt_taps = self.nlms_enable() and burst.payload_adapt

        # release the block waiting in LA for this successor
        waiting = self.lookahead_block
        if waiting is not None:
            waiting.lookahead = block.samples[0]
            self.schedule(waiting, cycle + 2)
            self.lookahead_block = None
        if block.last:
            self.schedule(block, cycle + 3)
        else:
            self.lookahead_block = block

    def schedule(self, block, issue):
        if issue in self.issued:
            raise RuntimeError("two blocks issued in cycle %d" % issue)
        block.issue = issue
        self.issued[issue] = block

    # wander step lowered by the taps' sum: None holds the integrator
    def wander_exponent(self, accumulators):
        tap_sum = sum(sat(rnd(accumulators[k], 8), 6) for k in self.positions)
        if tap_sum <= 0:
            return None
        return max(0, self.wander_step() - max(0, (tap_sum - 1).bit_length() - 4))

    # loop registers, updated at the end of the cycle
    def loop_stage(self, cycle):
        update = self.wander_updates.pop(cycle, None)
        if update is not None:
            exponent = self.wander_exponent(self.history[cycle - 4][3])
            if exponent is not None:
                self.wander = sat(self.wander + update * (1 << exponent), 16)

        update = self.tap_updates.pop(cycle, None)
        if update is not None:
            correlations, squares, block = update
            shift = leading_one(self.power)
            step = self.nlms_step()
            for k in self.positions:
                change = rnd(correlations[k] * (1 << step), shift)
                self.accumulators[k] = sat(self.accumulators[k] - change, 14)
            self.power = usat(self.power + rnd(squares - 4 * self.power, 6), 11)
            self.tap_log.append((cycle, block, dict(self.accumulators), self.power))

        burst = self.loads.pop(cycle, None)
        if burst is not None:
            self.dc, self.gain = burst.estimate
            self.wander = 0
            self.accumulators = self.tap_init_accumulators()
            self.power = self.level() * self.level()

        self.history[cycle] = (self.dc, self.gain, self.wander, dict(self.accumulators))
        self.history.pop(cycle - 16, None)

    # lane datapath of the block issued two cycles ago
    def datapath_stage(self, cycle):
        block = self.issued.pop(cycle - 2, None)
        if block is None:
            return
        issue = block.issue
        self.in_flight.append(block)
        burst = block.burst
        dc = self.history[issue - 1][0]
        gain = self.history[issue][1]
        wander = self.history[issue + 1][2]
        accumulators = self.history[issue + 2][3]

        # estimator on the raw samples of pass 1
        if block.kind == "pass" and block.pass_number == 1 and block.index >= burst.window_first:
            if block.index == burst.window_first:
                burst.samples_sum = 0
                burst.sample_max = -128
                burst.sample_min = 127
            burst.samples_sum += sum(block.samples)
            burst.sample_max = max(burst.sample_max, max(block.samples))
            burst.sample_min = min(burst.sample_min, min(block.samples))
            if block.index == burst.preamble - 1:
                burst.estimate = estimate(burst.samples_sum, burst.sample_max, burst.sample_min,
                                          burst.window_log2, self.target())

        # A search over the ring schedule needs no lanes, since no read waits on their values.
        if not self.datapath:
            return

        # gain and DC stage, wander subtract
        offset = sat(rnd(wander, 10), 6)
        lanes = list(block.samples)
        if block.lookahead is not None:
            lanes.append(block.lookahead)
        ffe_input = [sat(sat(rnd((x - dc) * gain, 7), 6) - offset, 6) for x in lanes]
        if block.lookahead is None:
            ffe_input.append(0)
        if block.first:
            previous = [0, 0]
        else:
            previous = self.previous_input
        extended = previous + ffe_input

        # FFE, slicer and soft values
        coefficients = {k: sat(rnd(accumulators[k], 8), 6) for k in self.positions}
        level = self.level()
        residual = []
        soft = []
        for lane in range(LANES):
            total = sum(coefficients[k] * extended[lane - k + 2] for k in self.positions)
            y = sat(rnd(total, 4), 6)
            decision = level if y >= 0 else -level
            residual.append(y - decision)
            soft.append(sat(rnd(y, 2), 4))
        self.previous_input = [ffe_input[22], ffe_input[23]]

        if block.adapt_wander:
            self.wander_updates[issue + 8] = sum(residual)
        if block.adapt_taps:
            correlations = {k: sum(residual[lane] * extended[lane - k + 2] for lane in NLMS_LANES)
                            for k in self.positions}
            squares = sum(ffe_input[lane] ** 2 for lane in NLMS_LANES)
            self.tap_updates[issue + 9] = (correlations, squares, block)
        if block.kind == "payload":
            self.outputs[issue + 8] = (block.payload_first, block.payload_last, soft)

    # traces for reads whose order against traffic is free
    def trace_value(self, cycle, address):
        traced = (STATUS, ESTIMATE, TAPS, WANDER, OVERFLOWS, ERRORS)
        return dict(zip(traced, self.trace[cycle]))[address]


def pack_samples(samples):
    value = 0
    for lane, sample in enumerate(samples):
        value |= (sample & 0xFF) << (8 * lane)
    return value


def pack_soft(soft):
    value = 0
    for lane, q in enumerate(soft):
        value |= (q & 0xF) << (4 * lane)
    return value
