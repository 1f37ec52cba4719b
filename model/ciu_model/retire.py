"""Retire"""

import math
from dataclasses import dataclass

from . import fp32


@dataclass(frozen=True)
class Retired:
    zf: int
    sf: int
    ts: int
    t: int
    hit: bool


def depth_offset(Fmin, Ef):
    """sqrt(-Fmin * 2^(Ef - 153)) with a truncated 24-bit integer root."""
    magnitude = -Fmin
    if magnitude == 0:
        return fp32.ZERO
    power = Ef - 153
    if power & 1:
        magnitude <<= 1
        power -= 1

    # Scale into [2^46, 2^48)
    scale = 0
    while (magnitude << (2 * scale)) < (1 << 46):
        scale += 1
    root = math.isqrt(magnitude << (2 * scale))
    return fp32.round_pack(0, root, power // 2 - scale)


def retire(Fmin, Ef, Zmin, Ez, inv_len, t_max):
    zf = fp32.exact_to_fp32(Zmin, Ez - 153)
    sf = depth_offset(Fmin, Ef)
    ts = fp32.sub(zf, sf)

    # Take a depth bound behind the origin as a hit at the origin
    if fp32.sign_of(ts):
        t = fp32.ZERO
    else:
        t = fp32.mul(ts, inv_len)
    hit = t <= t_max
    return Retired(zf=zf, sf=sf, ts=ts, t=t, hit=hit)
