import pathlib
import re

PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "pangolin_pkg.sv"


def read_limit_pairs(path=PACKAGE):
    match = re.search(r"localparam\s+int\s+LIMIT_PAIRS\s*=\s*(\d+)", path.read_text())
    return int(match.group(1))


LIMIT_PAIRS = read_limit_pairs()

CONVERTERS = 4
PHASES = 8
RING_ROWS = 512
LOG_ENTRIES = 256
MASK32 = (1 << 32) - 1
MASK47 = (1 << 47) - 1
MASK48 = (1 << 48) - 1

# Defined bits of one converter's source field, twice for a stage mask word
SOURCE_FIELD = 0x7 | (((1 << LIMIT_PAIRS) - 1) << 8)
SOURCE_MASK = SOURCE_FIELD | (SOURCE_FIELD << 16)

OKAY = 0
SLVERR = 2
DECERR = 3

# Latencies from a sample at the west pins
EVENT_CYCLE = 6          # analyzer events in the capture's input register
XTRIG_CYCLE = 2          # xtrig_in in the capture's input register
TONE_FLAG_CYCLE = 18     # tone flag of converter 0 after the window's last sample
RING_CYCLE = 3           # row write of the sample, so that the trigger row is t9 - 4
TRIGGER_ROW_DELAY = 2    # trigger register after the event cycle


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


def split48(value, sign_extend):
    value &= MASK48
    high = value >> 32
    if sign_extend and high >> 15:
        high |= 0xFFFF0000
    return value & MASK32, high


class Line:
    """One clk cycle at the west and east input pins."""

    __slots__ = ("xtrig", "valid", "ovr", "data")

    def __init__(self, xtrig=0, valid=0, ovr=0, data=0):
        self.xtrig = xtrig
        self.valid = valid
        self.ovr = ovr
        self.data = data

    def codes(self, converter):
        word = self.data >> (96 * converter)
        return [(word >> (12 * phase)) & 0xFFF for phase in range(PHASES)]

    def hex(self):
        value = (self.xtrig << 420) | (self.valid << 416) | (self.ovr << 384) | self.data
        return "%0106X" % value


IDLE = Line()


# ANALYZER UNITS

class GlitchDetector:
    def __init__(self):
        self.threshold = 0x1FFF
        self.history = []

    def judge(self, values):
        glitch = 0
        history = self.history
        for value in values:
            if len(history) == 2:
                if abs(value - 2 * history[1] + history[0]) > self.threshold:
                    glitch = 1
                history[0] = history[1]
                history[1] = value
            else:
                history.append(value)
        return glitch


class LimitPairs:
    def __init__(self):
        self.bounds = [(0, 0xFFF)] * LIMIT_PAIRS

    def judge(self, codes):
        lowest = min(codes)
        highest = max(codes)
        flags = 0
        for pair, (low, high) in enumerate(self.bounds):
            if lowest < low or highest > high:
                flags |= 1 << pair
        return flags


class CodeMap:
    def __init__(self):
        self.rows = [0] * 64
        self.enable = 0
        self.phase = 0
        self.clear_until = -1

    def update(self, time, codes):
        if self.enable and time >= self.clear_until:
            code = codes[self.phase]
            self.rows[code >> 6] |= 1 << (code & 63)
        self.phase = (self.phase + 1) % PHASES

    def clear(self, time):
        if self.busy(time):
            return
        self.rows = [0] * 64
        self.clear_until = time + 64

    def busy(self, time):
        return 1 if time < self.clear_until else 0

    def word(self, index):
        return (self.rows[index >> 1] >> (32 * (index & 1))) & MASK32


class CoefTable:
    """1,024 entries of (I, Q), written a row of eight words at a time through a staging register."""

    def __init__(self):
        self.entries = [None] * 1024
        self.staging_row = None
        self.staging = {}

    def write(self, word, data):
        row = word >> 3
        if row != self.staging_row:
            self.staging_row = row
            self.staging = {}
        self.staging[word & 7] = data
        if len(self.staging) == 8:
            for slot, value in self.staging.items():
                entry = 16 * row + 2 * slot
                self.entries[entry] = value & 0xFFFF
                self.entries[entry + 1] = value >> 16
            self.staging_row = None
            self.staging = {}

    def read(self, word):
        low = self.entries[2 * word]
        high = self.entries[2 * word + 1]
        if low is None or high is None:
            return None
        return low | (high << 16)


