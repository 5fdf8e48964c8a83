#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
import time
from pathlib import Path

# Nothing here uses BLAS, so keep numpy from starting a thread per core on a shared machine.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ola_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SUPERSAMPLE = 8


# MASK COVERAGE

def draw(grid, left, top, width, height):
    """Fill a rectangle given in pixels, at 1/8 pixel resolution, clipped to the grid."""
    x0 = max(int(left * SUPERSAMPLE), 0)
    y0 = max(int(top * SUPERSAMPLE), 0)
    x1 = min(int((left + width) * SUPERSAMPLE), grid.shape[1])
    y1 = min(int((top + height) * SUPERSAMPLE), grid.shape[0])
    if x1 > x0 and y1 > y0:
        grid[y0:y1, x0:x1] = True


def mask_coverage(rng, width, height=model.ZONE):
    """Coverage pixels (0 to 63) of a random Manhattan pattern: lines, contacts and pads."""
    grid = np.zeros((height * SUPERSAMPLE, width * SUPERSAMPLE), dtype=bool)

    def position(span):
        return rng.randrange(-8 * SUPERSAMPLE, (span + 8) * SUPERSAMPLE) / SUPERSAMPLE

    # line groups at a fixed pitch
    for _ in range(max(2, width // 25)):
        vertical = rng.random() < 0.5
        line = rng.randrange(3 * SUPERSAMPLE, 9 * SUPERSAMPLE) / SUPERSAMPLE
        pitch = line + rng.randrange(4 * SUPERSAMPLE, 12 * SUPERSAMPLE) / SUPERSAMPLE
        count = rng.randrange(3, 8)
        length = rng.randrange(30, 120)
        start_x, start_y = position(width), position(height)
        for index in range(count):
            if vertical:
                draw(grid, start_x + index * pitch, start_y, line, length)
            else:
                draw(grid, start_x, start_y + index * pitch, length, line)

    # contacts
    for _ in range(width // 8):
        size = rng.randrange(4 * SUPERSAMPLE, 9 * SUPERSAMPLE) / SUPERSAMPLE
        draw(grid, position(width), position(height), size, size)

    # pads and wide shapes
    for _ in range(max(1, width // 40)):
        draw(grid, position(width), position(height),
             rng.randrange(10, 30) + rng.random(), rng.randrange(10, 30) + rng.random())

    blocks = grid.reshape(height, SUPERSAMPLE, width, SUPERSAMPLE).sum(axis=(1, 3))
    return (63 * blocks + 32) // (SUPERSAMPLE * SUPERSAMPLE)


def strip_rasters(rng, zones):
    """Raster beats of the zones of one strip, cut from one mask so the margins agree."""
    coverage = mask_coverage(rng, model.CORE * zones + model.MARGIN)
    beats = []
    for zone in range(zones):
        left = model.CORE * zone
        beats.extend(model.raster_beats(coverage[:, left:left + model.ZONE]))
    return beats


# KERNELS AND WINDOWS

def clip8(value):
    return max(-128, min(127, int(round(value))))


def decaying_taps(rng, taps, amplitude):
    """Complex taps of a smooth kernel: a Gaussian envelope under a slowly turning phase."""
    width = rng.uniform(2.5, 4.0)
    phase = rng.uniform(0, 2 * math.pi)
    turn = rng.uniform(-0.3, 0.3)
    result = []
    for k in range(taps):
        offset = k - model.half(taps)
        magnitude = amplitude * math.exp(-(offset / width) ** 2)
        angle = phase + turn * offset
        result.append((clip8(magnitude * math.cos(angle) + rng.uniform(-2, 2)),
                       clip8(magnitude * math.sin(angle) + rng.uniform(-2, 2))))
    return result


def garbage_word(rng, word, taps):
    """Fill the kernel word bits above the weight, which the engine must ignore."""
    used = 32 * taps + 8
    return word | rng.getrandbits(256 - used) << used


def workload_set(rng, taps, previous_weights):
    words = []
    weights = []
    for term in range(model.TERMS):
        amplitude = 127 * 0.96 ** term
        weight = rng.randrange(20, 201)
        while weight == previous_weights[term]:
            weight = rng.randrange(20, 201)
        weights.append(weight)
        word = model.kernel_word(decaying_taps(rng, taps, amplitude), decaying_taps(rng, taps, amplitude), weight)
        words.append(garbage_word(rng, word, taps))
    return words, weights


def kernel_image(rng, taps, sets):
    """Kernel RAM image with the given sets, every other word random."""
    image = [rng.getrandbits(256) for _ in range(256)]
    for kernel_set, words in sets.items():
        image[8 * kernel_set:8 * kernel_set + 8] = words
    return image


def taper(peak, position):
    """Apodizing value whose margin ramps of adjacent zones sum to the peak."""
    if position < model.MARGIN:
        ramp = math.sin((position + 0.5) / model.MARGIN * math.pi / 2) ** 2
    elif position >= model.CORE:
        ramp = math.cos((position - model.CORE + 0.5) / model.MARGIN * math.pi / 2) ** 2
    else:
        ramp = 1.0
    return int(round(peak * ramp))


def window_image(rng, sets):
    """Window RAM image from (wx, wy) tables per set; unused words and bits are random."""
    image = [rng.getrandbits(64) for _ in range(256)]
    for window_set, (wx, wy) in sets.items():
        for a in range(model.ZONE):
            garbage = rng.getrandbits(64) & ~(0xFFF | 0xFFF << 32)
            image[model.WINDOW_SET_WORDS * window_set + a] = model.window_word(wx[a], wy[a]) | garbage
    return image


def realistic_windows(rng):
    sets = {}
    for window_set, (peak_x, peak_y) in enumerate([(2048, 2048), (3000, 2600), (2800, 2900)]):
        wx = [taper(peak_x, a) for a in range(model.ZONE)]
        wy = [taper(peak_y, a) for a in range(model.ZONE)]
        sets[window_set] = (wx, wy)
    return sets


def strip_descriptors(strips, kernel_sets, window_sets):
    descriptors = []
    zone = 0
    for length in strips:
        for index in range(length):
            descriptors.append(model.descriptor(kernel_sets[zone], window_sets[zone], index == 0, index == length - 1))
            zone += 1
    return descriptors


# CASES

def realistic_case(seed, taps, strips, kernel_sets, window_sets, descriptors=None):
    rng = random.Random(seed)
    weights = [None] * model.TERMS
    sets = {}
    for kernel_set in kernel_sets:
        sets[kernel_set], weights = workload_set(rng, taps, weights)
    raster = []
    for length in strips:
        raster.extend(strip_rasters(rng, length))
    if descriptors is None:
        descriptors = strip_descriptors(strips, kernel_sets, window_sets)
    return kernel_image(rng, taps, sets), window_image(rng, realistic_windows(rng)), descriptors, raster


def workload(taps):
    kernel_sets = list(range(12))
    window_sets = [zone % 3 for zone in range(12)]
    return realistic_case(101, taps, [4, 1, 3, 1, 3], kernel_sets, window_sets)


def short(taps):
    return realistic_case(102, taps, [3], [12, 13, 14], [1, 2, 0])


def late(taps):
    return realistic_case(103, taps, [4], [16, 17, 30, 31], [0, 0, 2, 2])


def reset_pair(taps):
    """Both reset cases share one RAM image, so the RAMs need no reload across the reset."""
    rng = random.Random(105)
    weights = [None] * model.TERMS
    sets = {}
    for kernel_set in (20, 21, 22, 23):
        sets[kernel_set], weights = workload_set(rng, taps, weights)
    kernel = kernel_image(rng, taps, sets)
    window = window_image(rng, realistic_windows(rng))

    # full coverage across the margin of reset_a's first zone keeps its held pixels nonzero
    raster_a = strip_rasters(rng, 2)
    pixels = model.raster_pixels(raster_a[:model.RASTER_BEATS])
    pixels[:, 56:72] = np.maximum(pixels[:, 56:72], 63 * (np.arange(model.ZONE)[:, None] % 20 < 10))
    raster_a[:model.RASTER_BEATS] = model.raster_beats(pixels)
    raster_b = strip_rasters(rng, 2)

    case_a = (kernel, window, strip_descriptors([2], [20, 21], [1, 1]), raster_a)
    case_b = (kernel, window, [model.descriptor(22, 0, False, False), model.descriptor(23, 2, False, True)], raster_b)
    return case_a, case_b


def saturate(taps):
    rng = random.Random(104)
    low, high = -128, 127
    designed = [
        ((low, high), (low, low)),      # column real low, imag high, row real high
        ((high, low), (low, low)),      # column real high, imag low, row real low
        ((low, low), (low, low)),       # row imag high
        ((high, high), (low, low)),     # row imag low
        ((low, low), (low, 80)),        # row real high with imag large enough to saturate the square
    ]
    sets = {}
    for zone, kernel_set in enumerate((24, 25, 26, 27)):
        terms = designed + [((rng.choice((low, high)), rng.choice((low, high))),
                             (rng.choice((low, high)), rng.choice((low, high)))) for _ in range(3)]
        terms = terms[zone:] + terms[:zone]
        words = []
        for column, row in terms:
            weight = 255 if zone != 2 else rng.randrange(129, 256)
            words.append(garbage_word(rng, model.kernel_word([column] * taps, [row] * taps, weight), taps))
        sets[kernel_set] = words

    # window sets: full scale, a taper, and random values
    windows = {
        0: ([4095] * model.ZONE, [4095] * model.ZONE),
        1: ([taper(2048, a) for a in range(model.ZONE)], [taper(2048, a) for a in range(model.ZONE)]),
        2: ([rng.randrange(4096) for _ in range(model.ZONE)], [rng.randrange(4096) for _ in range(model.ZONE)]),
    }

    # pixels: full rows, random rows, zero rows and an 8 x 8 checkerboard
    raster = []
    for zone in range(4):
        pixels = np.zeros((model.ZONE, model.ZONE), dtype=np.int64)
        pixels[0:36] = 63
        pixels[36:56] = [[rng.randrange(64) for _ in range(model.ZONE)] for _ in range(20)]
        checker = (np.arange(model.ZONE)[:, None] // 8 + np.arange(model.ZONE)[None, :] // 8) % 2
        pixels[62:80] = 63 * checker[62:80]
        pixels = np.roll(pixels, 9 * zone, axis=0)
        raster.extend(model.raster_beats(pixels))

    # In zones 4 to 8 the row-pass, square and weight bounds reach the output. Elsewhere a later clamp
    # hides them, because a full-scale row part alone takes the square past 65535. Over zones 4 to 7
    # every tile meets each row bound. Window set 1 gives a window product of exactly 2048 inside the
    # margins, so that eight half-weighted terms stay below the reduction bound.
    row_bounds = [
        ((high, low), (high, high)),     # real high, imag -12
        ((high, low), (low, low)),       # real low, imag 12, square high
        ((high, high), (high, high)),    # imag high, real 0
        ((high, high), (low, low)),      # imag low, real 0, square high
    ]
    exposed = {}
    for turn, kernel_set in enumerate((28, 29, 30, 31)):
        exposed[kernel_set] = [row_bounds[(term + turn) % 4] + (64,) for term in range(model.TERMS)]
    exposed[16] = [row_bounds[0] + (255 if term in (3, 6) else 0,) for term in range(model.TERMS)]
    for kernel_set, terms in exposed.items():
        sets[kernel_set] = [garbage_word(rng, model.kernel_word([column] * taps, [row] * taps, weight), taps)
                            for column, row, weight in terms]
    for zone in range(4, 9):
        pixels = np.zeros((model.ZONE, model.ZONE), dtype=np.int64)
        pixels[0:36] = 63
        pixels[36:56] = [[rng.randrange(64) for _ in range(model.ZONE)] for _ in range(20)]
        pixels = np.roll(pixels, 9 * zone, axis=0)
        raster.extend(model.raster_beats(pixels))

    descriptors = strip_descriptors([2, 2, 2, 2, 1], [24, 25, 26, 27, 28, 29, 30, 31, 16], [0, 1, 2, 0] + [1] * 5)
    return kernel_image(rng, taps, sets), window_image(rng, windows), descriptors, raster


def block(pixels, rows, columns, level):
    pixels[rows[0]:rows[1] + 1, columns[0]:columns[1] + 1] = level


def clip(taps):
    """Zones whose pixel results clip at each narrowing of the top on its own, in known places."""
    rng = random.Random(106)

    # Eight equal terms of real taps, so that a uniform block of level P gives one S inside it:
    # 63 takes S past 65535 and 32 gives about 40,000.
    term = model.kernel_word([(127, 0)] * taps, [(127, 0)] * taps, 128)
    sets = {5: [garbage_word(rng, term, taps) for _ in range(model.TERMS)]}

    # window sets: the held columns at half gain, the held columns at 4000, and a block of G past 4095
    flat = [2048] * model.ZONE
    windows = {
        0: ([2048 if a < model.CORE else 1024 for a in range(model.ZONE)], flat),
        1: ([2048 if a < model.CORE else 4000 for a in range(model.ZONE)], flat),
        2: ([3000 if 24 <= a <= 39 else 2048 for a in range(model.ZONE)],
            [3000 if 48 <= a <= 63 else 2048 for a in range(model.ZONE)]),
    }

    zones = [np.zeros((model.ZONE, model.ZONE), dtype=np.int64) for _ in range(5)]

    # zone 0: S clips in the held columns only, and V is half of 65535
    block(zones[0], (8, 31), (66, 79), 63)

    # zone 1: its rows 20 to 31 add about 40,000 to that held half, and its own held columns
    # clip at V alone
    block(zones[1], (20, 31), (0, 15), 32)
    block(zones[1], (44, 67), (66, 79), 32)

    # zone 2: last of the strip, with a block of G past 4095 and a bright block that does not clip
    block(zones[2], (4, 15), (24, 39), 32)

    # zone 3: a strip of one zone that clips nowhere
    block(zones[3], (30, 49), (8, 71), 32)

    # zone 4: a strip of one zone at full coverage, where S and V clip together
    block(zones[4], (0, 79), (0, 79), 63)

    raster = []
    for pixels in zones:
        raster.extend(model.raster_beats(pixels))
    descriptors = strip_descriptors([3, 1, 1], [5] * 5, [0, 1, 2, 0, 1])
    return kernel_image(rng, taps, sets), window_image(rng, windows), descriptors, raster


def wrap(taps):
    """Eleven zones of realistic raster whose window products all clip, so CLIPPED passes 65,535."""
    rng = random.Random(107)
    weights = [None] * model.TERMS
    sets = {}
    for kernel_set in range(4):
        sets[kernel_set], weights = workload_set(rng, taps, weights)
    strips = [4, 4, 3]
    raster = []
    for length in strips:
        raster.extend(strip_rasters(rng, length))

    # every product is at least 2897 squared, which rounds to 4098
    windows = {}
    for window_set in range(3):
        windows[window_set] = ([rng.randrange(2897, 4096) for _ in range(model.ZONE)],
                               [rng.randrange(2897, 4096) for _ in range(model.ZONE)])
    zones = sum(strips)
    descriptors = strip_descriptors(strips, [zone % 4 for zone in range(zones)], [zone % 3 for zone in range(zones)])
    return kernel_image(rng, taps, sets), window_image(rng, windows), descriptors, raster


# CLIPPED PIXELS

def clip_kinds(result, descriptors):
    """Pixel results of each kind that the clip case must show, over all its zones."""
    kinds = dict.fromkeys(("held S", "window G", "margin V", "overlap O", "counted twice", "several steps"), 0)
    margin = slice(model.CORE, model.ZONE)
    held_before = np.zeros((model.ZONE, model.MARGIN), dtype=bool)
    for flags, value in zip(result.clip_flags, descriptors):
        _, _, first, last = model.descriptor_fields(value)
        reduction = flags["reduction"]
        product = flags["window product"]
        multiply = flags["window multiply"]
        overlap = flags["overlap add"]
        if first:
            held_before[:] = False
        if not last:
            kinds["held S"] += int(np.count_nonzero((reduction & ~multiply)[:, margin]))
            kinds["margin V"] += int(np.count_nonzero((multiply & ~reduction & ~product)[:, margin]))
        kinds["window G"] += int(np.count_nonzero(product & ~reduction))
        kinds["overlap O"] += int(np.count_nonzero(overlap & ~reduction & ~product & ~multiply))
        counted = reduction | product | multiply | overlap
        kinds["counted twice"] += int(np.count_nonzero(held_before & counted[:, :model.MARGIN]))
        kinds["several steps"] += int(np.count_nonzero(reduction.astype(int) + product + multiply + overlap > 1))
        held_before = counted[:, margin] & (not last)
    return kinds


# BOUND VISIBILITY

def render_with_moved_bound(case, taps, name, side, tile=None):
    """Render a case with one saturation constant's bit 1 inverted, as a wrong constant in the RTL would.

    Only values that pass the bound take the changed constant. Values inside the range are untouched.
    With a tile given, only the terms of that tile (one per zone) see the change.
    """
    low, high = model.BOUNDS[name]
    original_sat = model.sat
    original_term = model.term_output
    terms_seen = [0]

    def moved(value, step, counts=None):
        result = original_sat(value, step, counts)
        if step != name:
            return result
        if side == "low":
            return np.where(value < low, low ^ 2, result)
        return np.where(value > high, high ^ 2, result)

    # zone_intensity evaluates the terms in tile order
    def term_of_one_tile(*args, **options):
        current = terms_seen[0] % model.TERMS
        terms_seen[0] += 1
        if current != tile:
            return original_term(*args, **options)
        model.sat = moved
        try:
            return original_term(*args, **options)
        finally:
            model.sat = original_sat

    if tile is None:
        model.sat = moved
    else:
        model.term_output = term_of_one_tile
    try:
        return model.render(*case, taps)
    finally:
        model.sat = original_sat
        model.term_output = original_term


def changed_beats(case, taps, name, side, beats, tile=None):
    moved = render_with_moved_bound(case, taps, name, side, tile).beats
    return sum(1 for left, right in zip(beats, moved) if left != right)


# OUTPUT

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(folder, kernel, window, descriptors, raster, beats, clipped):
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "counts.hex", [len(descriptors), len(raster), len(beats)], 8)
    write_lines(folder / "kernel.hex", kernel, 64)
    write_lines(folder / "window.hex", window, 16)
    write_lines(folder / "zones.hex", descriptors, 3)
    write_lines(folder / "raster.hex", raster, 12)
    write_lines(folder / "expect.hex", beats, 16)
    write_lines(folder / "clipped.hex", clipped, 4)


def build_cases(taps):
    reset_a, reset_b = reset_pair(taps)
    return {
        "workload": workload(taps),
        "short": short(taps),
        "late": late(taps),
        "saturate": saturate(taps),
        "reset_a": reset_a,
        "reset_b": reset_b,
        "clip": clip(taps),
        "wrap": wrap(taps),
    }


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors of every case.")
    parser.add_argument("--taps", type=int, default=model.TAPS, help="TAPS (default: the value in ola_pkg)")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases", help="case folder")
    options = parser.parse_args()
    start = time.monotonic()

    print(f"{'case':10} {'zones':>5} {'raster':>7} {'expect':>7} {'saturated':>10} {'zero':>7} {'clipped':>8}")
    saturate_case = None
    saturate_result = None
    results = {}
    for name, case in build_cases(options.taps).items():
        kernel, window, descriptors, raster = case
        result = model.render(kernel, window, descriptors, raster, options.taps)
        clipped = result.clipped_register()
        write_case(options.out / name, kernel, window, descriptors, raster, result.beats, clipped)
        sent = np.concatenate([pixels.ravel() for pixels in result.sent])
        print(f"{name:10} {len(descriptors):5} {len(raster):7} {len(result.beats):7} "
              f"{np.mean(sent == 65535):10.4f} {np.mean(sent == 0):7.4f} {sum(result.clipped_totals()):8}")
        results[name] = (case, result)
        if name == "saturate":
            saturate_case, saturate_result = case, result

    # Every reachable bound must be hit by the saturate case, and its exact value must reach some
    # output beat, which moving the constant by 2 shows.
    reachable = model.reachable_bounds(options.taps)
    print("\nsaturate case, per bound: pixels or terms clamped, and beats changed when the constant's"
          "\nbit 1 is inverted ('-' cannot be reached):")
    print(f"  {'step':16} {'low hits':>9} {'changed':>8} {'high hits':>9} {'changed':>8}")
    missing = []
    hidden = []
    for name in model.BOUNDS:
        cells = []
        for side in ("low", "high"):
            if (name, side) in reachable:
                hits = saturate_result.counts[name, side]
                changed = changed_beats(saturate_case, options.taps, name, side, saturate_result.beats)
                cells.append(f"{hits:9} {changed:8}")
                if hits == 0:
                    missing.append(f"{name} {side}")
                if changed == 0:
                    hidden.append(f"{name} {side}")
            else:
                cells.append(f"{'-':>9} {'-':>8}")
        print(f"  {name:16} {' '.join(cells)}")

    # A wrong row-pass constant sits in one tile, so each tile must show each row-pass bound.
    print("\nsaturate case, beats changed when one tile's row-pass constant is moved:")
    print(f"  {'bound':16} " + " ".join(f"{f'tile {tile}':>8}" for tile in range(model.TERMS)))
    for name in ("row real", "row imag"):
        for side in ("low", "high"):
            if (name, side) not in reachable:
                continue
            counts = [changed_beats(saturate_case, options.taps, name, side, saturate_result.beats, tile)
                      for tile in range(model.TERMS)]
            print(f"  {name + ' ' + side:16} " + " ".join(f"{count:8}" for count in counts))
            hidden.extend(f"{name} {side} in tile {tile}" for tile, count in enumerate(counts) if count == 0)

    # The clip case must show every kind of clipped result, and the wrap case must wrap.
    print("\nclipped pixel results by zone, and CLIPPED once ZONES counts the zone:")
    for name in ("clip", "wrap"):
        result = results[name][1]
        print(f"  {name:6} " + " ".join(f"{total:5}" for total in result.clipped_totals()))
        print(f"  {'':6} " + " ".join(f"{value:5}" for value in result.clipped_register()))
    (_, _, clip_descriptors, _), clip_result = results["clip"]
    kinds = clip_kinds(clip_result, clip_descriptors)
    print("clip case, pixel results by kind: " + ", ".join(f"{kind} {count}" for kind, count in kinds.items()))
    unclipped = [zone for zone, total in enumerate(clip_result.clipped_totals()) if total == 0]
    absent = [kind for kind, count in kinds.items() if count == 0]
    if not unclipped:
        absent.append("a zone with no clipped result")
    wrap_result = results["wrap"][1]
    if sum(wrap_result.clipped_totals()) < model.CLIPPED_WRAP:
        absent.append("a count past 65,535")

    print(f"\nwritten to {options.out} in {time.monotonic() - start:.1f} s")
    if missing:
        print("FAIL: bounds never hit: " + ", ".join(missing))
    if hidden:
        print("FAIL: bounds that no output beat shows: " + ", ".join(hidden))
    if absent:
        print("FAIL: clipped results missing from the clip and wrap cases: " + ", ".join(absent))
    return 1 if missing or hidden or absent else 0


if __name__ == "__main__":
    sys.exit(main())
