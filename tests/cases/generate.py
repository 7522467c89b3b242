#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# generate.py: generates the testbench cases from the reference model
# -----------------------------------------------------------------------------
"""Generated every file in tests/cases/<case>/ from the reference model.

Each case is a script for the testbench (script.hex), the sample clocks it
plays (stimulus.hex) and the mem_data words it expects (words.hex).
Run it from anywhere; it rewrites the case folders beside itself.
"""

import inspect
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))

import gadwall_model as gm                                         # noqa: E402
from gadwall_model import Line                                     # noqa: E402

# -----------------------------------------------------------------------------
# Script operations, as in tb/gadwall_tb.sv
# -----------------------------------------------------------------------------

OP_END          = 0
OP_WRITE        = 1
OP_READ         = 2
OP_WAIT_REG     = 3
OP_STIMULUS     = 4
OP_WAIT_CLOCK   = 5
OP_EXPECT       = 6
OP_DRAIN        = 7
OP_READY        = 8
OP_RESET        = 9
OP_WAIT_RESETS  = 10
OP_IDLE_MODE    = 11
OP_WAIT_SMP     = 12
OP_READ_COMPARE = 13
OP_CHECK_IRQ    = 14
OP_WAIT_IRQ     = 15
OP_FIGURE       = 16
OP_THROUGHPUT   = 17
OP_WRITE_READ   = 18
OP_OUTSTANDING  = 19
OP_RESET_ACCESS = 20
OP_MARK         = 21
OP_CHECK_MARK   = 22
OP_CHECK_QUIET  = 23
OP_WAIT_NS      = 24
OP_WINDOW_END   = 25
OP_WATCHDOG     = 26
OP_NOTE         = 27
OP_WAIT_WORDS   = 28
OP_RECORD_EDGE  = 29
OP_TIMED_WRITE  = 30
OP_RESET_HELD   = 31
OP_RESET_WAIT   = 32
OP_RESET_CMD    = 33

EXACT  = 0
PADDED = 1
PREFIX = 2
EITHER = 3

# comparisons of OP_READ_COMPARE
EQUALS_COUNT   = 0
AT_LEAST_COUNT = 1
BELOW          = 2
ABOVE          = 3
SET_IF_SHORT   = 4
MASKED_EQUALS  = 5

SMP = 0
CFG = 1
MEM = 2

# reset timing of OP_RESET: from the op, from the next edge of the reset's own
# clock, or from a clk_mem edge that finds a word offered on mem_data
FREE          = 0
OWN_EDGE      = 1
OFFERED_WORD  = 2

# stimulus start, as clk_smp edges on which clk_cfg rises or does not
ANY_EDGE     = 0
CFG_EDGE     = 1
BETWEEN_EDGE = 2

END           = 0xFFFF_FFFF
RESET_PS      = 233_000
ALL           = 0xF
WORD_MASK     = (1 << 32) - 1
SMP_PERIOD_NS = 7.2727
DRIVE_NS      = 1.0      # the testbench drives its inputs this long after each clk_smp edge

# The sequencer is idle from the 22nd clk_smp edge after the one that drives
# the clock of a run's last end, and from the 21st after the edge on which an
# ABORT write takes effect.
END_EDGES     = 22
ABORT_EDGES   = 21

# with GADWALL_LISTING set to a folder, each script line is listed there with its source line
LISTING       = os.environ.get('GADWALL_LISTING')


