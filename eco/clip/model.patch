diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -284,6 +284,103 @@
     return kernel_image(rng, taps, sets), window_image(rng, windows), descriptors, raster
 
 
+def block(pixels, rows, columns, level):
+    pixels[rows[0]:rows[1] + 1, columns[0]:columns[1] + 1] = level
+
+
+def clip(taps):
+    """Zones whose pixel results clip at each narrowing of the top on its own, in known places."""
+    rng = random.Random(106)
+
+    # Eight equal terms of real taps, so that a uniform block of level P gives one S inside it:
+    # 63 takes S past 65535 and 32 gives about 40,000.
+    term = model.kernel_word([(127, 0)] * taps, [(127, 0)] * taps, 128)
+    sets = {5: [garbage_word(rng, term, taps) for _ in range(model.TERMS)]}
+
+    # window sets: the held columns at half gain, the held columns at 4000, and a block of G past 4095
+    flat = [2048] * model.ZONE
+    windows = {
+        0: ([2048 if a < model.CORE else 1024 for a in range(model.ZONE)], flat),
+        1: ([2048 if a < model.CORE else 4000 for a in range(model.ZONE)], flat),
+        2: ([3000 if 24 <= a <= 39 else 2048 for a in range(model.ZONE)],
+            [3000 if 48 <= a <= 63 else 2048 for a in range(model.ZONE)]),
+    }
+
+    zones = [np.zeros((model.ZONE, model.ZONE), dtype=np.int64) for _ in range(5)]
+
+    # zone 0: S clips in the held columns only, and V is half of 65535
+    block(zones[0], (8, 31), (66, 79), 63)
+
+    # zone 1: its rows 20 to 31 add about 40,000 to that held half, and its own held columns
+    # clip at V alone
+    block(zones[1], (20, 31), (0, 15), 32)
+    block(zones[1], (44, 67), (66, 79), 32)
+
+    # zone 2: last of the strip, with a block of G past 4095 and a bright block that does not clip
+    block(zones[2], (4, 15), (24, 39), 32)
+
+    # zone 3: a strip of one zone that clips nowhere
+    block(zones[3], (30, 49), (8, 71), 32)
+
+    # zone 4: a strip of one zone at full coverage, where S and V clip together
+    block(zones[4], (0, 79), (0, 79), 63)
+
+    raster = []
+    for pixels in zones:
+        raster.extend(model.raster_beats(pixels))
+    descriptors = strip_descriptors([3, 1, 1], [5] * 5, [0, 1, 2, 0, 1])
+    return kernel_image(rng, taps, sets), window_image(rng, windows), descriptors, raster
+
+
+def wrap(taps):
+    """Eleven zones of realistic raster whose window products all clip, so CLIPPED passes 65,535."""
+    rng = random.Random(107)
+    weights = [None] * model.TERMS
+    sets = {}
+    for kernel_set in range(4):
+        sets[kernel_set], weights = workload_set(rng, taps, weights)
+    strips = [4, 4, 3]
+    raster = []
+    for length in strips:
+        raster.extend(strip_rasters(rng, length))
+
+    # every product is at least 2897 squared, which rounds to 4098
+    windows = {}
+    for window_set in range(3):
+        windows[window_set] = ([rng.randrange(2897, 4096) for _ in range(model.ZONE)],
+                               [rng.randrange(2897, 4096) for _ in range(model.ZONE)])
+    zones = sum(strips)
+    descriptors = strip_descriptors(strips, [zone % 4 for zone in range(zones)], [zone % 3 for zone in range(zones)])
+    return kernel_image(rng, taps, sets), window_image(rng, windows), descriptors, raster
+
+
+# CLIPPED PIXELS
+
+def clip_kinds(result, descriptors):
+    """Pixel results of each kind that the clip case must show, over all its zones."""
+    kinds = dict.fromkeys(("held S", "window G", "margin V", "overlap O", "counted twice", "several steps"), 0)
+    margin = slice(model.CORE, model.ZONE)
+    held_before = np.zeros((model.ZONE, model.MARGIN), dtype=bool)
+    for flags, value in zip(result.clip_flags, descriptors):
+        _, _, first, last = model.descriptor_fields(value)
+        reduction = flags["reduction"]
+        product = flags["window product"]
+        multiply = flags["window multiply"]
+        overlap = flags["overlap add"]
+        if first:
+            held_before[:] = False
+        if not last:
+            kinds["held S"] += int(np.count_nonzero((reduction & ~multiply)[:, margin]))
+            kinds["margin V"] += int(np.count_nonzero((multiply & ~reduction & ~product)[:, margin]))
+        kinds["window G"] += int(np.count_nonzero(product & ~reduction))
+        kinds["overlap O"] += int(np.count_nonzero(overlap & ~reduction & ~product & ~multiply))
+        counted = reduction | product | multiply | overlap
+        kinds["counted twice"] += int(np.count_nonzero(held_before & counted[:, :model.MARGIN]))
+        kinds["several steps"] += int(np.count_nonzero(reduction.astype(int) + product + multiply + overlap > 1))
+        held_before = counted[:, margin] & (not last)
+    return kinds
+
+
 # BOUND VISIBILITY
 
 def render_with_moved_bound(case, taps, name, side, tile=None):
