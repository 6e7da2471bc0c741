#!/usr/bin/env python3
# ------------------------------------------------------------------
# acq_model.py    Bit-exact reference model of the search
# ------------------------------------------------------------------
"""Usage:

    python3 model/acq_model.py --self-test
    python3 model/acq_model.py tests/cases/acq_basic [more cases]
    python3 model/acq_model.py --taps 96 --self-test

A case is named by its path without the .samples.hex and .search.hex
endings. Each search of the case is run and its status and peak table
compared with the expected words. TAPS is read from rtl/acq_pkg.sv
unless --taps is given.
"""

import argparse
import functools
import os
import re
import sys
import time
from pathlib import Path

# OpenBLAS starts one thread per core when numpy loads, and the model uses none
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

# ------------------------------------------------------------------
# Sizes and limits
# ------------------------------------------------------------------

SNAPSHOT_SAMPLES = 16384
WORD_SAMPLES     = 16
CODE_SAMPLES     = 2048
CODE_CHIPS       = 1023
PHASES           = 256
BANKS            = 4
PEAKS            = 4
MAX_DUMPS        = 7
MAX_DUMP_MS      = 7
COHERENT_MIN     = -32768
COHERENT_MAX     = 32767
POWER_MAX        = 2**32 - 1
BOUND_ERROR      = 0x100
SAMPLE_RATE_HZ   = 2.048e6

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "acq_pkg.sv"


