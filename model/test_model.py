"""Checks of the reference model itself."""

import random
import unittest

import numpy as np

import gce_model as gm

B = gm.HIST_BINS


def numpy_add(a, b):
    """numpy.float32 addition with the interface's subnormal and NaN rules applied."""
    a = np.asarray(a, dtype=np.uint32)
    b = np.asarray(b, dtype=np.uint32)

    def flush(x):
        return np.where((x >> 23) & 0xFF == 0, x & np.uint32(0x80000000), x).astype(np.uint32)

    with np.errstate(all="ignore"):
        total = (flush(a).view(np.float32) + flush(b).view(np.float32)).view(np.uint32)
    total = flush(total)
    nan = ((total >> 23) & 0xFF == 0xFF) & (total & 0x7FFFFF != 0)
    return np.where(nan, np.uint32(gm.FP32_NAN), total).astype(np.uint32)


def fp32_value(x):
    return float(np.uint32(x).view(np.float32))


class Fp32AdditionTest(unittest.TestCase):

    def test_corner_cases(self):
        cases = [
            (0x3F800000, 0xBF800000, 0x00000000),   # x + (-x)
            (0xBF800000, 0x3F800000, 0x00000000),
            (0x80000000, 0x80000000, 0x80000000),   # -0 + -0
            (0x80000000, 0x00000000, 0x00000000),
            (0x00000001, 0x80000000, 0x00000000),   # subnormal counts as +0
            (0x80000001, 0x80000000, 0x80000000),   # subnormal counts as -0
            (0x807FFFFF, 0x3F800000, 0x3F800000),
            (0x00C00000, 0x80800000, 0x00000000),   # subnormal result, positive
            (0x80C00000, 0x00800000, 0x80000000),   # subnormal result, negative
            (0x00800000, 0x80800000, 0x00000000),
            (0x7F800000, 0xFF800000, gm.FP32_NAN),  # opposite infinities
            (0x7F800000, 0x7F800000, 0x7F800000),
            (0xFF800000, 0x3F800000, 0xFF800000),
            (0x7F800001, 0x3F800000, gm.FP32_NAN),  # signalling NaN operand
            (0xFFC12345, 0x7F800000, gm.FP32_NAN),
            (0x7F7FFFFF, 0x7F7F0000, 0x7F800000),   # overflow
            (0xFF7FFFFF, 0xFF7F0000, 0xFF800000),
            (0x7F7FFFFF, 0x73000000, 0x7F800000),   # half ulp ties up to infinity
            (0x7F7FFFFE, 0x73000000, 0x7F7FFFFE),   # half ulp ties down to even
            (0x3F7FFFFF, 0x33800000, 0x3F800000),   # carry into the exponent
            (0x3F800001, 0x33800000, 0x3F800002),   # tie, rounds to even upwards
            (0x3F800000, 0x33800000, 0x3F800000),   # tie, stays even
            (0x3F800000, 0x00800000, 0x3F800000),   # far smaller operand
        ]
        for a, b, expected in cases:
            with self.subTest(a=f"{a:08x}", b=f"{b:08x}"):
                self.assertEqual(gm.fp32_add(a, b), expected)
                self.assertEqual(gm.fp32_add(b, a), expected)
                self.assertEqual(int(numpy_add([a], [b])[0]), expected)

    def test_against_numpy(self):
        rng = random.Random(7)
        a = []
        b = []
        for _ in range(60000):
            a.append(rng.getrandbits(32))
            b.append(rng.getrandbits(32))
        for _ in range(120000):
            x = rng.getrandbits(32)
            exponent = min(254, max(0, ((x >> 23) & 0xFF) + rng.randint(-26, 26)))
            a.append(x)
            b.append((rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23))
        reference = numpy_add(a, b)
        mismatches = [(x, y) for x, y, z in zip(a, b, reference.tolist()) if gm.fp32_add(x, y) != z]
        self.assertEqual(mismatches[:5], [])


