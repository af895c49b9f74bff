# ----------------------------------------------------------------------------
# test_model.py
# Hand-computed checks of the pixel path model
# ----------------------------------------------------------------------------

import random

import pytest

import cce_model as model
import make_golden
from cce_model import PixelEvent


# ----------------------------------------------------------------------------
# Table builders
# ----------------------------------------------------------------------------

def identity_shaper():
    return [(256 * entry << 16) | 256 for entry in range(256)]


def identity_lattice():
    banks = [[0] * 256 for _ in range(8)]
    for r in range(9):
        for g in range(9):
            for b in range(9):
                word = 0
                for index in (r, g, b):
                    word = (word << 16) | min(8192 * index, 65535)
                banks[model.lattice_bank(r, g, b)][model.lattice_address(r, g, b)] = word
    return banks


def constant_tracking(value):
    return [value << 16] * 256


def make_tables(tracking_value=100):
    return model.Tables(shaper=[identity_shaper()] * 3,
                        tracking=[constant_tracking(tracking_value)] * 3,
                        lattice=identity_lattice())


def gray(code):
    return (code << 24) | (code << 12) | code


def gray_output(level):
    return (level << 20) | (level << 10) | level


def line_events(length, sof=False, eol=True, code=0x800):
    return [PixelEvent(1, int(sof and position == 0), int(eol and position == length - 1), gray(code))
            for position in range(length)]


# ----------------------------------------------------------------------------
# Shaper
# ----------------------------------------------------------------------------

def test_shaper_interpolation_and_clamp():
    table = [0] * 256
    table[1] = (1000 << 16) | (-40 & 0xFFFF)
    table[2] = (10 << 16) | (-400 & 0xFFFF)
    table[3] = (65500 << 16) | 1000
    table[4] = (300 << 16) | 1
    table[5] = (300 << 16) | 0xFFFF

    assert model.shaper(table, 0x010) == 1000
    assert model.shaper(table, 0x013) == 993
    assert model.shaper(table, 0x01F) == 963
    assert model.shaper(table, 0x02F) == 0
    assert model.shaper(table, 0x03F) == 65535

    # Rounding uses a floor shift on negative slopes
    assert model.shaper(table, 0x047) == 300
    assert model.shaper(table, 0x048) == 301
    assert model.shaper(table, 0x058) == 300
    assert model.shaper(table, 0x059) == 299


# ----------------------------------------------------------------------------
# Lattice
# ----------------------------------------------------------------------------

def test_lattice_bank_and_address():
    assert (model.lattice_bank(0, 0, 0), model.lattice_address(0, 0, 0)) == (0, 0)
    assert (model.lattice_bank(3, 4, 5), model.lattice_address(3, 4, 5)) == (5, 37)
    assert (model.lattice_bank(8, 8, 8), model.lattice_address(8, 8, 8)) == (0, 124)
    assert (model.lattice_bank(7, 7, 7), model.lattice_address(7, 7, 7)) == (7, 93)


def test_identity_lattice_returns_input():
    banks = identity_lattice()
    rng = random.Random(5)
    for _ in range(500):
        linear = tuple(16 * rng.randrange(3584) for _ in range(3))
        assert model.lattice(banks, linear) == linear

    # Below the fraction width the low three bits are dropped
    assert model.lattice(banks, (1, 8207, 40000)) == (0, 8200, 40000)

    # With nine fraction bits the low four are dropped
    assert model.lattice(banks, (1, 8207, 40000), 9) == (0, 8192, 40000)

    # Node 8 holds 65535, so the top cell is one code short
    assert model.lattice(banks, (65520, 65520, 0)) == (65519, 65519, 0)


@pytest.mark.parametrize("fractions, expected", [
    ((100, 300, 200), (100, 0, 0)),
    ((300, 200, 100), (100, 100, 100)),
    ((300, 100, 200), (100, 0, 100)),
    ((200, 300, 100), (100, 100, 0)),
    ((511, 0, 0), (0, 0, 511)),
    ((7, 7, 7), (7, 0, 0)),
])
def test_lattice_tetrahedron_weights(fractions, expected):
    # c111 weighs f3, c110 weighs f2 - f3 where it is v2, c100 weighs f1 - f2 where it is v1
    banks = [[0] * 256 for _ in range(8)]
    banks[model.lattice_bank(1, 1, 1)][model.lattice_address(1, 1, 1)] = 512 << 32
    banks[model.lattice_bank(1, 1, 0)][model.lattice_address(1, 1, 0)] = 512 << 16
    banks[model.lattice_bank(1, 0, 0)][model.lattice_address(1, 0, 0)] = 512
    linear = tuple(fraction << 4 for fraction in fractions)
    assert model.lattice(banks, linear) == expected


# ----------------------------------------------------------------------------
# Tracking
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("value, entry, fraction", [
    (0, 0, 0),
    (31, 31, 0),
    (32, 32, 0),
    (33, 32, 1024),
    (63, 47, 1024),
    (64, 48, 0),
    (67, 48, 1536),
    (32767, 191, 2046),
    (32768, 192, 0),
    (65535, 207, 2047),
])
def test_tracking_entry_boundaries(value, entry, fraction):
    assert model.tracking_index(value) == (entry, fraction)


def test_tracking_output():
    table = [0] * 256
    table[31] = (700 << 16) | 5000
    table[32] = (800 << 16) | 100
    table[207] = (16000 << 16) | 2000
    table[48] = (20 << 16) | (-300 & 0xFFFF)
    table[33] = (900 << 16) | 1

    assert model.tracking(table, 31) == 700
    assert model.tracking(table, 32) == 800
    assert model.tracking(table, 33) == 850
    assert model.tracking(table, 65535) == 16383
    assert model.tracking(table, 67) == 0
    assert model.tracking(table, 34) == 900
    assert model.tracking(table, 35) == 901


