# -----------------------------------------------------------------------------
# test_gadwall_model.py: hand-computed checks of the reference model
# -----------------------------------------------------------------------------

import pytest

import gadwall_model as gm
from gadwall_model import Line


def configured(ratio, length=1, count=1, channels=0xF, stream=True, clear=True):
    model = gm.GadwallModel()
    config = (channels << 4) | (gm.STREAM_ENABLE if stream else 0) | (gm.CLEAR_ON_START if clear else 0)
    assert model.write(gm.CONFIG, config) == gm.OKAY
    assert model.write(gm.RATIO, ratio) == gm.OKAY
    assert model.write(gm.RECORD_LENGTH, length) == gm.OKAY
    assert model.write(gm.RECORD_COUNT, count) == gm.OKAY
    return model


def ramp(clocks, offset=0):
    """Clock c, lane i carries sample value 16 c + i + offset on every channel."""
    return [Line(data=[[(16 * clock + lane + offset) & 0xFFF for lane in range(16)] for _ in range(4)])
            for clock in range(clocks)]


def run(model, lines, **options):
    model.write(gm.CONTROL, gm.RUN_START)
    return model.acquire(lines, **options)


def readback(model):
    model.write(gm.CONTROL, gm.READBACK_START)
    return model.readback()


# -----------------------------------------------------------------------------
# Decimation
# -----------------------------------------------------------------------------

@pytest.mark.parametrize('lane', range(16))
@pytest.mark.parametrize('value', [0x000, 0xFFF])
def test_glitch_at_every_lane(lane, value):
    model = configured(16, length=2)
    data = gm.constant_data(0x800)
    glitch = [row[:] for row in data]
    glitch[2][lane] = value
    lines = [Line(data=data, trigger=True, lane=0), Line(data=glitch), Line(data=data)]
    result = run(model, lines)
    assert [close.pairs[2] for close in result.closes] == [(0x800, 0x800), (min(0x800, value), max(0x800, value))]
    assert [close.pairs[1] for close in result.closes] == [(0x800, 0x800)] * 2


@pytest.mark.parametrize('ratio, lane, expected', [
    (4, 0, [(0, 3), (4, 7), (8, 11), (12, 15), (16, 19)]),
    (4, 13, [(13, 16), (17, 20), (21, 24), (25, 28), (29, 32)]),
    (5, 3, [(3, 7), (8, 12), (13, 17), (18, 22), (23, 27)]),
    (7, 15, [(15, 21), (22, 28), (29, 35), (36, 42), (43, 49)]),
    (16, 6, [(6, 21), (22, 37), (38, 53), (54, 69), (70, 85)]),
    (17, 1, [(1, 17), (18, 34), (35, 51), (52, 68), (69, 85)]),
])
def test_interval_bounds(ratio, lane, expected):
    model = configured(ratio, length=5)
    lines = ramp(8)
    lines[0].trigger = True
    lines[0].lane = lane
    result = run(model, lines)
    assert [close.pairs[0] for close in result.closes] == expected
    assert [close.bucket for close in result.closes] == [0, 1, 2, 3, 4]


def test_four_closes_in_one_clock():
    model = configured(4, length=4)
    lines = ramp(2)
    lines[0].trigger = True
    result = run(model, lines)
    assert {close.clock for close in result.closes} == {0}
    assert result.words == []


def test_invalid_clock_is_skipped():
    model = configured(16, length=2, channels=0x3)
    lines = ramp(4)
    lines[0].trigger = True
    lines[1].valid = 0x1
    result = run(model, lines)
    assert [close.pairs[0] for close in result.closes] == [(0, 15), (32, 47)]
    assert model.read(gm.ERROR) == gm.VALID_MISMATCH
    assert model.read(gm.IRQ_STATUS) & gm.IRQ_ERROR


def test_disabled_channel_valid_is_ignored():
    model = configured(16, length=2, channels=0x1)
    lines = ramp(3)
    lines[0].trigger = True
    lines[1].valid = 0x1
    result = run(model, lines)
    assert [close.pairs[0] for close in result.closes] == [(0, 15), (16, 31)]
    assert model.read(gm.ERROR) == 0


