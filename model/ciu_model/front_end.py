"""Front end"""

from dataclasses import dataclass

from . import fp32
from .fp32 import add, dot3, half, neg

LIMIT = (1 << 27) - 1
ZERO3 = (fp32.ZERO, fp32.ZERO, fp32.ZERO)


@dataclass(frozen=True)
class TestInput:
    F: tuple
    Ef: int
    Z: tuple
    Ez: int
    Zlim: int


def world_points(window):
    """Bernstein points of the segment from its three control points (x, y, z, r)."""
    first, middle, last = window
    start = tuple(half(add(first[index], middle[index])) for index in range(4))
    end = tuple(half(add(middle[index], last[index])) for index in range(4))
    return start, tuple(middle), end


def coefficients(world, origin, frame):
    """Bernstein coefficients f0..f4 of x^2 + y^2 - r^2 and Z0..Z2 of z in one ray's space."""
    X = []
    Y = []
    Z = []
    R = []
    for point in world:
        position = point[0:3]
        X.append(dot3(frame.e1, position, origin))
        Y.append(dot3(frame.e2, position, origin))
        Z.append(dot3(frame.n, position, origin))
        R.append(point[3])

    # Products of the degree-2 coordinates
    def product(i, j):
        return dot3((X[i], Y[i], neg(R[i])), (X[j], Y[j], R[j]), ZERO3)

    g00 = product(0, 0)
    g01 = product(0, 1)
    g02 = product(0, 2)
    g11 = product(1, 1)
    g12 = product(1, 2)
    g22 = product(2, 2)

    # Degree elevation of the middle term
    f2 = dot3((g02, g11, fp32.ZERO), (fp32.ONE_THIRD, fp32.TWO_THIRDS, fp32.ZERO), ZERO3)
    return (g00, g01, f2, g12, g22), tuple(Z)


def radius_exponent(world):
    """Largest exponent field of the radii of the Bernstein points."""
    return max(fp32.exponent_field(point[3]) for point in world)


def radius_allowance(Er, Ez):
    """A power of two above every radius in units of Z, 0 without a radius."""
    if Er == 0 or Ez == 0:
        return 0
    return 1 << max(0, min(27, Er - Ez + 27))


def z_limit(zmax, Ez, Er):
    """Depth limit in units of Z, widened by the radius allowance."""
    if Ez == 0:
        return LIMIT
    return min(LIMIT, fp32.block_ceiling(zmax, Ez) + radius_allowance(Er, Ez))


def prepare(f, z, zmax, Er):
    """Block fixed-point input of one test."""
    Ef, F = fp32.block_convert(f)
    Ez, Z = fp32.block_convert(z)
    return TestInput(F=tuple(F), Ef=Ef, Z=tuple(Z), Ez=Ez, Zlim=z_limit(zmax, Ez, Er))
