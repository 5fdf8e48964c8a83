import math
import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ZONE = 80
CORE = 64
MARGIN = 16
TERMS = 8
RASTER_BEATS = 800           # raster beats a zone, 10 a row
PIXELS_IN = 8                # pixels a raster beat
PIXELS_OUT = 4               # pixels an intensity beat
WINDOW_SET_WORDS = 80
CLIPPED_WRAP = 1 << 16       # CLIPPED is 16 bits and wraps


def package_taps():
    """TAPS as the RTL package sets it, so that the model and the RTL never disagree."""
    package = Path(__file__).resolve().parent.parent / "rtl" / "ola_pkg.sv"
    found = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", package.read_text())
    if not found:
        raise ValueError(f"no TAPS in {package}")
    return int(found[1])


TAPS = package_taps()

# SATURATION BOUNDS
BOUNDS = {
    "column real": (-2048, 2047),
    "column imag": (-2048, 2047),
    "row real": (-32768, 32767),
    "row imag": (-32768, 32767),
    "square": (0, 65535),
    "weight": (0, 65535),
    "reduction": (0, 65535),
    "window product": (0, 4095),
    "window multiply": (0, 65535),
    "overlap add": (0, 65535),
}


def half(taps):
    return taps // 2


def check_taps(taps):
    if not 4 <= taps <= 6:
        raise ValueError(f"TAPS must be 4 to 6, not {taps}")


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


class SaturationCount:
    """Hits of each bound, counted where the clamp changed the value."""

    def __init__(self):
        self.hits = {name: [0, 0] for name in BOUNDS}

    def add(self, other):
        for name, (low, high) in other.hits.items():
            self.hits[name][0] += low
            self.hits[name][1] += high

    def __getitem__(self, key):
        name, side = key
        return self.hits[name][0 if side == "low" else 1]


def sat(value, name, counts=None):
    low, high = BOUNDS[name]
    if counts is not None:
        counts.hits[name][0] += int(np.count_nonzero(value < low))
        counts.hits[name][1] += int(np.count_nonzero(value > high))
    return np.clip(value, low, high)


def beyond(value, name):
    low, high = BOUNDS[name]
    return (value < low) | (value > high)


def reachable_bounds(taps):
    """Bounds that some input can drive past, found from the extremes of each step.

    The unsigned steps never go below zero. The square is bounded by the magnitude of the
    row pass, because the real and imaginary parts cannot both reach full scale.
    """
    check_taps(taps)
    reach = set()

    # column pass
    column_high = rnd(taps * 63 * 127, 4)
    column_low = rnd(-taps * 63 * 128, 4)
    for part in ("column real", "column imag"):
        if column_high > BOUNDS[part][1]:
            reach.add((part, "high"))
        if column_low < BOUNDS[part][0]:
            reach.add((part, "low"))
    column_high = min(column_high, 2047)
    column_low = max(column_low, -2048)

    # row pass
    corners = [c * r for c in (column_low, column_high) for r in (-128, 127)]
    row_extremes = {
        "row real": (taps * (min(corners) - max(corners)), taps * (max(corners) - min(corners))),
        "row imag": (taps * 2 * min(corners), taps * 2 * max(corners)),
    }
    for part, (low, high) in row_extremes.items():
        if rnd(high, 6) > 32767:
            reach.add((part, "high"))
        if rnd(low, 6) < -32768:
            reach.add((part, "low"))

    # square, from the largest row-pass magnitude
    column_magnitude = max(abs(column_low), column_high) * math.sqrt(2)
    row_magnitude = taps * column_magnitude * 128 * math.sqrt(2) / 64
    part_limit = min(row_magnitude, 32768)
    other_part = min(math.sqrt(max(row_magnitude ** 2 - part_limit ** 2, 0)), 32768)
    square_max = math.floor((part_limit ** 2 + other_part ** 2) / 16384 + 0.5)
    if square_max > 65535:
        reach.add(("square", "high"))
    square_max = min(square_max, 65535)

    # unsigned steps after the square
    weight_max = rnd(square_max * 255, 7)
    if weight_max > 65535:
        reach.add(("weight", "high"))
    reduction_max = rnd(TERMS * min(weight_max, 65535), 2)
    if reduction_max > 65535:
        reach.add(("reduction", "high"))
    product_max = rnd(4095 * 4095, 11)
    if product_max > 4095:
        reach.add(("window product", "high"))
    multiply_max = rnd(min(reduction_max, 65535) * min(product_max, 4095), 11)
    if multiply_max > 65535:
        reach.add(("window multiply", "high"))
    if 2 * min(multiply_max, 65535) > 65535:
        reach.add(("overlap add", "high"))
    return reach


