#!/usr/bin/env python3
"""Write the testbench's case files in tests/cases/ from the reference model."""

import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

import gce_model as gm

CASES_DIRECTORY = gm.REPOSITORY / "tests" / "cases"
MAX_LINES = 16384

# Both resets between the parts of a joined case, at the core reset's minimum
JOIN_RESET_CYCLES = 8

# Stimulus opcodes
OP_END = 0x00
OP_BEAT = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_SYNC = 0x04
OP_IDLE = 0x05
OP_CORE_RESET = 0x06
OP_CONTROL_RESET = 0x07
OP_WAIT_BEAT = 0x08

# Idle after a register write that lands between chunks, so that the next
# chunk's first beat is accepted well past the contract's 8 clk cycles.
SETTLE_CYCLES = 16

# A STATUS read must not race the beat that set the flag, because the
# contract gives no latency from a beat to STATUS.
STATUS_SETTLE_CYCLES = 32

CONFIG_REGISTERS = (gm.ADDRESS_TOP_K, gm.ADDRESS_BIN_BASE, gm.ADDRESS_TILE_BASE)


def command(opcode, payload=0):
    return (opcode << 312) | payload


class Case:
    """A stimulus file, its expected egress and the model that links them."""

    def __init__(self, name, seed, bins):
        self.name = name
        self.bins = bins
        self.random = random.Random(seed)
        self.engine = gm.Engine(bins)
        self.stimulus = []
        self.expected = []
        self.beats = 0
        self.waited = -1
        self.drain_beat = None
        self.chunk_results = []

    # Stream beats

    def beat(self, data, user, last):
        self.stimulus.append(command(OP_BEAT, (last << 257) | (user << 256) | data))
        self.beats += 1
        egress = self.engine.stream_beat(data, user, last)
        if egress:
            self.chunk_results.append(self.engine.last_result)
        self._expect(egress)

    def _expect(self, beats):
        for egress in beats:
            self.expected.append(command(OP_BEAT, (egress.last << 290) | (egress.user << 288)
                                         | (egress.keep << 256) | egress.data))

    def fill(self, residuals, count=gm.FILL_BEATS, start=0, wrong_last=()):
        for beat in range(start, start + count):
            words = residuals[gm.RESIDUALS_PER_BEAT * beat:gm.RESIDUALS_PER_BEAT * (beat + 1)]
            last = int(beat == gm.FILL_BEATS - 1) ^ int(beat in wrong_last)
            self.beat(gm.pack_words(words, 32), 1, last)

    def chunk(self, gradients, count=gm.BEATS_PER_CHUNK, start=0, wrong_last=()):
        for beat in range(start, start + count):
            words = gradients[gm.ELEMENTS_PER_BEAT * beat:gm.ELEMENTS_PER_BEAT * (beat + 1)]
            last = int(beat == gm.BEATS_PER_CHUNK - 1) ^ int(beat in wrong_last)
            self.beat(gm.pack_words(words, 16), 0, last)

    # Ordering

    def wait_for_beats(self):
        """Hold later commands until every beat so far has been accepted."""
        last = self.beats - 1
        if last > self.waited:
            self.stimulus.append(command(OP_WAIT_BEAT, last))
            self.waited = last
        if self.drain_beat is not None and last >= self.drain_beat:
            self.engine.drain_finished()
            self.drain_beat = None

    def sync(self):
        self.stimulus.append(command(OP_SYNC))
        self.expected.append(command(OP_SYNC))
        self.engine.drain_finished()
        self.drain_beat = None

    def idle(self, cycles):
        self.wait_for_beats()
        self.stimulus.append(command(OP_IDLE, cycles))

    def _check_placement(self, what):
        # A configuration change must fall well inside a chunk or between chunks
        beat = self.engine.chunk_in_progress()
        if beat and not 9 <= beat <= gm.BEATS_PER_CHUNK - 8:
            raise ValueError(f"{self.name}: {what} after beat {beat - 1} of a chunk")
        return beat == 0

    # Registers

    def write(self, address, data, strobe=0xF):
        self.wait_for_beats()
        configuration = (address & 0xFC) in CONFIG_REGISTERS
        between_chunks = configuration and self._check_placement("write")
        response, egress = self.engine.register_write(address, data, strobe)
        self.stimulus.append(command(OP_WRITE, (response << 76) | (strobe << 72)
                                     | (address << 64) | (data & 0xFFFFFFFF)))
        if egress:
            self.drain_beat = self.beats
        self._expect(egress)
        if between_chunks:
            self.idle(SETTLE_CYCLES)
        return response

    def read(self, address, mask=None):
        if mask is None:
            mask = gm.REGISTER_FIELDS.get(address & 0xFC, 0xFFFFFFFF)
        data, response = self.engine.register_read(address)
        self.stimulus.append(command(OP_READ, (response << 76) | (address << 64)
                                     | (mask << 32) | (data & mask)))
        return data

    def read_status(self):
        self.idle(STATUS_SETTLE_CYCLES)
        return self.read(gm.ADDRESS_STATUS)

    def clear_framing_error(self):
        self.write(gm.ADDRESS_STATUS, gm.STATUS_FRAMING_ERROR, 0x1)

    def drain(self):
        return self.write(gm.ADDRESS_CONTROL, 1, 0x1)

    # Resets

    def core_reset(self, cycles):
        self.wait_for_beats()
        self.sync()
        self.stimulus.append(command(OP_CORE_RESET, cycles))
        self.expected.append(command(OP_CORE_RESET))
        self.engine.reset_core()

    def control_reset(self, cycles):
        self.wait_for_beats()
        between_chunks = self._check_placement("AXI4-Lite reset")
        self.stimulus.append(command(OP_CONTROL_RESET, cycles))
        self.engine.reset_registers()
        if between_chunks:
            self.idle(SETTLE_CYCLES)

    # Output

    def lines(self):
        stimulus = self.stimulus + [command(OP_END)]
        expected = self.expected + [command(OP_END)]
        for kind, lines in (("stimulus", stimulus), ("expected", expected)):
            if len(lines) > MAX_LINES:
                raise ValueError(f"{self.name}: {kind} has {len(lines)} lines")
        return stimulus, expected

    def write_files(self, directory):
        stimulus, expected = self.lines()
        folder = Path(directory) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        for file_name, lines in (("stimulus.hex", stimulus), ("expected.hex", expected)):
            text = "".join(f"{line:080x}\n" for line in lines)
            (folder / file_name).write_text(text)
        return len(stimulus), len(expected)


