import contextlib
import io
import os
import random
import subprocess
import sys
import unittest
from pathlib import Path

# Nothing here uses BLAS, so keep numpy from starting a thread per core on a shared machine.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import ola_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
BUILD = ROOT / "build" / "model"


# REFERENCE BY PLAIN LOOPS

def round_half_up(value, shift):
    return (value + 2 ** (shift - 1)) // 2 ** shift


def truncate(value, shift):
    return value // 2 ** shift


def clamp(value, low, high):
    return min(max(value, low), high)


def byte(word, position, signed):
    value = (word >> position) & 0xFF
    return value - 256 if signed and value >= 128 else value


class Reference:
    """Straight per-pixel evaluation of the arithmetic table from the raw RAM words and beats."""

    def __init__(self, kernel, window, descriptors, raster, taps=model.TAPS, rounding=round_half_up, use_margin=True):
        self.kernel = kernel
        self.window = window
        self.descriptors = descriptors
        self.raster = raster
        self.taps = taps
        self.rounding = rounding
        self.use_margin = use_margin

    def pixel(self, zone, x, y):
        if not (0 <= x < 80 and 0 <= y < 80):
            return 0
        beat = self.raster[800 * zone + 10 * y + x // 8]
        return (beat >> (6 * (x % 8))) & 0x3F

    def intensity(self, zone, x, y):
        taps = self.taps
        above = taps // 2
        kernel_set = self.descriptors[zone] & 0x1F
        window_set = (self.descriptors[zone] >> 5) & 0x3
        total = 0
        for term in range(8):
            word = self.kernel[8 * kernel_set + term]
            column_taps = [(byte(word, 16 * k, True), byte(word, 16 * k + 8, True)) for k in range(taps)]
            row_taps = [(byte(word, 16 * (taps + j), True), byte(word, 16 * (taps + j) + 8, True))
                        for j in range(taps)]
            weight = byte(word, 32 * taps, False)
            real_sum = 0
            imag_sum = 0
            for j in range(taps):
                column_x = x - above + j
                real = 0
                imag = 0
                if 0 <= column_x < 80:
                    real_acc = sum(self.pixel(zone, column_x, y - above + k) * column_taps[k][0] for k in range(taps))
                    imag_acc = sum(self.pixel(zone, column_x, y - above + k) * column_taps[k][1] for k in range(taps))
                    real = clamp(self.rounding(real_acc, 4), -2048, 2047)
                    imag = clamp(self.rounding(imag_acc, 4), -2048, 2047)
                real_sum += real * row_taps[j][0] - imag * row_taps[j][1]
                imag_sum += real * row_taps[j][1] + imag * row_taps[j][0]
            row_real = clamp(self.rounding(real_sum, 6), -32768, 32767)
            row_imag = clamp(self.rounding(imag_sum, 6), -32768, 32767)
            square = clamp(self.rounding(row_real ** 2 + row_imag ** 2, 14), 0, 65535)
            total += clamp(self.rounding(square * weight, 7), 0, 65535)
        reduced = clamp(self.rounding(total, 2), 0, 65535)
        wx = self.window[80 * window_set + x] & 0xFFF
        wy = (self.window[80 * window_set + y] >> 32) & 0xFFF
        product = clamp(self.rounding(wx * wy, 11), 0, 4095)
        return clamp(self.rounding(reduced * product, 11), 0, 65535)

    def sent(self, zone, x, y):
        first = (self.descriptors[zone] >> 8) & 1
        value = self.intensity(zone, x, y)
        if x >= 16 or first or zone == 0 or not self.use_margin:
            return value
        previous_last = (self.descriptors[zone - 1] >> 9) & 1
        held = 0 if previous_last else self.intensity(zone - 1, 64 + x, y)
        return clamp(value + held, 0, 65535)


def beat_position(descriptors, zone, x, y):
    base = sum(80 * (20 if (value >> 9) & 1 else 16) for value in descriptors[:zone])
    row_beats = 20 if (descriptors[zone] >> 9) & 1 else 16
    return base + row_beats * y + x // 4, x % 4


def sample_pixels(descriptors, seed, per_zone=12):
    rng = random.Random(seed)
    fixed = [(0, 0), (79, 79), (0, 79), (79, 0), (1, 1), (2, 40), (15, 10), (16, 20), (63, 5), (64, 70), (78, 33)]
    samples = []
    for zone, value in enumerate(descriptors):
        width = 80 if (value >> 9) & 1 else 64
        points = [(x, y) for x, y in fixed if x < width]
        points += [(rng.randrange(width), rng.randrange(80)) for _ in range(per_zone)]
        samples += [(zone, x, y) for x, y in points]
    return samples


def mismatches(reference, beats, samples):
    found = []
    for zone, x, y in samples:
        index, lane = beat_position(reference.descriptors, zone, x, y)
        got = (beats[index] >> (16 * lane)) & 0xFFFF
        want = reference.sent(zone, x, y)
        if got != want:
            found.append((zone, x, y, got, want))
    return found


def first_difference(got, want):
    """Index and values of the first differing entry, or None; cheap on long lists."""
    for index, (left, right) in enumerate(zip(got, want)):
        if left != right:
            return index, left, right
    if len(got) != len(want):
        return min(len(got), len(want)), len(got), len(want)
    return None


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def read_case(name):
    folder = CASES / name
    return {part: read_hex(folder / f"{part}.hex") for part in ("counts", "kernel", "window", "zones", "raster", "expect")}


CASE_NAMES = ("workload", "short", "late", "saturate", "reset_a", "reset_b")


class CommittedCases(unittest.TestCase):

    def test_files_match_model(self):
        for name in CASE_NAMES:
            with self.subTest(case=name):
                case = read_case(name)
                self.assertEqual(len(case["kernel"]), 256)
                self.assertEqual(len(case["window"]), 256)
                self.assertEqual(case["counts"], [len(case["zones"]), len(case["raster"]), len(case["expect"])])
                result = model.render(case["kernel"], case["window"], case["zones"], case["raster"])
                self.assertIsNone(first_difference(result.beats, case["expect"]))

    def test_pixels_match_reference(self):
        for seed, name in enumerate(CASE_NAMES):
            with self.subTest(case=name):
                case = read_case(name)
                reference = Reference(case["kernel"], case["window"], case["zones"], case["raster"])
                samples = sample_pixels(case["zones"], seed)
                self.assertEqual(mismatches(reference, case["expect"], samples), [])

    def test_regeneration_is_identical(self):
        out = BUILD / "cases"
        run = subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(out)],
                             capture_output=True, text=True)
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)
        for name in CASE_NAMES:
            for path in sorted((CASES / name).glob("*.hex")):
                with self.subTest(file=f"{name}/{path.name}"):
                    lines = (out / name / path.name).read_text().splitlines()
                    self.assertIsNone(first_difference(lines, path.read_text().splitlines()))


