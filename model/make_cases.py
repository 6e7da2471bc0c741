#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_cases.py    Writes the testbench search cases
# ------------------------------------------------------------------
"""Usage:

    python3 model/make_cases.py
    python3 model/make_cases.py --taps 96 --out /tmp/cases

Writes NAME.samples.hex and NAME.search.hex of every case, by default
into tests/cases with TAPS from rtl/acq_pkg.sv, and then runs the
written files through the model again. A case whose signals no longer
show what it was built for stops the run with an error.
"""

import argparse
import math
import os
import sys
import time
from pathlib import Path

# OpenBLAS starts one thread per core when numpy loads, and the model uses none
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from acq_model import (BANKS, BOUND_ERROR, CODE_CHIPS, CODE_SAMPLES, POWER_MAX,
                       SAMPLE_RATE_HZ, SNAPSHOT_SAMPLES, WORD_SAMPLES, Chip, ca_code,
                       doppler_step, nibbles_from_codes, pack_words, pass_budget,
                       peak_phases, quantize, read_taps, run_case, search_block, write_hex)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


# ------------------------------------------------------------------
# Signal synthesis
# ------------------------------------------------------------------

class Satellite:
    def __init__(self, prn, delay, doppler_hz, amplitude, phase=math.pi / 4, data_edge=None):
        self.prn = prn
        self.delay = delay
        self.doppler_hz = doppler_hz
        self.amplitude = amplitude
        self.phase = phase
        self.data_edge = data_edge


def synthesize(length, satellites, noise, seed):
    """Satellites plus Gaussian noise, quantized with the threshold at one sigma.

    Delays are in samples from snapshot sample 0 and may be fractional.
    The data bit changes sign at data_edge. Without noise every sample has
    magnitude 3.
    """
    rng = np.random.default_rng(seed)
    sample = np.arange(length)
    signal = np.zeros(length, dtype=complex)
    for satellite in satellites:
        position = np.mod(sample - satellite.delay, CODE_SAMPLES)
        chips = np.floor(position * CODE_CHIPS / CODE_SAMPLES).astype(np.int64)
        code = 1 - 2 * ca_code(satellite.prn)[chips]
        if satellite.data_edge is not None:
            code = np.where(sample >= satellite.data_edge, -code, code)
        angle = 2 * math.pi * satellite.doppler_hz * sample / SAMPLE_RATE_HZ + satellite.phase
        signal += satellite.amplitude * code * np.exp(1j * angle)
    if noise:
        signal += noise * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    return nibbles_from_codes(quantize(signal.real, noise), quantize(signal.imag, noise))