def test_trigger_in_invalid_clock_is_ignored():
    model = configured(16, length=1)
    lines = ramp(3)
    lines[0].valid = 0
    lines[0].trigger = True
    lines[1].trigger = True
    lines[1].lane = 4
    result = run(model, lines)
    assert result.record_starts == [(1, 4)]
    assert result.closes[0].pairs[0] == (20, 35)


def test_holdoff():
    model = configured(16, length=1, count=2)
    lines = ramp(12)
    lines[0].trigger = True
    for clock in (1, 2, 3):
        lines[clock].trigger = True
    lines[6].trigger = True
    lines[6].lane = 9
    result = run(model, lines)
    assert result.record_starts == [(0, 0), (6, 9)]
    assert [close.pairs[0] for close in result.closes] == [(0, 15), (105, 120)]


def test_holdoff_edge():
    model = configured(16, length=1, count=2)
    lines = ramp(8)
    lines[0].trigger = True
    lines[4].trigger = True
    lines[4].lane = 3
    lines[5].trigger = True
    lines[5].lane = 7
    result = run(model, lines)
    assert result.record_starts == [(0, 0), (5, 7)]
    assert result.closes[1].pairs[0] == (87, 102)


def test_holdoff_counts_invalid_clocks():
    model = configured(16, length=1, count=2)
    lines = ramp(8)
    lines[0].trigger = True
    lines[2].valid = 0
    lines[5].trigger = True
    result = run(model, lines)
    assert result.record_starts == [(0, 0), (5, 0)]


def test_large_ratio_repeated_lines():
    ratio = 1 << 20
    model = configured(ratio, length=2)
    base = gm.constant_data(0x400)
    high = [row[:] for row in base]
    high[0][7] = 0xABC
    low = [row[:] for row in base]
    low[3][15] = 0x012
    clocks = ratio // 16
    lines = [Line(data=base, trigger=True, lane=8), Line(data=base, repeat=clocks - 2),
             Line(data=high), Line(data=low), Line(data=base, repeat=clocks)]
    result = run(model, lines)
    assert result.closes[0].pairs[0] == (0x400, 0xABC)
    assert result.closes[0].pairs[3] == (0x400, 0x400)
    assert result.closes[1].pairs[3] == (0x012, 0x400)
    assert result.closes[1].clock == 2 * clocks


# -----------------------------------------------------------------------------
# Envelope
# -----------------------------------------------------------------------------

def test_fold_and_saturation():
    model = configured(4, length=1, count=300, channels=0x1, stream=False)
    lines = []
    for record in range(300):
        lines.append(Line(data=gm.constant_data(0x100 + record % 7), trigger=True, lane=0))
        lines.extend(Line(data=gm.constant_data(0x100)) for _ in range(6))
    run(model, lines)
    assert model.records_done == 300
    assert model.envelope[0][0] == gm.bucket_word(0x100, 0x106, 255)
    assert model.envelope[0][1] == gm.EMPTY_BUCKET


def test_accumulation_without_clear():
    model = configured(4, length=1, channels=0x1, stream=False)
    run(model, [Line(data=gm.constant_data(0x300), trigger=True)])
    model.write(gm.CONFIG, 0x10)
    run(model, [Line(data=gm.constant_data(0x200), trigger=True)])
    assert model.envelope[0][0] == gm.bucket_word(0x200, 0x300, 2)
    model.write(gm.CONFIG, 0x11)
    run(model, [Line(data=gm.constant_data(0x200), trigger=True)])
    assert model.envelope[0][0] == gm.bucket_word(0x200, 0x200, 1)


def test_disabled_channel_envelope_is_kept():
    model = configured(4, length=1, channels=0xF, stream=False)
    run(model, [Line(data=gm.constant_data(0x300), trigger=True)])
    model.write(gm.CONFIG, 0x21)
    run(model, [Line(data=gm.constant_data(0x100), trigger=True)])
    assert model.envelope[0][0] == gm.bucket_word(0x300, 0x300, 1)
    assert model.envelope[1][0] == gm.bucket_word(0x100, 0x100, 1)


# -----------------------------------------------------------------------------
# Stream packing
# -----------------------------------------------------------------------------

def test_sixteen_pairs_fill_three_words():
    model = configured(16, length=4)
    data = [[(channel << 8) | lane for lane in range(16)] for channel in range(4)]
    lines = [Line(data=data, trigger=True)] + [Line(data=data) for _ in range(3)]
    result = run(model, lines)
    pairs = [((channel << 8) | 15) << 12 | (channel << 8) for channel in range(4)] * 4
    stream = sum(pair << (24 * index) for index, pair in enumerate(pairs))
    assert result.words == [(stream >> (128 * word)) & ((1 << 128) - 1) for word in range(3)]
    assert model.read(gm.STREAM_WORDS) == 3


