# -----------------------------------------------------------------------------
# gadwall_model.py: reference model of the Gadwall-PDD block
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Block constants
# -----------------------------------------------------------------------------

CHANNELS       = 4
LANES          = 16
SAMPLE_MASK    = 0xFFF
BUCKETS        = 1024
EMPTY_BUCKET   = 0x0000_0FFF
HOLDOFF_CLOCKS = 4
WORD_BITS      = 128
PAIR_BITS      = 24
BUCKET_BITS    = 32
FIFO_WORDS     = 256
HELD_WORDS     = 260   # FIFO and its output stage, with mem_ready low

# An access that starts after clock c at the ports sees the events of clock c
# and earlier. Events of the next ACCESS_CLOCKS clocks may land during it.
ACCESS_CLOCKS  = 24

RATIO_MIN      = 4
RATIO_MAX      = 1 << 20
LENGTH_MIN     = 1
LENGTH_MAX     = 1024
COUNT_MIN      = 1
COUNT_MAX      = 65535

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

ID            = 0x000
CONTROL       = 0x004
CONFIG        = 0x008
RATIO         = 0x00C
RECORD_LENGTH = 0x010
RECORD_COUNT  = 0x014
STATUS        = 0x018
ERROR         = 0x01C
IRQ_STATUS    = 0x020
IRQ_ENABLE    = 0x024
RECORDS_DONE  = 0x028
STREAM_WORDS  = 0x02C

ID_VALUE      = 0x4744_5044

# CONTROL
RUN_START      = 1 << 0
ABORT          = 1 << 1
READBACK_START = 1 << 2

# CONFIG
CLEAR_ON_START = 1 << 0
STREAM_ENABLE  = 1 << 1
CONFIG_MASK    = 0xF3

# STATUS
RUN_ACTIVE      = 1 << 0
READBACK_ACTIVE = 1 << 1
ARMED           = 1 << 2

# ERROR
STREAM_OVERFLOW  = 1 << 0
STREAM_FLUSHED   = 1 << 1
VALID_MISMATCH   = 1 << 2
READBACK_FLUSHED = 1 << 3
COMMAND_IGNORED  = 1 << 4
ERROR_MASK       = 0x1F

# IRQ_STATUS and IRQ_ENABLE
IRQ_RUN_DONE      = 1 << 0
IRQ_READBACK_DONE = 1 << 1
IRQ_ERROR         = 1 << 2
IRQ_RECORD_DONE   = 1 << 3
IRQ_MASK          = 0xF

OKAY   = 0
SLVERR = 2

RESET_VALUES = {
    CONFIG:        0x0000_00F2,
    RATIO:         16,
    RECORD_LENGTH: 1024,
    RECORD_COUNT:  1,
    ERROR:         0,
    IRQ_STATUS:    0,
    IRQ_ENABLE:    0,
}


class Ambiguous(Exception):
    """Stimulus whose outcome the specification leaves to timing."""


# -----------------------------------------------------------------------------
# Sample generator shared with the testbench
# -----------------------------------------------------------------------------

def sample_hash(seed, index, slot):
    """12-bit pseudo-random sample of one lane; the testbench computes the same."""
    x = (seed ^ ((index * 0x9E3779B1) & 0xFFFFFFFF) ^ ((slot * 0x85EBCA77) & 0xFFFFFFFF)) & 0xFFFFFFFF
    x ^= x >> 16
    x = (x * 0x7FEB352D) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x846CA68B) & 0xFFFFFFFF
    x ^= x >> 16
    return x & SAMPLE_MASK


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

@dataclass
class Line:
    """One or more identical clk_smp clocks of sample input.

    data holds data[channel][lane]; with seed set the lanes come from
    sample_hash(seed, base + repetition, 16 * channel + lane) & keep | force
    instead.
    """
    data: list = None
    valid: int = 0xF
    trigger: bool = False
    lane: int = 0
    repeat: int = 1
    seed: int = None
    base: int = 0
    keep: int = SAMPLE_MASK
    force: int = 0

    def clocks(self):
        for repetition in range(self.repeat):
            yield self.clock_data(repetition)

    def clock_data(self, repetition):
        if self.seed is None:
            return self.data
        index = self.base + repetition
        return [[sample_hash(self.seed, index, LANES * channel + lane) & self.keep | self.force
                 for lane in range(LANES)] for channel in range(CHANNELS)]


