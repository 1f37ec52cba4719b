"""Vector dump checks"""

import contextlib
import io
import sys
import unittest

from ciu_model import fp32
from ciu_model import vectors

FIELDS = {
    "fp_add": 3,
    "fp_mul": 3,
    "fp_div": 3,
    "fp_sqrt": 2,
    "dot3": 10,
    "ray_setup": 15,
    "front_end": 32,
    "block": 12,
    "narrow": 32,
    "retire": 11,
}


def report(message):
    print(f"  vectors: {message}", file=sys.stderr, flush=True)


def dump(kind, count, seed):
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        vectors.main([kind, "--count", str(count), "--seed", str(seed)])
    return output.getvalue().splitlines()


class Dump(unittest.TestCase):
    def test_every_kind(self):
        for kind, width in FIELDS.items():
            lines = dump(kind, 50, 3)
            self.assertEqual(len(lines), 50, kind)
            for line in lines:
                fields = line.split()
                self.assertEqual(len(fields), width, f"{kind}: {line}")
                for field in fields:
                    int(field, 16)
            self.assertEqual(lines, dump(kind, 50, 3), kind)
            report(f"{kind}: 50 lines of {width} hex fields, repeatable")
        self.assertEqual(set(FIELDS), set(vectors.KINDS))

    def test_results_recompute(self):
        for line in dump("fp_add", 300, 8):
            a, b, result = (int(field, 16) for field in line.split())
            self.assertEqual(fp32.add(a, b), result)
        for line in dump("dot3", 300, 8):
            values = [int(field, 16) for field in line.split()]
            self.assertEqual(fp32.dot3(values[0:3], values[3:6], values[6:9]), values[9])
        report("fp_add and dot3 lines recompute")

    def test_hard_cases_present(self):
        lines = [line.split() for line in dump("fp_add", 2000, 1)]
        results = [int(fields[2], 16) for fields in lines]
        inputs = [int(field, 16) for fields in lines for field in fields[:2]]
        self.assertIn(fp32.ZERO, results)
        self.assertIn(fp32.MINUS_ZERO, results)
        self.assertTrue(any(fp32.is_subnormal(value) for value in inputs))
        self.assertTrue(any(fp32.exponent_field(value) == 1 for value in results))
        report("fp_add lines include signed zeros, subnormal inputs and results at 2^-126")


if __name__ == "__main__":
    unittest.main()