class Statistics:
    def __init__(self):
        self.total = 0
        self.squares = 0
        self.minimum = None
        self.maximum = None

    def add(self, values):
        self.total += sum(values)
        self.squares += sum(value * value for value in values)
        lowest = min(values)
        highest = max(values)
        if self.minimum is None or lowest < self.minimum:
            self.minimum = lowest
        if self.maximum is None or highest > self.maximum:
            self.maximum = highest


class ToneCorrelator:
    def __init__(self, table):
        self.table = table
        self.sum_i = 0
        self.sum_q = 0
        self.unknown = False

    def add(self, cycle, values):
        entries = self.table.entries
        base = 8 * (cycle % 128)
        for phase, value in enumerate(values):
            entry = entries[base + phase]
            if entry is None:
                self.unknown = True
                continue
            coef_i = entry & 0xFF
            coef_q = entry >> 8
            self.sum_i += value * (coef_i - 256 if coef_i & 0x80 else coef_i)
            self.sum_q += value * (coef_q - 256 if coef_q & 0x80 else coef_q)


class Window:
    """Window counter with the statistics and the correlator it closes, and the result sets."""

    EMPTY = (0, 0, 0, 0, 0, 0, 0, 0)

    def __init__(self, table):
        self.table = table
        self.length_setting = 1
        self.shift_setting = 0
        self.active = 0
        self.number = 0
        self.latest = None
        self.held = self.EMPTY
        self._restart()

    def _restart(self):
        self.length = 128 * max(1, self.length_setting)
        self.shift = min(24, self.shift_setting)
        self.cycle = 0
        self.statistics = Statistics()
        self.correlator = ToneCorrelator(self.table)

    def sync_start(self, run):
        self.number = 0
        self.latest = None
        self.active = run
        self._restart()

    def add(self, values):
        """One valid cycle while active. Returns (tone_i, tone_q) at the window end, else None."""
        self.statistics.add(values)
        self.correlator.add(self.cycle, values)
        self.cycle += 1
        if self.cycle < self.length:
            return None

        statistics = self.statistics
        correlator = self.correlator
        if correlator.unknown:
            sum_i = sum_q = None
            tone = (None, None)
        else:
            sum_i = correlator.sum_i
            sum_q = correlator.sum_q
            tone = (sat24(sum_i >> self.shift), sat24(sum_q >> self.shift))
        self.latest = (self.number, statistics.total, statistics.squares, statistics.minimum, statistics.maximum, sum_i, sum_q)
        self.number = (self.number + 1) & 0xFFFF
        self._restart()
        return tone

    def snap(self):
        self.held = self.EMPTY if self.latest is None else (1,) + self.latest

    def read_held(self, offset):
        ended, number, total, squares, minimum, maximum, sum_i, sum_q = self.held
        if offset == 0x080:
            return number | (ended << 31)
        if offset in (0x084, 0x088):
            return split48(total, True)[(offset - 0x084) >> 2]
        if offset in (0x08C, 0x090):
            return split48(squares, False)[(offset - 0x08C) >> 2]
        if offset == 0x094:
            return minimum & MASK32
        if offset == 0x098:
            return maximum & MASK32
        value = sum_i if offset in (0x09C, 0x0A0) else sum_q
        if value is None:
            return None
        return split48(value, True)[((offset - 0x09C) >> 2) & 1]


# ANALYZER

