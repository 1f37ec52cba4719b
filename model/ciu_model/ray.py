"""Rays and ray setup"""

from dataclasses import dataclass

from . import fp32
from .fp32 import add, div, mul, neg, sqrt


@dataclass(frozen=True)
class Ray:
    origin: tuple
    direction: tuple
    t_max: int
    ray_id: int
    batch_end: bool = False

    def word(self):
        """The 256-bit ray_data word."""
        fields = list(self.origin) + list(self.direction) + [self.t_max]
        value = 0
        for index, field in enumerate(fields):
            value |= (field & 0xFFFFFFFF) << (32 * index)
        value |= (self.ray_id & 0xFFFF) << 224
        value |= int(bool(self.batch_end)) << 240
        return value

    @classmethod
    def from_word(cls, word):
        fields = [(word >> (32 * index)) & 0xFFFFFFFF for index in range(7)]
        return cls(
            origin=tuple(fields[0:3]),
            direction=tuple(fields[3:6]),
            t_max=fields[6],
            ray_id=(word >> 224) & 0xFFFF,
            batch_end=bool((word >> 240) & 1),
        )

    @classmethod
    def from_floats(cls, origin, direction, t_max, ray_id, batch_end=False):
        return cls(
            origin=tuple(fp32.from_float(value) for value in origin),
            direction=tuple(fp32.from_float(value) for value in direction),
            t_max=fp32.from_float(t_max),
            ray_id=ray_id,
            batch_end=batch_end,
        )


@dataclass(frozen=True)
class Frame:
    e1: tuple
    e2: tuple
    n: tuple
    inv_len: int
    zmax: int

    def words(self):
        """{zmax, inv_len, n.z, n.y, n.x, e2.z, e2.y, e2.x, e1.z, e1.y, e1.x}, e1.x first."""
        return list(self.e1) + list(self.e2) + list(self.n) + [self.inv_len, self.zmax]


def setup(direction, t_max):
    dx, dy, dz = direction

    # Length and unit direction
    squared = add(add(mul(dx, dx), mul(dy, dy)), mul(dz, dz))
    length = sqrt(squared)
    inv_len = div(fp32.ONE, length)
    nx = mul(dx, inv_len)
    ny = mul(dy, inv_len)
    nz = mul(dz, inv_len)

    # Basis from the unit direction
    negative = fp32.sign_of(nz) == 1
    sign = fp32.MINUS_ONE if negative else fp32.ONE
    denominator = add(sign, nz)
    factor = div(fp32.MINUS_ONE, denominator)
    cross = mul(mul(nx, ny), factor)
    first = mul(mul(nx, nx), factor)
    e1 = (
        add(fp32.ONE, neg(first) if negative else first),
        neg(cross) if negative else cross,
        nx if negative else neg(nx),
    )
    second = mul(mul(ny, ny), factor)
    e2 = (cross, add(sign, second), neg(ny))

    zmax = mul(t_max, length)
    return Frame(e1=e1, e2=e2, n=(nx, ny, nz), inv_len=inv_len, zmax=zmax)