class Bf16RoundingTest(unittest.TestCase):

    def test_saturation_window(self):
        for sign in (0, 0x80000000):
            for low in range(0x8000, 0x10000):
                total = sign | 0x7F7F0000 | low
                value = gm.bf16_round(total)
                self.assertEqual(value, (sign >> 16) | gm.BF16_MAX)
                residual = gm.sent_residual(total, value)
                self.assertTrue(gm.fp32_is_finite(residual))
                self.assertEqual(fp32_value(gm.widen(value)) + fp32_value(residual), fp32_value(total))

    def test_rounding_cases(self):
        cases = [
            (0x7F7F7FFF, 0x7F7F),
            (0x7F7E8000, 0x7F7E),
            (0x7F7E8001, 0x7F7F),
            (0x3F808000, 0x3F80),
            (0x3F818000, 0x3F82),
            (0x3F7FFFFF, 0x3F80),
            (0x00FFFFFF, 0x0100),
            (0x7F800000, 0x7F80),
            (0xFF800000, 0xFF80),
            (0x7FC00000, 0x7FC0),
            (0xFF812345, 0x7FC0),
            (0x80000000, 0x8000),
        ]
        for total, expected in cases:
            with self.subTest(total=f"{total:08x}"):
                self.assertEqual(gm.bf16_round(total), expected)

    def test_residual_rules(self):
        cases = [
            (0x3F7FFFFF, 0xB3800000),   # rounded up, error negative
            (0x00812345, 0x00000000),   # subnormal error, positive
            (0x80812345, 0x80000000),   # subnormal error, negative
            (0x00818000, 0x80000000),
            (0x3F800000, 0x00000000),   # exact
            (0x80000000, 0x00000000),   # -0 sent, error +0
            (0x7F800000, 0x00000000),
            (gm.FP32_NAN, 0x00000000),
        ]
        for total, expected in cases:
            with self.subTest(total=f"{total:08x}"):
                self.assertEqual(gm.sent_residual(total, gm.bf16_round(total)), expected)

    def test_random_sums(self):
        rng = random.Random(11)
        for _ in range(20000):
            total = (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | rng.getrandbits(23)
            value = gm.bf16_round(total)
            residual = gm.sent_residual(total, value)
            error = fp32_value(total) - fp32_value(gm.widen(value))
            half_ulp = 2.0 ** (((value >> 7) & 0xFF) - 127 - 8)
            if total & 0x7FFFFFFF < 0x7F7F8000:
                self.assertLessEqual(abs(error), half_ulp)
                if abs(error) == half_ulp:
                    self.assertEqual(value & 1, 0)
            if abs(error) >= 2.0 ** -126:
                self.assertEqual(fp32_value(residual), error)
            else:
                self.assertTrue(gm.fp32_is_zero(residual))


class BinningTest(unittest.TestCase):

    def test_bins(self):
        base = 100
        for bins in gm.BIN_COUNTS:
            top = bins - 1
            cases = [
                (0x00000000, 0),
                (0x80000000, 0),
                ((99 << 23) | 0x7FFFFF, 0),
                (100 << 23, 1),
                ((100 << 23) | 0x400000, 2),
                (0x80000000 | (100 << 23) | 0x400000, 2),
                (101 << 23, 3),
                ((130 << 23) | 0x400000, min(top, 62)),
                ((base + bins // 2 - 2) << 23, top - 2),
                (((base + bins // 2 - 2) << 23) | 0x400000, top - 1),
                ((base + bins // 2 - 1) << 23, top),
                (0x7F7FFFFF, top),
                (0x7F800000, top),
                (0xFF800000, top),
                (gm.FP32_NAN, top),
            ]
            for total, expected in cases:
                with self.subTest(bins=bins, total=f"{total:08x}"):
                    self.assertEqual(gm.bin_index(total, base, bins), expected)

    def test_hist_bins_from_package(self):
        self.assertEqual(B, gm.read_hist_bins())
        self.assertIn(B, gm.BIN_COUNTS)
        self.assertEqual(gm.register_id(64), 0x6CE04001)
        self.assertEqual(gm.register_id(96), 0x6CE06001)


class ThresholdScanTest(unittest.TestCase):

    def counts(self, filled, bins=B):
        counts = [0] * bins
        for index, count in filled.items():
            counts[index] = count
        return counts

    def test_zero_keeps_nothing(self):
        for bins in gm.BIN_COUNTS:
            with self.subTest(bins=bins):
                counts = self.counts({bins - 1: 1024}, bins)
                self.assertEqual(gm.threshold_scan(counts, 0), (bins, 0))

    def test_single_entry_and_ties(self):
        for bins in gm.BIN_COUNTS:
            high = bins - 10
            with self.subTest(bins=bins):
                counts = self.counts({high: 1, 10: 1023}, bins)
                self.assertEqual(gm.threshold_scan(counts, 1), (high, 1))
                counts = self.counts({high: 3, 10: 1021}, bins)
                self.assertEqual(gm.threshold_scan(counts, 1), (high, 3))

    def test_top_bin(self):
        for bins in gm.BIN_COUNTS:
            with self.subTest(bins=bins):
                counts = self.counts({bins - 1: 5, 0: 1019}, bins)
                self.assertEqual(gm.threshold_scan(counts, 3), (bins - 1, 5))

    def test_large_k_acts_as_1024(self):
        counts = self.counts({0: 24, 30: 1000})
        for k in (1024, 1025, 2047):
            self.assertEqual(gm.threshold_scan(counts, k), (0, 1024))

    def test_one_bin(self):
        counts = self.counts({17: 1024})
        for k in (1, 256, 1024):
            self.assertEqual(gm.threshold_scan(counts, k), (17, 1024))

    def test_total_below_k_ends_at_bin_zero(self):
        self.assertEqual(gm.threshold_scan(self.counts({5: 6, 40: 4}), 20), (0, 10))

    def test_stops_at_first_bin_reaching_k(self):
        for bins in gm.BIN_COUNTS:
            high = bins - 4
            with self.subTest(bins=bins):
                counts = self.counts({high: 100, high - 1: 100, high - 2: 100, 0: 724}, bins)
                self.assertEqual(gm.threshold_scan(counts, 200), (high - 1, 200))
                self.assertEqual(gm.threshold_scan(counts, 201), (high - 2, 300))


class EngineTest(unittest.TestCase):

    def filled_engine(self, value=0, bins=B):
        engine = gm.Engine(bins)
        words = [value] * gm.RESIDUALS_PER_BEAT
        for beat in range(gm.FILL_BEATS):
            engine.stream_beat(gm.pack_words(words, 32), 1, int(beat == gm.FILL_BEATS - 1))
        return engine

    def send_chunk(self, engine, gradients):
        egress = []
        for beat in range(gm.BEATS_PER_CHUNK):
            words = gradients[16 * beat:16 * beat + 16]
            egress += engine.stream_beat(gm.pack_words(words, 16), 0, int(beat == 63))
        return egress

    def test_packing_and_indices(self):
        engine = self.filled_engine()
        engine.register_write(gm.ADDRESS_TILE_BASE, 0x12345678)
        engine.register_write(gm.ADDRESS_TOP_K, 7)
        gradients = [0x3F80 if offset in (3, 17, 18, 500, 1000, 1001, 1023) else 0
                     for offset in range(gm.CHUNK_ELEMENTS)]
        header, first, second = self.send_chunk(engine, gradients)
        self.assertEqual(header.data & 0xFFFFFFFF, 0x12344000)
        self.assertEqual((header.data >> 64) & 0x7FF, 7)
        self.assertEqual((header.user, header.last, header.keep), (0, 0, gm.ALL_KEEP))
        self.assertEqual((first.keep, first.last), ((1 << 30) - 1, 0))
        self.assertEqual((second.keep, second.last), ((1 << 12) - 1, 1))
        self.assertEqual(second.data >> 96, 0)
        self.assertEqual(first.data & 0xFFFFFFFF, 0x12344003)
        self.assertEqual((first.data >> 32) & 0xFFFF, 0x3F80)

    def test_empty_chunk_header_has_tlast(self):
        for bins in gm.BIN_COUNTS:
            with self.subTest(bins=bins):
                engine = self.filled_engine(bins=bins)
                engine.register_write(gm.ADDRESS_TOP_K, 0)
                (header,) = self.send_chunk(engine, [0x3F80] * gm.CHUNK_ELEMENTS)
                self.assertEqual(header.last, 1)
                self.assertEqual((header.data >> 48) & 0x7F, bins)
                self.assertEqual(engine.residuals[:4], [0x3F800000] * 4)

    def test_top_bin_threshold(self):
        # Every sum lands in the top bin, so k = 1 sends the whole chunk
        for bins in gm.BIN_COUNTS:
            with self.subTest(bins=bins):
                engine = self.filled_engine(bins=bins)
                engine.register_write(gm.ADDRESS_TOP_K, 1)
                exponent = gm.RESET_BIN_BASE + bins // 2 - 1
                egress = self.send_chunk(engine, [exponent << 7] * gm.CHUNK_ELEMENTS)
                self.assertEqual((egress[0].data >> 48) & 0x7F, bins - 1)
                self.assertEqual((egress[0].data >> 64) & 0x7FF, 1024)

    def test_configuration_captured_per_chunk(self):
        engine = self.filled_engine()
        gradients = [0x3F80] * gm.CHUNK_ELEMENTS
        egress = []
        for beat in range(gm.BEATS_PER_CHUNK):
            if beat == 20:
                engine.register_write(gm.ADDRESS_TOP_K, 0)
                engine.reset_registers()
                engine.register_write(gm.ADDRESS_BIN_BASE, 200)
            words = gradients[16 * beat:16 * beat + 16]
            egress += engine.stream_beat(gm.pack_words(words, 16), 0, int(beat == 63))
        self.assertEqual((egress[0].data >> 64) & 0x7FF, 1024)

        # Reset values and the new base apply to the next chunk
        header = self.send_chunk(engine, gradients)[0]
        self.assertEqual((header.data >> 48) & 0x7F, 0)
        self.assertEqual((header.data >> 64) & 0x7FF, 1024)

    def test_framing(self):
        engine = self.filled_engine()
        self.assertFalse(engine.framing_error)
        self.assertEqual(engine.stream_beat(0, 0, 1), [])
        self.assertTrue(engine.framing_error)
        self.assertEqual(engine.register_write(gm.ADDRESS_CONTROL, 1, 0x1)[0], gm.RESPONSE_SLVERR)
        engine.register_write(gm.ADDRESS_STATUS, gm.STATUS_FRAMING_ERROR, 0x1)
        self.assertFalse(engine.framing_error)

        # A fill beat in mid-tile is discarded
        residuals = list(engine.residuals)
        engine.stream_beat(gm.pack_words([0x40000000] * 8, 32), 1, 0)
        self.assertTrue(engine.framing_error)
        self.assertEqual(engine.residuals, residuals)

    def test_drain_rules(self):
        engine = self.filled_engine(0x7F800001)
        response, beats = engine.register_write(gm.ADDRESS_CONTROL, 1, 0x1)
        self.assertEqual(response, gm.RESPONSE_OKAY)
        self.assertEqual(len(beats), gm.FILL_BEATS)
        self.assertEqual(beats[0].data, gm.pack_words([0x7F800001] * 8, 32))
        self.assertEqual([beat.last for beat in beats].count(1), 1)
        self.assertEqual(engine.register_write(gm.ADDRESS_CONTROL, 1, 0x1)[0], gm.RESPONSE_SLVERR)
        self.assertEqual(engine.register_read(gm.ADDRESS_STATUS)[0], gm.STATUS_DRAIN_BUSY)
        engine.drain_finished()
        self.assertEqual(engine.register_write(gm.ADDRESS_CONTROL, 1, 0x2)[0], gm.RESPONSE_OKAY)
        self.assertFalse(engine.drain_busy)

    def test_registers(self):
        for bins in gm.BIN_COUNTS:
            self.assertEqual(gm.Engine(bins).register_read(0x00)[0], 0x6CE00001 | (bins << 8))
        engine = gm.Engine()
        self.assertEqual(engine.register_read(0x00)[0], 0x6CE00001 | (B << 8))
        engine.register_write(gm.ADDRESS_TOP_K, 0xFFFFFFFF, 0x1)
        self.assertEqual(engine.register_read(0x0B)[0], 0x1FF)
        engine.register_write(gm.ADDRESS_TILE_BASE, 0xFFFFFFFF)
        self.assertEqual(engine.register_read(gm.ADDRESS_TILE_BASE)[0], 0xFFFFC000)
        self.assertEqual(engine.register_read(0x18), (0, gm.RESPONSE_OKAY))
        self.assertEqual(engine.register_read(gm.ADDRESS_CONTROL)[0], 0)

    def test_unknown_residuals_refused(self):
        engine = gm.Engine()
        with self.assertRaises(gm.UnknownResidual):
            self.send_chunk(engine, [0] * gm.CHUNK_ELEMENTS)


if __name__ == "__main__":
    unittest.main()
