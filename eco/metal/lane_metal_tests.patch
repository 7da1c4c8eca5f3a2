diff -ruN a/model/gce_model.py b/model/gce_model.py
--- a/model/gce_model.py
+++ b/model/gce_model.py
@@ -7,6 +7,8 @@
 patterns so that the lane and the top can be checked against it piece by piece.
 This copy models the ECO design. A non-finite sum is neither counted nor
 sent, its new residual is +0, and it sets the flag in its chunk's header.
+After the metal-only change a saturating sum, finite but rounding past the
+largest finite BF16, sets the flag too, and is counted and sent as before.
 """
 
 import re
@@ -75,7 +77,7 @@
 FP32_POSITIVE_INFINITY = 0x7F800000
 BF16_MAX = 0x7F7F
 
-# Header bit set when a sum of the chunk was not finite
+# Header bit set when a sum of the chunk was not finite or saturated
 HEADER_FLAG_BIT = 80
 
 
@@ -178,19 +180,28 @@
     pass
 
 
-def bf16_round(x):
-    """BF16 value sent for a finite FP32 sum."""
-    if not fp32_is_finite(x):
-        raise NonFiniteSum(f"sum {x:08x} is never sent")
+def _bf16_nearest(x):
     upper = x >> 16
     lower = x & 0xFFFF
     if lower > 0x8000 or (lower == 0x8000 and upper & 1):
         upper += 1
+    return upper
+
+
+def bf16_saturates(x):
+    """True for a finite FP32 sum that rounds to nearest even past the largest finite BF16."""
+    return fp32_is_finite(x) and (_bf16_nearest(x) & 0x7FFF) == 0x7F80
+
+
+def bf16_round(x):
+    """BF16 value sent for a finite FP32 sum."""
+    if not fp32_is_finite(x):
+        raise NonFiniteSum(f"sum {x:08x} is never sent")
 
     # Saturate instead of rounding a finite sum to infinity
-    if (upper & 0x7FFF) == 0x7F80:
-        upper -= 1
-    return upper
+    if bf16_saturates(x):
+        return ((x >> 16) & 0x8000) | BF16_MAX
+    return _bf16_nearest(x)
 
 
 def sent_residual(x, value):
@@ -265,7 +276,8 @@
     """Both passes of one chunk, element lists in offset order.
 
     Entries are (offset, BF16 value) in ascending offset. A non-finite sum has
