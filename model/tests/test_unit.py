"""Batch tests"""

import random
import sys
import time
import unittest

from ciu_model import fp32
from ciu_model import geometry
from ciu_model import unit
from ciu_model.ray import Ray


def report(message):
    print(f"  unit: {message}", file=sys.stderr, flush=True)


def straight_strand(z, radius=1.0):
    return [geometry.fp32_point(x, 0.0, z, radius) for x in (-0.2, 0.0, 0.2)]


def axis_ray(direction_z, t_max, ray_id=7):
    return Ray.from_floats((0.0, 0.0, 0.0), (0.0, 0.0, direction_z), t_max, ray_id, batch_end=True)


def single(strand, ray, configuration=(8, 0)):
    passes = unit.run_batches(geometry.fill_banks([strand]), [ray], configuration)
    return passes[0][0]


class Cases(unittest.TestCase):
    def test_front_surface(self):
        record = single(straight_strand(10.0), axis_ray(1.0, 100.0))
        t = fp32.to_float(record.t)
        self.assertFalse(record.is_miss())
        self.assertAlmostEqual(t, 9.0, delta=0.01)
        self.assertEqual((record.ray_id, record.segment_index), (7, 0))
        report(f"unit direction: hit at t = {t:.5f}, u = {record.u}")

    def test_direction_length(self):
        record = single(straight_strand(10.0), axis_ray(2.0, 6.0))
        t = fp32.to_float(record.t)
        self.assertFalse(record.is_miss())
        self.assertAlmostEqual(t, 4.5, delta=0.005)
        report(f"direction of length 2: hit at t = {t:.5f}")

    def test_behind_and_beyond(self):
        self.assertTrue(single(straight_strand(-10.0), axis_ray(1.0, 100.0)).is_miss())
        self.assertTrue(single(straight_strand(200.0), axis_ray(1.0, 100.0)).is_miss())
        self.assertTrue(single(straight_strand(10.0), axis_ray(1.0, 8.0)).is_miss())
        self.assertTrue(single(straight_strand(10.0), axis_ray(2.0, 4.0)).is_miss())
        report("strands behind the origin or past t_max miss")

    def test_nearest_end(self):
        # A segment on the ray reports its near end's front surface whichever way it runs
        strand = [geometry.fp32_point(0.0, 0.0, z, 1.0) for z in (20.0, 15.0, 10.0)]
        record = single(strand, axis_ray(1.0, 100.0))
        self.assertEqual((fp32.to_float(record.t), record.u), (11.5, 65280))
        strand.reverse()
        record = single(strand, axis_ray(1.0, 100.0))
        self.assertEqual((fp32.to_float(record.t), record.u), (11.5, 0))
        report("a segment reports its nearest front surface, t = 11.5, in both directions")

    def test_padding(self):
        stream = geometry.padding_points(256, (0.0, 0.0, 10.0))
        self.assertEqual(unit.segments(stream, 0), [])
        record = unit.run_batches(stream, [axis_ray(1.0, 100.0)], (8, 0))[0][0]
        self.assertEqual(record, unit.Record(7, unit.MISS_INDEX, fp32.INFINITY, 0))
        report("padding points form no segment")

    def test_bank_start(self):
        # A strand runs across the bank boundary with no start flag on point 256
        strand = [geometry.fp32_point(-0.2 + 0.1 * index, 0.0, 10.0, 1.0) for index in range(6)]
        stream = geometry.padding_points(253) + [(point, index == 0) for index, point in enumerate(strand)]
        stream += geometry.padding_points(253)
        self.assertEqual(len(stream), 512)
        first = unit.segments(stream[:256], 0)
        second = unit.segments(stream[256:], 256)
        self.assertEqual([segment.index for segment in first], [253])
        self.assertEqual([segment.index for segment in second], [256])
        self.assertTrue(second[0].first)
        report("a bank's first point starts a strand")


