diff -ruN a/model/gce_model.py b/model/gce_model.py
--- a/model/gce_model.py
+++ b/model/gce_model.py
@@ -5,6 +5,8 @@
 that order. The element arithmetic (FP32 addition, binning, threshold scan,
 BF16 rounding and the new residual) is kept in plain functions on integer bit
 patterns so that the lane and the top can be checked against it piece by piece.
+This copy models the ECO design. A non-finite sum is neither counted nor
+sent, its new residual is +0, and it sets the flag in its chunk's header.
 """
 
 import re
@@ -71,9 +73,11 @@
 
 FP32_NAN = 0x7FC00000
 FP32_POSITIVE_INFINITY = 0x7F800000
-BF16_NAN = 0x7FC0
 BF16_MAX = 0x7F7F
 
+# Header bit set when a sum of the chunk was not finite
+HEADER_FLAG_BIT = 80
+
 
 def register_id(bins=HIST_BINS):
     return (0x6CE0 << 16) | (bins << 8) | 0x01
@@ -170,13 +174,15 @@
 
 # BF16 rounding and residual
 
+class NonFiniteSum(ValueError):
+    pass
+
+
 def bf16_round(x):
-    """BF16 value sent for an FP32 sum."""
-    if fp32_is_nan(x):
-        return BF16_NAN
+    """BF16 value sent for a finite FP32 sum."""
+    if not fp32_is_finite(x):
+        raise NonFiniteSum(f"sum {x:08x} is never sent")
     upper = x >> 16
-    if fp32_is_infinity(x):
-        return upper
     lower = x & 0xFFFF
     if lower > 0x8000 or (lower == 0x8000 and upper & 1):
         upper += 1
@@ -190,7 +196,7 @@
 def sent_residual(x, value):
     """New residual of a sent element with sum x and BF16 value."""
     if not fp32_is_finite(x):
-        return 0
+        raise NonFiniteSum(f"sum {x:08x} is never sent")
     difference = _fixed(x) - _fixed(widen(value))
     if difference == 0:
         return 0
@@ -203,9 +209,10 @@
 # Binning and threshold
 
 def bin_index(x, base, bins=HIST_BINS):
+    """Histogram bin of a sum, or None for a non-finite sum, which has none."""
     exponent = fp32_exponent(x)
     if exponent == 0xFF:
-        return bins - 1
+        return None
     if fp32_is_zero(x) or exponent < base:
         return 0
     return min(bins - 1, 2 * (exponent - base) + ((x >> 22) & 1) + 1)
@@ -251,12 +258,14 @@
     count: int
     entries: list
     residuals: list
+    flag: int
 
 
 def process_chunk(gradients, residuals, top_k, bin_base, bins=HIST_BINS):
     """Both passes of one chunk, element lists in offset order.
 