def read_taps(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{path}: no TAPS parameter")
    taps = int(match.group(1))
    check_taps(taps)
    return taps


def check_taps(taps):
    if not 48 <= taps <= 96:
        raise ValueError(f"TAPS {taps} is outside 48 to 96")


def segments(taps):
    return -(-CODE_SAMPLES // taps)


def pass_budget(taps):
    return segments(taps) * (taps + 256) + 512


# ------------------------------------------------------------------
# C/A Gold code
# ------------------------------------------------------------------

# G2 output taps per PRN, IS-GPS-200 Table 3-Ia
G2_TAPS = {
    1: (2, 6),   2: (3, 7),   3: (4, 8),   4: (5, 9),
    5: (1, 9),   6: (2, 10),  7: (1, 8),   8: (2, 9),
    9: (3, 10),  10: (2, 3),  11: (3, 4),  12: (5, 6),
    13: (6, 7),  14: (7, 8),  15: (8, 9),  16: (9, 10),
    17: (1, 4),  18: (2, 5),  19: (3, 6),  20: (4, 7),
    21: (5, 8),  22: (6, 9),  23: (1, 3),  24: (4, 6),
    25: (5, 7),  26: (6, 8),  27: (7, 9),  28: (8, 10),
    29: (1, 6),  30: (2, 7),  31: (3, 8),  32: (4, 9),
}

# first 10 chips in octal, IS-GPS-200 Table 3-Ia
FIRST_CHIPS_OCTAL = {
    1: 0o1440,  2: 0o1620,  3: 0o1710,  4: 0o1744,
    5: 0o1133,  6: 0o1455,  7: 0o1131,  8: 0o1454,
    9: 0o1626,  10: 0o1504, 11: 0o1642, 12: 0o1750,
    13: 0o1764, 14: 0o1772, 15: 0o1775, 16: 0o1776,
    17: 0o1156, 18: 0o1467, 19: 0o1633, 20: 0o1715,
    21: 0o1746, 22: 0o1763, 23: 0o1063, 24: 0o1706,
    25: 0o1743, 26: 0o1761, 27: 0o1770, 28: 0o1774,
    29: 0o1127, 30: 0o1453, 31: 0o1625, 32: 0o1712,
}


@functools.lru_cache(maxsize=None)
def ca_code(prn):
    """Chips 0..1022 of the C/A code as 0/1, chip 0 first."""
    first, second = G2_TAPS[prn]
    g1 = [1] * 10
    g2 = [1] * 10
    chips = np.empty(CODE_CHIPS, dtype=np.int64)
    for n in range(CODE_CHIPS):
        chips[n] = g1[9] ^ g2[first - 1] ^ g2[second - 1]
        feedback1 = g1[2] ^ g1[9]
        feedback2 = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [feedback1] + g1[:9]
        g2 = [feedback2] + g2[:9]
    chips.setflags(write=False)
    return chips


def first_chips_octal(prn):
    value = 0
    for chip in ca_code(prn)[:10]:
        value = (value << 1) | int(chip)
    return value


def chip_index(n):
    return (np.asarray(n, dtype=np.int64) * CODE_CHIPS) // CODE_SAMPLES


@functools.lru_cache(maxsize=None)
def code_samples(prn):
    """Replica of one code period at two samples per chip, +1 for chip 0."""
    code = 1 - 2 * ca_code(prn)[chip_index(np.arange(CODE_SAMPLES))]
    code.setflags(write=False)
    return code


def code_weights(prn, taps):
    """Segment-by-tap weights, zero past code sample 2047."""
    weights = np.zeros(segments(taps) * taps, dtype=np.int64)
    weights[:CODE_SAMPLES] = code_samples(prn)
    return weights.reshape(segments(taps), taps)


# ------------------------------------------------------------------
# Sample format and capture packing
# ------------------------------------------------------------------

# 2-bit code: bit 1 sign (1 = negative), bit 0 magnitude (1 = 3)
LEVELS = np.array([1, 3, -1, -3], dtype=np.int64)


def quantize(values, threshold):
    """2-bit codes of real values, zero counted as positive."""
    values = np.asarray(values)
    sign = (values < 0).astype(np.int64)
    magnitude = (np.abs(values) >= threshold).astype(np.int64)
    return (sign << 1) | magnitude


def component_code(levels):
    """2-bit codes of levels from {-3, -1, 1, 3}."""
    levels = np.asarray(levels, dtype=np.int64)
    if not np.all(np.isin(levels, LEVELS)):
        raise ValueError("sample level outside -3, -1, 1, 3")
    return ((levels < 0).astype(np.int64) << 1) | (np.abs(levels) == 3)


def nibbles_from_codes(i_code, q_code):
    return (np.asarray(i_code, dtype=np.int64) << 2) | np.asarray(q_code, dtype=np.int64)


def decode(nibbles):
    nibbles = np.asarray(nibbles, dtype=np.int64)
    return LEVELS[(nibbles >> 2) & 3], LEVELS[nibbles & 3]


def pack_words(nibbles):
    """64-bit capture words, sample n of a word in bits [4n+3:4n]."""
    nibbles = np.asarray(nibbles, dtype=np.int64)
    if len(nibbles) % WORD_SAMPLES:
        raise ValueError("sample count is not a whole number of words")
    words = []
    for start in range(0, len(nibbles), WORD_SAMPLES):
        word = 0
        for n, nibble in enumerate(nibbles[start:start + WORD_SAMPLES]):
            word |= int(nibble) << (4 * n)
        words.append(word)
    return words


def unpack_words(words):
    nibbles = np.empty(len(words) * WORD_SAMPLES, dtype=np.int64)
    for w, word in enumerate(words):
        for n in range(WORD_SAMPLES):
            nibbles[w * WORD_SAMPLES + n] = (int(word) >> (4 * n)) & 0xF
    return nibbles


# ------------------------------------------------------------------
# Carrier NCO
# ------------------------------------------------------------------

COSINE = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
SINE   = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)


def doppler_step(doppler_hz):
    return int(round(doppler_hz / SAMPLE_RATE_HZ * 2**32)) & 0xFFFFFFFF


def carrier_index(step, phase, count):
    j = np.arange(count, dtype=np.uint64)
    accumulated = (np.uint64(phase) + j * np.uint64(step)) & np.uint64(0xFFFFFFFF)
    return (accumulated >> np.uint64(29)).astype(np.int64)


def wipe(i_value, q_value, index):
    cosine = COSINE[index]
    sine = SINE[index]
    return i_value * cosine + q_value * sine, q_value * cosine - i_value * sine


# ------------------------------------------------------------------
# Saturating arithmetic
# ------------------------------------------------------------------

def sat16(value):
    return np.clip(value, COHERENT_MIN, COHERENT_MAX)


def sat32(value):
    return np.minimum(value, POWER_MAX)


# ------------------------------------------------------------------
# Peak sort
# ------------------------------------------------------------------

def peak_phases(power):
    """Local maxima, phases -1 and 256 reading zero."""
    power = np.asarray(power, dtype=np.int64)
    before = np.concatenate(([0], power[:-1]))
    after = np.concatenate((power[1:], [0]))
    return np.flatnonzero((power >= before) & (power > after))


def peak_table(power):
    """Four strongest peaks as (power, phase), lower phase first on ties."""
    power = np.asarray(power, dtype=np.int64)
    phases = peak_phases(power)
    ranked = phases[np.argsort(-power[phases], kind="stable")][:PEAKS]
    entries = [(int(power[p]), int(p)) for p in ranked]
    return entries + [(0, 0)] * (PEAKS - len(entries))


# ------------------------------------------------------------------
# Search
# ------------------------------------------------------------------

def bound_error(window, dumps, dump_ms, snapshot_words):
    if dumps == 0 or dump_ms == 0:
        return True
    return window + CODE_SAMPLES * dumps * dump_ms + 255 > WORD_SAMPLES * snapshot_words


def dumps_register(dumps, dump_ms):
    return (dumps & 7) | ((dump_ms & 7) << 8)


def prn_register(prns):
    return sum(((prn - 1) & 0x1F) << (8 * bank) for bank, prn in enumerate(prns))


def enable_register(enables):
    return sum(1 << bank for bank, enabled in enumerate(enables) if enabled)


class SearchResult:
    def __init__(self, error, table, coherent=(None, None), power=None,
                 coherent_clips=0, power_clips=0):
        self.error = error
        self.table = table
        self.coherent_i, self.coherent_q = coherent
        self.power = power
        self.coherent_clips = coherent_clips
        self.power_clips = power_clips


class Chip:
    """Snapshot memory, its captured length and the peak tables."""

    def __init__(self, taps=None):
        self.taps = read_taps() if taps is None else taps
        check_taps(self.taps)
        self.memory = np.zeros(SNAPSHOT_SAMPLES, dtype=np.int64)
        self.snapshot_words = 0
        self.table = [[(0, 0)] * PEAKS for _ in range(BANKS)]

    def capture(self, words):
        if len(words) > SNAPSHOT_SAMPLES // WORD_SAMPLES:
            raise ValueError("capture longer than the snapshot memory")
        nibbles = unpack_words(words)
        self.memory[:len(nibbles)] = nibbles
        self.snapshot_words = len(words)

    def snapshot_table(self):
        return [list(entries) for entries in self.table]

    def table_words(self):
        words = []
        for bank in range(BANKS):
            for power, phase in self.table[bank]:
                words += [power, phase]
        return words

    def search(self, window, dumps, dump_ms, step, phase, prns, enables):
        if not (0 <= window < SNAPSHOT_SAMPLES and 0 <= dumps <= MAX_DUMPS
                and 0 <= dump_ms <= MAX_DUMP_MS and 0 <= step < 2**32 and 0 <= phase < 2**32):
            raise ValueError("search setting outside its register field")
        if bound_error(window, dumps, dump_ms, self.snapshot_words):
            return SearchResult(BOUND_ERROR, self.snapshot_table())

        partial_i, partial_q = self.partials(window, dumps * dump_ms, step, phase, prns)

        # coherent and noncoherent accumulation
        coherent_clips = 0
        power_clips = 0
        for dump in range(dumps):
            for ms in range(dump_ms):
                q = dump * dump_ms + ms
                for k in range(segments(self.taps)):
                    if ms == 0 and k == 0:
                        sum_i = partial_i[q, :, k]
                        sum_q = partial_q[q, :, k]
                    else:
                        sum_i = sum_i + partial_i[q, :, k]
                        sum_q = sum_q + partial_q[q, :, k]
                    clipped_i = sat16(sum_i)
                    clipped_q = sat16(sum_q)
                    coherent_clips += int(np.count_nonzero(clipped_i != sum_i))
                    coherent_clips += int(np.count_nonzero(clipped_q != sum_q))
                    sum_i = clipped_i
                    sum_q = clipped_q

            energy = sum_i * sum_i + sum_q * sum_q
            if dump == 0:
                power = energy
            else:
                total = power + energy
                power = sat32(total)
                power_clips += int(np.count_nonzero(power != total))

        # peak tables of enabled banks
        for bank in range(BANKS):
            if enables[bank]:
                self.table[bank] = peak_table(power[bank])
        return SearchResult(0, self.snapshot_table(), (sum_i, sum_q), power,
                            coherent_clips, power_clips)

    def partials(self, window, total_ms, step, phase, prns):
        """Segment sums, indexed [ms, bank, segment, phase]."""
        taps = self.taps
        count = segments(taps)

        # replay and wipe-off
        span = CODE_SAMPLES * (total_ms - 1) + count * taps + PHASES - 1
        index = (window + np.arange(span)) % SNAPSHOT_SAMPLES
        i_value, q_value = decode(self.memory[index])
        wiped_i, wiped_q = wipe(i_value, q_value, carrier_index(step, phase, span))

        # sign multiply and segment sums
        weights = np.stack([code_weights(prn, taps) for prn in prns])
        weights = weights.transpose(1, 2, 0)
        offsets = (np.arange(count)[:, None, None] * taps
                   + np.arange(PHASES)[None, :, None]
                   + np.arange(taps)[None, None, :])
        partial_i = np.empty((total_ms, BANKS, count, PHASES), dtype=np.int64)
        partial_q = np.empty_like(partial_i)
        for q in range(total_ms):
            block = offsets + CODE_SAMPLES * q
            partial_i[q] = np.matmul(wiped_i[block], weights).transpose(2, 0, 1)
            partial_q[q] = np.matmul(wiped_q[block], weights).transpose(2, 0, 1)
        return partial_i, partial_q


# ------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------

SEARCH_BLOCK = 48


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def write_hex(path, values, digits):
    lines = ["// generated by model/make_cases.py"]
    lines += [f"{value:0{digits}x}" for value in values]
    Path(path).write_text("\n".join(lines) + "\n")


def search_block(window, dumps, dump_ms, step, phase, prns, enables, error, budget, table):
    block = [window, dumps_register(dumps, dump_ms), step, phase,
             prn_register(prns), enable_register(enables), error, budget]
    block += table
    block += [0] * (SEARCH_BLOCK - len(block))
    return block


def run_case(stem, taps, verbose=True):
    """Runs a case from its files, returns the number of mismatches."""
    words = read_hex(f"{stem}.samples.hex")
    settings = read_hex(f"{stem}.search.hex")
    chip = Chip(taps)
    chip.capture(words)
    mismatches = 0
    for number in range(settings[0]):
        block = settings[1 + SEARCH_BLOCK * number:1 + SEARCH_BLOCK * (number + 1)]
        window, dumps_word, step, phase, prn_word, enable_word = block[:6]
        prns = [((prn_word >> (8 * bank)) & 0x1F) + 1 for bank in range(BANKS)]
        enables = [(enable_word >> bank) & 1 for bank in range(BANKS)]
        start = time.perf_counter()
        result = chip.search(window, dumps_word & 7, (dumps_word >> 8) & 7,
                             step, phase, prns, enables)
        seconds = time.perf_counter() - start
        got = [result.error] + chip.table_words()
        expected = [block[6]] + block[8:40]
        verdict = "match" if got == expected else "MISMATCH"
        mismatches += got != expected
        if not verbose and got == expected:
            continue
        print(f"{Path(stem).name} search {number}: status 0x{result.error:03x}, "
              f"{seconds:.2f} s, {verdict}")
        for bank in range(BANKS):
            peaks = "  ".join(f"{power:10d} @ {phase:3d}" for power, phase in chip.table[bank])
            print(f"    bank {bank} PRN {prns[bank]:2d}  {peaks}")
    return mismatches


# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------

class SelfTest:
    def __init__(self, taps):
        self.taps = taps
        self.failures = 0

    def check(self, name, condition, detail=""):
        status = "pass" if condition else "FAIL"
        print(f"{status}  {name}" + (f"  ({detail})" if detail and not condition else ""))
        self.failures += not condition

    def run(self):
        self.gold_codes()
        self.packing()
        self.carrier()
        self.saturation()
        self.peak_rules()
        self.bounds()
        self.delays()
        self.segment_sizes()
        self.direct_reference()
        print(f"self-test: {self.failures} failure(s)")
        return self.failures == 0

    def gold_codes(self):
        wrong = [prn for prn in range(1, 33) if first_chips_octal(prn) != FIRST_CHIPS_OCTAL[prn]]
        self.check("first 10 chips of PRN 1 to 32", not wrong, f"PRN {wrong}")
        balanced = all(int(np.sum(ca_code(prn))) == 512 for prn in range(1, 33))
        self.check("512 ones per code period", balanced)
        self.check("chip index of samples 2046, 2047",
                   int(chip_index(2046)) == 1022 and int(chip_index(2047)) == 1022)

    def packing(self):
        nibbles = np.arange(32) % 16
        words = pack_words(nibbles)
        self.check("packing round trip", np.array_equal(unpack_words(words), nibbles))
        self.check("sample n in bits [4n+3:4n]", words[0] == 0xFEDCBA9876543210)
        i_value, q_value = decode([0b1101])
        self.check("nibble 1101 is I = -3, Q = +3", (i_value[0], q_value[0]) == (-3, 3))
        self.check("level codes", list(component_code([1, 3, -1, -3])) == [0, 1, 2, 3])

    def carrier(self):
        index = carrier_index(0x20000000, 0x1FFFFFFF, 9)
        self.check("NCO index steps and wraps", list(index) == [0, 1, 2, 3, 4, 5, 6, 7, 0])
        self.check("NCO phase wraps at 2^32",
                   list(carrier_index(0xFFFFFFFF, 0, 3)) == [0, 7, 7])
        wiped = wipe(np.array([3]), np.array([-1]), np.array([1]))
        self.check("wipe-off of (3, -1) at index 1", (wiped[0][0], wiped[1][0]) == (1, -7))

    def saturation(self):
        self.check("sat16 at the limits",
                   list(sat16(np.array([32767, 32768, -32768, -32769, 40000, -40000])))
                   == [32767, 32767, -32768, -32768, 32767, -32768])
        self.check("sat32 at the limits",
                   list(sat32(np.array([2**32 - 2, 2**32 - 1, 2**32, 2**31 + 2**31 + 5])))
                   == [2**32 - 2, 2**32 - 1, 2**32 - 1, 2**32 - 1])

        # a matched 1000 Hz satellite drives both sums to a limit over 3 ms
        chip = Chip(self.taps)
        chip.capture(pack_words(satellite_nibbles(9, 50, 1000.0)))
        prns = [9, 1, 2, 3]
        step = doppler_step(1000.0)
        low = chip.search(0, 2, 3, step, 0x80000000, prns, [1] * 4)
        self.check("coherent sums clip at -32768, power clips from 2^32",
                   low.coherent_i[0, 50] == COHERENT_MIN and low.coherent_q[0, 50] == COHERENT_MIN
                   and low.power[0, 50] == POWER_MAX and low.power_clips == 1)
        high = chip.search(0, 2, 3, step, 0, prns, [1] * 4)
        self.check("coherent sums clip at 32767, power stays below 2^32",
                   high.coherent_i[0, 50] == COHERENT_MAX and high.coherent_q[0, 50] == COHERENT_MAX
                   and high.power[0, 50] == 4 * COHERENT_MAX ** 2 and high.power_clips == 0)
        again = chip.search(0, 2, 3, step, 0, prns, [1] * 4)
        self.check("no state carried between searches", np.array_equal(again.power, high.power))

    def peak_rules(self):
        empty = np.zeros(PHASES, dtype=np.int64)
        self.check("empty table", peak_table(empty) == [(0, 0)] * 4)

        edges = np.zeros(PHASES, dtype=np.int64)
        edges[0], edges[1] = 9, 4
        edges[254], edges[255] = 7, 7
        self.check("edge peaks at 0 and 255",
                   peak_table(edges) == [(9, 0), (7, 255), (0, 0), (0, 0)])

        plateau = np.zeros(PHASES, dtype=np.int64)
        plateau[10:13] = [5, 5, 1]
        plateau[100:102] = [6, 2]
        self.check("plateau keeps the later phase",
                   peak_table(plateau) == [(6, 100), (5, 11), (0, 0), (0, 0)])

        ties = np.zeros(PHASES, dtype=np.int64)
        for phase in [200, 150, 20, 90, 60]:
            ties[phase] = 8
        ties[120] = 9
        self.check("equal powers rank lower phase first",
                   peak_table(ties) == [(9, 120), (8, 20), (8, 60), (8, 90)])

        flat = np.full(PHASES, 3, dtype=np.int64)
        self.check("flat power peaks only at 255", peak_table(flat) == [(3, 255)] + [(0, 0)] * 3)

        rising = np.arange(1, PHASES + 1, dtype=np.int64)
        falling = rising[::-1].copy()
        self.check("monotonic power peaks at an edge",
                   peak_table(rising)[0] == (256, 255) and peak_table(falling)[0] == (256, 0)
                   and peak_table(rising)[1] == (0, 0))

    def bounds(self):
        self.check("N = 0 or D = 0 refused",
                   bound_error(0, 0, 1, 1024) and bound_error(0, 1, 0, 1024))
        self.check("window 1793 with N*D = 7 fits 8 ms, 1794 does not",
                   not bound_error(1793, 7, 1, 1024) and bound_error(1794, 1, 7, 1024))
        self.check("bound uses the captured length",
                   bound_error(0, 4, 1, 256) and not bound_error(1793, 1, 1, 256)
                   and bound_error(1794, 1, 1, 256))
        self.check("shortest capture for one pass is 144 words",
                   not bound_error(0, 1, 1, 144) and bound_error(0, 1, 1, 143))

        chip = Chip(self.taps)
        chip.capture(pack_words(np.full(256 * WORD_SAMPLES, 0b0110)))
        before = [list(bank) for bank in chip.table]
        chip.table[2] = [(5, 7)] + [(0, 0)] * 3
        refused = chip.search(0, 4, 1, 0, 0, [1, 2, 3, 4], [1] * 4)
        self.check("refused start keeps the tables",
                   refused.error == BOUND_ERROR and chip.table[2][0] == (5, 7)
                   and chip.table[0] == before[0])
        self.check("pass budget at 48, 64, 96 taps",
                   [pass_budget(taps) for taps in (48, 64, 96)] == [13584, 10752, 8256])

    def delays(self):
        rng = np.random.default_rng(1)
        for prn, delay, window in [(1, 0, 0), (7, 255, 1003), (19, 77, 14081), (32, 130, 5)]:
            chip = Chip(self.taps)
            chip.capture(pack_words(satellite_nibbles(prn, delay + window, 0.0)))
            others = [p for p in rng.permutation(np.arange(1, 33)) if p != prn][:3]
            result = chip.search(window, 1, 1, 0, 0, [prn] + [int(p) for p in others], [1] * 4)
            self.check(f"noiseless PRN {prn} at delay {delay}, window {window}",
                       result.table[0][0][1] == delay, f"table {result.table[0]}")

        # a Doppler offset wiped off by its own bin
        chip = Chip(self.taps)
        chip.capture(pack_words(satellite_nibbles(5, 40, 1500.0)))
        result = chip.search(0, 1, 2, doppler_step(1500.0), 0, [5, 6, 7, 8], [1] * 4)
        self.check("Doppler 1500 Hz peak at phase 40", result.table[0][0][1] == 40,
                   f"table {result.table[0]}")

    def segment_sizes(self):
        # without clipping the sums do not depend on TAPS, wrap included
        rng = np.random.default_rng(2)
        words = pack_words(rng.integers(0, 16, SNAPSHOT_SAMPLES))
        tables = {}
        for taps in (48, 60, 64, 96, self.taps):
            chip = Chip(taps)
            chip.capture(words)
            result = chip.search(1793, 1, 7, 0x12345678, 0x9ABCDEF0, [3, 9, 27, 31], [1] * 4)
            tables[taps] = (result.coherent_clips, chip.table_words())
        same = all(tables[taps] == tables[64] for taps in tables)
        self.check("TAPS 48, 60, 64, 96 agree at window 1793, 7 ms", same)

    def direct_reference(self):
        # plain loops over the definition against the vector form
        rng = np.random.default_rng(3)
        nibbles = rng.integers(0, 16, SNAPSHOT_SAMPLES)
        nibbles[:8192] = satellite_nibbles(11, 100, 700.0, length=8192)
        words = pack_words(nibbles)
        prns = [11, 12, 13, 11]
        for taps, window, dumps, dump_ms, step, phase in [
                (60, 1793, 1, 2, 0x00400000, 0x40000000),
                (self.taps, 0, 2, 3, doppler_step(700.0), 0xC0000000),
                (96, 14081, 1, 1, 0xFFC00000, 0x7FFFFFFF)]:
            chip = Chip(taps)
            chip.capture(words)
            result = chip.search(window, dumps, dump_ms, step, phase, prns, [1] * 4)
            power = direct_search(nibbles, taps, window, dumps, dump_ms, step, phase, prns[0])
            self.check(f"direct loops, TAPS {taps}, window {window}, N {dumps}, D {dump_ms}"
                       + (", clipping" if result.coherent_clips else ""),
                       np.array_equal(power, result.power[0]))


def satellite_nibbles(prn, delay, doppler_hz, length=SNAPSHOT_SAMPLES):
    """Noiseless satellite at a whole-sample delay, all magnitudes 3."""
    sample = np.arange(length)
    code = code_samples(prn)[(sample - delay) % CODE_SAMPLES]
    angle = 2 * np.pi * doppler_hz * sample / SAMPLE_RATE_HZ + np.pi / 4
    i_code = quantize(code * np.cos(angle), 0.0)
    q_code = quantize(code * np.sin(angle), 0.0)
    return nibbles_from_codes(i_code, q_code)


def direct_search(nibbles, taps, window, dumps, dump_ms, step, phase, prn):
    """One bank of the search written as the definition reads."""
    weights = np.zeros(segments(taps) * taps, dtype=np.int64)
    weights[:CODE_SAMPLES] = code_samples(prn)

    # wiped samples one at a time
    span = CODE_SAMPLES * (dumps * dump_ms - 1) + segments(taps) * taps + PHASES - 1
    wiped_i = np.zeros(span, dtype=np.int64)
    wiped_q = np.zeros(span, dtype=np.int64)
    for j in range(span):
        nibble = int(nibbles[(window + j) % SNAPSHOT_SAMPLES])
        i_value = (3 if nibble & 4 else 1) * (-1 if nibble & 8 else 1)
        q_value = (3 if nibble & 1 else 1) * (-1 if nibble & 2 else 1)
        index = ((phase + j * step) % 2**32) >> 29
        wiped_i[j] = i_value * COSINE[index] + q_value * SINE[index]
        wiped_q[j] = q_value * COSINE[index] - i_value * SINE[index]

    # segment sums, phase by phase
    power = [0] * PHASES
    coherent_i = [0] * PHASES
    coherent_q = [0] * PHASES
    for q in range(dumps * dump_ms):
        dump, ms = divmod(q, dump_ms)
        for k in range(segments(taps)):
            segment = weights[k * taps:(k + 1) * taps]
            for p in range(PHASES):
                first = CODE_SAMPLES * q + k * taps + p
                partial_i = int(np.dot(segment, wiped_i[first:first + taps]))
                partial_q = int(np.dot(segment, wiped_q[first:first + taps]))
                if ms == 0 and k == 0:
                    coherent_i[p] = partial_i
                    coherent_q[p] = partial_q
                else:
                    coherent_i[p] = min(max(coherent_i[p] + partial_i, COHERENT_MIN), COHERENT_MAX)
                    coherent_q[p] = min(max(coherent_q[p] + partial_q, COHERENT_MIN), COHERENT_MAX)
        if ms == dump_ms - 1:
            for p in range(PHASES):
                energy = coherent_i[p] ** 2 + coherent_q[p] ** 2
                power[p] = energy if dump == 0 else min(power[p] + energy, POWER_MAX)
    return np.array(power, dtype=np.int64)


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Burnet-ACQ search model")
    parser.add_argument("cases", nargs="*", help="case path without its endings")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--taps", type=int)
    arguments = parser.parse_args()

    taps = read_taps() if arguments.taps is None else arguments.taps
    check_taps(taps)
    if not arguments.self_test and not arguments.cases:
        parser.error("give --self-test or a case")

    failed = False
    if arguments.self_test:
        print(f"TAPS {taps}, {segments(taps)} segments, pass budget {pass_budget(taps)} cycles")
        failed |= not SelfTest(taps).run()
    for stem in arguments.cases:
        failed |= run_case(stem, taps) > 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