class Analyzer:
    def __init__(self, index):
        self.index = index
        self.table = CoefTable()
        self.map = CodeMap()
        self.reset()

    def reset(self):
        self.run = 0
        self.glitch = GlitchDetector()
        self.limits = LimitPairs()
        self.window = Window(self.table)
        self.map.enable = 0
        self.map.phase = 0
        self.map.clear_until = -1
        self.glitch_seen = 0
        self.ovr_seen = 0
        self.limit_seen = 0

    def sample(self, time, codes, ovr):
        """One valid cycle. Returns (glitch, limit bits, ovr, tone), tone None or (tone_i, tone_q)."""
        values = [code - 2048 for code in codes]
        glitch = self.glitch.judge(values)
        limit = self.limits.judge(codes)
        ovr_event = 1 if ovr else 0
        self.glitch_seen |= glitch
        self.ovr_seen |= ovr_event
        self.limit_seen |= limit
        self.map.update(time, codes)
        tone = self.window.add(values) if self.window.active else None
        return glitch, limit, ovr_event, tone

    def sync_start(self):
        self.map.phase = 0
        self.window.sync_start(self.run)

    def status(self, time):
        return (self.glitch_seen | (self.ovr_seen << 1) | (self.map.busy(time) << 2)
                | (self.window.active << 3) | (self.limit_seen << 8))

    # Registers

    def read(self, offset, time):
        if offset == 0x000:
            return OKAY, 0x414E0000 | LIMIT_PAIRS
        if offset == 0x004:
            return OKAY, self.run | (self.map.enable << 1)
        if offset == 0x008:
            return OKAY, 0
        if offset == 0x00C:
            return OKAY, self.status(time)
        if offset == 0x010:
            return OKAY, self.window.length_setting
        if offset == 0x014:
            return OKAY, self.window.shift_setting
        if offset == 0x018:
            return OKAY, self.glitch.threshold
        if 0x040 <= offset < 0x040 + 4 * LIMIT_PAIRS:
            low, high = self.limits.bounds[(offset - 0x040) >> 2]
            return OKAY, low | (high << 16)
        if 0x080 <= offset <= 0x0A8:
            return OKAY, self.window.read_held(offset)
        if 0x400 <= offset <= 0x5FC:
            return OKAY, self.map.word((offset - 0x400) >> 2)
        if 0x800 <= offset <= 0xFFC:
            return OKAY, self.table.read((offset - 0x800) >> 2)
        return SLVERR, 0

    def write(self, offset, data, time):
        if offset == 0x000 or 0x080 <= offset <= 0x0A8 or 0x400 <= offset <= 0x5FC:
            return OKAY
        if offset == 0x004:
            self.run = data & 1
            self.map.enable = (data >> 1) & 1
            if not self.run:
                self.window.active = 0
            return OKAY
        if offset == 0x008:
            if data & 1:
                self.window.snap()
            if data & 2:
                self.map.clear(time)
            return OKAY
        if offset == 0x00C:
            self.glitch_seen &= ~data & 1
            self.ovr_seen &= ~(data >> 1) & 1
            self.limit_seen &= ~(data >> 8) & 0xFF
            return OKAY
        if offset == 0x010:
            self.window.length_setting = data & 0xFF
            return OKAY
        if offset == 0x014:
            self.window.shift_setting = data & 0x1F
            return OKAY
        if offset == 0x018:
            self.glitch.threshold = data & 0x1FFF
            return OKAY
        if 0x040 <= offset < 0x040 + 4 * LIMIT_PAIRS:
            self.limits.bounds[(offset - 0x040) >> 2] = (data & 0xFFF, (data >> 16) & 0xFFF)
            return OKAY
        if 0x800 <= offset <= 0xFFC:
            self.table.write((offset - 0x800) >> 2, data)
            return OKAY
        return SLVERR


# CAPTURE UNITS

class Timestamp:
    def __init__(self):
        self.value = 0
        self.preset = 0
        self.pending = 0
        self.next = None
        self.xtrig_previous = 0

    def now(self, xtrig):
        """Counter value in this cycle, after a mode 3 load on a rising edge of xtrig_in."""
        if self.pending == 3 and xtrig and not self.xtrig_previous:
            self.value = (self.preset + XTRIG_CYCLE) & MASK48
            self.pending = 0
        self.xtrig_previous = xtrig
        return self.value

    def load(self, mode):
        if mode == 1:
            self.pending = 0
            self.next = self.preset
        else:
            self.pending = mode

    def trigger(self):
        # tb_trig is at the pin three cycles after the trigger's event cycle
        if self.pending == 2:
            self.pending = 0
            self.next = (self.preset - 2) & MASK48

    def advance(self):
        if self.next is not None:
            self.value = self.next
            self.next = None
        else:
            self.value = (self.value + 1) & MASK48


class ToneCheck:
    def __init__(self):
        self.low = [0] * CONVERTERS
        self.high = [MASK32] * CONVERTERS
        self.magnitude = [0] * CONVERTERS

    def judge(self, converter, tone):
        tone_i, tone_q = tone
        if tone_i is None:
            self.magnitude[converter] = None
            if self.low[converter] or self.high[converter] != MASK32:
                raise ValueError("tone flag depends on an unwritten coefficient")
            return 0
        magnitude = (tone_i * tone_i + tone_q * tone_q) >> 16
        self.magnitude[converter] = magnitude
        return 1 if magnitude < self.low[converter] or magnitude > self.high[converter] else 0


