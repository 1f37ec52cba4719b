"""FP32 unit-test vectors"""

import argparse
import random
import sys

import reference


def fraction_bits(generator):
    """Pick a fraction that often gives exact results, ties or carries."""
    mode = generator.randrange(6)
    if mode == 0:
        return 0
    if mode == 1:
        return 0x7FFFFF
    if mode == 2:
        kept = generator.randrange(1, 12)
        return (generator.getrandbits(kept) << (23 - kept)) & 0x7FFFFF
    return generator.getrandbits(23)


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def operand(generator, exponent):
    return pack(generator.getrandbits(1), exponent, fraction_bits(generator))


def special(generator):
    """Return a zero of either sign or a subnormal."""
    sign = generator.getrandbits(1)
    if generator.getrandbits(1):
        return pack(sign, 0, 0)
    return pack(sign, 0, generator.randrange(1, 1 << 23))


def add_operands(generator):
    mode = generator.randrange(10)
    if mode == 0:
        return special(generator), operand(generator, generator.randrange(1, 255))
    if mode == 1:
        value = operand(generator, generator.randrange(1, 255))
        return value, value ^ reference.SIGN
    if mode == 2:
        exponent = generator.randrange(1, 6)
        return operand(generator, exponent), operand(generator, generator.randrange(1, 6))
    if mode == 3:
        exponent = generator.randrange(250, 255)
        return operand(generator, exponent), operand(generator, generator.randrange(250, 255))
    if mode == 4:
        exponent = generator.randrange(40, 215)
        return operand(generator, exponent), operand(generator, exponent - generator.randrange(20, 40))
    if mode == 5:
        return special(generator), special(generator)
    exponent = generator.randrange(5, 250)
    return operand(generator, exponent), operand(generator, exponent + generator.randrange(-4, 5))


def mul_operands(generator):
    mode = generator.randrange(8)
    if mode == 0:
        return special(generator), operand(generator, generator.randrange(1, 255))
    if mode == 1:
        exponent = generator.randrange(1, 126)
        return operand(generator, exponent), operand(generator, max(1, 127 - exponent + generator.randrange(-2, 3)))
    if mode == 2:
        exponent = generator.randrange(127, 255)
        return operand(generator, exponent), operand(generator, 381 - exponent + generator.randrange(-2, 3))
    exponent = generator.randrange(64, 190)
    return operand(generator, exponent), operand(generator, generator.randrange(64, 190))


def div_operands(generator):
    mode = generator.randrange(6)
    if mode == 0:
        return special(generator), operand(generator, generator.randrange(1, 255))
    if mode == 1:
        exponent = generator.randrange(1, 126)
        return operand(generator, exponent), operand(generator, exponent + 126 + generator.randrange(-2, 3))
    if mode == 2:
        exponent = generator.randrange(127, 255)
        return operand(generator, exponent), operand(generator, max(1, exponent - 127 + generator.randrange(-2, 3)))
    return operand(generator, generator.randrange(64, 190)), operand(generator, generator.randrange(64, 190))


def sqrt_operand(generator):
    mode = generator.randrange(5)
    if mode == 0:
        return special(generator)
    return operand(generator, generator.randrange(1, 255)) & ~reference.SIGN


def dot3_operands(generator):
    """Moderate exponents with cancellation and zeros mixed in."""
    values = []
    for _ in range(9):
        if generator.randrange(12) == 0:
            values.append(special(generator))
        else:
            values.append(operand(generator, generator.randrange(100, 150)))
    if generator.getrandbits(1):
        for index in range(6, 9):
            values[index] = values[index - 3] ^ (reference.SIGN if generator.randrange(4) == 0 else 0)
    return values


FORMATS = """\
kind       fields of one line (hex, FP32 as 8 digits)
fp_add     a b result
fp_mul     a b result
fp_div     a b result
fp_sqrt    a result
dot3       a0 a1 a2 b0 b1 b2 s0 s1 s2 result
ray_setup  dx dy dz tmax e1x e1y e1z e2x e2y e2z nx ny nz inv_len zmax
front_end  P0x P0y P0z P0r P1x .. P2r ox oy oz e1x e1y e1z e2x e2y e2z nx ny nz f0 f1 f2 f3 f4 Z0 Z1 Z2
"""


def coordinate(generator, low, high):
    """A value of either sign with a biased exponent in [low, high)."""
    return operand(generator, generator.randrange(low, high))


def ray(generator):
    direction = [coordinate(generator, 100, 150) for _ in range(3)]
    if generator.randrange(4) == 0:
        direction[generator.randrange(3)] = special(generator)
    t_max = coordinate(generator, 110, 150) & ~reference.SIGN
    return direction, t_max


def lines(kind, count, seed):
    generator = random.Random(seed)
    for _ in range(count):
        if kind == "fp_add":
            a, b = add_operands(generator)
            yield [a, b, reference.add(a, b)]
        elif kind == "fp_mul":
            a, b = mul_operands(generator)
            yield [a, b, reference.mul(a, b)]
        elif kind == "fp_div":
            a, b = div_operands(generator)
            while (b >> 23) & 0xFF == 0:
                b = operand(generator, generator.randrange(1, 255))
            yield [a, b, reference.div(a, b)]
        elif kind == "fp_sqrt":
            a = sqrt_operand(generator)
            yield [a, reference.sqrt(a)]
        elif kind == "dot3":
            values = dot3_operands(generator)
            result = reference.dot3(values[0:3], values[3:6], values[6:9])
            yield values + [result]
        elif kind == "ray_setup":
            direction, t_max = ray(generator)
            yield direction + [t_max] + reference.ray_setup(direction, t_max)
        elif kind == "front_end":
            points = [[coordinate(generator, 120, 136) for _ in range(3)] + [coordinate(generator, 110, 130) & ~reference.SIGN] for _ in range(3)]
            direction, t_max = ray(generator)
            setup = reference.ray_setup(direction, t_max)
            origin = [coordinate(generator, 120, 136) for _ in range(3)]
            frame = [origin, setup[0:3], setup[3:6], setup[6:9]]
            values = [value for point in points for value in point] + [value for row in frame for value in row]
            yield values + reference.front_end(points, frame)
        else:
            raise SystemExit(f"unknown kind {kind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=FORMATS, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("kind")
    parser.add_argument("--count", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    for fields in lines(arguments.kind, arguments.count, arguments.seed):
        sys.stdout.write(" ".join(f"{value:08x}" for value in fields) + "\n")


if __name__ == "__main__":
    main()
