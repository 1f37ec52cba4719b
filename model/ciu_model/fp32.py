"""FP32 operations"""

import math
import struct

SIGN_BIT = 0x80000000
INFINITY = 0x7F800000
QUIET_NAN = 0x7FC00000
ONE = 0x3F800000
MINUS_ONE = 0xBF800000
HALF = 0x3F000000
ZERO = 0x00000000
MINUS_ZERO = 0x80000000
ONE_THIRD = 0x3EAAAAAB
TWO_THIRDS = 0x3F2AAAAB

HIDDEN_BIT = 1 << 23
SIGNIFICAND_LIMIT = 1 << 24
FRACTION_MASK = HIDDEN_BIT - 1


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def sign_of(bits):
    return (bits >> 31) & 1


def exponent_field(bits):
    return (bits >> 23) & 0xFF


def is_finite(bits):
    return exponent_field(bits) != 0xFF


def is_subnormal(bits):
    return exponent_field(bits) == 0 and (bits & FRACTION_MASK) != 0


def neg(bits):
    return bits ^ SIGN_BIT


def decode(bits):
    """Split into sign, biased exponent and 24-bit significand (0 for a zero)."""
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return sign, 0, 0
    return sign, exponent, HIDDEN_BIT | (bits & FRACTION_MASK)


def round_pack(sign, magnitude, power, sticky=False):
    """Round (magnitude + sticky) * 2^power to FP32, RNE, unbounded exponent, then flush.

    A set sticky flag means the exact value lies strictly between magnitude and
    magnitude + 1, so callers that pass it must supply at least 26 bits.
    """
    if magnitude == 0:
        return sign << 31

    # Round to 24 bits
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        halfway = 1 << (shift - 1)
        if remainder > halfway or (remainder == halfway and (sticky or significand & 1)):
            significand += 1
        if significand == SIGNIFICAND_LIMIT:
            significand >>= 1
            shift += 1
        power += shift
    else:
        significand = magnitude << (24 - length)
        power -= 24 - length

    # Flush or overflow
    biased = power + 150
    if biased < 1:
        return sign << 31
    if biased >= 255:
        return (sign << 31) | INFINITY
    return (sign << 31) | (biased << 23) | (significand & FRACTION_MASK)


def add(a, b):
    # Return a quiet NaN for non-finite operands, which lie outside the specified domain
    if not (is_finite(a) and is_finite(b)):
        return QUIET_NAN
    sign_a, exponent_a, significand_a = decode(a)
    sign_b, exponent_b, significand_b = decode(b)

    # Zero operands
    if significand_a == 0 and significand_b == 0:
        return (sign_a & sign_b) << 31
    if significand_a == 0:
        return b
    if significand_b == 0:
        return a

    # Exact sum on the smaller exponent
    if exponent_a >= exponent_b:
        low = exponent_b
        term_a = significand_a << (exponent_a - exponent_b)
        term_b = significand_b
    else:
        low = exponent_a
        term_a = significand_a
        term_b = significand_b << (exponent_b - exponent_a)
    if sign_a:
        term_a = -term_a
    if sign_b:
        term_b = -term_b
    total = term_a + term_b
    if total == 0:
        return ZERO
    if total < 0:
        return round_pack(1, -total, low - 150)
    return round_pack(0, total, low - 150)


def sub(a, b):
    return add(a, neg(b))


def mul(a, b):
    if not (is_finite(a) and is_finite(b)):
        return QUIET_NAN
    sign_a, exponent_a, significand_a = decode(a)
    sign_b, exponent_b, significand_b = decode(b)
    sign = sign_a ^ sign_b
    if significand_a == 0 or significand_b == 0:
        return sign << 31
    return round_pack(sign, significand_a * significand_b, exponent_a + exponent_b - 300)


def half(a):
    return mul(a, HALF)


def div(a, b):
    if not (is_finite(a) and is_finite(b)):
        return QUIET_NAN
    sign_a, exponent_a, significand_a = decode(a)
    sign_b, exponent_b, significand_b = decode(b)
    sign = sign_a ^ sign_b
    if significand_b == 0:
        if significand_a == 0:
            return QUIET_NAN
        return (sign << 31) | INFINITY
    if significand_a == 0:
        return sign << 31

    # Quotient with 27 or 28 bits and a sticky remainder
    numerator = significand_a << 27
    quotient = numerator // significand_b
    remainder = numerator - quotient * significand_b
    return round_pack(sign, quotient, exponent_a - exponent_b - 27, remainder != 0)


def sqrt(a):
    if not is_finite(a):
        return QUIET_NAN
    sign, exponent, significand = decode(a)
    if significand == 0:
        return sign << 31
    if sign:
        return QUIET_NAN

    # Even power of two, then a root of at least 28 bits
    power = exponent - 150
    if power & 1:
        significand <<= 1
        power -= 1
    radicand = significand << 32
    root = math.isqrt(radicand)
    return round_pack(0, root, power // 2 - 16, root * root != radicand)


def dot3(a, b, s):
    """a . (b - s) with exactly the association of the front end."""
    first = mul(a[0], sub(b[0], s[0]))
    second = mul(a[1], sub(b[1], s[1]))
    third = mul(a[2], sub(b[2], s[2]))
    return add(add(first, second), third)


def exact_to_fp32(integer, power):
    """Round integer * 2^power to FP32 (RNE, flush below 2^-126)."""
    if integer < 0:
        return round_pack(1, -integer, power)
    if integer == 0:
        return ZERO
    return round_pack(0, integer, power)


def block_convert(values):
    """Block fixed point: the shared exponent E and floor(value * 2^(153 - E)) of each value."""
    decoded = [decode(value) for value in values]
    shared = max(exponent for _, exponent, _ in decoded)
    mantissas = []
    for sign, exponent, significand in decoded:
        signed = -significand if sign else significand
        shift = exponent + 3 - shared
        if shift >= 0:
            mantissas.append(signed << shift)
        else:
            mantissas.append(signed >> -shift)
    return shared, mantissas


def block_ceiling(value, shared):
    """ceil(value * 2^(153 - shared)) of a non-negative FP32 value."""
    _, exponent, significand = decode(value)
    shift = exponent + 3 - shared
    if shift >= 0:
        return significand << shift
    return -((-significand) >> -shift)
