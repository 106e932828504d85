import math

import pangolin_model as model
from pangolin_model import Line, MASK32, OKAY, SLVERR

ANALYZER = 0x1000
CAPTURE = 0x5000


def pack(codes):
    return sum((code & 0xFFF) << (12 * phase) for phase, code in enumerate(codes))


def load_table(chip, entries, base=ANALYZER):
    packed = [(ci & 0xFF) | ((cq & 0xFF) << 8) for ci, cq in entries]
    for word in range(512):
        chip.write(base + 0x800 + 4 * word, packed[2 * word] | (packed[2 * word + 1] << 16))


def read48(chip, address):
    low = chip.read(address)[1]
    high = chip.read(address + 4)[1]
    return model.signed(low | (high << 32), 48)


def run_window(chip, values):
    chip.write(ANALYZER + 0x004, 1)
    chip.write(0x0008, 1)
    for cycle in range(128):
        chip.cycle(Line(0, 0x1, 0, pack(values[8 * cycle:8 * cycle + 8])))
    chip.idle(32)
    chip.write(ANALYZER + 0x008, 1)


def test_tone_at_table_bin_gives_closed_form():
    # Bin 256 puts every coefficient and sample on 0 or a full value, so the sums are exact
    chip = model.Pangolin()
    entries = [(round(127 * math.cos(math.pi * index / 2)), round(-127 * math.sin(math.pi * index / 2))) for index in range(1024)]
    load_table(chip, entries)
    amplitude = 1500
    run_window(chip, [2048 + round(amplitude * math.cos(math.pi * index / 2 + math.pi / 2)) for index in range(1024)])
    assert read48(chip, ANALYZER + 0x09C) == 0
    assert read48(chip, ANALYZER + 0x0A4) == 127 * amplitude * 512


def test_tone_at_other_bin_is_near_closed_form():
    chip = model.Pangolin()
    tone_bin = 37
    phase = 0.8
    entries = [(round(127 * math.cos(2 * math.pi * tone_bin * index / 1024)),
                round(-127 * math.sin(2 * math.pi * tone_bin * index / 1024))) for index in range(1024)]
    load_table(chip, entries)
    amplitude = 1200
    run_window(chip, [2048 + round(amplitude * math.cos(2 * math.pi * tone_bin * index / 1024 + phase)) for index in range(1024)])
    scale = 127 * amplitude * 512
    assert abs(read48(chip, ANALYZER + 0x09C) - scale * math.cos(phase)) < 0.01 * scale
    assert abs(read48(chip, ANALYZER + 0x0A4) - scale * math.sin(phase)) < 0.01 * scale


def test_full_scale_sum_of_squares_crosses_2_to_32():
    chip = model.Pangolin()
    load_table(chip, [(0, 0)] * 1024)
    run_window(chip, [0] * 1024)
    assert chip.read(ANALYZER + 0x08C)[1] == 0
    assert chip.read(ANALYZER + 0x090)[1] == 1
    assert read48(chip, ANALYZER + 0x084) == -2048 * 1024
    assert chip.read(ANALYZER + 0x094)[1] == (-2048) & MASK32


def test_glitch_threshold_is_exclusive():
    chip = model.Pangolin()
    chip.write(ANALYZER + 0x018, 100)
    chip.cycle(Line(0, 0x1, 0, pack([2000] * 8)))
    chip.cycle(Line(0, 0x1, 0, pack([2100] + [2200] * 7)))
    assert chip.read(ANALYZER + 0x00C)[1] & 1 == 0
    chip.cycle(Line(0, 0x1, 0, pack([2301] + [2200] * 7)))
    assert chip.read(ANALYZER + 0x00C)[1] & 1 == 1


def test_log_stops_at_256_entries():
    chip = model.Pangolin()
    chip.write(CAPTURE + 0x180, 1 << 16)
    for _ in range(300):
        chip.cycle(Line(xtrig=1))
        chip.cycle(Line())
    chip.idle(8)
    assert chip.read(CAPTURE + 0x184) == (OKAY, 256)
    status = chip.read(CAPTURE + 0x00C)[1]
    assert status >> 16 == 256 and status & 0x8
    assert chip.read(CAPTURE + 0x010)[1] & 0x4
    assert chip.read(CAPTURE + 0x800 + 8 * 255)[0] == OKAY
    assert chip.read(CAPTURE + 0x800 + 8 * 255 + 4)[1] >> 15 == 1 << 16
    stamps = [chip.capture.log.entries[index] & model.MASK47 for index in range(256)]
    assert all(later - earlier == 2 for earlier, later in zip(stamps, stamps[1:]))
    chip.write(CAPTURE + 0x008, 16)
    assert chip.read(CAPTURE + 0x184) == (OKAY, 0)
    assert chip.read(CAPTURE + 0x800)[0] == SLVERR


def test_timestamp_wraps_at_2_to_48():
    chip = model.Pangolin(spacing=0, lag=0)
    chip.write(CAPTURE + 0x0A8, 0xFFFFFFFD)
    chip.write(CAPTURE + 0x0AC, 0xFFFF)
    chip.write(CAPTURE + 0x0B0, 1)
    chip.idle(10)
    chip.write(CAPTURE + 0x008, 8)
    assert chip.read(CAPTURE + 0x0A4)[1] == 0
    # Preset in the cycle after the write, then nine more cycles before the snap
    assert chip.read(CAPTURE + 0x0A0)[1] == 9 - 3


def test_xtrig_load_and_stage_stamp():
    chip = model.Pangolin()
    chip.write(CAPTURE + 0x038, 1 | (1 << 16))
    chip.write(CAPTURE + 0x020, 1)
    chip.write(CAPTURE + 0x0A8, 1000)
    chip.write(CAPTURE + 0x0B0, 3)
    assert chip.read(CAPTURE + 0x00C)[1] & 0x80
    chip.cycle(Line(xtrig=1))
    chip.idle(16)
    chip.write(CAPTURE + 0x008, 8)
    assert chip.read(CAPTURE + 0x080) == (OKAY, 1000 + model.XTRIG_CYCLE)
    assert chip.read(CAPTURE + 0x00C)[1] & 0x80 == 0


def test_ring_readable_rows():
    chip = model.Pangolin()
    chip.write(CAPTURE + 0x018, 3)
    chip.write(CAPTURE + 0x038, 1 | (1 << 16))
    chip.write(CAPTURE + 0x020, 1)
    chip.write(CAPTURE + 0x008, 1)
    for cycle in range(600):
        chip.cycle(Line(xtrig=1 if cycle == 550 else 0, valid=0xF, data=cycle + 1))
    chip.idle(16)
    assert chip.capture.ring.read(0) == 551 + 1
    assert chip.capture.ring.read(-1) == 550 + 1
    assert chip.capture.ring.read(3) == 554 + 1
    assert chip.capture.ring.read(4) is None
    assert chip.capture.ring.read(3 - 511) is not None
    assert chip.capture.ring.read(3 - 512) is None
    chip.write(0x0010, (-1) & 0x3FF)
    assert chip.read(0x0100) == (OKAY, 551)
    chip.write(0x0010, 4)
    assert chip.read(0x0100)[0] == SLVERR
    assert chip.read(0x0014) == (OKAY, 2)


def test_limit_pairs_follow_the_package():
    assert 2 <= model.LIMIT_PAIRS <= 8
    chip = model.Pangolin()
    assert chip.read(0x0004) == (OKAY, model.LIMIT_PAIRS)
    assert chip.read(ANALYZER + 0x040 + 4 * model.LIMIT_PAIRS)[0] == SLVERR
