#!/usr/bin/env python3
"""Write the hex vector files of the FP unit testbench."""

import argparse
import random
from pathlib import Path

from ref_fp32 import fma, int48_to_fp32, rsqrt_seed

ONE = 0x3F800000
MIN_NORMAL = 0x00800000
MAX_NORMAL = 0x7F7FFFFF
POSITIVE_INF = 0x7F800000
SIGN = 0x80000000


def word(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def random_normal(rng, low=1, high=254):
    return word(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def clamp_exponent(exponent):
    return min(254, max(1, exponent))


def special_operands(rng):
    values = [
        0, SIGN, 1, SIGN | 0x7FFFFF, 0x00400000, SIGN | 0x00012345,
        ONE, SIGN | ONE, MIN_NORMAL, SIGN | MIN_NORMAL, MAX_NORMAL, SIGN | MAX_NORMAL,
        POSITIVE_INF, SIGN | POSITIVE_INF, 0x7FC00000, 0x7F800001, 0xFFFFFFFF,
        0x3FFFFFFF, 0x40000000,
    ]
    values += [random_normal(rng) for _ in range(3)]
    return values


def fma_cases(rng, count):
    cases = []

    # every combination of zeros, subnormals, limits, Inf and NaN
    specials = special_operands(rng)
    for a in specials:
        for b in specials:
            for c in specials:
                cases.append((a, b, c))

    # raw random words, NaN and Inf included
    for _ in range(count // 8):
        cases.append((rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)))

    # addend placed at every distance from the product, both signs
    for _ in range(count // 4):
        exp_a = rng.randint(60, 190)
        exp_b = rng.randint(60, 190)
        distance = rng.randint(-90, 90)
        exp_c = clamp_exponent(exp_a + exp_b - 150 + distance)
        cases.append((word(rng.getrandbits(1), exp_a, rng.getrandbits(23)),
                      word(rng.getrandbits(1), exp_b, rng.getrandbits(23)),
                      word(rng.getrandbits(1), exp_c, rng.getrandbits(23))))

    # massive cancellation against the rounded or truncated product
    for _ in range(count // 8):
        a = random_normal(rng, 64, 190)
        b = random_normal(rng, 64, 190)
        nearest = fma(a, b, 0)
        if rng.random() < 0.5:
            c = nearest ^ SIGN
        else:
            c = (nearest ^ SIGN) & ~rng.getrandbits(rng.randint(1, 23))
        c = (c + rng.randint(-3, 3)) & 0xFFFFFFFF
        cases.append((a, b, c))

    # products that need 25 bits or fewer, so ties to even are common
    for _ in range(count // 8):
        a = word(rng.getrandbits(1), rng.randint(100, 150), rng.getrandbits(12) << 11)
        b = word(rng.getrandbits(1), rng.randint(100, 150), rng.getrandbits(11) << 12)
        choice = rng.random()
        if choice < 0.4:
            c = 0
        elif choice < 0.7:
            exp_c = clamp_exponent(((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 + rng.randint(-2, 2))
            c = word(rng.getrandbits(1), exp_c, rng.getrandbits(23))
        else:
            c = random_normal(rng)
        cases.append((a, b, c))

    # product at exactly half an ulp of the addend, or an odd number of half ulps
    for _ in range(count // 16):
        c = random_normal(rng, 30, 254)
        exp_c = (c >> 23) & 0xFF
        odd = rng.choice([1, 1, 3, 5, 7])
        shift = odd.bit_length() - 1
        a = word(rng.getrandbits(1), exp_c - 24 - shift, (odd << (23 - shift)) & 0x7FFFFF)
        cases.append((a, ONE, c))

    # overflow, near the largest finite value
    for _ in range(count // 16):
        a = random_normal(rng, 120, 254)
        b = random_normal(rng, 120, 254)
        c = rng.choice([0, MAX_NORMAL, SIGN | MAX_NORMAL, random_normal(rng, 240, 254)])
        cases.append((a, b, c))
    cases.append((MAX_NORMAL, ONE, word(0, 254 - 24, 0)))
    cases.append((MAX_NORMAL, ONE, word(0, 254 - 25, 0)))
    cases.append((MAX_NORMAL, ONE, MAX_NORMAL))
    cases.append((MAX_NORMAL, SIGN | MAX_NORMAL, MAX_NORMAL))

    # underflow, results near 2^-126
    for _ in range(count // 16):
        exp_a = rng.randint(1, 127)
        exp_b = clamp_exponent(127 - exp_a + rng.randint(-3, 3) + 1)
        a = word(rng.getrandbits(1), exp_a, rng.getrandbits(23))
        b = word(rng.getrandbits(1), exp_b, rng.getrandbits(23))
        c = rng.choice([0, MIN_NORMAL, SIGN | MIN_NORMAL, word(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))])
        cases.append((a, b, c))
    cases.append((word(0, 52, 0), word(1, 51, 0), MIN_NORMAL))
    cases.append((word(0, 52, 0), word(1, 50, 0), MIN_NORMAL))
    cases.append((word(0, 52, 0), word(1, 52, 0), MIN_NORMAL))
    cases.append((word(0, 1, 0x7FFFFF), word(0, 126, 0x7FFFFF), 0))

    # full-scale significands
    full = [0x3FFFFFFF, 0xBFFFFFFF, 0x7F7FFFFF, 0x00FFFFFF, 0x4B7FFFFF]
    for a in full:
        for b in full:
            nearest = fma(a, b, 0)
            for c in (0, nearest ^ SIGN, nearest, 0x3FFFFFFF, MIN_NORMAL):
                cases.append((a, b, c))

    # any remaining budget goes to random normals of nearby scale
    while len(cases) < count:
        a = random_normal(rng, 90, 160)
        b = random_normal(rng, 90, 160)
        c = random_normal(rng, 60, 190)
        cases.append((a, b, c))
    return cases


def cvt_cases(rng, count):
    mask = (1 << 48) - 1
    cases = [0, 1, mask, 1 << 47, (1 << 47) - 1, (1 << 47) + 1, (1 << 24) - 1, 1 << 24, (1 << 24) + 1,
             (1 << 24) + 3, (1 << 25) - 1, (1 << 48) - (1 << 24) - 1]
    for shift in range(48):
        for offset in (-1, 0, 1):
            value = (1 << shift) + offset
            cases += [value & mask, (-value) & mask]

    # 25-bit odd patterns are exact ties
    for _ in range(count // 4):
        value = (rng.getrandbits(24) << 1 | 1 | 1 << 24) << rng.randint(0, 22)
        cases.append((-value if rng.getrandbits(1) else value) & mask)

    # runs of ones that round up to the next power of two
    for _ in range(count // 8):
        length = rng.randint(24, 47)
        value = (1 << length) - 1
        if length > 25:
            value ^= rng.getrandbits(2) << rng.randint(0, length - 25)
        cases.append((-value if rng.getrandbits(1) else value) & mask)

    while len(cases) < count:
        cases.append(rng.getrandbits(48) >> rng.randint(0, 47) if rng.getrandbits(1) else rng.getrandbits(48))
        cases[-1] &= mask
        if rng.getrandbits(1):
            cases[-1] = (-cases[-1]) & mask
    return cases


def seed_cases(rng):
    cases = []
    for exponent in range(256):
        for fraction in range(64):
            for _ in range(2):
                cases.append(word(rng.getrandbits(1), exponent, fraction << 17 | rng.getrandbits(17)))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=100000)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    arguments.directory.mkdir(parents=True, exist_ok=True)

    fma_vectors = fma_cases(rng, arguments.count)
    with open(arguments.directory / "fma.hex", "w") as handle:
        for a, b, c in fma_vectors:
            handle.write(f"{a:08x}{b:08x}{c:08x}{fma(a, b, c):08x}\n")

    cvt_vectors = cvt_cases(rng, arguments.count // 4)
    with open(arguments.directory / "cvt.hex", "w") as handle:
        for value in cvt_vectors:
            handle.write(f"{value:012x}{int48_to_fp32(value):08x}\n")

    seed_vectors = seed_cases(rng)
    with open(arguments.directory / "seed.hex", "w") as handle:
        for a in seed_vectors:
            handle.write(f"{a:08x}{rsqrt_seed(a):08x}\n")

    with open(arguments.directory / "counts.hex", "w") as handle:
        for vectors in (fma_vectors, cvt_vectors, seed_vectors):
            handle.write(f"{len(vectors):08x}\n")

    print(f"fma {len(fma_vectors)}, cvt {len(cvt_vectors)}, seed {len(seed_vectors)} vectors in {arguments.directory}")


if __name__ == "__main__":
    main()