class Sequencer:
    def __init__(self):
        self.enable = 0
        self.last_stage = 0
        self.masks = [0] * 4
        self.xtrig = [0] * 4
        self.match_setting = [1] * 4
        self.holdoff = 0
        self.stage = 0
        self.count = 0
        self.holdoff_left = 0
        self.stamps = [0] * 4
        self.force = 0
        self.triggers = []

    def restart(self):
        self.stage = 0
        self.count = 0

    def step(self, time, sources, xtrig, ts):
        """One event cycle. Returns 1 when the trigger fires."""
        blocked = self.holdoff_left > 0
        fire = 0
        if self.force:
            self.force = 0
            fire = 0 if blocked else 1
        if self.enable and not blocked:
            stage = self.stage
            if (sources & self.masks[stage]) or (xtrig and self.xtrig[stage]):
                self.count += 1
                if self.count >= max(1, self.match_setting[stage]):
                    self.count = 0
                    self.stamps[stage] = ts
                    if stage >= self.last_stage:
                        self.stage = 0
                        fire = 1
                    else:
                        self.stage = stage + 1
        if blocked:
            self.holdoff_left -= 1
        if fire:
            self.triggers.append(time)
            self.holdoff_left = self.holdoff
        return fire


class Ring:
    def __init__(self):
        self.rows = [0] * RING_ROWS
        self.write_row = 0
        self.post_rows = 256
        self.armed = 0
        self.stopped = 0
        self.clear_records()

    def clear_records(self):
        self.written = 0
        self.trigger_cycle = None
        self.trigger_recorded = 0
        self.trigger_row = 0
        self.after = 0
        self.gap_flag = [0] * CONVERTERS
        self.gap_first = [0] * CONVERTERS
        self.gap_last = [0] * CONVERTERS
        self.gap_after = [0] * CONVERTERS

    skip_trigger = False

    def arm(self):
        self.armed = 1
        self.stopped = 0
        self.clear_records()

    def disarm(self):
        self.armed = 0
        self.trigger_cycle = None

    def trigger(self, time):
        if self.skip_trigger:
            self.skip_trigger = False
            return
        if self.armed and not self.trigger_recorded and self.trigger_cycle is None:
            self.trigger_cycle = time + TRIGGER_ROW_DELAY

    def write(self, time, line):
        """One row while armed. Returns 1 when the ring stops after its post-trigger rows."""
        row = self.write_row
        self.rows[row] = line.data
        self.written = min(RING_ROWS, self.written + 1)
        if time == self.trigger_cycle:
            self.trigger_cycle = None
            self.trigger_recorded = 1
            self.trigger_row = row
            self.after = 0
        elif self.trigger_recorded:
            self.after += 1
        for converter in range(CONVERTERS):
            if not (line.valid >> converter) & 1:
                if not self.gap_flag[converter]:
                    self.gap_flag[converter] = 1
                    self.gap_first[converter] = row
                self.gap_last[converter] = row
                self.gap_after[converter] = 0
            elif self.gap_flag[converter]:
                self.gap_after[converter] = min(RING_ROWS, self.gap_after[converter] + 1)
        self.write_row = (row + 1) % RING_ROWS
        if self.trigger_recorded and self.after == self.post_rows:
            self.armed = 0
            self.stopped = 1
            return 1
        return 0

    def read(self, offset):
        """Row at a signed offset from the trigger row, or None when refused."""
        if self.armed or not self.trigger_recorded:
            return None
        age = self.after - offset
        if age < 0 or age > self.written - 1:
            return None
        return self.rows[(self.trigger_row + offset) % RING_ROWS]


class EventLog:
    def __init__(self):
        self.entries = [0] * LOG_ENTRIES
        self.count = 0
        self.mask = 0
        self.previous = 0

    def step(self, groups, ts):
        """One event cycle. Returns 1 when this entry fills the log."""
        rose = groups & ~self.previous & self.mask
        self.previous = groups
        if not rose or self.count == LOG_ENTRIES:
            return 0
        self.entries[self.count] = (ts & MASK47) | (rose << 47)
        self.count += 1
        return 1 if self.count == LOG_ENTRIES else 0

    def full(self):
        return 1 if self.count == LOG_ENTRIES else 0


# CAPTURE