def capture_words(window, total_ms):
    return -(-(window + CODE_SAMPLES * total_ms + 255) // WORD_SAMPLES)


# ------------------------------------------------------------------
# Case runner
# ------------------------------------------------------------------

class CaseError(Exception):
    pass


class Case:
    def __init__(self, name, taps, words, nibbles):
        self.name = name
        self.taps = taps
        self.words = pack_words(nibbles[:words * WORD_SAMPLES])
        self.chip = Chip(taps)
        self.chip.capture(self.words)
        self.blocks = []
        self.lines = []
        self.seconds = 0.0

    def search(self, window, dumps, dump_ms, step, phase, prns, enables=(1, 1, 1, 1)):
        start = time.perf_counter()
        result = self.chip.search(window, dumps, dump_ms, step, phase, prns, enables)
        self.seconds += time.perf_counter() - start
        budget = pass_budget(self.taps) if dumps == 1 and dump_ms == 1 and not result.error else 0
        self.blocks.append(search_block(window, dumps, dump_ms, step, phase, prns, enables,
                                        result.error, budget, self.chip.table_words()))
        self.describe(result, window, dumps, dump_ms, step, phase, prns, enables, budget)
        return result

    def describe(self, result, window, dumps, dump_ms, step, phase, prns, enables, budget):
        number = len(self.blocks) - 1
        doppler = (step - 2**32 if step >= 2**31 else step) * SAMPLE_RATE_HZ / 2**32
        self.lines.append(f"  search {number}: window {window}, N {dumps}, D {dump_ms}, "
                          f"step 0x{step:08x} ({doppler:.1f} Hz), phase 0x{phase:08x}, "
                          f"status 0x{result.error:03x}, budget {budget}")
        if result.error:
            return
        self.lines.append(f"    clips: coherent {result.coherent_clips}, "
                          f"noncoherent {result.power_clips}")
        for bank in range(BANKS):
            state = "on " if enables[bank] else "off"
            peaks = "  ".join(f"{power:10d} @ {phase:3d}" for power, phase in result.table[bank])
            rules = ", ".join(rules_seen(result.power[bank], result.table[bank]))
            if not enables[bank]:
                rules = "held"
            self.lines.append(f"    bank {bank} {state} PRN {prns[bank]:2d}  {peaks}"
                              + (f"  [{rules}]" if rules else ""))

    # checks on results
    def require(self, condition, text):
        if not condition:
            raise CaseError(f"{self.name}: {text}")

    def strongest(self, result, bank, phases):
        phases = [phases] if isinstance(phases, int) else list(phases)
        power, phase = result.table[bank][0]
        self.require(phase in phases and power > 0,
                     f"bank {bank} strongest peak at {phase}, wanted {phases}")

    def holds(self, result, bank, phase):
        self.require(phase in [entry[1] for entry in result.table[bank] if entry[0]],
                     f"bank {bank} has no peak at {phase}")

    def lacks(self, result, bank, phase):
        self.require(phase not in [entry[1] for entry in result.table[bank] if entry[0]],
                     f"bank {bank} keeps a peak at {phase}")

    def weak(self, result, bank, reference):
        self.require(result.table[bank][0][0] * 4 < reference,
                     f"bank {bank} peak {result.table[bank][0][0]} is not below a quarter "
                     f"of {reference}")

    def write(self, folder):
        write_hex(folder / f"{self.name}.samples.hex", self.words, 16)
        settings = [len(self.blocks)] + [word for block in self.blocks for word in block]
        write_hex(folder / f"{self.name}.search.hex", settings, 8)


def rules_seen(power, table):
    """Peak-sort rules that decided this table."""
    rules = []
    kept = [phase for value, phase in table if value]
    values = [value for value, phase in table if value]
    if 0 in kept:
        rules.append("edge 0")
    if 255 in kept:
        rules.append("edge 255")
    if any(phase > 0 and power[phase - 1] == power[phase] for phase in kept):
        rules.append("plateau")
    if len(set(values)) < len(values):
        rules.append("equal powers")
    if len(values) == 4:
        dropped = [phase for phase in peak_phases(power)
                   if power[phase] == values[3] and phase not in kept]
        if dropped:
            rules.append("equal power dropped")
    return rules


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

def acq_basic(taps):
    window = 1003
    words = capture_words(window, 1)
    satellites = [
        Satellite(3, window + 40, 1200.0, 0.35),
        Satellite(17, window + 150.5, 1000.0, 0.25),
        Satellite(24, window + 222, 1350.0, 0.2),
    ]
    case = Case("acq_basic", taps, words, synthesize(words * WORD_SAMPLES, satellites, 1.0, 101))
    result = case.search(window, 1, 1, doppler_step(1250.0), 0x12345678, [3, 17, 24, 30])
    case.strongest(result, 0, 40)
    case.lacks(result, 0, 39)
    case.lacks(result, 0, 41)
    case.strongest(result, 1, (150, 151))
    case.require(not {150, 151} <= {phase for _, phase in result.table[1]},
                 "bank 1 keeps both samples of one satellite")
    case.strongest(result, 2, 222)
    case.weak(result, 3, result.table[0][0][0])
    return case


def two_searches(taps):
    words = capture_words(0, 1)
    satellites = [
        Satellite(5, 60, -2000.0, 0.3),
        Satellite(12, 200, 1500.0, 0.3),
    ]
    case = Case("two_searches", taps, words, synthesize(words * WORD_SAMPLES, satellites, 1.0, 202))
    first = case.search(0, 1, 1, doppler_step(-2000.0), 0, [5, 12, 20, 28])
    case.strongest(first, 0, 60)
    case.weak(first, 1, first.table[0][0][0])
    second = case.search(0, 1, 1, doppler_step(1500.0), 0x40000000, [12, 5, 28, 20])
    case.strongest(second, 0, 200)
    case.weak(second, 1, first.table[0][0][0])
    return case


def dumps2(taps):
    words = capture_words(0, 2)
    satellites = [
        Satellite(14, 100, 450.0, 0.25),
        Satellite(14, 137, 450.0, 0.15, phase=2.0),
        Satellite(27, 180, 600.0, 0.2),
    ]
    case = Case("dumps2", taps, words, synthesize(words * WORD_SAMPLES, satellites, 1.0, 303))
    result = case.search(0, 2, 1, doppler_step(500.0), 0x0A000000, [14, 27, 6, 19])
    case.strongest(result, 0, 100)
    case.holds(result, 0, 137)
    case.strongest(result, 1, 180)
    return case


def edges(taps):
    # noisy satellites for the edges, a noiseless one for exact ties
    clean_window = 2310
    words = capture_words(clean_window, 1)
    satellites = [
        Satellite(2, 0, -700.0, 0.3),
        Satellite(21, 255, -600.0, 0.3),
        Satellite(31, 0, -650.0, 0.25),
        Satellite(31, 255, -650.0, 0.25, phase=1.0),
        Satellite(10, 256, -650.0, 0.35),
    ]
    nibbles = synthesize(words * WORD_SAMPLES, satellites, 1.0, 404)
    clean = synthesize(words * WORD_SAMPLES, [Satellite(2, clean_window + 128, 0.0, 1.0)], 0.0, 0)
    nibbles[clean_window:] = clean[clean_window:]
    case = Case("edges", taps, words, nibbles)

    noisy = case.search(0, 1, 1, doppler_step(-650.0), 0, [2, 21, 31, 10])
    case.strongest(noisy, 0, 0)
    case.strongest(noisy, 1, 255)
    case.holds(noisy, 2, 0)
    case.holds(noisy, 2, 255)
    case.strongest(noisy, 3, 255)
    case.lacks(noisy, 3, 254)

    exact = case.search(clean_window, 1, 1, 0, 0, [2, 3, 8, 14])
    case.strongest(exact, 0, 128)
    rules = rules_seen(exact.power[0], exact.table[0])
    for rule in ["plateau", "equal powers", "equal power dropped"]:
        case.require(rule in rules, f"bank 0 does not show {rule}")
    return case


def bound(taps):
    words = 256
    satellites = [
        Satellite(8, 1900, 3000.0, 0.3),
        Satellite(15, 2048, 3100.0, 0.3),
    ]
    case = Case("bound", taps, words, synthesize(words * WORD_SAMPLES, satellites, 1.0, 505))
    step = doppler_step(3000.0)
    prns = [8, 15, 1, 2]

    beyond = case.search(1794, 1, 1, step, 0, prns)
    case.require(beyond.error == BOUND_ERROR, "window 1794 not refused")
    limit = case.search(1793, 1, 1, step, 0, prns)
    case.require(limit.error == 0, "window 1793 refused")
    case.strongest(limit, 0, 107)
    case.strongest(limit, 1, 255)

    # each refusal leaves the last table
    for dumps, dump_ms in [(4, 1), (0, 1), (1, 0)]:
        refused = case.search(0, dumps, dump_ms, step, 0, [15, 8, 3, 4])
        case.require(refused.error == BOUND_ERROR and refused.table == limit.table,
                     f"N {dumps}, D {dump_ms} not refused")
    case.require(4 * CODE_SAMPLES + 255 <= SNAPSHOT_SAMPLES, "N = 4 does not fit the memory")

    again = case.search(0, 1, 1, step, 0, [15, 8, 3, 4])
    case.strongest(again, 0, 0)
    return case


def max_window(taps):
    words = SNAPSHOT_SAMPLES // WORD_SAMPLES
    window = SNAPSHOT_SAMPLES - 7 * CODE_SAMPLES - 255
    satellites = [
        Satellite(4, window + 33, 2480.0, 0.1),
        Satellite(29, window + 199.5, 2530.0, 0.11),
        Satellite(16, window + 120, 2500.0, 0.12),
    ]
    case = Case("max_window", taps, words, synthesize(words * WORD_SAMPLES, satellites, 1.0, 606))
    step = doppler_step(2500.0)
    prns = [4, 29, 16, 25]
    for dumps, dump_ms in [(7, 1), (1, 7)]:
        result = case.search(window, dumps, dump_ms, step, 0xE0000000, prns)
        case.strongest(result, 0, 33)
        case.strongest(result, 1, (199, 200))
        case.strongest(result, 2, 120)
    beyond = case.search(window + 1, 7, 1, step, 0xE0000000, prns)
    case.require(beyond.error == BOUND_ERROR, f"window {window + 1} not refused")
    return case


def saturation(taps):
    # the data bit turns at the start of ms 6, after the first two searches
    words = capture_words(4 * CODE_SAMPLES, 3)
    satellites = [Satellite(9, 50, 1000.0, 1.0, data_edge=50 + 6 * CODE_SAMPLES)]
    case = Case("saturation", taps, words, synthesize(words * WORD_SAMPLES, satellites, 0.0, 0))
    step = doppler_step(1000.0)
    prns = [9, 1, 2, 3]

    coherent = case.search(0, 3, 2, step, 0x20000000, prns)
    case.strongest(coherent, 0, 50)
    case.require(coherent.coherent_clips > 0, "N 3, D 2 does not clip the coherent sums")

    # both sums reach -32768, so two dumps add up to exactly 2^32
    power = case.search(0, 2, 3, step, 0x80000000, prns)
    case.require(power.power[0, 50] == POWER_MAX and power.power_clips > 0,
                 "N 2, D 3 does not clip the noncoherent sum")

    # the sum clips in ms 4 and 5 and turns back in ms 6
    turning = case.search(4 * CODE_SAMPLES, 1, 3, step, 0x20000000, prns)
    case.strongest(turning, 0, 50)
    partial_i, _ = case.chip.partials(4 * CODE_SAMPLES, 3, step, 0x20000000, prns)
    unclipped = int(partial_i[:, 0, :, 50].sum())
    final = int(turning.coherent_i[0, 50])
    case.require(turning.coherent_clips > 0 and abs(final) < 32767 and final != unclipped,
                 "data edge search does not clip and turn back")
    case.lines.append(f"    bank 0 phase 50 coherent I {final}, {unclipped} without clipping")
    return case


def workload(taps):
    rng = np.random.default_rng(808)
    words = capture_words(0, 1)
    nibbles = rng.integers(0, 16, words * WORD_SAMPLES)
    case = Case("workload", taps, words, nibbles)
    prns = [int(prn) for prn in rng.choice(np.arange(1, 33), BANKS, replace=False)]
    step = doppler_step(float(rng.uniform(-5000.0, 5000.0)))
    case.search(0, 1, 1, step, int(rng.integers(0, 2**32)), prns)
    return case


def gating(taps):
    window = 1003
    words = capture_words(window, 1)
    satellites = [
        Satellite(7, window + 64, -1250.0, 0.3),
        Satellite(22, window + 130.5, -1200.0, 0.25),
        Satellite(13, window + 7, -1300.0, 0.25),
        Satellite(26, window + 240, 2200.0, 0.3),
    ]
    case = Case("gating", taps, words, synthesize(words * WORD_SAMPLES, satellites, 1.0, 909))
    step = doppler_step(-1250.0)
    half = (1, 0, 1, 0)

    fresh = case.search(window, 1, 1, step, 0, [7, 22, 13, 26], half)
    case.strongest(fresh, 0, 64)
    case.strongest(fresh, 2, 7)
    for bank in (1, 3):
        case.require(fresh.table[bank] == [(0, 0)] * 4, f"bank {bank} table not empty")

    full = case.search(window, 1, 1, step, 0, [7, 22, 13, 26])
    case.strongest(full, 1, (130, 131))

    held = case.search(window, 1, 1, doppler_step(2200.0), 0x60000000, [26, 7, 22, 13], half)
    case.strongest(held, 0, 240)
    for bank in (1, 3):
        case.require(held.table[bank] == full.table[bank], f"bank {bank} table changed")
    return case


ALL_CASES = [acq_basic, two_searches, dumps2, edges, bound, max_window, saturation,
             workload, gating]


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Burnet-ACQ case writer")
    parser.add_argument("--taps", type=int)
    parser.add_argument("--out", type=Path, default=CASES)
    arguments = parser.parse_args()

    taps = read_taps() if arguments.taps is None else arguments.taps
    arguments.out.mkdir(parents=True, exist_ok=True)
    print(f"TAPS {taps}, pass budget {pass_budget(taps)} cycles")

    mismatches = 0
    for make in ALL_CASES:
        try:
            case = make(taps)
        except CaseError as error:
            print(f"ERROR {error}")
            return 1
        case.write(arguments.out)
        print(f"{case.name}: {len(case.words)} words, {len(case.blocks)} searches, "
              f"{case.seconds:.2f} s")
        print("\n".join(case.lines))

    # read back
    for make in ALL_CASES:
        mismatches += run_case(arguments.out / make.__name__, taps, verbose=False)
    print(f"read back: {mismatches} mismatch(es)")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
