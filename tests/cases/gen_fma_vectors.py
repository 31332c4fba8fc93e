#!/usr/bin/env python3
"""Write fma_vectors.hex, the binary64 fused multiply-add vectors of vpu_fma.

Every expected result comes from exact integer arithmetic: a*b + c is formed
as an integer multiple of 2**-2150 and rounded once. Each vector line holds
a, b, c, the rounding mode, the expected result and the expected flags
{invalid, divide_by_zero, overflow, underflow, inexact}, in hexadecimal.
The first data word is the number of vectors.
"""

import argparse
import random
import struct

RNE, RTZ, RDN, RUP = 0, 1, 2, 3
MODES = (RNE, RTZ, RDN, RUP)

FLAG_INVALID = 0x10
FLAG_OVERFLOW = 0x04
FLAG_UNDERFLOW = 0x02
FLAG_INEXACT = 0x01

CANONICAL_NAN = 0x7FF8000000000000
FRACTION_MASK = (1 << 52) - 1
SCALE = 2150


def pack(sign, exponent, fraction):
    return (sign << 63) | (exponent << 52) | fraction


def from_float(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def unpack(bits):
    return bits >> 63, (bits >> 52) & 0x7FF, bits & FRACTION_MASK


def is_nan(bits):
    _, exponent, fraction = unpack(bits)
    return exponent == 0x7FF and fraction != 0


def is_signalling(bits):
    return is_nan(bits) and not (bits >> 51) & 1


def is_inf(bits):
    _, exponent, fraction = unpack(bits)
    return exponent == 0x7FF and fraction == 0


def is_zero(bits):
    return bits & ~(1 << 63) == 0


def scaled(bits):
    """Signed integer value of a finite operand in units of 2**-1075."""
    sign, exponent, fraction = unpack(bits)
    mantissa = fraction | (1 << 52) if exponent else fraction
    value = mantissa << max(exponent, 1)
    return -value if sign else value


def round_up(mode, sign, odd, remainder, half):
    if remainder == 0 or mode == RTZ:
        return False
    if mode == RNE:
        return remainder > half or (remainder == half and odd)
    if mode == RDN:
        return sign == 1
    return sign == 0


def round_pack(sign, magnitude, mode):
    """Round magnitude * 2**-SCALE to binary64; return (bits, flags)."""
    top = magnitude.bit_length() - 1 - SCALE
    lsb = max(top - 52, -1074)
    shift = lsb + SCALE
    quotient = magnitude >> shift
    remainder = magnitude - (quotient << shift)
    half = 1 << (shift - 1)
    inexact = remainder != 0
    if round_up(mode, sign, quotient & 1, remainder, half):
        quotient += 1
    if quotient >> 53:
        quotient >>= 1
        lsb += 1
    exponent = lsb + 1075 if quotient >> 52 else 0

    # tininess after rounding, with the exponent range unbounded
    tiny = False
    if top < -1022:
        unbounded_shift = top - 52 + SCALE
        carried = False
        if unbounded_shift > 0:
            unbounded = magnitude >> unbounded_shift
            unbounded_remainder = magnitude - (unbounded << unbounded_shift)
            unbounded_half = 1 << (unbounded_shift - 1)
            if round_up(mode, sign, unbounded & 1, unbounded_remainder, unbounded_half):
                carried = (unbounded + 1) >> 53 == 1
        tiny = not (top == -1023 and carried)

    if exponent >= 0x7FF:
        to_infinity = mode == RNE or (mode == RDN and sign) or (mode == RUP and not sign)
        bits = pack(sign, 0x7FF, 0) if to_infinity else pack(sign, 0x7FE, FRACTION_MASK)
        return bits, FLAG_OVERFLOW | FLAG_INEXACT
    flags = FLAG_INEXACT if inexact else 0
    if tiny and inexact:
        flags |= FLAG_UNDERFLOW
    return pack(sign, exponent, quotient & FRACTION_MASK), flags


def fma(a, b, c, mode):
    """Reference result and flags of round(a*b + c)."""
    product_sign = (a ^ b) >> 63
    addend_sign = c >> 63
    signalling = is_signalling(a) or is_signalling(b) or is_signalling(c)
    product_invalid = (is_inf(a) and is_zero(b)) or (is_zero(a) and is_inf(b))
    product_inf = (is_inf(a) and not is_nan(b) and not is_zero(b)) or (is_inf(b) and not is_nan(a) and not is_zero(a))
    sum_invalid = product_inf and is_inf(c) and product_sign != addend_sign
    invalid = signalling or product_invalid or sum_invalid
    if invalid or is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN, FLAG_INVALID if invalid else 0
    if product_inf:
        return pack(product_sign, 0x7FF, 0), 0
    if is_inf(c):
        return pack(addend_sign, 0x7FF, 0), 0

    total = scaled(a) * scaled(b) + (scaled(c) << 1075)
    if total == 0:
        if product_sign == addend_sign:
            sign = product_sign
        else:
            sign = 1 if mode == RDN else 0
        return pack(sign, 0, 0), 0
    sign = 1 if total < 0 else 0
    return round_pack(sign, abs(total), mode)


class Vectors:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.groups = []

    def group(self, name):
        self.groups.append((name, []))

    def add(self, a, b, c, mode=None):
        modes = MODES if mode is None else (mode,)
        for each in modes:
            self.groups[-1][1].append((a, b, c, each))

    def count(self):
        return sum(len(cases) for _, cases in self.groups)

    # operand makers
    def normal(self, low=1, high=0x7FE, sign=None):
        sign = self.random.getrandbits(1) if sign is None else sign
        return pack(sign, self.random.randint(low, high), self.random.getrandbits(52))

    def subnormal(self, sign=None):
        sign = self.random.getrandbits(1) if sign is None else sign
        width = self.random.randint(1, 52)
        return pack(sign, 0, self.random.getrandbits(width) | (1 << (width - 1)))

    def anything(self):
        return self.random.getrandbits(64)

    def mode(self):
        return self.random.choice(MODES)


ONE = from_float(1.0)
TWO = from_float(2.0)
HALF = from_float(0.5)
MAX_FINITE = pack(0, 0x7FE, FRACTION_MASK)
MIN_NORMAL = pack(0, 1, 0)
MAX_SUBNORMAL = pack(0, 0, FRACTION_MASK)
MIN_SUBNORMAL = pack(0, 0, 1)
POSITIVE_INF = pack(0, 0x7FF, 0)
NEGATIVE_INF = pack(1, 0x7FF, 0)
POSITIVE_ZERO = 0
NEGATIVE_ZERO = 1 << 63


def negate(bits):
    return bits ^ (1 << 63)


def power_of_two(exponent, sign=0):
    """Exact binary64 of +-2**exponent for -1074 <= exponent <= 1023."""
    if exponent >= -1022:
        return pack(sign, exponent + 1023, 0)
    return pack(sign, 0, 1 << (exponent + 1074))


def integer_scaled(mantissa, exponent, sign=0):
    """Exact binary64 of mantissa * 2**exponent for a mantissa below 2**53."""
    while mantissa and mantissa < (1 << 52) and exponent + 52 > -1022:
        mantissa <<= 1
        exponent -= 1
    if mantissa >> 52:
        return pack(sign, exponent + 1075, mantissa & FRACTION_MASK)
    assert exponent == -1074
    return pack(sign, 0, mantissa)


def build(vectors):
    draw = vectors.random

    vectors.group("signed zeros and exact cancellation")
    for a_sign in (0, 1):
        for b_sign in (0, 1):
            for c_sign in (0, 1):
                vectors.add(pack(a_sign, 0, 0), pack(b_sign, 0x3FF, 0), pack(c_sign, 0, 0))
                vectors.add(pack(a_sign, 0x400, 0x8000000000000), pack(b_sign, 0, 0), pack(c_sign, 0, 0))
                vectors.add(pack(a_sign, 0, 0), pack(b_sign, 0, 0), pack(c_sign, 0, 0))
                vectors.add(pack(a_sign, 0, 0), vectors.subnormal(b_sign), pack(c_sign, 0, 0))
    for _ in range(12):
        x = draw.randint(1, 1 << 26)
        y = draw.randint(1, 1 << 26)
        scale = draw.randint(-300, 300)
        a = integer_scaled(x, scale, draw.getrandbits(1))
        b = integer_scaled(y, -scale, draw.getrandbits(1))
        product = integer_scaled(x * y, 0, (a ^ b) >> 63)
        vectors.add(a, b, negate(product))
    vectors.add(ONE, ONE, from_float(-1.0))
    vectors.add(from_float(-1.0), ONE, ONE)
    vectors.add(MIN_SUBNORMAL, ONE, negate(MIN_SUBNORMAL))
    vectors.add(MAX_FINITE, ONE, negate(MAX_FINITE))
    vectors.add(power_of_two(-537), power_of_two(-537), negate(MIN_SUBNORMAL))

    vectors.group("zero product with a nonzero addend")
    for _ in range(16):
        zero = pack(draw.getrandbits(1), 0, 0)
        other = draw.choice([vectors.normal(), vectors.subnormal()])
        addend = draw.choice([vectors.normal(), vectors.subnormal(), MIN_SUBNORMAL, MAX_FINITE])
        vectors.add(zero, other, addend, vectors.mode())
        vectors.add(other, zero, addend, vectors.mode())

    vectors.group("plain multiply, addend a zero of the product sign")
    for _ in range(150):
        a = draw.choice([vectors.normal(), vectors.normal(400, 1600), vectors.subnormal()])
        b = draw.choice([vectors.normal(), vectors.normal(400, 1600), vectors.subnormal()])
        vectors.add(a, b, ((a ^ b) >> 63) << 63, vectors.mode())
    for mode in MODES:
        vectors.add(ONE, ONE, POSITIVE_ZERO, mode)
        vectors.add(negate(ONE), ONE, NEGATIVE_ZERO, mode)

    vectors.group("plain add, multiplier one")
    for _ in range(150):
        a = draw.choice([vectors.normal(), vectors.subnormal(), vectors.normal(1000, 1100)])
        if draw.random() < 0.5:
            c = vectors.normal(max(1, ((a >> 52) & 0x7FF) - 60), min(0x7FE, ((a >> 52) & 0x7FF) + 60))
        else:
            c = draw.choice([vectors.normal(), vectors.subnormal()])
        vectors.add(a, ONE, c, vectors.mode())
    for _ in range(8):
        a = vectors.normal()
        vectors.add(a, ONE, negate(a))

    vectors.group("quiet and signalling nans in each operand")
    quiet = [CANONICAL_NAN, pack(1, 0x7FF, (1 << 51) | 0x12345), pack(0, 0x7FF, FRACTION_MASK)]
    signalling = [pack(0, 0x7FF, 1), pack(1, 0x7FF, 0x4000000000000), pack(0, 0x7FF, 0x7FFFFFFFFFFFF)]
    ordinary = [ONE, vectors.normal(), vectors.subnormal(), POSITIVE_ZERO, NEGATIVE_INF, POSITIVE_INF]
    for nan in quiet + signalling:
        for other in ordinary:
            vectors.add(nan, other, ONE, vectors.mode())
            vectors.add(other, nan, ONE, vectors.mode())
            vectors.add(other, ONE, nan, vectors.mode())
            vectors.add(nan, other, other, vectors.mode())
    for first in quiet + signalling:
        for second in quiet + signalling:
            vectors.add(first, second, ONE, vectors.mode())
            vectors.add(ONE, first, second, vectors.mode())
            vectors.add(first, ONE, second, vectors.mode())

    vectors.group("infinities and inf*0")
    finite = [ONE, vectors.normal(), vectors.subnormal(), MAX_FINITE, POSITIVE_ZERO, NEGATIVE_ZERO]
    for inf in (POSITIVE_INF, NEGATIVE_INF):
        for other in finite:
            for c in finite[:3] + [POSITIVE_INF, NEGATIVE_INF, CANONICAL_NAN, signalling[0]]:
                vectors.add(inf, other, c, vectors.mode())
                vectors.add(other, inf, c, vectors.mode())
        for c in (POSITIVE_INF, NEGATIVE_INF):
            vectors.add(inf, inf, c)
            vectors.add(inf, negate(inf), c)
    for c in finite:
        vectors.add(vectors.normal(), vectors.normal(), negate(POSITIVE_INF) if c >> 63 else POSITIVE_INF)
    # a nan multiplicand makes no infinite product, so no inf - inf
    for nan in quiet[:2]:
        for inf in (POSITIVE_INF, NEGATIVE_INF):
            for c in (POSITIVE_INF, NEGATIVE_INF):
                vectors.add(inf, nan, c, vectors.mode())
                vectors.add(nan, inf, c, vectors.mode())
    for zero in (POSITIVE_ZERO, NEGATIVE_ZERO):
        for c in (ONE, CANONICAL_NAN, quiet[1], POSITIVE_INF, NEGATIVE_INF, POSITIVE_ZERO):
            vectors.add(POSITIVE_INF, zero, c)
            vectors.add(zero, NEGATIVE_INF, c)

    vectors.group("overflow in each mode and sign")
    half_ulp = power_of_two(970)
    quarter_ulp = power_of_two(969)
    for sign in (0, 1):
        big = pack(sign, 0x7FE, FRACTION_MASK)
        vectors.add(big, TWO, pack(sign, 0, 0))
        vectors.add(big, big, POSITIVE_ZERO)
        vectors.add(big, ONE, pack(sign, 0x7FE, FRACTION_MASK))
        vectors.add(big, ONE, half_ulp | (sign << 63))
        vectors.add(big, ONE, quarter_ulp | (sign << 63))
        vectors.add(big, ONE, pack(sign, 0x3CB, 1))
        vectors.add(big, ONE, pack(sign, 0x3CB, 0xFFFFFFFFFFFFF))
        vectors.add(pack(sign, 0x7FE, 0), TWO, pack(1 - sign, 0x7FD, 0))
        vectors.add(pack(sign, 0x600, 0x123456789), pack(0, 0x600, 0xFFFFF), ONE)
        vectors.add(pack(sign, 0x5FF, 0), pack(0, 0x5FF, 0), pack(sign, 0, 0))
        vectors.add(pack(sign, 0x5FF, 0), pack(0, 0x400, 0), pack(1 - sign, 0x7FE, FRACTION_MASK))
    for _ in range(40):
        vectors.add(vectors.normal(1500, 0x7FE), vectors.normal(1500, 0x7FE), vectors.normal(1900, 0x7FE), vectors.mode())

    vectors.group("subnormal inputs")
    for _ in range(250):
        a = vectors.subnormal()
        b = draw.choice([vectors.normal(), vectors.normal(1900, 0x7FE), vectors.normal(1000, 1100), vectors.subnormal()])
        c = draw.choice([vectors.normal(), vectors.subnormal(), vectors.normal(1, 60), pack(draw.getrandbits(1), 0, 0)])
        if draw.random() < 0.5:
            a, b = b, a
        vectors.add(a, b, c, vectors.mode())
    # a tiny subnormal times a huge number, with the addend at the product's last bits
    for _ in range(60):
        a = pack(draw.getrandbits(1), 0, draw.randint(1, 15))
        b = vectors.normal(1800, 0x7FE)
        product = scaled(a) * scaled(b)
        top = abs(product).bit_length() - 1 - SCALE
        c_exponent = top - 52 + draw.randint(-6, 2)
        c = pack(draw.getrandbits(1), c_exponent + 1023, draw.getrandbits(52))
        if draw.random() < 0.5:
            a, b = b, a
        vectors.add(a, b, c, vectors.mode())
    for _ in range(40):
        vectors.add(vectors.subnormal(), ONE, vectors.subnormal(), vectors.mode())

    vectors.group("subnormal results and the tininess boundary")
    boundary = (1 << 53) - 1
    for sign in (0, 1):
        # c + a*b lands just below or on the smallest normal number
        for addend in (MAX_SUBNORMAL, MIN_NORMAL, pack(0, 0, FRACTION_MASK - 1)):
            # steps of 2**-1076 and of 2**-1080, the finer ones around the
            # midpoints of the subnormal and of the unbounded precision
            steps = [(numerator, -538) for numerator in (1, 2, 3, 4, 5, 7)]
            steps += [(numerator, -540) for numerator in (15, 16, 17, 31, 32, 33, 47, 48, 49, 63, 64, 65)]
            for numerator, half_exponent in steps:
                for product_sign in (0, 1):
                    a = integer_scaled(numerator, half_exponent, product_sign)
                    b = power_of_two(half_exponent)
                    vectors.add(a, b, addend | (sign << 63))
                    vectors.add(a, b, (addend | (sign << 63)) ^ (product_sign << 63))
        # products alone near 2**-1022, with all-ones significands
        for offset in range(-2, 3):
            a = integer_scaled(boundary, -1052 + offset, sign)
            b = power_of_two(-23 - offset)
            vectors.add(a, b, pack(sign, 0, 0))
            for tail in (1, 2, 3, (1 << 52) - 1):
                b_tail = pack(0, ((b >> 52) & 0x7FF), tail)
                vectors.add(a, b_tail, pack(sign, 0, 0))
                vectors.add(a, negate(b_tail), pack(1 - sign, 0, 0))
        for numerator in (1, 2, 3, 5, boundary):
            vectors.add(integer_scaled(numerator, -1074, sign), HALF, pack(sign, 0, 0))
            vectors.add(integer_scaled(numerator, -600, sign), power_of_two(-476), pack(sign, 0, 0))
            vectors.add(integer_scaled(numerator, -600, sign), power_of_two(-480), pack(sign, 0, 0))
    for _ in range(300):
        a = vectors.normal(200, 800)
        target = draw.randint(-1130, -1015)
        b_exponent = target - (((a >> 52) & 0x7FF) - 1023) + 1023
        if not 1 <= b_exponent <= 0x7FE:
            continue
        b = pack(draw.getrandbits(1), b_exponent, draw.getrandbits(52))
        c = draw.choice([pack((a ^ b) >> 63, 0, 0), vectors.subnormal(), pack(draw.getrandbits(1), 1, draw.getrandbits(52))])
        vectors.add(a, b, c, vectors.mode())

    vectors.group("massive cancellation")
    for _ in range(400):
        low, high = draw.choice([(100, 1900), (1, 1100), (500, 600)])
        a = vectors.normal(low, high)
        b = vectors.normal(max(1, 1023 - ((a >> 52) & 0x7FF) + 200), min(0x7FE, 1023 - ((a >> 52) & 0x7FF) + 1700))
        if draw.random() < 0.2:
            b = vectors.subnormal() if ((a >> 52) & 0x7FF) > 1100 else b
        nearest, _ = fma(a, b, POSITIVE_ZERO if not (a ^ b) >> 63 else NEGATIVE_ZERO, RNE)
        if is_inf(nearest) or is_nan(nearest) or is_zero(nearest):
            continue
        c = negate(nearest)
        step = draw.choice([0, 0, 0, 1, -1, 2, -3, 1 << draw.randint(0, 51)])
        c = (c + step) & ((1 << 64) - 1) if (c & ~(1 << 63)) + step > 0 else c
        vectors.add(a, b, c, vectors.mode())

    vectors.group("addend far above and far below the product")
    gaps = [-2000, -400, -170, -165, -163, -162, -161, -160, -110, -109, -108, -107, -106, -100,
            -60, -57, -56, -55, -54, -53, -3, -2, -1, 0, 1, 2, 3, 50, 53, 54, 55, 56, 57, 58,
            60, 105, 106, 107, 108, 110, 160, 163, 200, 1000]
    for gap in gaps:
        for _ in range(5):
            a = vectors.normal(700, 1300)
            b = vectors.normal(700, 1300)
            product_exponent = ((a >> 52) & 0x7FF) + ((b >> 52) & 0x7FF) - 1023
            c_exponent = product_exponent + gap
            if not 1 <= c_exponent <= 0x7FE:
                continue
            c = pack(draw.getrandbits(1), c_exponent, draw.choice([0, FRACTION_MASK, draw.getrandbits(52)]))
            vectors.add(a, b, c, vectors.mode())

    vectors.group("random operands across the whole range")
    for _ in range(2500):
        vectors.add(vectors.anything(), vectors.anything(), vectors.anything(), vectors.mode())
    for _ in range(1500):
        a = vectors.normal()
        b = vectors.normal(max(1, 1023 - ((a >> 52) & 0x7FF) + 1), min(0x7FE, 1023 - ((a >> 52) & 0x7FF) + 2045))
        product_exponent = ((a >> 52) & 0x7FF) + ((b >> 52) & 0x7FF) - 1023
        c_exponent = min(0x7FE, max(0, product_exponent + draw.randint(-70, 70)))
        c = pack(draw.getrandbits(1), c_exponent, draw.getrandbits(52))
        vectors.add(a, b, c, vectors.mode())

    vectors.group("random operands clustered near cancellation")
    for _ in range(2000):
        a = vectors.normal(300, 1700)
        b = vectors.normal(max(1, 1023 - ((a >> 52) & 0x7FF) + 30), min(0x7FE, 1023 - ((a >> 52) & 0x7FF) + 2000))
        product_exponent = ((a >> 52) & 0x7FF) + ((b >> 52) & 0x7FF) - 1023
        c_exponent = product_exponent + draw.randint(-2, 2)
        if not 1 <= c_exponent <= 0x7FE:
            continue
        fraction = draw.getrandbits(52)
        if draw.random() < 0.5:
            product_fraction = (fraction_of_product(a, b) + draw.randint(-(1 << 20), 1 << 20)) & FRACTION_MASK
            fraction = product_fraction
        c = pack(1 - ((a ^ b) >> 63), c_exponent, fraction)
        vectors.add(a, b, c, vectors.mode())

    vectors.group("random with subnormal and special operands mixed in")
    pool = [POSITIVE_ZERO, NEGATIVE_ZERO, POSITIVE_INF, NEGATIVE_INF, CANONICAL_NAN, signalling[0],
            ONE, MAX_FINITE, MIN_NORMAL, MAX_SUBNORMAL, MIN_SUBNORMAL]
    for _ in range(800):
        operands = []
        for _ in range(3):
            pick = draw.random()
            if pick < 0.3:
                operands.append(vectors.subnormal())
            elif pick < 0.45:
                operands.append(draw.choice(pool) ^ (draw.getrandbits(1) << 63))
            else:
                operands.append(vectors.normal())
        vectors.add(*operands, vectors.mode())


def fraction_of_product(a, b):
    """Fraction bits of a*b rounded to nearest, for clustering addends."""
    bits, _ = fma(a, b, POSITIVE_ZERO, RNE)
    return bits & FRACTION_MASK


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=2718)
    parser.add_argument("--output", default="tests/cases/fma_vectors.hex")
    options = parser.parse_args()

    vectors = Vectors(options.seed)
    build(vectors)
    with open(options.output, "w") as out:
        out.write(f"// generated by tests/cases/gen_fma_vectors.py --seed {options.seed}; do not edit\n")
        out.write("// a b c rm result flags\n")
        out.write(f"{vectors.count():x}\n")
        for name, cases in vectors.groups:
            out.write(f"// {name}\n")
            for a, b, c, mode in cases:
                result, flags = fma(a, b, c, mode)
                out.write(f"{a:016x} {b:016x} {c:016x} {mode:x} {result:016x} {flags:02x}\n")


if __name__ == "__main__":
    main()
