"""Exact integer reference of the solver's FMA, int48 conversion and inverse square root seed."""

from math import isqrt

CANONICAL_NAN = 0x7FC00000
POSITIVE_INF = 0x7F800000


def unpack(word):
    return (word >> 31) & 1, (word >> 23) & 0xFF, word & 0x7FFFFF


def round_pack(integer, scale):
    """FP32 word of integer * 2**scale, one rounding to nearest even, flush below 2**-126 after rounding."""
    if integer == 0:
        return 0
    sign = 1 if integer < 0 else 0
    magnitude = abs(integer)
    drop = magnitude.bit_length() - 24
    if drop > 0:
        kept = magnitude >> drop
        remainder = magnitude - (kept << drop)
        half = 1 << (drop - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            drop += 1
    else:
        kept = magnitude << -drop
    exponent = scale + drop + 23 + 127
    if exponent <= 0:
        return 0
    if exponent >= 255:
        return (sign << 31) | POSITIVE_INF
    return (sign << 31) | (exponent << 23) | (kept & 0x7FFFFF)


def significand(exponent, fraction):
    """Integer significand with the value significand * 2**(exponent - 150); subnormals read as zero."""
    return 0 if exponent == 0 else (1 << 23) | fraction


def fma(a, b, c):
    sign_a, exp_a, frac_a = unpack(a)
    sign_b, exp_b, frac_b = unpack(b)
    sign_c, exp_c, frac_c = unpack(c)
    nan = any(e == 255 and f != 0 for e, f in ((exp_a, frac_a), (exp_b, frac_b), (exp_c, frac_c)))
    inf_a = exp_a == 255 and frac_a == 0
    inf_b = exp_b == 255 and frac_b == 0
    inf_c = exp_c == 255 and frac_c == 0
    sign_product = sign_a ^ sign_b

    # specials
    if nan or (inf_a and exp_b == 0) or (inf_b and exp_a == 0):
        return CANONICAL_NAN
    if inf_a or inf_b:
        if inf_c and sign_c != sign_product:
            return CANONICAL_NAN
        return (sign_product << 31) | POSITIVE_INF
    if inf_c:
        return (sign_c << 31) | POSITIVE_INF

    # exact sum on a common scale
    product = significand(exp_a, frac_a) * significand(exp_b, frac_b)
    addend = significand(exp_c, frac_c)
    if sign_product:
        product = -product
    if sign_c:
        addend = -addend
    scale_product = exp_a + exp_b - 300
    scale_addend = exp_c - 150
    scale = min(scale_product, scale_addend)
    total = (product << (scale_product - scale)) + (addend << (scale_addend - scale))
    return round_pack(total, scale)


def int48_to_fp32(value):
    value &= (1 << 48) - 1
    if value >> 47:
        value -= 1 << 48
    return round_pack(value, 0)


def rsqrt_seed(a):
    """Seed for any encoding. The sign is ignored, and the parity is that of the unbiased exponent."""
    exponent = (a >> 23) & 0xFF
    parity = 1 - (exponent & 1)
    fraction = (a >> 17) & 63

    # nearest integer to 256 / sqrt(x), x = (129 + 2 * fraction) * 2**parity / 128
    divisor = (129 + 2 * fraction) << parity
    twice = isqrt((1 << 25) // divisor)
    entry = (twice + 1) // 2
    assert 128 <= entry <= 255

    seed_exponent = (379 - exponent + parity) // 2
    return (seed_exponent << 23) | ((entry & 0x7F) << 16)