# ----------------------------------------------------------------------------
# Dither
# ----------------------------------------------------------------------------

def test_dither_pixel():
    assert model.dither_offset(0, 0, 0) == -6
    assert model.dither_offset(1, 0, 0) == -2
    assert model.dither_offset(1, 1, 1) == -6
    assert model.dither_offset(3, 0, 0) == 6

    assert model.dither(200, -2, 15, -16, 7, -9) == (12, -1)
    assert model.dither(16383, 6, 0, 0, 0, 0) == (1023, 15)
    assert model.dither(0, -6, 0, 0, 0, -8) == (0, -10)
    assert model.dither(102, 2, 0, 0, 0, 0) == (7, -8)


def test_line_store_zero_rules():
    store = model.LineStore()
    for x in range(31):
        store.store(x, (x - 16, 1, -1))
    store.end_line(31)
    assert store.read(5, 1) == model.ZERO_ERROR

    for x in range(32):
        store.store(x, (x - 16, 1, -1))
    store.end_line(32)
    assert store.read(5, 1) == (-11, 1, -1)
    assert store.read(31, 1) == (15, 1, -1)
    assert store.read(32, 1) == model.ZERO_ERROR
    assert store.read(-1, 1) == model.ZERO_ERROR
    assert store.read(5, 0) == model.ZERO_ERROR

    for x in range(2100):
        store.store(x, (3, 3, 3))
    store.end_line(2100)
    assert store.read(2047, 1) == (3, 3, 3)
    assert store.read(2048, 1) == model.ZERO_ERROR


# ----------------------------------------------------------------------------
# Pixel path
# ----------------------------------------------------------------------------

def test_constant_lines_and_frame_start():
    events = line_events(3, eol=False)
    events[1] = events[1]._replace(eol=1)
    events += line_events(8, sof=True)
    events.insert(6, PixelEvent(0, 1, 1, gray(4095)))
    events += line_events(5, eol=False)
    events += line_events(4, sof=True, eol=False)

    outputs = model.run(make_tables(100), events)

    levels = [6, 6, 7, 6, 6, 6, 7, 6] + [7, 6, 6, 6, 7] + [6, 7, 6, 6]
    assert [pixel.data for pixel in outputs] == [gray_output(level) for level in levels]
    assert [index for index, pixel in enumerate(outputs) if pixel.sof] == [0, 13]
    assert [index for index, pixel in enumerate(outputs) if pixel.eol] == [7]


def test_dark_lines_restart_the_left_error():
    # The last pixel of line 0 leaves an error of -8, which line 1 must not take
    events = line_events(8, sof=True) + line_events(4)
    outputs = model.run(make_tables(2), events)
    levels = [0, 0, 1, 0, 0, 0, 1, 0] + [1, 0, 0, 0]
    assert [pixel.data for pixel in outputs] == [gray_output(level) for level in levels]


def test_short_previous_line_is_ignored():
    rng = random.Random(11)
    tables = model.Tables(shaper=[identity_shaper()] * 3,
                          tracking=[make_golden.tracking_table(rng, 0.45)] * 3,
                          lattice=identity_lattice())

    def frame(first_length, seed):
        pick = random.Random(seed)
        first = [event._replace(data=pick.getrandbits(36)) for event in line_events(first_length, sof=True)]
        second = [event._replace(data=gray(300 + 37 * x)) for x, event in enumerate(line_events(40))]
        return model.run(tables, first + second)[first_length:]

    assert frame(31, 1) == frame(31, 2)
    assert frame(32, 1) != frame(32, 2)


def test_bypass_frame():
    events = line_events(4, sof=True)
    events += [PixelEvent(1, 1, 1, (0xABC << 24) | (0x123 << 12) | 0xFFF)]
    outputs = model.run(make_tables(100), events, bypass=(False, True))
    assert [pixel.data for pixel in outputs[:4]] == [gray_output(level) for level in (6, 6, 7, 6)]
    assert outputs[4] == model.OutputPixel(1, 1, (0x2AF << 20) | (0x048 << 10) | 0x3FF)


def test_bad_input_raises():
    good = make_tables()
    shaper = [identity_shaper() for _ in range(3)]
    shaper[1][17] = 1 << 32
    with pytest.raises(ValueError):
        model.Tables(shaper=shaper, tracking=good.tracking, lattice=good.lattice)

    lattice = identity_lattice()
    lattice[7][3] = -1
    with pytest.raises(ValueError):
        model.Tables(shaper=good.shaper, tracking=good.tracking, lattice=lattice)

    with pytest.raises(ValueError):
        model.Tables(shaper=good.shaper, tracking=good.tracking[:2], lattice=good.lattice)

    with pytest.raises(ValueError):
        model.run(good, [PixelEvent(1, 1, 0, 1 << 36)])

    with pytest.raises(ValueError):
        model.run(good, [PixelEvent(2, 1, 0, 0)])


# ----------------------------------------------------------------------------
# Golden case
# ----------------------------------------------------------------------------

def test_golden_files_match_model():
    tables, events, expected, count = make_golden.read_golden(make_golden.GOLDEN)
    assert count == [len(events)]
    assert events[0].valid and events[0].sof
    assert 6000 <= len(events) <= 10000
    outputs = model.run(tables, events)
    assert [make_golden.encode_output(pixel) for pixel in outputs] == expected


def test_golden_files_are_current(tmp_path):
    make_golden.write_golden(tmp_path)
    for name in ("shaper.hex", "tracking.hex", "lattice.hex", "stimulus.hex", "expected.hex", "count.hex"):
        assert (tmp_path / name).read_bytes() == (make_golden.GOLDEN / name).read_bytes(), name
