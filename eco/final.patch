--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -185,8 +185,8 @@
    * - 0x000
      - ID
      - read
-     - 0x5247_5301
-     - block identifier and revision
+     - 0x5247_5302
+     - block identifier and revision (0x5247_5301 in the base revision)
    * - 0x004
      - STATUS
      - read, write 1 to clear
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -28,8 +28,10 @@
 -------------------
 
 All arithmetic is on unsigned integers unless a quantity is marked signed.
-Division always truncates toward zero, and ``floor(x / 2^k)`` is a plain right
-shift of a non-negative value. ``sat(x)`` clips a value to 0xFFFE.
+Division truncates toward zero, and ``floor(x / 2^k)`` is a plain right shift
+of a non-negative value. The one signed quotient is the merge's weighted
+difference, where floor rounds toward minus infinity (an arithmetic right
+shift), so ``floor(-3413 / 4096)`` is -1. ``sat(x)`` clips a value to 0xFFFE.
 
 .. list-table::
    :header-rows: 1
@@ -58,6 +60,9 @@
    * - overlap sums A and B
      - 20 bits
      - 16 bins of at most 0xFFFE
+   * - overlap weight w
+     - 13 bits, Q1.12
+     - 0 to 4096, 0x1FFF when both gains are 0
    * - filter weights w0 to w3
      - 8 bits each
      - register FILTER
@@ -151,6 +156,20 @@
     x = 0xFFFF                          if v = 0xFFFF
     x = sat(floor(G * v / 4096))        otherwise
 
+The gain also gives the weight of the new gate in its overlap with gate
+g - 1::
+
+    D = G(prev) + G                     17 bits
+    w = floor(G(prev) * 4096 / D)       when D > 0
+    w = 0x1FFF                          when D = 0
+
+Because G(prev) <= D, w never exceeds 4096, and no saturation is needed. w is
+4096 only when G = 0. The step clamp keeps G below G(prev) * 16, so w is at
+least 240 and never 0. A gain that is held (dark or no-data overlap) gives
+exactly 2048, unless it is 0. The weight of D = 0 never shows in a result,
+because both gates are then scaled to 0 and every bin with data on either side
+is 0. The weight of a gate 0 job is formed but not used.
+
 Merge
 ^^^^^
 
@@ -160,16 +179,28 @@
     X(48g + b) = x(b)
 
 Bins 0 to 15 of gates 1 to 7 fall on bins that gate g - 1 wrote as its bins
-48 to 63, and are merged with them. Only bins with data are averaged::
+48 to 63, and are merged with them. Only bins with data are weighted, with
+the gate pair's w from Gain::
 
     old = X(48g + b),  new = x(b)
     old = 0xFFFF:  X = new
     new = 0xFFFF:  X = old
-    otherwise:     X = floor((old + new) / 2)
+    otherwise:     X = old + floor((w * (new - old) + 2047) / 4096)
 
-The average is the base revision's weight of one half in
-``old + w * (new - old)``. The final revision replaces it by a weight per
-gate pair.
+new - old is signed, and floor rounds toward minus infinity, so the weighted
+difference is rounded to the nearest integer for both signs, with exact halves
+going down. X always lies between old and new, so it stays within 0 to 0xFFFE
+and never takes the no-data code. A corrected count scaled by G has a variance
+that grows with G, so the new gate gets the weight G(g-1) / (G(g-1) + G(g)).
+
+For example, G(g-1) = 0x1000 and G(g) = 0x2000 give w = 1365, about one
+third. old = 300 and new = 600 give X = 400 (399.97 exactly), and old = 600
+and new = 300 give 500. With the gains the other way round, w = 2730 and the
+same pairs give 500 and 400. Equal gains give w = 2048, and X is then
+``floor((old + new) / 2)`` bit for bit, which is the base revision's average.
+So GAIN_LIMIT = 0x1000_1000 with STEP_UP of at least 0x1000 (its reset value
+is 0x2000) makes the block merge exactly as the base does.
+The ID register tells the two revisions apart (Interface, Registers).
 
 Peak engine
 ^^^^^^^^^^^
@@ -395,6 +426,16 @@
 written whole. Per bank and job this is one read and four writes in sixteen
 cycles.
 
+The weight is formed by a restoring divide in the gain unit, one bit a cycle
+after the clamp, and is ready four cycles before the old word is read. The
+merge weights the four fields of the word by twelve shift-and-add steps and a
+final add, so the merged word is written 14 cycles after the old word arrives,
+and no bank slot is held meanwhile. The old-word read goes ahead of a merged
+word that still waits for its slot. When gate g starts one or two cycles after
+gate g - 1 ends, the merged write of job (g - 1, 7) falls on the read slot of
+job (g, 0), and a read that waited behind it would take the parked word of job
+(g, 1).
+
 The peak engine works on the other tile buffer. One read of the same word in
 all four banks gives 16 consecutive stitched bins, so the ambient pass reads a
 pixel in 25 cycles. Filtering runs at four bins per cycle, 100 cycles a pixel.
@@ -417,8 +458,8 @@
      - 26
    * - gain (B after four beats, divide, clamps) and scaling
      - 22
-   * - merge and the last parked word
-     - 6
+   * - merge and the last parked word, with weighting
+     - 19
    * - ambient pass of pixel 0
      - 28
    * - eight pixels at 100 cycles
@@ -428,7 +469,7 @@
    * - interpolation of the last pixel's returns and output
      - 24
    * - total, against the specification's 1,100
-     - 1,046
+     - 1,059
 
 The per-stage figures are the budget. Measured figures are recorded with the
 run that produced them.
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -127,10 +127,11 @@
 class Merge(unittest.TestCase):
 
     def test_no_data_takes_other_side(self):
