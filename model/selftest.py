"""Checks of the reference model, each also run once on a deliberately wrong input that it must reject."""

import random
import re
import shutil
import sys
import tempfile
from fractions import Fraction
from pathlib import Path

import numpy as np

from model import fp32, lane, memory_map, scenario, solver
from model.fp32 import NAN, NEG_INF, POS_INF, ZERO, cvt, fma, from_float

W = from_float


# FP32 oracle
# Rounds by comparing the exact value with the float32 neighbours of a double-rounded guess.

def exact(word):
    if (word >> 23) & 0xFF == 0:
        return Fraction(0)
    return Fraction(fp32.to_float(word))


def nearest_float32(value):
    if value == 0:
        return ZERO
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    if magnitude >= Fraction(2**128 - 2**103):
        return NEG_INF if sign else POS_INF
    if magnitude < Fraction(1, 2**126):
        if magnitude >= Fraction(1, 2**126) - Fraction(1, 2**151):
            return (sign << 31) | 0x00800000
        return ZERO

    guess = np.float32(float(magnitude))
    candidates = {guess, np.nextafter(guess, np.float32(0)), np.nextafter(guess, np.float32(np.inf))}
    candidates = [c for c in candidates if np.isfinite(c) and c >= np.float32(2.0**-126)]
    best = min(candidates, key=lambda c: (abs(Fraction(float(c)) - magnitude),
                                          int(np.float32(c).view(np.uint32)) & 1))
    return (sign << 31) | int(np.float32(best).view(np.uint32))


def oracle_fma(a, b, c):
    words = (a, b, c)
    if any(fp32.is_nan(w) for w in words):
        return NAN
    inf_a, inf_b, inf_c = (fp32.is_inf(w) for w in words)
    if inf_a or inf_b:
        if (not inf_a and exact(a) == 0) or (not inf_b and exact(b) == 0):
            return NAN
        sign = (a ^ b) >> 31
        if inf_c and c >> 31 != sign:
            return NAN
        return NEG_INF if sign else POS_INF
    if inf_c:
        return c
    return nearest_float32(exact(a) * exact(b) + exact(c))


def fma_double_rounding(a, b, c):
    """Wrong on purpose: product and sum rounded to float64 first."""
    with np.errstate(all="ignore"):
        value = np.float64(fp32.to_float(a)) * np.float64(fp32.to_float(b)) + np.float64(fp32.to_float(c))
        word = int(np.float32(value).view(np.uint32))
    if value == 0:
        return ZERO
    return ZERO if (word >> 23) & 0xFF == 0 else word


def fma_truncating(a, b, c):
    """Wrong on purpose: rounds toward zero."""
    if any((w >> 23) & 0xFF == 0xFF for w in (a, b, c)):
        return fma(a, b, c)
    value = exact(a) * exact(b) + exact(c)
    word = nearest_float32(value)
    if word in (ZERO, POS_INF, NEG_INF) or exact(word) == value:
        return word
    return word - 1 if abs(exact(word)) > abs(value) else word


# hand vectors: (a, b, c, result)
SPECIAL = [
    (W(1.0), W(1.0), W(-1.0), ZERO),
    (W(-1.0), W(1.0), W(1.0), ZERO),
    (0x80000000, W(3.0), 0x80000000, ZERO),
    (W(1.0), W(1.0), W(2.0**-24), W(1.0)),
    (W(1.0), W(1.0), W(3 * 2.0**-24), W(1.0 + 2.0**-22)),
    (W(1.0 + 2.0**-23), W(1.0 + 2.0**-23), ZERO, W(1.0 + 2.0**-22)),
    (W(1.0 + 3 * 2.0**-23), W(1.0), W(-2.0**-60), W(1.0 + 3 * 2.0**-23)),
    (W(1.0 + 2.0**-22), W(1.0 + 2.0**-23), W(-2.0**-60), W(1.0 + 3 * 2.0**-23)),
    (W(3.0), W(1.0 + 2.0**-23), W(-3.0), W(3 * 2.0**-23)),
    (W(1.0 + 2.0**-12), W(1.0 + 2.0**-12), W(2.0**-60), W(1.0 + 2.0**-11 + 2.0**-23)),
    (W(2.0**-64), W(2.0**-63), ZERO, ZERO),
    (W(2.0**-64), W(2.0**-63), W(2.0**-126), W(1.5 * 2.0**-126)),
    (W(2.0**-126), W(1.0 - 2.0**-24), ZERO, ZERO),
    (W(0.5 + 2.0**-24), W((1.0 - 2.0**-23) * 2.0**-125), ZERO, W(2.0**-126)),
    (W(2.0**-126), W(0.5), W(2.0**-126), W(1.5 * 2.0**-126)),
    (0x00000001, W(1.0), ZERO, ZERO),
    (0x00400000, W(2.0**100), W(1.0), W(1.0)),
    (W(2.0**127), W(2.0), ZERO, POS_INF),
    (W(-2.0**127), W(2.0), W(2.0**127), W(-2.0**127)),
    (W(2.0**64), W(2.0**64), W(-1.0), POS_INF),
    (W(3.4028234663852886e38), W(1.0), W(2.0**103), POS_INF),
    (W(3.4028234663852886e38), W(1.0), W(2.0**102), W(3.4028234663852886e38)),
    (POS_INF, ZERO, W(1.0), NAN),
    (POS_INF, 0x00000001, W(1.0), NAN),
    (POS_INF, W(-1.0), POS_INF, NAN),
    (POS_INF, W(-1.0), NEG_INF, NEG_INF),
    (W(2.0), W(3.0), NEG_INF, NEG_INF),
    (0x7FC00001, W(1.0), W(1.0), NAN),
    (0xFFFFFFFF, W(1.0), W(1.0), NAN),
    (W(1.0), W(1.0), 0xFFC00000, NAN),
]