@@ -339,7 +436,7 @@
     path.write_text("".join(f"{value:0{digits}x}\n" for value in values))
 
 
-def write_case(folder, kernel, window, descriptors, raster, beats):
+def write_case(folder, kernel, window, descriptors, raster, beats, clipped):
     folder.mkdir(parents=True, exist_ok=True)
     write_lines(folder / "counts.hex", [len(descriptors), len(raster), len(beats)], 8)
     write_lines(folder / "kernel.hex", kernel, 64)
@@ -347,6 +444,7 @@
     write_lines(folder / "zones.hex", descriptors, 3)
     write_lines(folder / "raster.hex", raster, 12)
     write_lines(folder / "expect.hex", beats, 16)
+    write_lines(folder / "clipped.hex", clipped, 4)
 
 
 def build_cases(taps):
@@ -358,6 +456,8 @@
         "saturate": saturate(taps),
         "reset_a": reset_a,
         "reset_b": reset_b,
+        "clip": clip(taps),
+        "wrap": wrap(taps),
     }
 
 
@@ -368,16 +468,19 @@
     options = parser.parse_args()
     start = time.monotonic()
 
-    print(f"{'case':10} {'zones':>5} {'raster':>7} {'expect':>7} {'saturated':>10} {'zero':>7}")
+    print(f"{'case':10} {'zones':>5} {'raster':>7} {'expect':>7} {'saturated':>10} {'zero':>7} {'clipped':>8}")
     saturate_case = None
     saturate_result = None
+    results = {}
     for name, case in build_cases(options.taps).items():
         kernel, window, descriptors, raster = case
         result = model.render(kernel, window, descriptors, raster, options.taps)
-        write_case(options.out / name, kernel, window, descriptors, raster, result.beats)
+        clipped = result.clipped_register()
+        write_case(options.out / name, kernel, window, descriptors, raster, result.beats, clipped)
         sent = np.concatenate([pixels.ravel() for pixels in result.sent])
         print(f"{name:10} {len(descriptors):5} {len(raster):7} {len(result.beats):7} "
-              f"{np.mean(sent == 65535):10.4f} {np.mean(sent == 0):7.4f}")
+              f"{np.mean(sent == 65535):10.4f} {np.mean(sent == 0):7.4f} {sum(result.clipped_totals()):8}")
+        results[name] = (case, result)
         if name == "saturate":
             saturate_case, saturate_result = case, result
 
@@ -416,12 +519,31 @@
             print(f"  {name + ' ' + side:16} " + " ".join(f"{count:8}" for count in counts))
             hidden.extend(f"{name} {side} in tile {tile}" for tile, count in enumerate(counts) if count == 0)
 
+    # The clip case must show every kind of clipped result, and the wrap case must wrap.
+    print("\nclipped pixel results by zone, and CLIPPED once ZONES counts the zone:")
+    for name in ("clip", "wrap"):
+        result = results[name][1]
+        print(f"  {name:6} " + " ".join(f"{total:5}" for total in result.clipped_totals()))
+        print(f"  {'':6} " + " ".join(f"{value:5}" for value in result.clipped_register()))
+    (_, _, clip_descriptors, _), clip_result = results["clip"]
+    kinds = clip_kinds(clip_result, clip_descriptors)
+    print("clip case, pixel results by kind: " + ", ".join(f"{kind} {count}" for kind, count in kinds.items()))
+    unclipped = [zone for zone, total in enumerate(clip_result.clipped_totals()) if total == 0]
+    absent = [kind for kind, count in kinds.items() if count == 0]
+    if not unclipped:
+        absent.append("a zone with no clipped result")
+    wrap_result = results["wrap"][1]
+    if sum(wrap_result.clipped_totals()) < model.CLIPPED_WRAP:
+        absent.append("a count past 65,535")
+
     print(f"\nwritten to {options.out} in {time.monotonic() - start:.1f} s")
     if missing:
         print("FAIL: bounds never hit: " + ", ".join(missing))
     if hidden:
         print("FAIL: bounds that no output beat shows: " + ", ".join(hidden))