class OtherTaps(unittest.TestCase):

    def test_reference_at_every_taps(self):
        for taps in (4, 5, 6):
            with self.subTest(taps=taps):
                kernel, window, descriptors, raster = gen_cases.short(taps)
                result = model.render(kernel, window, descriptors, raster, taps)
                reference = Reference(kernel, window, descriptors, raster, taps)
                self.assertEqual(mismatches(reference, result.beats, sample_pixels(descriptors, taps)), [])

    def test_taps_out_of_range(self):
        with self.assertRaises(ValueError):
            model.render([0] * 256, [0] * 256, [], [], taps=7)


class Saturation(unittest.TestCase):

    def test_column_low_count(self):
        # Full pixels against real taps of -128 give A = -40320 (C clamps to -2048) on rows 2 to 77,
        # where all five taps fall inside the zone, and -32256 (C = -2016) on rows 1 and 78.
        word = model.kernel_word([(-128, 0)] * 5, [(0, 0), (0, 0), (64, 0), (0, 0), (0, 0)], 128)
        kernel = [word] * 256
        window = [model.window_word(2048, 2048)] * 256
        pixels = np.full((80, 80), 63)
        result = model.render(kernel, window, [model.descriptor(0, 0, True, True)], model.raster_beats(pixels), taps=5)
        self.assertEqual(result.counts["column real", "low"], 8 * 76 * 80)
        others = {name: hits for name, hits in result.counts.hits.items() if name != "column real"}
        self.assertEqual(others, {name: [0, 0] for name in others})
        self.assertEqual(result.counts["column real", "high"], 0)

    def test_saturate_case_hits_every_bound(self):
        case = read_case("saturate")
        result = model.render(case["kernel"], case["window"], case["zones"], case["raster"])
        reachable = model.reachable_bounds(model.TAPS)
        self.assertEqual(len(reachable), 14)
        for name, side in reachable:
            with self.subTest(bound=f"{name} {side}"):
                self.assertGreater(result.counts[name, side], 0)

    def test_generator_fails_on_missed_bound(self):
        # a realistic case in place of the saturate case hits no bound
        original_saturate, original_argv = gen_cases.saturate, sys.argv
        gen_cases.saturate = gen_cases.short
        sys.argv = ["gen_cases.py", "--out", str(BUILD / "missed_bound")]
        printed = io.StringIO()
        try:
            with contextlib.redirect_stdout(printed):
                self.assertEqual(gen_cases.main(), 1)
            self.assertIn("FAIL: bounds never hit: column real low", printed.getvalue())
        finally:
            gen_cases.saturate, sys.argv = original_saturate, original_argv

    def test_generator_fails_on_hidden_bound(self):
        # Without zones 4 and 5 every row-pass bound is hit but hidden by a later clamp.
        original_saturate, original_argv = gen_cases.saturate, sys.argv

        def first_four_zones(taps):
            kernel, window, descriptors, raster = original_saturate(taps)
            return kernel, window, descriptors[:4], raster[:4 * model.RASTER_BEATS]

        gen_cases.saturate = first_four_zones
        sys.argv = ["gen_cases.py", "--out", str(BUILD / "hidden_bound")]
        printed = io.StringIO()
        try:
            with contextlib.redirect_stdout(printed):
                self.assertEqual(gen_cases.main(), 1)
            self.assertNotIn("bounds never hit", printed.getvalue())
            self.assertIn("FAIL: bounds that no output beat shows: row real low, row real high", printed.getvalue())
        finally:
            gen_cases.saturate, sys.argv = original_saturate, original_argv

    def test_moved_bound_changes_only_clamped_values(self):
        case = read_case("saturate")
        moved = gen_cases.render_with_moved_bound(
            (case["kernel"], case["window"], case["zones"], case["raster"]), model.TAPS, "window multiply", "high")
        base = model.render(case["kernel"], case["window"], case["zones"], case["raster"])
        before = np.concatenate([pixels[:, 16:64].ravel() for pixels in base.sent])
        after = np.concatenate([pixels[:, 16:64].ravel() for pixels in moved.sent])
        changed = before != after
        self.assertTrue(changed.any())
        self.assertTrue((before[changed] == 65535).all())
        self.assertTrue((after[changed] == 65533).all())

    def test_reachability_at_four_taps(self):
        # the column pass peaks at 4 * 63 * 128 / 16 = 2016, inside its range
        reachable = model.reachable_bounds(4)
        self.assertNotIn(("column real", "low"), reachable)
        self.assertNotIn(("square", "high"), reachable)
        self.assertIn(("weight", "high"), reachable)


class CheckFailsOnBadInput(unittest.TestCase):

    def setUp(self):
        case = read_case("workload")
        self.case = case
        self.samples = sample_pixels(case["zones"], 0)

    def test_truncating_rounding_is_caught(self):
        reference = Reference(self.case["kernel"], self.case["window"], self.case["zones"], self.case["raster"],
                              rounding=truncate)
        self.assertNotEqual(mismatches(reference, self.case["expect"], self.samples), [])

    def test_changed_pixel_is_caught(self):
        raster = list(self.case["raster"])
        zone, x, y = 3, 40, 40
        raster[800 * zone + 10 * y + x // 8] ^= 0x3F << (6 * (x % 8))
        reference = Reference(self.case["kernel"], self.case["window"], self.case["zones"], raster)
        self.assertNotEqual(mismatches(reference, self.case["expect"], [(zone, x, y)]), [])

    def test_missing_margin_is_caught(self):
        reference = Reference(self.case["kernel"], self.case["window"], self.case["zones"], self.case["raster"],
                              use_margin=False)
        self.assertNotEqual(mismatches(reference, self.case["expect"], self.samples), [])


if __name__ == "__main__":
    unittest.main()
