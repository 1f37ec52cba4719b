"""FP32 operand generators"""

from . import fp32


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | (fraction & fp32.FRACTION_MASK)


def random_normal(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def random_subnormal(rng):
    choice = rng.randrange(3)
    if choice == 0:
        fraction = 1
    elif choice == 1:
        fraction = fp32.FRACTION_MASK
    else:
        fraction = rng.randint(1, fp32.FRACTION_MASK)
    return pack(rng.getrandbits(1), 0, fraction)


def random_zero(rng):
    return rng.choice((fp32.ZERO, fp32.MINUS_ZERO))


def random_special(rng):
    """A zero of either sign or a subnormal (read as a zero)."""
    if rng.randrange(2):
        return random_zero(rng)
    return random_subnormal(rng)


def from_significand(sign, significand, power):
    """Exact FP32 pattern of sign * significand * 2^power (significand below 2^24)."""
    length = significand.bit_length()
    significand <<= 24 - length
    power -= 24 - length
    return pack(sign, power + 150, significand)


def is_tie(magnitude):
    """True when rounding magnitude to 24 bits lands exactly halfway."""
    length = magnitude.bit_length()
    if length <= 24:
        return False
    shift = length - 24
    return magnitude & ((1 << shift) - 1) == 1 << (shift - 1)


def random_pair_mid(rng):
    return random_normal(rng, 100, 154), random_normal(rng, 100, 154)


# Addition cases

def add_tie(rng):
    """a + b exactly halfway between two FP32 neighbours."""
    while True:
        odd = (1 << 24) | (2 * rng.getrandbits(23) + 1)
        significand_a = (1 << 23) | rng.getrandbits(23)
        difference = odd - 2 * significand_a
        if difference != 0 and abs(difference) < (1 << 24):
            break
    power = rng.randint(-100, 80)
    sign = rng.getrandbits(1)
    a = from_significand(sign, significand_a, power + 1)
    b = from_significand(sign ^ (difference < 0), abs(difference), power)
    return a, b


def add_half_ulp(rng):
    """b is half an ulp of a, or just above or below it."""
    a = random_normal(rng, 40, 200)
    sign, exponent, significand = fp32.decode(a)
    offset = rng.choice((0, 0, 1, -1))
    b_significand = (1 << 23) + offset if offset >= 0 else (1 << 24) - 1
    b_power = exponent - 150 - 1 - 23 - (1 if offset < 0 else 0)
    b_sign = sign ^ rng.getrandbits(1)
    return a, from_significand(b_sign, b_significand, b_power)


def add_cancel(rng):
    a = random_normal(rng)
    choice = rng.randrange(3)
    if choice == 0:
        return a, fp32.neg(a)
    if choice == 1:
        return fp32.neg(a), a
    nearby = a ^ rng.randint(1, 15)
    return a, fp32.neg(nearby)


def add_far(rng):
    a = random_normal(rng, 60, 254)
    if rng.randrange(2):
        gap = rng.randint(23, 30)
    else:
        gap = rng.randint(31, 253)
    exponent_b = max(1, fp32.decode(a)[1] - gap)
    b = pack(rng.getrandbits(1), exponent_b, rng.getrandbits(23))
    if rng.randrange(2):
        return a, b
    return b, a


def add_tiny(rng):
    """Operands near 2^-126 whose sum lands near it, on either side."""
    while True:
        target = (1 << 23) + rng.randint(-(1 << 21), 1 << 21)
        a_significand = (1 << 23) | rng.getrandbits(23)
        a_shift = rng.randint(0, 2)
        a_units = a_significand << a_shift
        b_units = target - a_units
        if b_units == 0:
            continue
        trimmed = abs(b_units)
        shift = 0
        while trimmed & 1 == 0:
            trimmed >>= 1
            shift += 1
        if trimmed < (1 << 24) and abs(b_units) >= (1 << 23):
            break
    sign = rng.getrandbits(1)
    a = from_significand(sign, a_significand, a_shift - 149)
    b = from_significand(sign ^ (b_units < 0), trimmed, shift - 149)
    if rng.randrange(2):
        return a, b
    return b, a


def add_overflow(rng):
    a = pack(rng.getrandbits(1), rng.randint(253, 254), rng.getrandbits(23))
    b = pack(fp32.sign_of(a), rng.randint(230, 254), rng.getrandbits(23))
    return a, b


def add_operands(rng):
    choice = rng.randrange(20)
    if choice < 5:
        return random_pair_mid(rng)
    if choice < 7:
        return random_normal(rng), random_normal(rng)
    if choice == 7:
        return random_special(rng), random_special(rng)
    if choice == 8:
        return random_special(rng), random_normal(rng)
    if choice == 9:
        return random_normal(rng), random_special(rng)
    if choice < 12:
        return add_tie(rng)
    if choice == 12:
        return add_half_ulp(rng)
    if choice < 15:
        return add_cancel(rng)
    if choice < 17:
        return add_far(rng)
    if choice < 19:
        return add_tiny(rng)
    return add_overflow(rng)


# Multiplication cases

def product_edge(rng, exponent_sum):
    """Significand product near 2^47 with the exponents summing to exponent_sum."""
    while True:
        significand_a = (1 << 23) | rng.getrandbits(23)
        significand_b = (1 << 47) // significand_a + rng.randint(-3, 3)
        if (1 << 23) <= significand_b < (1 << 24):
            break
    low = max(1, exponent_sum - 254)
    high = min(254, exponent_sum - 1)
    exponent_a = rng.randint(low, high)
    exponent_b = exponent_sum - exponent_a
    a = pack(rng.getrandbits(1), exponent_a, significand_a)
    b = pack(rng.getrandbits(1), exponent_b, significand_b)
    return a, b


def mul_tie(rng):
    for _ in range(200):
        short_a = (1 << 11) | rng.getrandbits(11)
        short_b = (1 << 12) | rng.getrandbits(12)
        if is_tie((short_a << 12) * (short_b << 11)):
            break
    exponent_a = rng.randint(80, 170)
    exponent_b = rng.randint(80, 170)
    a = pack(rng.getrandbits(1), exponent_a, short_a << 12)
    b = pack(rng.getrandbits(1), exponent_b, short_b << 11)
    return a, b


def mul_operands(rng):
    choice = rng.randrange(20)
    if choice < 6:
        return random_pair_mid(rng)
    if choice < 8:
        return random_normal(rng), random_normal(rng)
    if choice == 8:
        return random_special(rng), random_normal(rng)
    if choice == 9:
        return random_normal(rng), random_special(rng)
    if choice == 10:
        return random_special(rng), random_special(rng)
    if choice < 14:
        return mul_tie(rng)
    if choice < 18:
        return product_edge(rng, 127)
    if choice == 18:
        return product_edge(rng, 381)
    return random_normal(rng, 200, 254), random_normal(rng, 180, 254)


# Division cases

def div_exact(rng):
    """Quotients that are exact: a power-of-two divisor or a = b * c."""
    if rng.randrange(2):
        a = random_normal(rng, 60, 200)
        b = pack(rng.getrandbits(1), rng.randint(60, 200), 0)
        return a, b
    short_b = (1 << 11) | rng.getrandbits(11)
    short_c = (1 << 11) | rng.getrandbits(11)
    b = pack(rng.getrandbits(1), rng.randint(90, 160), short_b << 12)
    c = pack(rng.getrandbits(1), rng.randint(90, 160), short_c << 12)
    return fp32.mul(b, c), b


def div_tiny(rng):
    """Quotients near 2^-126."""
    a = pack(rng.getrandbits(1), rng.randint(1, 4), rng.getrandbits(23))
    shift = rng.randint(0, 100)
    a = pack(fp32.sign_of(a), fp32.exponent_field(a) + shift, a)
    b = pack(rng.getrandbits(1), 127 + shift + rng.randint(-1, 1), rng.getrandbits(23))
    if fp32.exponent_field(b) > 254:
        b = pack(fp32.sign_of(b), 254, b)
    return a, b


def div_operands(rng):
    choice = rng.randrange(20)
    if choice < 7:
        return random_pair_mid(rng)
    if choice < 9:
        return random_normal(rng), random_normal(rng)
    if choice == 9:
        return random_special(rng), random_normal(rng)
    if choice == 10:
        a = random_normal(rng)
        return a, a
    if choice == 11:
        a = random_normal(rng)
        return a, fp32.neg(a)
    if choice < 15:
        return div_exact(rng)
    if choice < 18:
        return div_tiny(rng)
    if choice == 18:
        return random_normal(rng, 200, 254), random_normal(rng, 1, 60)
    significand = (1 << 24) - 1 - rng.getrandbits(3)
    a = pack(rng.getrandbits(1), rng.randint(100, 150), significand)
    b = pack(rng.getrandbits(1), rng.randint(100, 150), (1 << 23) + rng.getrandbits(3))
    return a, b


# Square root cases

def sqrt_operand(rng):
    choice = rng.randrange(10)
    if choice < 4:
        return random_normal(rng) & 0x7FFFFFFF
    if choice == 4:
        return random_normal(rng, 100, 154) & 0x7FFFFFFF
    if choice == 5:
        return random_special(rng)
    if choice == 6:
        root = (1 << 11) | rng.getrandbits(11)
        exponent = rng.randint(70, 180)
        return fp32.mul(pack(0, exponent, root << 12), pack(0, exponent, root << 12))
    if choice == 7:
        return pack(0, rng.randint(1, 254), 0)
    if choice == 8:
        return pack(0, rng.randint(1, 254), fp32.FRACTION_MASK - rng.getrandbits(4))
    return pack(0, rng.choice((1, 2, 253, 254)), rng.getrandbits(23))


# Dot product cases

def dot3_operands(rng):
    choice = rng.randrange(12)
    if choice < 5:
        a = [random_normal(rng, 110, 144) for _ in range(3)]
        b = [random_normal(rng, 110, 144) for _ in range(3)]
        s = [random_normal(rng, 110, 144) for _ in range(3)]
        return a, b, s
    if choice == 5:
        a = [random_normal(rng, 110, 144) for _ in range(3)]
        b = [random_normal(rng, 110, 144) for _ in range(3)]
        s = [random_zero(rng) for _ in range(3)]
        return a, b, s
    if choice == 6:
        a = [random_normal(rng, 110, 144) for _ in range(3)]
        b = [random_normal(rng, 110, 144) for _ in range(3)]
        return a, b, list(b)
    if choice == 7:
        a = [fp32.MINUS_ONE, fp32.MINUS_ONE, rng.choice((fp32.ONE, fp32.MINUS_ONE))]
        b = [random_special(rng) for _ in range(3)]
        s = [random_zero(rng) for _ in range(3)]
        return a, b, s
    if choice == 8:
        a = [random_normal(rng, 120, 134) for _ in range(3)]
        b = [random_normal(rng, 120, 134) for _ in range(3)]
        s = [fp32.ZERO, fp32.ZERO, fp32.ZERO]
        a[1] = a[0]
        b[1] = fp32.neg(b[0])
        return a, b, s
    if choice == 9:
        a = [pack(rng.getrandbits(1), rng.randint(55, 75), rng.getrandbits(23)) for _ in range(3)]
        b = [pack(rng.getrandbits(1), rng.randint(55, 75), rng.getrandbits(23)) for _ in range(3)]
        s = [random_special(rng) for _ in range(3)]
        return a, b, s
    if choice == 10:
        a = [random_normal(rng, 70, 184) for _ in range(3)]
        b = [random_normal(rng, 70, 184) for _ in range(3)]
        s = [random_normal(rng, 70, 184) for _ in range(3)]
        return a, b, s
    a = [random_normal(rng, 110, 144) for _ in range(3)]
    b = [random_normal(rng, 110, 144) for _ in range(3)]
    s = [rng.choice((value, fp32.neg(value), random_subnormal(rng))) for value in b]
    return a, b, s
