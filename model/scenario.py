"""Closed-loop workload with known mismatch per sub-ADC, and the testbench cases made from it."""

import argparse
import math
import random
import re
import struct
from pathlib import Path

from model import fp32, lane
from model.solver import LANES, Solver, nbank, ncov

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
COMMAND = "python3 -m model.scenario"

# Every stream repeats after PERIOD sample indices, so the testbench indexes its tables modulo PERIOD.
PERIOD = 8192
TONES = ((1200.0, 1531, 0.0), (500.0, 10007, 1.1))
NOISE_SCALE = 256
NOISE_RMS = 0.5

# span of each c* term, a few LSB of residual at full scale
TRUTH_RANGE = (8.0 / 1024, 0.01, 0.003, 0.003, 0.02, 0.003, 0.002)
TRUTH_STEP = 2.0**-16


def package_k():
    text = (ROOT / "rtl" / "elorn_pkg.sv").read_text()
    return int(re.search(r"localparam\s+int\s+K\s*=\s*(\d+)\s*;", text).group(1))


class Stream:
    """Samples, noise and truth of one workload, with the covariance sums of one period."""

    def __init__(self, K, seed=1):
        rng = random.Random(seed)
        self.K = K
        self.samples = [[0] * PERIOD for _ in range(LANES)]
        self.noise = [[0] * PERIOD for _ in range(LANES)]
        for n in range(PERIOD):
            for i in range(LANES):
                m = LANES * n + i
                value = sum(amplitude * math.sin(2 * math.pi * bins * m / (LANES * PERIOD) + phase)
                            for amplitude, bins, phase in TONES)
                self.samples[i][n] = lane.sat12(round(value + rng.gauss(0, NOISE_RMS)))
                self.noise[i][n] = round(NOISE_SCALE * rng.gauss(0, NOISE_RMS))

        self.truth = [[round(rng.uniform(-span, span) / TRUTH_STEP) * TRUTH_STEP for span in TRUTH_RANGE[:K]]
                      for _ in range(LANES)]

        self.terms = [[lane.terms(self.samples[i][n], *self.neighbours(i, n), K) for n in range(PERIOD)]
                      for i in range(LANES)]
        self.cov_prefix = [self.prefix([lane.products(phi, 0)[:ncov(K)] for phi in self.terms[i]])
                           for i in range(LANES)]

    def neighbours(self, i, n):
        """x_prev and x_next of sub-ADC i at index n, wrapping around the interleave."""
        prev = self.samples[i - 1][n] if i > 0 else self.samples[LANES - 1][(n - 1) % PERIOD]
        nxt = self.samples[i + 1][n] if i < LANES - 1 else self.samples[0][(n + 1) % PERIOD]
        return prev, nxt

    @staticmethod
    def prefix(rows):
        sums = [[0] * len(rows[0])]
        for row in rows:
            sums.append([a + b for a, b in zip(sums[-1], row)])
        return sums

    def residual(self, i, n, applied):
        """Correction path output: float64 in this exact order, then round half up and saturate."""
        acc = self.noise[i][n % PERIOD] / 256.0
        phi = self.terms[i][n % PERIOD]
        for k in range(self.K):
            acc = acc + phi[k] * (self.truth[i][k] - applied[i * self.K + k])
        return lane.sat12(math.floor(acc + 0.5))

    def block_banks(self, start, length, applied):
        """Bank values of every lane for the indices start .. start + length - 1, all groups valid."""
        K = self.K
        banks = []
        for i in range(LANES):
            corr = [[phi[k] * self.residual(i, n, applied) for k in range(K)]
                    for n, phi in enumerate(self.terms[i])]
            prefix = [self.cov_prefix[i][n] + row for n, row in enumerate(self.prefix(corr))]
            banks.append([lane.wrap(value, lane.BANK_BITS) for value in periodic_sum(prefix, start, length)])
        return banks


def periodic_sum(prefix, start, length):
    full, rest = divmod(length, PERIOD)
    first = start % PERIOD
    total = [full * value for value in prefix[PERIOD]]
    end = first + rest
    if end <= PERIOD:
        part = [b - a for a, b in zip(prefix[first], prefix[end])]
    else:
        part = [p - a + b for a, b, p in zip(prefix[first], prefix[end - PERIOD], prefix[PERIOD])]
    return [a + b for a, b in zip(total, part)]


def decoded(words):
    return [fp32.to_float(word) for word in words]


