"""Test geometry checks"""

import random
import sys
import unittest

from ciu_model import fp32
from ciu_model import geometry
from ciu_model import unit

DOMAIN_LIMIT = 2.0 ** 60


def report(message):
    print(f"  geometry: {message}", file=sys.stderr, flush=True)


def in_domain(value):
    return fp32.is_finite(value) and abs(fp32.to_float(value)) < DOMAIN_LIMIT


class Generation(unittest.TestCase):
    def build(self, seed):
        rng = random.Random(seed)
        rays = geometry.random_rays(rng, 32)
        strands = geometry.strands_for_rays(rng, rays, 60, hit_share=0.5)
        return rays, geometry.fill_banks(strands)

    def test_deterministic(self):
        self.assertEqual(self.build(4), self.build(4))
        self.assertNotEqual(self.build(4), self.build(5))
        report("the same seed gives the same rays and points")

    def test_domain(self):
        rays, stream = self.build(8)
        self.assertEqual(len(stream) % unit.BANK_POINTS, 0)
        for ray in rays:
            for value in ray.origin + ray.direction + (ray.t_max,):
                self.assertTrue(in_domain(value))
            self.assertGreater(fp32.to_float(ray.t_max), 0.0)
            squared = sum(fp32.to_float(value) ** 2 for value in ray.direction)
            self.assertTrue(2.0 ** -100 <= squared <= 2.0 ** 100)
        for point, _ in stream:
            for value in point:
                self.assertTrue(in_domain(value))
            self.assertGreaterEqual(fp32.to_float(point[3]), 0.0)
        self.assertTrue(rays[-1].batch_end)
        report(f"{len(rays)} rays and {len(stream)} points inside the input domain")

    def test_non_unit_directions(self):
        rng = random.Random(2)
        lengths = []
        for index in range(200):
            direction = geometry.random_ray(rng, index).direction
            lengths.append(sum(fp32.to_float(value) ** 2 for value in direction) ** 0.5)
        self.assertGreater(sum(abs(length - 1.0) > 0.01 for length in lengths), 50)
        report("about half of the random rays have non-unit directions")

    def test_hit_share(self):
        rng = random.Random(12)
        outcome = {"hit": [], "miss": [], "behind": [], "beyond": []}
        for index in range(160):
            ray = geometry.random_ray(rng, index, batch_end=True)
            kind = list(outcome)[index % 4]
            points = rng.randint(3, 8)
            if kind == "hit":
                strand = geometry.strand_near_ray(rng, ray, points, hit=True)
            elif kind == "miss":
                strand = geometry.strand_near_ray(rng, ray, points, hit=False)
            else:
                strand = geometry.strand_near_ray(rng, ray, points, hit=True, where=kind)
            record = unit.run_batches(geometry.fill_banks([strand]), [ray], (8, 0))[0][0]
            outcome[kind].append(not record.is_miss())
        self.assertEqual(sum(outcome["hit"]), len(outcome["hit"]))
        self.assertEqual(sum(outcome["miss"]) + sum(outcome["behind"]) + sum(outcome["beyond"]), 0)
        report("strands aimed to hit are hit, the others are missed (40 each)")

    def test_three_point_strands(self):
        rng = random.Random(6)
        rays = geometry.random_rays(rng, 4)
        strands = geometry.strands_for_rays(rng, rays, 80, points=(3, 3))
        stream = geometry.fill_banks(strands)
        self.assertEqual(len(unit.segments(stream[:256], 0)), 80)
        report("strands of three points give one segment each")


if __name__ == "__main__":
    unittest.main()