class Capture:
    def __init__(self):
        self.ring = Ring()
        self.log = EventLog()
        self.reset()

    def reset(self):
        self.timestamp = Timestamp()
        self.tone = ToneCheck()
        self.sequencer = Sequencer()
        self.ring.post_rows = 256
        self.ring.armed = 0
        self.ring.stopped = 0
        self.ring.clear_records()
        self.log.count = 0
        self.log.mask = 0
        self.log.previous = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.evt_out_mask = 0
        self.held_ts = 0
        self.held_stamps = [0] * 4
        self.held_trigger_row = 0
        self.held_rows_written = 0
        self.held_gap_first = [0] * CONVERTERS
        self.held_gap_last = [0] * CONVERTERS

    def step(self, time, events, xtrig, tones, row_line):
        """One clk cycle. events: per converter (glitch, limit, ovr) in their event cycle,
        tones: per converter None or (tone_i, tone_q) judged in this cycle, row_line: the
        Line that the ring writes in this cycle while armed."""
        ts = self.timestamp.now(xtrig)

        flags = [0] * CONVERTERS
        for converter, tone in enumerate(tones):
            if tone is not None:
                flags[converter] = self.tone.judge(converter, tone)

        # sources and groups
        sources = 0
        groups = xtrig << 16
        for converter in range(CONVERTERS):
            glitch, limit, ovr = events[converter]
            flag = flags[converter]
            sources |= (glitch | (ovr << 1) | (flag << 2) | (limit << 8)) << (16 * converter)
            groups |= (glitch | ((1 if limit else 0) << 1) | (ovr << 2) | (flag << 3)) << (4 * converter)

        if self.sequencer.step(time, sources, xtrig, ts):
            self.irq_status |= 1
            self.ring.trigger(time)
            self.timestamp.trigger()
        self.ring.skip_trigger = False

        if self.log.step(groups, ts):
            self.irq_status |= 4

        if self.ring.armed and self.ring.write(time, row_line):
            self.irq_status |= 2

        self.timestamp.advance()

    def snap(self):
        ring = self.ring
        self.held_ts = self.timestamp.value
        self.held_stamps = list(self.sequencer.stamps)
        self.held_trigger_row = ring.trigger_row
        self.held_rows_written = ring.written
        self.held_gap_first = [(flag << 31) | row for flag, row in zip(ring.gap_flag, ring.gap_first)]
        self.held_gap_last = [row | (after << 16) for row, after in zip(ring.gap_last, ring.gap_after)]

    def status(self):
        sequencer = self.sequencer
        return (self.ring.armed | (self.ring.trigger_recorded << 1) | (self.ring.stopped << 2)
                | (self.log.full() << 3) | (sequencer.stage << 4)
                | ((1 if sequencer.holdoff_left else 0) << 6) | ((1 if self.timestamp.pending else 0) << 7)
                | (self.log.count << 16))

    @property
    def irq(self):
        return 1 if self.irq_status & self.irq_enable else 0

    # Registers

    def read(self, offset):
        sequencer = self.sequencer
        if offset == 0x000:
            return OKAY, 0x43410000
        if offset in (0x008, 0x0B0):
            return OKAY, 0
        if offset == 0x00C:
            return OKAY, self.status()
        if offset == 0x010:
            return OKAY, self.irq_status
        if offset == 0x014:
            return OKAY, self.irq_enable
        if offset == 0x018:
            return OKAY, self.ring.post_rows
        if offset == 0x01C:
            return OKAY, sequencer.holdoff
        if offset == 0x020:
            return OKAY, sequencer.enable | (sequencer.last_stage << 4)
        if 0x030 <= offset < 0x070 and (offset & 0xF) != 0xC:
            stage = (offset - 0x030) >> 4
            kind = (offset & 0xF) >> 2
            if kind == 2:
                return OKAY, sequencer.xtrig[stage] | (sequencer.match_setting[stage] << 16)
            return OKAY, (sequencer.masks[stage] >> (32 * kind)) & MASK32
        if 0x080 <= offset <= 0x09C:
            return OKAY, split48(self.held_stamps[(offset - 0x080) >> 3], False)[(offset >> 2) & 1]
        if offset in (0x0A0, 0x0A4):
            return OKAY, split48(self.held_ts, False)[(offset >> 2) & 1]
        if offset == 0x0A8:
            return OKAY, self.timestamp.preset & MASK32
        if offset == 0x0AC:
            return OKAY, self.timestamp.preset >> 32
        if 0x0C0 <= offset < 0x100 and (offset & 0xF) != 0xC:
            converter = (offset - 0x0C0) >> 4
            kind = (offset & 0xF) >> 2
            return OKAY, (self.tone.low, self.tone.high, self.tone.magnitude)[kind][converter]
        if offset == 0x100:
            return OKAY, self.held_trigger_row
        if offset == 0x104:
            return OKAY, self.held_rows_written
        if 0x110 <= offset <= 0x12C:
            converter = (offset - 0x110) >> 3
            return OKAY, (self.held_gap_last if offset & 4 else self.held_gap_first)[converter]
        if offset == 0x180:
            return OKAY, self.log.mask
        if offset == 0x184:
            return OKAY, self.log.count
        if offset == 0x188:
            return OKAY, self.evt_out_mask
        if 0x800 <= offset <= 0xFFC:
            entry = (offset - 0x800) >> 3
            if entry >= self.log.count:
                return SLVERR, 0
            return OKAY, (self.log.entries[entry] >> (32 * ((offset >> 2) & 1))) & MASK32
        return SLVERR, 0

    def write(self, offset, data):
        sequencer = self.sequencer
        timestamp = self.timestamp
        if offset in (0x000, 0x00C, 0x100, 0x104, 0x184) or 0x080 <= offset <= 0x0A4:
            return OKAY
        if (0x0C8 <= offset <= 0x0F8 and (offset & 0xF) == 0x8) or 0x110 <= offset <= 0x12C or 0x800 <= offset <= 0xFFC:
            return OKAY
        if offset == 0x008:
            self._command(data)
            return OKAY
        if offset == 0x010:
            self.irq_status &= ~data & 7
            return OKAY
        if offset == 0x014:
            self.irq_enable = data & 7
            return OKAY
        if offset == 0x018:
            self.ring.post_rows = data & 0x1FF
            return OKAY
        if offset == 0x01C:
            sequencer.holdoff = data & MASK32
            return OKAY
        if offset == 0x020:
            sequencer.enable = data & 1
            sequencer.last_stage = (data >> 4) & 3
            if not sequencer.enable:
                sequencer.restart()
            return OKAY
        if 0x030 <= offset < 0x070 and (offset & 0xF) != 0xC:
            stage = (offset - 0x030) >> 4
            kind = (offset & 0xF) >> 2
            if kind == 2:
                sequencer.xtrig[stage] = data & 1
                sequencer.match_setting[stage] = data >> 16
            else:
                shift = 32 * kind
                kept = sequencer.masks[stage] & ~(MASK32 << shift)
                sequencer.masks[stage] = kept | ((data & SOURCE_MASK) << shift)
            return OKAY
        if offset == 0x0A8:
            timestamp.preset = (timestamp.preset & ~MASK32) | data
            return OKAY
        if offset == 0x0AC:
            timestamp.preset = (timestamp.preset & MASK32) | ((data & 0xFFFF) << 32)
            return OKAY
        if offset == 0x0B0:
            timestamp.load(data & 3)
            return OKAY
        if 0x0C0 <= offset < 0x100 and (offset & 0xF) in (0x0, 0x4):
            converter = (offset - 0x0C0) >> 4
            (self.tone.high if offset & 4 else self.tone.low)[converter] = data
            return OKAY
        if offset == 0x180:
            self.log.mask = data & 0x1FFFF
            return OKAY
        if offset == 0x188:
            self.evt_out_mask = data & 0xFFFF
            return OKAY
        return SLVERR

    def _command(self, data):
        if data & 2:
            self.ring.disarm()
        if data & 1:
            self.ring.arm()
        if data & 4:
            self.sequencer.force = 1
            # the ring writes its first row in the cycle after arming, so a
            # trigger forced by the arming write has no row to record
            self.ring.skip_trigger = bool(data & 1)
        if data & 8:
            self.snap()
        if data & 16:
            self.log.count = 0
        if data & 32:
            self.sequencer.restart()