def test_pad_word():
    model = configured(16, length=6, channels=0x1)
    lines = ramp(6)
    lines[0].trigger = True
    result = run(model, lines)
    pairs = [(16 * j) | ((16 * j + 15) << 12) for j in range(6)]
    assert len(result.words) == 2
    assert result.words[0] == sum(pair << (24 * j) for j, pair in enumerate(pairs[:5])) | ((pairs[5] & 0xFF) << 120)
    assert result.words[1] == pairs[5] >> 8


def test_three_channels_and_pad():
    model = configured(16, length=2, channels=0xB)
    lines = ramp(2)
    lines[0].trigger = True
    result = run(model, lines)
    assert len(result.words) == 2
    first = gm.pair_word(0, 15)
    second = gm.pair_word(16, 31)
    assert result.words[0] == first | first << 24 | first << 48 | second << 72 | second << 96 | (second & 0xFF) << 120
    assert result.words[1] == second >> 8


def test_held_words_with_ready_low():
    model = configured(16, length=1024)
    lines = ramp(1026)
    lines[0].trigger = True
    full = gm.GadwallModel()
    full.registers = dict(model.registers)
    expected = run(full, lines).words
    result = run(model, lines, held=1)
    assert result.words == expected[:259]
    assert model.read(gm.STREAM_WORDS) == 259
    assert model.read(gm.ERROR) == gm.STREAM_OVERFLOW
    assert model.read(gm.IRQ_STATUS) == gm.IRQ_RUN_DONE | gm.IRQ_ERROR | gm.IRQ_RECORD_DONE


def test_short_stream_fits_with_ready_low():
    model = configured(16, length=40)
    lines = ramp(41)
    lines[0].trigger = True
    result = run(model, lines, held=0)
    assert len(result.words) == 30
    assert model.read(gm.ERROR) == 0


def test_no_stream_below_sixteen():
    model = configured(15, length=4)
    lines = ramp(8)
    lines[0].trigger = True
    assert run(model, lines).words == []
    assert model.read(gm.STREAM_WORDS) == 0


def test_abort_discards_open_interval():
    model = configured(64, length=8, channels=0x1)
    lines = ramp(40)
    lines[0].trigger = True
    result = run(model, lines, abort_clock=10)
    assert len(result.closes) == 2
    assert model.records_done == 0
    assert len(result.words) == 1
    assert model.envelope[0][2] == gm.EMPTY_BUCKET
    assert model.read(gm.IRQ_STATUS) == gm.IRQ_RUN_DONE


# -----------------------------------------------------------------------------
# Read-back
# -----------------------------------------------------------------------------

def test_readback_order():
    model = configured(4, length=2, channels=0xF, stream=False)
    data = [[0x100 * (channel + 1) + lane for lane in range(16)] for channel in range(4)]
    run(model, [Line(data=data, trigger=True)])
    words = readback(model)
    assert len(words) == 2
    for bucket in range(2):
        for channel in range(4):
            base = 0x100 * (channel + 1) + 4 * bucket
            assert (words[bucket] >> (32 * channel)) & 0xFFFFFFFF == gm.bucket_word(base, base + 3, 1)
    assert model.read(gm.IRQ_STATUS) == gm.IRQ_RUN_DONE | gm.IRQ_READBACK_DONE | gm.IRQ_RECORD_DONE


def test_readback_three_channels_dense():
    model = configured(4, length=3, channels=0x7, stream=False)
    run(model, [Line(data=gm.constant_data(0x123), trigger=True)])
    words = readback(model)
    assert len(words) == 3
    bucket = gm.bucket_word(0x123, 0x123, 1)
    assert words[0] == words[1] == bucket | bucket << 32 | bucket << 64 | bucket << 96
    assert words[2] == bucket
    model.write(gm.RECORD_LENGTH, 1)
    assert readback(model) == [bucket | bucket << 32 | bucket << 64]


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