def closed_loop(stream, lengths, p_init, forget_inv, leak, update="correct", trace=None, traced_pass=None):
    """Blocks of the given sample counts, block 1 starting at index 0.

    Returns the coefficient bursts in port order (the zero set first, then the result of pass n at the end of
    block n + 1) and the first index of every block. Blocks 1 and 2 run under the zero set, block n under pass n - 2.
    Slots are numbered as block control numbers them: blocks 1 and 2 use slot 0, later blocks alternate.
    """
    def slot_of(block):
        return 0 if block == 1 else block % 2

    solver = Solver(stream.K)
    bursts = [solver.initialize(p_init)]
    starts = [0]
    for block, length in enumerate(lengths, start=1):
        slot = slot_of(block)
        banks = stream.block_banks(starts[-1], length, decoded(solver.slots[slot]))
        starts.append(starts[-1] + length)
        if block >= 2:
            bursts.append(solver.release(slot_of(block + 1)))
        if block < len(lengths):
            solver.run_pass(banks, slot, forget_inv, leak, update, trace if block == traced_pass else None)
    return bursts, starts


def burst_coefficients(burst):
    values = []
    for word in burst:
        values += [fp32.to_float(word & 0xFFFFFFFF), fp32.to_float(word >> 32)]
    return values


def convergence_misses(stream, burst, tolerance):
    values = burst_coefficients(burst)
    misses = []
    for i in range(LANES):
        for k in range(stream.K):
            error = values[i * stream.K + k] - stream.truth[i][k]
            if not abs(error) <= tolerance:
                misses.append(f"c[{i * stream.K + k}] (sub-ADC {i}, term {k}) off by {error:.3g}")
    return misses


# Case files

