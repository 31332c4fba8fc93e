"""Exact binary64 arithmetic on bit patterns held as integers."""

SIGN_BIT = 1 << 63
FRACTION_MASK = (1 << 52) - 1
HIDDEN_BIT = 1 << 52

QUIET_NAN = 0x7FF8000000000000
INFINITY = 0x7FF0000000000000
LARGEST = 0x7FEFFFFFFFFFFFFF
ONE = 0x3FF0000000000000

INVALID = 0x10
DIVIDE_BY_ZERO = 0x08
OVERFLOW = 0x04
UNDERFLOW = 0x02
INEXACT = 0x01

NEAREST_EVEN = 0
TOWARD_ZERO = 1
DOWN = 2
UP = 3

MIN_EXPONENT = -1022
MAX_EXPONENT = 1023
QUANTUM_FLOOR = -1074


def sign_of(x):
    return x >> 63


def negate(x):
    return x ^ SIGN_BIT


def is_nan(x):
    return (x >> 52) & 0x7FF == 0x7FF and x & FRACTION_MASK != 0


def is_signalling(x):
    return is_nan(x) and not (x >> 51) & 1


def is_infinite(x):
    return x & ~SIGN_BIT == INFINITY


def is_zero(x):
    return x & ~SIGN_BIT == 0


def unpack(x):
    """Significand and exponent of a finite pattern, value = significand * 2**exponent."""
    biased = (x >> 52) & 0x7FF
    fraction = x & FRACTION_MASK
    if biased == 0:
        return fraction, QUANTUM_FLOOR
    return fraction | HIDDEN_BIT, biased - 1075


def _round_shift(magnitude, shift, sign, rm):
    """magnitude / 2**shift rounded to an integer in mode rm, and whether it was inexact."""
    if shift <= 0:
        return magnitude << -shift, False
    kept = magnitude >> shift
    rest = magnitude - (kept << shift)
    if rest == 0:
        return kept, False
    half = 1 << (shift - 1)
    if rm == NEAREST_EVEN:
        increment = rest > half or (rest == half and kept & 1 == 1)
    elif rm == TOWARD_ZERO:
        increment = False
    elif rm == DOWN:
        increment = sign == 1
    else:
        increment = sign == 0
    return kept + increment, True


def _overflow(sign, rm):
    to_largest = (rm == TOWARD_ZERO
                  or (rm == DOWN and sign == 0)
                  or (rm == UP and sign == 1))
    magnitude = LARGEST if to_largest else INFINITY
    return (sign << 63) | magnitude, OVERFLOW | INEXACT


def round_pack(sign, magnitude, exponent, rm):
    """Round the nonzero value (-1)**sign * magnitude * 2**exponent once to binary64."""
    width = magnitude.bit_length()
    leading = width - 1 + exponent

    # tininess and overflow are judged on the rounding with unbounded exponent
    unbounded, _ = _round_shift(magnitude, width - 53, sign, rm)
    leading_rounded = leading + (unbounded >> 53)
    if leading_rounded > MAX_EXPONENT:
        return _overflow(sign, rm)
    tiny = leading_rounded < MIN_EXPONENT

    quantum = max(leading - 52, QUANTUM_FLOOR)
    significand, inexact = _round_shift(magnitude, quantum - exponent, sign, rm)
    flags = 0
    if inexact:
        flags |= INEXACT
        if tiny:
            flags |= UNDERFLOW
    if significand >> 53:
        significand >>= 1
        quantum += 1
    if significand < HIDDEN_BIT:
        return (sign << 63) | significand, flags
    biased = quantum + 1075
    return (sign << 63) | (biased << 52) | (significand - HIDDEN_BIT), flags


def _exact_zero_sign(sign_left, sign_right, rm):
    if sign_left == sign_right:
        return sign_left
    return 1 if rm == DOWN else 0


def _sum(sign_left, magnitude_left, exponent_left,
         sign_right, magnitude_right, exponent_right, rm):
    if magnitude_left == 0 and magnitude_right == 0:
        return _exact_zero_sign(sign_left, sign_right, rm) << 63, 0
    if magnitude_left == 0:
        return round_pack(sign_right, magnitude_right, exponent_right, rm)
    if magnitude_right == 0:
        return round_pack(sign_left, magnitude_left, exponent_left, rm)
    exponent = min(exponent_left, exponent_right)
    left = magnitude_left << (exponent_left - exponent)
    right = magnitude_right << (exponent_right - exponent)
    total = (-left if sign_left else left) + (-right if sign_right else right)
    if total == 0:
        # exact cancellation of two nonzero terms
        return (1 if rm == DOWN else 0) << 63, 0
    return round_pack(1 if total < 0 else 0, abs(total), exponent, rm)


def fma(a, b, c, rm):
    """a*b+c rounded once, as (result pattern, flags)."""
    invalid = is_signalling(a) or is_signalling(b) or is_signalling(c)
    if (is_infinite(a) and is_zero(b)) or (is_zero(a) and is_infinite(b)):
        invalid = True
    if invalid or is_nan(a) or is_nan(b) or is_nan(c):
        return QUIET_NAN, INVALID if invalid else 0

    product_sign = sign_of(a) ^ sign_of(b)
    if is_infinite(a) or is_infinite(b):
        if is_infinite(c) and sign_of(c) != product_sign:
            return QUIET_NAN, INVALID
        return (product_sign << 63) | INFINITY, 0
    if is_infinite(c):
        return c, 0

    magnitude_a, exponent_a = unpack(a)
    magnitude_b, exponent_b = unpack(b)
    magnitude_c, exponent_c = unpack(c)
    return _sum(product_sign, magnitude_a * magnitude_b, exponent_a + exponent_b,
                sign_of(c), magnitude_c, exponent_c, rm)


def mul(a, b, rm):
    """IEEE product, with the sign of a zero product taken from the operands."""
    invalid = is_signalling(a) or is_signalling(b)
    if (is_infinite(a) and is_zero(b)) or (is_zero(a) and is_infinite(b)):
        invalid = True
    if invalid or is_nan(a) or is_nan(b):
        return QUIET_NAN, INVALID if invalid else 0

    sign = sign_of(a) ^ sign_of(b)
    if is_infinite(a) or is_infinite(b):
        return (sign << 63) | INFINITY, 0
    if is_zero(a) or is_zero(b):
        return sign << 63, 0
    magnitude_a, exponent_a = unpack(a)
    magnitude_b, exponent_b = unpack(b)
    return round_pack(sign, magnitude_a * magnitude_b, exponent_a + exponent_b, rm)


def add(a, b, rm):
    # a*1 is exact and keeps the sign of a zero, so this is the IEEE sum
    return fma(a, ONE, b, rm)


def sub(a, b, rm):
    return add(a, negate(b), rm)
