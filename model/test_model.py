import contextlib
import io
import os
import random
import subprocess
import sys
import tempfile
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

# Regenerated cases go to a temporary folder, because the ECO's copy of the sources has no build
# folder of its own.
BUILD_FOLDER = tempfile.TemporaryDirectory(prefix="ola_model_")
BUILD = Path(BUILD_FOLDER.name)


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

    def __init__(self, kernel, window, descriptors, raster, taps=model.TAPS, rounding=round_half_up, use_margin=True,
                 count_held=True):
        self.kernel = kernel
        self.window = window
        self.descriptors = descriptors
        self.raster = raster
        self.taps = taps
        self.rounding = rounding
        self.use_margin = use_margin
        self.count_held = count_held

    def pixel(self, zone, x, y):
        if not (0 <= x < 80 and 0 <= y < 80):
            return 0
        beat = self.raster[800 * zone + 10 * y + x // 8]
        return (beat >> (6 * (x % 8))) & 0x3F

    def unclamped(self, zone, x, y):
        """S, G and V of one pixel before their own clamps."""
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
        reduced = self.rounding(total, 2)
        wx = self.window[80 * window_set + x] & 0xFFF
        wy = (self.window[80 * window_set + y] >> 32) & 0xFFF
        product = self.rounding(wx * wy, 11)
        return reduced, product, self.rounding(clamp(reduced, 0, 65535) * clamp(product, 0, 4095), 11)

    def intensity(self, zone, x, y):
        return clamp(self.unclamped(zone, x, y)[2], 0, 65535)

    def held(self, zone, x, y):
        """The held word that column x < 16 adds, or None where nothing is added."""
        first = (self.descriptors[zone] >> 8) & 1
        if x >= 16 or first or zone == 0 or not self.use_margin:
            return None
        previous_last = (self.descriptors[zone - 1] >> 9) & 1
        return 0 if previous_last else self.intensity(zone - 1, 64 + x, y)

    def sent(self, zone, x, y):
        value = self.intensity(zone, x, y)
        held = self.held(zone, x, y)
        return value if held is None else clamp(value + held, 0, 65535)

    def clipped(self, zone, x, y):
        last = (self.descriptors[zone] >> 9) & 1
        if x >= 64 and not last and not self.count_held:
            return False
        reduced, product, multiplied = self.unclamped(zone, x, y)
        held = self.held(zone, x, y)
        added = 0 if held is None else clamp(multiplied, 0, 65535) + held
        return reduced > 65535 or product > 4095 or multiplied > 65535 or added > 65535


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


def clip_mismatches(reference, result, samples):
    found = []
    for zone, x, y in samples:
        got = any(bool(mask[y, x]) for mask in result.clip_flags[zone].values())
        want = reference.clipped(zone, x, y)
        if got != want:
            found.append((zone, x, y, got, want))
    return found


# Places in the clip case where one kind of clipped result is made, as (zone, x, y).
CLIP_PLACES = {
    "held S": (0, 72, 20),
    "overlap O": (1, 8, 25),
    "margin V": (1, 72, 50),
    "window G": (2, 30, 55),
    "not clipped": (3, 40, 40),
}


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
    parts = ("counts", "kernel", "window", "zones", "raster", "expect", "clipped")
    return {part: read_hex(folder / f"{part}.hex") for part in parts}


def render_case(case):
    return model.render(case["kernel"], case["window"], case["zones"], case["raster"])


CASE_NAMES = ("workload", "short", "late", "saturate", "reset_a", "reset_b", "clip", "wrap")


class CommittedCases(unittest.TestCase):

    def test_files_match_model(self):
        for name in CASE_NAMES:
            with self.subTest(case=name):
                case = read_case(name)
                self.assertEqual(len(case["kernel"]), 256)
                self.assertEqual(len(case["window"]), 256)
                self.assertEqual(case["counts"], [len(case["zones"]), len(case["raster"]), len(case["expect"])])
                result = render_case(case)
                self.assertIsNone(first_difference(result.beats, case["expect"]))
                self.assertEqual(result.clipped_register(), case["clipped"])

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


class Clipped(unittest.TestCase):

    def setUp(self):
        self.word = model.kernel_word([(127, 0)] * model.TAPS, [(127, 0)] * model.TAPS, 128)

    def render(self, levels, wx, wy, strips):
        """Zones of uniform pixels under one window set."""
        raster = []
        for level in levels:
            raster.extend(model.raster_beats(np.full((80, 80), level)))
        window = [model.window_word(wx, wy)] * 256
        descriptors = gen_cases.strip_descriptors(strips, [0] * len(levels), [0] * len(levels))
        return model.render([self.word] * 256, window, descriptors, raster)

    def test_clipped_pixels_match_reference(self):
        for seed, name in enumerate(("clip", "saturate", "wrap")):
            with self.subTest(case=name):
                case = read_case(name)
                reference = Reference(case["kernel"], case["window"], case["zones"], case["raster"])
                samples = sample_pixels(case["zones"], seed, per_zone=6)
                if name == "clip":
                    samples += list(CLIP_PLACES.values())
                self.assertEqual(clip_mismatches(reference, render_case(case), samples), [])

    def test_clip_places(self):
        case = read_case("clip")
        reference = Reference(case["kernel"], case["window"], case["zones"], case["raster"])
        for kind, (zone, x, y) in CLIP_PLACES.items():
            with self.subTest(kind=kind):
                self.assertEqual(reference.clipped(zone, x, y), kind != "not clipped")

    def test_window_product_clips_every_pixel(self):
        # wx = wy = 3000 gives G = 4395 whatever the pixels
        result = self.render([0] * 11, 3000, 3000, [4, 4, 3])
        self.assertEqual(result.clipped_totals(), [6400] * 11)
        self.assertEqual(result.clipped_register()[-2:], [64000, 4864])

    def test_pixel_counts_once(self):
        # full coverage under a full-scale window clips S, G and V together
        result = self.render([63], 4095, 4095, [1])
        flags = result.clip_flags[0]
        self.assertTrue((flags["reduction"] & flags["window product"] & flags["window multiply"]).any())
        self.assertEqual(result.clipped_totals(), [6400])

    def test_overlap_add_after_held_margin(self):
        # level 32 gives V of about 40,000, so a held pixel plus a new one passes 65,535
        joined = self.render([32, 32], 2048, 2048, [2])
        self.assertFalse(joined.clip_flags[0]["overlap add"].any())
        added = joined.clip_flags[1]["overlap add"]
        self.assertTrue(added[:, :16].any())
        self.assertFalse(added[:, 16:].any())
        self.assertEqual(joined.clipped_totals()[1], int(np.count_nonzero(added)))
        separate = self.render([32, 32], 2048, 2048, [1, 1])
        self.assertEqual(separate.clipped_totals(), [0, 0])

    def test_held_pixels_count(self):
        case = read_case("clip")
        result = render_case(case)
        flags = result.clip_flags[0]
        self.assertFalse(flags["window multiply"].any())
        self.assertFalse(flags["reduction"][:, :64].any())
        self.assertEqual(result.clipped_totals()[0], int(np.count_nonzero(flags["reduction"][:, 64:])))


class ClipCheckFailsOnBadInput(unittest.TestCase):

    def test_wrong_clipped_value_is_caught(self):
        case = read_case("clip")
        case["clipped"][2] += 1
        self.assertNotEqual(render_case(case).clipped_register(), case["clipped"])

    def test_uncounted_held_pixel_is_caught(self):
        case = read_case("clip")
        reference = Reference(case["kernel"], case["window"], case["zones"], case["raster"], count_held=False)
        self.assertNotEqual(clip_mismatches(reference, render_case(case), list(CLIP_PLACES.values())), [])

    def test_count_per_step_is_caught(self):
        case = read_case("clip")
        result = render_case(case)
        per_step = np.cumsum([sum(int(np.count_nonzero(mask)) for mask in flags.values())
                              for flags in result.clip_flags]) % model.CLIPPED_WRAP
        self.assertNotEqual(list(per_step), case["clipped"])

    def test_count_that_sticks_is_caught(self):
        case = read_case("wrap")
        sticking = [min(total, 65535) for total in np.cumsum(render_case(case).clipped_totals())]
        self.assertNotEqual(sticking, case["clipped"])

    def test_generator_fails_on_missing_clip(self):
        # the short case in place of the clip case clips nowhere
        original_clip, original_argv = gen_cases.clip, sys.argv
        gen_cases.clip = gen_cases.short
        sys.argv = ["gen_cases.py", "--out", str(BUILD / "missing_clip")]
        printed = io.StringIO()
        try:
            with contextlib.redirect_stdout(printed):
                self.assertEqual(gen_cases.main(), 1)
            self.assertIn("FAIL: clipped results missing from the clip and wrap cases: held S, window G",
                          printed.getvalue())
        finally:
            gen_cases.clip, sys.argv = original_clip, original_argv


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
