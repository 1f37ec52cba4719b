"""Retire tests"""

import math
import random
import sys
import unittest
from fractions import Fraction

from ciu_model import fp32
from ciu_model import retire
from tests import exact


def report(message):
    print(f"  retire: {message}", file=sys.stderr, flush=True)


class DepthOffset(unittest.TestCase):
    def test_truncated_root(self):
        rng = random.Random(17)
        count = 5000
        for _ in range(count):
            Fmin = -rng.choice((1, 1 << 27, rng.randint(1, 1 << 27), rng.randint(1, 1000)))
            Ef = rng.randint(1, 254)
            offset = retire.depth_offset(Fmin, Ef)
            square = -Fmin * Fraction(2) ** (Ef - 153)

            # A 24-bit root r, truncated: r^2 <= value < (r + 1 unit)^2
            root = exact.value(offset)
            unit = Fraction(2) ** (exact.binade(root) - 23)
            self.assertTrue(root * root <= square < (root + unit) ** 2, f"Fmin {Fmin} Ef {Ef}")
        self.assertEqual(retire.depth_offset(0, 140), fp32.ZERO)
        report(f"{count} depth offsets are truncated 24-bit roots")

    def test_odd_and_even_exponents(self):
        self.assertEqual(retire.depth_offset(-(1 << 26), 153), fp32.from_float(8192.0))
        self.assertEqual(retire.depth_offset(-(1 << 26), 154), fp32.round_pack(0, math.isqrt(2 << 46), -10))
        self.assertEqual(retire.depth_offset(-4, 153 - 26), fp32.from_float(2.0 ** -12))
        report("even and odd block exponents")


class DepthAndCompare(unittest.TestCase):
    def test_zf_rounding(self):
        rng = random.Random(19)
        for _ in range(5000):
            Zmin = rng.randint(-(1 << 27), (1 << 27) - 1)
            Ez = rng.randint(1, 254)
            expected = exact.round_exact(Fraction(Zmin) * Fraction(2) ** (Ez - 153))
            self.assertEqual(retire.retire(0, 1, Zmin, Ez, fp32.ONE, fp32.ONE).zf, expected)
        report("zf is Zmin rounded to FP32")

    def test_hit_rule(self):
        one = fp32.ONE
        ten = fp32.from_float(10.0)
        Zmin = 10 << 20
        Ez = 133
        self.assertEqual(retire.retire(0, 1, Zmin, Ez, one, one).zf, ten)
        self.assertTrue(retire.retire(0, 1, Zmin, Ez, one, ten).hit)
        self.assertFalse(retire.retire(0, 1, Zmin, Ez, one, ten - 1).hit)
        self.assertTrue(retire.retire(0, 1, Zmin, Ez, fp32.from_float(0.5), fp32.from_float(5.0)).hit)
        report("t <= t_max hits")

    def test_negative_depth_is_zero(self):
        # A negative ts, from Zmin behind the origin or from an offset past the depth, gives t = +0
        one = fp32.ONE
        ten = fp32.from_float(10.0)
        Zmin = 10 << 20
        Ez = 133
        result = retire.retire(0, 1, -Zmin, Ez, fp32.from_float(0.5), ten)
        self.assertEqual((fp32.sign_of(result.ts), result.t, result.hit), (1, fp32.ZERO, True))
        result = retire.retire(-(1 << 26), 157, Zmin, Ez, one, ten)
        self.assertEqual(result.sf, fp32.from_float(32768.0))
        self.assertEqual((fp32.sign_of(result.ts), result.t, result.hit), (1, fp32.ZERO, True))
        self.assertTrue(retire.retire(0, 1, -1, Ez, one, fp32.ZERO).hit)
        self.assertEqual(retire.retire(0, 1, 0, Ez, one, fp32.ZERO).t, fp32.ZERO)
        report("a negative ts gives t = +0, a hit for any t_max")

if __name__ == "__main__":
    unittest.main()
