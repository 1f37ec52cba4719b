"""Accuracy tests"""

import sys
import unittest

from ciu_model import accuracy
from ciu_model import fp32
from ciu_model import front_end
from ciu_model import geometry
from ciu_model import unit
from ciu_model.ray import Ray


def report(message):
    print(f"  accuracy: {message}", file=sys.stderr, flush=True)


def record_of(strands, t_max):
    """The record of one ray from the origin along +z with t_max given as FP32 bits, against the strands in one bank."""
    ray = Ray(origin=(fp32.ZERO,) * 3, direction=(fp32.ZERO, fp32.ZERO, fp32.ONE), t_max=t_max, ray_id=0, batch_end=True)
    points = [[geometry.fp32_point(*point) for point in strand] for strand in strands]
    return unit.run_batches(geometry.fill_banks(points), [ray])[0][0]


AXIS_STRAND = [(0.0, 0.0, 20.0, 1.0), (0.0, 0.0, 15.0, 1.0), (0.0, 0.0, 10.0, 1.0)]
ACROSS_STRAND = [(-1.0, 0.0, 13.0, 0.5), (0.0, 0.0, 13.0, 0.5), (1.0, 0.0, 13.0, 0.5)]
CURL_STRAND = [(-3.0, 4.0, 10.0, 1.0), (0.0, -3.0, 10.0, 1.0), (1.0, 4.0, 8.0, 1.0)]
EXAMPLE_STRAND = [(-0.2, 0.0, 10.0, 1.0), (0.0, 0.0, 10.0, 1.0), (0.2, 0.0, 10.0, 1.0)]


class Examples(unittest.TestCase):
    def test_near_end_of_a_segment_toward_the_origin(self):
        record = record_of([AXIS_STRAND, ACROSS_STRAND], fp32.from_float(100.0))
        self.assertEqual((record.segment_index, record.t, record.u), (0, 0x41380000, 65280))
        report("the segment along the ray hits at its near end, t = 11.5, ahead of the one across it")

    def test_curl_hits(self):
        record = record_of([CURL_STRAND], fp32.from_float(100.0))
        self.assertEqual((record.segment_index, record.t, record.u), (0, 0x41014E95, 65280))
        self.assertLess(fp32.to_float(record.t), 8.22)
        report("the curl round the ray hits at t = 8.0817, nearer than its surface at about 8.22")

    def test_window_allows_for_the_radius(self):
        record = record_of([EXAMPLE_STRAND], 0x411E6666)
        self.assertEqual((record.segment_index, record.t, record.u), (0, 0x41100000, 0))
        report("the worked example hits at t = 9.0 with t_max = 9.9")


class Measure(unittest.TestCase):
    def test_no_miss_and_never_farther(self):
        counts = {}
        for kind in ("bent", "curl"):
            counts[kind], errors, example = accuracy.run_job((kind, 0, 150))
            self.assertEqual(counts[kind]["miss for hit"], 0)
            self.assertEqual(counts[kind]["farther"], 0)
            self.assertEqual(counts[kind]["ray farther"], 0)
            self.assertIsNone(example)
            self.assertEqual(len(errors), counts[kind]["exact hits"] - counts[kind]["miss for hit"])
        report(f"{counts['bent']['tests']} bent and {counts['curl']['tests']} curl tests: no miss for a hit and no farther t")

    def test_farther_result_is_caught(self):
        ray = Ray.from_floats((0.0, 0.0, 0.0), (0.0, 0.0, 1.0), 100.0, 0, batch_end=True)
        window = tuple(geometry.fp32_point(*point) for point in EXAMPLE_STRAND)
        test = accuracy.SegmentTest(ray, front_end.world_points(window), 8, 0)
        self.assertIsNotNone(test.result)
        counts = accuracy.Counter()
        self.assertIsNone(test.compare(counts, []))
        test.result = (fp32.from_float(9.01), test.result[1])
        self.assertEqual(test.compare(counts, []), "farther")
        test.result = None
        self.assertEqual(test.compare(counts, []), "miss for hit")
        report("a farther t and a lost hit are counted as faults")

    def test_case_file_matches(self):
        counts, _, _ = accuracy.run_job(("file", accuracy.CASES / "ciu_top_workload_n3.hex", 0))
        self.assertGreater(counts["file records"], 0)
        self.assertEqual(counts["file record mismatch"], 0)
        report(f"the workload file's {counts['file records']} records match the model")


if __name__ == "__main__":
    unittest.main()