def words_for(pairs, channels):
    return -(-24 * pairs * channels // 128)


# -----------------------------------------------------------------------------
# Case builder
# -----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, watchdog_us):
        self.name = name
        self.rng = random.Random(seed)
        self.seed = seed
        self.model = gm.GadwallModel()
        self.script = []
        self.lines = []
        self.words = []
        self.hash_base = 0
        self.listing = []
        self.op(OP_WATCHDOG, watchdog_us)

    # -------------------------------------------------------------------------
    # Script primitives
    # -------------------------------------------------------------------------

    def op(self, code, a0=0, a1=0, a2=0, a3=0):
        self.script.append((code, a0 & WORD_MASK, a1 & WORD_MASK, a2 & WORD_MASK, a3 & WORD_MASK))
        if LISTING:
            lines = [frame.lineno for frame in inspect.stack() if frame.function.startswith('case_')]
            self.listing.append(lines[0] if lines else 0)

    def note(self, step):
        self.op(OP_NOTE, step)

    def write(self, address, data, strobe=0xF, variant=0):
        response = self.model.write(address, data, strobe)
        self.op(OP_WRITE, address, data, strobe | (variant << 8), 0xFF if response is None else response)
        return response

    def read(self, address, expected=None, mask=WORD_MASK):
        if expected is None:
            expected = self.model.read(address)
        self.op(OP_READ, address, expected, mask)

    def compare(self, address, operation, mask=0, constant=0):
        self.op(OP_READ_COMPARE, address, operation, mask, constant)

    def wait_register(self, address, mask, value, timeout=4000):
        self.op(OP_WAIT_REG, address, mask, value, timeout)

    def ready(self, mode, chance=256, gap_chance=0, gap_length=1):
        self.op(OP_READY, mode, chance, gap_chance, gap_length)

    def wait_clock(self, clock):
        self.op(OP_WAIT_CLOCK, clock)

    def wait_ns(self, time):
        self.op(OP_WAIT_NS, int(time))

    def reset(self, which, delay_ps=0, length_ps=RESET_PS, align=FREE):
        self.op(OP_RESET, which, delay_ps, length_ps, align)

    def expect(self, words, mode=EXACT):
        base = len(self.words)
        self.words.extend(words)
        self.op(OP_EXPECT, base, len(words), mode)
        return base

    def expect_either(self, words, others):
        """Each 32-bit bucket of each word may match the same bucket in either list."""
        base = len(self.words)
        for word, other in zip(words, others):
            self.words.extend([word, other])
        self.op(OP_EXPECT, base, len(words), EITHER)
        return base

    def drain(self, timeout_ns=60_000, quiet_ns=600):
        self.op(OP_DRAIN, timeout_ns, quiet_ns)

    def play(self, lines, phase=ANY_EDGE):
        first = len(self.lines)
        for line in lines:
            repeat = line.repeat
            base = line.base
            while repeat > 0:
                chunk = min(repeat, 65536)
                self.lines.append(Line(data=line.data, valid=line.valid, trigger=line.trigger, lane=line.lane,
                                       repeat=chunk, seed=line.seed, base=base, keep=line.keep,
                                       force=line.force))
                repeat -= chunk
                base += chunk
        self.op(OP_STIMULUS, first, len(self.lines) - first, phase)
        return first, len(self.lines) - first

    def replay(self, segment):
        self.op(OP_STIMULUS, *segment)

    # -------------------------------------------------------------------------
    # Register groups
    # -------------------------------------------------------------------------

    def configure(self, ratio=None, length=None, count=None, channels=None, stream=None, clear=None):
        config = self.model.registers[gm.CONFIG]
        if channels is not None:
            config = (config & 0x0F) | (channels << 4)
        if stream is not None:
            config = (config & ~gm.STREAM_ENABLE) | (gm.STREAM_ENABLE if stream else 0)
        if clear is not None:
            config = (config & ~gm.CLEAR_ON_START) | (gm.CLEAR_ON_START if clear else 0)
        if config != self.model.registers[gm.CONFIG]:
            assert self.write(gm.CONFIG, config) == gm.OKAY
        for address, value in ((gm.RATIO, ratio), (gm.RECORD_LENGTH, length), (gm.RECORD_COUNT, count)):
            if value is not None and value != self.model.registers[address]:
                assert self.write(address, value) == gm.OKAY

    def clear_events(self):
        self.write(gm.ERROR, gm.ERROR_MASK)
        self.write(gm.IRQ_STATUS, gm.IRQ_MASK)

    def check_registers(self, *addresses):
        for address in addresses:
            if self.model.read(address) is not None:
                self.read(address)

    def check_reset_values(self, events=True):
        addresses = [gm.ID, gm.CONTROL, gm.CONFIG, gm.RATIO, gm.RECORD_LENGTH, gm.RECORD_COUNT, gm.IRQ_ENABLE]
        if events:
            addresses += [gm.ERROR, gm.IRQ_STATUS]
        for address in addresses:
            self.read(address, gm.ID_VALUE if address == gm.ID else gm.RESET_VALUES.get(address, 0))
        self.op(OP_CHECK_IRQ, 0)

    # -------------------------------------------------------------------------
    # Runs and read-backs
    # -------------------------------------------------------------------------

    def start_run(self, pre=None):
        """RUN_START, optional stimulus during the clear, then wait until armed."""
        self.write(gm.CONTROL, gm.RUN_START)
        if pre:
            self.play(pre)
            self.read(gm.STATUS, gm.RUN_ACTIVE)
            self.wait_clock(END)
        self.wait_register(gm.STATUS, gm.ARMED, gm.ARMED)
        self.read(gm.STATUS, gm.RUN_ACTIVE | gm.ARMED)

    def run(self, lines, pre=None, abort_clock=None, mode=EXACT, events=(), finish=True, held=None):
        self.op(OP_IDLE_MODE, 1)
        self.start_run(pre)
        result = self.model.acquire(lines, abort_clock, end=False, held=held)
        self.expect(result.words, mode)
        self.play(lines)
        for clock, action in sorted(events, key=lambda event: event[0]):
            self.wait_clock(clock)
            self.model.advance(clock)
            action()
        if abort_clock is not None:
            self.wait_clock(abort_clock)
            self.op(OP_WRITE, gm.CONTROL, gm.ABORT, 0xF, gm.OKAY)
        self.model.end_run()
        self.wait_clock(END)
        if finish:
            self.finish_run(mode)
        return result

    def finish_run(self, mode=EXACT):
        self.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
        self.read(gm.STATUS, 0)
        self.drain()
        self.check_registers(gm.RECORDS_DONE, gm.STREAM_WORDS, gm.ERROR, gm.IRQ_STATUS)
        self.op(OP_CHECK_IRQ, int(self.model.irq_line()))
        self.write(gm.IRQ_STATUS, gm.IRQ_RUN_DONE)
        self.op(OP_CHECK_IRQ, int(self.model.irq_line()))

    def record_edge(self, clock, write=None, offset=0):
        """axi_irq at the event of the record ending in the clock, and a RW1C write timed to it."""
        assert offset in (0, 1)
        before = int(self.model.irq_line())
        if write and offset == 0:
            self.model.write(*write)
        self.model.advance(clock)
        after = int(self.model.irq_line())
        if write and offset > 0:
            self.model.write(*write)
        address, data = write if write else (END, 0)
        self.op(OP_RECORD_EDGE, clock, address, data, (offset & 0xFF) | (before << 8) | (after << 9))

    def timed_write(self, clock, address, data, reset_ps=None, model=True):
        """A write that takes effect on the clk_smp edge that drives the clock, optionally followed by rst_smp_n."""
        if model:
            assert self.model.write(address, data) == gm.OKAY
        options = 0 if reset_ps is None else 1 | (reset_ps << 16)
        self.op(OP_TIMED_WRITE, clock, address, data, options)

    def readback(self, mode=EXACT, events=(), at_once=False, wild=False, window=None):
        """window (first, last, others) lets words first to last - 1 match others instead."""
        if not at_once:
            self.op(OP_IDLE_MODE, 0 if wild else 1)
        self.write(gm.CONTROL, gm.READBACK_START)
        words = self.model.readback()
        if window is None:
            self.expect(words, mode)
        else:
            first, last, others = window
            self.expect(words[:first], mode)
            self.expect_either(words[first:last], others[first:last])
            self.expect(words[last:], mode)
        for action in events:
            action()
        self.wait_register(gm.IRQ_STATUS, gm.IRQ_READBACK_DONE, gm.IRQ_READBACK_DONE, timeout=40_000)
        self.drain()
        self.read(gm.STATUS, 0)
        self.check_registers(gm.ERROR, gm.IRQ_STATUS, gm.RECORDS_DONE, gm.STREAM_WORDS)
        self.op(OP_CHECK_IRQ, int(self.model.irq_line()))
        self.write(gm.IRQ_STATUS, gm.IRQ_READBACK_DONE)
        self.op(OP_CHECK_IRQ, int(self.model.irq_line()))
        return words

    def idle(self, clocks, wild=True):
        self.op(OP_IDLE_MODE, 0 if wild else 1)
        self.op(OP_WAIT_SMP, clocks)
        self.op(OP_IDLE_MODE, 1)

    # -------------------------------------------------------------------------
    # Stimulus helpers
    # -------------------------------------------------------------------------

    def random_lines(self, clocks, valid=ALL, trigger=False, lane=0, keep=0xFFF, force=0):
        """Random samples from the shared hash; a trigger marks the first clock."""
        lines = []
        if trigger:
            lines.append(Line(seed=self.seed, base=self.hash_base, valid=valid, trigger=True, lane=lane,
                              keep=keep, force=force))
            self.hash_base += 1
            clocks -= 1
        if clocks > 0:
            lines.append(Line(seed=self.seed, base=self.hash_base, valid=valid, repeat=clocks, keep=keep,
                              force=force))
            self.hash_base += clocks
        return lines

    def masked_lines(self, clocks, **options):
        """Random samples under a random bit mask, so that extremes take every bit value."""
        keep = self.rng.randrange(0x1000)
        force = self.rng.randrange(0x1000) & ~keep
        return self.random_lines(clocks, keep=keep, force=force, **options)

    def band(self):
        return self.rng.randint(0x100, 0xEFF)

    def outside(self):
        draw = self.rng.random()
        if draw < 0.2:
            return 0x000
        if draw < 0.4:
            return 0xFFF
        return self.rng.randint(0, 0xFFF)

    def outside_data(self):
        return [[self.outside() for _ in range(16)] for _ in range(4)]

    def record_lines(self, ratio, length, lane, samples, invalid=0, valid_pattern=None):
        """Explicit clocks of one record from samples[channel][position].

        Lanes before the start and after the last end carry outside values.
        invalid clocks (all valids low) are spread inside the record.
        Returns the lines, the clock of the last end and its lane.
        """
        total = ratio * length
        position = 0
        lines = []
        first = True
        spots = set(self.rng.sample(range(1, max(2, total // 16)), min(invalid, max(1, total // 16 - 1))))
        valid_clock = 0
        while position < total:
            if not first and valid_clock in spots:
                spots.discard(valid_clock)
                lines.append(Line(data=self.outside_data(), valid=0))
                continue
            data = self.outside_data()
            start = lane if first else 0
            last_lane = 15
            for current in range(start, 16):
                if position < total:
                    for channel in range(4):
                        data[channel][current] = samples[channel][position]
                    position += 1
                    last_lane = current
            valid = ALL if valid_pattern is None else valid_pattern(valid_clock)
            lines.append(Line(data=data, valid=valid, trigger=first, lane=lane))
            first = False
            valid_clock += 1
        return lines, last_lane

    def gap_lines(self, clocks, holdoff_triggers=True):
        """Dead time after a record: outside values and triggers inside the hold-off."""
        lines = []
        for clock in range(clocks):
            trigger = holdoff_triggers and clock < gm.HOLDOFF_CLOCKS and self.rng.random() < 0.7
            lines.append(Line(data=self.outside_data(), valid=ALL, trigger=trigger, lane=self.rng.randrange(16)))
        return lines

    # -------------------------------------------------------------------------
    # Output
    # -------------------------------------------------------------------------

    def finish(self):
        self.drain()
        self.op(OP_END)
        folder = os.path.join(HERE, self.name)
        os.makedirs(folder, exist_ok=True)
        header = '// generated by tests/cases/generate.py from model/gadwall_model.py\n'
        with open(os.path.join(folder, 'script.hex'), 'w') as handle:
            handle.write(header)
            for code, a0, a1, a2, a3 in self.script:
                handle.write(f'{a3:08x}{a2:08x}{a1:08x}{a0:08x}{code:08x}\n')
        with open(os.path.join(folder, 'stimulus.hex'), 'w') as handle:
            handle.write(header)
            for line in self.lines or [Line(data=gm.constant_data(0))]:
                handle.write(f'{encode(line):0200x}\n')
        with open(os.path.join(folder, 'words.hex'), 'w') as handle:
            handle.write(header)
            for word in self.words or [0]:
                handle.write(f'{word:032x}\n')
        if LISTING:
            with open(os.path.join(LISTING, f'{self.name}.lst'), 'w') as handle:
                for index, (entry, line) in enumerate(zip(self.script, self.listing)):
                    handle.write(f'{index:6d} generate.py:{line:<5d} op {entry[0]:2d} ' +
                                 ' '.join(f'{value:08x}' for value in entry[1:]) + '\n')


def encode(line):
    value = 0
    if line.seed is not None:
        value = (line.seed & WORD_MASK) | ((line.base & WORD_MASK) << 32) | (line.keep << 64) | (line.force << 76)
        hashed = 1
    else:
        for channel in range(4):
            for lane in range(16):
                value |= (line.data[channel][lane] & 0xFFF) << (192 * channel + 12 * lane)
        hashed = 0
    value |= line.valid << 768
    value |= int(line.trigger) << 772
    value |= line.lane << 773
    value |= hashed << 777
    value |= (line.repeat - 1) << 784
    return value


def pair_has(close, channel, value, high):
    low_value, high_value = close.pairs[channel]
    return (high_value if high else low_value) == value


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_ratios():
    """Every ratio of the list with a high and a low glitch at every lane."""
    case = Case('ratios', 11, 4_000)
    case.write(gm.IRQ_ENABLE, 0x7)
    case.idle(40)
    case.read(gm.ERROR, 0)

    for ratio in (4, 5, 7, 16, 17):
        length = 40
        case.note(ratio)
        case.configure(ratio=ratio, length=length, count=2, channels=ALL, stream=True, clear=True)
        lines = []
        glitches = []
        for record in range(2):
            lane = case.rng.randrange(16)
            samples = [[case.band() for _ in range(ratio * length)] for _ in range(4)]
            for channel in range(4):
                taken = set()
                for high in (True, False):
                    used = set()
                    for target in range(16):
                        while True:
                            interval = case.rng.randrange(length)
                            offsets = [offset for offset in range(ratio)
                                       if (lane + interval * ratio + offset) % 16 == target
                                       and interval * ratio + offset not in taken]
                            if interval not in used and offsets:
                                break
                        used.add(interval)
                        position = interval * ratio + case.rng.choice(offsets)
                        taken.add(position)
                        value = 0xF00 + len(glitches) % 0xFF if high else 1 + len(glitches) % 0xFF
                        samples[channel][position] = value
                        glitches.append((record, channel, interval, value, high))
            record_lines, _ = case.record_lines(ratio, length, lane, samples, invalid=3)
            lines += record_lines
            lines += case.gap_lines(case.rng.randint(4, 9))
        lines += case.gap_lines(4, holdoff_triggers=False)
        result = case.run(lines)
        for record, channel, interval, value, high in glitches:
            close = result.closes[record * length + interval]
            assert close.bucket == interval and pair_has(close, channel, value, high)
        case.readback()

    # many interval alignments at every ratio below 16, and streamed ratios above it
    for ratio in (4, 5, 6, 7, 9, 11, 13, 15, 18, 23, 31):
        streamed = ratio > 16
        length = 300 if streamed else 512
        case.note(ratio)
        case.configure(ratio=ratio, length=length, count=1, channels=ALL, stream=streamed, clear=True)
        clocks = -(-ratio * length // 16) + 2
        lines = case.random_lines(2)
        segment = case.rng.randint(4, 40)
        lines += case.masked_lines(segment, trigger=True, lane=case.rng.randrange(16))
        while segment < clocks:
            size = case.rng.randint(4, 40)
            lines += case.masked_lines(size)
            segment += size
        result = case.run(lines)
        assert len(result.closes) == length
        if not streamed:
            case.readback()
    case.finish()


def case_trigger():
    """Glitches around the trigger and after the previous record's end."""
    case = Case('trigger', 12, 4_000)
    case.write(gm.IRQ_ENABLE, 0x7)

    for ratio in (4, 5, 16, 17):
        length = 3
        case.note(ratio)
        case.configure(ratio=ratio, length=length, count=16, channels=ALL, stream=True, clear=True)
        lanes = list(range(16))
        case.rng.shuffle(lanes)
        lines = case.gap_lines(3, holdoff_triggers=False)
        for record, lane in enumerate(lanes):
            before = 0xFFF if record % 2 == 0 else 0x000
            after = 0x000 if record % 2 == 0 else 0xFFF
            samples = [[case.band() for _ in range(ratio * length)] for _ in range(4)]
            record_lines, end_lane = case.record_lines(ratio, length, lane, samples)

            # lane before the trigger
            if lane > 0:
                for channel in range(4):
                    record_lines[0].data[channel][lane - 1] = before
            else:
                for channel in range(4):
                    lines[-1].data[channel][15] = before
            lines += record_lines

            # lane after the last end
            gap = case.gap_lines(4 if record % 3 == 0 else case.rng.randint(5, 8))
            for channel in range(4):
                if end_lane < 15:
                    lines[-1].data[channel][end_lane + 1] = after
                else:
                    gap[0].data[channel][0] = after
            lines += gap
        result = case.run(lines)
        for channel in range(4):
            low, high, count = gm.bucket_fields(case.model.envelope[channel][0])
            assert low not in (0x000, 0xFFF) and high not in (0x000, 0xFFF) and count == 16
        assert len(result.record_starts) == 16
        case.readback()

    # a trigger in every clock: each record starts in the first valid clock from n + 5 after the
    # last end n of the record before, because clocks that are not valid count in the hold-off
    for ratio, length, channels in ((16, 2, ALL), (17, 1, 0x5), (4, 3, ALL), (5, 2, 0xA)):
        count = 4
        case.note(200 + ratio)
        case.configure(ratio=ratio, length=length, count=count, channels=channels, stream=True, clear=True)
        lines = []
        for clock in range(count * (-(-ratio * length // 16) + 12)):
            valid = ALL if clock == 0 or case.rng.random() < 0.8 else 0
            lines.append(Line(seed=case.seed, base=case.hash_base, valid=valid, trigger=True,
                              lane=case.rng.randrange(16)))
            case.hash_base += 1
        result = case.run(lines)
        assert len(result.record_starts) == count
        for (end, _), (start, _) in zip(result.record_ends, result.record_starts[1:]):
            assert start == min(clock for clock in range(end + 5, len(lines)) if lines[clock].valid == ALL)
        case.readback()
    case.finish()


def case_envelope():
    """Hit counts, clear and accumulation, channel subsets and packing."""
    case = Case('envelope', 13, 6_000)
    case.write(gm.IRQ_ENABLE, 0x7)

    def records(ratio, length, count, lanes=None):
        lines = case.random_lines(2)
        clocks = -(-ratio * length // 16) + 1
        for record in range(count):
            lane = case.rng.randrange(16) if lanes is None else lanes[record % len(lanes)]
            lines += case.random_lines(clocks, trigger=True, lane=lane)
            lines += case.random_lines(6)
        return lines

    # several acquisitions, then accumulation without clear
    case.configure(ratio=4, length=16, count=3, channels=ALL, stream=False, clear=True)
    case.run(records(4, 16, 3))
    case.readback()
    case.configure(ratio=5, count=2, clear=False)
    case.run(records(5, 16, 2))
    case.readback()

    # clear of two channels only; the others keep their envelope
    case.configure(ratio=7, count=1, channels=0x5, clear=True)
    case.run(records(7, 16, 1))
    case.configure(channels=ALL)
    case.readback()

    # hit counts saturate at 255
    case.configure(ratio=4, length=2, count=260, clear=False)
    case.run(records(4, 2, 260, lanes=[0, 5, 11, 15]))
    assert gm.bucket_fields(case.model.envelope[0][0])[2] == 255
    case.configure(length=16)
    case.readback()

    # subsets stream densely and read back densely
    for channels, length in ((0x4, 7), (0xA, 8), (0xB, 5), (0x7, 11), (0x1, 16)):
        case.configure(ratio=16, length=length, count=2, channels=channels, stream=True, clear=True)
        result = case.run(records(16, length, 2))
        assert len(result.words) == words_for(2 * length, bin(channels).count('1'))
        case.readback()

    # a clear reaches every bucket
    case.configure(ratio=4, length=1024, count=1, channels=ALL, stream=False, clear=True)
    case.run(case.random_lines(2) + case.masked_lines(258, trigger=True, lane=1) + case.random_lines(6))
    case.configure(length=16)
    case.run(records(4, 16, 1))
    case.configure(length=1024)
    case.readback()

    # no stream without STREAM_ENABLE or below R = 16
    case.configure(ratio=16, length=8, count=1, channels=ALL, stream=False, clear=True)
    assert case.run(records(16, 8, 1)).words == []
    case.configure(ratio=15, stream=True)
    assert case.run(records(15, 8, 1)).words == []
    case.readback()
    case.finish()


def case_stream():
    """Sustained stream at R = 16 with all channels and the throughput figure."""
    case = Case('stream', 14, 3_000)
    case.write(gm.IRQ_ENABLE, 0x7)
    case.configure(ratio=16, length=1024, count=3, channels=ALL, stream=True, clear=True)
    case.ready(1, chance=230)

    lines = case.random_lines(4)
    starts = []
    clock = 4
    for record in range(3):
        starts.append(clock)
        lines += case.random_lines(1024, trigger=True, lane=0)
        lines += case.random_lines(7)
        clock += 1024 + 7
    window_first = starts[1] + 100
    window = 800
    first_pair = 1024 + 100

    base = len(case.words)
    result = case.run(lines, finish=False, events=[
        (window_first + window - 1, lambda: case.op(OP_WINDOW_END)),
        (starts[1] + 500, lambda: case.read(gm.STATUS, gm.RUN_ACTIVE)),
        (starts[1] + 500, lambda: case.read(gm.RECORDS_DONE, 1)),
    ])
    assert result.closes[first_pair].clock == window_first
    assert len(result.words) == 3 * 768
    case.finish_run()
    case.op(OP_THROUGHPUT, base, first_pair, window, 4 | (3000 << 8))
    case.readback()
    case.finish()


def case_readback():
    """Read-back under random and gapped mem_ready, at once after a run, with flush and abort."""
    case = Case('readback', 15, 8_000)
    case.write(gm.IRQ_ENABLE, 0x7)

    # full envelope under long ready gaps
    case.configure(ratio=4, length=1024, count=2, channels=ALL, stream=False, clear=True)
    lines = case.random_lines(3)
    for record in range(2):
        lines += case.random_lines(257, trigger=True, lane=case.rng.randrange(16))
        lines += case.random_lines(6)
    case.run(lines)
    case.ready(3, chance=200, gap_chance=200, gap_length=700)
    case.readback(wild=True)

    # read-back at once after the last fold
    case.ready(0)
    for length in (1, 4):
        case.configure(ratio=4, length=length, count=3, clear=False)
        lines = case.random_lines(2)
        for record in range(3):
            lines += case.random_lines(1, trigger=True, lane=case.rng.choice([0, 12, 15]))
            lines += case.random_lines(6)
        case.write(gm.IRQ_ENABLE, gm.IRQ_RUN_DONE)
        case.run(lines, finish=False)
        case.op(OP_WAIT_IRQ, 20_000)
        case.readback(at_once=True)
        case.drain()
        case.check_registers(gm.STATUS, gm.RECORDS_DONE, gm.IRQ_STATUS)
        case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
        case.write(gm.IRQ_ENABLE, 0x7)

    # rst_mem_n during a read-back stops it; a new read-back returns every word
    case.configure(length=1024)
    case.ready(1, chance=180)
    case.write(gm.CONTROL, gm.READBACK_START)
    words = case.model.readback()
    case.expect(words, PREFIX)
    case.op(OP_MARK)
    case.op(OP_WAIT_WORDS, 200, 40_000)
    case.ready(0)
    case.reset(MEM, 0)
    case.op(OP_WAIT_RESETS)
    case.model.error_event(gm.READBACK_FLUSHED)
    case.wait_register(gm.IRQ_STATUS, gm.IRQ_READBACK_DONE, gm.IRQ_READBACK_DONE)
    case.drain()
    case.compare(gm.ERROR, MASKED_EQUALS, 0xF, gm.READBACK_FLUSHED)
    case.read(gm.IRQ_STATUS)
    case.read(gm.STATUS, 0)
    case.clear_events()
    case.readback()

    # ABORT during a read-back of three channels pads the last word
    case.configure(channels=0x7)
    case.ready(1, chance=128)
    case.write(gm.CONTROL, gm.READBACK_START)
    words = case.model.readback()
    case.expect(words, PADDED)
    case.op(OP_MARK)
    case.op(OP_WAIT_WORDS, 100, 40_000)
    case.write(gm.CONTROL, gm.ABORT)
    case.wait_register(gm.IRQ_STATUS, gm.IRQ_READBACK_DONE, gm.IRQ_READBACK_DONE)
    case.drain()
    case.read(gm.STATUS, 0)
    case.read(gm.IRQ_STATUS)
    case.clear_events()
    case.ready(0)
    case.readback()

    # ABORT swept across the end of a short read-back
    case.configure(channels=0x7, length=6)
    words = case.model.readback_words()
    for delay in range(0, 48, 3):
        case.write(gm.CONTROL, gm.READBACK_START)
        case.expect(words, PADDED)
        case.op(OP_WAIT_SMP, delay)
        case.write(gm.CONTROL, gm.ABORT)
        case.wait_register(gm.IRQ_STATUS, gm.IRQ_READBACK_DONE, gm.IRQ_READBACK_DONE)
        case.drain(quiet_ns=300)
        case.read(gm.STATUS, 0)
        case.read(gm.IRQ_STATUS, gm.IRQ_READBACK_DONE)
        case.write(gm.IRQ_STATUS, gm.IRQ_MASK)

    # one channel, padded last word
    case.configure(channels=0x2, length=5)
    case.readback()

    # sparse and periodic mem_ready
    case.configure(channels=ALL, length=300)
    for mode, chance, gap in ((1, 64, 0), (4, 2, 1), (4, 3, 2), (4, 5, 1), (1, 16, 0)):
        case.ready(mode, chance=chance, gap_chance=gap)
        case.readback()

    # slow and half-rate streams under random mem_ready
    case.ready(1, chance=100)
    case.configure(ratio=64, length=200, count=1, channels=0x8, stream=True, clear=True)
    lines = case.random_lines(2) + case.random_lines(802, trigger=True, lane=3) + case.random_lines(8)
    case.run(lines)
    case.ready(4, chance=3, gap_chance=2)
    case.configure(ratio=16, length=400, channels=0x5)
    lines = case.random_lines(2) + case.random_lines(402, trigger=True, lane=12) + case.random_lines(8)
    case.run(lines)
    case.ready(0)
    case.readback()
    case.finish()


def case_overflow():
    """Stream overflow, rst_mem_n mid-stream and idle, rst_smp_n with a word offered."""
    case = Case('overflow', 16, 6_000)
    case.write(gm.IRQ_ENABLE, 0x7)

    def stream_lines(records, length=1024):
        lines = case.random_lines(3)
        for record in range(records):
            lines += case.random_lines(length + 1, trigger=True, lane=case.rng.randrange(16))
            lines += case.random_lines(7)
        return lines

    # mem_ready low for 3 us
    case.configure(ratio=16, length=1024, count=2, channels=ALL, stream=True, clear=True)
    case.ready(0)
    result = case.run(stream_lines(2), mode=PREFIX, finish=False, events=[
        (150, lambda: case.ready(2)),
        (150, lambda: case.op(OP_MARK)),
        (150, lambda: case.wait_ns(3000)),
        (150, lambda: case.ready(0)),
    ])
    case.model.error_event(gm.STREAM_OVERFLOW)
    case.model.stream_words = None
    case.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
    case.drain()
    case.compare(gm.STREAM_WORDS, EQUALS_COUNT)
    case.compare(gm.STREAM_WORDS, BELOW, constant=len(result.words))
    case.compare(gm.STREAM_WORDS, ABOVE, constant=gm.FIFO_WORDS)
    case.op(OP_CHECK_MARK, 2, gm.FIFO_WORDS)
    case.read(gm.ERROR, gm.STREAM_OVERFLOW)
    case.read(gm.IRQ_STATUS)
    case.read(gm.RECORDS_DONE, 2)
    case.read(gm.STATUS, 0)
    case.clear_events()
    case.ready(1, chance=230)
    case.readback()

    # an overflow of three channels, then a stream of two at once
    case.configure(ratio=16, length=1000, count=1, channels=0xD, stream=True, clear=True)
    case.ready(0)
    result = case.run(stream_lines(1, 1000), mode=PREFIX, finish=False, events=[
        (100, lambda: case.ready(2)),
        (100, lambda: case.wait_ns(5000)),
        (100, lambda: case.ready(1, chance=240)),
    ])
    case.model.error_event(gm.STREAM_OVERFLOW)
    case.model.stream_words = None
    case.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
    case.drain()
    case.compare(gm.STREAM_WORDS, EQUALS_COUNT)
    case.compare(gm.STREAM_WORDS, BELOW, constant=len(result.words))
    case.read(gm.ERROR, gm.STREAM_OVERFLOW)
    case.clear_events()
    case.configure(length=37, channels=0x6)
    case.run(stream_lines(1, 37))
    case.configure(channels=0xF, length=1000)
    case.readback()

    # rst_mem_n in mid-stream
    case.configure(count=1, length=1021)
    result = case.run(stream_lines(1), mode=PREFIX, finish=False, events=[(300, lambda: case.reset(MEM, 1700))])
    case.op(OP_WAIT_RESETS)
    case.model.error_event(gm.STREAM_FLUSHED)
    case.model.stream_words = None
    case.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
    case.drain()
    case.compare(gm.STREAM_WORDS, AT_LEAST_COUNT)
    case.compare(gm.STREAM_WORDS, BELOW, constant=len(result.words))
    case.read(gm.ERROR, gm.STREAM_FLUSHED)
    case.read(gm.IRQ_STATUS)
    case.read(gm.RECORDS_DONE, 1)
    case.clear_events()
    case.configure(length=13, channels=0x1)
    case.run(stream_lines(1, 13))
    case.configure(length=1021, channels=ALL)
    case.readback()

    # rst_mem_n with the block idle; the next run streams every word
    case.ready(0)
    case.reset(MEM, 900)
    case.op(OP_WAIT_RESETS)
    case.read(gm.ERROR, 0)
    case.configure(length=64, count=2)
    case.run(stream_lines(2, 64))

    # rst_smp_n while a word waits on mem_data with mem_ready low
    case.configure(length=1024, count=1)
    case.run(stream_lines(1), mode=PREFIX, finish=False, events=[
        (120, lambda: case.ready(2)),
        (120, lambda: case.wait_ns(400)),
        (120, lambda: case.op(OP_MARK)),
        (120, lambda: case.reset(SMP, 2100)),
        (120, lambda: case.model.cut(120)),
        (120, lambda: case.op(OP_WAIT_RESETS)),
        (120, lambda: case.wait_ns(400)),
        (120, lambda: case.op(OP_CHECK_MARK, 0, 0)),
        (120, lambda: case.ready(0)),
        (120, lambda: case.wait_ns(400)),
        (120, lambda: case.op(OP_CHECK_MARK, 0, 1)),
    ])
    case.model.registers[gm.IRQ_STATUS] &= ~gm.IRQ_RUN_DONE
    case.model.records_done = None
    case.model.stream_words = None
    case.model.forget_envelope()
    case.drain()
    case.op(OP_CHECK_QUIET, 1000)
    case.read(gm.STATUS, 0)
    case.read(gm.IRQ_STATUS)
    case.read(gm.ERROR, 0)

    # with mem_ready held low the block holds 260 words: all of a short run and the start of the next
    case.ready(2)
    case.configure(length=40, count=1, clear=True)
    result = case.run(stream_lines(1, 40), held=0, finish=False)
    assert len(result.words) == 30
    case.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
    case.check_registers(gm.STREAM_WORDS, gm.ERROR, gm.IRQ_STATUS)
    case.write(gm.IRQ_STATUS, gm.IRQ_RUN_DONE)
    case.configure(length=1024, clear=False)
    result = case.run(stream_lines(1), held=30, finish=False)
    assert len(result.words) == gm.HELD_WORDS - 30
    case.ready(0)
    case.finish_run()
    case.clear_events()

    # a word kept on mem_data through rst_smp_n counts among them
    case.ready(2)
    lines = stream_lines(1)
    case.op(OP_IDLE_MODE, 1)
    case.start_run()
    result = case.model.acquire(lines, end=False)
    case.expect(result.words[:1])
    case.play(lines)
    case.wait_clock(120)
    case.reset(SMP, 2100)
    case.op(OP_WAIT_RESETS)
    case.model.cut(120)
    case.model.end_run()
    case.model.registers[gm.IRQ_STATUS] &= ~gm.IRQ_RUN_DONE
    case.model.records_done = None
    case.model.stream_words = None
    case.model.forget_envelope()
    case.wait_clock(END)
    case.read(gm.STATUS, 0)
    case.read(gm.ERROR, 0)
    case.configure(clear=True)
    result = case.run(stream_lines(1), held=1, finish=False)
    assert len(result.words) == gm.HELD_WORDS - 1
    case.ready(0)
    case.finish_run()
    case.clear_events()

    # the next run is complete
    case.configure(length=200, count=2, clear=True)
    case.ready(1, chance=230)
    case.run(stream_lines(2, 200))
    case.readback()

    # A run without CLEAR_ON_START is armed while the stop of the last run's overflow
    # or flush is still set. The trigger is at lane 0 in every clock from before
    # RUN_START, so at R = 16 the first armed clock closes a pair in each channel.
    def first_clock_run(length):
        case.configure(length=length, count=1, clear=False)
        data = [[case.band() for _ in range(16)] for _ in range(4)]
        case.op(OP_IDLE_MODE, 1)
        case.play([Line(data=data, trigger=True, lane=0, repeat=length + 100)])
        case.wait_clock(10)
        case.write(gm.CONTROL, gm.RUN_START)
        result = case.model.acquire([Line(data=data, trigger=True, lane=0), Line(data=data, repeat=length + 4)])
        assert result.record_starts == [(0, 0)] and len(result.words) == 3 * length // 4
        case.expect(result.words)
        case.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
        case.wait_clock(END)
        case.drain()
        case.check_registers(gm.STATUS, gm.RECORDS_DONE, gm.STREAM_WORDS, gm.ERROR, gm.IRQ_STATUS)
        case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
        case.readback()

    # overflow, then a run armed at once
    case.configure(ratio=16, length=1024, count=1, channels=ALL, stream=True, clear=True)
    case.ready(0)
    case.run(stream_lines(1), mode=PREFIX, finish=False, events=[
        (100, lambda: case.ready(2)),
        (100, lambda: case.wait_ns(5000)),
        (100, lambda: case.ready(0)),
    ])
    case.model.error_event(gm.STREAM_OVERFLOW)
    case.model.stream_words = None
    case.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
    case.drain()
    case.read(gm.ERROR, gm.STREAM_OVERFLOW)
    case.read(gm.STATUS, 0)
    case.clear_events()
    first_clock_run(8)

    # rst_mem_n flush, then a run armed at once
    case.configure(length=1024, clear=True)
    case.run(stream_lines(1), mode=PREFIX, finish=False, events=[(300, lambda: case.reset(MEM, 1700))])
    case.op(OP_WAIT_RESETS)
    case.model.error_event(gm.STREAM_FLUSHED)
    case.model.stream_words = None
    case.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
    case.drain()
    case.read(gm.ERROR, gm.STREAM_FLUSHED)
    case.read(gm.STATUS, 0)
    case.clear_events()
    first_clock_run(12)
    case.finish()


def case_resets():
    """Each reset alone in mid-traffic, accesses right after, combined resets from random states."""
    case = Case('resets', 17, 12_000)
    case.write(gm.IRQ_ENABLE, 0x7)
    case.ready(1, chance=230)

    def stream_lines(length, lane=None):
        lines = case.random_lines(3)
        lines += case.random_lines(length + 1, trigger=True, lane=case.rng.randrange(16) if lane is None else lane)
        lines += case.random_lines(8)
        return lines

    # rst_smp_n alone in mid-stream, with AXI traffic during it
    case.configure(ratio=16, length=1024, count=1, channels=ALL, stream=True, clear=True)
    lines = stream_lines(1024)
    case.op(OP_IDLE_MODE, 1)
    case.start_run()
    result = case.model.acquire(lines, end=False)
    case.expect(result.words, PREFIX)
    case.play(lines)
    case.wait_clock(400)
    case.write(gm.RECORD_LENGTH, 32)
    case.reset(SMP, 1300)
    case.read(gm.ID)
    case.read(gm.CONFIG)
    case.read(gm.RATIO)
    case.op(OP_WAIT_RESETS)
    case.model.cut(400)
    case.model.end_run()
    case.model.registers[gm.IRQ_STATUS] &= ~gm.IRQ_RUN_DONE
    case.model.forget_envelope()

    # RUN_START at once after rst_smp_n
    case.write(gm.CONTROL, gm.RUN_START)
    case.drain()
    case.read(gm.IRQ_STATUS, 0)
    case.read(gm.ERROR, 0)
    case.wait_register(gm.STATUS, gm.ARMED, gm.ARMED)
    lines = stream_lines(32)
    result = case.model.acquire(lines)
    case.expect(result.words)
    case.play(lines)
    case.wait_clock(END)
    case.finish_run()
    case.readback()

    # rst_smp_n while idle: samples and triggers during and right after it are ignored
    case.op(OP_IDLE_MODE, 0)
    case.reset(SMP, 300)
    case.op(OP_WAIT_RESETS)
    case.configure(clear=False, ratio=16, length=32)
    case.run(stream_lines(32, lane=3))
    case.readback()

    # rst_cfg_n alone in mid-run is taken as ABORT
    case.configure(ratio=1024, length=16, count=1, channels=ALL, stream=True, clear=True)
    lines = case.random_lines(2)
    lines += case.random_lines(1100, trigger=True, lane=6)
    abort_clock = 2 + 64 * 5 + 30
    case.op(OP_IDLE_MODE, 1)
    case.start_run()
    result = case.model.acquire(lines, abort_clock)
    assert len(result.closes) == 5
    case.expect(result.words)
    case.play(lines)
    case.wait_clock(abort_clock)
    case.reset(CFG, 0)
    case.op(OP_WAIT_RESETS)
    case.model.reset_cfg()
    case.wait_register(gm.STATUS, 0x7, 0)
    case.check_reset_values(events=False)
    case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
    case.wait_clock(END)
    case.drain()
    case.configure(length=16)
    case.readback()

    # rst_cfg_n between edges with a write response and read data held and an interrupt pending
    # The held write is rejected, so that axi_bresp holds SLVERR.
    case.write(gm.IRQ_ENABLE, 0x7)
    case.write(gm.CONTROL, gm.READBACK_START)
    case.expect(case.model.readback())
    case.wait_register(gm.IRQ_STATUS, gm.IRQ_READBACK_DONE, gm.IRQ_READBACK_DONE, timeout=40_000)
    case.drain()
    case.op(OP_CHECK_IRQ, 1)
    assert case.model.write(gm.RATIO, 3) == gm.SLVERR
    case.op(OP_RESET_HELD, gm.RATIO | (gm.SLVERR << 16), 3, gm.ID, gm.ID_VALUE)
    case.model.reset_cfg()
    case.check_reset_values()

    # a read and a write raised right after rst_cfg_n is asserted wait for its release
    case.op(OP_RESET_WAIT, gm.ID, 0, gm.ID_VALUE)
    case.model.reset_cfg()
    case.op(OP_RESET_WAIT, gm.RATIO | (1 << 16), 99, 99)
    case.model.reset_cfg()
    assert case.model.write(gm.RATIO, 99) == gm.OKAY

    # AXI write and read in the first clk_cfg cycle after rst_cfg_n
    case.write(gm.RATIO, 99)
    case.write(gm.IRQ_ENABLE, 0x5)
    case.model.reset_cfg()
    case.model.write(gm.RECORD_COUNT, 5)
    case.op(OP_RESET_ACCESS, gm.RECORD_COUNT, 5, gm.RATIO, 16)
    case.read(gm.RECORD_COUNT, 5)
    case.read(gm.RATIO, 16)
    case.read(gm.IRQ_ENABLE, 0)
    case.op(OP_RESET_ACCESS, gm.IRQ_ENABLE, 7, gm.ID, gm.ID_VALUE)
    case.model.reset_cfg()
    case.model.write(gm.IRQ_ENABLE, 7)
    case.read(gm.RECORD_COUNT, 1)

    # rst_mem_n alone with rb_in and mem_ready active right after it
    case.configure(ratio=4, length=256, count=1, channels=ALL, stream=False, clear=True)
    case.run(case.random_lines(2) + case.random_lines(65, trigger=True, lane=9) + case.random_lines(6))
    case.ready(0)
    case.reset(MEM, 500)
    case.op(OP_WAIT_RESETS)
    case.readback(at_once=True)

    # a run without stream and a read-back started while rst_mem_n is asserted
    case.configure(ratio=4, length=64, count=2, channels=ALL, stream=False, clear=True)
    lines = case.random_lines(2)
    for record in range(2):
        lines += case.random_lines(18, trigger=True, lane=case.rng.randrange(16)) + case.random_lines(6)
    case.reset(MEM, 40_000, 600_000)
    case.wait_ns(100)
    case.run(lines)
    case.op(OP_WAIT_RESETS)
    case.readback()
    case.reset(MEM, 20_000, 600_000)
    case.wait_ns(60)
    case.write(gm.CONTROL, gm.READBACK_START)
    words = case.model.readback()
    case.expect(words, PREFIX)
    case.op(OP_WAIT_RESETS)
    case.wait_register(gm.IRQ_STATUS, gm.IRQ_READBACK_DONE, gm.IRQ_READBACK_DONE)
    case.drain()
    case.read(gm.STATUS, 0)
    case.clear_events()
    case.model.registers[gm.ERROR] = 0
    case.model.registers[gm.IRQ_STATUS] = 0
    case.readback()

    # ABORT of a run and of a read-back that wait for the flush of rst_mem_n
    case.configure(ratio=16, length=64, count=1, channels=ALL, stream=True, clear=False)
    for command, done in ((gm.RUN_START, gm.IRQ_RUN_DONE), (gm.READBACK_START, gm.IRQ_READBACK_DONE)):
        case.reset(MEM, 20_000, 900_000)
        case.wait_ns(60)
        case.write(gm.CONTROL, command)
        case.write(gm.CONTROL, gm.ABORT)
        case.expect(case.model.readback_words() if command == gm.READBACK_START else [], PADDED)
        case.op(OP_WAIT_RESETS)
        case.wait_register(gm.IRQ_STATUS, done, done)
        case.drain()
        case.read(gm.STATUS, 0)
        case.compare(gm.ERROR, MASKED_EQUALS, 0x5, 0)
        case.clear_events()
        case.model.registers[gm.ERROR] = 0
        case.model.registers[gm.IRQ_STATUS] = 0
    case.readback()

    # combined resets at the minimum length from random states
    for trial in range(8):
        case.note(100 + trial)
        which = case.rng.choice([[SMP, CFG, MEM], [SMP, MEM], [CFG, MEM], [SMP, CFG], [SMP, CFG, MEM]])
        delays = {reset: case.rng.randrange(0, 150_000) for reset in which}
        in_readback = trial % 3 == 2
        case.ready(1, chance=case.rng.choice([230, 240, 250]))
        if in_readback:
            case.configure(ratio=16, length=1024, count=1, channels=ALL, stream=True, clear=True)
            case.run(stream_lines(1024))
            case.ready(3, chance=case.rng.choice([100, 180, 250]), gap_chance=200, gap_length=300)
            case.write(gm.CONTROL, gm.READBACK_START)
            words = case.model.readback()
            case.expect(words, PADDED)
            case.op(OP_MARK)
            case.op(OP_WAIT_WORDS, case.rng.randrange(20, 300), 40_000)
        else:
            case.configure(ratio=16, length=512, count=2, channels=ALL, stream=True, clear=True)
            lines = case.random_lines(2)
            for record in range(2):
                lines += case.random_lines(513, trigger=True, lane=case.rng.randrange(16))
                lines += case.random_lines(7)
            case.op(OP_IDLE_MODE, 1)
            case.start_run()
            result = case.model.acquire(lines)
            case.expect(result.words, PADDED)
            case.play(lines)
            case.wait_clock(case.rng.randrange(50, 900))
        for reset in which:
            case.reset(reset, delays[reset])
        case.op(OP_WAIT_RESETS)
        case.wait_ns(300)
        if CFG in which:
            case.model.reset_cfg()
            case.wait_register(gm.STATUS, 0x7, 0)
            case.check_reset_values(events=False)
        else:
            case.wait_register(gm.STATUS, 0x7, 0)
        case.wait_clock(END)
        case.drain()
        case.op(OP_CHECK_QUIET, 500)
        case.model.registers[gm.IRQ_STATUS] = 0
        case.model.registers[gm.ERROR] = 0
        case.model.records_done = None
        case.model.stream_words = None
        case.model.forget_envelope()
        case.write(gm.ERROR, 0xF)
        case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
        case.write(gm.IRQ_ENABLE, 0x7)

    # rst_mem_n and rst_smp_n between edges while stream words are read out
    # One channel at R = 64 writes a word about every 21 clocks, so the FIFO
    # has been read empty when a word has just been offered.
    case.ready(0)
    case.configure(ratio=64, length=32, count=1, channels=0x1, stream=True, clear=False)
    for which in (MEM, SMP):
        lines = case.random_lines(3)
        lines += case.random_lines(4 * 32 + 1, trigger=True, lane=case.rng.randrange(16))
        lines += case.random_lines(8)
        case.op(OP_IDLE_MODE, 1)
        case.start_run()
        result = case.model.acquire(lines, end=False)
        case.expect(result.words, PREFIX)
        case.play(lines)
        case.reset(which, 3000, align=OFFERED_WORD)
        case.op(OP_WAIT_RESETS)
        case.wait_clock(END)
        case.model.stream_words = None
        if which == MEM:
            case.model.end_run()
            case.model.error_event(gm.STREAM_FLUSHED)
            case.finish_run()
            case.compare(gm.STREAM_WORDS, AT_LEAST_COUNT)
        else:
            case.model.cut(0)
            case.model.end_run()
            case.model.registers[gm.IRQ_STATUS] &= ~gm.IRQ_RUN_DONE
            case.model.forget_envelope()
            case.wait_register(gm.STATUS, 0x7, 0)
            case.drain()
            case.check_registers(gm.RECORDS_DONE, gm.ERROR, gm.IRQ_STATUS)
        case.clear_events()

    # the block is whole afterwards
    case.configure(ratio=16, length=128, count=2, channels=ALL, stream=True, clear=True)
    lines = case.random_lines(2)
    for record in range(2):
        lines += case.random_lines(129, trigger=True, lane=case.rng.randrange(16))
        lines += case.random_lines(7)
    case.run(lines)
    case.readback()

    # RUN_START and READBACK_START written during rst_smp_n alone wait for its release
    # Each timing gives the clk_smp cycles that the reset lasts beyond 16
    # clk_cfg cycles, the clk_cfg edges from the write's effect to the last
    # clk_cfg edge before the release, and the assertion's phase in ps after
    # a clk_cfg edge. The write would take effect 0.3 to 22.6 clk_smp cycles
    # before the release at the port, which the reset synchronizer passes on
    # two clk_smp edges later. The first timing of each command also writes
    # RATIO during the reset.
    timings = [(0, 0, 2500), (1, 0, 5100), (2, 1, 3300), (3, 3, 1200), (4, 6, 6100), (5, 10, 4400), (0, 11, 4400)]
    case.configure(ratio=16, length=4, count=1, channels=ALL, stream=False, clear=False)
    for command in (gm.RUN_START, gm.READBACK_START):
        for index, (extra, before, phase_ps) in enumerate(timings):
            lead = extra % 2 + phase_ps / (SMP_PERIOD_NS * 1000) + 2 * before
            assert lead < 23 and 16 + extra // 2 - before >= (8 if index == 0 else 3)
            other = (gm.RATIO, case.model.registers[gm.RATIO]) if index == 0 else (END, 0)
            case.op(OP_IDLE_MODE, 1)
            case.op(OP_RESET_CMD, command, extra | (before << 8) | (phase_ps << 16), *other)
            case.model.records_done = 0
            assert case.model.write(gm.CONTROL, command) == gm.OKAY
            if command == gm.RUN_START:
                case.wait_register(gm.STATUS, gm.ARMED, gm.ARMED)
                case.read(gm.STATUS, gm.RUN_ACTIVE | gm.ARMED)
                lines = stream_lines(4)
                case.model.acquire(lines, end=False)
                case.play(lines)
                case.model.end_run()
                case.wait_clock(END)
                case.finish_run()
            else:
                case.expect(case.model.readback())
                case.wait_register(gm.IRQ_STATUS, gm.IRQ_READBACK_DONE, gm.IRQ_READBACK_DONE)
                case.drain()
                case.read(gm.STATUS, 0)
                case.check_registers(gm.ERROR, gm.IRQ_STATUS, gm.RECORDS_DONE, gm.STREAM_WORDS)
                case.write(gm.IRQ_STATUS, gm.IRQ_READBACK_DONE)

    # rst_smp_n between two edges of a record at R = 4, into the extrema of earlier runs
    # The pairs of a clock are written on the 11th edge after the edge that
    # drives the clock, and every clock writes all four banks. With the reset
    # between the 10th and the 11th edge after clock 10 is driven, clock 9 and
    # the clocks before it are folded. Clocks 10 to 19 reached the block before
    # the reset, and each of their buckets may hold either the folded value or
    # the one before. Later buckets keep the extrema of the earlier run.
    reset_clock = 10
    for reset_ps in (round((11 - 0.25) * SMP_PERIOD_NS * 1000 - DRIVE_NS * 1000),
                     round(10 * SMP_PERIOD_NS * 1000 + 300)):
        case.configure(ratio=16, length=128, count=1, channels=ALL, stream=False, clear=True)
        case.run(case.random_lines(2) + case.random_lines(129, trigger=True, lane=case.rng.randrange(16))
                 + case.random_lines(6))
        case.configure(ratio=4, clear=False)
        lines = case.random_lines(2) + case.random_lines(33, trigger=True, lane=0) + case.random_lines(6)
        before = case.model.readback_words()
        case.op(OP_IDLE_MODE, 1)
        case.start_run()
        result = case.model.acquire(lines, abort_clock=reset_clock + 10)
        case.model.registers[gm.IRQ_STATUS] &= ~gm.IRQ_RUN_DONE
        late = [close.bucket for close in result.closes if close.clock >= reset_clock]
        first, last = min(late), max(late) + 1
        assert (first, last) == (32, 72) and case.model.readback_words()[last:] == before[last:]
        case.play(lines)
        case.wait_clock(reset_clock)
        case.reset(SMP, reset_ps)
        case.op(OP_WAIT_RESETS)
        case.wait_clock(END)
        case.read(gm.IRQ_STATUS)
        case.readback(window=(first, last, before))
        case.model.forget_envelope()
    case.finish()


def case_sweep():
    """rst_mem_n and rst_smp_n swept across the crossing of stream words."""
    case = Case('sweep', 18, 12_000)
    case.write(gm.IRQ_ENABLE, 0x7)
    case.ready(0)
    length = 24
    case.configure(ratio=16, length=length, count=1, channels=0x1, stream=True, clear=True)
    lines = case.random_lines(1, trigger=True, lane=0) + case.random_lines(length + 8)
    case.run(lines)
    case.configure(clear=False)
    total = words_for(length, 1)
    step_ps = 1900
    segment = None

    for which in (MEM, SMP):
        for point in range(0, 22 * 7272 // step_ps):
            delay = 5 * 7272 + point * step_ps
            case.op(OP_IDLE_MODE, 1)
            case.start_run()
            result = case.model.acquire(lines)
            case.expect(result.words, PREFIX)
            if segment is None:
                segment = case.play(lines)
            else:
                case.replay(segment)
            case.wait_clock(0)
            case.reset(which, delay)
            case.op(OP_WAIT_RESETS)
            case.wait_register(gm.STATUS, 0x7, 0)
            case.wait_clock(END)
            case.drain(quiet_ns=300)
            if which == MEM:
                case.compare(gm.STREAM_WORDS, AT_LEAST_COUNT)
                case.compare(gm.STREAM_WORDS, BELOW, constant=total + 1)
                case.compare(gm.ERROR, SET_IF_SHORT, gm.STREAM_FLUSHED, total)
                case.compare(gm.ERROR, MASKED_EQUALS, 0xD, 0)
                case.compare(gm.IRQ_STATUS, MASKED_EQUALS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
            else:
                case.compare(gm.ERROR, MASKED_EQUALS, 0xF, 0)
            case.model.registers[gm.IRQ_STATUS] = 0
            case.model.registers[gm.ERROR] = 0
            case.model.records_done = None
            case.model.stream_words = None
            case.write(gm.ERROR, 0xF)
            case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
        case.model.forget_envelope()

    # rst_smp_n swept while mem_ready is low: only a word already offered comes out
    for point in range(0, 16 * 7272 // step_ps):
        delay = 8 * 7272 + point * step_ps
        case.ready(2)
        case.op(OP_IDLE_MODE, 1)
        case.start_run()
        result = case.model.acquire(lines)
        case.expect(result.words, PREFIX)
        case.replay(segment)
        case.wait_clock(0)
        case.reset(SMP, delay)
        case.op(OP_WAIT_RESETS)
        case.op(OP_MARK)
        case.wait_ns(200)
        case.ready(0)
        case.wait_register(gm.STATUS, 0x7, 0)
        case.wait_clock(END)
        case.drain(quiet_ns=300)
        case.op(OP_CHECK_MARK, 1, 1)
        case.compare(gm.ERROR, MASKED_EQUALS, 0xF, 0)
        case.model.registers[gm.IRQ_STATUS] = 0
        case.model.records_done = None
        case.model.stream_words = None
        case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
    case.model.forget_envelope()

    case.configure(clear=True, channels=ALL, length=64)
    lines = case.random_lines(1, trigger=True, lane=7) + case.random_lines(72)
    case.run(lines)
    case.readback()
    case.finish()


def case_registers():
    """Register file: values, strobes, ranges, RW1C, concurrent requests, commands, record interrupt."""
    case = Case('registers', 19, 4_000)
    case.check_reset_values()
    for address in (gm.STATUS, gm.RECORDS_DONE, gm.STREAM_WORDS, 0x030, 0x100, 0xFFC):
        case.read(address)

    # read and write of every writable register
    for address, value in ((gm.CONFIG, 0x0000_0031), (gm.RATIO, 0x0001_2345), (gm.RECORD_LENGTH, 0x0155),
                           (gm.RECORD_COUNT, 0xAAAA), (gm.IRQ_ENABLE, 0x5), (gm.RATIO, 0x000F_FFFF),
                           (gm.RECORD_COUNT, 0x5555), (gm.RECORD_LENGTH, 0x2AA), (gm.CONFIG, 0xC2)):
        case.write(address, value)
        case.read(address)
    case.write(gm.CONFIG, 0xFFFF_FFFF)
    case.read(gm.CONFIG, 0xF3)
    case.write(gm.IRQ_ENABLE, 0xFFFF_FFFF)
    case.read(gm.IRQ_ENABLE, gm.IRQ_MASK)
    case.write(gm.IRQ_ENABLE, 0)

    # byte strobes and ignored address bits
    case.write(gm.RATIO, 0x10)
    case.write(gm.RATIO, 0x0000_0300, strobe=0x2)
    case.read(gm.RATIO, 0x310)
    case.write(gm.RATIO, 0x000A_0000, strobe=0x4)
    case.read(gm.RATIO, 0xA0310)
    case.write(gm.RATIO, 0xFF00_00FF, strobe=0x1)
    case.read(gm.RATIO, 0xA03FF)
    case.write(gm.RECORD_COUNT, 0x0000_1234, strobe=0x3)
    case.write(gm.RECORD_COUNT, 0x0000_9900, strobe=0x2)
    case.read(gm.RECORD_COUNT, 0x9934)
    case.write(gm.CONFIG, 0x0000_0000, strobe=0x0)
    case.read(gm.CONFIG)
    case.read(gm.RATIO + 3)
    case.write(gm.RECORD_LENGTH + 2, 0x300)
    case.read(gm.RECORD_LENGTH, 0x300)
    case.read(gm.ID + 1, gm.ID_VALUE)

    # every byte strobe of every writable register
    limits = {gm.CONFIG: (0x10, 0xFF), gm.RATIO: (4, 1 << 20), gm.RECORD_LENGTH: (1, 1024),
              gm.RECORD_COUNT: (1, 65535), gm.IRQ_ENABLE: (0, WORD_MASK)}
    for address, (low, high) in limits.items():
        for strobe in (0x1, 0x2, 0x4, 0x8, 0xE, 0x7, 0x0):
            for attempt in range(50):
                value = case.rng.randint(low, high)
                mask = sum(0xFF << (8 * byte) for byte in range(4) if (strobe >> byte) & 1)
                merged = (case.model.registers[address] & ~mask) | (value & mask)
                if address == gm.CONFIG:
                    value |= 0x10
                    merged |= 0x10 if strobe & 1 else 0
                if low <= merged <= high:
                    break
            else:
                continue
            assert case.write(address, value, strobe) == gm.OKAY
            case.read(address)

    # ranges
    for address, value in ((gm.RATIO, 3), (gm.RATIO, 0), (gm.RATIO, 1), (gm.RATIO, (1 << 20) + 1),
                           (gm.RATIO, 0xFFFF_FFFF), (gm.RATIO, 0x0010_0010), (gm.RATIO, 4), (gm.RATIO, 1 << 20),
                           (gm.RATIO, 5), (gm.RECORD_LENGTH, 0), (gm.RECORD_LENGTH, 1025),
                           (gm.RECORD_LENGTH, 0x8000_0001), (gm.RECORD_LENGTH, 1), (gm.RECORD_LENGTH, 1024),
                           (gm.RECORD_COUNT, 0), (gm.RECORD_COUNT, 65536), (gm.RECORD_COUNT, 0x0001_0001),
                           (gm.RECORD_COUNT, 65535), (gm.RECORD_COUNT, 1), (gm.CONFIG, 0x03), (gm.CONFIG, 0x0F),
                           (gm.CONFIG, 0x100), (gm.CONFIG, 0x83)):
        response = case.write(address, value)
        case.read(address)
        if value == 3 and address == gm.RATIO:
            assert response == gm.SLVERR

    # unmapped and read-only addresses
    case.write(0x030, 0xFFFF_FFFF)
    case.write(0x800, 0x1234_5678)
    case.read(0x030, 0)
    case.read(0x800, 0)
    case.write(gm.ID, 0)
    case.write(gm.STATUS, 0x7)
    case.write(gm.RECORDS_DONE, 0x55)
    case.write(gm.STREAM_WORDS, 0x55)
    case.read(gm.ID)
    case.read(gm.STATUS)
    case.read(gm.RECORDS_DONE)
    case.read(gm.STREAM_WORDS)
    case.read(gm.CONTROL, 0)

    # AW before W, W before AW, write and read in one cycle
    case.write(gm.RECORD_LENGTH, 0x123, variant=1)
    case.read(gm.RECORD_LENGTH)
    case.write(gm.RECORD_COUNT, 0x321, variant=2)
    case.read(gm.RECORD_COUNT)
    case.write(gm.RATIO, 2, variant=1)
    case.read(gm.RATIO)
    case.write(gm.RATIO, 6, variant=2)
    case.read(gm.RATIO)
    for address, value in ((gm.RATIO, 77), (gm.CONFIG, 0x52), (gm.RECORD_COUNT, 3), (gm.RATIO, 2)):
        before = case.model.read(address)
        response = case.model.write(address, value)
        case.op(OP_WRITE_READ, address, value, before, response)
        case.read(address)

    # the held half of a write meets the other half of the previous one; axi_bresp keeps its value
    case.write(gm.CONTROL, gm.ABORT)
    case.write(gm.RATIO, 24, variant=1)
    case.write(gm.RATIO, 3)
    case.write(gm.CONTROL, 0, variant=1)
    case.write(gm.RATIO, 40, variant=2)
    case.write(gm.CONTROL, 0, variant=2)
    case.write(gm.RECORD_COUNT, 0, variant=1)
    case.write(gm.RATIO, 48, variant=1)
    case.read(gm.RATIO, 48)

    # one write and one read outstanding at a time
    case.model.write(gm.RECORD_LENGTH, 0x77)
    case.model.write(gm.RECORD_LENGTH, 0x99)
    case.op(OP_OUTSTANDING, 0, gm.RECORD_LENGTH, 0x77, 0x99)
    case.read(gm.RECORD_LENGTH, 0x99)
    case.op(OP_OUTSTANDING, 1, gm.RECORD_LENGTH, 0x99)
    case.op(OP_OUTSTANDING, 1, gm.ID, gm.ID_VALUE)

    # RW1C and the interrupt line, with mismatching valids in a run
    case.configure(ratio=16, length=4, count=1, channels=0x3, stream=False, clear=False)
    case.write(gm.IRQ_ENABLE, gm.IRQ_ERROR)
    case.op(OP_CHECK_IRQ, 0)
    case.op(OP_IDLE_MODE, 1)
    case.start_run()
    mismatch = [Line(seed=19, base=clock, valid=0x1 if clock % 2 else 0x2) for clock in range(300)]
    quiet = case.random_lines(40, valid=0xF)
    record = case.random_lines(6, trigger=True, lane=2) + case.random_lines(6)
    result = case.model.acquire(mismatch + quiet + record)
    case.expect(result.words)
    case.play(mismatch)
    case.wait_clock(40)
    case.read(gm.ERROR, gm.VALID_MISMATCH)
    case.read(gm.IRQ_STATUS, gm.IRQ_ERROR)
    case.op(OP_CHECK_IRQ, 1)
    case.write(gm.ERROR, gm.VALID_MISMATCH)
    case.read(gm.ERROR, gm.VALID_MISMATCH)
    case.wait_clock(END)
    case.play(quiet)
    case.write(gm.ERROR, 0x0)
    case.read(gm.ERROR, gm.VALID_MISMATCH)
    case.write(gm.ERROR, gm.VALID_MISMATCH, strobe=0x2)
    case.read(gm.ERROR, gm.VALID_MISMATCH)
    case.write(gm.IRQ_STATUS, 0x7, strobe=0xE)
    case.read(gm.IRQ_STATUS, gm.IRQ_ERROR)
    case.write(gm.ERROR, gm.VALID_MISMATCH)
    case.read(gm.ERROR, 0)
    case.op(OP_CHECK_IRQ, 1)
    case.write(gm.IRQ_STATUS, gm.IRQ_RUN_DONE | gm.IRQ_READBACK_DONE)
    case.read(gm.IRQ_STATUS, gm.IRQ_ERROR)
    case.write(gm.IRQ_STATUS, gm.IRQ_ERROR)
    case.read(gm.IRQ_STATUS, 0)
    case.op(OP_CHECK_IRQ, 0)
    case.wait_clock(END)
    case.model.registers[gm.ERROR] = 0
    case.model.registers[gm.IRQ_STATUS] = gm.IRQ_RUN_DONE | gm.IRQ_RECORD_DONE
    case.play(record)
    case.wait_clock(END)
    case.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
    case.read(gm.IRQ_STATUS)
    case.op(OP_CHECK_IRQ, 0)
    case.write(gm.IRQ_ENABLE, gm.IRQ_RUN_DONE | gm.IRQ_ERROR)
    case.op(OP_CHECK_IRQ, 1)
    case.write(gm.IRQ_STATUS, gm.IRQ_RUN_DONE)
    case.op(OP_CHECK_IRQ, 0)
    case.drain()

    # configuration written during a run is used from the next run
    case.write(gm.IRQ_ENABLE, 0x7)
    case.configure(ratio=16, length=8, count=2, channels=ALL, stream=True, clear=True)
    lines = case.random_lines(2)
    for record in range(2):
        lines += case.random_lines(60, trigger=True, lane=record * 5)
        lines += case.random_lines(300)
    case.run(lines, events=[
        (30, lambda: case.write(gm.RATIO, 32)),
        (30, lambda: case.write(gm.RECORD_LENGTH, 3)),
        (30, lambda: case.write(gm.CONFIG, 0x23)),
        (30, lambda: case.read(gm.RATIO, 32)),
        (150, lambda: case.read(gm.RECORDS_DONE, 1)),
        (150, lambda: case.write(gm.CONTROL, gm.RUN_START)),
        (150, lambda: case.write(gm.CONTROL, gm.READBACK_START)),
        (150, lambda: case.read(gm.RECORDS_DONE, 1)),
        (150, lambda: case.read(gm.STATUS, gm.RUN_ACTIVE | gm.ARMED)),
    ])
    lines = case.random_lines(3) + case.random_lines(10, trigger=True, lane=1) + case.random_lines(8)
    lines += case.random_lines(10, trigger=True, lane=14) + case.random_lines(8)
    result = case.run(lines)
    assert len(result.closes) == 6 and len(result.words) == words_for(6, 1)
    case.readback()

    # stream, ratio and channels rewritten during a streaming run
    case.configure(ratio=16, length=16, count=2, channels=ALL, stream=True, clear=True)
    lines = case.random_lines(2)
    for record in range(2):
        lines += case.random_lines(18, trigger=True, lane=record * 7) + case.random_lines(200)
    case.run(lines, events=[
        (22, lambda: case.write(gm.CONFIG, 0x11)),
        (22, lambda: case.write(gm.RATIO, 4)),
        (22, lambda: case.write(gm.RECORD_COUNT, 1)),
        (22, lambda: case.write(gm.RECORD_LENGTH, 5)),
    ])
    lines = case.random_lines(2) + case.random_lines(3, trigger=True, lane=9) + case.random_lines(8)
    result = case.run(lines)
    assert result.words == [] and len(result.closes) == 5
    case.readback()
    case.configure(channels=ALL, length=16)
    case.readback()

    # commands while a read-back is active are ignored
    case.configure(length=1024, channels=ALL)
    case.ready(2)
    case.op(OP_IDLE_MODE, 1)
    case.write(gm.CONTROL, gm.READBACK_START)
    case.expect(case.model.readback_words(case.model.run_config))
    case.wait_ns(2000)
    case.read(gm.STATUS, gm.READBACK_ACTIVE)
    case.write(gm.CONTROL, gm.RUN_START)
    case.write(gm.CONTROL, gm.READBACK_START)
    case.write(gm.RATIO, 64)
    case.read(gm.STATUS, gm.READBACK_ACTIVE)
    case.ready(1, chance=220)
    case.model.end_readback()
    case.wait_register(gm.IRQ_STATUS, gm.IRQ_READBACK_DONE, gm.IRQ_READBACK_DONE, timeout=20_000)
    case.drain()
    case.read(gm.STATUS, 0)
    case.read(gm.IRQ_STATUS)
    case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
    case.ready(0)

    # ABORT while idle, ABORT with RUN_START while armed and while idle
    case.write(gm.CONTROL, gm.ABORT)
    case.wait_ns(500)
    case.read(gm.IRQ_STATUS, 0)
    case.read(gm.STATUS, 0)
    case.configure(ratio=16, length=4, count=1, clear=False)
    case.start_run()
    case.write(gm.CONTROL, gm.ABORT | gm.RUN_START)
    case.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
    case.wait_ns(300)
    case.read(gm.STATUS, 0)
    case.read(gm.IRQ_STATUS)
    case.read(gm.ERROR)
    case.clear_events()
    case.write(gm.CONTROL, gm.ABORT | gm.RUN_START)
    case.wait_register(gm.STATUS, gm.ARMED, gm.ARMED)
    lines = case.random_lines(8, trigger=True, lane=0) + case.random_lines(8)
    result = case.model.acquire(lines)
    case.expect(result.words)
    case.play(lines)
    case.wait_clock(END)
    case.finish_run()
    case.readback()
    record_interrupt(case)
    command_ignored(case)
    case.finish()


def record_interrupt(case):
    """RECORD_DONE against RECORDS_DONE, at its latency, with clears, enables, bursts, ABORT and rst_cfg_n."""
    record = (gm.IRQ_STATUS, gm.IRQ_RECORD_DONE)

    def between(enable=None):
        case.read(gm.RECORDS_DONE)
        case.read(gm.IRQ_STATUS)
        case.write(*record)
        case.read(gm.IRQ_STATUS)
        case.op(OP_CHECK_IRQ, int(case.model.irq_line()))
        if enable is not None:
            case.write(gm.IRQ_ENABLE, enable)

    # Records of one clock at R = 4, spaced so that the bit is read and cleared
    # between them. The odd spacing puts the ends at both phases of clk_cfg.
    case.clear_events()
    case.write(gm.IRQ_ENABLE, 0x7)
    case.configure(ratio=4, length=1, count=5, channels=ALL, stream=False, clear=False)
    spacing = 121
    ends = [10 + spacing * index for index in range(5)]
    lines = case.random_lines(10)
    for end in ends:
        lines += case.random_lines(spacing, trigger=True, lane=case.rng.randrange(13))
    result = case.run(lines, events=[
        (ends[0] - 30, lambda: case.record_edge(ends[0])),
        (ends[0] + 20, lambda: between(enable=gm.IRQ_MASK)),
        (ends[1] - 30, lambda: case.record_edge(ends[1])),
        (ends[1] + 20, lambda: between()),
        (ends[2] - 30, lambda: case.record_edge(ends[2], write=record)),
        (ends[2] + 20, lambda: between()),
        (ends[3] - 30, lambda: case.record_edge(ends[3], write=record)),
        (ends[3] + 20, lambda: between()),
        (ends[4] - 30, lambda: case.record_edge(ends[4], write=record, offset=1)),
    ])
    assert [end[0] for end in result.record_ends] == ends

    # At a power of two RECORDS_DONE has one bit set, on which alone its test
    # against zero rests. Bursts at the hold-off limit bring the count to one short
    # of each, the bit is cleared, and one record follows. RUN_START has cleared an
    # odd count first.
    case.configure(count=1 << 15, channels=0x1)
    data = gm.constant_data(0x5A5)
    lines = [Line(data=data, repeat=20)]
    events = [(5, lambda: case.read(gm.RECORDS_DONE, 0)), (5, lambda: case.read(gm.IRQ_STATUS, 0))]
    clock = 20
    count = 0
    for bit in range(16):
        burst = (1 << bit) - 1 - count
        if burst > 0:
            lines.append(Line(data=data, trigger=True, lane=0, repeat=5 * (burst - 1) + 1))
            clock += 5 * (burst - 1) + 1
            count += burst
        lines.append(Line(data=data, repeat=60))
        events.append((clock + 20, lambda: case.write(*record)))
        clock += 60
        lines.append(Line(data=data, trigger=True, lane=0))
        lines.append(Line(data=data, repeat=60))
        count += 1
        if bit < 15:
            events.append((clock + 20, lambda: case.read(gm.RECORDS_DONE)))
            events.append((clock + 20, lambda: case.read(gm.IRQ_STATUS)))
        clock += 61
    result = case.run(lines, events=events)
    assert result.records_done == 1 << 15

    # A burst at the hold-off limit, checked at the run's end through
    # RECORDS_DONE and the one set bit
    case.configure(count=15, channels=ALL, clear=True)
    lines = case.random_lines(40)
    lines.append(Line(seed=case.seed, base=case.hash_base, trigger=True, lane=0, repeat=15 * 5 + 10))
    case.hash_base += 15 * 5 + 10
    result = case.run(lines)
    assert [end[0] for end in result.record_ends] == list(range(40, 40 + 15 * 5, 5))

    # a clear of RECORD_DONE leaves READBACK_DONE set
    case.write(gm.CONTROL, gm.READBACK_START)
    case.expect(case.model.readback())
    case.wait_register(gm.IRQ_STATUS, gm.IRQ_READBACK_DONE, gm.IRQ_READBACK_DONE)
    case.drain()
    case.read(gm.IRQ_STATUS)
    case.write(*record)
    case.read(gm.IRQ_STATUS)
    case.write(gm.IRQ_STATUS, gm.IRQ_READBACK_DONE)
    case.read(gm.IRQ_STATUS)

    # rst_cfg_n alone after an odd count raises no event
    case.reset(CFG)
    case.op(OP_WAIT_RESETS)
    case.model.reset_cfg()
    case.op(OP_WAIT_SMP, 40)
    case.check_reset_values()
    case.read(gm.RECORDS_DONE, 15)

    # ABORT in the second record: one event, for the record that RECORDS_DONE counts
    case.write(gm.IRQ_ENABLE, gm.IRQ_MASK)
    case.configure(ratio=512, length=2, count=3, channels=ALL, stream=False, clear=False)
    lines = case.random_lines(10) + case.random_lines(90, trigger=True, lane=5)
    lines += case.random_lines(100, trigger=True, lane=9)
    result = case.run(lines, abort_clock=140, events=[
        (5, lambda: case.read(gm.IRQ_STATUS, 0)),
        (90, lambda: between()),
    ])
    assert result.records_done == 1 and len(result.closes) == 3


def command_ignored(case):
    """COMMAND_IGNORED in every state, at the end of a drain on both clk_smp phases, with rst_smp_n, RW1C and axi_irq."""
    ignored = (gm.ERROR, gm.COMMAND_IGNORED)

    def check():
        case.read(gm.ERROR)
        case.read(gm.IRQ_STATUS)
        case.op(OP_CHECK_IRQ, int(case.model.irq_line()))

    def abort_run():
        case.write(gm.IRQ_STATUS, gm.IRQ_RUN_DONE)
        case.write(gm.CONTROL, gm.ABORT)
        case.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
        case.read(gm.STATUS, 0)

    # starts and ABORT while idle
    case.clear_events()
    case.write(gm.IRQ_ENABLE, gm.IRQ_ERROR)
    case.configure(ratio=16, length=16, count=1, channels=ALL, stream=False, clear=True)
    case.write(gm.CONTROL, gm.ABORT)
    check()
    case.write(gm.CONTROL, gm.RUN_START | gm.READBACK_START)
    case.read(gm.STATUS, gm.RUN_ACTIVE)
    check()

    # During the clear: RW1C with strobe 0 low and high, and a second event
    # after IRQ_STATUS bit 2 alone was cleared
    case.write(gm.CONTROL, gm.READBACK_START)
    case.read(gm.STATUS, gm.RUN_ACTIVE)
    check()
    case.write(*ignored, strobe=0xE)
    case.write(gm.ERROR, gm.ERROR_MASK & ~gm.COMMAND_IGNORED)
    case.read(*ignored)
    case.write(gm.IRQ_STATUS, gm.IRQ_ERROR)
    check()
    case.write(gm.CONTROL, gm.RUN_START)
    check()
    case.write(gm.CONTROL, gm.ABORT)
    case.write(*ignored, strobe=0x1)
    case.read(gm.ERROR, 0)
    case.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
    check()
    case.clear_events()

    # while armed, with the enable off and on
    case.write(gm.IRQ_ENABLE, gm.IRQ_MASK & ~gm.IRQ_ERROR)
    case.configure(clear=False)
    case.start_run()
    case.write(gm.CONTROL, gm.READBACK_START)
    check()
    case.write(gm.IRQ_ENABLE, gm.IRQ_ERROR)
    case.op(OP_CHECK_IRQ, 1)
    case.clear_events()
    case.write(gm.CONTROL, gm.ABORT | gm.READBACK_START)
    case.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
    case.read(gm.STATUS, 0)
    check()
    case.clear_events()

    # inside a record
    case.configure(ratio=1024, length=4, count=2, clear=True)
    lines = case.random_lines(2) + case.random_lines(260, trigger=True, lane=4) + case.random_lines(40)
    lines += case.random_lines(260, trigger=True, lane=9) + case.random_lines(8)
    case.run(lines, events=[
        (100, lambda: case.write(gm.CONTROL, gm.RUN_START)),
        (100, check),
        (100, lambda: case.write(*ignored)),
        (100, lambda: case.write(gm.CONTROL, gm.READBACK_START)),
        (100, check),
    ])
    case.clear_events()

    # in the hold-off, and armed between records
    case.configure(ratio=4, length=1, count=2, clear=False)
    lines = case.random_lines(12) + case.random_lines(30, trigger=True, lane=0)
    lines += case.random_lines(30, trigger=True, lane=0) + case.random_lines(8)
    case.op(OP_IDLE_MODE, 1)
    case.start_run()
    result = case.model.acquire(lines, end=False)
    assert [end[0] for end in result.record_ends] == [12, 42]
    case.play(lines, phase=CFG_EDGE)
    case.timed_write(12 + 4, gm.CONTROL, gm.READBACK_START)
    case.timed_write(30, gm.CONTROL, gm.RUN_START)
    case.model.end_run()
    case.wait_clock(END)
    case.finish_run()
    case.clear_events()

    # during a read-back, and ABORT alone
    case.configure(length=1024)
    case.ready(1, chance=128)
    case.write(gm.CONTROL, gm.READBACK_START)
    case.expect(case.model.readback_words(case.model.run_config), PADDED)
    case.write(gm.CONTROL, gm.RUN_START)
    check()
    case.write(*ignored)
    case.write(gm.CONTROL, gm.READBACK_START)
    check()
    case.write(*ignored)
    case.write(gm.IRQ_STATUS, gm.IRQ_ERROR)
    case.write(gm.CONTROL, gm.ABORT)
    case.wait_register(gm.IRQ_STATUS, gm.IRQ_READBACK_DONE, gm.IRQ_READBACK_DONE)
    case.drain(quiet_ns=300)
    case.read(gm.STATUS, 0)
    check()
    case.clear_events()

    # A start in the clk_cfg cycle that ends on the edge setting RUN_DONE is
    # decided on the cycle's second clk_smp edge. With the stimulus started on
    # a clk_cfg edge, a run whose last end is in an odd clock goes idle on
    # that second edge and the start is ignored. With an even clock it went
    # idle on the first edge and the start is taken. A start one cycle later
    # is always taken.
    case.ready(0)
    case.configure(ratio=4, length=1, count=1, clear=False)
    for end_clock in (20, 21):
        between = end_clock % 2 == 1
        for command in (gm.RUN_START, gm.READBACK_START):
            for later in (0, 1):
                taken = later or not between
                case.op(OP_IDLE_MODE, 1)
                case.start_run()
                lines = case.random_lines(end_clock) + case.random_lines(40, trigger=True, lane=0)
                result = case.model.acquire(lines, end=False)
                assert result.record_ends == [(end_clock, 3)]
                if taken and command == gm.READBACK_START:
                    case.expect(case.model.readback_words())
                case.play(lines, phase=CFG_EDGE)
                write_clock = end_clock + END_EDGES - (1 if between else 0) + 2 * later
                if taken:
                    case.model.end_run()
                case.timed_write(write_clock, gm.CONTROL, command)
                if not taken:
                    case.model.end_run()
                case.wait_clock(END)
                case.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
                if taken and command == gm.READBACK_START:
                    case.model.end_readback()
                    case.wait_register(gm.IRQ_STATUS, gm.IRQ_READBACK_DONE, gm.IRQ_READBACK_DONE)
                    case.drain()
                check()
                if taken and command == gm.RUN_START:
                    case.read(gm.STATUS, gm.RUN_ACTIVE | gm.ARMED)
                    abort_run()
                    check()
                else:
                    case.read(gm.STATUS, 0)
                case.clear_events()

    # A read-back ended by ABORT goes idle between clk_cfg edges, so a start
    # in the cycle ending on READBACK_DONE is ignored and one a cycle later
    # is taken.
    case.configure(length=1024)
    case.ready(1, chance=128)
    for command, later in ((gm.READBACK_START, 0), (gm.RUN_START, 0), (gm.RUN_START, 1)):
        case.write(gm.CONTROL, gm.READBACK_START)
        case.expect(case.model.readback_words(case.model.run_config), PADDED)
        case.play(case.random_lines(80), phase=CFG_EDGE)
        case.timed_write(20, gm.CONTROL, gm.ABORT, model=later)
        case.timed_write(20 + ABORT_EDGES - 1 + 2 * later, gm.CONTROL, command)
        if not later:
            case.model.abort()
        case.wait_clock(END)
        case.wait_register(gm.IRQ_STATUS, gm.IRQ_READBACK_DONE, gm.IRQ_READBACK_DONE)
        case.drain(quiet_ns=300)
        check()
        if later:
            abort_run()
            check()
        case.clear_events()
    case.ready(0)

    # rst_smp_n asserted after the decision and before the next clk_cfg edge
    # leaves the start flagged. Asserted before the decision, it ends the run
    # first and the start is lost.
    case.configure(length=16, clear=False)
    for reset_ps, flagged in ((10_000, True), (2_000, False)):
        case.start_run()
        case.play(case.random_lines(60), phase=CFG_EDGE)
        case.timed_write(20, gm.CONTROL, gm.RUN_START, reset_ps=reset_ps, model=flagged)
        case.op(OP_WAIT_RESETS)
        case.model.end_run()
        case.model.registers[gm.IRQ_STATUS] &= ~gm.IRQ_RUN_DONE
        case.model.stream_words = None
        case.model.forget_envelope()
        case.wait_clock(END)
        case.read(gm.STATUS, 0)
        check()
        case.clear_events()

    # rst_cfg_n clears the bit, and in a run it is taken as ABORT and flags nothing
    case.write(gm.IRQ_ENABLE, gm.IRQ_MASK)
    case.start_run()
    case.write(gm.CONTROL, gm.RUN_START)
    check()
    case.reset(CFG)
    case.op(OP_WAIT_RESETS)
    case.model.reset_cfg()
    case.model.end_run()
    case.model.registers[gm.IRQ_STATUS] = 0
    case.wait_register(gm.STATUS, 0x7, 0)
    case.check_reset_values()
    case.configure(ratio=16, length=16, count=1, channels=ALL, stream=True, clear=True)
    lines = case.random_lines(2) + case.random_lines(18, trigger=True, lane=6) + case.random_lines(8)
    case.run(lines)
    case.readback()


def case_control():
    """Valid mismatch, ABORT in a record and in a clear, triggers in the clear."""
    case = Case('control', 20, 4_000)
    case.write(gm.IRQ_ENABLE, 0x7)
    case.idle(60)
    case.read(gm.ERROR, 0)
    case.read(gm.IRQ_STATUS, 0)

    # mismatching valids inside records are skipped
    for ratio, stream in ((16, True), (5, False), (17, True)):
        case.configure(ratio=ratio, length=12, count=2, channels=0x7, stream=stream, clear=True)
        lines = []

        def pattern(clock):
            draw = case.rng.random()
            if draw < 0.15:
                return case.rng.choice([0x1, 0x2, 0x4, 0x3, 0x5, 0x6, 0x9, 0xE])
            if draw < 0.25:
                return 0x7
            if draw < 0.30:
                return case.rng.choice([0x0, 0x8])
            return 0xF
        for record in range(2):
            samples = [[case.band() for _ in range(ratio * 12 + 64)] for _ in range(4)]
            record_lines = []
            position = 0
            first = True
            lane = case.rng.randrange(16)
            while position < ratio * 12:
                valid = pattern(len(record_lines)) if not first else 0xF
                data = case.outside_data()
                enabled_valid = (valid & 0x7) == 0x7
                start = lane if first else 0
                if enabled_valid:
                    for current in range(start, 16):
                        for channel in range(4):
                            data[channel][current] = samples[channel][position]
                        position += 1
                record_lines.append(Line(data=data, valid=valid, trigger=first or case.rng.random() < 0.3,
                                         lane=lane if first else case.rng.randrange(16)))
                first = False
            lines += record_lines + case.gap_lines(8)
        lines[-1].valid = 0xF
        lines += case.gap_lines(4, holdoff_triggers=False)
        case.run(lines)
        assert case.model.read(gm.ERROR) == gm.VALID_MISMATCH
        case.clear_events()
        case.readback()

    # triggers in clocks that are not valid are ignored while armed
    case.configure(ratio=16, length=4, count=2, channels=0x6, stream=True, clear=True)
    lines = case.random_lines(2)
    for record in range(2):
        lines += case.random_lines(1, trigger=True, lane=3, valid=0x0)
        lines += case.random_lines(1, trigger=True, lane=5, valid=0x2)
        lines += case.random_lines(1, trigger=True, lane=7, valid=0x9)
        lines += case.random_lines(6, trigger=True, lane=10 + record)
        lines += case.random_lines(8)
    result = case.run(lines)
    assert [start[1] for start in result.record_starts] == [10, 11]
    case.clear_events()
    case.readback()

    # triggers during the clear are ignored; ABORT in a record discards the open interval
    case.configure(ratio=1024, length=16, count=2, channels=ALL, stream=True, clear=True)
    pre = [Line(seed=20, base=clock, valid=0xF, trigger=True, lane=clock % 16) for clock in range(150)]
    lines = case.random_lines(5) + case.random_lines(64 * 7 + 2, trigger=True, lane=11)
    abort_clock = 5 + 64 * 7 - 30
    result = case.run(lines, pre=pre, abort_clock=abort_clock, events=[
        (100, lambda: case.read(gm.STATUS, gm.RUN_ACTIVE)),
    ])
    assert len(result.closes) == 6 and result.records_done == 0
    case.readback()

    # ABORT after one whole record
    case.configure(ratio=512, length=4, count=3, clear=False)
    lines = case.random_lines(3) + case.random_lines(129, trigger=True, lane=0) + case.random_lines(10)
    lines += case.random_lines(200, trigger=True, lane=8)
    abort_clock = 3 + 129 + 10 + 32 * 2 + 16
    result = case.run(lines, abort_clock=abort_clock, events=[(3 + 129 + 20, lambda: case.read(gm.RECORDS_DONE, 1))])
    assert result.records_done == 1 and len(result.closes) == 6
    case.readback()

    # ABORT during the clear, ABORT while armed
    case.configure(clear=True)
    case.write(gm.CONTROL, gm.RUN_START)
    case.op(OP_WAIT_SMP, 60)
    case.read(gm.STATUS, gm.RUN_ACTIVE)
    case.write(gm.CONTROL, gm.ABORT)
    case.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
    case.read(gm.STATUS, 0)
    case.read(gm.IRQ_STATUS)
    case.read(gm.STREAM_WORDS, 0)
    case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
    case.configure(clear=False)
    case.start_run()
    case.write(gm.CONTROL, gm.ABORT)
    case.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
    case.read(gm.STATUS, 0)
    case.read(gm.RECORDS_DONE, 0)
    case.write(gm.IRQ_STATUS, gm.IRQ_MASK)

    # ABORT swept across the end of the clear and the arming
    case.configure(ratio=16, length=4, count=1, channels=0x9, stream=True, clear=True)
    for delay in range(230, 300, 4):
        case.write(gm.CONTROL, gm.RUN_START)
        case.op(OP_WAIT_SMP, delay)
        case.write(gm.CONTROL, gm.ABORT)
        case.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
        case.read(gm.STATUS, 0)
        case.read(gm.IRQ_STATUS, gm.IRQ_RUN_DONE)
        case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
    case.op(OP_CHECK_QUIET, 300)

    # ABORT while armed between records, with part of a word in the packer
    case.ready(0)
    for channels, length in ((0xF, 5), (0x7, 3), (0x2, 7), (0xC, 9)):
        case.configure(ratio=32, length=length, count=3, channels=channels, stream=True, clear=True)
        lines = case.random_lines(2)
        lines += case.random_lines(2 * length + 2, trigger=True, lane=case.rng.randrange(16))
        lines += case.random_lines(120)
        lines += case.random_lines(2 * length + 2, trigger=True, lane=case.rng.randrange(16))
        abort_clock = 2 + 2 * length + 2 + 60
        result = case.run(lines, abort_clock=abort_clock, events=[(abort_clock - 20, lambda: case.read(gm.STATUS, 5))])
        assert result.records_done == 1 and len(result.closes) == length
        case.readback()

    # ABORT swept across closes, hold-off and the end of the run; the stream is a padded prefix
    for ratio, channels, length, count in ((16, 0x7, 12, 2), (64, 0xF, 6, 2), (32, 0x3, 9, 3), (16, 0x1, 30, 1)):
        case.configure(ratio=ratio, length=length, count=count, channels=channels, stream=True, clear=True)
        lines = case.random_lines(2)
        for record in range(count):
            lines += case.random_lines(-(-ratio * length // 16) + 1, trigger=True, lane=case.rng.randrange(16))
            lines += case.random_lines(6)
        lines += case.random_lines(40)
        segment = None
        for offset in range(0, 60):
            case.op(OP_IDLE_MODE, 1)
            case.start_run()
            result = case.model.acquire(lines)
            case.expect(result.words, PADDED)
            if segment is None:
                segment = case.play(lines)
            else:
                case.replay(segment)
            case.wait_clock(offset)
            case.op(OP_WRITE, gm.CONTROL, gm.ABORT, 0xF, gm.OKAY)
            case.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
            case.read(gm.STATUS, 0)
            case.wait_clock(END)
            case.drain(quiet_ns=300)
            case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
            case.model.registers[gm.IRQ_STATUS] = 0
            case.model.records_done = None
            case.model.stream_words = None
    case.model.forget_envelope()

    # a trigger in every clock: records start as soon as the block is armed. The lanes repeat in
    # every clock, so the pairs do not depend on the clock that starts each record.
    case.configure(ratio=16, length=64, count=1, channels=ALL, stream=True, clear=True)
    case.run(case.random_lines(2) + case.random_lines(66, trigger=True, lane=0) + case.random_lines(6))
    for ratio, channels, length, count in ((24, 0x7, 7, 4), (16, 0xF, 3, 5), (32, 0x1, 5, 3), (16, 0x3, 1, 6)):
        case.configure(ratio=ratio, length=length, count=count, channels=channels, stream=True, clear=False)
        lane = case.rng.randrange(16)
        data = [[case.band() for _ in range(16)] for _ in range(4)]
        clocks = -(-ratio * length // 16) + 2
        model_lines = []
        for record in range(count):
            model_lines.append(Line(data=data, trigger=True, lane=lane))
            model_lines.append(Line(data=data, repeat=clocks + 5))
        case.write(gm.CONTROL, gm.RUN_START)
        case.play([Line(data=data, trigger=True, lane=lane, repeat=count * (clocks + 6) + 10)])
        result = case.model.acquire(model_lines)
        case.expect(result.words)
        case.wait_register(gm.IRQ_STATUS, gm.IRQ_RUN_DONE, gm.IRQ_RUN_DONE)
        case.wait_clock(END)
        case.drain()
        case.check_registers(gm.STATUS, gm.RECORDS_DONE, gm.STREAM_WORDS, gm.ERROR, gm.IRQ_STATUS)
        case.write(gm.IRQ_STATUS, gm.IRQ_MASK)
    case.configure(channels=ALL, length=64)
    case.readback()

    # a full run afterwards
    case.configure(ratio=64, length=20, count=2, channels=ALL, stream=True, clear=True)
    lines = case.random_lines(2)
    for record in range(2):
        lines += case.random_lines(82, trigger=True, lane=case.rng.randrange(16)) + case.random_lines(7)
    case.run(lines)
    case.readback()
    case.finish()


def case_workload():
    """Power workload at R = 4 with a full-load window and an idle window."""
    case = Case('workload', 21, 3_000)
    case.write(gm.IRQ_ENABLE, 0x7)
    case.ready(1, chance=230)
    records = 6
    case.configure(ratio=4, length=1024, count=records, channels=ALL, stream=True, clear=True)
    lines = case.random_lines(4)
    clock = 4
    starts = []
    for record in range(records):
        starts.append(clock)
        lines += case.random_lines(257, trigger=True, lane=case.rng.randrange(16))
        lines += case.random_lines(6)
        clock += 263
    result = case.run(lines, finish=False, events=[
        (starts[0], lambda: case.op(OP_FIGURE, 0)),
        (starts[-1] + 255, lambda: case.op(OP_FIGURE, 1)),
    ])
    assert result.record_ends[-1][0] <= starts[-1] + 256
    case.finish_run()
    case.op(OP_IDLE_MODE, 0)
    case.op(OP_WAIT_SMP, 200)
    case.op(OP_FIGURE, 2)
    case.op(OP_WAIT_SMP, 2000)
    case.op(OP_FIGURE, 3)
    case.op(OP_IDLE_MODE, 1)
    case.read(gm.STATUS, 0)
    case.read(gm.ERROR, 0)
    case.readback()
    case.finish()


def case_large_ratio():
    """R = 2^20 and R = 65,537 over short records."""
    case = Case('large_ratio', 22, 6_000)
    case.write(gm.IRQ_ENABLE, 0x7)

    def glitched(base, changes):
        data = [row[:] for row in base]
        for channel, lane, value in changes:
            data[channel][lane] = value
        return Line(data=data)

    ratio = 1 << 20
    case.configure(ratio=ratio, length=2, count=1, channels=ALL, stream=True, clear=True)
    base = gm.constant_data(0x555)
    lane = 5
    per_interval = ratio // 16
    lines = [Line(data=base, valid=ALL, trigger=True, lane=lane)]
    lines += [Line(data=base, repeat=999)]
    lines += [glitched(base, [(0, 9, 0xABC), (3, 0, 0x0AB)])]
    lines += [Line(data=base, repeat=20_000)]
    lines += [Line(data=gm.constant_data(0xFFF), valid=0)]
    lines += [Line(data=gm.constant_data(0x000), valid=0)]
    lines += [Line(data=base, repeat=per_interval - 21_001)]
    end = [(2, lane - 1, 0xFF0), (2, lane, 0x00F), (1, 15, 0x7FF), (0, 0, 0x0C0)]
    lines += [glitched(base, end)]
    lines += [Line(data=base, repeat=30_000)]
    lines += [glitched(base, [(1, 3, 0x001), (3, 12, 0xFFE)])]
    lines += [Line(data=base, repeat=per_interval - 30_002)]
    lines += [glitched(base, [(3, lane - 1, 0x123), (3, lane, 0x000), (0, lane, 0xFFF)])]
    lines += [Line(data=base, repeat=8)]
    result = case.run(lines)
    pairs = [close.pairs for close in result.closes]
    assert pairs[0] == {0: (0x0C0, 0xABC), 1: (0x555, 0x555), 2: (0x555, 0xFF0), 3: (0x0AB, 0x555)}
    assert pairs[1] == {0: (0x555, 0x555), 1: (0x001, 0x7FF), 2: (0x00F, 0x555), 3: (0x123, 0xFFE)}
    case.readback()

    case.configure(length=1, count=2)
    lines = [Line(data=base, trigger=True, lane=0), Line(data=base, repeat=per_interval - 2)]
    lines += [glitched(base, [(1, 15, 0xFFF), (2, 15, 0x000)])]
    lines += [glitched(base, [(1, 0, 0x000), (2, 0, 0xFFF)])]
    lines += [Line(data=base, repeat=5)]
    lines += [Line(data=base, trigger=True, lane=15), Line(data=base, repeat=per_interval - 1)]
    lines += [glitched(base, [(0, 14, 0x001), (3, 14, 0xFFE)])]
    lines += [glitched(base, [(0, 15, 0xFFE), (3, 15, 0x001)])]
    lines += [Line(data=base, repeat=8)]
    result = case.run(lines)
    assert [close.pairs[1] for close in result.closes] == [(0x555, 0xFFF), (0x555, 0x555)]
    assert [close.pairs[2] for close in result.closes] == [(0x000, 0x555), (0x555, 0x555)]
    assert [close.pairs[3] for close in result.closes] == [(0x555, 0x555), (0x555, 0xFFE)]
    assert [close.pairs[0] for close in result.closes] == [(0x555, 0x555), (0x001, 0x555)]
    case.readback()

    ratio = 65_537
    case.configure(ratio=ratio, length=3, count=1)
    lines = case.random_lines(2)
    lines += [Line(data=base, trigger=True, lane=14), Line(data=base, repeat=3 * ratio // 16 + 4)]
    lines += case.random_lines(4)
    case.run(lines)
    case.readback()
    case.finish()


CASES = [case_ratios, case_trigger, case_envelope, case_stream, case_readback, case_overflow, case_resets,
         case_sweep, case_registers, case_control, case_workload, case_large_ratio]


def main():
    selected = sys.argv[1:]
    for function in CASES:
        name = function.__name__[len('case_'):]
        if selected and name not in selected:
            continue
        function()
        print(f'{name}: written')


if __name__ == '__main__':
    main()
