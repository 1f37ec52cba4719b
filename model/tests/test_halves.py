"""Both-halves search tests"""

import random
import sys
import unittest

from ciu_model import front_end
from ciu_model import geometry
from ciu_model import halves
from ciu_model import narrow
from ciu_model import unit
from ciu_model import vectors
from ciu_model.ray import Ray


def report(message):
    print(f"  halves: {message}", file=sys.stderr, flush=True)


def fields(state):
    return state.F, state.Z, state.a, state.k, state.c, state.status


def curl_case():
    """The U-shaped segment of the specification's example, on the z axis."""
    ray = Ray.from_floats((0.0, 0.0, 0.0), (0.0, 0.0, 1.0), 100.0, 1, batch_end=True)
    strand = [geometry.fp32_point(x, y, z, 1.0) for x, y, z in ((-3.0, 4.0, 10.0), (0.0, -3.0, 10.0), (1.0, 4.0, 8.0))]
    return ray, strand


class Searches(unittest.TestCase):
    def test_same_path_while_specified_lives(self):
        rng = random.Random(61)
        cases = []
        for _ in range(300):
            ray, frame, window = vectors.random_test_geometry(rng)
            cases.append((ray, window))
        for number in range(100):
            ray = geometry.random_ray(rng, number)
            cases.append((ray, tuple(halves.curl_strand(rng, ray))))
        living = 0
        for ray, window in cases:
            context = unit.Context(ray)
            f, z = front_end.coefficients(front_end.world_points(window), ray.origin, context.frame)
            prepared = front_end.prepare(f, z, context.frame.zmax)
            arguments = (prepared.F, prepared.Z, prepared.Zlim, 8, 0)
            specified = narrow.narrow(*arguments)
            if specified.status == narrow.DEAD:
                continue
            living += 1
            self.assertEqual(fields(halves.complete(*arguments)[0]), fields(specified))
            self.assertEqual(fields(halves.backtrack(*arguments)), fields(specified))
        self.assertGreater(living, 100)
        report(f"{living} surviving tests end in the specified interval under both searches")

    def test_dropped_right_half(self):
        # Use the coefficients of the specification's weakness, whose left half dies at level 2
        F = [25, -41, 38, 366, -24]
        Z = [1000, 1000, 1000]
        self.assertEqual(narrow.narrow(F, Z, 5000, 8, 0).status, narrow.DEAD)
        state, taken = halves.complete(F, Z, 5000, 8, 0)
        self.assertEqual((state.status, state.k, state.a), (narrow.LIVE, 8, 64256))
        self.assertEqual(taken, 10)
        self.assertEqual(halves.backtrack(F, Z, 5000, 8, 0).k, 6)
        report("a dead left half falls back to the right half, 10 steps to level 8")

    def test_documented_curl(self):
        ray, strand = curl_case()
        record = unit.run_batches(geometry.fill_banks([strand]), [ray])[0][0]
        self.assertTrue(record.is_miss())
        test = halves.SegmentTest(unit.Context(ray), front_end.world_points(tuple(strand)), 8, 0)
        self.assertIsNone(test.outcomes["specified"])
        self.assertEqual(test.outcomes["complete"], (0x41176394, 45262))
        self.assertEqual(test.outcomes["backtrack"], (0x4115D2FB, 45260))
        self.assertTrue(halves.touches(test, test.states["complete"]))
        report("the documented curl misses as specified and hits at t = 9.4618 with both halves")

    def test_counts_add_up(self):
        counts, _ = halves.run_job(("curl", 0, 40))
        self.assertEqual(counts[("ray", "count")], 40)
        for search in halves.SEARCHES[1:]:
            total = sum(counts[("test", search, kind)] for kind in (halves.SAME, halves.MISS_FOR_HIT, halves.FARTHER, halves.OTHER))
            self.assertEqual(total, counts[("test", "count")])
        counts, _ = halves.run_job(("file", halves.CASES / "ciu_top_workload_n3.hex", 0))
        self.assertGreater(counts[("file", "records")], 0)
        self.assertEqual(counts[("file", "record mismatch")], 0)
        report(f"counts add up, and the workload file's {counts[('file', 'records')]} records match the model")


if __name__ == "__main__":
    unittest.main()