# TOP

class Pangolin:
    """The block at its pins: four analyzers, the capture and the top's registers.

    spacing and lag set the idle cycles before each register access takes effect and
    between its effect and its response, so that a case can be run at several AXI
    timings and every result that depends on them found."""

    def __init__(self, spacing=6, lag=4):
        self.spacing = spacing
        self.lag = lag
        self.time = 0
        self.analyzers = [Analyzer(index) for index in range(CONVERTERS)]
        self.capture = Capture()
        self.scratch = 0
        self.readout_row = 0
        self.buffer_offset = None
        self.buffer_data = None
        self.fetch_failed = 0
        self.events = {}
        self.tones = {}
        self.rows = {}
        self.xtrigs = {}

    # Cycles

    def cycle(self, line):
        time = self.time
        if line.valid:
            for converter, analyzer in enumerate(self.analyzers):
                if not (line.valid >> converter) & 1:
                    continue
                ovr = (line.ovr >> (8 * converter)) & 0xFF
                glitch, limit, ovr_event, tone = analyzer.sample(time, line.codes(converter), ovr)
                if glitch or limit or ovr_event:
                    slot = self.events.setdefault(time + EVENT_CYCLE, [(0, 0, 0)] * CONVERTERS)
                    slot[converter] = (glitch, limit, ovr_event)
                if tone is not None:
                    slot = self.tones.setdefault(time + TONE_FLAG_CYCLE + converter, [None] * CONVERTERS)
                    slot[converter] = tone
        if line.xtrig:
            self.xtrigs[time + XTRIG_CYCLE] = 1
        if line is not IDLE:
            self.rows[time + RING_CYCLE] = line

        events = self.events.pop(time, NO_EVENTS)
        tones = self.tones.pop(time, NO_TONES)
        xtrig = self.xtrigs.pop(time, 0)
        row_line = self.rows.pop(time, IDLE)
        self.capture.step(time, events, xtrig, tones, row_line)
        self.time = time + 1

    def idle(self, cycles):
        for _ in range(cycles):
            self.cycle(IDLE)

    def stream(self, lines):
        for line in lines:
            self.cycle(line)

    # Register accesses

    def access(self, address, write, data=0):
        self.idle(self.spacing)
        if write:
            result = (self._write(address, data & MASK32), 0)
        else:
            result = self._read(address)
            if result[0] != OKAY:
                result = (result[0], 0)
        self.idle(self.lag)
        return result

    def write(self, address, data):
        return self.access(address, True, data)[0]

    def read(self, address):
        return self.access(address, False)

    def _write(self, address, data):
        region = (address >> 12) & 0xF
        offset = address & 0xFFC
        if region == 0:
            return self._top_write(offset, data)
        if region <= 4:
            return self.analyzers[region - 1].write(offset, data, self.time)
        if region == 5:
            self.buffer_offset = None
            return self.capture.write(offset, data)
        return DECERR

    def _read(self, address):
        region = (address >> 12) & 0xF
        offset = address & 0xFFC
        if region == 0:
            return self._top_read(offset)
        if region <= 4:
            return self.analyzers[region - 1].read(offset, self.time)
        if region == 5:
            return self.capture.read(offset)
        return DECERR, 0

    def _top_write(self, offset, data):
        if offset in (0x000, 0x004, 0x014) or 0x100 <= offset <= 0x12C:
            return OKAY
        if offset == 0x008:
            if data & 1:
                for analyzer in self.analyzers:
                    analyzer.sync_start()
            return OKAY
        if offset == 0x00C:
            self.scratch = data
            return OKAY
        if offset == 0x010:
            self.readout_row = data & 0x3FF
            self.buffer_offset = None
            return OKAY
        return SLVERR

    def _top_read(self, offset):
        if offset == 0x000:
            return OKAY, 0x50414E47
        if offset == 0x004:
            return OKAY, LIMIT_PAIRS
        if offset == 0x008:
            return OKAY, 0
        if offset == 0x00C:
            return OKAY, self.scratch
        if offset == 0x010:
            return OKAY, self.readout_row
        if offset == 0x014:
            holds = 1 if self.buffer_offset is not None and self.buffer_data is not None else 0
            return OKAY, holds | (self.fetch_failed << 1)
        if 0x100 <= offset <= 0x12C:
            return self._readout((offset - 0x100) >> 2)
        return SLVERR, 0

    def _readout(self, word):
        # A refused row stays refused until the buffer is emptied
        row_offset = signed(self.readout_row, 10)
        if self.buffer_offset != row_offset:
            self.buffer_offset = row_offset
            self.buffer_data = self.capture.ring.read(row_offset)
            self.fetch_failed = 1 if self.buffer_data is None else 0
        if self.buffer_data is None:
            return SLVERR, 0
        return OKAY, (self.buffer_data >> (32 * word)) & MASK32


NO_EVENTS = [(0, 0, 0)] * CONVERTERS
NO_TONES = [None] * CONVERTERS
