"""FP32 reference for the unit tests."""

from fractions import Fraction
from math import isqrt

SIGN = 0x80000000
INFINITY = 0x7F800000


def decode(bits):
    """Return (sign, value) with subnormals read as zero."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return sign, Fraction(0)
    significand = (bits & 0x7FFFFF) | 0x800000
    return sign, Fraction(significand) * Fraction(2) ** (exponent - 150)


def encode(sign, magnitude, inexact=False):
    """Round a positive rational to nearest even on an unbounded exponent.

    With inexact set the true value lies strictly above magnitude, by less
    than a quarter of the rounding unit."""
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length() - 24
    while magnitude / Fraction(2) ** exponent >= 2 ** 24:
        exponent += 1
    while magnitude / Fraction(2) ** exponent < 2 ** 23:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** exponent
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and (inexact or significand & 1)):
        significand += 1
    if significand == 2 ** 24:
        significand = 2 ** 23
        exponent += 1
    biased = exponent + 150
    if biased <= 0:
        return sign << 31
    if biased >= 255:
        return (sign << 31) | INFINITY
    return (sign << 31) | (biased << 23) | (significand & 0x7FFFFF)


def add(a, b):
    sign_a, value_a = decode(a)
    sign_b, value_b = decode(b)
    exact = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if exact == 0:
        return SIGN if (sign_a and sign_b) else 0
    return encode(int(exact < 0), abs(exact))


def sub(a, b):
    return add(a, b ^ SIGN)


def mul(a, b):
    sign_a, value_a = decode(a)
    sign_b, value_b = decode(b)
    sign = sign_a ^ sign_b
    if value_a == 0 or value_b == 0:
        return sign << 31
    return encode(sign, value_a * value_b)


def div(a, b):
    sign_a, value_a = decode(a)
    sign_b, value_b = decode(b)
    sign = sign_a ^ sign_b
    if value_a == 0:
        return sign << 31
    return encode(sign, value_a / value_b)


def sqrt(a):
    sign, value = decode(a)
    if value == 0:
        return sign << 31
    # Scale by an even power of two so the integer root has 40 bits or more
    shift = 0
    while value * Fraction(4) ** shift < 2 ** 80:
        shift += 1
    while value * Fraction(4) ** shift >= 2 ** 82:
        shift -= 1
    scaled = value * Fraction(4) ** shift
    whole = scaled.numerator // scaled.denominator
    root = isqrt(whole)
    exact = root * root == scaled
    return encode(sign, Fraction(root) / Fraction(2) ** shift, inexact=not exact)


def negate(a):
    return a ^ SIGN


def dot3(a, b, s):
    products = [mul(a[i], sub(b[i], s[i])) for i in range(3)]
    return add(add(products[0], products[1]), products[2])


def half(a):
    return mul(a, 0x3F000000)


ONE = 0x3F800000
MINUS_ONE = 0xBF800000
ONE_THIRD = 0x3EAAAAAB
TWO_THIRDS = 0x3F2AAAAB


def ray_setup(direction, t_max):
    """Return the frame (e1, e2, n, inv_len, zmax) as eleven values from e1.x."""
    dx, dy, dz = direction
    s = add(add(mul(dx, dx), mul(dy, dy)), mul(dz, dz))
    length = sqrt(s)
    inverse = div(ONE, length)
    nx, ny, nz = (mul(dx, inverse), mul(dy, inverse), mul(dz, inverse))
    negative = bool(nz >> 31)
    sign = MINUS_ONE if negative else ONE
    a = div(MINUS_ONE, add(sign, nz))
    b = mul(mul(nx, ny), a)
    m1 = mul(mul(nx, nx), a)
    e1 = (add(ONE, negate(m1) if negative else m1), negate(b) if negative else b, nx if negative else negate(nx))
    m2 = mul(mul(ny, ny), a)
    e2 = (b, add(sign, m2), negate(ny))
    return list(e1) + list(e2) + [nx, ny, nz, inverse, mul(t_max, length)]


def front_end(points, frame):
    """Coefficients f0..f4, Z0..Z2 of one context.

    points holds P0, P1, P2 as (x, y, z, r); frame holds o, e1, e2, n."""
    p0, p1, p2 = points
    world = [[half(add(p0[c], p1[c])) for c in range(4)], list(p1), [half(add(p1[c], p2[c])) for c in range(4)]]
    origin, e1, e2, normal = frame
    x = [dot3(e1, world[i][:3], origin) for i in range(3)]
    y = [dot3(e2, world[i][:3], origin) for i in range(3)]
    z = [dot3(normal, world[i][:3], origin) for i in range(3)]
    zero = (0, 0, 0)

    def g(i, j):
        return dot3((x[i], y[i], negate(world[i][3])), (x[j], y[j], world[j][3]), zero)

    f2 = dot3((g(0, 2), g(1, 1), 0), (ONE_THIRD, TWO_THIRDS, 0), zero)
    return [g(0, 0), g(0, 1), f2, g(1, 2), g(2, 2)] + z
