"""Exact reference arithmetic"""

from fractions import Fraction

from ciu_model import fp32

MINIMUM_NORMAL = Fraction(1, 1 << 126)
OVERFLOW = Fraction(1 << 128)


def value(bits):
    """Exact value of an FP32 pattern, subnormals read as zero."""
    sign, exponent, significand = fp32.decode(bits)
    magnitude = Fraction(significand) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign else magnitude


def binade(magnitude):
    """The integer e with 2^e <= magnitude < 2^(e + 1)."""
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    if Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    return exponent


def round_exact(exact, zero_sign=0):
    """The specification's rounding of an exact rational, written independently of the model."""
    if exact == 0:
        return zero_sign << 31
    sign = 1 if exact < 0 else 0
    magnitude = abs(exact)
    exponent = binade(magnitude)
    unit = Fraction(2) ** (exponent - 23)
    rounded = round(magnitude / unit) * unit
    if rounded < MINIMUM_NORMAL:
        return sign << 31
    if rounded >= OVERFLOW:
        return (sign << 31) | fp32.INFINITY
    return fp32.from_float(float(-rounded if sign else rounded))