def start_case(case, name, seed, bins):
    """A new case, or the next part of a joined case after both resets."""
    if case is None:
        return Case(name, seed, bins)
    case.sync()
    case.control_reset(JOIN_RESET_CYCLES)
    case.core_reset(JOIN_RESET_CYCLES)
    case.random = random.Random(seed)
    return case


# Random values

def random_bf16(rng, exponent_low, exponent_high):
    sign = rng.getrandbits(1)
    exponent = rng.randint(exponent_low, exponent_high)
    return (sign << 15) | (exponent << 7) | rng.getrandbits(7)


def random_fp32(rng, exponent_low, exponent_high):
    sign = rng.getrandbits(1)
    exponent = rng.randint(exponent_low, exponent_high)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def random_gradients(rng, exponent_low, exponent_high):
    return [random_bf16(rng, exponent_low, exponent_high) for _ in range(gm.CHUNK_ELEMENTS)]


def random_residuals(rng, exponent_low, exponent_high, count=gm.TILE_ELEMENTS):
    return [random_fp32(rng, exponent_low, exponent_high) for _ in range(count)]


def tile_offset(chunk, beat, lane, j):
    return gm.CHUNK_ELEMENTS * chunk + gm.ELEMENTS_PER_BEAT * beat + 2 * lane + j


# Cases

def case_workload(bins):
    # Gradients span exponents 96 to 127 (up to bin 56 at BIN_BASE 100) and
    # residuals sit lower, so k = 256 keeps close to a quarter.
    case = Case("workload", 1, bins)
    rng = case.random
    case.write(gm.ADDRESS_TILE_BASE, 0x00C40000)
    case.fill(random_residuals(rng, 90, 112))
    for _ in range(2 * gm.CHUNKS_PER_TILE):
        case.chunk(random_gradients(rng, 96, 127))
    case.drain()
    case.sync()
    return case


def case_clustered(bins):
    # Even chunks carry their 256 large sums in rows 0-15 and odd chunks in
    # rows 48-63, so chunks 2n+1 and 2n+2 put 512 entries in 32 consecutive
    # rows. Small sums stay at least 18 bins below the large ones.
    case = Case("clustered", 2, bins)
    rng = case.random
    case.fill(random_residuals(rng, 80, 100))
    for chunk in range(gm.CHUNKS_PER_TILE):
        dense = range(0, 16) if chunk % 2 == 0 else range(48, 64)
        gradients = []
        for beat in range(gm.BEATS_PER_CHUNK):
            low, high = (115, 127) if beat in dense else (90, 104)
            gradients += [random_bf16(rng, low, high) for _ in range(gm.ELEMENTS_PER_BEAT)]
        case.chunk(gradients)
        assert case.chunk_results[-1].count == 256
    case.drain()
    case.sync()
    return case