-    no bin (None in bins) and its new residual is +0.
+    no bin (None in bins) and its new residual is +0. The flag is 1 when a sum
+    is non-finite or saturates.
     """
     assert len(gradients) == CHUNK_ELEMENTS and len(residuals) == CHUNK_ELEMENTS
 
@@ -276,7 +288,7 @@
     for offset, index in enumerate(element_bins):
         if index is not None:
             lane_counts[lane_of(offset)][index] += 1
-    flag = int(None in element_bins)
+    flag = int(None in element_bins or any(bf16_saturates(s) for s in sums))
 
     # Merge and scan
     threshold, count = threshold_scan(merge_histograms(lane_counts), top_k)
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -699,6 +699,213 @@
     return case
 
 
+# Saturating sums
+# Bits [30:15] of a finite sum that rounds past the largest finite BF16
+SATURATION_FIELD = 0xFEFF
+SATURATING_KINDS = ("tie", "largest", "window", "from gradient")
+
+# Bits whose flip leaves a finite sum one bit off the pattern. Bit 23 is left
+# out, because its flip gives exponent 255.
+NEAR_MISS_BITS = tuple(bit for bit in range(15, 31) if bit != 23)
+NEAR_MISSES_PER_CHUNK = 5
+
+# TOP_K and layout of each chunk of the saturating case. A single saturating
+# sum is (lane, slot, beat, kind, negative), and "with nonfinite" adds a
+# non-finite sum as (lane, slot, beat, kind). A near layout takes its share of
+# the near misses (every bit of NEAR_MISS_BITS in either slot), and "edges"
+# puts a saturating sum into every lane and slot of each edge beat. Chunks
+# 4m + 2 and 4m + 3 are flagged and the two after them are not, so that every
+# flag must clear before the next chunk of its bank.
+#
+# The last chunk holds its only saturating sum in beat 63. The sync after the
+# tile holds back every later beat, so that sum reaches stage 5 with stage 4
+# empty, and the flag must not depend on a beat behind it.
+SATURATING_PLAN = [
+    (40, "clean", None),
+    (6, "near", 0),
+    (1, "single", (0, 0, 0, "tie", False)),
+    (3, "single", (7, 1, 63, "largest", True)),
+    (20, "near", 1),
+    (1, "near", 2),
+    (0, "single", (2, 1, 0, "from gradient", False)),
+    ("top bin", "edges", None),
+    (0, "near", 3),
+    (64, "near", 4),
+    (64, "with nonfinite", ((1, 1, 31, "window", True), (4, 0, 32, 2))),
+    (2, "single", (6, 1, 32, "tie", True)),
+    (30, "near", 5),
+    (1, "clean", None),
+    (50, "single", (3, 0, 31, "from gradient", True)),
+    (30, "single", (5, 0, 63, "window", False)),
+]
+
+
+def saturating_pair(rng, kind, negative):
+    """A residual and a gradient whose FP32 sum is finite and saturates in BF16."""
+    sign = 0x80000000 if negative else 0
+    zero = sign >> 16 if kind == "tie" else rng.choice((0x0000, 0x8000))
+    if kind == "tie":
+        pair = (sign | 0x7F7F8000, zero)
+    elif kind == "largest":
+        pair = (sign | 0x7F7FFFFF, zero)
+    elif kind == "window":
+        pair = (sign | 0x7F7F8000 | rng.randint(1, 0x7FFE), zero)
+    else:
+        # 0x7F7F plus 2**119 or a little more, exact in FP32, so it cannot reach infinity
+        pair = (sign | 0x7B000000 | (rng.getrandbits(15) << 8), (sign >> 16) | gm.BF16_MAX)
+    assert gm.bf16_saturates(gm.fp32_add(gm.widen(pair[1]), pair[0])), kind
+    return pair
+
+
+def near_miss_pair(rng, bit, negative):
+    """A residual and a gradient of zero whose sum misses the pattern in one bit."""
+    field = SATURATION_FIELD ^ (1 << (bit - 15))
+    residual = (0x80000000 if negative else 0) | (field << 15) | 0x7FFF
+    return residual, rng.choice((0x0000, 0x8000))
+
+
+def saturating_layout(layout, argument):
+    """Saturating, non-finite and near-miss sums of a chunk, each keyed by offset."""
+    saturating, nonfinite, misses = {}, {}, {}
+    if layout == "single":
+        lane, slot, beat, kind, negative = argument
+        saturating[tile_offset(0, beat, lane, slot)] = (kind, negative)
+    elif layout == "with nonfinite":
+        (lane, slot, beat, kind, negative), (other_lane, other_slot, other_beat, other_kind) = argument
+        saturating[tile_offset(0, beat, lane, slot)] = (kind, negative)
+        nonfinite[tile_offset(0, other_beat, other_lane, other_slot)] = other_kind
+    elif layout == "edges":
+        for beat in EDGE_BEATS:
+            for lane in range(gm.LANES):
+                for slot in (0, 1):
+                    kind = SATURATING_KINDS[(2 * lane + slot + beat) % len(SATURATING_KINDS)]
+                    saturating[tile_offset(0, beat, lane, slot)] = (kind, bool((lane + slot + beat) % 3 == 0))
+    elif layout == "near":
+        items = [(bit, slot) for slot in (0, 1) for bit in NEAR_MISS_BITS]
+        first = NEAR_MISSES_PER_CHUNK * argument
+        for index in range(first, min(first + NEAR_MISSES_PER_CHUNK, len(items))):
+            bit, slot = items[index]
+            lane = index % gm.LANES
+            beat = EDGE_BEATS[(index // gm.LANES) % len(EDGE_BEATS)]
+            misses[tile_offset(0, beat, lane, slot)] = (bit, bool(index % 2))
+    return saturating, nonfinite, misses
+
+
+def check_saturating_coverage(results, layouts, schedule, bins):
+    """Nothing else saturates or overflows, each slot alone in both banks and in
+    three lanes or more, every edge beat alone, a saturating sum in every lane,
+    slot and edge beat, every near miss in both slots, k = 0 and a non-finite
+    sum beside a saturating one, a clean chunk of the same bank after every
+    flag, clean first chunks of both banks, and a last chunk flagged only by
+    sums in its last beat."""
+    flags = [result.flag for result in results]
+    alone = set()
+    alone_beats = set()
+    alone_sums = set()
+    covered = set()
+    kinds = set()
+    near = set()
+    beside_clean = set()
+    for chunk, (result, (saturating, nonfinite, misses)) in enumerate(zip(results, layouts)):
+        assert result.flag == int(bool(saturating or nonfinite))
+        for offset, total in enumerate(result.sums):
+            assert gm.bf16_saturates(total) == (offset in saturating)
+            assert gm.fp32_is_finite(total) == (offset not in nonfinite)
+        sent = dict(result.entries)
+        for offset, (kind, _) in saturating.items():
+            total = result.sums[offset]
+            assert result.bins[offset] == bins - 1
+            if offset in sent:
+                assert sent[offset] == ((total >> 16) & 0x8000) | gm.BF16_MAX
+            beat = offset // gm.ELEMENTS_PER_BEAT
+            lane = gm.lane_of(offset)
+            if beat in EDGE_BEATS:
+                covered.add((lane, offset % 2, beat))
+            kinds.add(kind)
+            if len(saturating) == 1 and not nonfinite:
+                alone.add((lane, offset % 2, chunk % 2))
+                alone_beats.add(beat)
+                alone_sums.add(total)
+                if beat == 0 and chunk > 0 and not flags[chunk - 1]:
+                    beside_clean.add("after")
+                if beat == gm.BEATS_PER_CHUNK - 1 and chunk + 1 < len(flags) and not flags[chunk + 1]:
+                    beside_clean.add("before")
+        for offset, (bit, _) in misses.items():
+            total = result.sums[offset]
+            assert gm.fp32_is_finite(total)
+            assert ((total >> 15) & 0xFFFF) ^ SATURATION_FIELD == 1 << (bit - 15)
+            near.add((bit, offset % 2, total))
+
+    assert {(slot, bank) for _, slot, bank in alone} == {(0, 0), (0, 1), (1, 0), (1, 1)}
+    for slot in (0, 1):
+        assert len({lane for lane, alone_slot, _ in alone if alone_slot == slot}) >= 3
+    assert set(EDGE_BEATS) <= alone_beats
+    assert {0x7F7F8000, 0xFF7F8000, 0xFF7FFFFF} <= alone_sums
+    assert beside_clean == {"after", "before"}
+    assert len(covered) == gm.LANES * 2 * len(EDGE_BEATS)
+    assert kinds == set(SATURATING_KINDS)
+    assert {(bit, slot) for bit, slot, _ in near} == {(bit, slot) for bit in NEAR_MISS_BITS for slot in (0, 1)}
+    assert {0x7F7F7FFF, 0xFF7F7FFF, 0x7F7EFFFF} <= {total for _, _, total in near}
+    assert any(saturating and nonfinite for saturating, nonfinite, _ in layouts)
+    assert 0 in {top_k for top_k, flag in zip(schedule, flags) if flag}
+    for chunk, flag in enumerate(flags[:-2]):
+        assert not flag or not flags[chunk + 2]
+    assert not flags[0] and not flags[1]
+
+    saturating, nonfinite, _ = layouts[-1]
+    assert flags[-1] and not nonfinite
+    assert {offset // gm.ELEMENTS_PER_BEAT for offset in saturating} == {gm.BEATS_PER_CHUNK - 1}
+
+
+def case_saturating(bins, case=None):
+    # A finite sum that BF16 rounding would carry past 0x7F7F sets the flag,
+    # and is still counted and sent saturated. Background sums stay far from
+    # the saturation window in every lane.
+    case = start_case(case, "saturating", 14, bins)
+    rng = case.random
+    base = gm.RESET_BIN_BASE
+
+    residuals = []
+    tile_gradients = []
+    layouts = []
+    schedule = []
+    for top_k, layout, argument in SATURATING_PLAN:
+        saturating, nonfinite, misses = saturating_layout(layout, argument)
+        pairs = [(random_fp32(rng, 85, 100), random_bf16(rng, 96, 127)) for _ in range(gm.CHUNK_ELEMENTS)]
+        for offset, (kind, negative) in saturating.items():
+            pairs[offset] = saturating_pair(rng, kind, negative)
+        for offset, kind in nonfinite.items():
+            pairs[offset] = nonfinite_pair(rng, kind)
+        for offset, (bit, negative) in misses.items():
+            pairs[offset] = near_miss_pair(rng, bit, negative)
+        if top_k == "top bin":
+            top_k = finite_counts(pairs, base, bins)[bins - 1]
+        residuals += [residual for residual, _ in pairs]
+        tile_gradients.append([gradient for _, gradient in pairs])
+        layouts.append((saturating, nonfinite, misses))
+        schedule.append(top_k)
+
+    case.write(gm.ADDRESS_TOP_K, schedule[0])
+    case.fill(residuals)
+
+    # The drain reads the saturating residuals while the first pass is idle,
+    # and must leave the flags of both banks clear for chunks 0 and 1
+    case.drain()
+
+    # Each k is written in mid-chunk of the chunk before
+    first = len(case.chunk_results)
+    for chunk, gradients in enumerate(tile_gradients):
+        case.chunk(gradients, count=30)
+        if chunk + 1 < len(schedule):
+            case.write(gm.ADDRESS_TOP_K, schedule[chunk + 1])
+        case.chunk(gradients, count=34, start=30)
+
+    results = case.chunk_results[first:]
+    check_saturating_coverage(results, layouts, schedule, bins)
+    case.sync()
+    return case
+
+
 def case_fill_drain(bins, case=None):
     case = start_case(case, "fill_drain", 8, bins)
     rng = case.random
@@ -966,7 +1173,8 @@
     "workload": case_workload,
     "clustered": case_clustered,
     "backpressure": case_backpressure,
-    "kvalues_fp_edges": joined("kvalues_fp_edges", case_kvalues, case_fp_edges, case_nonfinite),
+    "kvalues_fp_edges": joined("kvalues_fp_edges", case_kvalues, case_fp_edges, case_nonfinite,
+                                 case_saturating),
     "csr_midtile_fill_drain": joined("csr_midtile_fill_drain", case_csr_midtile, case_fill_drain),
     "core_reset_framing": joined("core_reset_framing", case_core_reset, case_framing),
     "binbase_change": case_binbase_change,
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -115,6 +115,33 @@
                 with self.assertRaises(gm.NonFiniteSum):
                     gm.sent_residual(total, 0x7F7F)
 
+    def test_saturating_sums(self):
+        cases = [
+            (0x7F7F7FFF, False),   # largest sum that rounds to 0x7F7F
+            (0x7F7F8000, True),    # tie, rounds up since bit 16 is one
+            (0x7F7F8001, True),
+            (0x7F7FFFFF, True),
+            (0xFF7F8000, True),
+            (0xFF7FFFFF, True),
+            (0xFF7F7FFF, False),
+            (0x7F7EFFFF, False),
+            (0x7F3FFFFF, False),
+            (0x7EFFFFFF, False),
+            (0x7F800000, False),   # non-finite, flagged as such
+            (0xFF800000, False),
+            (gm.FP32_NAN, False),
+            (0x7FFFFFFF, False),
+        ]
+        for total, expected in cases:
+            with self.subTest(total=f"{total:08x}"):
+                self.assertEqual(gm.bf16_saturates(total), expected)
+
+    def test_saturation_is_one_bit_pattern(self):
+        # Bits [30:15] = 0xFEFF of either sign, whatever the low 15 bits hold
+        wrong = [total for total in ((high << 15) | low for high in range(1 << 17) for low in (0, 1, 0x7FFF))
+                 if gm.bf16_saturates(total) != ((total >> 15) & 0xFFFF == 0xFEFF)]
+        self.assertEqual(wrong, [])
+
     def test_residual_rules(self):
         cases = [
             (0x3F7FFFFF, 0xB3800000),   # rounded up, error negative
@@ -123,6 +150,8 @@
             (0x00818000, 0x80000000),
             (0x3F800000, 0x00000000),   # exact
             (0x80000000, 0x00000000),   # -0 sent, error +0
+            (0x7F7F8000, 0x7B000000),   # saturated, error positive
+            (0xFF7FFFFF, 0xFB7FFF00),
         ]
         for total, expected in cases:
             with self.subTest(total=f"{total:08x}"):
@@ -394,6 +423,58 @@
         self.assertEqual(result.entries, [(3, gradients[3])])
         self.assertEqual(result.lane_counts[3][B - 1], 0)
 
+    def test_saturating_sum_flags(self):
+        # One sum among sums of 2.0, made from its residual and a gradient of +0
+        cases = [
+            (0x7F7F7FFF, 0),
+            (0x7F7F8000, 1),
+            (0xFF7F8000, 1),
+            (0x7F7FFFFF, 1),
+            (0xFF7FFFFF, 1),
+            (0x7F7EFFFF, 0),
+            (0xFF7F7FFF, 0),
+            (0x7E7FFFFF, 0),
+            (0x7F800000, 1),
+            (0xFF800000, 1),
+            (0x7FFFFFFF, 1),
+        ]
+        for total, flag in cases:
+            with self.subTest(total=f"{total:08x}"):
+                residuals = [0x3F800000] * gm.CHUNK_ELEMENTS
+                gradients = [0x3F80] * gm.CHUNK_ELEMENTS
+                residuals[77] = total
+                gradients[77] = 0x0000
+                result = gm.process_chunk(gradients, residuals, 1, gm.RESET_BIN_BASE)
+                self.assertEqual(result.flag, flag)
+                if not gm.fp32_is_finite(total):
+                    continue
+                self.assertEqual((result.bins[77], result.threshold, result.count), (B - 1, B - 1, 1))
+                value = gm.bf16_round(total)
+                self.assertEqual(result.entries, [(77, value)])
+                self.assertEqual(result.residuals[77], gm.sent_residual(total, value))
+                if gm.bf16_saturates(total):
+                    self.assertEqual(value, ((total >> 16) & 0x8000) | gm.BF16_MAX)
+
+    def test_saturating_sum_flags_without_entries(self):
+        # k = 0 sends nothing and keeps the whole sum, but the flag still rises
+        engine = self.filled_engine(0x3F800000)
+        engine.register_write(gm.ADDRESS_TOP_K, 0)
+        engine.residuals[300] = 0xFF7FC000
+        gradients = [0x3F80] * gm.CHUNK_ELEMENTS
+        gradients[300] = 0x8000
+        egress = self.send_chunk(engine, gradients)
+        header = egress[0].data
+        self.assertEqual(len(egress), 1)
+        self.assertEqual((header >> gm.HEADER_FLAG_BIT) & 1, 1)
+        self.assertEqual(((header >> 48) & 0x7F, (header >> 64) & 0x7FF), (B, 0))
+        self.assertEqual(engine.residuals[300], 0xFF7FC000)
+        self.assertEqual(engine.last_result.lane_counts[6][B - 1], 1)
+
+        # The next chunk of either bank is clean and clears it
+        for _ in range(2):
+            header = self.send_chunk(engine, [0x3F80] * gm.CHUNK_ELEMENTS)[0].data
+            self.assertEqual((header >> gm.HEADER_FLAG_BIT) & 1, 0)
+
     def test_every_sum_nonfinite(self):
         # Nothing is counted, so the scan falls back to bin 0 with no entries
         result = gm.process_chunk([0x7F80] * gm.CHUNK_ELEMENTS, [0xFF800000] * gm.CHUNK_ELEMENTS,
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -32,10 +32,11 @@
 own traffic. The first two fill the residuals with zeros, so that each sum
 equals its widened gradient, and send chunks with four nonzero gradients in
 four bins. The bench then bins, scans and packs those chunks itself. Their
-sums are all finite, so each header is expected with the flag (bit 80) clear.
-After a core reset the residuals are unknown under the contract, so only the
-header and the entry indices of later chunks are checked. ``drain_race``
-works on fills and empty chunks and is described below.
+sums are widened BF16 values, which are finite and never saturate, so each
+header is expected with the flag (bit 80) clear. After a core reset the
+residuals are unknown under the contract, so only the header and the entry
+indices of later chunks are checked. ``drain_race`` works on fills and empty
+chunks and is described below.
 
 Runs
 ====
@@ -109,12 +110,12 @@
 * Every ``m_axis`` beat against the expected egress, in order and whole.
 * The egress structure, independent of any expected file. Each header must
   have all of ``tkeep``, zero reserved bits (bit 80, the flag of non-finite
-  sums, is not among them), the next sequence number since the core reset
-  and an index base whose chunk field matches it. Each chunk
-  must carry exactly the header's count of entries, five to a beat, with
-  ascending indices inside the chunk, the right ``tkeep``, zero data above
-  the last entry and ``tlast`` on its last beat. A drain must be 2,048 beats
-  with ``tlast`` on the last.
+  and, after the metal-only change, saturating sums, is not among them), the
+  next sequence number since the core reset and an index base whose chunk
+  field matches it. Each chunk must carry exactly the header's count of
+  entries, five to a beat, with ascending indices inside the chunk, the right
+  ``tkeep``, zero data above the last entry and ``tlast`` on its last beat. A
+  drain must be 2,048 beats with ``tlast`` on the last.
 * AXI4-Stream rules on both streams. ``tvalid`` must be held until the beat
   is accepted, with the payload unchanged.
 * AXI4-Lite rules. Valids must be held with a stable payload until ready, and
@@ -224,7 +225,8 @@
    * - ``+cases=DIR``
      - ``tests/cases``
      - folder of the case folders, which for the design after the late change
-       is its copy of the sources (``build/eco/src/tests/cases``)
+       is its copy of the sources (``build/eco/src/tests/cases``), and after
+       the metal-only change ``build/metal/src/tests/cases``
    * - ``+seed=N``
      - 1
      - seed of the back-pressure and AXI4-Lite delays
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -135,8 +135,14 @@
 only in a chunk that holds non-finite sums. When it does, the scan falls back
 to bin 0 and every finite sum is sent.
 
+After the metal-only change, bit 80 also rises for a saturating sum, a finite
+sum whose bits ``[30:15]`` are 0xFEFF, of either sign, so that rounding would
+carry it past 0x7F7F. Such a sum is still counted in its bin, sent as 0x7F7F
+or 0xFF7F when its bin is at or above the threshold, and left with the exact
+difference as its residual.
+
 The sign-off bench allows twelve runs, so three cases join parts that run
-under the same back-pressure: ``kvalues_fp_edges`` (three parts),
+under the same back-pressure: ``kvalues_fp_edges`` (four parts),
 ``csr_midtile_fill_drain`` and ``core_reset_framing`` (two each). Each runs
 its first part, then an AXI4-Lite reset and a core reset of 8 cycles each, and
 then its next part, which starts with a fill like the first. The table gives
@@ -208,7 +214,7 @@
        whole sums. Every chunk holds non-finite sums, so every header has the
        flag set.
    * - ``nonfinite``, third part of ``kvalues_fp_edges``
-     - fill, one tile, drain (9,349 in all)
+     - fill, one tile, drain
      - Non-finite sums of five kinds: an infinite residual or gradient of
        either sign, a NaN residual, opposite infinities, and two finite
        operands of 2**127 or more that overflow. Chunks 1, 2, 5, 8, 10, 12, 13
@@ -226,6 +232,32 @@
        finite sums in bin 95 and ``k`` equal to their count, and chunk 11 has
        a single sum in bin 88 and ``k`` equal to the total from there up. The
        drain reads back every +0 residual.
+   * - ``saturating``, fourth part of ``kvalues_fp_edges``
+     - fill, drain, one tile (12,461 in all)
+     - Saturating sums on a background that holds none and no non-finite sum,
+       in any lane. Most come straight from a filled residual and a gradient
+       of zero, the others from 0x7F7F or 0xFF7F and a residual of 2**119 or a
+       little more. Chunks 2, 3, 6, 11, 14 and 15 hold a single one:
+       0x7F7F8000 (the tie) with gradient +0 in lane 0, slot 0, beat 0 with
+       ``k`` = 1, 0xFF7FFFFF in lane 7, slot 1, beat 63, one in ``k`` = 0
+       (chunk 6, lane 2, slot 1, beat 0), 0xFF7F8000 in lane 6, slot 1, beat
+       32, one in lane 3, slot 0, beat 31, and one in lane 5, slot 0, beat 63.
+       So either slot is alone in either bank and in three lanes. Chunk 15 is
+       the tile's last, and the sync after it holds back every later beat, so
+       its one sum enters the lane's pipeline with no beat behind it and must
+       still raise the flag. Chunk 7 holds a saturating sum in every lane and
+       slot of beats 0, 31, 32 and 63, with ``k`` equal to their count, and
+       chunk 10 a saturating sum and a NaN residual. Chunks 1, 4, 5, 8, 9 and
+       12 hold near misses, sums whose bits ``[30:15]`` differ from 0xFEFF in
+       one bit other than bit 23, with every such bit in both slots
+       (0x7F7F7FFF, 0xFF7F7FFF and 0x7F7EFFFF among them). They must leave the
+       flag clear, as must chunks 0 and 13. Every flagged chunk but the last
+       two is followed by a clear chunk of the same bank, and the single sums
+       in beat 0 of chunks 2 and 6 and in beat 63 of chunk 3 sit next to a
+       clear chunk of the other bank. The drain right after the fill reads the
+       saturating residuals while the first pass is idle, so a flag that it
+       raised would show in chunk 0 or 1. The generator fails if any of this
+       is left out.
    * - ``fill_drain``, second part of ``csr_midtile_fill_drain``
      - fill, tile, drain, fill, tile, drain (11,373 in all)
      - The fill of tile B follows the drain command at once and must wait
