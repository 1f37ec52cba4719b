"""Test vector dump"""

import argparse
import random
import sys

from . import front_end
from . import fp32
from . import geometry
from . import narrow
from . import operands
from . import retire
from .ray import setup

FORMATS = """\
Every value is hex. FP32 values are 8 digits, 28-bit fixed-point values are
7 digits in two's complement, block exponents are 2 digits.

Operands mix random values with the hard cases: zeros of both signs, subnormal
inputs, exact cancellation, rounding ties, results on both sides of 2^-126,
large exponent differences, and in fp_add, fp_mul and fp_div a few results
that overflow to infinity. No input is an infinity or a NaN.

kind        fields of one line
fp_add      a b result
fp_mul      a b result
fp_div      a b result
fp_sqrt     a result
dot3        a0 a1 a2 b0 b1 b2 s0 s1 s2 result
ray_setup   dx dy dz tmax e1x e1y e1z e2x e2y e2z nx ny nz inv_len zmax
front_end   P0x P0y P0z P0r P1x P1y P1z P1r P2x P2y P2z P2r ox oy oz
            e1x e1y e1z e2x e2y e2z nx ny nz f0 f1 f2 f3 f4 Z0 Z1 Z2
block       v0 v1 v2 v3 v4 E V0 V1 V2 V3 V4 Er
narrow      F0 F1 F2 F3 F4 Ef Z0 Z1 Z2 Ez Zlim step_limit tolerance
            status a c k found Fmin Zmin u F0 F1 F2 F3 F4 Z0 Z1 Z2
            S SF SZ
retire      Fmin Ef Zmin Ez inv_len tmax zf sf ts t hit

The block conversion of Z0..Z2 is the same as that of five values with v3 and
v4 set to +0, so block lines cover both. Er is a radius exponent field, 2
digits, for the depth limit: it is 0 or lies within 40 of E - 27, so that the
radius allowance takes every power from 2^0 to 2^27 against the block exponent
of any three of the values.

In narrow lines, step_limit is 1 digit, tolerance 4, Zlim 7, status 1 (0 DEAD,
1 LIVE, 2 DONE), a and c 5 digits (17 bits), k 1 and u 4. The next eight fields
are the final F and Z. For a DEAD test, a, c, k, F and Z are the state in which
the test died (c already clamped when Newton killed it). found is 1 when the
test gives a candidate (Fmin, Zmin, u), which is printed as 0 otherwise; u is
max(a, c) for a dead test with a set-aside bound too. The last three fields are
the set-aside bound: S (1 digit), SF and SZ (7 digits), the last two printed as
0 when S is 0.

In retire lines, hit is 1 digit (1 when t <= t_max). A negative ts gives
t = +0, and t is printed whether or not the test hits.
"""


def hex32(value):
    return format(value & 0xFFFFFFFF, "08x")


def fp_add_lines(rng, count):
    for _ in range(count):
        a, b = operands.add_operands(rng)
        yield [hex32(a), hex32(b), hex32(fp32.add(a, b))]


def fp_mul_lines(rng, count):
    for _ in range(count):
        a, b = operands.mul_operands(rng)
        yield [hex32(a), hex32(b), hex32(fp32.mul(a, b))]


def fp_div_lines(rng, count):
    for _ in range(count):
        a, b = operands.div_operands(rng)
        yield [hex32(a), hex32(b), hex32(fp32.div(a, b))]


def fp_sqrt_lines(rng, count):
    for _ in range(count):
        a = operands.sqrt_operand(rng)
        yield [hex32(a), hex32(fp32.sqrt(a))]


def dot3_lines(rng, count):
    for _ in range(count):
        a, b, s = operands.dot3_operands(rng)
        result = fp32.dot3(a, b, s)
        yield [hex32(value) for value in a + b + s] + [hex32(result)]


def hex28(value):
    return format(value & 0xFFFFFFF, "07x")