def check_fma_special(operation):
    return [f"fma({a:#010x}, {b:#010x}, {c:#010x}) = {operation(a, b, c):#010x}, expected {want:#010x}"
            for a, b, c, want in SPECIAL if operation(a, b, c) != want]


def random_word(rng):
    kind = rng.random()
    if kind < 0.02:
        return rng.choice([ZERO, 0x80000000, POS_INF, NEG_INF, NAN, 0x00000001, 0x807FFFFF])
    exponent = rng.choice([rng.randint(1, 254), rng.randint(100, 154), rng.randint(1, 10), rng.randint(245, 254)])
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def random_triples(count, seed):
    rng = random.Random(seed)
    triples = []
    for _ in range(count):
        a, b = random_word(rng), random_word(rng)
        if rng.random() < 0.4:
            # c near -a*b, to exercise cancellation
            c = fp32.neg(fp32.mul(a, b)) ^ rng.getrandbits(rng.randint(0, 6))
        else:
            c = random_word(rng)
        triples.append((a, b, c))
    return triples


def check_fma_random(operation, count=20000):
    misses = []
    for a, b, c in random_triples(count, 7):
        got, want = operation(a, b, c), oracle_fma(a, b, c)
        if got != want:
            misses.append(f"fma({a:#010x}, {b:#010x}, {c:#010x}) = {got:#010x}, oracle {want:#010x}")
    return misses[:5] + ([f"... {len(misses)} misses"] if len(misses) > 5 else [])


def check_cvt(operation):
    rng = random.Random(3)
    values = [0, 1, -1, 2**24 + 1, 2**24 + 3, -(2**25 + 2), 2**47 - 1, -(2**47), 2**47 - 2**23, 2**47 - 2**23 - 1]
    values += [rng.randint(-(2**47), 2**47 - 1) >> rng.randint(0, 46) for _ in range(5000)]
    misses = []
    for value in values:
        want = ZERO if value == 0 else int(np.float32(float(value)).view(np.uint32))
        if operation(value) != want:
            misses.append(f"cvt({value}) = {operation(value):#010x}, expected {want:#010x}")
    return misses[:5]


def cvt_truncating(value):
    """Wrong on purpose: drops the bits below the 24 kept."""
    shift = max(abs(value).bit_length() - 24, 0)
    magnitude = (abs(value) >> shift) << shift
    return ZERO if value == 0 else fp32.round_exact(1 if value < 0 else 0, magnitude, 0)


def check_rsqrt(operation):
    rng = random.Random(5)
    misses = []
    # Below 2**-125 the half flushes, and from 2**126 up the square of the estimate does.
    words = [W(1.0), W(4.0), W(2.0), W(2.0**-125), W(2.0**126 * (1 - 2.0**-24))]
    words += [(rng.randint(2, 252) << 23) | rng.getrandbits(23) for _ in range(3000)]
    for word in words:
        try:
            y = operation(word)
        except NotImplementedError as error:
            return [f"rsqrt not available: {error}"]
        value = fp32.to_float(word)
        error = abs(fp32.to_float(y) * np.sqrt(np.float64(value)) - 1.0)
        if not error < 2.0**-21:
            misses.append(f"rsqrt({word:#010x}) = {y:#010x}, relative error {error:.3g}")
    return misses[:5]