def test_reset_values():
    model = gm.GadwallModel()
    expected = {gm.ID: 0x47445044, gm.CONTROL: 0, gm.CONFIG: 0xF2, gm.RATIO: 16, gm.RECORD_LENGTH: 1024,
                gm.RECORD_COUNT: 1, gm.STATUS: 0, gm.ERROR: 0, gm.IRQ_STATUS: 0, gm.IRQ_ENABLE: 0,
                gm.RECORDS_DONE: 0, gm.STREAM_WORDS: 0, 0x030: 0, 0xFFC: 0}
    for address, value in expected.items():
        assert model.read(address) == value


@pytest.mark.parametrize('address, value, response', [
    (gm.RATIO, 3, gm.SLVERR), (gm.RATIO, 4, gm.OKAY), (gm.RATIO, 1 << 20, gm.OKAY),
    (gm.RATIO, (1 << 20) + 1, gm.SLVERR), (gm.RATIO, 0, gm.SLVERR),
    (gm.RECORD_LENGTH, 0, gm.SLVERR), (gm.RECORD_LENGTH, 1025, gm.SLVERR), (gm.RECORD_LENGTH, 1024, gm.OKAY),
    (gm.RECORD_COUNT, 0, gm.SLVERR), (gm.RECORD_COUNT, 65536, gm.SLVERR), (gm.RECORD_COUNT, 65535, gm.OKAY),
    (gm.CONFIG, 0x0F, gm.SLVERR), (gm.CONFIG, 0x13, gm.OKAY),
])
def test_ranges(address, value, response):
    model = gm.GadwallModel()
    before = model.read(address)
    assert model.write(address, value) == response
    assert model.read(address) == (before if response == gm.SLVERR else value)


def test_strobes_and_unlisted_bits():
    model = gm.GadwallModel()
    assert model.write(gm.RATIO, 0x0000_0300, strobe=0x2) == gm.OKAY
    assert model.read(gm.RATIO) == 0x310
    assert model.write(gm.CONFIG, 0xFFFF_FFFF) == gm.OKAY
    assert model.read(gm.CONFIG) == 0xF3
    assert model.write(gm.IRQ_ENABLE, 0xFF) == gm.OKAY
    assert model.read(gm.IRQ_ENABLE) == 0xF
    assert model.write(0x0AB, 0x1234) == gm.OKAY
    assert model.read(0x00A) == 0xF3


def test_rw1c():
    model = gm.GadwallModel()
    model.error_event(gm.VALID_MISMATCH)
    model.error_event(gm.STREAM_FLUSHED)
    model.write(gm.ERROR, gm.STREAM_FLUSHED)
    assert model.read(gm.ERROR) == gm.VALID_MISMATCH
    model.write(gm.IRQ_ENABLE, gm.IRQ_ERROR)
    assert model.irq_line()
    model.write(gm.IRQ_STATUS, 0)
    assert model.irq_line()
    model.write(gm.IRQ_STATUS, gm.IRQ_ERROR)
    assert not model.irq_line()


def test_commands_while_active():
    model = configured(16, length=1, channels=0x1)
    model.write(gm.CONTROL, gm.RUN_START)
    model.write(gm.CONTROL, gm.READBACK_START)
    assert model.active == 'run'
    model.write(gm.CONTROL, gm.ABORT | gm.RUN_START)
    assert model.active is None
    model.write(gm.CONTROL, gm.ABORT | gm.RUN_START)
    assert model.active == 'run'
    assert model.read(gm.ERROR) == gm.COMMAND_IGNORED


# -----------------------------------------------------------------------------
# Ignored commands
# -----------------------------------------------------------------------------

@pytest.mark.parametrize('first', [gm.RUN_START, gm.READBACK_START])
@pytest.mark.parametrize('second', [gm.RUN_START, gm.READBACK_START, gm.RUN_START | gm.READBACK_START])
def test_start_while_active_is_flagged(first, second):
    model = configured(16, length=1, channels=0x1)
    model.write(gm.CONTROL, first)
    active = model.active
    assert model.read(gm.ERROR) == 0 and model.read(gm.IRQ_STATUS) == 0
    model.write(gm.CONTROL, second)
    assert model.active == active
    assert model.read(gm.ERROR) == gm.COMMAND_IGNORED
    assert model.read(gm.IRQ_STATUS) == gm.IRQ_ERROR


