"""Ray setup tests"""

import math
import random
import sys
import unittest

from ciu_model import fp32
from ciu_model import geometry
from ciu_model import vectors
from ciu_model.ray import Ray
from ciu_model.ray import setup

ULP = 2.0 ** -23
FRAME_LIMIT = 4 * ULP


def report(message):
    print(f"  ray: {message}", file=sys.stderr, flush=True)


def floats(vector):
    return [fp32.to_float(value) for value in vector]


class Frame(unittest.TestCase):
    def test_orthonormal(self):
        rng = random.Random(31)
        worst = 0.0
        count = 5000
        for _ in range(count):
            direction = vectors.direction_operands(rng)
            frame = setup(direction, fp32.ONE)
            e1 = floats(frame.e1)
            e2 = floats(frame.e2)
            n = floats(frame.n)
            d = floats(direction)
            length = math.sqrt(geometry.dot(d, d))
            errors = [
                abs(geometry.dot(e1, e1) - 1.0),
                abs(geometry.dot(e2, e2) - 1.0),
                abs(geometry.dot(n, n) - 1.0),
                abs(geometry.dot(e1, e2)),
                abs(geometry.dot(e1, n)),
                abs(geometry.dot(e2, n)),
            ]
            errors += [abs(x - y) for x, y in zip(geometry.cross(e1, e2), n)]
            errors += [abs(x / length - y) for x, y in zip(d, n)]
            worst = max(worst, max(errors))
            self.assertLess(max(errors), FRAME_LIMIT, f"direction {[hex(value) for value in direction]}")
        report(f"{count} frames orthonormal and right-handed, worst error {worst / ULP:.2f} ulps of 1")

    def test_length_terms(self):
        ray = Ray.from_floats((0.0, 0.0, 0.0), (0.0, 0.0, 2.0), 6.0, 1)
        frame = setup(ray.direction, ray.t_max)
        self.assertEqual(frame.inv_len, fp32.from_float(0.5))
        self.assertEqual(frame.zmax, fp32.from_float(12.0))
        self.assertEqual(floats(frame.n), [0.0, 0.0, 1.0])
        report("inv_len and zmax of a direction of length 2")

    def test_negative_zero_z(self):
        direction = (fp32.ZERO, fp32.ZERO, fp32.MINUS_ONE)
        frame = setup(direction, fp32.ONE)
        self.assertEqual(floats(frame.e1), [1.0, 0.0, 0.0])
        self.assertEqual(floats(frame.e2), [0.0, -1.0, 0.0])
        frame = setup((fp32.ONE, fp32.ZERO, fp32.MINUS_ZERO), fp32.ONE)
        self.assertEqual(frame.n[2], fp32.MINUS_ZERO)
        self.assertEqual(floats(frame.e1), [0.0, 0.0, 1.0])
        report("frames of -z and of a -0 z component")

    def test_word(self):
        rng = random.Random(3)
        for index in range(200):
            ray = geometry.random_ray(rng, index, batch_end=bool(index & 1))
            self.assertEqual(Ray.from_word(ray.word()), ray)
            self.assertEqual(ray.word() >> 241, 0)
        report("ray words round-trip")


if __name__ == "__main__":
    unittest.main()