-    Entries are (offset, BF16 value) in ascending offset.
+    Entries are (offset, BF16 value) in ascending offset. A non-finite sum has
+    no bin (None in bins) and its new residual is +0.
     """
     assert len(gradients) == CHUNK_ELEMENTS and len(residuals) == CHUNK_ELEMENTS
 
@@ -265,7 +274,9 @@
     element_bins = [bin_index(s, bin_base, bins) for s in sums]
     lane_counts = [[0] * bins for _ in range(LANES)]
     for offset, index in enumerate(element_bins):
-        lane_counts[lane_of(offset)][index] += 1
+        if index is not None:
+            lane_counts[lane_of(offset)][index] += 1
+    flag = int(None in element_bins)
 
     # Merge and scan
     threshold, count = threshold_scan(merge_histograms(lane_counts), top_k)
@@ -274,7 +285,9 @@
     entries = []
     new_residuals = []
     for offset, (s, index) in enumerate(zip(sums, element_bins)):
-        if index >= threshold:
+        if index is None:
+            new_residuals.append(0)
+        elif index >= threshold:
             value = bf16_round(s)
             entries.append((offset, value))
             new_residuals.append(sent_residual(s, value))
@@ -283,7 +296,7 @@
     assert len(entries) == count
 
     return ChunkResult(sums, element_bins, lane_counts, threshold, count,
-                       entries, new_residuals)
+                       entries, new_residuals, flag)
 
 
 # Egress beats
@@ -304,7 +317,7 @@
     data |= (sequence & 0xFFFF) << 32
     data |= (threshold & 0x7F) << 48
     data |= (count & 0x7FF) << 64
-    data |= (flag & 1) << 80
+    data |= (flag & 1) << HEADER_FLAG_BIT
     return EgressBeat(data, ALL_KEEP, EGRESS_HEADER, last)
 
 
@@ -321,11 +334,11 @@
     return beats
 
 
-def chunk_beats(config, chunk_in_tile, sequence, result, flag=0):
+def chunk_beats(config, chunk_in_tile, sequence, result):
     index_base = (config.tile_base + CHUNK_ELEMENTS * chunk_in_tile) & 0xFFFFFFFF
     entries = [(index_base + offset, value) for offset, value in result.entries]
     header = header_beat(index_base, sequence, result.threshold, result.count,
-                         flag, last=int(not entries))
+                         result.flag, last=int(not entries))
     return [header] + entry_beats(entries)
 
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -527,6 +527,178 @@
     return case
 
 
+# Non-finite sums
+NONFINITE_KINDS = ("positive infinity", "negative infinity", "NaN residual",
+                   "opposite infinities", "overflow")
+
+# First and last beat of the chunk and of each half of the chunk buffer
+EDGE_BEATS = (0, 31, 32, 63)
+
+# TOP_K and layout of each chunk of the nonfinite case. A single sum is given
+# as (lane, slot, beat, kind). An edges or all layout takes a rotation, and
+# its kinds turn with lane, slot, beat and rotation, so rotations 0 to 4 give
+# every kind to every lane, slot and edge beat. "top bin" sets k to the
+# finite count of bin B - 1 and "threshold" to the total from a bin that
+# holds a single sum.
+NONFINITE_PLAN = [
+    (256, "clean", None),
+    (1024, "single", (0, 0, 0, 0)),
+    (256, "single", (7, 1, 63, 2)),
+    (1024, "clean", None),
+    (0, "edges", 0),
+    (1, "single", (1, 1, 32, 1)),
+    (1024, "edges", 1),
+    (300, "clean", None),
+    (0, "single", (2, 0, 63, 4)),
+    ("top bin", "edges", 2),
+    (512, "single", (3, 1, 0, 3)),
+    ("threshold", "edges", 3),
+    (2, "single", (4, 0, 32, 2)),
+    (1023, "single", (5, 1, 63, 0)),
+    (256, "all", 4),
+    (1024, "single", (6, 0, 0, 1)),
+]
+
+
+def nonfinite_pair(rng, kind):
+    """A residual and a gradient whose FP32 sum is not finite."""
+    name = NONFINITE_KINDS[kind]
+    sign = rng.getrandbits(1) << 31
+    finite_residual = random_fp32(rng, 85, 100)
+    finite_gradient = random_bf16(rng, 96, 127)
+    if name in ("positive infinity", "negative infinity"):
+        infinity = gm.FP32_POSITIVE_INFINITY | (0x80000000 if name == "negative infinity" else 0)
+        if rng.getrandbits(1):
+            pair = (infinity, finite_gradient)
+        else:
+            pair = (finite_residual, infinity >> 16)
+        wanted = infinity
+    elif name == "NaN residual":
+        pair = (sign | gm.FP32_POSITIVE_INFINITY | rng.randint(1, 0x7FFFFF), finite_gradient)
+        wanted = gm.FP32_NAN
+    elif name == "opposite infinities":
+        pair = (sign | gm.FP32_POSITIVE_INFINITY, ((sign ^ 0x80000000) | gm.FP32_POSITIVE_INFINITY) >> 16)
+        wanted = gm.FP32_NAN
+    else:
+        # Two operands of the same sign, each 2**127 or more, always overflow
+        pair = (sign | (254 << 23) | rng.getrandbits(23), (sign >> 16) | (254 << 7) | rng.getrandbits(7))
+        wanted = sign | gm.FP32_POSITIVE_INFINITY
+    assert gm.fp32_add(gm.widen(pair[1]), pair[0]) == wanted, name
+    return pair
+
+
+def nonfinite_kinds(layout, argument):
+    """Kind of every non-finite sum of a chunk, keyed by offset."""
+    if layout == "single":
+        lane, slot, beat, kind = argument
+        return {tile_offset(0, beat, lane, slot): kind}
+    beats = EDGE_BEATS if layout == "edges" else range(gm.BEATS_PER_CHUNK)
+    return {tile_offset(0, beat, lane, slot): (2 * lane + slot + beat + argument) % len(NONFINITE_KINDS)
+            for beat in beats for lane in range(gm.LANES) for slot in (0, 1)}
+
+
+def finite_counts(pairs, base, bins):
+    counts = [0] * bins
+    for residual, gradient in pairs:
+        index = gm.bin_index(gm.fp32_add(gm.widen(gradient), residual), base, bins)
+        if index is not None:
+            counts[index] += 1
+    return counts
+
+
+def check_nonfinite_coverage(results, layouts, plan):
+    """Every kind in every lane, slot and edge beat, each lane alone in a
+    chunk, k = 0 and 1,024 over non-finite sums, and a clean chunk after a
+    flagged one."""
+    covered = set()
+    alone = set()
+    for result, kinds, (top_k, _, _) in zip(results, layouts, plan):
+        assert result.flag == int(bool(kinds))
+        sent = {offset for offset, _ in result.entries}
+        for offset, total in enumerate(result.sums):
+            assert gm.fp32_is_finite(total) == (offset not in kinds)
+        for offset, kind in kinds.items():
+            assert result.bins[offset] is None and result.residuals[offset] == 0 and offset not in sent
+            beat = offset // gm.ELEMENTS_PER_BEAT
+            lane = gm.lane_of(offset)
+            if beat in EDGE_BEATS:
+                covered.add((lane, offset % 2, beat, kind))
+        lanes = {gm.lane_of(offset) for offset in kinds}
+        if len(lanes) == 1:
+            alone |= lanes
+    assert len(covered) == gm.LANES * 2 * len(EDGE_BEATS) * len(NONFINITE_KINDS)
+    assert alone == set(range(gm.LANES))
+    flagged_k = {top_k for result, (top_k, _, _) in zip(results, plan) if result.flag}
+    assert {0, 1024} <= flagged_k
+    flags = [result.flag for result in results]
+    assert any(a and not b for a, b in zip(flags, flags[1:]))
+    firsts = [min(kinds) for kinds in layouts if kinds]
+    lasts = [max(kinds) for kinds in layouts if kinds]
+    assert 0 in firsts and gm.CHUNK_ELEMENTS - 1 in lasts
+
+
+def case_nonfinite(bins, case=None):
+    # A non-finite sum is neither counted nor sent, and its residual becomes
+    # +0. The chunks hold none, one or many, and the drain reads back every
+    # +0 residual. Background sums are finite.
+    case = start_case(case, "nonfinite", 13, bins)
+    rng = case.random
+    base = gm.RESET_BIN_BASE
+    threshold = bins - 8
+
+    residuals = []
+    tile_gradients = []
+    layouts = []
+    schedule = []
+    for top_k, layout, argument in NONFINITE_PLAN:
+        kinds = nonfinite_kinds(layout, argument) if layout != "clean" else {}
+        high = 110 if top_k == "threshold" else 127
+        pairs = [(random_fp32(rng, 85, 100), random_bf16(rng, 96, high)) for _ in range(gm.CHUNK_ELEMENTS)]
+        for offset, kind in kinds.items():
+            pairs[offset] = nonfinite_pair(rng, kind)
+
+        # Finite sums planted above the background, with residuals far below them
+        free = [offset for offset in range(gm.CHUNK_ELEMENTS) if offset not in kinds]
+        if top_k == "top bin":
+            targets = [bins - 1] * 4
+        elif top_k == "threshold":
+            targets = [threshold] + rng.sample(range(threshold + 1, bins - 1), 3)
+        else:
+            targets = []
+        for offset, target in zip(rng.sample(free, len(targets)), targets):
+            pairs[offset] = (random_fp32(rng, 10, 30), gradient_in_bin(rng, target, base, bins))
+
+        counts = finite_counts(pairs, base, bins)
+        if top_k == "top bin":
+            top_k = counts[bins - 1]
+        elif top_k == "threshold":
+            assert counts[threshold] == 1
+            top_k = sum(counts[threshold:])
+        residuals += [residual for residual, _ in pairs]
+        tile_gradients.append([gradient for _, gradient in pairs])
+        layouts.append(kinds)
+        schedule.append(top_k)
+
+    # Each k is written in mid-chunk of the chunk before
+    case.write(gm.ADDRESS_TOP_K, schedule[0])
+    case.fill(residuals)
+    first = len(case.chunk_results)
+    for chunk, gradients in enumerate(tile_gradients):
+        case.chunk(gradients, count=30)
+        if chunk + 1 < len(schedule):
+            case.write(gm.ADDRESS_TOP_K, schedule[chunk + 1])
+        case.chunk(gradients, count=34, start=30)
+
+    results = case.chunk_results[first:]
+    check_nonfinite_coverage(results, layouts, NONFINITE_PLAN)
+    plan_k = [top_k for top_k, _, _ in NONFINITE_PLAN]
+    assert results[plan_k.index("top bin")].threshold == bins - 1
+    assert results[plan_k.index("threshold")].threshold == threshold
+    case.drain()
+    case.sync()
+    return case
+
+
 def case_fill_drain(bins, case=None):
     case = start_case(case, "fill_drain", 8, bins)
     rng = case.random
@@ -777,14 +949,16 @@
 
 
 # Joined cases
-# The bench allows twelve runs, so pairs of cases that run under the same
-# back-pressure share one run. The second part starts after both resets, with
-# a fill, as the first does.
-def joined(name, first, second):
+# The bench allows twelve runs, so cases that run under the same back-pressure
+# share one run. Each later part starts after both resets, with a fill, as the
+# first does.
+def joined(name, first, *rest):
     def build(bins):
         case = first(bins)
         case.name = name
-        return second(bins, case)
+        for part in rest:
+            case = part(bins, case)
+        return case
     return build
 
 
@@ -792,7 +966,7 @@
     "workload": case_workload,
     "clustered": case_clustered,
     "backpressure": case_backpressure,
-    "kvalues_fp_edges": joined("kvalues_fp_edges", case_kvalues, case_fp_edges),
+    "kvalues_fp_edges": joined("kvalues_fp_edges", case_kvalues, case_fp_edges, case_nonfinite),
     "csr_midtile_fill_drain": joined("csr_midtile_fill_drain", case_csr_midtile, case_fill_drain),
     "core_reset_framing": joined("core_reset_framing", case_core_reset, case_framing),
     "binbase_change": case_binbase_change,
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -101,16 +101,20 @@
             (0x3F818000, 0x3F82),
             (0x3F7FFFFF, 0x3F80),
             (0x00FFFFFF, 0x0100),
-            (0x7F800000, 0x7F80),
-            (0xFF800000, 0xFF80),
-            (0x7FC00000, 0x7FC0),
-            (0xFF812345, 0x7FC0),
             (0x80000000, 0x8000),
         ]
         for total, expected in cases:
             with self.subTest(total=f"{total:08x}"):
                 self.assertEqual(gm.bf16_round(total), expected)
 
+    def test_nonfinite_never_rounded(self):
+        for total in (0x7F800000, 0xFF800000, gm.FP32_NAN, 0xFF812345):
+            with self.subTest(total=f"{total:08x}"):
+                with self.assertRaises(gm.NonFiniteSum):
+                    gm.bf16_round(total)
+                with self.assertRaises(gm.NonFiniteSum):
+                    gm.sent_residual(total, 0x7F7F)
+
     def test_residual_rules(self):
         cases = [
             (0x3F7FFFFF, 0xB3800000),   # rounded up, error negative
@@ -119,8 +123,6 @@
             (0x00818000, 0x80000000),
             (0x3F800000, 0x00000000),   # exact
             (0x80000000, 0x00000000),   # -0 sent, error +0
-            (0x7F800000, 0x00000000),
-            (gm.FP32_NAN, 0x00000000),
         ]
         for total, expected in cases:
             with self.subTest(total=f"{total:08x}"):
@@ -163,9 +165,10 @@
                 (((base + bins // 2 - 2) << 23) | 0x400000, top - 1),
                 ((base + bins // 2 - 1) << 23, top),
                 (0x7F7FFFFF, top),
-                (0x7F800000, top),
-                (0xFF800000, top),
-                (gm.FP32_NAN, top),
+                (0x7F800000, None),
+                (0xFF800000, None),
+                (gm.FP32_NAN, None),
+                (0xFFFFFFFF, None),
             ]
             for total, expected in cases:
                 with self.subTest(bins=bins, total=f"{total:08x}"):
@@ -340,6 +343,67 @@
         self.assertEqual(engine.register_read(0x18), (0, gm.RESPONSE_OKAY))
         self.assertEqual(engine.register_read(gm.ADDRESS_CONTROL)[0], 0)
 
+    def test_nonfinite_sums_dropped(self):
+        # Two infinities, a NaN residual and an overflow in lanes 0, 3, 2 and 7
+        engine = self.filled_engine(0x3F800000)
+        engine.register_write(gm.ADDRESS_TOP_K, 1024)
+        for offset, residual in ((0, 0x7F800000), (7, 0xFF800000), (500, 0x7FA00001), (1023, 0x7F7FFFFF)):
+            engine.residuals[offset] = residual
+        gradients = [0x3F80] * gm.CHUNK_ELEMENTS
+        gradients[1023] = 0x7F7F
+        egress = self.send_chunk(engine, gradients)
+        result = engine.last_result
+        header = egress[0].data
+        self.assertEqual((header >> gm.HEADER_FLAG_BIT) & 1, 1)
+        self.assertEqual(((header >> 48) & 0x7F, (header >> 64) & 0x7FF), (0, 1020))
+        self.assertEqual(sum(map(sum, result.lane_counts)), 1020)
+        self.assertEqual(len(egress), 1 + 204)
+        self.assertFalse({0, 7, 500, 1023} & {offset for offset, _ in result.entries})
+        self.assertEqual([result.bins[offset] for offset in (0, 7, 500, 1023)], [None] * 4)
+        self.assertEqual([engine.residuals[offset] for offset in (0, 7, 500, 1023)], [0] * 4)
+        self.assertEqual(engine.residuals[1], 0)
+
+        # The flag is per chunk
+        header = self.send_chunk(engine, [0x3F80] * gm.CHUNK_ELEMENTS)[0].data
+        self.assertEqual((header >> gm.HEADER_FLAG_BIT) & 1, 0)
+        self.assertEqual((header >> 64) & 0x7FF, 1024)
+
+    def test_nonfinite_residual_zero_when_nothing_sent(self):
+        for top_k in (0, 1):
+            with self.subTest(top_k=top_k):
+                engine = self.filled_engine(0xBF800000)
+                engine.register_write(gm.ADDRESS_TOP_K, top_k)
+                engine.residuals[9] = 0xFFC00000
+                gradients = [0x3F00] * gm.CHUNK_ELEMENTS
+                gradients[10] = 0xFF80
+                gradients[100] = 0x4000
+                egress = self.send_chunk(engine, gradients)
+                self.assertEqual((egress[0].data >> gm.HEADER_FLAG_BIT) & 1, 1)
+                self.assertEqual(engine.residuals[9:12], [0, 0, 0xBF000000])
+                self.assertEqual(engine.last_result.count, top_k)
+
+    def test_nonfinite_never_moves_threshold(self):
+        # Only non-finite sums lie above the one finite sum in bin 39
+        residuals = [0] * gm.CHUNK_ELEMENTS
+        gradients = [0] * gm.CHUNK_ELEMENTS
+        gradients[3] = (gm.RESET_BIN_BASE + 19) << 7
+        for offset in (5, 6, 700):
+            residuals[offset] = 0x7F800000
+        result = gm.process_chunk(gradients, residuals, 1, gm.RESET_BIN_BASE)
+        self.assertEqual((result.threshold, result.count, result.flag), (39, 1, 1))
+        self.assertEqual(result.entries, [(3, gradients[3])])
+        self.assertEqual(result.lane_counts[3][B - 1], 0)
+
+    def test_every_sum_nonfinite(self):
+        # Nothing is counted, so the scan falls back to bin 0 with no entries
+        result = gm.process_chunk([0x7F80] * gm.CHUNK_ELEMENTS, [0xFF800000] * gm.CHUNK_ELEMENTS,
+                                  256, gm.RESET_BIN_BASE)
+        self.assertEqual((result.threshold, result.count, result.flag), (0, 0, 1))
+        self.assertEqual(result.residuals, [0] * gm.CHUNK_ELEMENTS)
+        beats = gm.chunk_beats(gm.ChunkConfig(256, gm.RESET_BIN_BASE, 0), 0, 0, result)
+        self.assertEqual(len(beats), 1)
+        self.assertEqual((beats[0].data >> gm.HEADER_FLAG_BIT, beats[0].last), (1, 1))
+
     def test_unknown_residuals_refused(self):
         engine = gm.Engine()
         with self.assertRaises(gm.UnknownResidual):
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -31,10 +31,11 @@
 The directed runs (``resets``, ``header_stall`` and ``drain_race``) make their
 own traffic. The first two fill the residuals with zeros, so that each sum
 equals its widened gradient, and send chunks with four nonzero gradients in
-four bins. The bench then bins, scans and packs those chunks itself. After a
-core reset the residuals are unknown under the contract, so only the header
-and the entry indices of later chunks are checked. ``drain_race`` works on
-fills and empty chunks and is described below.
+four bins. The bench then bins, scans and packs those chunks itself. Their
+sums are all finite, so each header is expected with the flag (bit 80) clear.
+After a core reset the residuals are unknown under the contract, so only the
+header and the entry indices of later chunks are checked. ``drain_race``
+works on fills and empty chunks and is described below.
 
 Runs
 ====
@@ -107,8 +108,9 @@
 
 * Every ``m_axis`` beat against the expected egress, in order and whole.
 * The egress structure, independent of any expected file. Each header must
-  have all of ``tkeep``, zero reserved bits, the next sequence number since
-  the core reset and an index base whose chunk field matches it. Each chunk
+  have all of ``tkeep``, zero reserved bits (bit 80, the flag of non-finite
+  sums, is not among them), the next sequence number since the core reset
+  and an index base whose chunk field matches it. Each chunk
   must carry exactly the header's count of entries, five to a beat, with
   ascending indices inside the chunk, the right ``tkeep``, zero data above
   the last entry and ``tlast`` on its last beat. A drain must be 2,048 beats
@@ -219,6 +221,10 @@
    * - ``+case=NAME``
      - the run's name
      - case folder under ``tests/cases`` for a case run
+   * - ``+cases=DIR``
+     - ``tests/cases``
+     - folder of the case folders, which for the design after the late change
+       is its copy of the sources (``build/eco/src/tests/cases``)
    * - ``+seed=N``
      - 1
      - seed of the back-pressure and AXI4-Lite delays
diff -ruN a/tb/gce_tb.sv b/tb/gce_tb.sv
--- a/tb/gce_tb.sv
+++ b/tb/gce_tb.sv
@@ -975,6 +975,9 @@
 
   logic [319:0] stimulus [LINES];
 
+  // The changed design's cases are made in a copy of the sources
+  string cases_folder = "tests/cases";
+
   // A missing file leaves the fill pattern (opcode FF) in line 1, so it fails
   // like a short or unreadable one.
   task automatic load_case(input string name);
@@ -983,8 +986,8 @@
     int end_line;
     int sync_count;
 
-    stimulus_file = {"tests/cases/", name, "/stimulus.hex"};
-    expected_file = {"tests/cases/", name, "/expected.hex"};
+    stimulus_file = {cases_folder, "/", name, "/stimulus.hex"};
+    expected_file = {cases_folder, "/", name, "/expected.hex"};
     foreach (stimulus[i])
       stimulus[i] = {8'hFF, 312'b0};
     foreach (expected[i])
@@ -1812,6 +1815,7 @@
     void'($value$plusargs("seed=%d", seed));
     case_name = test_name;
     void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("cases=%s", cases_folder));
     random_state = 32'(seed) ^ 32'h9E37_79B9;
     if (random_state == 0)
       random_state = 1;
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -129,17 +129,18 @@
 boundary, because a drain in mid-tile is refused. Registers keep their reset
 values unless a case changes them.
 
-Note that a chunk whose merged total stays below ``k`` cannot be built at
-this stage. Every sum is counted in some bin, bin 0 included, so the total at
-bin 0 is always 1,024, which reaches any ``k``. The scan's fall-back to bin 0
-is checked in the model's own tests only.
+A non-finite sum (biased exponent 255) is neither counted nor sent, its new
+residual is +0, and it sets bit 80 of its chunk's header. Every finite sum is
+counted in some bin, bin 0 included, so the merged total stays below ``k``
+only in a chunk that holds non-finite sums. When it does, the scan falls back
+to bin 0 and every finite sum is sent.
 
-The sign-off bench allows twelve runs, so three cases are pairs of parts that
-run under the same back-pressure: ``kvalues_fp_edges``,
-``csr_midtile_fill_drain`` and ``core_reset_framing``. Each runs its first
-part, then an AXI4-Lite reset and a core reset of 8 cycles each, and then its
-second part, which starts with a fill like the first. The table gives each
-part by name, with the line count of the whole case on its second part.
+The sign-off bench allows twelve runs, so three cases join parts that run
+under the same back-pressure: ``kvalues_fp_edges`` (three parts),
+``csr_midtile_fill_drain`` and ``core_reset_framing`` (two each). Each runs
+its first part, then an AXI4-Lite reset and a core reset of 8 cycles each, and
+then its next part, which starts with a fill like the first. The table gives
+each part by name, with the line count of the whole case on its last part.
 
 .. list-table::
    :header-rows: 1
@@ -194,7 +195,7 @@
        wrong ``tlast`` before the reset) survive the resets. After each reset
        the chunk sequence number and the chunk position start again at 0.
    * - ``fp_edges``, second part of ``kvalues_fp_edges``
-     - fill, drain, one tile, drain (6,237 in all)
+     - fill, drain, one tile, drain
      - The first drain returns the fill bit for bit, NaN payloads and
        subnormals included. Every chunk holds the same 76 edge pairs, at an
        offset that moves from chunk to chunk (sums in the BF16 saturation window 0x7F7F8000 to 0x7F7FFFFF of both
@@ -202,9 +203,29 @@
        results below 2**-126, exact cancellation, signed zeros, carries into
        the exponent, rounding ties and bins at the base). The rest of each
        chunk is random bit patterns and pairs of close exponents.
-       ``TOP_K`` alternates mostly between 1024 (every sum sent) and 0 (none
-       sent), so the final drain shows both the rounding errors and the
-       whole sums.
+       ``TOP_K`` alternates mostly between 1024 (every finite sum sent) and 0
+       (none sent), so the final drain shows both the rounding errors and the
+       whole sums. Every chunk holds non-finite sums, so every header has the
+       flag set.
+   * - ``nonfinite``, third part of ``kvalues_fp_edges``
+     - fill, one tile, drain (9,349 in all)
+     - Non-finite sums of five kinds: an infinite residual or gradient of
+       either sign, a NaN residual, opposite infinities, and two finite
+       operands of 2**127 or more that overflow. Chunks 1, 2, 5, 8, 10, 12, 13
+       and 15 hold a single one, each in a lane of its own, and those of
+       chunks 1 and 2 are the first and the last element of their chunk.
+       Chunks 4, 6, 9 and 11 hold one in every lane and slot of beats 0, 31,
+       32 and 63, and every sum of chunk 14 is non-finite (``k`` = 256, so
+       threshold 0 and count 0). The kinds turn between these five chunks, so
+       that every lane, slot and edge beat meets every kind, and the
+       generator fails if one is left out. Chunks 0, 3 and 7 hold none and
+       must leave the flag clear, and 3 and 7 follow flagged chunks. Flagged
+       chunks run with ``k`` = 0 and with 1,024, where the total falls short
+       and the threshold is bin 0. In chunks 9 and 11 a single non-finite sum
+       counted in the top bin would change the header. Chunk 9 has a few
+       finite sums in bin 95 and ``k`` equal to their count, and chunk 11 has
+       a single sum in bin 88 and ``k`` equal to the total from there up. The
+       drain reads back every +0 residual.
    * - ``fill_drain``, second part of ``csr_midtile_fill_drain``
      - fill, tile, drain, fill, tile, drain (11,373 in all)
      - The fill of tile B follows the drain command at once and must wait