def constant_data(value):
    return [[value] * LANES for _ in range(CHANNELS)]


# -----------------------------------------------------------------------------
# Pairs, buckets and words
# -----------------------------------------------------------------------------

def pair_word(minimum, maximum):
    return (minimum & SAMPLE_MASK) | ((maximum & SAMPLE_MASK) << 12)


def bucket_fields(word):
    return word & SAMPLE_MASK, (word >> 12) & SAMPLE_MASK, (word >> 24) & 0xFF


def bucket_word(minimum, maximum, count):
    return (minimum & SAMPLE_MASK) | ((maximum & SAMPLE_MASK) << 12) | ((count & 0xFF) << 24)


def fold(bucket, pair):
    if bucket is None:
        return None
    minimum, maximum, count = bucket_fields(bucket)
    return bucket_word(min(minimum, pair[0]), max(maximum, pair[1]), min(count + 1, 255))


def pack(items, item_bits):
    """Pack items LSB first into 128-bit words, padding the last with zeros."""
    words = []
    accumulator = 0
    filled = 0
    for item in items:
        accumulator |= item << filled
        filled += item_bits
        while filled >= WORD_BITS:
            words.append(accumulator & ((1 << WORD_BITS) - 1))
            accumulator >>= WORD_BITS
            filled -= WORD_BITS
    if filled:
        words.append(accumulator)
    return words


def enabled_channels(config):
    return [channel for channel in range(CHANNELS) if (config >> (4 + channel)) & 1]


# -----------------------------------------------------------------------------
# Run results
# -----------------------------------------------------------------------------

@dataclass
class Close:
    clock: int
    record: int
    bucket: int
    pairs: dict


@dataclass
class RunResult:
    words: list = field(default_factory=list)
    closes: list = field(default_factory=list)
    record_starts: list = field(default_factory=list)
    record_ends: list = field(default_factory=list)
    records_done: int = 0
    aborted: bool = False
    streaming: bool = False


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------

