#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import shutil
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import pangolin_model as model
from pangolin_model import CONVERTERS, LIMIT_PAIRS, MASK32, Line, sat24

CASES = ROOT / "tests" / "cases"
SEED = 20261225
EVENT = model.EVENT_CYCLE

# Register access timings (idle cycles before an access takes effect, and from its
# effect to its response) at which every case is run. A read must give the same
# masked result at all of them, so no expected value rests on the AXI latency.
TIMINGS = [(6, 4), (13, 9), (31, 2), (3, 17)]

# ADDRESSES

TOP = 0x0000
CAPTURE = 0x5000


def analyzer(converter):
    return 0x1000 * (converter + 1)


A_ID = 0x000
A_CTRL = 0x004
A_CMD = 0x008
A_STATUS = 0x00C
A_WINDOW = 0x010
A_TONE_SHIFT = 0x014
A_GLITCH_THR = 0x018
A_LIMIT = 0x040
A_RESULTS = range(0x080, 0x0AC, 4)
A_MAP = 0x400
A_COEF = 0x800

T_ID = 0x000
T_CONFIG = 0x004
T_SYNC_START = 0x008
T_SCRATCH = 0x00C
T_READOUT_ROW = 0x010
T_READOUT_STATUS = 0x014
T_READOUT_DATA = 0x100

C_ID = CAPTURE + 0x000
C_CMD = CAPTURE + 0x008
C_STATUS = CAPTURE + 0x00C
C_IRQ_STATUS = CAPTURE + 0x010
C_IRQ_ENABLE = CAPTURE + 0x014
C_POST_ROWS = CAPTURE + 0x018
C_HOLDOFF = CAPTURE + 0x01C
C_SEQ_CTRL = CAPTURE + 0x020
C_TS = CAPTURE + 0x0A0
C_TS_PRESET = CAPTURE + 0x0A8
C_TS_LOAD = CAPTURE + 0x0B0
C_TRIG_ROW = CAPTURE + 0x100
C_ROWS_WRITTEN = CAPTURE + 0x104
C_LOG_MASK = CAPTURE + 0x180
C_LOG_COUNT = CAPTURE + 0x184
C_EVT_OUT_MASK = CAPTURE + 0x188
C_LOG = CAPTURE + 0x800


def stage_mask0(stage):
    return CAPTURE + 0x030 + 16 * stage


def stage_mask1(stage):
    return CAPTURE + 0x034 + 16 * stage


def stage_cfg(stage):
    return CAPTURE + 0x038 + 16 * stage


def stage_ts(stage):
    return CAPTURE + 0x080 + 8 * stage


def tone_low(converter):
    return CAPTURE + 0x0C0 + 16 * converter


def tone_high(converter):
    return CAPTURE + 0x0C4 + 16 * converter


def tone_mag(converter):
    return CAPTURE + 0x0C8 + 16 * converter


def gap_first(converter):
    return CAPTURE + 0x110 + 8 * converter


def gap_last(converter):
    return CAPTURE + 0x114 + 8 * converter


ARM = 1
DISARM = 2
FORCE_TRIGGER = 4
SNAP = 8
LOG_CLEAR = 16
SEQ_RESTART = 32


# CASE DESCRIPTION

class Case:
    def __init__(self, name):
        self.name = name
        self.pre = []
        self.lines = []
        self.post = []
        self.expect = []
        self.checks = []

    def read(self, address, mask=MASK32):
        self.expect.append(("read", address, mask))

    def write(self, address, data):
        self.expect.append(("write", address, data))

    def check(self, description, predicate):
        """A condition on the model after the post writes, so that the stimulus is known to reach its corner."""
        self.checks.append((description, predicate))


def pack(codes):
    """Line data from four lists of eight codes."""
    data = 0
    for converter, phases in enumerate(codes):
        for phase, code in enumerate(phases):
            data |= (code & 0xFFF) << (96 * converter + 12 * phase)
    return data


def line(codes, valid=0xF, ovr=0, xtrig=0):
    return Line(xtrig, valid, ovr, pack(codes))


def clip(code):
    return max(0, min(4095, code))


def coef_words(entries):
    """512 COEF words from 1,024 entries of (I, Q)."""
    packed = [(ci & 0xFF) | ((cq & 0xFF) << 8) for ci, cq in entries]
    return [packed[2 * word] | (packed[2 * word + 1] << 16) for word in range(512)]


def tone_table(tone_bin, scale=127):
    entries = []
    for index in range(1024):
        angle = 2 * math.pi * tone_bin * index / 1024
        entries.append((round(scale * math.cos(angle)), round(-scale * math.sin(angle))))
    return entries


def load_table(case, converter, words):
    base = analyzer(converter) + A_COEF
    for word, data in enumerate(words):
        case.pre.append((base + 4 * word, data))


def read_results(case, converter):
    for offset in A_RESULTS:
        case.read(analyzer(converter) + offset)


class Signal:
    """Codes, valid and over-range bits of one converter over the cycles of a stream."""

    def __init__(self, cycles, gaps=(), rng=None):
        self.cycles = cycles
        self.valid = [cycle not in gaps for cycle in range(cycles)]
        self.codes = [[2048] * 8 for _ in range(cycles)]
        self.ovr = [0] * cycles
        self.valid_cycles = [cycle for cycle in range(cycles) if self.valid[cycle]]
        if rng is not None:
            for cycle in range(cycles):
                if not self.valid[cycle]:
                    self.codes[cycle] = [rng.randrange(4096) for _ in range(8)]

    def set_samples(self, values):
        """Codes of the valid cycles from one sample sequence."""
        for index, cycle in enumerate(self.valid_cycles):
            self.codes[cycle] = values[8 * index:8 * index + 8]

def merge(signals, xtrig_cycles=()):
    lines = []
    for cycle in range(signals[0].cycles):
        valid = 0
        ovr = 0
        for converter, signal in enumerate(signals):
            valid |= signal.valid[cycle] << converter
            ovr |= signal.ovr[cycle] << (8 * converter)
        codes = [signal.codes[cycle] for signal in signals]
        lines.append(line(codes, valid, ovr, 1 if cycle in xtrig_cycles else 0))
    return lines

