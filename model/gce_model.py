"""Bit-exact reference model of the gradient compression engine.

Engine takes the same beats and register accesses as gce_top, in the order
the testbench applies them, and returns the m_axis beats that must leave in
that order. The element arithmetic (FP32 addition, binning, threshold scan,
BF16 rounding and the new residual) is kept in plain functions on integer bit
patterns so that the lane and the top can be checked against it piece by piece.
"""

import re
from dataclasses import dataclass
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "gce_pkg.sv"


def read_hist_bins(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+HIST_BINS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no HIST_BINS in {path}")
    return int(match.group(1))


HIST_BINS = read_hist_bins()

# Bin counts the lane may be built with
BIN_COUNTS = range(48, 97, 8)

# Sizes
LANES = 8
ELEMENTS_PER_BEAT = 16
BEATS_PER_CHUNK = 64
CHUNKS_PER_TILE = 16
CHUNK_ELEMENTS = BEATS_PER_CHUNK * ELEMENTS_PER_BEAT
TILE_ELEMENTS = CHUNKS_PER_TILE * CHUNK_ELEMENTS
TILE_BEATS = CHUNKS_PER_TILE * BEATS_PER_CHUNK
RESIDUALS_PER_BEAT = 8
FILL_BEATS = TILE_ELEMENTS // RESIDUALS_PER_BEAT
ENTRIES_PER_BEAT = 5
MAX_KEEP = CHUNK_ELEMENTS

# Egress beat kinds
EGRESS_HEADER = 0
EGRESS_ENTRIES = 1
EGRESS_DRAIN = 2

# Registers
ADDRESS_ID = 0x00
ADDRESS_CONTROL = 0x04
ADDRESS_TOP_K = 0x08
ADDRESS_BIN_BASE = 0x0C
ADDRESS_TILE_BASE = 0x10
ADDRESS_STATUS = 0x14

RESET_TOP_K = 256
RESET_BIN_BASE = 100
RESET_TILE_BASE = 0

TOP_K_MASK = 0x7FF
BIN_BASE_MASK = 0xFF
TILE_BASE_MASK = 0xFFFFC000

STATUS_DRAIN_BUSY = 0x1
STATUS_FRAMING_ERROR = 0x2
STATUS_CORE_IN_RESET = 0x4

RESPONSE_OKAY = 0
RESPONSE_SLVERR = 2

FP32_NAN = 0x7FC00000
FP32_POSITIVE_INFINITY = 0x7F800000
BF16_NAN = 0x7FC0
BF16_MAX = 0x7F7F


def register_id(bins=HIST_BINS):
    return (0x6CE0 << 16) | (bins << 8) | 0x01


# FP32 helpers

def fp32_exponent(x):
    return (x >> 23) & 0xFF


def fp32_sign(x):
    return x >> 31


def fp32_is_nan(x):
    return fp32_exponent(x) == 0xFF and (x & 0x7FFFFF) != 0


def fp32_is_infinity(x):
    return (x & 0x7FFFFFFF) == FP32_POSITIVE_INFINITY


def fp32_is_finite(x):
    return fp32_exponent(x) != 0xFF


def fp32_is_zero(x):
    return (x & 0x7FFFFFFF) == 0


def widen(bf16):
    return (bf16 & 0xFFFF) << 16


def _fixed(x):
    # Signed value in units of 2**-149. Subnormals count as zero.
    exponent = fp32_exponent(x)
    if exponent == 0:
        return 0
    magnitude = ((x & 0x7FFFFF) | 0x800000) << (exponent - 1)
    return -magnitude if fp32_sign(x) else magnitude


def _round_fixed(value):
    # Round a nonzero value in units of 2**-149 to FP32, nearest even.
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value

    # Anything below 2**-126 is exact here and flushes to zero of its sign
    if magnitude < (1 << 23):
        return sign << 31

    length = magnitude.bit_length()
    exponent = length - 23
    shift = length - 24
    kept = magnitude >> shift
    rest = magnitude - (kept << shift)
    if shift > 0:
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                exponent += 1

    if exponent >= 0xFF:
        return (sign << 31) | FP32_POSITIVE_INFINITY
    return (sign << 31) | (exponent << 23) | (kept & 0x7FFFFF)


def fp32_add(a, b):
    """FP32 sum under the interface's rules: RNE, subnormals as signed zero."""
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_NAN

    # Infinities
    a_infinite = fp32_is_infinity(a)
    b_infinite = fp32_is_infinity(b)
    if a_infinite and b_infinite:
        return a if fp32_sign(a) == fp32_sign(b) else FP32_NAN
    if a_infinite:
        return a
    if b_infinite:
        return b

    # Finite operands
    total = _fixed(a) + _fixed(b)
    if total == 0:
        # Only two negative zeros give -0; x + (-x) is +0
        return (fp32_sign(a) & fp32_sign(b)) << 31
    return _round_fixed(total)


# BF16 rounding and residual

def bf16_round(x):
    """BF16 value sent for an FP32 sum."""
    if fp32_is_nan(x):
        return BF16_NAN
    upper = x >> 16
    if fp32_is_infinity(x):
        return upper
    lower = x & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1

    # Saturate instead of rounding a finite sum to infinity
    if (upper & 0x7FFF) == 0x7F80:
        upper -= 1
    return upper


def sent_residual(x, value):
    """New residual of a sent element with sum x and BF16 value."""
    if not fp32_is_finite(x):
        return 0
    difference = _fixed(x) - _fixed(widen(value))
    if difference == 0:
        return 0
    result = _round_fixed(difference)
    if not fp32_is_zero(result) and _fixed(result) != difference:
        raise ArithmeticError(f"residual of {x:08x} - {value:04x} is not exact")
    return result


# Binning and threshold

def bin_index(x, base, bins=HIST_BINS):
    exponent = fp32_exponent(x)
    if exponent == 0xFF:
        return bins - 1
    if fp32_is_zero(x) or exponent < base:
        return 0
    return min(bins - 1, 2 * (exponent - base) + ((x >> 22) & 1) + 1)


def threshold_scan(counts, k):
    """Threshold bin and entry count from the merged histogram."""
    bins = len(counts)
    if k == 0:
        return bins, 0
    wanted = min(k, MAX_KEEP)
    total = 0
    for index in range(bins - 1, -1, -1):
        total += counts[index]
        if total >= wanted:
            return index, total
    return 0, total


def merge_histograms(lane_counts):
    return [sum(column) for column in zip(*lane_counts)]


# Chunk processing

def lane_of(offset):
    return (offset % ELEMENTS_PER_BEAT) // 2


@dataclass
class ChunkConfig:
    top_k: int
    bin_base: int
    tile_base: int


@dataclass
class ChunkResult:
    sums: list
    bins: list
    lane_counts: list
    threshold: int
    count: int
    entries: list
    residuals: list


def process_chunk(gradients, residuals, top_k, bin_base, bins=HIST_BINS):
    """Both passes of one chunk, element lists in offset order.

    Entries are (offset, BF16 value) in ascending offset.
    """
    assert len(gradients) == CHUNK_ELEMENTS and len(residuals) == CHUNK_ELEMENTS

    # First pass
    sums = [fp32_add(widen(g), r) for g, r in zip(gradients, residuals)]
    element_bins = [bin_index(s, bin_base, bins) for s in sums]
    lane_counts = [[0] * bins for _ in range(LANES)]
    for offset, index in enumerate(element_bins):
        lane_counts[lane_of(offset)][index] += 1

    # Merge and scan
    threshold, count = threshold_scan(merge_histograms(lane_counts), top_k)

    # Second pass
    entries = []
    new_residuals = []
    for offset, (s, index) in enumerate(zip(sums, element_bins)):
        if index >= threshold:
            value = bf16_round(s)
            entries.append((offset, value))
            new_residuals.append(sent_residual(s, value))
        else:
            new_residuals.append(s)
    assert len(entries) == count

    return ChunkResult(sums, element_bins, lane_counts, threshold, count,
                       entries, new_residuals)


# Egress beats

@dataclass(frozen=True)
class EgressBeat:
    data: int
    keep: int
    user: int
    last: int


ALL_KEEP = (1 << 32) - 1


def header_beat(index_base, sequence, threshold, count, flag, last):
    data = (index_base & 0xFFFFFFFF)
    data |= (sequence & 0xFFFF) << 32
    data |= (threshold & 0x7F) << 48
    data |= (count & 0x7FF) << 64
    data |= (flag & 1) << 80
    return EgressBeat(data, ALL_KEEP, EGRESS_HEADER, last)


def entry_beats(entries):
    """Pack (index, value) pairs five to a beat; the last beat has tlast."""
    beats = []
    for start in range(0, len(entries), ENTRIES_PER_BEAT):
        group = entries[start:start + ENTRIES_PER_BEAT]
        data = 0
        for slot, (index, value) in enumerate(group):
            data |= ((value << 32) | index) << (48 * slot)
        last = int(start + ENTRIES_PER_BEAT >= len(entries))
        beats.append(EgressBeat(data, (1 << (6 * len(group))) - 1, EGRESS_ENTRIES, last))
    return beats


def chunk_beats(config, chunk_in_tile, sequence, result, flag=0):
    index_base = (config.tile_base + CHUNK_ELEMENTS * chunk_in_tile) & 0xFFFFFFFF
    entries = [(index_base + offset, value) for offset, value in result.entries]
    header = header_beat(index_base, sequence, result.threshold, result.count,
                         flag, last=int(not entries))
    return [header] + entry_beats(entries)


def pack_words(words, width):
    data = 0
    for slot, word in enumerate(words):
        data |= word << (width * slot)
    return data


def unpack_words(data, width, count):
    mask = (1 << width) - 1
    return [(data >> (width * slot)) & mask for slot in range(count)]


def drain_beats(residuals):
    beats = []
    for beat in range(FILL_BEATS):
        words = residuals[RESIDUALS_PER_BEAT * beat:RESIDUALS_PER_BEAT * (beat + 1)]
        beats.append(EgressBeat(pack_words(words, 32), ALL_KEEP, EGRESS_DRAIN,
                                int(beat == FILL_BEATS - 1)))
    return beats


class UnknownResidual(Exception):
    pass


class Engine:
    """gce_top seen at its ports, one event at a time in acceptance order.

    Residuals are None while unknown (after power-up or a core reset and
    before the next fill), and any output that would depend on one raises
    UnknownResidual. drain_busy stays set until the caller reports, with
    drain_finished(), a point that is known to follow the last drain beat.
    """

    def __init__(self, bins=HIST_BINS):
        self.bins = bins
        self.residuals = [None] * TILE_ELEMENTS
        self.reset_registers()
        self.reset_core()

    # Resets

    def reset_registers(self):
        self.top_k = RESET_TOP_K
        self.bin_base = RESET_BIN_BASE
        self.tile_base = RESET_TILE_BASE
        self.framing_error = False

    def reset_core(self):
        self.residuals = [None] * TILE_ELEMENTS
        self.gradient_count = 0
        self.fill_count = 0
        self.sequence = 0
        self.chunk_gradients = []
        self.chunk_config = None
        self.drain_busy = False
        self.last_result = None

    # Stream

    def chunk_in_progress(self):
        return self.gradient_count % BEATS_PER_CHUNK

    def fill_in_progress(self):
        return self.fill_count % FILL_BEATS

    def tile_in_progress(self):
        return self.gradient_count % TILE_BEATS

    def stream_beat(self, data, user, last):
        """Take one accepted s_axis beat and return the egress it completes."""
        if user:
            return self._fill_beat(data, last)
        return self._gradient_beat(data, last)

    def _fill_beat(self, data, last):
        if self.tile_in_progress():
            self.framing_error = True
            return []
        beat = self.fill_in_progress()
        if bool(last) != (beat == FILL_BEATS - 1):
            self.framing_error = True
        start = RESIDUALS_PER_BEAT * beat
        self.residuals[start:start + RESIDUALS_PER_BEAT] = unpack_words(data, 32, RESIDUALS_PER_BEAT)
        self.fill_count += 1
        return []

    def _gradient_beat(self, data, last):
        if self.fill_in_progress():
            self.framing_error = True
            return []
        beat = self.chunk_in_progress()
        if bool(last) != (beat == BEATS_PER_CHUNK - 1):
            self.framing_error = True
        if beat == 0:
            self.chunk_config = ChunkConfig(self.top_k, self.bin_base, self.tile_base)
            self.chunk_gradients = []
        self.chunk_gradients.extend(unpack_words(data, 16, ELEMENTS_PER_BEAT))
        self.gradient_count += 1
        if beat < BEATS_PER_CHUNK - 1:
            return []
        return self._finish_chunk()

    def _finish_chunk(self):
        chunk_in_tile = ((self.gradient_count - 1) // BEATS_PER_CHUNK) % CHUNKS_PER_TILE
        start = CHUNK_ELEMENTS * chunk_in_tile
        residuals = self.residuals[start:start + CHUNK_ELEMENTS]
        if None in residuals:
            raise UnknownResidual(f"chunk {chunk_in_tile} reads residuals that were never filled")

        config = self.chunk_config
        result = process_chunk(self.chunk_gradients, residuals, config.top_k,
                               config.bin_base, self.bins)
        self.residuals[start:start + CHUNK_ELEMENTS] = result.residuals
        beats = chunk_beats(config, chunk_in_tile, self.sequence, result)
        self.sequence = (self.sequence + 1) & 0xFFFF
        self.last_result = result
        return beats

    # Drain

    def drain_allowed(self):
        return not (self.tile_in_progress() or self.fill_in_progress() or self.drain_busy)

    def start_drain(self):
        if None in self.residuals:
            raise UnknownResidual("drain of residuals that were never filled")
        self.drain_busy = True
        return drain_beats(self.residuals)

    def drain_finished(self):
        self.drain_busy = False

    # Registers

    def register_write(self, address, data, strobe=0xF):
        """Returns (bresp, egress beats started by the write)."""
        address &= 0xFC
        byte_mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)

        def merged(old, field_mask):
            mask = byte_mask & field_mask
            return (old & ~mask) | (data & mask)

        if address == ADDRESS_CONTROL:
            if byte_mask & data & 1:
                if not self.drain_allowed():
                    return RESPONSE_SLVERR, []
                return RESPONSE_OKAY, self.start_drain()
        elif address == ADDRESS_TOP_K:
            self.top_k = merged(self.top_k, TOP_K_MASK)
        elif address == ADDRESS_BIN_BASE:
            self.bin_base = merged(self.bin_base, BIN_BASE_MASK)
        elif address == ADDRESS_TILE_BASE:
            self.tile_base = merged(self.tile_base, TILE_BASE_MASK)
        elif address == ADDRESS_STATUS:
            if byte_mask & data & STATUS_FRAMING_ERROR:
                self.framing_error = False
        return RESPONSE_OKAY, []

    def register_read(self, address):
        """Returns (data, rresp)."""
        address &= 0xFC
        if address == ADDRESS_ID:
            return register_id(self.bins), RESPONSE_OKAY
        if address == ADDRESS_TOP_K:
            return self.top_k, RESPONSE_OKAY
        if address == ADDRESS_BIN_BASE:
            return self.bin_base, RESPONSE_OKAY
        if address == ADDRESS_TILE_BASE:
            return self.tile_base, RESPONSE_OKAY
        if address == ADDRESS_STATUS:
            status = STATUS_DRAIN_BUSY if self.drain_busy else 0
            status |= STATUS_FRAMING_ERROR if self.framing_error else 0
            return status, RESPONSE_OKAY
        return 0, RESPONSE_OKAY


# Defined bits of each register, for read checks
REGISTER_FIELDS = {
    ADDRESS_ID: 0xFFFFFFFF,
    ADDRESS_CONTROL: 0x1,
    ADDRESS_TOP_K: TOP_K_MASK,
    ADDRESS_BIN_BASE: BIN_BASE_MASK,
    ADDRESS_TILE_BASE: 0xFFFFFFFF,
    ADDRESS_STATUS: STATUS_DRAIN_BUSY | STATUS_FRAMING_ERROR | STATUS_CORE_IN_RESET,
}
