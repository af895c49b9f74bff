#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_golden.py
# Writes the golden tables, stimulus and expected pixels
# ----------------------------------------------------------------------------

import argparse
import random
from pathlib import Path

import cce_model

SEED          = 20250611
REPOSITORY    = Path(__file__).resolve().parent.parent
GOLDEN        = REPOSITORY / "tests" / "cases" / "golden"
TRAILING_IDLE = 32


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def pack_entry(value, slope):
    return (clamp_unsigned(value) << 16) | (clamp_signed(slope) & 0xFFFF)


def clamp_unsigned(value):
    return cce_model.clamp(round(value), 0, 65535)


def clamp_signed(value):
    return cce_model.clamp(round(value), -32768, 32767)


def random_entry(rng):
    return rng.getrandbits(32)


def shaper_table(rng, gamma):
    def curve(code):
        return 65535 * (code / 4095) ** gamma

    table = []
    for entry in range(256):
        start = curve(16 * entry)
        end = curve(16 * entry + 16)
        noise = rng.randint(-6, 6) if entry >= 8 else 0
        table.append(pack_entry(start + noise, end - start + rng.randint(-3, 3)))

    # Clamp cases, away from the dark entries
    table[40] = pack_entry(180, -30000)
    table[230] = pack_entry(65400, 24000)
    for entry in rng.sample(range(16, 256), 4):
        table[entry] = random_entry(rng)
    return table


def tracking_start(entry):
    if entry < 32:
        return entry, 1
    leading = 5 + (entry - 32) // 16
    step = 1 << (leading - 4)
    return (16 + (entry - 32) % 16) * step, step


def tracking_table(rng, exponent):
    def curve(value):
        return 16383 * (value / 65535) ** exponent

    table = []
    for entry in range(208):
        start, step = tracking_start(entry)
        table.append(pack_entry(curve(start) + rng.randint(-3, 3),
                                curve(start + step) - curve(start) + rng.randint(-2, 2)))

    # Clamp cases in the upper octaves
    table[150] = pack_entry(16370, 3000)
    table[170] = pack_entry(12, -9000)
    for entry in rng.sample(range(96, 208), 3):
        table[entry] = random_entry(rng)

    # Entries 208 to 255 are never read, so fill them with noise
    table.extend(random_entry(rng) for _ in range(208, 256))
    return table


def lattice_banks(rng):
    mixing = ((0.94, 0.04, 0.02),
              (0.03, 0.95, 0.02),
              (0.02, 0.05, 0.93))
    banks = [[0] * 256 for _ in range(8)]
    nodes = [(r, g, b) for r in range(9) for g in range(9) for b in range(9)]
    for node in nodes:
        linear = [min(8192 * index, 65535) for index in node]
        if node == (0, 0, 0):
            outputs = [rng.randint(0, 6) for _ in range(3)]
        else:
            outputs = [sum(weight * value for weight, value in zip(row, linear)) + rng.randint(-500, 500)
                       for row in mixing]
        word = 0
        for output in outputs:
            word = (word << 16) | clamp_unsigned(output)
        bank = cce_model.lattice_bank(*node)
        banks[bank][cce_model.lattice_address(*node)] = word

    # Fully random nodes, away from the black corner
    for node in rng.sample([node for node in nodes if max(node) >= 3], 5):
        banks[cce_model.lattice_bank(*node)][cce_model.lattice_address(*node)] = rng.getrandbits(48)
    return banks


def make_tables(rng):
    return cce_model.Tables(
        shaper=[shaper_table(rng, gamma) for gamma in (2.2, 2.1, 2.3)],
        tracking=[tracking_table(rng, exponent) for exponent in (0.45, 0.42, 0.48)],
        lattice=lattice_banks(rng))


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def pack_pixel(red, green, blue):
    return (red << 24) | (green << 12) | blue


def random_color(rng, position):
    return pack_pixel(*(rng.randrange(4096) for _ in range(3)))


def dark_color(rng, position):
    return pack_pixel(*(rng.randrange(160) for _ in range(3)))


def extreme_color(rng, position):
    return pack_pixel(*(rng.choice((0, 4095)) for _ in range(3)))


def ramp_color(rng, position):
    level = (position * 7) % 4096
    return pack_pixel(level, (level + 1365) % 4096, (4095 - level))


def gray_ramp_color(rng, position):
    level = min(position, 4095)
    return pack_pixel(level, level, level)


