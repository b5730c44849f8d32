"""FP32 operations of the solver, bit-exact, on 32-bit words held as Python integers."""

import math
import struct

NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
ZERO = 0x00000000
ONE = 0x3F800000
MINUS_ONE = 0xBF800000
HALF = 0x3F000000
THREE_HALVES = 0x3FC00000
SIGN = 0x80000000


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(word):
    return struct.unpack("<f", struct.pack("<I", word & 0xFFFFFFFF))[0]


def is_nan(word):
    return (word >> 23) & 0xFF == 0xFF and word & 0x7FFFFF != 0


def is_inf(word):
    return word & 0x7FFFFFFF == POS_INF


def is_positive_normal(word):
    exponent = (word >> 23) & 0xFF
    return word & SIGN == 0 and 0 < exponent < 0xFF


def decode(word):
    """Finite word as (sign, significand, exponent) with value significand * 2**exponent.

    Subnormals come back with significand 0, which is how the datapath reads them.
    """
    sign = word >> 31
    exponent = (word >> 23) & 0xFF
    if exponent == 0:
        return sign, 0, 0
    return sign, (1 << 23) | (word & 0x7FFFFF), exponent - 150


def round_exact(sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent to FP32, nearest even, flush after rounding."""
    if magnitude == 0:
        return ZERO

    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift

    biased = exponent + shift + 150
    if biased >= 0xFF:
        return NEG_INF if sign else POS_INF
    if biased <= 0:
        return ZERO
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def is_zero(word):
    return (word >> 23) & 0xFF == 0


def fma(a, b, c):
    if is_nan(a) or is_nan(b) or is_nan(c):
        return NAN

    # infinities, with subnormal operands read as zero
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return NAN
        sign = (a ^ b) >> 31
        if is_inf(c) and c >> 31 != sign:
            return NAN
        return NEG_INF if sign else POS_INF
    if is_inf(c):
        return c

    # exact sum on a common exponent
    sign_a, sig_a, exp_a = decode(a)
    sign_b, sig_b, exp_b = decode(b)
    sign_c, sig_c, exp_c = decode(c)
    exp_p = exp_a + exp_b
    base = min(exp_p, exp_c)
    product = sig_a * sig_b << (exp_p - base)
    addend = sig_c << (exp_c - base)
    total = (-product if sign_a ^ sign_b else product) + (-addend if sign_c else addend)
    return round_exact(1 if total < 0 else 0, abs(total), base)


def mul(a, b):
    return fma(a, b, ZERO)


def neg(a):
    return a ^ SIGN


def cvt(value):
    """Signed 48-bit integer to FP32."""
    assert -(1 << 47) <= value < (1 << 47)
    return round_exact(1 if value < 0 else 0, abs(value), 0)


def seed_entry(index):
    """256 / sqrt(m) rounded, m the midpoint of interval index & 63, doubled when bit 6 is set.

    With d = (129 + 2 * (index & 63)) << parity the entry is the largest n with (2n - 1)**2 * d <= 2**25.
    """
    d = (129 + 2 * (index & 63)) << (index >> 6)
    return (math.isqrt((1 << 25) // d) + 1) // 2


SEED_TABLE = [seed_entry(index) for index in range(128)]


def seed(a):
    exponent = (a >> 23) & 0xFF
    parity = 1 - (exponent & 1)
    entry = SEED_TABLE[(parity << 6) | ((a >> 17) & 0x3F)]
    return (((379 - exponent + parity) >> 1) << 23) | ((entry & 0x7F) << 16)


def rsqrt(a):
    assert is_positive_normal(a), hex(a)
    h = mul(a, HALF)
    y = seed(a)
    for _ in range(2):
        t = mul(y, y)
        t = fma(neg(h), t, THREE_HALVES)
        y = mul(y, t)
    return y