-        self.assertEqual(model.merge_bin(NO_DATA, 100), 100)
-        self.assertEqual(model.merge_bin(100, NO_DATA), 100)
-        self.assertEqual(model.merge_bin(NO_DATA, NO_DATA), NO_DATA)
-        self.assertEqual(model.merge_bin(101, 200), 150)
+        half = model.WEIGHT_HALF
+        self.assertEqual(model.merge_bin(NO_DATA, 100, half), 100)
+        self.assertEqual(model.merge_bin(100, NO_DATA, half), 100)
+        self.assertEqual(model.merge_bin(NO_DATA, NO_DATA, half), NO_DATA)
+        self.assertEqual(model.merge_bin(101, 200, half), 150)
 
     def test_overlap_after_retroreflector(self):
         jobs = [[0] * 64 for _ in range(model.GATES)]
@@ -143,6 +144,64 @@
         self.assertEqual(stitched[144:160], [5] * 16)
 
 
+class Weighting(unittest.TestCase):
+    """Specification, Merge: the new gate's weight G(g-1) / (G(g-1) + G(g))."""
+
+    def test_weights(self):
+        self.assertEqual(model.overlap_weight(ONE, 2 * ONE), 1365)
+        self.assertEqual(model.overlap_weight(2 * ONE, ONE), 2730)
+        self.assertEqual(model.overlap_weight(ONE, 0), 4096)
+        self.assertEqual(model.overlap_weight(0x4000, 0x0400), 3855)
+        self.assertEqual(model.overlap_weight(0x0400, 0x4000), 240)
+        self.assertEqual(model.overlap_weight(ONE, 0xFFFF), 240)
+        self.assertEqual(model.overlap_weight(0xFFFF, 1), 4095)
+        for gain in (1, ONE, 0xFFFF):
+            self.assertEqual(model.overlap_weight(gain, gain), model.WEIGHT_HALF)
+
+    def test_third_for_double_gain(self):
+        self.assertEqual(model.merge_bin(300, 600, 1365), 400)
+        self.assertEqual(model.merge_bin(600, 300, 1365), 500)
+        self.assertEqual(model.merge_bin(300, 600, 2730), 500)
+        self.assertEqual(model.merge_bin(600, 300, 2730), 400)
+
+    def test_tie_rounds_down(self):
+        self.assertEqual(model.merge_bin(100, 102, 1024), 100)
+        self.assertEqual(model.merge_bin(102, 100, 1024), 101)
+
+    def test_equal_gains_give_average(self):
+        values = list(range(40)) + list(range(0xFFD0, 0xFFFF))
+        for old in values:
+            for new in values:
+                self.assertEqual(model.merge_bin(old, new, model.WEIGHT_HALF), (old + new) >> 1)
+
+    def test_no_data_and_saturation(self):
+        self.assertEqual(model.merge_bin(NO_DATA, 600, 1365), 600)
+        self.assertEqual(model.merge_bin(300, NO_DATA, 1365), 300)
+        self.assertEqual(model.merge_bin(NO_DATA, NO_DATA, 1365), NO_DATA)
+        self.assertEqual(model.merge_bin(0xFFFE, 0, 1365), 43695)
+        self.assertEqual(model.merge_bin(0, 0xFFFE, 1365), 21839)
+        self.assertEqual(model.merge_bin(0xFFFE, 0xFFFE, 1365), 0xFFFE)
+        self.assertEqual(model.merge_bin(0, 0xFFFE, 4096), 0xFFFE)
+
+    def test_result_between_sides(self):
+        for weight in range(0, 4097, 7):
+            for old, new in ((0, 0xFFFE), (0xFFFE, 0), (0xFFFE, 0xFFFE), (1, 0)):
+                merged = model.merge_bin(old, new, weight)
+                self.assertTrue(min(old, new) <= merged <= max(old, new))
+
+    def test_stitch_with_doubled_gain(self):
+        # Gate 1's head is a third of gate 0's tail, so the clamp gives G(1) = 2.0 and the new side weighs 1/3
+        jobs = [[0] * 64 for _ in range(model.GATES)]
+        jobs[0] = [0] * 48 + [12] * 16
+        jobs[1] = [4] * 16 + [0] * 48
+        stitched, trace = model.stitch_pixel(jobs, settings(), unit_factors())
+        self.assertEqual(trace.gains[:3], [ONE, 2 * ONE, 2 * ONE])
+        self.assertEqual(trace.weights[1], 1365)
+        self.assertEqual(trace.scaled[0][48], 12)
+        self.assertEqual(trace.scaled[1][0], 8)
+        self.assertEqual(stitched[48], 11)
+
+
 class Peaks(unittest.TestCase):
 
     def test_ambient_skips_no_data_blocks(self):
@@ -216,8 +275,27 @@
 
 # Deliberate faults
 
-def merge_ignoring_no_data(old, new):
-    return (old + new) >> 1
+def merge_ignoring_no_data(old, new, weight):
+    return old + ((weight * (new - old) + model.WEIGHT_HALF - 1) >> model.FRACTION_BITS)
+
+
+def merge_ignoring_weight(old, new, weight):
+    return original_merge_bin(old, new, model.WEIGHT_HALF)
+
+
+def merge_weighting_old_side(old, new, weight):
+    return original_merge_bin(old, new, (1 << model.FRACTION_BITS) - weight)
+
+
+def merge_rounding_down(old, new, weight):
+    if NO_DATA in (old, new):
+        return original_merge_bin(old, new, weight)
+    return old + ((weight * (new - old)) >> model.FRACTION_BITS)
+
+
+def weight_of_squares(previous_gain, gain):
+    total = previous_gain ** 2 + gain ** 2
+    return (previous_gain ** 2 << model.FRACTION_BITS) // total if total else model.WEIGHT_HALF
 
 
 def top_three_keeping_farther(targets, filtered):