class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []

    def idle(self, count):
        # Markers and data toggle while valid is low, and must be ignored
        for _ in range(count):
            self.cycles.append(cce_model.PixelEvent(0, self.rng.getrandbits(1), self.rng.getrandbits(1),
                                                    self.rng.getrandbits(36)))

    def line(self, length, color, sof=False, eol=True, gap_chance=0.0):
        for position in range(length):
            if position > 0 and self.rng.random() < gap_chance:
                self.idle(self.rng.randint(1, 5))
            last = position == length - 1
            self.cycles.append(cce_model.PixelEvent(1, int(sof and position == 0), int(eol and last),
                                                    color(self.rng, position)))


def make_stimulus(rng):
    stimulus = Stimulus(rng)

    # Frame 1: short lines around the diffusion minimum, zero blanking
    stimulus.line(1, random_color, sof=True)
    for length in (4, 8, 31, 32, 33, 200, 40):
        stimulus.line(length, random_color)

    # Frame 2: gaps, a missing eol, dark and extreme lines, ends in a sof
    stimulus.idle(7)
    stimulus.line(64, random_color, sof=True, gap_chance=0.1)
    stimulus.idle(3)
    stimulus.line(20, ramp_color, eol=False)
    stimulus.idle(2)
    stimulus.line(20, ramp_color, gap_chance=0.2)
    stimulus.line(300, dark_color, gap_chance=0.05)
    stimulus.idle(11)
    stimulus.line(300, dark_color)
    stimulus.line(64, extreme_color)
    stimulus.line(64, extreme_color, gap_chance=0.1)
    stimulus.idle(4)
    stimulus.line(50, random_color, eol=False)

    # Frame 3: long lines past the 2,048-pixel line store
    stimulus.line(2100, random_color, sof=True)
    stimulus.line(2108, gray_ramp_color, gap_chance=0.01)
    stimulus.line(40, random_color)
    stimulus.idle(20)

    # Frames 4 and 5: the frame counter wraps to 0 and 1
    stimulus.line(200, random_color, sof=True, gap_chance=0.02)
    for color in (dark_color, extreme_color, random_color, random_color):
        stimulus.line(200, color)
    stimulus.idle(9)
    stimulus.line(33, dark_color, sof=True)
    stimulus.line(32, random_color)
    stimulus.line(120, random_color)

    stimulus.idle(TRAILING_IDLE)
    return stimulus.cycles


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def encode_event(event):
    return (event.valid << 39) | (event.sof << 38) | (event.eol << 37) | event.data


def decode_event(word):
    return cce_model.PixelEvent((word >> 39) & 1, (word >> 38) & 1, (word >> 37) & 1,
                                word & ((1 << 36) - 1))


def encode_output(pixel):
    return (pixel.sof << 31) | (pixel.eol << 30) | pixel.data


def write_golden(directory, seed=SEED):
    rng = random.Random(seed)
    tables = make_tables(rng)
    events = make_stimulus(rng)
    outputs = cce_model.run(tables, events)

    directory.mkdir(parents=True, exist_ok=True)
    write_hex(directory / "shaper.hex", [entry for table in tables.shaper for entry in table], 8)
    write_hex(directory / "tracking.hex", [entry for table in tables.tracking for entry in table], 8)
    write_hex(directory / "lattice.hex", [entry for bank in tables.lattice for entry in bank], 12)
    write_hex(directory / "stimulus.hex", [encode_event(event) for event in events], 10)
    write_hex(directory / "expected.hex", [encode_output(pixel) for pixel in outputs], 8)
    write_hex(directory / "count.hex", [len(events)], 8)
    return len(events), len(outputs)


def read_golden(directory):
    shaper = read_hex(directory / "shaper.hex")
    tracking = read_hex(directory / "tracking.hex")
    lattice = read_hex(directory / "lattice.hex")
    tables = cce_model.Tables(
        shaper=[shaper[256 * k:256 * (k + 1)] for k in range(3)],
        tracking=[tracking[256 * k:256 * (k + 1)] for k in range(3)],
        lattice=[lattice[256 * k:256 * (k + 1)] for k in range(8)])
    events = [decode_event(word) for word in read_hex(directory / "stimulus.hex")]
    expected = read_hex(directory / "expected.hex")
    count = read_hex(directory / "count.hex")
    return tables, events, expected, count


def main():
    parser = argparse.ArgumentParser(description="Write the golden test case.")
    parser.add_argument("directory", nargs="?", type=Path, default=GOLDEN)
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()
    cycles, pixels = write_golden(arguments.directory, arguments.seed)
    print(f"{arguments.directory}: {cycles} stimulus cycles, {pixels} output pixels")


if __name__ == "__main__":
    main()