# WORD DECODING

def signed8(value):
    return value - 256 if value & 0x80 else value


def kernel_term(word, taps=TAPS):
    """Column taps, row taps (each a list of (real, imag)) and the weight of one kernel word."""
    check_taps(taps)
    lanes = [(word >> (16 * k)) & 0xFFFF for k in range(2 * taps)]
    complex_taps = [(signed8(lane & 0xFF), signed8(lane >> 8)) for lane in lanes]
    weight = (word >> (32 * taps)) & 0xFF
    return complex_taps[:taps], complex_taps[taps:], weight


def kernel_word(column_taps, row_taps, weight):
    taps = len(column_taps)
    word = 0
    for k, (real, imag) in enumerate(list(column_taps) + list(row_taps)):
        word |= ((real & 0xFF) | (imag & 0xFF) << 8) << (16 * k)
    return word | (weight & 0xFF) << (32 * taps)


def window_tables(window_ram, window_set):
    if not 0 <= window_set <= 2:
        raise ValueError(f"window set {window_set} is refused by the DESC register")
    words = window_ram[WINDOW_SET_WORDS * window_set:WINDOW_SET_WORDS * (window_set + 1)]
    wx = np.array([word & 0xFFF for word in words], dtype=np.int64)
    wy = np.array([(word >> 32) & 0xFFF for word in words], dtype=np.int64)
    return wx, wy


def window_word(wx, wy):
    return (wx & 0xFFF) | (wy & 0xFFF) << 32