def direction_operands(rng):
    """A direction in the input domain, with the awkward signs and axes mixed in."""
    choice = rng.randrange(10)
    if choice < 4:
        return list(geometry.random_ray(rng, 0).direction)
    if choice == 4:
        axis = rng.randrange(3)
        value = operands.pack(rng.getrandbits(1), rng.randint(90, 160), rng.getrandbits(23))
        direction = [operands.random_zero(rng) for _ in range(3)]
        direction[axis] = value
        return direction
    if choice == 5:
        x = operands.random_normal(rng, 120, 134)
        y = operands.random_normal(rng, 120, 134)
        z = operands.pack(1, rng.randint(128, 140), rng.getrandbits(23))
        return [x, y, z]
    if choice == 6:
        x = operands.random_normal(rng, 100, 120)
        y = operands.random_normal(rng, 100, 120)
        z = operands.pack(rng.getrandbits(1), 127, rng.getrandbits(23))
        return [x, y, z]
    if choice == 7:
        direction = [operands.random_normal(rng, 120, 134) for _ in range(3)]
        direction[2] = operands.random_special(rng)
        return direction
    if choice == 8:
        exponent = rng.randint(80, 174)
        return [operands.pack(rng.getrandbits(1), exponent + rng.randint(-3, 0), rng.getrandbits(23)) for _ in range(3)]
    return [operands.random_normal(rng, 110, 144) for _ in range(3)]


def t_max_operand(rng):
    if rng.randrange(4):
        return fp32.from_float(rng.uniform(0.5, 500.0))
    return operands.pack(0, rng.randint(100, 170), rng.getrandbits(23))


def ray_setup_lines(rng, count):
    for _ in range(count):
        direction = direction_operands(rng)
        t_max = t_max_operand(rng)
        frame = setup(direction, t_max)
        yield [hex32(value) for value in list(direction) + [t_max] + frame.words()]


def random_test_geometry(rng):
    """A ray, its frame and a window; about half of the windows cross the ray."""
    ray = geometry.random_ray(rng, 0)
    frame = setup(ray.direction, ray.t_max)
    choice = rng.randrange(8)
    if choice < 4:
        strand = geometry.strand_near_ray(rng, ray, 3, hit=True)
    elif choice < 6:
        strand = geometry.strand_near_ray(rng, ray, 3, hit=False)
    elif choice == 6:
        strand = geometry.strand_near_ray(rng, ray, 3, hit=True, where=rng.choice(("behind", "beyond")))
    else:
        strand = geometry.random_strand(rng, 3)
    return ray, frame, tuple(strand)


def with_zeros(rng, values):
    """Replace about a third of the values by zeros or subnormals."""
    return tuple(operands.random_special(rng) if rng.randrange(3) == 0 else value for value in values)


def front_end_case(rng):
    ray, frame, window = random_test_geometry(rng)
    origin = ray.origin
    choice = rng.randrange(10)
    if choice == 0:
        window = tuple(with_zeros(rng, point) for point in window)
    elif choice == 1:
        origin = tuple(window[1][0:3])
    elif choice == 2:
        window = tuple(tuple(point[0:3]) + (fp32.ZERO,) for point in window)
    return window, origin, frame


def front_end_lines(rng, count):
    for _ in range(count):
        window, origin, frame = front_end_case(rng)
        world = front_end.world_points(window)
        f, z = front_end.coefficients(world, origin, frame)
        fields = [value for point in window for value in point] + list(origin)
        fields += list(frame.e1) + list(frame.e2) + list(frame.n) + list(f) + list(z)
        yield [hex32(value) for value in fields]