class Batches(unittest.TestCase):
    def test_incomplete_bank_and_group(self):
        stream = geometry.fill_banks([straight_strand(10.0)])
        ray = axis_ray(1.0, 100.0)
        open_ray = Ray(ray.origin, ray.direction, ray.t_max, 9, False)
        self.assertEqual(len(unit.run_batches(stream[:255], [ray])), 0)
        self.assertEqual(len(unit.run_batches(stream, [open_ray])), 0)
        self.assertEqual(len(unit.run_batches(stream + stream[:100], [ray, ray])), 1)
        self.assertEqual(len(unit.run_batches(stream + stream, [ray, ray])), 2)
        report("a partial bank or an open group forms no pass")

    def test_group_size(self):
        ray = axis_ray(1.0, 100.0)
        open_ray = Ray(ray.origin, ray.direction, ray.t_max, 1, False)
        groups = unit.groups([open_ray] * 130, 4)
        self.assertEqual([len(group) for group in groups], [64, 64])
        groups = unit.groups([open_ray] * 50 + [ray] + [open_ray] * 3, 3)
        self.assertEqual([len(group) for group in groups], [48, 3])
        report("groups close at 16 N rays or at batch end")

    def test_ray_forms(self):
        ray = axis_ray(1.0, 100.0)
        stream = geometry.fill_banks([straight_strand(10.0)])
        tuple_form = (ray.origin, ray.direction, ray.t_max, ray.ray_id, True)
        expected = unit.run_batches(stream, [ray])
        self.assertEqual(unit.run_batches(stream, [ray.word()]), expected)
        self.assertEqual(unit.run_batches(stream, [tuple_form]), expected)
        report("ray objects, words and tuples agree")

    def test_closest_and_equal(self):
        near = straight_strand(10.0)
        far = straight_strand(20.0)
        ray = axis_ray(1.0, 100.0)
        record = unit.run_batches(geometry.fill_banks([far, near]), [ray])[0][0]
        self.assertEqual(record.segment_index, 3)
        record = unit.run_batches(geometry.fill_banks([near, far]), [ray])[0][0]
        self.assertEqual(record.segment_index, 0)
        record = unit.run_batches(geometry.fill_banks([near, far, near]), [ray])[0][0]
        self.assertEqual(record.segment_index, 0)
        report("closest hit wins and equal t keeps the earlier segment")

    def test_indices_and_configuration(self):
        ray = axis_ray(1.0, 100.0)
        tilted = [geometry.fp32_point(-3.0 + 3.0 * index, 0.5, 10.0 + 4.0 * index, 1.0) for index in range(3)]
        stream = geometry.fill_banks([tilted]) * 2
        passes = unit.run_batches(stream, [ray, ray], [(8, 0), (2, 0)])
        self.assertEqual([records[0].segment_index for records in passes], [0, 256])
        self.assertNotEqual(passes[0][0].t, passes[1][0].t)
        wrapped = unit.segments(stream[:256], 0xFFFFFFFF)
        self.assertEqual(wrapped[0].index, 0xFFFFFFFF)
        record = passes[1][0]
        word = record.word()
        self.assertEqual((word & 0xFFFF, (word >> 16) & 0xFFFFFFFF, (word >> 48) & 0xFFFFFFFF, word >> 80),
                         (record.ray_id, record.segment_index, record.t, record.u))
        report("fill-stream indices and one configuration per pass")

    def test_speed(self):
        rng = random.Random(23)
        rays = geometry.random_rays(rng, 64)
        strands = geometry.strands_for_rays(rng, rays, 25, hit_share=0.5, points=(10, 10))
        stream = geometry.fill_banks(strands)
        self.assertEqual(len(unit.segments(stream, 0)), 200)
        start = time.monotonic()
        records = unit.run_batches(stream, rays, (8, 0))[0]
        elapsed = time.monotonic() - start
        hits = sum(not record.is_miss() for record in records)
        self.assertLess(elapsed, 60.0)
        report(f"64 rays x 200 segments at step limit 8 in {elapsed:.1f} s, {hits} rays hit")


if __name__ == "__main__":
    unittest.main()
