# ----------------------------------------------------------------------------
# cce_model.py
# Bit-exact reference model of the pixel path
# ----------------------------------------------------------------------------

from dataclasses import dataclass
from operator import index
from typing import NamedTuple, Sequence

LATTICE_FRAC_BITS = 10

CHANNEL_BITS       = 12
POSITION_LIMIT     = 4095
LINE_STORE_PIXELS  = 2048
MIN_DIFFUSION_LINE = 32
ERROR_MIN          = -16
ERROR_MAX          = 15

ZERO_ERROR = (0, 0, 0)


# ----------------------------------------------------------------------------
# Tables and events
# ----------------------------------------------------------------------------

def _check_table(name, rows, count, width):
    if len(rows) != count:
        raise ValueError(f"{name}: {len(rows)} tables, expected {count}")
    checked = []
    for number, table in enumerate(rows):
        if len(table) != 256:
            raise ValueError(f"{name}[{number}]: {len(table)} entries, expected 256")
        entries = tuple(index(entry) for entry in table)
        for address, entry in enumerate(entries):
            if not 0 <= entry < (1 << width):
                raise ValueError(f"{name}[{number}][{address}] = {entry:#x} is not a {width}-bit value")
        checked.append(entries)
    return tuple(checked)


@dataclass(frozen=True)
class Tables:
    shaper: Sequence[Sequence[int]]
    tracking: Sequence[Sequence[int]]
    lattice: Sequence[Sequence[int]]

    def __post_init__(self):
        object.__setattr__(self, "shaper", _check_table("shaper", self.shaper, 3, 32))
        object.__setattr__(self, "tracking", _check_table("tracking", self.tracking, 3, 32))
        object.__setattr__(self, "lattice", _check_table("lattice", self.lattice, 8, 48))


class PixelEvent(NamedTuple):
    valid: int
    sof: int
    eol: int
    data: int


class OutputPixel(NamedTuple):
    sof: int
    eol: int
    data: int


def _check_event(event):
    valid, sof, eol, data = (index(field) for field in event)
    for name, flag in (("valid", valid), ("sof", sof), ("eol", eol)):
        if flag not in (0, 1):
            raise ValueError(f"{name} = {flag} is not a single bit")
    if not 0 <= data < (1 << 3 * CHANNEL_BITS):
        raise ValueError(f"pixel data {data:#x} is not a 36-bit value")
    return PixelEvent(valid, sof, eol, data)


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def clamp(value, low, high):
    return max(low, min(high, value))


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def split_entry(entry):
    return entry >> 16, signed16(entry & 0xFFFF)


def unpack_pixel(data):
    return (data >> 24) & 0xFFF, (data >> 12) & 0xFFF, data & 0xFFF


def pack_output(red, green, blue):
    return (red << 20) | (green << 10) | blue


# ----------------------------------------------------------------------------
# Shaper
# ----------------------------------------------------------------------------

def shaper(table, code):
    value, slope = split_entry(table[code >> 4])
    fraction = code & 15
    return clamp(value + ((slope * fraction + 8) >> 4), 0, 65535)


# ----------------------------------------------------------------------------
# Correction lattice
# ----------------------------------------------------------------------------

def lattice_bank(red, green, blue):
    return 4 * (red & 1) + 2 * (green & 1) + (blue & 1)


def lattice_address(red, green, blue):
    return 25 * (red >> 1) + 5 * (green >> 1) + (blue >> 1)


def lattice_node(banks, red, green, blue):
    word = banks[lattice_bank(red, green, blue)][lattice_address(red, green, blue)]
    return (word >> 32) & 0xFFFF, (word >> 16) & 0xFFFF, word & 0xFFFF


def tetrahedron(fraction_red, fraction_green, fraction_blue):
    # Returns v1, v2 as corner offsets and the order of f1, f2, f3 by channel
    ge_rg = fraction_red >= fraction_green
    ge_gb = fraction_green >= fraction_blue
    ge_rb = fraction_red >= fraction_blue
    if ge_rg and ge_gb:
        return (1, 0, 0), (1, 1, 0), (0, 1, 2)
    if ge_rg and ge_rb:
        return (1, 0, 0), (1, 0, 1), (0, 2, 1)
    if ge_rg:
        return (0, 0, 1), (1, 0, 1), (2, 0, 1)
    if ge_gb and ge_rb:
        return (0, 1, 0), (1, 1, 0), (1, 0, 2)
    if ge_gb:
        return (0, 1, 0), (0, 1, 1), (1, 2, 0)
    return (0, 0, 1), (0, 1, 1), (2, 1, 0)


def lattice(banks, linear, frac_bits=LATTICE_FRAC_BITS):
    if not 1 <= frac_bits <= 13:
        raise ValueError(f"lattice fraction width {frac_bits} is outside 1 to 13")

    lower = [value >> 13 for value in linear]
    fraction = [(value >> (13 - frac_bits)) & ((1 << frac_bits) - 1) for value in linear]

    def corner(offset):
        return lattice_node(banks, *(base + step for base, step in zip(lower, offset)))

    offset_1, offset_2, order = tetrahedron(*fraction)
    c000 = corner((0, 0, 0))
    c111 = corner((1, 1, 1))
    v1 = corner(offset_1)
    v2 = corner(offset_2)
    f1, f2, f3 = (fraction[channel] for channel in order)

    result = []
    for k in range(3):
        total = f1 * (v1[k] - c000[k]) + f2 * (v2[k] - v1[k]) + f3 * (c111[k] - v2[k])
        result.append(clamp(c000[k] + ((total + (1 << (frac_bits - 1))) >> frac_bits), 0, 65535))
    return tuple(result)