def block_operands(rng):
    choice = rng.randrange(8)
    if choice < 3:
        window, origin, frame = front_end_case(rng)
        f, z = front_end.coefficients(front_end.world_points(window), origin, frame)
        if choice == 2:
            return list(z) + [fp32.ZERO, fp32.ZERO]
        return list(f)
    if choice == 3:
        return [operands.random_special(rng) for _ in range(5)]
    if choice == 4:
        values = [operands.random_normal(rng, 100, 154) for _ in range(5)]
        values[rng.randrange(5)] = operands.random_special(rng)
        return values
    if choice == 5:
        top = rng.randint(30, 254)
        values = []
        for _ in range(5):
            exponent = max(1, top - rng.randint(0, 30))
            values.append(operands.pack(rng.getrandbits(1), exponent, rng.getrandbits(23)))
        return values
    if choice == 6:
        top = rng.randint(1, 254)
        values = []
        for _ in range(5):
            fraction = rng.choice((0, fp32.FRACTION_MASK, rng.getrandbits(23)))
            values.append(operands.pack(rng.getrandbits(1), top, fraction))
        return values
    return [operands.random_normal(rng) for _ in range(5)]


def radius_exponent_operand(rng, shared):
    if rng.randrange(8) == 0:
        return 0
    return max(0, min(255, shared - 27 + rng.randint(-40, 40)))


def block_lines(rng, count):
    for _ in range(count):
        values = block_operands(rng)
        shared, mantissas = fp32.block_convert(values)
        fields = [hex32(value) for value in values] + [format(shared, "02x")] + [hex28(value) for value in mantissas]
        yield fields + [format(radius_exponent_operand(rng, shared), "02x")]


def realistic_test(rng):
    ray, frame, window = random_test_geometry(rng)
    world = front_end.world_points(window)
    f, z = front_end.coefficients(world, ray.origin, frame)
    return front_end.prepare(f, z, frame.zmax, front_end.radius_exponent(world)), ray, frame


def synthetic_test(rng):
    """A random polynomial pair in 28-bit block form."""
    choice = rng.randrange(5)
    limit = 1 << 27

    # Dip below zero near both ends over a flat depth, so that the kept half often dies after
    # the other half was set aside
    if choice == 4:
        scale = rng.randint(16, limit >> 3)
        F = [rng.randint(1, scale), -rng.randint(1, scale), rng.randint(1, 8 * scale), rng.randint(1, 8 * scale),
             -rng.randint(1, scale)]
        depth = rng.randint(0, limit >> 2)
        Z = [depth + rng.randint(-16, 16) for _ in range(3)]
        return front_end.TestInput(F=tuple(F), Ef=rng.randint(1, 254), Z=tuple(Z), Ez=rng.randint(1, 254), Zlim=limit - 1)
    if choice == 0:
        F = [rng.randint(-limit, limit - 1) for _ in range(5)]
    elif choice == 1:
        root = rng.random()
        scale = rng.randint(1, limit >> 2)
        F = [int(scale * (index / 4.0 - root)) for index in range(5)]
        F[0] = abs(F[0]) + rng.randint(0, 1000)
    elif choice == 2:
        F = [rng.choice((-limit, limit - 1, 0, 1, -1)) for _ in range(5)]
    else:
        F = [rng.randint(1, 1 << 20) for _ in range(5)]
        F[rng.randint(1, 4)] = -rng.randint(0, 1 << 20)
    Z = [rng.randint(-(1 << 20), limit - 1) for _ in range(3)]
    if rng.randrange(4) == 0:
        Z = [rng.choice((-limit, limit - 1, 0, -1)) for _ in range(3)]
    Zlim = rng.choice((limit - 1, rng.randint(0, limit - 1), max(Z), min(Z) & (limit - 1)))
    return front_end.TestInput(F=tuple(F), Ef=rng.randint(1, 254), Z=tuple(Z), Ez=rng.randint(1, 254), Zlim=Zlim)


def narrow_configuration(rng):
    step_limit = rng.choice((8, 8, 8, rng.randint(0, 15)))
    tolerance = rng.choice((0, 0, 0, 1 << rng.randint(0, 16), rng.randint(0, 0xFFFF)))
    return step_limit, tolerance & 0xFFFF