class GadwallModel:
    def __init__(self):
        self.registers = dict(RESET_VALUES)
        self.records_done = 0
        self.stream_words = 0
        self.envelope = [[None] * BUCKETS for _ in range(CHANNELS)]
        self.active = None
        self.run_config = None
        self.pending = []
        self.clock = None

    # reset of the register file; the envelope and the counters stay
    def reset_cfg(self):
        self.registers = dict(RESET_VALUES)

    def irq_line(self):
        return (self.registers[IRQ_STATUS] & self.registers[IRQ_ENABLE]) != 0

    def error_event(self, bit):
        self.registers[ERROR] |= bit
        self.registers[IRQ_STATUS] |= IRQ_ERROR

    def record_event(self):
        self.records_done += 1
        self.registers[IRQ_STATUS] |= IRQ_RECORD_DONE

    # -------------------------------------------------------------------------
    # Events of the active run, clock by clock
    # -------------------------------------------------------------------------

    def advance(self, clock):
        """Raises the run's events up to the clock, for accesses that start after it."""
        while self.pending and self.pending[0][0] <= clock:
            _, raise_event = self.pending.pop(0)
            raise_event()
        self.clock = clock

    def cut(self, clock):
        """A reset of clk_smp after the clock: the run's later events never come."""
        self.advance(clock)
        self.pending = []

    def check_settled(self, address):
        """Refuses an access to an event register while an event may land during it."""
        if address not in (ERROR, IRQ_STATUS, RECORDS_DONE) or self.clock is None:
            return
        for when, _ in self.pending:
            if self.clock < when <= self.clock + ACCESS_CLOCKS:
                raise Ambiguous(f'event at clock {when} during an access after clock {self.clock}')

    def settle(self):
        while self.pending:
            _, raise_event = self.pending.pop(0)
            raise_event()
        self.clock = None

    # -------------------------------------------------------------------------
    # Register file
    # -------------------------------------------------------------------------

    def read(self, address):
        address &= 0xFFC
        self.check_settled(address)
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return {None: 0, 'run': RUN_ACTIVE, 'readback': READBACK_ACTIVE}[self.active]
        if address == RECORDS_DONE:
            return self.records_done
        if address == STREAM_WORDS:
            return self.stream_words
        if address == CONTROL:
            return 0
        return self.registers.get(address, 0)

    def write(self, address, data, strobe=0xF):
        """Returns the response, or None where the specification gives none."""
        address &= 0xFFC
        self.check_settled(address)
        mask = 0
        for byte in range(4):
            if (strobe >> byte) & 1:
                mask |= 0xFF << (8 * byte)
        if address in (ERROR, IRQ_STATUS):
            self.registers[address] &= ~(data & mask)
            return OKAY
        if address == CONTROL:
            if strobe & 1:
                self.command(data & 0x7)
            return OKAY
        if address in (ID, STATUS, RECORDS_DONE, STREAM_WORDS):
            return None
        if address not in self.registers:
            return OKAY
        merged = (self.registers[address] & ~mask) | (data & mask)
        if address == CONFIG:
            if (merged >> 4) & 0xF == 0:
                return SLVERR
            merged &= CONFIG_MASK
        elif address == RATIO:
            if not RATIO_MIN <= merged <= RATIO_MAX:
                return SLVERR
        elif address == RECORD_LENGTH:
            if not LENGTH_MIN <= merged <= LENGTH_MAX:
                return SLVERR
        elif address == RECORD_COUNT:
            if not COUNT_MIN <= merged <= COUNT_MAX:
                return SLVERR
        elif address == IRQ_ENABLE:
            merged &= IRQ_MASK
        self.registers[address] = merged
        return OKAY

    def command(self, bits):
        # ABORT with a start while active is taken, and the start is still flagged
        if bits & (RUN_START | READBACK_START) and self.active is not None:
            self.error_event(COMMAND_IGNORED)
        if bits & ABORT and self.active is not None:
            self.abort()
            return
        if self.active is not None:
            return
        if bits & RUN_START:
            self.start_run()
        elif bits & READBACK_START:
            self.active = 'readback'
            self.run_config = self.snapshot()

    def snapshot(self):
        return {address: self.registers[address] for address in (CONFIG, RATIO, RECORD_LENGTH, RECORD_COUNT)}

    # -------------------------------------------------------------------------
    # Run
    # -------------------------------------------------------------------------

    def start_run(self):
        self.active = 'run'
        self.run_config = self.snapshot()
        self.records_done = 0
        self.stream_words = 0
        self.pending = []
        self.clock = None
        self.pending_abort = False
        if self.run_config[CONFIG] & CLEAR_ON_START:
            for channel in enabled_channels(self.run_config[CONFIG]):
                self.envelope[channel] = [EMPTY_BUCKET] * BUCKETS

    def abort(self):
        """ABORT outside acquire(): during the clear, while armed or in a read-back."""
        if self.active == 'run':
            if self.run_config[CONFIG] & CLEAR_ON_START:
                for channel in enabled_channels(self.run_config[CONFIG]):
                    self.envelope[channel] = [None] * BUCKETS
            self.end_run()
        elif self.active == 'readback':
            self.end_readback()

    def end_run(self):
        self.settle()
        self.active = None
        self.registers[IRQ_STATUS] |= IRQ_RUN_DONE

    def acquire(self, lines, abort_clock=None, end=True, held=None):
        """Runs the active run over the stimulus, the block armed at clock 0.

        abort_clock is the clock at which ABORT takes effect; the stimulus
        must then have no interval end near it. With end False the run stays
        active until end_run(), for register accesses made during it, and
        its events are raised clock by clock through advance(). held is the
        number of words the block holds at RUN_START when mem_ready stays
        low for the whole run.
        """
        assert self.active == 'run' and not self.pending
        config = self.run_config
        ratio = config[RATIO]
        length = config[RECORD_LENGTH]
        count = config[RECORD_COUNT]
        channels = enabled_channels(config[CONFIG])
        streaming = bool(config[CONFIG] & STREAM_ENABLE) and ratio >= 16
        result = RunResult(streaming=streaming)

        state = 'armed'
        record = 0
        bucket = 0
        filled = 0
        extremes = {}
        last_end = None
        stream_items = []
        index = 0
        ended = False

        for line in lines:
            repetition = 0
            while repetition < line.repeat:
                if abort_clock is not None and index >= abort_clock:
                    result.aborted = True
                    ended = True
                    break
                data = line.clock_data(repetition)
                valids = [(line.valid >> channel) & 1 for channel in channels]
                valid_clock = all(valids)
                mismatch = any(valids) and not valid_clock

                if state == 'done':
                    if mismatch:
                        raise Ambiguous(f'valid mismatch at clock {index} after the last record')
                    index += line.repeat - repetition
                    break

                if mismatch:
                    self.pending.append((index, lambda: self.error_event(VALID_MISMATCH)))

                if state == 'holdoff' and index > last_end + HOLDOFF_CLOCKS:
                    state = 'armed'

                first_lane = 0
                if state == 'armed' and valid_clock and line.trigger:
                    state = 'record'
                    bucket = 0
                    filled = 0
                    extremes = {channel: (SAMPLE_MASK, 0) for channel in channels}
                    first_lane = line.lane
                    result.record_starts.append((index, line.lane))

                # whole clocks inside one interval
                if (state == 'record' and valid_clock and not line.trigger and first_lane == 0
                        and line.seed is None and line.repeat - repetition > 1):
                    whole = min(line.repeat - repetition, (ratio - filled - 1) // LANES)
                    if whole > 1:
                        for channel in channels:
                            low, high = extremes[channel]
                            extremes[channel] = (min(low, min(data[channel])), max(high, max(data[channel])))
                        filled += LANES * whole
                        repetition += whole
                        index += whole
                        continue

                if state == 'record' and valid_clock:
                    for lane in range(first_lane, LANES):
                        for channel in channels:
                            low, high = extremes[channel]
                            sample = data[channel][lane]
                            extremes[channel] = (min(low, sample), max(high, sample))
                        filled += 1
                        if filled < ratio:
                            continue
                        pairs = dict(extremes)
                        result.closes.append(Close(index, record, bucket, pairs))
                        for channel in channels:
                            self.envelope[channel][bucket] = fold(self.envelope[channel][bucket], pairs[channel])
                            stream_items.append(pair_word(*pairs[channel]))
                        bucket += 1
                        filled = 0
                        extremes = {channel: (SAMPLE_MASK, 0) for channel in channels}
                        if bucket == length:
                            record += 1
                            self.pending.append((index, self.record_event))
                            result.record_ends.append((index, lane))
                            last_end = index
                            state = 'holdoff' if record < count else 'done'
                            break

                repetition += 1
                index += 1
            if ended:
                break

        if state != 'done' and not result.aborted:
            raise ValueError(f'stimulus ends in state {state} after {record} of {count} records')

        result.records_done = self.records_done + record
        if streaming:
            result.words = pack(stream_items, PAIR_BITS)
        if held is not None and len(result.words) > HELD_WORDS - held:
            result.words = result.words[:HELD_WORDS - held]
            self.pending.append((index, lambda: self.error_event(STREAM_OVERFLOW)))
        self.stream_words = len(result.words)
        if end:
            self.end_run()
        return result

    # -------------------------------------------------------------------------
    # Read-back
    # -------------------------------------------------------------------------

    def readback_words(self, config=None):
        config = config or self.snapshot()
        items = []
        for bucket in range(config[RECORD_LENGTH]):
            for channel in enabled_channels(config[CONFIG]):
                word = self.envelope[channel][bucket]
                if word is None:
                    raise ValueError(f'bucket {bucket} of channel {channel} is unknown')
                items.append(word)
        return pack(items, BUCKET_BITS)

    def readback(self):
        assert self.active == 'readback'
        words = self.readback_words(self.run_config)
        self.end_readback()
        return words

    def end_readback(self):
        self.active = None
        self.registers[IRQ_STATUS] |= IRQ_READBACK_DONE

    def forget_envelope(self, channels=range(CHANNELS)):
        for channel in channels:
            self.envelope[channel] = [None] * BUCKETS