def test_abort_with_start():
    model = configured(16, length=1, channels=0x1)
    model.write(gm.CONTROL, gm.ABORT | gm.RUN_START)
    assert model.active == 'run' and model.read(gm.ERROR) == 0
    model.write(gm.CONTROL, gm.ABORT | gm.RUN_START)
    assert model.active is None
    assert model.read(gm.ERROR) == gm.COMMAND_IGNORED
    assert model.read(gm.IRQ_STATUS) == gm.IRQ_RUN_DONE | gm.IRQ_ERROR


def test_both_starts_while_idle_start_a_run():
    model = configured(16, length=1, channels=0x1)
    model.write(gm.CONTROL, gm.RUN_START | gm.READBACK_START)
    assert model.active == 'run'
    assert model.read(gm.ERROR) == 0 and model.read(gm.IRQ_STATUS) == 0


def test_abort_alone_is_never_flagged():
    model = configured(16, length=1, channels=0x1)
    model.write(gm.CONTROL, gm.ABORT)
    model.write(gm.CONTROL, gm.RUN_START)
    model.write(gm.CONTROL, gm.ABORT)
    model.write(gm.CONTROL, gm.READBACK_START)
    model.write(gm.CONTROL, gm.ABORT)
    assert model.active is None
    assert model.read(gm.ERROR) == 0
    assert model.read(gm.IRQ_STATUS) == gm.IRQ_RUN_DONE | gm.IRQ_READBACK_DONE


def test_command_ignored_rw1c_and_strobes():
    model = configured(16, length=1, channels=0x1)
    model.write(gm.CONTROL, gm.READBACK_START)
    model.write(gm.CONTROL, gm.RUN_START)
    model.error_event(gm.VALID_MISMATCH)
    model.write(gm.ERROR, gm.COMMAND_IGNORED, strobe=0xE)
    assert model.read(gm.ERROR) == gm.COMMAND_IGNORED | gm.VALID_MISMATCH
    model.write(gm.ERROR, 0x0F)
    assert model.read(gm.ERROR) == gm.COMMAND_IGNORED
    model.write(gm.ERROR, 0xFFFF_FFFF, strobe=0x1)
    assert model.read(gm.ERROR) == 0


def test_command_ignored_raises_the_error_interrupt():
    model = configured(16, length=1, channels=0x1)
    model.write(gm.IRQ_ENABLE, gm.IRQ_MASK & ~gm.IRQ_ERROR)
    model.write(gm.CONTROL, gm.RUN_START)
    model.write(gm.CONTROL, gm.RUN_START)
    assert not model.irq_line()
    model.write(gm.IRQ_ENABLE, gm.IRQ_ERROR)
    assert model.irq_line()
    model.write(gm.ERROR, gm.COMMAND_IGNORED)
    assert model.irq_line()
    model.write(gm.IRQ_STATUS, gm.IRQ_ERROR)
    assert not model.irq_line()


def test_reset_cfg_clears_command_ignored():
    model = configured(16, length=1, channels=0x1)
    model.write(gm.CONTROL, gm.RUN_START)
    model.write(gm.CONTROL, gm.RUN_START)
    model.reset_cfg()
    assert model.read(gm.ERROR) == 0 and model.read(gm.IRQ_STATUS) == 0


# -----------------------------------------------------------------------------
# Record interrupt
# -----------------------------------------------------------------------------

def spaced_records(count, spacing=60):
    """Records of one clock at R = 4, each ending in clock spacing * k."""
    lines = []
    for record in range(count):
        lines.append(Line(data=gm.constant_data(0x100 + record), trigger=True, lane=0))
        lines.append(Line(data=gm.constant_data(0x800), repeat=spacing - 1))
    return lines


def test_record_event_per_clock():
    model = configured(4, length=1, count=3, stream=False)
    model.write(gm.CONTROL, gm.RUN_START)
    result = model.acquire(spaced_records(3), end=False)
    assert [end[0] for end in result.record_ends] == [0, 60, 120]
    assert model.read(gm.IRQ_STATUS) == 0 and model.read(gm.RECORDS_DONE) == 0
    for record, clock in enumerate((10, 70, 130)):
        model.advance(clock)
        assert model.read(gm.RECORDS_DONE) == record + 1
        assert model.read(gm.IRQ_STATUS) == gm.IRQ_RECORD_DONE
        model.write(gm.IRQ_STATUS, gm.IRQ_RECORD_DONE)
        assert model.read(gm.IRQ_STATUS) == 0
    model.end_run()
    assert model.read(gm.IRQ_STATUS) == gm.IRQ_RUN_DONE