def narrow_lines(rng, count):
    for _ in range(count):
        if rng.randrange(3):
            prepared = realistic_test(rng)[0]
        else:
            prepared = synthetic_test(rng)
        step_limit, tolerance = narrow_configuration(rng)
        state = narrow.narrow(prepared.F, prepared.Z, prepared.Zlim, step_limit, tolerance)
        found = narrow.candidate(state)
        fields = [hex28(value) for value in prepared.F] + [format(prepared.Ef, "02x")]
        fields += [hex28(value) for value in prepared.Z] + [format(prepared.Ez, "02x"), hex28(prepared.Zlim)]
        fields += [format(step_limit, "01x"), format(tolerance, "04x")]
        fields += [format(state.status, "01x"), format(state.a, "05x"), format(state.c, "05x"), format(state.k, "01x")]
        fields += [str(int(found is not None))]
        fields += [hex28(found[0]), hex28(found[1]), format(found[2], "04x")] if found else ["0000000", "0000000", "0000"]
        fields += [hex28(value) for value in state.F] + [hex28(value) for value in state.Z]
        if state.floor:
            fields += ["1", hex28(state.floor_F), hex28(state.floor_Z)]
        else:
            fields += ["0", "0000000", "0000000"]
        yield fields


def retire_operands(rng):
    choice = rng.randrange(6)
    if choice < 3:
        while True:
            prepared, ray, frame = realistic_test(rng)
            state = narrow.narrow(prepared.F, prepared.Z, prepared.Zlim, 8, 0)
            found = narrow.candidate(state)
            if found is not None:
                break
        return found[0], prepared.Ef, found[1], prepared.Ez, frame.inv_len, ray.t_max
    limit = 1 << 27
    Fmin = rng.choice((0, -1, -limit, -rng.randint(1, limit), -rng.randint(1, 1 << 10)))
    Zmin = rng.choice((0, 1, -1, limit - 1, -limit, rng.randint(-limit, limit - 1), rng.randint(0, 1 << 8)))
    Ef = rng.choice((rng.randint(1, 254), rng.randint(120, 160)))
    Ez = rng.choice((rng.randint(1, 190), rng.randint(120, 160), rng.randint(1, 30)))
    inv_len = fp32.from_float(1.0 / geometry.random_direction_length(rng))
    if choice == 5:
        zf = fp32.exact_to_fp32(Zmin, Ez - 153)
        ts = fp32.sub(zf, retire.depth_offset(Fmin, Ef))
        t_max = fp32.mul(ts, inv_len) & 0x7FFFFFFF
        t_max = t_max + rng.choice((0, 0, 1, -1))
        if t_max <= 0 or not fp32.is_finite(t_max):
            t_max = fp32.ONE
        return Fmin, Ef, Zmin, Ez, inv_len, t_max
    return Fmin, Ef, Zmin, Ez, inv_len, t_max_operand(rng)


def retire_lines(rng, count):
    for _ in range(count):
        Fmin, Ef, Zmin, Ez, inv_len, t_max = retire_operands(rng)
        result = retire.retire(Fmin, Ef, Zmin, Ez, inv_len, t_max)
        fields = [hex28(Fmin), format(Ef, "02x"), hex28(Zmin), format(Ez, "02x"), hex32(inv_len), hex32(t_max)]
        fields += [hex32(result.zf), hex32(result.sf), hex32(result.ts), hex32(result.t), str(int(result.hit))]
        yield fields


KINDS = {
    "fp_add": fp_add_lines,
    "fp_mul": fp_mul_lines,
    "fp_div": fp_div_lines,
    "fp_sqrt": fp_sqrt_lines,
    "dot3": dot3_lines,
    "ray_setup": ray_setup_lines,
    "front_end": front_end_lines,
    "block": block_lines,
    "narrow": narrow_lines,
    "retire": retire_lines,
}


def main(arguments=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m ciu_model.vectors",
        description="Print test vectors from the Assisi-CIU reference model, one per line.",
        epilog=FORMATS,
        formatter_class=argparse.RawDescriptionHelpFormatter,
    )
    parser.add_argument("kind", choices=sorted(KINDS))
    parser.add_argument("--count", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args(arguments)

    rng = random.Random(options.seed)
    output = sys.stdout
    for fields in KINDS[options.kind](rng, options.count):
        output.write(" ".join(fields) + "\n")


if __name__ == "__main__":
    main()