-    return 1 if missing or hidden else 0
+    if absent:
+        print("FAIL: clipped results missing from the clip and wrap cases: " + ", ".join(absent))
+    return 1 if missing or hidden or absent else 0
 
 
 if __name__ == "__main__":
diff -ruN a/model/ola_model.py b/model/ola_model.py
--- a/model/ola_model.py
+++ b/model/ola_model.py
@@ -13,6 +13,7 @@
 PIXELS_IN = 8                # pixels a raster beat
 PIXELS_OUT = 4               # pixels an intensity beat
 WINDOW_SET_WORDS = 80
+CLIPPED_WRAP = 1 << 16       # CLIPPED is 16 bits and wraps
 
 
 def package_taps():
@@ -78,6 +79,11 @@
     return np.clip(value, low, high)
 
 
+def beyond(value, name):
+    low, high = BOUNDS[name]
+    return (value < low) | (value > high)
+
+
 def reachable_bounds(taps):
     """Bounds that some input can drive past, found from the extremes of each step.
 
@@ -231,17 +237,27 @@
     return sat(rnd(square * weight, 7), "weight", counts)
 
 
-def zone_intensity(pixels, kernel_ram, window_ram, kernel_set, window_set, taps=TAPS, counts=None):
-    """Window-multiplied intensity V of one zone, indexed [y, x]."""
+def zone_intensity(pixels, kernel_ram, window_ram, kernel_set, window_set, taps=TAPS, counts=None, flags=None):
+    """Window-multiplied intensity V of one zone, indexed [y, x].
+
+    With flags given (a dict), the pixels that saturated at S, G and V are stored in it by step name.
+    """
     total = np.zeros((ZONE, ZONE), dtype=np.int64)
     for term in range(TERMS):
         column_taps, row_taps, weight = kernel_term(kernel_ram[8 * kernel_set + term], taps)
         total += term_output(pixels, column_taps, row_taps, weight, taps, counts)
-    reduced = sat(rnd(total, 2), "reduction", counts)
+    rounded = rnd(total, 2)
+    reduced = sat(rounded, "reduction", counts)
 
     wx, wy = window_tables(window_ram, window_set)
-    product = sat(rnd(wy[:, None] * wx[None, :], 11), "window product", counts)
-    return sat(rnd(reduced * product, 11), "window multiply", counts)
+    window = rnd(wy[:, None] * wx[None, :], 11)
+    product = sat(window, "window product", counts)
+    multiplied = rnd(reduced * product, 11)
+    if flags is not None:
+        flags["reduction"] = beyond(rounded, "reduction")
+        flags["window product"] = beyond(window, "window product")
+        flags["window multiply"] = beyond(multiplied, "window multiply")
+    return sat(multiplied, "window multiply", counts)
 
 
 # ZONE SEQUENCE
@@ -252,8 +268,23 @@
     zone_beats: list = field(default_factory=list)     # beats of each zone
     intensity: list = field(default_factory=list)      # V of each zone, [y, x]
     sent: list = field(default_factory=list)           # pixels sent by each zone, [y, x]
+    clip_flags: list = field(default_factory=list)     # saturated pixels of each zone by step, [y, x]
     counts: SaturationCount = field(default_factory=SaturationCount)
 
+    def clipped_totals(self):
+        """Clipped pixel results of each zone, each counted once however many of its steps clipped."""
+        totals = []
+        for flags in self.clip_flags:
+            clipped = np.zeros((ZONE, ZONE), dtype=bool)
+            for mask in flags.values():
+                clipped |= mask
+            totals.append(int(np.count_nonzero(clipped)))
+        return totals
+
+    def clipped_register(self):
+        """CLIPPED once ZONES has counted each zone, from 0 at the core reset."""
+        return [int(total) % CLIPPED_WRAP for total in np.cumsum(self.clipped_totals())]
+
 
 def pack_beats(pixels):
     lanes = np.asarray(pixels, dtype=np.uint64).reshape(-1, PIXELS_OUT)
@@ -279,14 +310,18 @@
         kernel_set, window_set, first, last = descriptor_fields(value)
         pixels = raster_pixels(raster[RASTER_BEATS * zone:RASTER_BEATS * (zone + 1)])
         counts = SaturationCount()
-        intensity = zone_intensity(pixels, kernel_ram, window_ram, kernel_set, window_set, taps, counts)
+        flags = {}
+        intensity = zone_intensity(pixels, kernel_ram, window_ram, kernel_set, window_set, taps, counts, flags)
 
         # A FIRST zone drops whatever margin the previous zone held, even one that was not
         # LAST: its columns 0 to 15 go out as V and clear the banks before 64 to 79 refill them.
         sent = intensity[:, :ZONE if last else CORE].copy()
         ignore = first or (after_reset and zone == 0)
+        flags["overlap add"] = np.zeros((ZONE, ZONE), dtype=bool)
         if not ignore:
-            sent[:, :MARGIN] = sat(sent[:, :MARGIN] + held, "overlap add", counts)
+            added = sent[:, :MARGIN] + held
+            flags["overlap add"][:, :MARGIN] = beyond(added, "overlap add")
+            sent[:, :MARGIN] = sat(added, "overlap add", counts)
 
         # a LAST zone leaves every bank cleared
         if last:
@@ -299,5 +334,6 @@
         result.zone_beats.append(beats)
         result.intensity.append(intensity)
         result.sent.append(sent)
+        result.clip_flags.append(flags)
         result.counts.add(counts)
     return result
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -4,6 +4,7 @@
 import random
 import subprocess
 import sys
+import tempfile
 import unittest
 from pathlib import Path
 
@@ -18,7 +19,11 @@
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases"
-BUILD = ROOT / "build" / "model"
+
+# Regenerated cases go to a temporary folder, because the ECO's copy of the sources has no build
+# folder of its own.
+BUILD_FOLDER = tempfile.TemporaryDirectory(prefix="ola_model_")
+BUILD = Path(BUILD_FOLDER.name)
 
 
 # REFERENCE BY PLAIN LOOPS
@@ -43,7 +48,8 @@
 class Reference:
     """Straight per-pixel evaluation of the arithmetic table from the raw RAM words and beats."""
 
-    def __init__(self, kernel, window, descriptors, raster, taps=model.TAPS, rounding=round_half_up, use_margin=True):
+    def __init__(self, kernel, window, descriptors, raster, taps=model.TAPS, rounding=round_half_up, use_margin=True,
+                 count_held=True):
         self.kernel = kernel
         self.window = window
         self.descriptors = descriptors
@@ -51,6 +57,7 @@
         self.taps = taps
         self.rounding = rounding
         self.use_margin = use_margin
+        self.count_held = count_held
 
     def pixel(self, zone, x, y):
         if not (0 <= x < 80 and 0 <= y < 80):
@@ -58,7 +65,8 @@
         beat = self.raster[800 * zone + 10 * y + x // 8]
         return (beat >> (6 * (x % 8))) & 0x3F
 
-    def intensity(self, zone, x, y):
+    def unclamped(self, zone, x, y):
+        """S, G and V of one pixel before their own clamps."""
         taps = self.taps
         above = taps // 2
         kernel_set = self.descriptors[zone] & 0x1F
@@ -87,20 +95,36 @@
             row_imag = clamp(self.rounding(imag_sum, 6), -32768, 32767)
             square = clamp(self.rounding(row_real ** 2 + row_imag ** 2, 14), 0, 65535)
             total += clamp(self.rounding(square * weight, 7), 0, 65535)
-        reduced = clamp(self.rounding(total, 2), 0, 65535)
+        reduced = self.rounding(total, 2)
         wx = self.window[80 * window_set + x] & 0xFFF
         wy = (self.window[80 * window_set + y] >> 32) & 0xFFF
-        product = clamp(self.rounding(wx * wy, 11), 0, 4095)
-        return clamp(self.rounding(reduced * product, 11), 0, 65535)
+        product = self.rounding(wx * wy, 11)
+        return reduced, product, self.rounding(clamp(reduced, 0, 65535) * clamp(product, 0, 4095), 11)
 
-    def sent(self, zone, x, y):
+    def intensity(self, zone, x, y):
+        return clamp(self.unclamped(zone, x, y)[2], 0, 65535)
+
+    def held(self, zone, x, y):
+        """The held word that column x < 16 adds, or None where nothing is added."""
         first = (self.descriptors[zone] >> 8) & 1
-        value = self.intensity(zone, x, y)
         if x >= 16 or first or zone == 0 or not self.use_margin:
-            return value
+            return None
         previous_last = (self.descriptors[zone - 1] >> 9) & 1
-        held = 0 if previous_last else self.intensity(zone - 1, 64 + x, y)
-        return clamp(value + held, 0, 65535)
+        return 0 if previous_last else self.intensity(zone - 1, 64 + x, y)
+
+    def sent(self, zone, x, y):
+        value = self.intensity(zone, x, y)
+        held = self.held(zone, x, y)
+        return value if held is None else clamp(value + held, 0, 65535)
+
+    def clipped(self, zone, x, y):
+        last = (self.descriptors[zone] >> 9) & 1
+        if x >= 64 and not last and not self.count_held:
+            return False
+        reduced, product, multiplied = self.unclamped(zone, x, y)
+        held = self.held(zone, x, y)
+        added = 0 if held is None else clamp(multiplied, 0, 65535) + held
+        return reduced > 65535 or product > 4095 or multiplied > 65535 or added > 65535
 
 
 def beat_position(descriptors, zone, x, y):
@@ -132,6 +156,26 @@
     return found
 
 
+def clip_mismatches(reference, result, samples):
+    found = []
+    for zone, x, y in samples:
+        got = any(bool(mask[y, x]) for mask in result.clip_flags[zone].values())
+        want = reference.clipped(zone, x, y)
+        if got != want:
+            found.append((zone, x, y, got, want))
+    return found
+
+
+# Places in the clip case where one kind of clipped result is made, as (zone, x, y).
+CLIP_PLACES = {
+    "held S": (0, 72, 20),
+    "overlap O": (1, 8, 25),
+    "margin V": (1, 72, 50),
+    "window G": (2, 30, 55),
+    "not clipped": (3, 40, 40),
+}
+
+
 def first_difference(got, want):
     """Index and values of the first differing entry, or None; cheap on long lists."""
     for index, (left, right) in enumerate(zip(got, want)):
@@ -148,10 +192,15 @@
 
 def read_case(name):
     folder = CASES / name
-    return {part: read_hex(folder / f"{part}.hex") for part in ("counts", "kernel", "window", "zones", "raster", "expect")}
+    parts = ("counts", "kernel", "window", "zones", "raster", "expect", "clipped")
+    return {part: read_hex(folder / f"{part}.hex") for part in parts}
 
 
-CASE_NAMES = ("workload", "short", "late", "saturate", "reset_a", "reset_b")
+def render_case(case):
+    return model.render(case["kernel"], case["window"], case["zones"], case["raster"])
+
+
+CASE_NAMES = ("workload", "short", "late", "saturate", "reset_a", "reset_b", "clip", "wrap")
 
 
 class CommittedCases(unittest.TestCase):
@@ -163,8 +212,9 @@
                 self.assertEqual(len(case["kernel"]), 256)
                 self.assertEqual(len(case["window"]), 256)
                 self.assertEqual(case["counts"], [len(case["zones"]), len(case["raster"]), len(case["expect"])])
-                result = model.render(case["kernel"], case["window"], case["zones"], case["raster"])
+                result = render_case(case)
                 self.assertIsNone(first_difference(result.beats, case["expect"]))
+                self.assertEqual(result.clipped_register(), case["clipped"])
 
     def test_pixels_match_reference(self):
         for seed, name in enumerate(CASE_NAMES):
@@ -186,6 +236,109 @@
                     self.assertIsNone(first_difference(lines, path.read_text().splitlines()))
 
 
+class Clipped(unittest.TestCase):
+
+    def setUp(self):
+        self.word = model.kernel_word([(127, 0)] * model.TAPS, [(127, 0)] * model.TAPS, 128)
+
+    def render(self, levels, wx, wy, strips):
+        """Zones of uniform pixels under one window set."""
+        raster = []
+        for level in levels:
+            raster.extend(model.raster_beats(np.full((80, 80), level)))
+        window = [model.window_word(wx, wy)] * 256
+        descriptors = gen_cases.strip_descriptors(strips, [0] * len(levels), [0] * len(levels))
+        return model.render([self.word] * 256, window, descriptors, raster)
+
+    def test_clipped_pixels_match_reference(self):
+        for seed, name in enumerate(("clip", "saturate", "wrap")):
+            with self.subTest(case=name):
+                case = read_case(name)
+                reference = Reference(case["kernel"], case["window"], case["zones"], case["raster"])
+                samples = sample_pixels(case["zones"], seed, per_zone=6)
+                if name == "clip":
+                    samples += list(CLIP_PLACES.values())
+                self.assertEqual(clip_mismatches(reference, render_case(case), samples), [])
+
+    def test_clip_places(self):
+        case = read_case("clip")
+        reference = Reference(case["kernel"], case["window"], case["zones"], case["raster"])
+        for kind, (zone, x, y) in CLIP_PLACES.items():
+            with self.subTest(kind=kind):
+                self.assertEqual(reference.clipped(zone, x, y), kind != "not clipped")
+
+    def test_window_product_clips_every_pixel(self):
+        # wx = wy = 3000 gives G = 4395 whatever the pixels
+        result = self.render([0] * 11, 3000, 3000, [4, 4, 3])
+        self.assertEqual(result.clipped_totals(), [6400] * 11)
+        self.assertEqual(result.clipped_register()[-2:], [64000, 4864])
+
+    def test_pixel_counts_once(self):
+        # full coverage under a full-scale window clips S, G and V together
+        result = self.render([63], 4095, 4095, [1])
+        flags = result.clip_flags[0]
+        self.assertTrue((flags["reduction"] & flags["window product"] & flags["window multiply"]).any())
+        self.assertEqual(result.clipped_totals(), [6400])
+
+    def test_overlap_add_after_held_margin(self):
+        # level 32 gives V of about 40,000, so a held pixel plus a new one passes 65,535
+        joined = self.render([32, 32], 2048, 2048, [2])
+        self.assertFalse(joined.clip_flags[0]["overlap add"].any())
+        added = joined.clip_flags[1]["overlap add"]
+        self.assertTrue(added[:, :16].any())
+        self.assertFalse(added[:, 16:].any())
+        self.assertEqual(joined.clipped_totals()[1], int(np.count_nonzero(added)))
+        separate = self.render([32, 32], 2048, 2048, [1, 1])
+        self.assertEqual(separate.clipped_totals(), [0, 0])
+
+    def test_held_pixels_count(self):
+        case = read_case("clip")
+        result = render_case(case)
+        flags = result.clip_flags[0]
+        self.assertFalse(flags["window multiply"].any())
+        self.assertFalse(flags["reduction"][:, :64].any())
+        self.assertEqual(result.clipped_totals()[0], int(np.count_nonzero(flags["reduction"][:, 64:])))
+
+
+class ClipCheckFailsOnBadInput(unittest.TestCase):
+
+    def test_wrong_clipped_value_is_caught(self):
+        case = read_case("clip")
+        case["clipped"][2] += 1
+        self.assertNotEqual(render_case(case).clipped_register(), case["clipped"])
+
+    def test_uncounted_held_pixel_is_caught(self):
+        case = read_case("clip")
+        reference = Reference(case["kernel"], case["window"], case["zones"], case["raster"], count_held=False)
+        self.assertNotEqual(clip_mismatches(reference, render_case(case), list(CLIP_PLACES.values())), [])
+
+    def test_count_per_step_is_caught(self):
+        case = read_case("clip")
+        result = render_case(case)
+        per_step = np.cumsum([sum(int(np.count_nonzero(mask)) for mask in flags.values())
+                              for flags in result.clip_flags]) % model.CLIPPED_WRAP
+        self.assertNotEqual(list(per_step), case["clipped"])
+
+    def test_count_that_sticks_is_caught(self):
+        case = read_case("wrap")
+        sticking = [min(total, 65535) for total in np.cumsum(render_case(case).clipped_totals())]
+        self.assertNotEqual(sticking, case["clipped"])
+
+    def test_generator_fails_on_missing_clip(self):
+        # the short case in place of the clip case clips nowhere
+        original_clip, original_argv = gen_cases.clip, sys.argv
+        gen_cases.clip = gen_cases.short
+        sys.argv = ["gen_cases.py", "--out", str(BUILD / "missing_clip")]
+        printed = io.StringIO()
+        try:
+            with contextlib.redirect_stdout(printed):
+                self.assertEqual(gen_cases.main(), 1)
+            self.assertIn("FAIL: clipped results missing from the clip and wrap cases: held S, window G",
+                          printed.getvalue())
+        finally:
+            gen_cases.clip, sys.argv = original_clip, original_argv
+
+
 class OtherTaps(unittest.TestCase):
 
     def test_reference_at_every_taps(self):