def rsqrt_single_step(word):
    """Wrong on purpose: one Newton step only."""
    h = fp32.mul(word, fp32.HALF)
    y = fp32.seed(word)
    t = fp32.fma(fp32.neg(h), fp32.mul(y, y), fp32.THREE_HALVES)
    return fp32.mul(y, t)


def check_seed_table(table):
    """The table must equal the one in the RTL seed module, entry for entry."""
    source = Path(__file__).resolve().parent.parent / "rtl" / "elorn_rsqrt_seed.sv"
    found = dict((int(index), int(value, 16)) for index, value in
                 re.findall(r"7'd(\d+): table_fraction = 7'h([0-9A-Fa-f]+);", source.read_text()))
    if sorted(found) != list(range(128)):
        return [f"{source.name} holds {len(found)} table entries, expected 128"]
    misses = [f"entry {index}: model {table[index] & 0x7F:#04x}, RTL {found[index]:#04x}"
              for index in range(128) if table[index] & 0x7F != found[index]]
    for index, entry in enumerate(table):
        m = (1 + (index % 64 + 0.5) / 64) * 2 ** (index // 64)
        if not 128 <= entry <= 255 or abs(entry * np.sqrt(m) / 256 - 1) > 2.0**-8:
            misses.append(f"entry {index} = {entry} is not 256/sqrt({m}) to 8 bits")
    return misses[:5]


def truncated_seed_table():
    """Wrong on purpose: entries rounded down."""
    return [int(256 / np.sqrt((1 + (i % 64 + 0.5) / 64) * 2 ** (i // 64))) for i in range(128)]


# Lane

# x, prev, next, K=7 terms worked out by hand from the rounding and saturation rules
TERMS = [
    ((-2048, -2048, 2047), [1024, -2048, 2047, -2047, 2047, -2047, 2046]),
    ((2047, 2047, -2048), [1024, 2047, 2046, 2045, -2047, -2046, 2044]),
    ((-2048, 2047, -2048), [1024, -2048, 2047, -2047, -2047, 2047, 2046]),
    ((0, -2048, 2047), [1024, 0, 0, 0, 2047, 0, 0]),
    ((-1, 0, -1), [1024, -1, 0, 0, 0, 0, 0]),
    ((1024, 0, 3), [1024, 1024, 512, 256, 2, 1, 128]),
    ((-1448, 100, -101), [1024, -1448, 1024, -724, -100, 71, 512]),
]


def check_terms(operation):
    return [f"terms{inputs} = {operation(*inputs, 7)}, expected {want}"
            for inputs, want in TERMS if operation(*inputs, 7) != want]


def terms_unsaturated(x, prev, nxt, K):
    """Wrong on purpose: the terms wrap in 12 bits instead of saturating."""
    def wrap12(value):
        return lane.wrap(value, 12)
    square = wrap12(lane.rnd(x * x, 11))
    d = wrap12(lane.rnd(nxt - prev, 1))
    return [1024, x, square, wrap12(lane.rnd(square * x, 11)), d,
            wrap12(lane.rnd(d * x, 11)), wrap12(lane.rnd(square * square, 11))][:K]


def random_rows(count, seed, gaps):
    rng = random.Random(seed)
    rows = []
    for n in range(count):
        group, phase = divmod(n, 4)
        enable = 0 if group in gaps and 1 <= phase <= 2 else 1
        rows.append((enable,) + tuple(rng.choice([rng.randint(-2048, 2047), -2048, 2047]) for _ in range(4)))
    return rows


def check_banks(banks_class, K=6):
    rows = random_rows(4 * 63, 11, gaps={7, 8, 30, 60, 61})
    blocks = [20, 15, 24, 2]
    misses = []
    for wrap_prev, wrap_next in ((0, 0), (1, 0), (0, 1)):
        saved = lane.Banks
        lane.Banks = banks_class
        try:
            got = lane.run_rows(rows, K, wrap_prev, wrap_next, 1, blocks)
        finally:
            lane.Banks = saved
        first = 1
        for block, length in enumerate(blocks):
            want = lane.direct_banks(rows, K, wrap_prev, wrap_next, first, length)
            if got[block] != want:
                misses.append(f"straps {wrap_prev}{wrap_next} block {block}: banks differ from the direct sum")
            first += length
    return misses


class BanksWithoutReplace(lane.Banks):
    """Wrong on purpose: a new block adds to what the set held."""

    def swap(self):
        result = super().swap()
        self.replace = False
        return result


# Memory maps

def check_memory_fit(figures_of):
    misses = []
    for K in (5, 6, 7):
        misses += memory_map.fit_problems(K, figures_of(K))
        if not memory_map.unique_addresses(K):
            misses.append(f"K={K}: two values share a memory location")
    return misses


def figures_with_square_inner(K):
    """Wrong on purpose: the earlier layout with the full K x K matrix S in the work memory."""
    figures = memory_map.sizes(K)
    figures["work_words"] = 4 * K + (solver.nbank(K) + 1) // 2 + (K * K + 1) // 2
    return figures


# Solver

def synthetic_banks(K, samples, seed):
    rng = random.Random(seed)
    truth = [[rng.uniform(-0.01, 0.01) for _ in range(K)] for _ in range(solver.LANES)]
    banks = []
    for lane_index in range(solver.LANES):
        total = [0] * solver.nbank(K)
        for n in range(samples):
            x = rng.randint(-1800, 1800)
            phi = lane.terms(x, rng.randint(-1800, 1800), rng.randint(-1800, 1800), K)
            residual = round(sum(p * c for p, c in zip(phi, truth[lane_index])) + rng.gauss(0, 1))
            for index, value in enumerate(lane.products(phi, residual)):
                total[index] += value
        banks.append(total)
    return banks


def check_solver(update, K=6, p_init=2.0**-20, samples=600, tolerance=1e-3):
    model = solver.Solver(K)
    model.initialize(W(p_init))
    reference = solver.Reference(K, p_init)
    for slot, seed in ((0, 1), (1, 2)):
        banks = synthetic_banks(K, samples, seed)
        applied = np.array([fp32.to_float(word) for word in model.slots[slot]])
        model.run_pass(banks, slot, W(1.0), W(16.0), update)
        reference.run_pass(banks, applied, 1.0, 16.0)
        model.release(1 - slot)

    misses = []
    c_error = np.max(np.abs(model.c_floats() - reference.c)) / np.max(np.abs(reference.c))
    p_error = np.max(np.abs(model.p_floats() - reference.P)) / np.max(np.abs(reference.P))
    if not c_error < tolerance:
        misses.append(f"K={K}: coefficients differ from the float64 reference by {c_error:.3g} of their largest")
    if not p_error < tolerance:
        misses.append(f"K={K}: P differs from the float64 reference by {p_error:.3g} of its largest")
    return misses


def check_idle_leak(leak_rule):
    """Design review case 2: with idle input, LEAK = (1 - lambda) / P_INIT holds P at P_INIT."""
    K = scenario.package_k()
    p_init, forget_inv = 2.0**-20, 1.0 + 2.0**-4
    leak = (1.0 - 1.0 / forget_inv) / p_init if leak_rule else 0.0
    model = solver.Solver(K)
    model.initialize(W(p_init))
    idle = [[0] * solver.nbank(K) for _ in range(solver.LANES)]
    for _ in range(12):
        model.run_pass(idle, 0, W(forget_inv), W(leak))
    largest = max(fp32.to_float(model.p(i, i)) for i in range(model.N))
    if not largest <= p_init * (1 + 2.0**-12):
        return [f"largest diagonal of P after 12 idle passes is {largest / p_init:.6g} P_INIT"]
    return []


# Closed loop

class StreamWithoutWrap(scenario.Stream):
    """Wrong on purpose: lane 0 and lane 7 take the neighbour of the same index."""

    def neighbours(self, i, n):
        return self.samples[(i - 1) % solver.LANES][n], self.samples[(i + 1) % solver.LANES][n]


def check_stream_banks(stream):
    """The periodic shortcut must equal group-by-group lane sums, across the period end."""
    reference = STREAM[0]
    applied = [reference.truth[i][k] / 2 for i in range(solver.LANES) for k in range(reference.K)]
    start, length = scenario.PERIOD - 96, 320
    got = stream.block_banks(start, length, applied)

    misses = []
    samples = reference.samples
    for i in range(solver.LANES):
        banks = lane.Banks(reference.K)
        banks.swap()
        for first in range(start, start + length, 4):
            group = []
            for n in range(first, first + 4):
                at = n % scenario.PERIOD
                prev = samples[i - 1][at] if i else samples[7][(n - 1) % scenario.PERIOD]
                nxt = samples[i + 1][at] if i < 7 else samples[0][(n + 1) % scenario.PERIOD]
                group.append((samples[i][at], prev, nxt, reference.residual(i, n, applied)))
            banks.add(lane.group_sum(group, reference.K))
        if got[i] != banks.swap():
            misses.append(f"lane {i}: periodic bank sums differ from the lane model")
    return misses


STREAM = []


def stream(kind=scenario.Stream):
    if not STREAM:
        STREAM.append(scenario.Stream(scenario.package_k()))
    return STREAM[0] if kind is scenario.Stream else kind(scenario.package_k())


def check_convergence(update):
    """Design review O1: the loop settles within the tolerance of c*, the old update does not."""
    source = stream()
    words = [fp32.from_float(value) for value in (scenario.P_INIT, scenario.FORGET_INV, scenario.LEAK)]
    lengths = scenario.block_lengths(8192, scenario.COEF_LATENCY, source.K, 4)

    # then blocks stretched by deferred swaps, of lengths that only the RTL's pass time sets
    rng = random.Random(4)
    lengths += [4 * rng.randint(15000, 40000) for _ in range(3)]
    bursts, _ = scenario.closed_loop(source, lengths, *words, update=update)
    misses = []
    for index in range(scenario.FIRST_HELD_BURST, len(bursts)):
        misses += [f"burst {index}: {miss}" for miss in scenario.convergence_misses(source, bursts[index], scenario.TOLERANCE)]
    return misses[:8]


def check_cases_current(folder):
    """Committed cases must be what the model writes now."""
    with tempfile.TemporaryDirectory() as fresh:
        fresh = Path(fresh)
        K = scenario.package_k()
        scenario.write_lane_cases(K, fresh)
        scenario.write_top_cases(K, folder=fresh)
        misses = []
        for path in sorted(fresh.iterdir()):
            old = folder / path.name
            if not old.exists() or old.read_bytes() != path.read_bytes():
                misses.append(f"{old} differs from what {scenario.COMMAND} writes now")
        return misses


def check_corrupted_cases():
    """The same comparison against a copy of the cases with one digit changed."""
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        for path in scenario.CASES.glob("*.hex"):
            shutil.copy(path, folder / path.name)
        bursts = folder / "top_bursts.hex"
        lines = bursts.read_text().splitlines()
        lines[-1] = lines[-1][:-1] + ("0" if lines[-1][-1] != "0" else "1")
        bursts.write_text("\n".join(lines) + "\n")
        return check_cases_current(folder)


CHECKS = [
    ("fma special values", lambda: check_fma_special(fma), lambda: check_fma_special(fma_double_rounding)),
    ("fma random against exact rounding", lambda: check_fma_random(fma),
     lambda: check_fma_random(fma_truncating, 2000)),
    ("cvt of 48-bit banks", lambda: check_cvt(cvt), lambda: check_cvt(cvt_truncating)),
    ("rsqrt seed table against the RTL", lambda: check_seed_table(fp32.SEED_TABLE),
     lambda: check_seed_table(truncated_seed_table())),
    ("rsqrt accuracy", lambda: check_rsqrt(fp32.rsqrt), lambda: check_rsqrt(rsqrt_single_step)),
    ("lane terms at full scale", lambda: check_terms(lane.terms), lambda: check_terms(terms_unsaturated)),
    ("lane banks against direct sums", lambda: check_banks(lane.Banks), lambda: check_banks(BanksWithoutReplace)),
    ("memory maps at K = 5, 6, 7", lambda: check_memory_fit(memory_map.sizes),
     lambda: check_memory_fit(figures_with_square_inner)),
    ("FP32 pass against float64 at K = 5, 6, 7", lambda: sum((check_solver("correct", K) for K in (5, 6, 7)), []),
     lambda: check_solver("old")),
    ("P_INIT at most 2^-8 / BLOCK_LEN", lambda: check_solver("correct", p_init=2.0**-14, samples=256, tolerance=0.02),
     lambda: check_solver("correct", p_init=1.0, samples=256, tolerance=0.02)),
    ("idle input with LEAK = (1 - lambda) / P_INIT", lambda: check_idle_leak(True), lambda: check_idle_leak(False)),
    ("periodic stream sums against the lane model", lambda: check_stream_banks(stream()),
     lambda: check_stream_banks(stream(StreamWithoutWrap))),
    ("closed loop converges to c* (O1)", lambda: check_convergence("correct"), lambda: check_convergence("old")),
    ("committed cases are current", lambda: check_cases_current(scenario.CASES),
     check_corrupted_cases),
]


def guarded(check):
    try:
        return check()
    except Exception as error:
        return [f"raised {type(error).__name__}: {error}"]


def main(names=None):
    passed = failed = 0
    for name, good, wrong in CHECKS:
        if names and not any(part in name for part in names):
            continue
        misses = guarded(good)
        caught = guarded(wrong)
        if misses:
            failed += 1
            print(f"FAIL {name}")
            for line in misses:
                print(f"  {line}")
        elif not caught:
            failed += 1
            print(f"FAIL {name}: the deliberately wrong input was not caught")
        else:
            passed += 1
            print(f"ok   {name} (wrong input caught: {caught[0]})")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