def integrate(length, start, kinks):
    """Samples whose second difference is zero except at the kinks (sample index: value)."""
    values = [start, start]
    for index in range(2, length):
        values.append(2 * values[-1] - values[-2] + kinks.get(index, 0))
    if min(values) < 0 or max(values) > 4095:
        raise ValueError("kinked signal leaves the code range")
    return values

def smooth(rng, cycles, gaps=(), tone_bin=5, amplitude=1500):
    """A slow tone whose second difference stays far below a threshold of 100."""
    signal = Signal(cycles, gaps, rng)
    values = []
    for index in range(8 * len(signal.valid_cycles)):
        values.append(clip(2048 + round(amplitude * math.sin(2 * math.pi * tone_bin * index / 1024)) + rng.randint(-3, 3)))
    signal.set_samples(values)
    return signal

def noise(rng, cycles, gaps=()):
    signal = Signal(cycles, gaps, rng)
    for cycle in range(cycles):
        signal.codes[cycle] = [rng.randrange(4096) for _ in range(8)]
    return signal

def tone_signals(rng, cycles, amplitudes, tone_bin=16):
    """Four signals that all carry a tone at the table's bin, with its amplitude set per window."""
    signals = []
    for converter in range(CONVERTERS):
        signal = Signal(cycles)
        values = []
        for index in range(8 * cycles):
            amplitude = amplitudes(index // 1024, converter)
            angle = 2 * math.pi * tone_bin * index / 1024 + 0.5 * converter
            values.append(clip(2048 + round(amplitude * math.cos(angle)) + rng.randint(-2, 2)))
        signal.set_samples(values)
        signals.append(signal)
    return signals

def spike(signal, cycle, phase=3, height=500):
    signal.codes[cycle] = list(signal.codes[cycle])
    signal.codes[cycle][phase] = clip(signal.codes[cycle][phase] + height)

def excursion(signal, cycle, code, phase=5):
    signal.codes[cycle] = list(signal.codes[cycle])
    signal.codes[cycle][phase] = code

def read_log(case, count):
    case.read(C_LOG_COUNT)
    for entry in range(count):
        case.read(C_LOG + 8 * entry)
        case.read(C_LOG + 8 * entry + 4)
    if count < model.LOG_ENTRIES:
        case.read(C_LOG + 8 * count)

def read_row(case, offset, skip=()):
    """READOUT_ROW write, then the twelve words of the row and READOUT_STATUS."""
    case.write(TOP + T_READOUT_ROW, offset & 0x3FF)
    for word in range(12):
        case.read(TOP + T_READOUT_DATA + 4 * word, 0 if word // 3 in skip else MASK32)
    case.read(TOP + T_READOUT_STATUS, 0x3)


# RUNNING A CASE

def run(case, spacing, lag):
    chip = model.Pangolin(spacing, lag)
    for address, data in case.pre:
        if chip.write(address, data) != model.OKAY:
            raise ValueError("%s: pre write to %04X refused" % (case.name, address))
    chip.idle(64)
    stream_start = chip.time
    chip.stream(case.lines)
    chip.idle(64)
    for address, data in case.post:
        if chip.write(address, data) != model.OKAY:
            raise ValueError("%s: post write to %04X refused" % (case.name, address))
    for description, predicate in case.checks:
        if not predicate(chip, stream_start):
            raise ValueError("%s: %s" % (case.name, description))
    results = []
    for kind, address, value in case.expect:
        if kind == "write":
            if chip.write(address, value) != model.OKAY:
                raise ValueError("%s: expect write to %04X refused" % (case.name, address))
            results.append(None)
        else:
            results.append(chip.read(address))
    return results


def build(case, folder):
    runs = [run(case, spacing, lag) for spacing, lag in TIMINGS]
    expect = []
    for index, (kind, address, value) in enumerate(case.expect):
        if kind == "write":
            expect.append("F%04X%08X%08X" % (address, value, 0))
            continue
        mask = value
        response, data = runs[0][index]
        for other in runs[1:]:
            other_response, other_data = other[index]
            if other_response != response:
                raise ValueError("%s: read %04X responds %d or %d by timing" % (case.name, address, response, other_response))
            if mask and (data is None or other_data is None or (data ^ other_data) & mask):
                raise ValueError("%s: read %04X depends on timing under mask %08X" % (case.name, address, mask))
        expect.append("%X%04X%08X%08X" % (response, address, (data or 0) & MASK32, mask))

    target = folder / case.name
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    end_write = "FFFFFFFFFFFF"
    (target / "pre.hex").write_text("".join("%04X%08X\n" % item for item in case.pre) + end_write + "\n")
    (target / "stream.hex").write_text("".join(item.hex() + "\n" for item in case.lines))
    (target / "post.hex").write_text("".join("%04X%08X\n" % item for item in case.post) + end_write + "\n")
    (target / "expect.hex").write_text("\n".join(expect + ["F" * 21]) + "\n")
    (target / "meta.hex").write_text("%X\n" % len(case.lines))
    reads = sum(1 for item in case.expect if item[0] == "read")
    return len(case.pre), len(case.lines), len(case.post), reads


def preview(case):
    """The model after the case's pre writes and stream, to size the reads of a case."""
    chip = model.Pangolin(*TIMINGS[0])
    for address, data in case.pre:
        chip.write(address, data)
    chip.idle(64)
    chip.stream(case.lines)
    chip.idle(64)
    for address, data in case.post:
        chip.write(address, data)
    return chip


# ANALYZER CASES

def analyzer_basic(rng):
    case = Case("analyzer_basic")
    tones = [(8, 1800, 0.3), (37, 900, 1.9), (100, 300, -2.4), (255, 2000, 0.7)]
    shifts = [8, 10, 4, 12]

    for converter in range(CONVERTERS):
        base = analyzer(converter)
        case.pre.append((base + A_CTRL, 1))
        case.pre.append((base + A_WINDOW, 1))
        case.pre.append((base + A_TONE_SHIFT, shifts[converter]))
        load_table(case, converter, coef_words(tone_table(tones[converter][0])))
    case.pre.append((TOP + T_SYNC_START, 1))

    # Converter 3 has gaps. Its tone follows its own valid samples, and its gap cycles carry junk.
    gaps = set(range(150, 151)) | set(range(333, 338)) | set(range(512, 529))
    index = [0] * CONVERTERS
    for cycle in range(790):
        valid = 0x7 if cycle in gaps else 0xF
        codes = []
        for converter, (tone_bin, amplitude, phase) in enumerate(tones):
            if not (valid >> converter) & 1:
                codes.append([rng.randrange(4096) for _ in range(8)])
                continue
            phases = []
            for _ in range(8):
                angle = 2 * math.pi * tone_bin * index[converter] / 1024 + phase
                noise = rng.randint(-6, 6)
                phases.append(clip(2048 + 17 * converter + round(amplitude * math.cos(angle)) + noise))
                index[converter] += 1
            codes.append(phases)
        case.lines.append(line(codes, valid))

    for converter in range(CONVERTERS):
        case.post.append((analyzer(converter) + A_CMD, 1))

    for converter in range(CONVERTERS):
        base = analyzer(converter)
        read_results(case, converter)
        case.read(base + A_STATUS)
        case.read(base + A_CTRL)
        for word in (0, 7, 8, 300, 511):
            case.read(base + A_COEF + 4 * word)
        case.read(tone_mag(converter))
    case.check("converter 3 has one window fewer", lambda chip, start: chip.analyzers[3].window.held[1] == chip.analyzers[0].window.held[1] - 1)
    return case


def analyzer_fullscale(rng):
    case = Case("analyzer_fullscale")
    shifts = [0, 3, 25, 31]
    tables = [
        [(-128, 127)] * 1024,
        [(127, -128) if index % 2 else (-128, 127) for index in range(1024)],
        [(-128, -128) if (index // 8) % 2 else (127, 127) for index in range(1024)],
        [(rng.choice((-128, 127)), rng.choice((-128, 127))) for _ in range(1024)],
    ]
    for converter in range(CONVERTERS):
        base = analyzer(converter)
        case.pre.append((base + A_CTRL, 1))
        case.pre.append((base + A_WINDOW, 2))
        case.pre.append((base + A_TONE_SHIFT, shifts[converter]))
        load_table(case, converter, coef_words(tables[converter]))
    case.pre.append((TOP + T_SYNC_START, 1))

    # Five whole windows of 256 cycles and part of a sixth
    for cycle in range(5 * 256 + 77):
        window = cycle // 256
        step = cycle % 256
        codes = []
        codes.append([0 if window % 2 == 0 else 4095] * 8)
        if window % 2:
            codes.append([4095 if step < 128 else 0] * 8)
        else:
            codes.append([4095] * 8)
        codes.append([0 if (phase + cycle) % 2 else 4095 for phase in range(8)])
        codes.append([rng.choice((rng.randrange(0, 8), rng.randrange(4088, 4096))) for _ in range(8)])
        case.lines.append(line(codes))

    for converter in range(CONVERTERS):
        case.post.append((analyzer(converter) + A_CMD, 1))
    for converter in range(CONVERTERS):
        read_results(case, converter)
        case.read(tone_mag(converter))
    case.check("sum of squares above 2^32", lambda chip, start: chip.analyzers[0].window.held[3] > 1 << 32)
    case.check("tone of converter 0 saturated", lambda chip, start: chip.capture.tone.magnitude[0] == ((((1 << 23) - 1) ** 2 + (1 << 46)) >> 16))
    return case


def events(rng):
    case = Case("events")
    cycles = 1400
    threshold = 60

    # Converter 0: kinks at every phase, exactly at the threshold, and around gaps
    gaps0 = {300, 301, 302, 400, *range(500, 510), 800}
    glitch = Signal(cycles, gaps0, rng)
    position = {cycle: 8 * index for index, cycle in enumerate(glitch.valid_cycles)}
    kinks = {}
    for phase in range(8):
        start = position[20 + 24 * phase] + phase
        kinks[start] = threshold + 1
        kinks[start + 16] = -(threshold + 1)
        start = position[32 + 24 * phase] + phase
        kinks[start] = -threshold
        kinks[start + 16] = threshold
    kinks[position[303]] = threshold + 1
    kinks[position[303] + 24] = -(threshold + 1)
    kinks[position[401] + 1] = -(threshold + 1)
    kinks[position[401] + 17] = threshold + 1
    kinks[position[499] + 7] = threshold + 1
    kinks[position[512] + 7] = -(threshold + 1)
    kinks[position[801] + 1] = -(threshold + 1)
    kinks[position[801] + 9] = threshold + 1
    kinks[position[900] + 4] = threshold + 1
    kinks[position[902] + 4] = -(threshold + 1)
    glitch.set_samples(integrate(8 * len(glitch.valid_cycles), 1500, kinks))

    # Converter 1: limit pairs with bounds rising together, and one over-range bit
    limits1 = [(500 + 100 * pair, 3000 + 100 * pair) for pair in range(LIMIT_PAIRS)]
    limit = Signal(cycles)
    excursions = {150: 500 + 100 * (LIMIT_PAIRS - 1), 160: 499 + 100 * (LIMIT_PAIRS - 1), 170: 3000, 180: 3001,
                  190: 550, 200: 3150, 202: 450, 203: 4095, 900: 450, 1000: 0}
    for cycle, code in excursions.items():
        limit.codes[cycle][cycle % 8] = code
    limit.ovr[210] = 0x80

    # Converter 2: codes of phase p in [512p, 512p + 511], over-range and junk only in its gaps
    gaps2 = {250, 251, 252, 253, 700, 1101}
    phased = Signal(cycles, gaps2, rng)
    for cycle in range(cycles):
        if phased.valid[cycle]:
            phased.codes[cycle] = [512 * phase + rng.randrange(512) for phase in range(8)]
        else:
            phased.ovr[cycle] = 0xFF

    # Converter 3: odd pairs narrow, even pairs wide, samples on the bounds, over-range at every phase
    limits3 = [(2000 - 40 * pair, 2100 + 40 * pair) if pair % 2 else (1000, 3000) for pair in range(LIMIT_PAIRS)]
    bounds = Signal(cycles)
    for cycle, code in {120: 1000, 130: 3000, 140: 2101, 1020: 1000, 1021: 3000}.items():
        bounds.codes[cycle][3] = code
    for phase in range(8):
        bounds.ovr[600 + 10 * phase] = 1 << phase
    bounds.ovr[700] = 0x01
    bounds.ovr[701] = 0x80
    bounds.ovr[900] = 0x10

    signals = [glitch, limit, phased, bounds]
    case.lines = merge(signals, xtrig_cycles={2, 904, 1300, 1301, 1303})

    for converter in range(CONVERTERS):
        case.pre.append((analyzer(converter) + A_CMD, 2))
    thresholds = [threshold, 0x1FFF, 0x1FFF, 0x1FFF]
    pairs = [[(0, 0xFFF)] * LIMIT_PAIRS, limits1, [(0, 0xFFF)] * LIMIT_PAIRS, limits3]
    for converter in range(CONVERTERS):
        base = analyzer(converter)
        case.pre.append((base + A_GLITCH_THR, thresholds[converter]))
        for pair, (low, high) in enumerate(pairs[converter]):
            case.pre.append((base + A_LIMIT + 4 * pair, low | (high << 16)))
        case.pre.append((base + A_CTRL, 2))
    case.pre.append((TOP + T_SYNC_START, 1))
    case.pre.append((C_LOG_MASK, 0x17777))
    case.pre.append((C_TS_PRESET, 0x00FFFF00))
    case.pre.append((C_TS_PRESET + 4, 0x0012))
    case.pre.append((C_TS_LOAD, 3))

    chip = preview(case)
    for converter in range(CONVERTERS):
        case.read(analyzer(converter) + A_STATUS)
    read_log(case, chip.capture.log.count)
    for converter in range(CONVERTERS):
        for word in range(128):
            case.read(analyzer(converter) + A_MAP + 4 * word)

    # MAP is read-only, so writes respond OKAY and change nothing
    chip = preview(case)
    for converter in range(CONVERTERS):
        words = [word for word in range(128) if chip.analyzers[converter].map.word(word)]
        for word in (words[0], words[-1], 127 - converter):
            case.write(analyzer(converter) + A_MAP + 4 * word, 0x5A5A0000 | word)
            case.read(analyzer(converter) + A_MAP + 4 * word)

    # W1C of single bits
    case.write(analyzer(1) + A_STATUS, 0x102)
    case.read(analyzer(1) + A_STATUS)
    case.write(analyzer(3) + A_STATUS, 0xFFFFFFFF)
    case.read(analyzer(3) + A_STATUS)

    # Map clear, then enough accesses for its 64 cycles to pass
    case.write(analyzer(0) + A_CMD, 2)
    for _ in range(40):
        case.read(analyzer(0) + A_ID)
    case.read(analyzer(0) + A_STATUS)
    for word in range(128):
        case.read(analyzer(0) + A_MAP + 4 * word)

    case.check("glitches at every phase", lambda chip, start: chip.analyzers[0].glitch_seen)
    case.check("log not full", lambda chip, start: chip.capture.log.count < model.LOG_ENTRIES)
    case.check("converter 2 clean", lambda chip, start: chip.analyzers[2].status(chip.time) == 0)
    return case


# CAPTURE CASES

def capture_log(rng):
    case = Case("capture_log")
    cycles = 1800

    # Tone present in window 2 and in window w of converter c unless (w + c) is a multiple of 3
    signals = tone_signals(rng, cycles, lambda window, converter: 0 if (window + converter) % 3 == 0 and window != 2 else 1000)

    # Every group of every converter and xtrig_in in event cycle 401, which is converter 0's tone flag
    # of window 2. Tone flags 1 to 3 follow in 402 to 404, with glitches, limits and over-range again.
    xtrig_cycles = {3, 399, 401}
    for converter, signal in enumerate(signals):
        spike(signal, 395)
        excursion(signal, 395, 50)
        signal.ovr[395] = 0x10
        spike(signal, 397)
        excursion(signal, 398, 4090)
        signal.ovr[398] = 0x01

    # One group rising in each of the consecutive event cycles 606 to 613
    spike(signals[0], 600)
    excursion(signals[1], 601, 20)
    signals[2].ovr[602] = 0x80
    spike(signals[3], 603)
    xtrig_cycles.add(601)
    excursion(signals[0], 604, 4000)
    excursion(signals[2], 604, 10)
    signals[1].ovr[605] = 0x04
    signals[3].ovr[606] = 0x02
    spike(signals[1], 607, phase=0)

    # xtrig_in pulses that fill the log, and events after it is full
    xtrig_cycles.update(range(900, 1400, 2))
    for cycle in (1500, 1600, 1700):
        spike(signals[cycle % 4], cycle)
        xtrig_cycles.add(cycle + 10)

    case.lines = merge(signals, xtrig_cycles)

    # Stage 0 completes on the first xtrig_in edge, and stage 1 then needs 8,196 event cycles with
    # over-range on converter 2, so its count passes 2^13. The tail holds that over-range.
    tail = 8260
    signals = tone_signals(rng, tail, lambda window, converter: 1000)
    signals[2].ovr = [0x01] * tail
    case.lines += merge(signals)

    for converter in range(CONVERTERS):
        base = analyzer(converter)
        case.pre.append((base + A_CTRL, 1))
        case.pre.append((base + A_TONE_SHIFT, 8))
        case.pre.append((base + A_GLITCH_THR, 100))
        case.pre.append((base + A_LIMIT, 100 | (3995 << 16)))
        load_table(case, converter, coef_words(tone_table(16)))
        case.pre.append((tone_high(converter), 0x100))
    case.pre.append((TOP + T_SYNC_START, 1))
    case.pre.append((C_LOG_MASK, 0x1FFFF))
    case.pre.append((C_TS_PRESET, (1 << 32) - 700))
    case.pre.append((C_TS_PRESET + 4, 0x7FFF))
    case.pre.append((C_TS_LOAD, 3))
    case.pre.append((C_IRQ_ENABLE, 4))
    case.pre.append((stage_cfg(0), 1 | (1 << 16)))
    case.pre.append((stage_mask1(1), 0x2))
    case.pre.append((stage_cfg(1), 8196 << 16))
    case.pre.append((C_SEQ_CTRL, 1 | (1 << 4)))
    case.post.append((C_CMD, SNAP))

    for stage in range(2):
        case.read(stage_ts(stage))
        case.read(stage_ts(stage) + 4)
    case.read(C_STATUS)
    case.read(C_IRQ_STATUS)
    read_log(case, model.LOG_ENTRIES)
    for converter in range(CONVERTERS):
        case.read(tone_mag(converter))

    case.write(C_CMD, LOG_CLEAR)
    case.read(C_LOG_COUNT)
    case.read(C_LOG)
    case.read(C_STATUS)
    case.read(C_IRQ_STATUS)
    case.write(C_IRQ_STATUS, 4)
    case.read(C_IRQ_STATUS)

    case.check("log full", lambda chip, start: chip.capture.log.count == model.LOG_ENTRIES)
    case.check("one entry with 14 groups", lambda chip, start: any(bin(entry >> 47).count("1") == 14 for entry in chip.capture.log.entries))
    case.check("one trigger, late in the tail", lambda chip, start: len(chip.capture.sequencer.triggers) == 1
               and 1800 + 8196 - 3 < chip.capture.sequencer.triggers[0] - start < 1800 + tail)
    return case


def capture_ring(rng):
    case = Case("capture_ring")
    cycles = 1700
    trigger = 1500
    post_rows = 24
    gaps2 = {1100, 1490, 1491, 1510}
    signals = [smooth(rng, cycles), noise(rng, cycles), noise(rng, cycles, gaps2), noise(rng, cycles)]
    spike(signals[0], trigger, phase=3, height=400)
    case.lines = merge(signals)

    case.pre.append((analyzer(0) + A_GLITCH_THR, 100))
    case.pre.append((C_POST_ROWS, post_rows))
    case.pre.append((stage_mask0(0), 0x1))
    case.pre.append((C_SEQ_CTRL, 1))
    case.pre.append((C_IRQ_ENABLE, 3))
    case.pre.append((C_CMD, ARM))
    case.post.append((C_CMD, SNAP))

    case.read(C_STATUS)
    case.read(C_IRQ_STATUS)
    case.read(C_ROWS_WRITTEN)
    case.read(C_TRIG_ROW, 0)
    for converter in range(CONVERTERS):
        case.read(gap_first(converter), 0x80000000)
        case.read(gap_last(converter), 0x03FF0000)

    # Row TRIG_ROW + o holds the samples at the pins in cycle trigger + 5 + o
    first = trigger + 5
    for offset in (-5, 0, -1, 1, -4, -6, post_rows, post_rows - 1, post_rows + 1, 511, -512,
                   post_rows - 511, post_rows - 512, post_rows - 510, -16, -15, -14, 5, -405, -300, 100, 0):
        cycle = first + offset
        skip = (2,) if cycle in gaps2 else ()
        read_row(case, offset, skip)

    # Refused while armed, and with no trigger row after arming
    case.write(C_CMD, ARM)
    case.read(C_STATUS, 0x7)
    read_row(case, 0)
    case.write(C_CMD, DISARM)
    case.read(C_STATUS, 0x7)
    read_row(case, -1)

    case.check("one trigger", lambda chip, start: [time - start for time in chip.capture.sequencer.triggers] == [trigger + EVENT])
    case.check("rows written saturated", lambda chip, start: chip.capture.held_rows_written == 512)
    return case


def sequencer(rng):
    case = Case("sequencer")
    cycles = 2100
    holdoff = 400
    pair = LIMIT_PAIRS - 1
    signals = [smooth(rng, cycles) for _ in range(CONVERTERS)]
    xtrig_cycles = {4, 500, 1300, 1500}

    for cycle in (100, 140, 141, 310, 700, 701, 702, 1100, 1110, 1120, 1500, 1900, 1901, 1902):
        spike(signals[0], cycle)
    spike(signals[1], 50)
    for cycle in (300, 1500, 2000):
        excursion(signals[1], cycle, 3)
    for cycle in (320, 1200, 1210, 1500):
        signals[2].ovr[cycle] = 0x20
    for cycle in (650, 1500):
        spike(signals[2], cycle)
    for cycle in (600, 1400, 1401, 1500):
        signals[3].ovr[cycle] = 0x01
    case.lines = merge(signals, xtrig_cycles)

    for converter in range(CONVERTERS):
        case.pre.append((analyzer(converter) + A_GLITCH_THR, 100))
    case.pre.append((analyzer(1) + A_LIMIT + 4 * pair, 10 | (4095 << 16)))
    case.pre.append((stage_mask0(0), 0x1))
    case.pre.append((stage_cfg(0), 3 << 16))
    case.pre.append((stage_mask0(1), 1 << (16 + 8 + pair)))
    case.pre.append((stage_mask1(1), 0x2))
    case.pre.append((stage_cfg(1), 2 << 16))
    case.pre.append((stage_cfg(2), 1 | (1 << 16)))
    case.pre.append((stage_mask1(3), 0x1 | (0x2 << 16)))
    case.pre.append((stage_cfg(3), 2 << 16))
    case.pre.append((C_HOLDOFF, holdoff))
    case.pre.append((C_SEQ_CTRL, 1 | (3 << 4)))
    case.pre.append((C_TS_PRESET, (1 << 32) - 1250))
    case.pre.append((C_TS_PRESET + 4, 0xFFFF))
    case.pre.append((C_TS_LOAD, 3))
    case.post.append((C_CMD, SNAP))

    for stage in range(4):
        case.read(stage_ts(stage))
        case.read(stage_ts(stage) + 4)
    case.read(C_STATUS)
    case.read(C_IRQ_STATUS)

    # seq_restart, then force_trigger outside and inside a holdoff
    case.write(C_CMD, SEQ_RESTART)
    case.read(C_STATUS)
    case.write(C_HOLDOFF, 0xFFFFFFFF)
    case.write(C_IRQ_STATUS, 1)
    case.read(C_IRQ_STATUS)
    case.write(C_CMD, FORCE_TRIGGER)
    case.read(C_IRQ_STATUS)
    case.read(C_STATUS, 0xFFFFFFCF)
    case.write(C_IRQ_STATUS, 1)
    case.write(C_CMD, FORCE_TRIGGER)
    case.read(C_IRQ_STATUS)
    case.read(C_HOLDOFF)

    case.check("two triggers", lambda chip, start: [time - start for time in chip.capture.sequencer.triggers] == [656, 1407])
    case.check("stage 1 at the end", lambda chip, start: chip.capture.sequencer.stage == 1)
    return case


# FURTHER CASES

def sequencer_edges(rng):
    case = Case("sequencer_edges")
    cycles = 700
    holdoff = 50
    signals = [smooth(rng, cycles) for _ in range(CONVERTERS)]

    # Stages complete in consecutive event cycles 106 to 109. A cycle with the sources of
    # stages 0 and 1 advances only stage 0. Holdoff after the trigger in event cycle 366
    # blocks 367 to 416, so the glitch in 416 is ignored and the one in 417 counts.
    glitches = {0: (100, 300, 410, 411), 1: (101, 300, 340, 420), 2: (102, 320, 350, 421), 3: (103, 330, 360, 422)}
    for converter, times in glitches.items():
        for cycle in times:
            spike(signals[converter], cycle)
    case.lines = merge(signals, {4})

    for converter in range(CONVERTERS):
        case.pre.append((analyzer(converter) + A_GLITCH_THR, 100))
    case.pre.append((stage_mask0(0), 0x1))
    case.pre.append((stage_mask0(1), 0x1 << 16))
    case.pre.append((stage_mask1(2), 0x1))
    case.pre.append((stage_mask1(3), 0x1 << 16))
    case.pre.append((C_HOLDOFF, holdoff))
    case.pre.append((C_SEQ_CTRL, 1 | (3 << 4)))
    case.pre.append((C_LOG_MASK, 0x1111))
    case.pre.append((C_TS_PRESET, (1 << 24) - 300))
    case.pre.append((C_TS_LOAD, 3))
    case.post.append((C_CMD, SNAP))

    for stage in range(4):
        case.read(stage_ts(stage))
        case.read(stage_ts(stage) + 4)
    case.read(C_STATUS)
    chip = preview(case)
    read_log(case, chip.capture.log.count)

    case.check("triggers", lambda chip, start: [time - start for time in chip.capture.sequencer.triggers] == [109, 366, 428])
    return case


def capture_ring_early(rng):
    case = Case("capture_ring_early")
    cycles = 400
    xtrig = 40
    post_rows = 100
    gaps1 = {60, 200}
    signals = [noise(rng, cycles), noise(rng, cycles, gaps1), noise(rng, cycles), noise(rng, cycles)]
    case.lines = merge(signals, {xtrig})

    case.pre.append((C_POST_ROWS, post_rows))
    case.pre.append((stage_cfg(0), 1 | (1 << 16)))
    case.pre.append((C_SEQ_CTRL, 1))
    case.pre.append((C_CMD, ARM))
    case.post.append((C_CMD, SNAP))

    case.read(C_STATUS)
    for converter in range(CONVERTERS):
        case.read(gap_first(converter), 0x80000000)
        case.read(gap_last(converter), 0x03FF0000)

    # The trigger row holds the samples of cycle xtrig + 1, and about 210 rows were written
    # since arming. Rows from before the stream hold idle samples (zero). Offset -300 assumes
    # that the arm write responded within about 190 cycles.
    for offset in (post_rows, post_rows + 1, 0, -1, -(xtrig + 1), -(xtrig + 2), -100, -300, post_rows - 512, -512):
        read_row(case, offset)

    case.check("stopped", lambda chip, start: chip.capture.ring.stopped and chip.capture.ring.written < 300)
    return case


# Exact tone sums. Samples 0 to 255 of a window weigh 1 and 256 to 511 weigh 127 in I, and
# samples 512 to 1023 do the same in Q, so any I and Q up to about 2^26 can be reached.
EXACT_TABLE = [(1 if index < 256 else 127 if index < 512 else 0, 0 if index < 512 else 1 if index < 768 else 127)
               for index in range(1024)]


def spread(rng, total, count):
    """count values in the signed sample range with the given sum, shuffled in pairs."""
    base, extra = divmod(total, count)
    values = [base + (1 if index < extra else 0) for index in range(count)]
    for index in range(0, count - 1, 2):
        first, second = values[index], values[index + 1]
        up = min(2047 - first, second + 2048, 900)
        down = min(first + 2048, 2047 - second, 900)
        step = rng.randint(-down, up)
        values[index] = first + step
        values[index + 1] = second - step
    if min(values) < -2048 or max(values) > 2047:
        raise ValueError("tone sum out of reach")
    return values


def exact_window(rng, tone_i, tone_q):
    """The 1,024 codes of one window whose I and Q sums on EXACT_TABLE are tone_i and tone_q."""
    values = []
    for target in (tone_i, tone_q):
        coarse = round(target / 127)
        values += spread(rng, target - 127 * coarse, 256) + spread(rng, coarse, 256)
    return [value + 2048 for value in values]


def bucket_pair(rng, field, low=0, high=0xFFFF):
    """tone_i and tone_q with tone_i^2 + tone_q^2 in [field * 2^16 + low, field * 2^16 + high]."""
    span = math.isqrt(field << 16)
    for _ in range(10 ** 7):
        value_i = rng.randint(-span, span)
        rest = (field << 16) + high - value_i * value_i
        if rest < 0:
            continue
        value_q = math.isqrt(rest)
        if value_q * value_q >= (field << 16) + low - value_i * value_i:
            return value_i, rng.choice((value_q, -value_q))
    raise ValueError("no tone pair in the bucket")


def coef_staging(rng):
    case = Case("coef_staging")
    table_a = coef_words(tone_table(8))
    table_b = coef_words(tone_table(8, scale=-100))
    base = analyzer(0) + A_COEF
    load_table(case, 0, table_a)

    # Row 5 is left at seven words, row 9 completes in reverse order after one word, row 12
    # and row 20 (one word twice) stay incomplete, so only row 9 changes.
    for word in range(40, 47):
        case.pre.append((base + 4 * word, table_b[word]))
    for word in (75, 79, 78, 77, 76, 74, 73, 72):
        case.pre.append((base + 4 * word, table_b[word]))
    for word in (160, 160, 161, 162, 163, 164, 165, 166):
        case.pre.append((base + 4 * word, table_b[word]))
    for word in (96, 97, 98):
        case.pre.append((base + 4 * word, table_b[word]))

    # Converters 1 to 3 carry one chosen tone_i and tone_q per window on the exact table, with
    # bounds that every window but four meets, so a magnitude that is off raises a tone flag.
    # Converter 1 sits just below a multiple of 2^16 and converter 2 exactly on one, with
    # TONE_LO = TONE_HI. Converter 3 has negative I and Q with 13 and more trailing zeros
    # under a TONE_HI of 2^24.
    windows = 24
    cycles = 128 * windows
    field1 = 0x0002D5B3
    field2 = 5 * 13 * 17 * 29 * 37 * 41
    low3, high3 = 0x100, 0x01000000
    roots = [(a, math.isqrt(field2 - a * a)) for a in range(math.isqrt(field2) + 1)]
    roots = [(a, b) for a, b in roots if a * a + b * b == field2]
    rng.shuffle(roots)
    tones = {1: [], 2: [], 3: []}
    for window in range(windows):
        if window == 2:
            tones[1].append(bucket_pair(rng, field1 + 1))
        else:
            tones[1].append(bucket_pair(rng, field1, 0xFFE0))
        if window == 3:
            tones[2].append(bucket_pair(rng, field2 - 1))
        else:
            a, b = roots[window % len(roots)]
            if window % 3:
                a, b = b, a
            tones[2].append((256 * a * rng.choice((1, -1)), 256 * b * (-1 if window % 2 else 1)))
    multiples = [(-1, 1), (-3, 4), (-5, 2), (-127, 7), (-64, 100), (-1, -1), (-85, -42), (-2, 9), (-13, -13),
                (-96, 3), (-1, 0), (-31, -64), (-7, -5), (-100, 1), (-4, -9), (-45, 77), (-17, 0), (-120, -1),
                (-9, 11), (-3, -88), (-126, 60), (-1, -2)]
    for window in range(windows):
        if window == 1:
            tones[3].append((100, -37))
        elif window == 4:
            tones[3].append((-(1 << 23) - 777, 5555))
        else:
            multiple_i, multiple_q = multiples[window % len(multiples)]
            tones[3].append((8192 * multiple_i, 8192 * multiple_q if window % 4 else rng.randint(-300000, 300000)))

    for converter in (1, 2, 3):
        load_table(case, converter, coef_words(EXACT_TABLE))
        case.pre.append((analyzer(converter) + A_CTRL, 1))
    bounds = {1: (field1, field1), 2: (field2, field2), 3: (low3, high3)}
    for converter, (low, high) in bounds.items():
        case.pre.append((tone_low(converter), low))
        case.pre.append((tone_high(converter), high))
    tone_flags = sum(0x4 << (16 * converter) for converter in (1, 2, 3))
    case.pre.append((stage_mask0(0), tone_flags & MASK32))
    case.pre.append((stage_mask1(0), tone_flags >> 32))
    case.pre.append((C_SEQ_CTRL, 1))
    case.pre.append((C_LOG_MASK, 0x8880))
    case.pre.append((C_EVT_OUT_MASK, 0x8880))
    case.pre.append((C_TS_PRESET, 0x89ABCDEF))
    case.pre.append((C_TS_PRESET + 4, 0x0123))
    case.pre.append((C_TS_LOAD, 3))
    case.pre.append((analyzer(0) + A_CTRL, 1))
    case.pre.append((TOP + T_SYNC_START, 1))

    # Converter 0 stops after 300 cycles, so its last window is the second one.
    first = Signal(cycles, range(300, cycles), rng)
    values = [clip(2048 + round(1500 * math.cos(2 * math.pi * 8 * index / 1024 + 0.2))) for index in range(2400)]
    first.set_samples(values)
    signals = [first]
    for converter in (1, 2, 3):
        signal = Signal(cycles)
        values = []
        for tone_i, tone_q in tones[converter]:
            values += exact_window(rng, tone_i, tone_q)
        signal.set_samples(values)
        signals.append(signal)
    case.lines = merge(signals, {2})
    case.post.append((analyzer(0) + A_CMD, 1))
    case.post.append((C_CMD, SNAP))

    for row in (5, 9, 12, 20):
        for word in range(8):
            case.read(base + 4 * (8 * row + word))
    read_results(case, 0)
    for converter in range(CONVERTERS):
        case.read(tone_mag(converter))
    case.read(stage_ts(0))
    case.read(stage_ts(0) + 4)
    case.read(C_STATUS)
    case.read(C_IRQ_STATUS)
    read_log(case, 4)

    def magnitudes(chip, start):
        expected = [sat24(tone_i) ** 2 + sat24(tone_q) ** 2 for tone_i, tone_q in tones[1] + tones[2] + tones[3]]
        return chip.capture.tone.magnitude[1:] == [expected[windows * k - 1] >> 16 for k in (1, 2, 3)]

    case.check("row 9 replaced", lambda chip, start: chip.analyzers[0].table.entries[16 * 9] == table_b[72] & 0xFFFF)
    case.check("four tone flags, the last in window 4", lambda chip, start: chip.capture.log.count == 4
               and [entry >> 47 for entry in chip.capture.log.entries[:4]] == [0x8000, 0x80, 0x800, 0x8000])
    case.check("exact magnitudes", magnitudes)
    return case


def registers(rng):
    case = Case("registers")
    case.lines = [Line() for _ in range(16)]

    # Reset values
    for offset in (T_ID, T_CONFIG, T_SYNC_START, T_SCRATCH, T_READOUT_ROW, T_READOUT_STATUS):
        case.read(TOP + offset)
    for converter in range(CONVERTERS):
        base = analyzer(converter)
        for offset in (A_ID, A_CTRL, A_CMD, A_STATUS, A_WINDOW, A_TONE_SHIFT, A_GLITCH_THR):
            case.read(base + offset)
        for pair in range(LIMIT_PAIRS):
            case.read(base + A_LIMIT + 4 * pair)
        for offset in A_RESULTS:
            case.read(base + offset)
    capture_offsets = [0x000, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x01C, 0x020]
    capture_offsets += [0x030 + 16 * stage + kind for stage in range(4) for kind in (0, 4, 8)]
    capture_offsets += list(range(0x080, 0x0B4, 4))
    capture_offsets += [0x0C0 + 16 * converter + kind for converter in range(4) for kind in (0, 4, 8)]
    capture_offsets += [0x100, 0x104] + list(range(0x110, 0x130, 4)) + [0x180, 0x184, 0x188]
    for offset in capture_offsets:
        case.read(CAPTURE + offset)

    # Refused accesses
    case.read(TOP + T_READOUT_DATA)
    case.read(TOP + T_READOUT_STATUS)
    case.read(C_LOG)
    unmapped = [TOP + 0x018, TOP + 0x0FC, TOP + 0x130, TOP + 0xFFC,
                analyzer(0) + 0x01C, analyzer(1) + 0x03C, analyzer(2) + 0x0AC, analyzer(3) + 0x3FC, analyzer(0) + 0x600, analyzer(3) + 0x7FC,
                CAPTURE + 0x004, CAPTURE + 0x024, CAPTURE + 0x03C, CAPTURE + 0x070, CAPTURE + 0x0B4, CAPTURE + 0x0CC,
                CAPTURE + 0x108, CAPTURE + 0x130, CAPTURE + 0x18C, CAPTURE + 0x7FC]
    unmapped += [analyzer(converter) + A_LIMIT + 4 * pair for converter in (0, 3) for pair in range(LIMIT_PAIRS, 8)]
    for address in unmapped:
        case.read(address)
    for address in (0x6000, 0x7FFC, 0x8000, 0xFFFC):
        case.read(address)

    # Writable fields
    writable = [(TOP + T_SCRATCH, MASK32), (TOP + T_READOUT_ROW, 0x3FF)]
    for converter in range(CONVERTERS):
        base = analyzer(converter)
        writable += [(base + A_WINDOW, 0xFF), (base + A_TONE_SHIFT, 0x1F), (base + A_GLITCH_THR, 0x1FFF)]
        writable += [(base + A_LIMIT + 4 * pair, 0x0FFF0FFF) for pair in range(LIMIT_PAIRS)]
    writable += [(C_IRQ_ENABLE, 0x7), (C_POST_ROWS, 0x1FF), (C_HOLDOFF, MASK32), (C_TS_PRESET, MASK32), (C_TS_PRESET + 4, 0xFFFF)]
    writable += [(stage_cfg(stage), 0xFFFF0001) for stage in range(4)]
    writable += [(tone_low(converter), MASK32) for converter in range(4)] + [(tone_high(converter), MASK32) for converter in range(4)]
    writable += [(C_LOG_MASK, 0x1FFFF), (C_EVT_OUT_MASK, 0xFFFF)]
    for pattern in (0xFFFFFFFF, 0xA5C3965A, 0):
        for address, _ in writable:
            case.write(address, pattern)
        for address, _ in writable:
            case.read(address)
        for stage in range(4):
            case.write(stage_mask0(stage), pattern)
            case.write(stage_mask1(stage), pattern)
            case.read(stage_mask0(stage), model.SOURCE_MASK)
            case.read(stage_mask1(stage), model.SOURCE_MASK)

    # Analyzer control and sequencer control, which change state
    case.write(analyzer(2) + A_CTRL, 0xFFFFFFFF)
    case.read(analyzer(2) + A_CTRL)
    case.write(analyzer(2) + A_CTRL, 0)
    case.write(C_SEQ_CTRL, 0xFFFFFFFF)
    case.read(C_SEQ_CTRL)
    case.write(C_SEQ_CTRL, 0)
    case.read(C_SEQ_CTRL)

    # Writes to read-only registers, and bits [1:0] of the address
    for address in (TOP + T_ID, TOP + T_CONFIG, analyzer(1) + A_ID, analyzer(1) + 0x084, C_ID, C_TRIG_ROW, C_LOG_COUNT, tone_mag(2)):
        case.write(address, 0x12345678)
        case.read(address)
    for converter in range(CONVERTERS):
        case.write(analyzer(converter) + A_MAP + 4 * (37 * converter), 0x12345678)
        case.write(analyzer(converter) + A_MAP + 0x1FC, 0xFFFFFFFF)
    case.write(TOP + T_SCRATCH, 0x600DF00D)
    case.read(TOP + T_SCRATCH + 3)
    case.read(TOP + T_ID + 2)

    # Timestamp load now and a pending load that is cancelled
    case.write(C_TS_PRESET, 0)
    case.write(C_TS_PRESET + 4, 0x1234)
    case.write(C_TS_LOAD, 1)
    case.write(C_CMD, SNAP)
    case.read(C_TS, 0xFFF00000)
    case.read(C_TS + 4)
    case.write(C_TS_LOAD, 3)
    case.read(C_STATUS)
    case.write(C_TS_LOAD, 0)
    case.read(C_STATUS)

    # snap before any window
    case.write(analyzer(0) + A_CMD, 1)
    for offset in A_RESULTS:
        case.read(analyzer(0) + offset)
    return case


GENERATORS = [analyzer_basic, analyzer_fullscale, events, capture_log, capture_ring, sequencer,
              sequencer_edges, capture_ring_early, coef_staging, registers]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write, all when none is given")
    parser.add_argument("--out", default=str(CASES), help="folder of the case folders")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for generator in GENERATORS:
        if arguments.names and generator.__name__ not in arguments.names:
            continue
        started = time.time()
        rng = random.Random("%d %s" % (SEED, generator.__name__))
        case = generator(rng)
        pre, lines, post, reads = build(case, folder)
        print("%-20s pre %5d  stream %5d  post %3d  reads %4d  %.1f s" % (case.name, pre, lines, post, reads, time.time() - started))


if __name__ == "__main__":
    main()