@@ -239,9 +317,14 @@
 
 
 original_job_gain = model.job_gain
+original_merge_bin = model.merge_bin
 
 MUTANTS = {
     "merge": ("merge_bin", merge_ignoring_no_data),
+    "average": ("merge_bin", merge_ignoring_weight),
+    "swapped": ("merge_bin", merge_weighting_old_side),
+    "floor": ("merge_bin", merge_rounding_down),
+    "squared": ("overlap_weight", weight_of_squares),
     "ties": ("top_three", top_three_keeping_farther),
     "survival": ("survival_counts", survival_after_bin),
     "gain": ("job_gain", gain_without_minimum),
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -774,6 +774,187 @@
     require(returns[-1][1] >> 63, "dropped_shots", "tile 3 does not give an empty beat")
 
 
+# Weighting of the overlap
+
+def pixel_results(scenario, counts, set_index, replace=None):
+    """Returns of each pixel, with one model function replaced for the whole tile."""
+    saved = {}
+    for name, function in (replace or {}).items():
+        saved[name] = getattr(model, name)
+        setattr(model, name, function)
+    try:
+        settings = scenario.settings[set_index]
+        results = []
+        for pixel in range(model.PIXELS):
+            stitched, _, _ = pixel_trace(scenario, counts, pixel, set_index)
+            results.append(model.pixel_returns(stitched, settings))
+        return results
+    finally:
+        for name, function in saved.items():
+            setattr(model, name, function)
+
+
+def merge_average(old, new, weight):
+    return ORIGINAL_MERGE_BIN(old, new, model.WEIGHT_HALF)
+
+
+def weight_of_squares(previous_gain, gain):
+    total = previous_gain ** 2 + gain ** 2
+    return (previous_gain ** 2 << model.FRACTION_BITS) // total if total else model.WEIGHT_HALF
+
+
+ORIGINAL_MERGE_BIN = model.merge_bin
+OTHER_RULES = {"w = 1/2": {"merge_bin": merge_average}, "squared weight": {"overlap_weight": weight_of_squares}}
+
+
+def overlap_sides(trace, gate):
+    return trace.scaled[gate - 1][model.BINS - model.OVERLAP:], trace.scaled[gate][:model.OVERLAP]
+
+
+def tile_with_gains(rng, shots, factors, pixel_scenes, pixel_gains):
+    counts = empty_counts()
+    for pixel, ((ambient, targets), gains) in enumerate(zip(pixel_scenes, pixel_gains)):
+        jobs = pixel_counts(rng, scene_flux(ambient, targets), shots, factors, gains)
+        for gate in range(model.GATES):
+            counts[gate][pixel] = jobs[gate]
+    return counts
+
+
+def weighting(rng, root):
+    sets = [registers(threshold=0x1000), registers(gain_limit=0x1000_1000, threshold=0x1000),
+            registers(shots=0xFFFF, threshold=0x1000),
+            registers(shots=0xFFFF, min_count=1, gain_limit=0x4000_0000, gain_step=0x2000_0000, threshold=0x400)]
+    factors = factor_words(rng)
+    # A factor of 1.125 at gate 2, bin 15 lets a bin saturate there with N = 65535
+    factors[2 * 32 + 7] = (factors[2 * 32 + 7] & 0xFFFF) | (0x1200 << 16)
+    scenario = Scenario("weighting", factors, sets)
+
+    def trace_of(counts, pixel, set_index):
+        return pixel_trace(scenario, counts, pixel, set_index)[1]
+
+    def tell_rules_apart(counts, set_index, tile):
+        own = pixel_results(scenario, counts, set_index)
+        for rule, replace in OTHER_RULES.items():
+            require(pixel_results(scenario, counts, set_index, replace) != own, "weighting",
+                    "tile %d gives the same returns under %s" % (tile, rule))
+
+    # Tile 0: G(1) = 2.0 in pixel 0 (w = 1365), then G(2) = 1.0 after 2.0 in pixel 1 (w = 2730). Pixel 2 keeps
+    # 2.0 over a dark overlap (w = 1/2), and pixels 3 and 4 lose one side of an overlap to a retroreflector.
+    scenes = [(0.02, [(55.5, 0.3, 1.0)]), (0.02, [(103.5, 0.3, 1.0)]), (0.02, [(150.0, 0.3, 1.0)])]
+    scenes += [(0.004, random_targets(rng, 2, photons=(0.15, 0.4))) for _ in range(5)]
+    gains = [[1.0] + [0.4] * 7, [1.0, 0.4] + [1.0] * 6, [1.0] + [0.4] * 7]
+    gains += [random_gate_gains(rng, 0.2) for _ in range(5)]
+    counts = tile_with_gains(rng, 1000, scenario.factors, scenes, gains)
+    for b in range(48, 64):
+        counts[1][2][b] = 0
+    counts[2][3] = [2] * 40 + [1000] + [0] * 23
+    counts[3][4] = [0] * 6 + [1000] + [0] * 57
+    first, second, held = (trace_of(counts, pixel, 0) for pixel in range(3))
+    require(first.gains[1] == 0x2000 and first.weights[1] == 1365, "weighting",
+            "pixel 0 has gains %s, weights %s" % (first.gains, first.weights))
+    require(second.gains[1:3] == [0x2000, 0x1000] and second.weights[2] == 2730, "weighting",
+            "pixel 1 has gains %s, weights %s" % (second.gains, second.weights))
+    require(held.gains[1:3] == [0x2000, 0x2000] and held.weights[2] == model.WEIGHT_HALF, "weighting",
+            "pixel 2 has gains %s, weights %s" % (held.gains, held.weights))
+    old, new = overlap_sides(trace_of(counts, 3, 0), 3)
+    require(model.NO_DATA in old and model.NO_DATA not in new, "weighting", "pixel 3 keeps data on the old side")
+    old, new = overlap_sides(trace_of(counts, 4, 0), 3)
+    require(model.NO_DATA in new and model.NO_DATA not in old, "weighting", "pixel 4 keeps data on the new side")
+    tell_rules_apart(counts, 0, 0)
+    scenario.add_tile(counts, 0)
+
+    # Tile 1: every gain 1.0, so the returns are the average's, with odd sums and falling sides in the overlaps
+    scenes = [(0.004, random_targets(rng, 2, photons=(0.15, 0.4))) for _ in range(model.PIXELS)]
+    counts = tile_with_gains(rng, 1000, scenario.factors, scenes, [random_gate_gains(rng, 0.3) for _ in range(8)])
+    require(pixel_results(scenario, counts, 1) == pixel_results(scenario, counts, 1, OTHER_RULES["w = 1/2"]),
+            "weighting", "equal gains differ from the average")
+    odd = falling = 0
+    for pixel in range(model.PIXELS):
+        trace = trace_of(counts, pixel, 1)
+        require(set(trace.gains) == {model.GAIN_ONE}, "weighting", "pixel %d gains %s" % (pixel, trace.gains))
+        for gate in range(1, model.GATES):
+            for old_value, new_value in zip(*overlap_sides(trace, gate)):
+                odd += (old_value + new_value) % 2
+                falling += new_value < old_value
+    require(odd and falling, "weighting", "no odd sum or falling side in tile 1")
+    scenario.add_tile(counts, 1)
+
+    # Tile 2: N = 65535. In pixel 0 the old side saturates and the new one does not at w = 1365, and in pixel 1
+    # both sides saturate in bin 111.
+    scenes = [(0.003, random_targets(rng, 2, photons=(0.15, 0.4))) for _ in range(model.PIXELS)]
+    counts = tile_with_gains(rng, 0xFFFF, scenario.factors, scenes, [random_gate_gains(rng, 0.2) for _ in range(8)])
+    for pixel in (0, 1):
+        counts[0][pixel] = [10] * 48 + [100] * 16
+        for gate in range(3, model.GATES):
+            counts[gate][pixel] = [20] * model.BINS
+    counts[1][0] = [10] * 16 + [1800] * 32 + [100] * 4 + [4095] + [100] * 11
+    counts[2][0] = [200] * 4 + [1000] + [200] * 11 + [20] * 48
+    counts[1][1] = [10] * 16 + [1800] * 32 + [100] * 15 + [4095]
+    counts[2][1] = [4095] * 16 + [0] * 48
+    cases = set()
+    for pixel in range(model.PIXELS):
+        trace = trace_of(counts, pixel, 2)
+        for gate in range(1, model.GATES):
+            for old_value, new_value in zip(*overlap_sides(trace, gate)):
+                if old_value == model.VALUE_MAX and new_value < old_value and trace.weights[gate] != model.WEIGHT_HALF:
+                    cases.add("old saturated")
+                if old_value == new_value == model.VALUE_MAX:
+                    cases.add("both saturated")
+    require(cases == {"old saturated", "both saturated"}, "weighting", "tile 2 reaches only %s" % sorted(cases))
+    tell_rules_apart(counts, 2, 2)
+    scenario.add_tile(counts, 2)
+
+    # Tile 3: GAIN_MIN and STEP_DOWN of 0. Gate 2's head in pixel 0 is over 4096 times gate 1's tail, so G(2) = 0
+    # and w = 4096, and the later pairs have both gains 0.
+    scenes = [(0.0003, [(93.0, 0.02, 1.0)])] + [(0.003, random_targets(rng, 2, photons=(0.15, 0.4))) for _ in range(7)]
+    gains = [[1.0] * model.GATES] + [random_gate_gains(rng, 0.2) for _ in range(7)]
+    counts = tile_with_gains(rng, 0xFFFF, scenario.factors, scenes, gains)
+    counts[1][0][48:64] = [40] + [0] * 15
+    counts[2][0][0:16] = [4000] * 16
+    trace = trace_of(counts, 0, 3)
+    require(trace.gains[2:] == [0] * 6 and trace.weights[2] == 4096, "weighting",
+            "pixel 0 has gains %s, weights %s" % (trace.gains, trace.weights))
+    require(pixel_results(scenario, counts, 3) != pixel_results(scenario, counts, 3, OTHER_RULES["w = 1/2"]),
+            "weighting", "tile 3 gives the same returns under w = 1/2")
+    scenario.add_tile(counts, 3)
+
+    write_scenario(root, scenario)
+
+
+def gaps(rng, root):
+    # The bench holds hist_valid low before every gate from gate 1 on, for the cycles that pauses.hex gives per
+    # tile. Pixels 0 and 1 have a target in each overlap from gate 2 on, and their gains differ from gate to gate.
+    scenario = Scenario("gaps", factor_words(rng), [registers(threshold=0x1000)])
+    pauses = [1, 2]
+    for _ in pauses:
+        scenes = []
+        for pixel in range(model.PIXELS):
+            if pixel < 2:
+                targets = [(model.GATE_STEP * gate + 4 + 8 * pixel + 2 * rng.random(), 0.12, 0.8)
+                           for gate in range(2, model.GATES)]
+                scenes.append((0.01, targets))
+            else:
+                scenes.append((0.004, random_targets(rng, 2, photons=(0.15, 0.4))))
+        gains = [[1.0, 0.7] * 4, [1.0, 1.4] * 4] + [random_gate_gains(rng, 0.2) for _ in range(6)]
+        counts = tile_with_gains(rng, 1000, scenario.factors, scenes, gains)
+
+        def keep_old(stitched, gate, scaled, weight):
+            base = model.GATE_STEP * gate
+            for b, value in enumerate(scaled):
+                if not (gate >= 2 and b < model.OVERLAP):
+                    stitched[base + b] = value
+
+        own = pixel_results(scenario, counts, 0)
+        lost = pixel_results(scenario, counts, 0, {"merge_job": keep_old})
+        require(own[0] != lost[0] and own[1] != lost[1], "gaps",
+                "pixels 0 and 1 return the same without their overlaps from gate 2 on")
+        scenario.add_tile(counts, 0)
+
+    require({1, 2} <= set(pauses), "gaps", "pauses %s lack a gap of 1 or 2 cycles" % pauses)
+    write_scenario(root, scenario)
+    write_hex(os.path.join(root, "gaps", "pauses.hex"), pauses, 8)
+
+
 SCENARIOS = {
     "workload": (workload, 1),
     "overlap": (overlap, 2),
@@ -788,6 +969,8 @@
     "dropped_shots": (dropped_shots, 13),
     "ties": (ties, 14),
     "early_drop": (early_drop, 15),
+    "weighting": (weighting, 10),
+    "gaps": (gaps, 11),
 }
 
 
--- a/model/rgs_model.py
+++ b/model/rgs_model.py
@@ -30,6 +30,7 @@
 VALUE_MAX = 0xFFFE
 GAIN_ONE = 0x1000
 FRACTION_BITS = 12
+WEIGHT_HALF = 1 << (FRACTION_BITS - 1)
 
 Settings = namedtuple(
     "Settings",
@@ -120,24 +121,33 @@
 
 # Merge
 
-def merge_bin(old, new):
+def overlap_weight(previous_gain, gain):
+    # With both gains 0 every bin with data is 0 on both sides, so the weight does not matter there
+    total = previous_gain + gain
+    if total == 0:
+        return WEIGHT_HALF
+    return (previous_gain << FRACTION_BITS) // total
+
+
+def merge_bin(old, new, weight):
     if old == NO_DATA:
         return new
     if new == NO_DATA:
         return old
-    return (old + new) >> 1
+    # Python's >> rounds toward minus infinity, as the Specification's Numbers section does here
+    return old + ((weight * (new - old) + WEIGHT_HALF - 1) >> FRACTION_BITS)
 
 
-def merge_job(stitched, gate, scaled):
+def merge_job(stitched, gate, scaled, weight):
     base = GATE_STEP * gate
     for b, value in enumerate(scaled):
         if gate > 0 and b < OVERLAP:
-            stitched[base + b] = merge_bin(stitched[base + b], value)
+            stitched[base + b] = merge_bin(stitched[base + b], value, weight)
         else:
             stitched[base + b] = value
 
 
-PixelTrace = namedtuple("PixelTrace", "values scaled gains nodata_hit")
+PixelTrace = namedtuple("PixelTrace", "values scaled gains nodata_hit weights")
 
 
 def stitch_pixel(jobs, settings, factors):
@@ -146,22 +156,27 @@
     values_per_gate = []
     scaled_per_gate = []
     gains = []
+    weights = []
     nodata_hit = False
     gain = GAIN_ONE
+    weight = WEIGHT_HALF
 
     for gate in range(GATES):
         values, hit = correct_job(jobs[gate], settings.shots, factors[gate])
         nodata_hit = nodata_hit or hit
         if gate > 0:
             previous_tail = scaled_per_gate[-1][BINS - OVERLAP:]
-            gain = job_gain(previous_tail, values[:OVERLAP], gain, settings)
+            previous_gain = gain
+            gain = job_gain(previous_tail, values[:OVERLAP], previous_gain, settings)
+            weight = overlap_weight(previous_gain, gain)
         scaled = scale_job(values, gain)
-        merge_job(stitched, gate, scaled)
+        merge_job(stitched, gate, scaled, weight)
         values_per_gate.append(values)
         scaled_per_gate.append(scaled)
         gains.append(gain)
+        weights.append(weight)
 
-    return stitched, PixelTrace(values_per_gate, scaled_per_gate, gains, nodata_hit)
+    return stitched, PixelTrace(values_per_gate, scaled_per_gate, gains, nodata_hit, weights)
 
 
 # Peak engine
--- a/rtl/rgs.sv
+++ b/rtl/rgs.sv
@@ -286,6 +286,7 @@
   logic                     bin_valid;
   logic [N_LANES-1:0][15:0] bin_value;
   bin_info_t                bin_info;
+  logic [12:0]              overlap_weight;
 
   rgs_gain u_gain (
     .clk(clk_core),
@@ -299,7 +300,8 @@
     .lane_value(lane_value),
     .bin_valid(bin_valid),
     .bin_value(bin_value),
-    .bin_info(bin_info)
+    .bin_info(bin_info),
+    .overlap_weight(overlap_weight)
   );
 
   // Merges, one per bank index
@@ -311,9 +313,11 @@
   rgs_merge u_merge [N_LANES-1:0] (
     .clk(clk_core),
     .rst_n(core_reset_n),
+    .scan_en(scan_en),
     .bin_valid(bin_valid),
     .bin_value(bin_value),
     .bin_info(bin_info),
+    .overlap_weight(overlap_weight),
     .tile_flushed(tile_flushed),
     .read_enable(peak_read_enable),
     .read_buffer(peak_read_buffer),
--- a/rtl/rgs_gain.sv
+++ b/rtl/rgs_gain.sv
@@ -3,7 +3,9 @@
 // forms A * 4096 / B two bits per cycle while the lane values wait in a delay
 // line. The clamp products G(prev) * STEP are built serially from the job's own
 // beats, while beat_settings still belongs to the job, so we keep no copy of
-// the settings. Each pixel keeps its last gain and its last tail sum A.
+// the settings. Each pixel keeps its last gain and its last tail sum A. Once
+// the gain is known, a second serial divide forms the overlap weight
+// G(prev) / (G(prev) + G) for the merges, one bit per cycle.
 module rgs_gain
   import rgs_pkg::*;
 (
@@ -17,7 +19,8 @@
   input  logic [N_LANES-1:0][15:0]       lane_value,
   output logic                           bin_valid,
   output logic [N_LANES-1:0][15:0]       bin_value,
-  output bin_info_t                      bin_info
+  output bin_info_t                      bin_info,
+  output logic [12:0]                    overlap_weight
 );
 
   // Job sequence
@@ -325,6 +328,83 @@
     end
   end
 
+  // Overlap weight
+  // G(prev) is copied at the clamp edge, because the job register moves on to
+  // the next job one cycle later. The quotient is at most 4096, so the first
+  // step compares without a shift and gives the integer bit, and twelve
+  // shifted steps give the fraction. The weight is ready 13 cycles before the
+  // merges read their old word and holds until the next job's last step.
+  localparam logic [3:0] WEIGHT_STEPS = 4'd12;
+
+  logic        weight_sum;
+  logic        weight_running;
+  logic        weight_enable;
+  logic        weight_clock;
+  logic [3:0]  weight_step;
+  logic [16:0] weight_remainder;
+  logic [16:0] weight_divisor;
+  logic [11:0] weight_quotient;
+  logic [17:0] weight_shifted;
+  logic [17:0] weight_trial;
+  logic        weight_bit;
+  logic        weight_done;
+  logic        weight_done_clock;
+
+  assign weight_shifted = (weight_step == 4'd0) ? {1'b0, weight_remainder} : {weight_remainder, 1'b0};
+  assign weight_trial = weight_shifted - {1'b0, weight_divisor};
+  assign weight_bit = !weight_trial[17];
+  assign weight_done = weight_running && (weight_step == WEIGHT_STEPS);
+  assign weight_enable = clamp || weight_sum || weight_running;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      weight_sum <= 1'b0;
+      weight_running <= 1'b0;
+    end else begin
+      weight_sum <= clamp;
+      weight_running <= weight_sum || (weight_running && !weight_done);
+    end
+  end
+
+  rgs_clock_gate u_weight_gate (
+    .clk         (clk),
+    .enable      (weight_enable),
+    .test_enable (scan_en),
+    .gated_clk   (weight_clock)
+  );
+
+  always_ff @(posedge weight_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      weight_step <= '0;
+      weight_remainder <= '0;
+      weight_divisor <= '0;
+      weight_quotient <= '0;
+    end else if (clamp) begin
+      weight_remainder <= {1'b0, hold_previous_gain};
+    end else if (weight_sum) begin
+      weight_step <= '0;
+      weight_divisor <= weight_remainder + {1'b0, scale_gain};
+    end else begin
+      weight_step <= weight_step + 4'd1;
+      weight_remainder <= weight_bit ? weight_trial[16:0] : weight_shifted[16:0];
+      weight_quotient <= {weight_quotient[10:0], weight_bit};
+    end
+  end
+
+  rgs_clock_gate u_weight_done_gate (
+    .clk         (clk),
+    .enable      (weight_done),
+    .test_enable (scan_en),
+    .gated_clk   (weight_done_clock)
+  );
+
+  always_ff @(posedge weight_done_clock or negedge rst_n) begin
+    if (!rst_n)
+      overlap_weight <= '0;
+    else
+      overlap_weight <= {weight_quotient, weight_bit};
+  end
+
   // Scaling sequence
   logic       scale_active;
   logic [3:0] scale_index;
--- a/rtl/rgs_merge.sv
+++ b/rtl/rgs_merge.sv
@@ -3,17 +3,20 @@
 // Bins come one per cycle, and the four fields of a word come on consecutive cycles, so every word except a job's
 // overlap word is written whole once its last field arrives. The overlap word of a job in gates 1 to 7 is parked,
 // and after the last bin of its job it is merged with the word that gate g - 1 left in the bank: one read, a
-// per-field average that keeps the side with data, one write. The peak engine reads the other buffer through the
+// per-field weighting by the gain unit's overlap_weight that keeps the side with data, one write. The weighting
+// takes 14 cycles of shift and add and holds no bank slot. The peak engine reads the other buffer through the
 // same SRAM input registers, and its data comes from the capture flops three cycles after read_enable.
 module rgs_merge
   import rgs_pkg::*;
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        bin_valid,
   input  logic [15:0] bin_value,
   input  bin_info_t   bin_info,
+  input  logic [12:0] overlap_weight,
   output logic        tile_flushed,
 
   input  logic        read_enable,
@@ -44,8 +47,7 @@
     end
 
   // Parked overlap word
-  // The word waits here until the last bin of its job has arrived. The final revision's weight arrives while it
-  // waits, so only the arming below and the merge arithmetic change with it.
+  // The word waits here until the last bin of its job has arrived.
   logic        parked_valid;
   logic        parked_armed;
   logic        parked_last;
@@ -94,8 +96,11 @@
   logic        merge_buffer;
   logic [7:0]  merge_address;
 
-  assign merged_write = merged_valid && !plain_write;
-  assign merge_read = parked_valid && parked_armed && !plain_write && !merged_valid;
+  // The old-word read goes ahead of a merged word that waits. With a gate gap of one or two cycles the previous
+  // job's merged write falls on the read's slot, and a read that waited behind it would load three cycles later,
+  // after the next job had parked its own word.
+  assign merge_read = parked_valid && parked_armed && !plain_write;
+  assign merged_write = merged_valid && !plain_write && !merge_read;
   assign write_request = plain_write || merged_write;
   assign write_buffer = plain_write ? bin_info.buffer : merged_buffer;
   assign write_address = plain_write ? bin_info.word : merged_address;
@@ -198,41 +203,114 @@
 
   assign old_word = forward ? bank_write_data : capture[parked_buffer];
 
-  // Overlap merge
-  // Each field is averaged, and a field without data on one side takes the other side's value.
-  logic [63:0] merged_next;
+  // Overlap weighting
+  // The load cycle takes each field's kept side and its difference to the new side. A side without data gives
+  // way to the other, and a weight of 4096 keeps the new side, in that order, because both gains of 0 give
+  // 0x1FFF. Steps 0 to 11 then form floor((w * difference + 2047) / 4096) from the low weight bit up, with a
+  // carry-in of 1 on steps 0 to 10 for the 2047, and step 12 adds the kept side with the same adder.
+  localparam logic [3:0] LAST_STEP = 4'd12;
+
+  logic             weight_active;
+  logic             weight_enable;
+  logic             weight_clock;
+  logic [3:0]       weight_step;
+  logic [11:0]      weight_bits;
+  logic [3:0][16:0] difference;
+  logic [3:0][16:0] accumulator;
+  logic [3:0][15:0] kept_next;
+  logic [3:0][16:0] difference_next;
+  logic [3:0][16:0] accumulator_next;
+  logic [63:0]      weighted_word;
 
   always_comb
     for (int field = 0; field < 4; field++) begin
       logic [15:0] old_value;
       logic [15:0] new_value;
-      logic [15:0] average;
+      logic [16:0] field_difference;
+      logic [16:0] field_accumulator;
+      logic [17:0] operand;
+      logic [17:0] step_sum;
       old_value = old_word[16*field +: 16];
       new_value = parked_word[16*field +: 16];
-      average = 16'(({1'b0, old_value} + {1'b0, new_value}) >> 1);
-      if (old_value == NO_DATA)
-        merged_next[16*field +: 16] = new_value;
-      else if (new_value == NO_DATA)
-        merged_next[16*field +: 16] = old_value;
+      if (old_value == NO_DATA) begin
+        kept_next[field] = new_value;
+        difference_next[field] = '0;
+      end else if (new_value == NO_DATA) begin
+        kept_next[field] = old_value;
+        difference_next[field] = '0;
+      end else if (overlap_weight[12]) begin
+        kept_next[field] = new_value;
+        difference_next[field] = '0;
+      end else begin
+        kept_next[field] = old_value;
+        difference_next[field] = {1'b0, new_value} - {1'b0, old_value};
+      end
+
+      field_difference = difference[field];
+      field_accumulator = accumulator[field];
+      if (weight_step == LAST_STEP)
+        operand = {2'b0, merged_word[16*field +: 16]};
+      else if (weight_bits[0])
+        operand = {field_difference[16], field_difference};
       else
-        merged_next[16*field +: 16] = average;
+        operand = '0;
+      step_sum = {field_accumulator[16], field_accumulator} + operand + 18'(weight_step < 4'd11);
+      accumulator_next[field] = step_sum[17:1];
+      weighted_word[16*field +: 16] = step_sum[15:0];
     end
 
-  always_ff @(posedge clk or negedge rst_n)
+  assign weight_enable = old_pending[2] || weight_active;
+
+  rgs_clock_gate u_weight_gate (
+    .clk         (clk),
+    .enable      (weight_enable),
+    .test_enable (scan_en),
+    .gated_clk   (weight_clock)
+  );
+
+  always_ff @(posedge weight_clock or negedge rst_n)
     if (!rst_n) begin
-      merged_valid <= 1'b0;
+      weight_step <= '0;
+      weight_bits <= '0;
+      difference <= '0;
+      accumulator <= '0;
       merged_last <= 1'b0;
       merged_buffer <= 1'b0;
       merged_address <= '0;
       merged_word <= '0;
     end else if (old_pending[2]) begin
-      merged_valid <= 1'b1;
+      weight_step <= '0;
+      weight_bits <= overlap_weight[11:0];
+      difference <= difference_next;
+      accumulator <= '0;
       merged_last <= parked_last;
       merged_buffer <= parked_buffer;
       merged_address <= parked_address;
-      merged_word <= merged_next;
-    end else if (merged_write) begin
+      merged_word <= kept_next;
+    end else begin
+      weight_step <= weight_step + 4'd1;
+      weight_bits <= weight_bits >> 1;
+      accumulator <= accumulator_next;
+      if (weight_step == LAST_STEP)
+        merged_word <= weighted_word;
+    end
+
+  always_ff @(posedge clk or negedge rst_n)
+    if (!rst_n) begin
+      weight_active <= 1'b0;
       merged_valid <= 1'b0;
+    end else begin
+      weight_active <= old_pending[2] || (weight_active && weight_step != LAST_STEP);
+      merged_valid <= (weight_active && weight_step == LAST_STEP) || (merged_valid && !merged_write);
+    end
+
+  // Schedule checks
+  // No word is parked between the old-word read and its load, so the word loaded is the one read, and the
+  // previous merged word has been written before the load.
+  always @(posedge clk)
+    if (rst_n) begin
+      old_word_was_read: assert (!(park && (merge_read || old_pending[0] || old_pending[1])));
+      merge_before_written: assert (!(old_pending[2] && (weight_active || merged_valid)));
     end
 
   // Tile flushed
--- a/rtl/rgs_regs.sv
+++ b/rtl/rgs_regs.sv
@@ -42,7 +42,7 @@
   input  logic        nodata_set
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5247_5301;
+  localparam logic [31:0] ID_VALUE = 32'h5247_5302;
 
   localparam logic [9:0] WORD_ID = 10'h000;
   localparam logic [9:0] WORD_STATUS = 10'h001;
--- a/tb/rgs_tb.sv
+++ b/tb/rgs_tb.sv
@@ -1,4 +1,8 @@
 // Self-checking top-level testbench of the range-gate stitcher
+`ifndef RGS_CASES
+`define RGS_CASES "tests/cases/"
+`endif
+
 module rgs_tb;
 
   // Storage sizes
@@ -16,7 +20,7 @@
   localparam logic [11:0] COMMIT_ADDRESS = 12'h008;
   localparam logic [11:0] SETTING_ADDRESS = 12'h010;
   localparam logic [11:0] FACTOR_ADDRESS = 12'h400;
-  localparam logic [31:0] ID_VALUE = 32'h5247_5301;
+  localparam logic [31:0] ID_VALUE = 32'h5247_5302;
   localparam int FRAME_ERR = 0;
   localparam int NODATA_HIT = 1;
   localparam int CFG_VALID = 2;
@@ -277,7 +281,7 @@
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {`RGS_CASES, name, "/"};
     case_name = name;
     for (int index = 0; index < MAX_BEATS; index++) begin
       beat_words[index] = '0;
@@ -547,6 +551,35 @@
     return 14.0 * pclk_period + 4.0 * core_period;
   endfunction
 
+  // Pauses before gates
+  // gate_pause[tile] cycles of hist_valid low before the first beat of each gate from gate 1 on. With the stream
+  // otherwise full, gate g then reaches the lanes that many cycles after gate g - 1 ends.
+  int gate_pause [MAX_TILES];
+  int pause_beat = -1;
+  int pause_left = 0;
+
+  function automatic bit gate_pause_due();
+    int tile;
+    int offset;
+    tile = beat_tile[cursor];
+    if (tile < 0 || gate_pause[tile] == 0) begin
+      return 1'b0;
+    end
+    offset = cursor - plan_first[tile];
+    if (offset == 0 || offset % 128 != 0) begin
+      return 1'b0;
+    end
+    if (pause_beat != cursor) begin
+      pause_beat = cursor;
+      pause_left = gate_pause[tile];
+    end
+    if (pause_left > 0) begin
+      pause_left--;
+      return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   // Histogram driver and return monitor
   int cursor = 0;
   int limit = 0;
@@ -643,6 +676,9 @@
   endtask
 
   function automatic bit offer_beat();
+    if (gate_pause_due()) begin
+      return 1'b0;
+    end
     if (valid_gap_percent == 0) begin
       return 1'b1;
     end
@@ -2057,6 +2093,68 @@
     clear_status();
   endtask
 
+  // Gate gaps of 1 and 2 cycles at the lanes, one tile each, against the merge's old-word read
+  task automatic test_gaps();
+    logic [31:0] pauses [MAX_TILES];
+    power_up(120.0);
+    wait_core_up();
+    start_case("gaps", 1'b1);
+    $readmemh({`RGS_CASES, "gaps/pauses.hex"}, pauses, 0, plan_count - 1);
+    for (int tile = 0; tile < plan_count; tile++) begin
+      gate_pause[tile] = int'(pauses[tile]);
+    end
+    stream_case(1'b0);
+    for (int tile = 0; tile < plan_count; tile++) begin
+      gate_pause[tile] = 0;
+    end
+    clear_status();
+  endtask
+
+  // Core reset in every cycle in which the last job of a tile divides its weight or weights its overlap, that is
+  // 140 to 177 cycles after the tile's last beat. Each reset drops the tile, and a clean tile follows it.
+  task automatic test_weighting_resets();
+    longint target;
+    bit error;
+    power_up(120.0);
+    wait_core_up();
+    start_case("gaps", 1'b1);
+    commit_set(plan_set[0]);
+    records.delete();
+
+    // Alignment beat, tile 0, one beat with hist_last to end the discard after the reset, tile 1
+    for (int index = source_last[1]; index >= source_first[1]; index--) begin
+      beat_words[index + 1] = beat_words[index];
+    end
+    beat_words[source_first[1]] = {1'b1, 48'h0};
+    beat_count = source_last[1] + 2;
+    for (int index = 0; index < beat_count; index++) begin
+      beat_tile[index] = -1;
+    end
+    plan_count = 0;
+    cursor = 0;
+
+    for (int point = 0; point < 38; point++) begin
+      limit = source_last[0] + 1;
+      wait_cursor(limit, plan_epoch);
+      target = last_accept_cycle + 140 + point;
+      while (cycle < target) begin
+        @(posedge clk_core);
+      end
+      assert_core_reset();
+      #(100.0);
+      release_core_reset();
+      wait_core_up();
+      commit(0, error);
+      hit_may = 1'b1;
+      expect_tile(1, 0, 1'b0, -1, 1'b0, -1);
+      limit = beat_count;
+      drain(6000);
+      cursor = source_first[0];
+    end
+    note("38 core resets after the last beat of a tile, each followed by a clean tile");
+    clear_status();
+  endtask
+
   // Tile 1 of early_drop ends inside its gate 0 after tile 0 has filled tile buffer 0, so it drops no begun tile,
   // and buffer 0 stays busy while ret_ready is low: gate 0 of tile 3 waits for the peak engine to release it.
   task automatic test_early_drop();
@@ -2131,6 +2229,7 @@
     for (int tile = 0; tile < MAX_TILES; tile++) begin
       plan_first_cycle[tile] = -1;
       plan_last_cycle[tile] = -1;
+      gate_pause[tile] = 0;
     end
     for (int index = 0; index < MAX_BEATS; index++) begin
       beat_tile[index] = -1;
@@ -2166,11 +2265,16 @@
         test_plain("ties", 0, 0);
         test_commit();
         test_plain("empty", 15, 10);
+        test_plain("weighting", 0, 0);
+        test_gaps();
       end
       "empty": test_plain("empty", 15, 10);
       "framing": test_framing();
       "resets": test_resets();
-      "sweep": test_sweep();
+      "sweep": begin
+        test_sweep();
+        test_weighting_resets();
+      end
       "random": test_random();
       "settings_edge": test_settings_edge();
       "dropped_shots": begin