# ----------------------------------------------------------------------------
# Grayscale tracking
# ----------------------------------------------------------------------------

def tracking_index(value):
    if value < 32:
        return value, 0
    leading = value.bit_length() - 1
    entry = 32 + 16 * (leading - 5) + ((value >> (leading - 4)) & 15)
    fraction = (value & ((1 << (leading - 4)) - 1)) << (15 - leading)
    return entry, fraction


def tracking(table, value):
    entry, fraction = tracking_index(value)
    base, slope = split_entry(table[entry])
    return clamp(base + ((slope * fraction + 1024) >> 11), 0, 16383)


# ----------------------------------------------------------------------------
# Dither
# ----------------------------------------------------------------------------

def dither_offset(frame, x, y):
    return 4 * ((frame + x + 2 * y) & 3) - 6


def dither(value, offset, above_left, above, above_right, left):
    previous_line = 3 * above_right + 5 * above + above_left
    base = value + offset + (previous_line >> 4)
    total = base + ((7 * left) >> 4)
    output = clamp((total + 8) >> 4, 0, 1023)
    error = clamp(total - 16 * output, ERROR_MIN, ERROR_MAX)
    return output, error


class LineStore:
    def __init__(self):
        self.new_frame()

    def new_frame(self):
        self.previous = {}
        self.previous_length = 0
        self.current = {}

    def end_line(self, length):
        self.previous = self.current
        self.previous_length = length
        self.current = {}

    def store(self, x, errors):
        if x < LINE_STORE_PIXELS:
            self.current[x] = errors

    def read(self, position, y):
        if y == 0 or self.previous_length < MIN_DIFFUSION_LINE:
            return ZERO_ERROR
        if position < 0 or position >= min(self.previous_length, LINE_STORE_PIXELS):
            return ZERO_ERROR
        return self.previous[position]


# ----------------------------------------------------------------------------
# Pixel path
# ----------------------------------------------------------------------------

class PixelPath:
    def __init__(self, tables, bypass=(), frac_bits=LATTICE_FRAC_BITS):
        self.tables = tables
        self.bypass_requests = tuple(bool(request) for request in bypass)
        self.frac_bits = frac_bits

        # Reset state
        self.started = False
        self.bypassed = True
        self.frames_seen = 0
        self.frame = 0
        self.x = 0
        self.y = 0
        self.length = 0
        self.after_eol = False
        self.left = ZERO_ERROR
        self.line_store = LineStore()

    def step(self, event):
        valid, sof, eol, data = _check_event(event)
        if not valid:
            return None

        # Frame start and bypass state
        if sof:
            self.started = True
            self.bypassed = (self.bypass_requests[self.frames_seen]
                             if self.frames_seen < len(self.bypass_requests) else False)
            self.frames_seen += 1
        if not self.started:
            return None

        # Position counters
        if sof:
            self.frame = (self.frame + 1) & 3
            self.x = 0
            self.y = 0
            self.length = 1
            self.line_store.new_frame()
        elif self.after_eol:
            self.x = 0
            self.y = min(self.y + 1, POSITION_LIMIT)
            self.length = 1
        else:
            self.x = min(self.x + 1, POSITION_LIMIT)
            self.length += 1
        self.after_eol = bool(eol)

        codes = unpack_pixel(data)
        if self.bypassed:
            result = pack_output(*(code >> 2 for code in codes))
        else:
            result = self.engine(codes)

        if eol:
            self.line_store.end_line(self.length)
        return OutputPixel(sof, eol, result)

    def engine(self, codes):
        tables = self.tables
        linear = [shaper(tables.shaper[k], codes[k]) for k in range(3)]
        corrected = lattice(tables.lattice, linear, self.frac_bits)
        tracked = [tracking(tables.tracking[k], corrected[k]) for k in range(3)]

        # Dither, one error triple per pixel
        x, y = self.x, self.y
        above = [self.line_store.read(x + step, y) for step in (-1, 0, 1)]
        left = self.left if x > 0 else ZERO_ERROR
        offset = dither_offset(self.frame, x, y)
        outputs = []
        errors = []
        for k in range(3):
            output, error = dither(tracked[k], offset, above[0][k], above[1][k], above[2][k], left[k])
            outputs.append(output)
            errors.append(error)

        self.left = tuple(errors)
        self.line_store.store(x, self.left)
        return pack_output(*outputs)


def run(tables, events, bypass=(), frac_bits=LATTICE_FRAC_BITS):
    path = PixelPath(tables, bypass, frac_bits)
    outputs = []
    for event in events:
        pixel = path.step(event)
        if pixel is not None:
            outputs.append(pixel)
    return outputs