def test_record_events_merge_in_the_sticky_bit():
    model = configured(4, length=1, count=5, stream=False)
    lines = [Line(data=gm.constant_data(0x321), trigger=True, lane=3, repeat=30)]
    result = run(model, lines)
    assert [end[0] for end in result.record_ends] == [0, 5, 10, 15, 20]
    assert model.read(gm.RECORDS_DONE) == 5
    assert model.read(gm.IRQ_STATUS) == gm.IRQ_RUN_DONE | gm.IRQ_RECORD_DONE


def test_record_event_and_clear_in_one_cycle():
    model = configured(4, length=1, count=2, stream=False)
    model.write(gm.CONTROL, gm.RUN_START)
    model.acquire(spaced_records(2), end=False)
    model.advance(10)
    model.write(gm.IRQ_STATUS, gm.IRQ_RECORD_DONE)
    model.advance(60)
    assert model.read(gm.IRQ_STATUS) == gm.IRQ_RECORD_DONE
    model.write(gm.IRQ_STATUS, gm.IRQ_RECORD_DONE)
    assert model.read(gm.IRQ_STATUS) == 0


def test_access_near_a_record_end_is_ambiguous():
    model = configured(4, length=1, count=2, stream=False)
    model.write(gm.CONTROL, gm.RUN_START)
    model.acquire(spaced_records(2), end=False)
    model.advance(60 - gm.ACCESS_CLOCKS)
    with pytest.raises(gm.Ambiguous):
        model.read(gm.IRQ_STATUS)
    with pytest.raises(gm.Ambiguous):
        model.write(gm.IRQ_STATUS, gm.IRQ_RECORD_DONE)
    model.advance(59 - gm.ACCESS_CLOCKS)
    assert model.read(gm.RECORDS_DONE) == 1
    assert model.read(gm.RATIO) == 4


def test_run_start_clears_the_count_without_an_event():
    model = configured(4, length=1, count=3, stream=False)
    run(model, spaced_records(3))
    model.write(gm.IRQ_STATUS, gm.IRQ_MASK)
    model.write(gm.CONTROL, gm.RUN_START)
    assert model.read(gm.RECORDS_DONE) == 0
    assert model.read(gm.IRQ_STATUS) == 0


def test_abort_raises_only_counted_records():
    model = configured(4, length=1, count=3, stream=False)
    lines = spaced_records(2) + [Line(data=gm.constant_data(0x800), repeat=60)]
    result = run(model, lines, abort_clock=150)
    assert result.records_done == 2 and model.read(gm.RECORDS_DONE) == 2
    assert model.read(gm.IRQ_STATUS) == gm.IRQ_RUN_DONE | gm.IRQ_RECORD_DONE


def test_reset_cfg_raises_no_record_event():
    model = configured(4, length=1, count=3, stream=False)
    run(model, spaced_records(3))
    model.reset_cfg()
    assert model.read(gm.RECORDS_DONE) == 3
    assert model.read(gm.IRQ_STATUS) == 0


def test_record_enable_drives_the_line():
    model = configured(4, length=1, count=1, stream=False)
    model.write(gm.IRQ_ENABLE, gm.IRQ_RUN_DONE)
    model.write(gm.CONTROL, gm.RUN_START)
    model.acquire(spaced_records(1), end=False)
    model.advance(10)
    assert not model.irq_line()
    model.write(gm.IRQ_ENABLE, gm.IRQ_RECORD_DONE)
    assert model.irq_line()
    model.write(gm.IRQ_STATUS, gm.IRQ_RECORD_DONE)
    assert not model.irq_line()


# -----------------------------------------------------------------------------
# Sample generator shared with the testbench
# -----------------------------------------------------------------------------

def test_sample_hash_values():
    assert [gm.sample_hash(1, 0, 0), gm.sample_hash(0x12345678, 77, 63),
            gm.sample_hash(0xFFFFFFFF, 0xFFFFFFFF, 5)] == [192, 2551, 3886]


def test_masked_line():
    line = Line(seed=3, base=10, repeat=2, keep=0x0F0, force=0x801)
    for data in line.clocks():
        assert all(value & ~0x0F1 == 0x800 and value & 1 for row in data for value in row)