def case_backpressure(bins):
    # Each chunk's gradients span 12 octaves from a start that moves at least
    # 5 octaves between neighbours, and k = 400 keeps egress busier than ingress.
    case = Case("backpressure", 3, bins)
    rng = case.random
    case.write(gm.ADDRESS_TOP_K, 400)
    case.fill(random_residuals(rng, 80, 98))

    # Below 64 bins the highest start comes down, so that no chunk reaches
    # the top bin (from exponent base + B / 2 - 1) and its density stays near 40%.
    highest = min(118, gm.RESET_BIN_BASE + bins // 2 - 14)
    low = 110
    for chunk in range(gm.CHUNKS_PER_TILE):
        low = rng.choice([start for start in range(96, highest + 1) if abs(start - low) >= 5])
        case.chunk(random_gradients(rng, low, low + 12))
    thresholds = [result.threshold for result in case.chunk_results]
    assert all(a != b for a, b in zip(thresholds, thresholds[1:]))
    case.drain()
    case.sync()
    return case


def case_kvalues(bins):
    case = Case("kvalues", 4, bins)
    rng = case.random
    base = gm.RESET_BIN_BASE

    # Chunks 5 and 6 put every sum in one bin below the top, chunk 7 sums are
    # all zero and chunk 10 sums all sit in the top bin.
    one_bin_exponent = 120
    one_bin = 2 * (one_bin_exponent - base) + 1
    assert 0 < one_bin < bins - 1

    # Bin B - 1 starts at exponent base + B / 2 - 1. Starting one octave higher
    # keeps a sum in the top bin even when its residual pulls the exponent down.
    top_exponent = base + bins // 2

    residuals = random_residuals(rng, 85, 100)
    tiny = [random_fp32(rng, 40, 60) for _ in range(2 * gm.CHUNK_ELEMENTS)]
    residuals[5 * gm.CHUNK_ELEMENTS:7 * gm.CHUNK_ELEMENTS] = tiny
    zeros = [rng.choice([0x00000000, 0x80000000, rng.getrandbits(23), 0x80000000 | rng.getrandbits(23)])
             for _ in range(gm.CHUNK_ELEMENTS)]
    residuals[7 * gm.CHUNK_ELEMENTS:8 * gm.CHUNK_ELEMENTS] = zeros
    case.write(gm.ADDRESS_TOP_K, 0)
    case.fill(residuals)

    def one_bin_gradients():
        return [(rng.getrandbits(1) << 15) | (one_bin_exponent << 7) | rng.getrandbits(6)
                for _ in range(gm.CHUNK_ELEMENTS)]

    def zero_gradients():
        return [rng.choice([0x0000, 0x8000, rng.getrandbits(7), 0x8000 | rng.getrandbits(7)])
                for _ in range(gm.CHUNK_ELEMENTS)]

    def top_bin_gradients():
        return [(rng.getrandbits(1) << 15) | (rng.randint(top_exponent, 250) << 7) | rng.getrandbits(7)
                for _ in range(gm.CHUNK_ELEMENTS)]

    def single_large_gradients():
        gradients = random_gradients(rng, 96, 120)
        gradients[rng.randrange(gm.CHUNK_ELEMENTS)] = 0x4780
        return gradients

    plan = [
        (0, None), (1, None), (1024, None), (2047, None), (1025, None),
        (256, one_bin_gradients), (1, one_bin_gradients), (256, zero_gradients),
        (2, None), (1023, None), (3, top_bin_gradients), (0, None),
        (512, None), (1, single_large_gradients), (1000, None), (256, None),
    ]
    for chunk, (top_k, make) in enumerate(plan):
        gradients = make() if make else random_gradients(rng, 96, 127)
        case.chunk(gradients, count=30)
        if chunk + 1 < len(plan):
            case.write(gm.ADDRESS_TOP_K, plan[chunk + 1][0])
            case.read(gm.ADDRESS_TOP_K)
        case.chunk(gradients, count=34, start=30)
        assert case.chunk_results[-1].count == 0 or top_k > 0

    results = case.chunk_results
    assert results[0].count == 0 and results[0].threshold == bins
    assert all(results[chunk].count == 1024 for chunk in (2, 3, 4, 5, 6, 7, 10))
    assert set(results[5].bins) == set(results[6].bins) == {one_bin}
    assert results[5].threshold == results[6].threshold == one_bin
    assert results[7].threshold == 0 and results[10].threshold == bins - 1
    assert results[13].count == 1
    case.drain()
    case.sync()
    return case


def case_csr_midtile(bins):
    case = Case("csr_midtile", 5, bins)
    rng = case.random

    # Reset values and the address map
    for address in (0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18, 0x3C, 0xFC, 0x0B):
        case.read(address, mask=0xFFFFFFFF if address in (0x18, 0x3C, 0xFC) else None)
    case.write(0x20, 0xFFFFFFFF)
    case.read(0x20, mask=0xFFFFFFFF)
    case.fill(random_residuals(rng, 85, 100))

    # A drain would be legal here, but neither write may start one
    assert case.write(gm.ADDRESS_CONTROL, 1, 0x2) == gm.RESPONSE_OKAY
    assert case.write(gm.ADDRESS_CONTROL, 0) == gm.RESPONSE_OKAY

    # Changes made inside chunk n, keyed by n and the beat after which they land
    def top_k(value, strobe=0xF):
        return lambda: (case.write(gm.ADDRESS_TOP_K, value, strobe), case.read(gm.ADDRESS_TOP_K))

    def bin_base(value, strobe=0xF):
        return lambda: (case.write(gm.ADDRESS_BIN_BASE, value, strobe), case.read(0x0F))

    def tile_base(value, strobe=0xF):
        return lambda: (case.write(gm.ADDRESS_TILE_BASE, value, strobe), case.read(gm.ADDRESS_TILE_BASE))

    def control_reset():
        case.control_reset(4)
        for address in (gm.ADDRESS_TOP_K, gm.ADDRESS_BIN_BASE, gm.ADDRESS_TILE_BASE, gm.ADDRESS_STATUS):
            case.read(address)

    changes = {
        0: [(20, top_k(100))],
        1: [(40, bin_base(104))],
        2: [(9, tile_base(0x12345678))],
        3: [(50, top_k(0x00000100, 0x2))],
        4: [(12, top_k(50)), (13, bin_base(96)), (30, tile_base(0xFFFFC000)), (56, top_k(300))],
        5: [(30, control_reset)],
        6: [(33, bin_base(98)), (34, top_k(0x0000FFFF, 0x0))],
        7: [(45, bin_base(255))],
        8: [(20, bin_base(0)), (21, top_k(2))],
        9: [(25, control_reset), (26, tile_base(0xAB00C000, 0x8))],
        10: [(9, top_k(600))],
        11: [(56, top_k(64))],
    }
    for chunk in range(gm.CHUNKS_PER_TILE):
        gradients = random_gradients(rng, 96, 127)
        done = 0
        for beat, change in changes.get(chunk, []):
            case.chunk(gradients, count=beat - done, start=done)
            done = beat
            change()
        case.chunk(gradients, count=gm.BEATS_PER_CHUNK - done, start=done)

        # A change between chunks applies to the chunk that follows
        if chunk == 12:
            top_k(200)()
        if chunk == 13:
            control_reset()

    # A fill right behind the last chunk must wait for its write-backs
    case.fill(random_residuals(rng, 0, 254))
    case.drain()
    case.read_status()
    case.sync()
    case.read_status()
    return case


def case_core_reset(bins):
    case = Case("core_reset", 6, bins)
    rng = case.random
    case.write(gm.ADDRESS_TOP_K, 300)
    case.fill(random_residuals(rng, 85, 100))
    for chunk in range(3):
        case.chunk(random_gradients(rng, 96, 127), wrong_last=(63,) if chunk == 2 else ())

    # Reset in mid-chunk keeps the registers and STATUS.framing_error
    case.chunk(random_gradients(rng, 96, 127), count=30)
    case.core_reset(8)
    case.read(gm.ADDRESS_TOP_K)
    case.read_status()
    case.clear_framing_error()
    case.read_status()

    # Reset in mid-fill
    case.fill(random_residuals(rng, 85, 100), count=700)
    case.core_reset(20)
    case.read_status()

    case.fill(random_residuals(rng, 85, 100))
    for chunk in range(gm.CHUNKS_PER_TILE):
        case.chunk(random_gradients(rng, 96, 127))
    case.drain()
    case.sync()
    return case


FP_EDGE_PAIRS = [
    # Sums in and around the BF16 saturation window
    (0x7F7F8000, 0x0000), (0x7F7F8001, 0x0000), (0x7F7FFFFF, 0x0000), (0x7F7FC000, 0x0000),
    (0xFF7F8000, 0x8000), (0xFF7FFFFF, 0x0000), (0x7F7F7FFF, 0x0000), (0x7F7F0000, 0x0000),
    (0x7F7E8000, 0x0000), (0x7F7E8001, 0x0000), (0x7F000000, 0x0000),
    (0x7B000000, 0x7F7F), (0x7B7FFF00, 0x7F7F), (0xFB000000, 0xFF7F), (0x7AFFFF00, 0x7F7F),

    # Overflow to infinity
    (0x7F7FFFFF, 0x7F7F), (0x7F7FFFFF, 0x7300), (0xFF000000, 0xFF00), (0x7F7FFFFE, 0x7300),

    # Infinities and NaN
    (0x7F800000, 0x3F80), (0x3F800000, 0xFF80), (0x7F800000, 0xFF80), (0xFF800000, 0xFF80),
    (0x7F800000, 0x7F80), (0x7FC00000, 0x3F80), (0x7F800001, 0x0000), (0xFFFFFFFF, 0x4000),
    (0x3F800000, 0x7FC1), (0x00000000, 0xFF81), (0x7F800000, 0x7FFF), (0xFF800000, 0x7F81),

    # Subnormal operands
    (0x00000001, 0x0000), (0x80000001, 0x8000), (0x807FFFFF, 0x0000), (0x00400000, 0x3F80),
    (0x3F800000, 0x0001), (0x00000000, 0x8040), (0x80000000, 0x807F), (0x00012345, 0x0012),
    (0x80012345, 0x8012), (0x00800000, 0x0040),

    # Results that would be subnormal, and the smallest normal
    (0x00C00000, 0x8080), (0x80C00000, 0x0080), (0x00800001, 0x8080), (0x00FFFFFF, 0x8080),
    (0x01000000, 0x8080), (0x81000000, 0x0080),

    # Exact cancellation and signed zeros
    (0x3F800000, 0xBF80), (0xBF800000, 0x3F80), (0xC2F70000, 0x42F7), (0x80000000, 0x0000),
    (0x80000000, 0x8000), (0x00000000, 0x0000), (0x00000000, 0x8000),

    # Carries into the exponent, ties and renormalisation
    (0x3F7FFFFF, 0x3380), (0x3FFFFFFF, 0x3400), (0x4B7FFFFF, 0x3F80), (0x3F800001, 0x3380),
    (0x3F800000, 0x3380), (0xBF7FFFFF, 0xB380), (0x3F800001, 0xBF80), (0x40000000, 0xBFFF),
    (0x3F800000, 0x0080), (0x3F7FFFFF, 0x3F7F),

    # BF16 rounding of the sum
    (0x00812345, 0x0000), (0x80812345, 0x8000), (0x00818000, 0x0000), (0x00FFFFFF, 0x0000),
    (0x3F808000, 0x0000), (0x3F818000, 0x0000), (0x3F7FFFFF, 0x0000), (0xBF7FFFFF, 0x8000),

    # Bins at the base
    (0x32000000, 0x0000), (0x32400000, 0x0000), (0x31FFFFFF, 0x0000), (0xB2400000, 0x8000),
]


def case_fp_edges(bins, case=None):
    # Every chunk starts with the edge pairs and fills up with random bit
    # patterns and pairs of close exponents. Chunks alternate between sending
    # everything and sending nothing, so the drain shows both kinds of residual.
    case = start_case(case, "fp_edges", 7, bins)
    rng = case.random
    plan = [1024, 0, 1024, 0, 300, 1024, 0, 1, 1024, 0, 1024, 600, 1024, 0, 1024, 0]
    residuals = []
    tile_gradients = []
    for chunk in range(gm.CHUNKS_PER_TILE):
        pairs = list(FP_EDGE_PAIRS)
        while len(pairs) < gm.CHUNK_ELEMENTS:
            choice = rng.randrange(3)
            if choice == 0:
                pairs.append((rng.getrandbits(32), rng.getrandbits(16)))
            elif choice == 1:
                gradient = random_bf16(rng, 1, 254)
                exponent = min(254, max(1, ((gradient >> 7) & 0xFF) + rng.randint(-12, 12)))
                pairs.append(((rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23), gradient))
            else:
                pairs.append((random_fp32(rng, 90, 135), random_bf16(rng, 90, 135)))
        rotation = (37 * chunk) % gm.CHUNK_ELEMENTS
        pairs = pairs[rotation:] + pairs[:rotation]
        residuals += [residual for residual, _ in pairs]
        tile_gradients.append([gradient for _, gradient in pairs])

    # A fill drained at once comes back bit for bit
    case.write(gm.ADDRESS_TOP_K, plan[0])
    case.fill(residuals)
    case.drain()

    for chunk, gradients in enumerate(tile_gradients):
        case.chunk(gradients, count=32)
        if chunk + 1 < len(plan):
            case.write(gm.ADDRESS_TOP_K, plan[chunk + 1])
        case.chunk(gradients, count=32, start=32)
    case.drain()
    case.sync()
    return case


def case_fill_drain(bins, case=None):
    case = start_case(case, "fill_drain", 8, bins)
    rng = case.random
    case.write(gm.ADDRESS_TILE_BASE, 0x00010000)
    case.fill(random_residuals(rng, 85, 100))
    for _ in range(gm.CHUNKS_PER_TILE):
        case.chunk(random_gradients(rng, 96, 127))

    # Tile B's fill follows the drain command without waiting for it
    case.drain()
    tile_b = random_residuals(rng, 85, 110)
    case.fill(tile_b, count=1000)
    case.write(gm.ADDRESS_TILE_BASE, 0x00014000)
    case.fill(tile_b, count=gm.FILL_BEATS - 1000, start=1000)
    for _ in range(gm.CHUNKS_PER_TILE):
        case.chunk(random_gradients(rng, 96, 127))
    case.drain()
    case.sync()
    return case


def case_framing(bins, case=None):
    case = start_case(case, "framing", 9, bins)
    rng = case.random
    residuals = random_residuals(rng, 85, 100)

    def expect_framing_error():
        assert case.read_status() & gm.STATUS_FRAMING_ERROR
        case.clear_framing_error()
        assert case.read_status() == 0

    # Wrong tlast and a gradient beat in mid-fill
    case.fill(residuals, count=501, wrong_last=(500,))
    case.write(gm.ADDRESS_STATUS, gm.STATUS_FRAMING_ERROR, 0xE)
    expect_framing_error()
    case.fill(residuals, count=499, start=501)
    case.beat(gm.pack_words(random_gradients(rng, 96, 127)[:16], 16), 0, 0)
    expect_framing_error()
    assert case.drain() == gm.RESPONSE_SLVERR
    case.fill(residuals, count=gm.FILL_BEATS - 1000, start=1000, wrong_last=(gm.FILL_BEATS - 1,))
    expect_framing_error()

    for chunk in range(gm.CHUNKS_PER_TILE):
        gradients = random_gradients(rng, 96, 127)
        if chunk == 3:
            # A fill beat between chunks in mid-tile, then drains in mid-tile
            case.beat(gm.pack_words(random_residuals(rng, 85, 100, 8), 32), 1, 0)
            expect_framing_error()
            assert case.drain() == gm.RESPONSE_SLVERR
            case.chunk(gradients, count=20)
            assert case.drain() == gm.RESPONSE_SLVERR
            case.chunk(gradients, count=44, start=20)
        elif chunk == 4:
            case.chunk(gradients, wrong_last=(30, 63))
            expect_framing_error()
        elif chunk == 6:
            # A fill beat in mid-chunk is discarded without waiting for the chunk
            case.chunk(gradients, count=20)
            case.beat(gm.pack_words(random_residuals(rng, 85, 100, 8), 32), 1, 0)
            expect_framing_error()
            case.chunk(gradients, count=44, start=20)
        else:
            case.chunk(gradients)
    assert case.read_status() == 0

    # A second drain while the first is busy
    assert case.drain() == gm.RESPONSE_OKAY
    assert case.drain() == gm.RESPONSE_SLVERR
    assert case.read_status() == gm.STATUS_DRAIN_BUSY
    case.sync()
    assert case.read_status() == 0
    return case


def case_binbase_change(bins):
    # BIN_BASE rises by one octave during every odd chunk, a few beats after
    # the previous chunk's last beat, while that chunk's second pass runs.
    case = Case("binbase_change", 10, bins)
    rng = case.random
    case.write(gm.ADDRESS_TOP_K, 300)
    case.fill(random_residuals(rng, 85, 100))
    base = gm.RESET_BIN_BASE
    for chunk in range(gm.CHUNKS_PER_TILE):
        gradients = random_gradients(rng, 98, 127)
        if chunk % 2:
            case.chunk(gradients, count=9)
            base += 1
            case.write(gm.ADDRESS_BIN_BASE, base)
            case.chunk(gradients, count=55, start=9)
        else:
            case.chunk(gradients)
    thresholds = [result.threshold for result in case.chunk_results]
    assert all(thresholds[chunk] != thresholds[chunk + 1] for chunk in range(1, 15, 2))
    case.drain()
    case.sync()
    return case


# Thresholds of exact_threshold at 96 bins, one list per tile with its bin base
EXACT_TILES = [
    (100, [0, 2, 1, 5, 9, 17, 30, 41, 3, 0, 63, 64, 70, 85, 94, 95]),
    (72, [1, 0, 4, 12, 25, 33, 48, 57, 2, 6, 66, 77, 90, 0, 1, 31]),
]


def gradient_in_bin(rng, target, base, bins):
    """A BF16 gradient whose sum with a residual below 2**-96 falls in bin target."""
    sign = rng.getrandbits(1) << 15
    if target == 0:
        return rng.choice([0x0000, 0x8000, random_bf16(rng, base - 30, base - 1)])
    if target == bins - 1:
        exponent = rng.randint(base + bins // 2 - 1, base + bins // 2 + 20)
        return sign | (exponent << 7) | rng.getrandbits(7)

    # Low mantissa bits stay clear of 0 and 63, so the sum keeps its bin
    exponent = base + (target - 1) // 2
    return sign | (exponent << 7) | (((target - 1) & 1) << 6) | rng.randint(1, 62)


def exact_bins(chunk, threshold, bins):
    """Target bin of every element of a chunk, in offset order.

    Slot 0 of each lane runs through 64 consecutive bins, modulo B, from a
    start that moves with the lane and the chunk. Slot 1 takes the bin 64
    above (even chunks) or 64 below (odd chunks), so that every bin below
    B - 64 meets its partner 64 bins up in the same beat, in either slot.
    Bin T then keeps a single element and the others move one bin down.
    """
    shift = 64 if bins > 64 else bins // 2
    pair = shift if chunk % 2 == 0 else bins - shift
    targets = [0] * gm.CHUNK_ELEMENTS
    for beat in range(gm.BEATS_PER_CHUNK):
        for lane in range(gm.LANES):
            first = (beat + 12 * lane + 37 * chunk) % bins
            targets[tile_offset(0, beat, lane, 0)] = first
            targets[tile_offset(0, beat, lane, 1)] = (first + pair) % bins
    if threshold == 0:
        return targets

    # The lane and slot that keep bin T turn with the chunk
    slot = 2 * (chunk % gm.LANES) + (chunk // gm.LANES) % 2
    at_threshold = [offset for offset, target in enumerate(targets) if target == threshold]
    owned = [offset for offset in at_threshold if offset % gm.ELEMENTS_PER_BEAT == slot]
    kept = owned[0] if owned else tile_offset(0, chunk % gm.BEATS_PER_CHUNK, slot // 2, slot % 2)
    for offset in at_threshold:
        targets[offset] = threshold - 1
    targets[kept] = threshold
    return targets


def check_exact_coverage(results, bins):
    """Every lane and slot must put a sum into every bin at or above its
    chunk's threshold, and every bin under B - 64 must share a beat with its
    partner 64 up, in both slot orders, with the slot 1 sum at or above T."""
    counted = set()
    pairs = set()
    for result in results:
        for beat in range(gm.BEATS_PER_CHUNK):
            for lane in range(gm.LANES):
                low = result.bins[tile_offset(0, beat, lane, 0)]
                high = result.bins[tile_offset(0, beat, lane, 1)]
                if low >= result.threshold:
                    counted.add((lane, 0, low))
                if high >= result.threshold:
                    counted.add((lane, 1, high))
                    pairs.add((lane, low, high))
    for lane in range(gm.LANES):
        for index in range(bins):
            assert (lane, 0, index) in counted and (lane, 1, index) in counted, (lane, index)
        for index in range(bins - 64):
            assert (lane, index, index + 64) in pairs and (lane, index + 64, index) in pairs, (lane, index)


def case_exact_threshold(bins):
    # Each chunk's k is the model's own total from bin T up, with a single sum
    # in bin T, so one sum more or less at or above T moves the threshold. At
    # T = 0 (k = 1024) the header's count shows it instead, and bin 0 then
    # holds one sum of every lane and slot.
    case = Case("exact_threshold", 11, bins)
    rng = case.random

    # Gradients and k of every chunk, from the residuals that each tile's fill will hold
    tiles = []
    for tile, (base, thresholds) in enumerate(EXACT_TILES):
        residuals = random_residuals(rng, 10, 30)
        chunks = []
        for position, threshold_96 in enumerate(thresholds):
            chunk = tile * gm.CHUNKS_PER_TILE + position
            threshold = round(threshold_96 * (bins - 1) / 95)
            targets = exact_bins(chunk, threshold, bins)
            gradients = [gradient_in_bin(rng, target, base, bins) for target in targets]
            start = gm.CHUNK_ELEMENTS * position
            sums = [gm.fp32_add(gm.widen(gradient), residual)
                    for gradient, residual in zip(gradients, residuals[start:start + gm.CHUNK_ELEMENTS])]
            counts = [0] * bins
            for total in sums:
                counts[gm.bin_index(total, base, bins)] += 1
            assert threshold == 0 or counts[threshold] == 1
            chunks.append((gradients, sum(counts[threshold:]), threshold))
        tiles.append((base, residuals, chunks))

    # Each k is written in mid-chunk of the chunk before
    schedule = [top_k for _, _, chunks in tiles for _, top_k, _ in chunks]
    case.write(gm.ADDRESS_TOP_K, schedule[0])
    for base, residuals, chunks in tiles:
        if base != case.engine.bin_base:
            case.write(gm.ADDRESS_BIN_BASE, base)
        case.fill(residuals)
        for gradients, top_k, threshold in chunks:
            case.chunk(gradients, count=30)
            number = len(case.chunk_results)
            if number + 1 < len(schedule):
                case.write(gm.ADDRESS_TOP_K, schedule[number + 1])
            case.chunk(gradients, count=34, start=30)
            result = case.chunk_results[-1]
            assert (result.threshold, result.count) == (threshold, top_k)
    check_exact_coverage(case.chunk_results, bins)
    case.drain()
    case.sync()
    return case


def case_queue_full(bins):
    # Gradients sit at least eight times above the residuals, so every sum
    # lands above bin 0 and k = 1024 sends them all. Each lane cycle of a
    # second pass then brings a whole row of 16 records, and so does the drain.
    # Chunks 5 and 11 leave 3 and 9 sums in bin 0 (zero gradients), which
    # moves the first bank of every later row.
    case = Case("queue_full", 12, bins)
    rng = case.random
    residuals = random_residuals(rng, 80, 98)
    case.write(gm.ADDRESS_TOP_K, gm.CHUNK_ELEMENTS)
    case.fill(residuals)
    short = {5: 3, 11: 9}
    for chunk in range(gm.CHUNKS_PER_TILE):
        gradients = random_gradients(rng, 102, 127)
        for offset in rng.sample(range(gm.CHUNK_ELEMENTS), short.get(chunk, 0)):
            gradients[offset] = 0x0000
        case.chunk(gradients, count=30)
        following = gm.CHUNK_ELEMENTS - short.get(chunk + 1, 0)
        if following != case.engine.top_k:
            case.write(gm.ADDRESS_TOP_K, following)
        case.chunk(gradients, count=34, start=30)
        assert case.chunk_results[-1].count == gm.CHUNK_ELEMENTS - short.get(chunk, 0)
    case.drain()
    case.sync()
    return case


# Joined cases
# The bench allows twelve runs, so pairs of cases that run under the same
# back-pressure share one run. The second part starts after both resets, with
# a fill, as the first does.
def joined(name, first, second):
    def build(bins):
        case = first(bins)
        case.name = name
        return second(bins, case)
    return build


CASES = {
    "workload": case_workload,
    "clustered": case_clustered,
    "backpressure": case_backpressure,
    "kvalues_fp_edges": joined("kvalues_fp_edges", case_kvalues, case_fp_edges),
    "csr_midtile_fill_drain": joined("csr_midtile_fill_drain", case_csr_midtile, case_fill_drain),
    "core_reset_framing": joined("core_reset_framing", case_core_reset, case_framing),
    "binbase_change": case_binbase_change,
    "exact_threshold": case_exact_threshold,
    "queue_full": case_queue_full,
}


def generate(directory, names, bins):
    # Build and size every case before writing any, so that a failed assert
    # leaves the folder as it was instead of half regenerated.
    cases = [CASES[name](bins) for name in names]
    for case in cases:
        case.lines()
    return [(case.name,) + case.write_files(directory) + (case,) for case in cases]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=str(CASES_DIRECTORY), help="folder of the case folders")
    parser.add_argument("--check", action="store_true",
                        help="compare freshly generated files with those in --out and fail on a difference")
    parser.add_argument("--package", default=str(gm.PACKAGE),
                        help="package to read HIST_BINS from, to try another bin count on a copy")
    arguments = parser.parse_args()
    names = arguments.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    bins = gm.read_hist_bins(arguments.package)
    if bins not in gm.BIN_COUNTS:
        parser.error(f"HIST_BINS {bins} is outside 48 to 96 in steps of 8")

    if arguments.check:
        failed = 0
        with tempfile.TemporaryDirectory(dir="/tmp") as scratch:
            generate(scratch, names, bins)
            for name in names:
                for file_name in ("stimulus.hex", "expected.hex"):
                    fresh = Path(scratch) / name / file_name
                    kept = Path(arguments.out) / name / file_name
                    if not kept.is_file() or not filecmp.cmp(fresh, kept, shallow=False):
                        print(f"differs: {kept}")
                        failed += 1
        print(f"{len(names) * 2 - failed} passed, {failed} failed")
        return 1 if failed else 0

    for name, stimulus, expected, case in generate(arguments.out, names, bins):
        counts = [result.count for result in case.chunk_results]
        density = sum(counts) / (len(counts) * gm.CHUNK_ELEMENTS) if counts else 0.0
        thresholds = [result.threshold for result in case.chunk_results]
        print(f"{name:16s} stimulus {stimulus:6d}  expected {expected:6d}  "
              f"chunks {len(counts):3d}  density {density:.3f}  "
              f"thresholds {min(thresholds)} to {max(thresholds)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