def hex_file(path, words, digits, note):
    lines = [f"// generated by {COMMAND}, {note}"]
    lines += [f"{word & ((1 << (4 * digits)) - 1):0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def float_bits(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


FULL_SCALE = (-2048, -2047, -1, 0, 1, 2046, 2047)


def lane_rows(seed=2):
    """Port rows of the lane case: (enable, sample, residual, sample_prev, sample_next).

    The full-scale part holds each (sample, prev, next) combination for two rows, so that the
    one-row shift of either wrap strap still sees every combination.
    """
    rng = random.Random(seed)

    def code():
        return rng.choice(FULL_SCALE) if rng.random() < 0.2 else rng.randint(-2048, 2047)

    rows = [(1, code(), code(), code(), code()) for _ in range(4)]
    combinations = [(x, prev, nxt) for x in FULL_SCALE for prev in FULL_SCALE for nxt in FULL_SCALE]
    for index, (x, prev, nxt) in enumerate(combinations):
        for repeat in range(2):
            residual = FULL_SCALE[(index + repeat) % len(FULL_SCALE)]
            rows.append((1, x, residual, prev, nxt))
    while len(rows) % 4:
        rows.append((1, 2047, -2048, -2048, 2047))
    full_scale_groups = len(rows) // 4 - 1

    # Enable drops stay inside groups, so the row before and after each counted group is always taken.
    random_groups = (64, 40, 48)
    gaps = {full_scale_groups + 1 + g for g in (10, 11, 12, 30, 47)}
    gaps |= {full_scale_groups + 1 + 64 + g for g in range(40)}
    for group in range(len(rows) // 4, len(rows) // 4 + sum(random_groups) + 1):
        for phase in range(4):
            enable = 0 if group in gaps and 1 <= phase <= 2 else 1
            rows.append((enable, code(), code(), code(), code()))
    return rows, 1, [full_scale_groups] + list(random_groups)


LANE_STRAPS = (("mid", 0, 0), ("wrap_prev", 1, 0), ("wrap_next", 0, 1))


def write_lane_cases(K, folder=CASES):
    rows, lead, blocks = lane_rows()
    words = [(enable << 49) | ((n % 4 == 0) << 48) | ((x & 0xFFF) << 36) | ((residual & 0xFFF) << 24)
             | ((prev & 0xFFF) << 12) | (nxt & 0xFFF)
             for n, (enable, x, residual, prev, nxt) in enumerate(rows)]
    hex_file(folder / "lane_rows.hex", words, 13,
             "one clk_smp row: enable[49] group_start[48] sample[47:36] residual[35:24] sample_prev[23:12] sample_next[11:0]")
    hex_file(folder / "lane_config.hex", [K, len(rows), lead, len(blocks)] + blocks, 8,
             "K, rows, lead-in groups, blocks, then groups per block")
    for name, wrap_prev, wrap_next in LANE_STRAPS:
        results = lane.run_rows(rows, K, wrap_prev, wrap_next, lead, blocks)
        hex_file(folder / f"lane_banks_{name}.hex", [value for block in results for value in block], 12,
                 f"wrap_prev={wrap_prev} wrap_next={wrap_next}: {nbank(K)} banks in bank_sel order per block")


# Workload settings of the top-level cases
# Blocks of the exact part must outlast a pass (about 80,000 clk_smp cycles at K = 5), so that no swap is deferred.
EXACT_BLOCK_LEN = 24576
SHORT_BLOCK_LEN = 1024
COEF_LATENCY = 4
FORGET_INV = 1.0 + 2.0**-4
P_INIT = 2.0**-26
LEAK = 2.0**22
TOLERANCE = 2.0**-11
FIRST_HELD_BURST = 2
EXACT_BURSTS = 4
SHORT_BURSTS = 2


def block_lengths(block_len, coef_latency, K, count):
    """Samples per block, block 1 first.

    Block 1 ends at once when due. A later block is due 4 * block_len + 10 cycles after its first tap cycle, the
    last-word edge of its release follows 8K + 12 cycles later, and the next block starts 4 * coef_latency - 10
    cycles after that edge.
    """
    later = 4 * block_len + 10 + 8 * K + 12 + 4 * coef_latency - 10
    return [4 * block_len] + [later] * (count - 1)


def write_top_cases(K, exact_bursts=EXACT_BURSTS, block_len=EXACT_BLOCK_LEN, folder=CASES):
    stream = Stream(K)
    words = [fp32.from_float(value) for value in (P_INIT, FORGET_INV, LEAK)]
    lengths = block_lengths(block_len, COEF_LATENCY, K, exact_bursts)
    bursts, starts = closed_loop(stream, lengths, *words)

    hex_file(folder / "top_samples.hex",
             [sum((stream.samples[i][n] & 0xFFF) << (12 * i) for i in range(LANES)) for n in range(PERIOD)], 24,
             "tap_sample word of every sample index modulo the period")
    hex_file(folder / "top_noise.hex",
             [sum((stream.noise[i][n] & 0xFFFF) << (16 * i) for i in range(LANES)) for n in range(PERIOD)], 32,
             "residual noise of sub-ADC i in bits 16i+15:16i, in units of 1/256")
    hex_file(folder / "top_truth.hex", [float_bits(value) for row in stream.truth for value in row], 16,
             "true coefficients c*[lK+k] as float64 bits")
    config = [K, PERIOD, block_len, SHORT_BLOCK_LEN, COEF_LATENCY, *words, exact_bursts, len(starts) - 1,
              float_bits(TOLERANCE), FIRST_HELD_BURST, SHORT_BURSTS]
    hex_file(folder / "top_config.hex", config, 16,
             "K, period, BLOCK_LEN of the exact part and of the short part, COEF_LATENCY, P_INIT, FORGET_INV, LEAK, "
             "exact bursts, listed blocks, tolerance (float64), first burst held to it, short-part bursts")
    hex_file(folder / "top_bursts.hex", [word for burst in bursts for word in burst], 16,
             f"coefficient words of every burst, {4 * K} per burst, the zero set first")
    hex_file(folder / "top_blocks.hex", starts[:-1], 8, "sample index of the first sample of block 1, 2, ...")
    return stream, bursts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--k", type=int, default=None, help="basis terms (default: rtl/elorn_pkg.sv)")
    parser.add_argument("--exact-bursts", type=int, default=EXACT_BURSTS)
    parser.add_argument("--block-len", type=int, default=EXACT_BLOCK_LEN)
    args = parser.parse_args()
    K = args.k or package_k()

    CASES.mkdir(parents=True, exist_ok=True)
    write_lane_cases(K)
    stream, bursts = write_top_cases(K, args.exact_bursts, args.block_len)
    misses = convergence_misses(stream, bursts[-1], TOLERANCE)
    print(f"K={K}: wrote {CASES.relative_to(ROOT)}, last exact burst "
          + ("within" if not misses else "NOT within") + f" {TOLERANCE:g} of c*")
    return 1 if misses else 0


if __name__ == "__main__":
    raise SystemExit(main())