def raster_pixels(beats):
    """80 x 80 pixel array, indexed [y, x], from the 800 raster beats of one zone."""
    words = np.array(beats, dtype=np.uint64).reshape(ZONE, ZONE // PIXELS_IN, 1)
    shifts = np.arange(PIXELS_IN, dtype=np.uint64) * np.uint64(6)
    pixels = (words >> shifts) & np.uint64(0x3F)
    return pixels.reshape(ZONE, ZONE).astype(np.int64)


def raster_beats(pixels):
    pixels = np.asarray(pixels, dtype=np.uint64).reshape(ZONE, ZONE // PIXELS_IN, PIXELS_IN)
    shifts = np.arange(PIXELS_IN, dtype=np.uint64) * np.uint64(6)
    return [int(beat) for beat in np.bitwise_or.reduce(pixels << shifts, axis=2).ravel()]


def descriptor(kernel_set, window_set, first, last):
    return kernel_set | window_set << 5 | int(first) << 8 | int(last) << 9


def descriptor_fields(value):
    return value & 0x1F, (value >> 5) & 0x3, bool(value >> 8 & 1), bool(value >> 9 & 1)


# ARITHMETIC

def term_output(pixels, column_taps, row_taps, weight, taps=TAPS, counts=None):
    """Weighted term W of one kernel term over the zone, indexed [y, x]."""
    check_taps(taps)
    offset = half(taps)

    # column pass, input rows y-HALF .. y-HALF+TAPS-1
    rows = np.zeros((ZONE + taps - 1, ZONE), dtype=np.int64)
    rows[offset:offset + ZONE] = pixels
    column_real = sum(rows[k:k + ZONE] * column_taps[k][0] for k in range(taps))
    column_imag = sum(rows[k:k + ZONE] * column_taps[k][1] for k in range(taps))
    column_real = sat(rnd(column_real, 4), "column real", counts)
    column_imag = sat(rnd(column_imag, 4), "column imag", counts)

    # row pass, columns x-HALF .. x-HALF+TAPS-1
    columns_real = np.zeros((ZONE, ZONE + taps - 1), dtype=np.int64)
    columns_imag = np.zeros_like(columns_real)
    columns_real[:, offset:offset + ZONE] = column_real
    columns_imag[:, offset:offset + ZONE] = column_imag
    row_real = np.zeros((ZONE, ZONE), dtype=np.int64)
    row_imag = np.zeros((ZONE, ZONE), dtype=np.int64)
    for j, (tap_real, tap_imag) in enumerate(row_taps):
        real = columns_real[:, j:j + ZONE]
        imag = columns_imag[:, j:j + ZONE]
        row_real += real * tap_real - imag * tap_imag
        row_imag += real * tap_imag + imag * tap_real
    row_real = sat(rnd(row_real, 6), "row real", counts)
    row_imag = sat(rnd(row_imag, 6), "row imag", counts)

    # square and weight
    square = sat(rnd(row_real * row_real + row_imag * row_imag, 14), "square", counts)
    return sat(rnd(square * weight, 7), "weight", counts)


def zone_intensity(pixels, kernel_ram, window_ram, kernel_set, window_set, taps=TAPS, counts=None, flags=None):
    """Window-multiplied intensity V of one zone, indexed [y, x].

    With flags given (a dict), the pixels that saturated at S, G and V are stored in it by step name.
    """
    total = np.zeros((ZONE, ZONE), dtype=np.int64)
    for term in range(TERMS):
        column_taps, row_taps, weight = kernel_term(kernel_ram[8 * kernel_set + term], taps)
        total += term_output(pixels, column_taps, row_taps, weight, taps, counts)
    rounded = rnd(total, 2)
    reduced = sat(rounded, "reduction", counts)

    wx, wy = window_tables(window_ram, window_set)
    window = rnd(wy[:, None] * wx[None, :], 11)
    product = sat(window, "window product", counts)
    multiplied = rnd(reduced * product, 11)
    if flags is not None:
        flags["reduction"] = beyond(rounded, "reduction")
        flags["window product"] = beyond(window, "window product")
        flags["window multiply"] = beyond(multiplied, "window multiply")
    return sat(multiplied, "window multiply", counts)


# ZONE SEQUENCE

@dataclass
class Rendering:
    beats: list = field(default_factory=list)          # 64-bit intensity beats in port order
    zone_beats: list = field(default_factory=list)     # beats of each zone
    intensity: list = field(default_factory=list)      # V of each zone, [y, x]
    sent: list = field(default_factory=list)           # pixels sent by each zone, [y, x]
    clip_flags: list = field(default_factory=list)     # saturated pixels of each zone by step, [y, x]
    counts: SaturationCount = field(default_factory=SaturationCount)

    def clipped_totals(self):
        """Clipped pixel results of each zone, each counted once however many of its steps clipped."""
        totals = []
        for flags in self.clip_flags:
            clipped = np.zeros((ZONE, ZONE), dtype=bool)
            for mask in flags.values():
                clipped |= mask
            totals.append(int(np.count_nonzero(clipped)))
        return totals

    def clipped_register(self):
        """CLIPPED once ZONES has counted each zone, from 0 at the core reset."""
        return [int(total) % CLIPPED_WRAP for total in np.cumsum(self.clipped_totals())]


def pack_beats(pixels):
    lanes = np.asarray(pixels, dtype=np.uint64).reshape(-1, PIXELS_OUT)
    shifts = np.arange(PIXELS_OUT, dtype=np.uint64) * np.uint64(16)
    return [int(beat) for beat in np.bitwise_or.reduce(lanes << shifts, axis=1)]


def render(kernel_ram, window_ram, descriptors, raster, taps=TAPS, after_reset=True):
    """Intensity beats of a sequence of zones, as they leave the intensity port.

    With after_reset set, the first zone is the first after rst_n and ignores the held
    margin, because the overlap banks are not reset.
    """
    check_taps(taps)
    if len(kernel_ram) != 256 or len(window_ram) != 256:
        raise ValueError("kernel and window images must have 256 words")
    if len(raster) != RASTER_BEATS * len(descriptors):
        raise ValueError(f"{len(raster)} raster beats for {len(descriptors)} zones")

    result = Rendering()
    held = None
    for zone, value in enumerate(descriptors):
        kernel_set, window_set, first, last = descriptor_fields(value)
        pixels = raster_pixels(raster[RASTER_BEATS * zone:RASTER_BEATS * (zone + 1)])
        counts = SaturationCount()
        flags = {}
        intensity = zone_intensity(pixels, kernel_ram, window_ram, kernel_set, window_set, taps, counts, flags)

        # A FIRST zone drops whatever margin the previous zone held, even one that was not
        # LAST: its columns 0 to 15 go out as V and clear the banks before 64 to 79 refill them.
        sent = intensity[:, :ZONE if last else CORE].copy()
        ignore = first or (after_reset and zone == 0)
        flags["overlap add"] = np.zeros((ZONE, ZONE), dtype=bool)
        if not ignore:
            added = sent[:, :MARGIN] + held
            flags["overlap add"][:, :MARGIN] = beyond(added, "overlap add")
            sent[:, :MARGIN] = sat(added, "overlap add", counts)

        # a LAST zone leaves every bank cleared
        if last:
            held = np.zeros((ZONE, MARGIN), dtype=np.int64)
        else:
            held = intensity[:, CORE:].copy()

        beats = pack_beats(sent)
        result.beats.extend(beats)
        result.zone_beats.append(beats)
        result.intensity.append(intensity)
        result.sent.append(sent)
        result.clip_flags.append(flags)
        result.counts.add(counts)
    return result
