"""FP32 operation tests"""

import random
import sys
import unittest
from fractions import Fraction

import numpy

from ciu_model import fp32
from ciu_model import operands
from tests import exact


def report(message):
    print(f"  fp32: {message}", file=sys.stderr, flush=True)


def random_normals(generator, count, low, high):
    signs = generator.integers(0, 2, count, dtype=numpy.uint32) << numpy.uint32(31)
    exponents = generator.integers(low, high + 1, count, dtype=numpy.uint32) << numpy.uint32(23)
    fractions = generator.integers(0, 1 << 23, count, dtype=numpy.uint32)
    return signs | exponents | fractions


def normal_pattern(bits):
    exponent = (bits >> 23) & 0xFF
    return 2 <= exponent <= 254


class AgainstNumpy(unittest.TestCase):
    """Operands and results in the normal range, where numpy float32 rounds the same way."""

    count = 20000

    def setUp(self):
        generator = numpy.random.default_rng(2024)
        self.a = random_normals(generator, self.count, 64, 190)
        self.b = random_normals(generator, self.count, 64, 190)

    def compare(self, name, operation, expected, unary=False):
        checked = 0
        for index in range(self.count):
            reference = int(expected[index])
            if not normal_pattern(reference):
                continue
            a = int(self.a[index])
            b = int(self.b[index])
            result = operation(a) if unary else operation(a, b)
            self.assertEqual(result, reference, f"{name} {a:08x} {b:08x}")
            checked += 1
        report(f"{name}: {checked} operand pairs match numpy")
        self.assertGreater(checked, self.count // 2)

    def test_add(self):
        expected = (self.a.view(numpy.float32) + self.b.view(numpy.float32)).view(numpy.uint32)
        self.compare("add", fp32.add, expected)

    def test_sub(self):
        expected = (self.a.view(numpy.float32) - self.b.view(numpy.float32)).view(numpy.uint32)
        self.compare("sub", fp32.sub, expected)

    def test_mul(self):
        expected = (self.a.view(numpy.float32) * self.b.view(numpy.float32)).view(numpy.uint32)
        self.compare("mul", fp32.mul, expected)

    def test_div(self):
        expected = (self.a.view(numpy.float32) / self.b.view(numpy.float32)).view(numpy.uint32)
        self.compare("div", fp32.div, expected)

    def test_sqrt(self):
        self.a &= numpy.uint32(0x7FFFFFFF)
        expected = numpy.sqrt(self.a.view(numpy.float32)).view(numpy.uint32)
        self.compare("sqrt", fp32.sqrt, expected, unary=True)


class AgainstExactRounding(unittest.TestCase):
    """The hard operand mixes of the vector dump against independent rational rounding."""

    count = 6000

    def run_binary(self, name, generate, operation, combine, zero_sign):
        rng = random.Random(77)
        for _ in range(self.count):
            a, b = generate(rng)
            expected = exact.round_exact(combine(exact.value(a), exact.value(b)), zero_sign(a, b))
            self.assertEqual(operation(a, b), expected, f"{name} {a:08x} {b:08x}")
        report(f"{name}: {self.count} hard-case operand pairs match exact rounding")

    def test_add(self):
        def zero_sign(a, b):
            both_zero = exact.value(a) == 0 and exact.value(b) == 0
            return fp32.sign_of(a) & fp32.sign_of(b) if both_zero else 0

        self.run_binary("add", operands.add_operands, fp32.add, lambda x, y: x + y, zero_sign)

    def test_mul(self):
        self.run_binary(
            "mul", operands.mul_operands, fp32.mul, lambda x, y: x * y,
            lambda a, b: fp32.sign_of(a) ^ fp32.sign_of(b),
        )

    def test_div(self):
        self.run_binary(
            "div", operands.div_operands, fp32.div, lambda x, y: x / y,
            lambda a, b: fp32.sign_of(a) ^ fp32.sign_of(b),
        )


class IntegerChecks(unittest.TestCase):
    """Quotients and roots checked by integer comparisons, without any rounding code."""

    def test_div_bracket(self):
        rng = random.Random(5)
        checked = 0
        for _ in range(20000):
            a, b = operands.div_operands(rng)
            result = fp32.div(a, b)
            exact_quotient = exact.value(a) / exact.value(b)
            if exact_quotient == 0 or not fp32.is_finite(result) or result & 0x7FFFFFFF == 0:
                continue
            # The exact quotient lies within half an ulp of the result
            quotient = abs(exact.value(result))
            unit = Fraction(2) ** (exact.binade(quotient) - 23)
            low = quotient - unit / 2 if quotient > Fraction(2) ** exact.binade(quotient) else quotient - unit / 4
            high = quotient + unit / 2
            self.assertTrue(low <= abs(exact_quotient) <= high, f"div {a:08x} {b:08x}")
            checked += 1
        report(f"div: {checked} quotients within half an ulp")

    def test_sqrt_bracket(self):
        rng = random.Random(6)
        checked = 0
        for _ in range(20000):
            a = operands.sqrt_operand(rng)
            result = fp32.sqrt(a)
            if exact.value(a) == 0:
                self.assertEqual(result, a & fp32.SIGN_BIT, f"sqrt {a:08x}")
                continue
            # (root - half ulp)^2 < a < (root + half ulp)^2, with no ties possible
            root = exact.value(result)
            unit = Fraction(2) ** (exact.binade(root) - 23)
            low = root - unit / 2 if root > Fraction(2) ** exact.binade(root) else root - unit / 4
            high = root + unit / 2
            self.assertTrue(low * low < exact.value(a) < high * high, f"sqrt {a:08x}")
            checked += 1
        report(f"sqrt: {checked} roots bracketed by integer squares")


class ZeroRules(unittest.TestCase):
    def test_signs(self):
        one = fp32.ONE
        cases = [
            (fp32.add(one, fp32.neg(one)), fp32.ZERO),
            (fp32.add(fp32.neg(one), one), fp32.ZERO),
            (fp32.add(fp32.ZERO, fp32.ZERO), fp32.ZERO),
            (fp32.add(fp32.MINUS_ZERO, fp32.MINUS_ZERO), fp32.MINUS_ZERO),
            (fp32.add(fp32.MINUS_ZERO, fp32.ZERO), fp32.ZERO),
            (fp32.add(fp32.ZERO, fp32.MINUS_ZERO), fp32.ZERO),
            (fp32.sub(fp32.MINUS_ZERO, fp32.ZERO), fp32.MINUS_ZERO),
            (fp32.mul(fp32.MINUS_ZERO, one), fp32.MINUS_ZERO),
            (fp32.mul(fp32.MINUS_ZERO, fp32.neg(one)), fp32.ZERO),
            (fp32.sqrt(fp32.MINUS_ZERO), fp32.MINUS_ZERO),
            (fp32.sqrt(fp32.ZERO), fp32.ZERO),
            (fp32.div(fp32.MINUS_ZERO, one), fp32.MINUS_ZERO),
        ]
        for index, (result, expected) in enumerate(cases):
            self.assertEqual(result, expected, f"zero rule {index}")
        report(f"{len(cases)} zero-sign rules hold")

    def test_subnormal_inputs(self):
        tiny = 0x00000001
        minus_tiny = 0x807FFFFF
        self.assertEqual(fp32.add(tiny, minus_tiny), fp32.ZERO)
        self.assertEqual(fp32.add(minus_tiny, minus_tiny), fp32.MINUS_ZERO)
        self.assertEqual(fp32.mul(tiny, fp32.ONE), fp32.ZERO)
        self.assertEqual(fp32.mul(minus_tiny, fp32.ONE), fp32.MINUS_ZERO)
        self.assertEqual(fp32.add(tiny, fp32.ONE), fp32.ONE)
        self.assertEqual(fp32.sqrt(minus_tiny), fp32.MINUS_ZERO)
        report("subnormal inputs read as signed zeros")

    def test_flush_edge(self):
        # Flush (1 - 2^-24) * 2^-126, which gradual underflow would round up to 2^-126
        smallest = 0x00800000
        just_below = fp32.mul(0x3F7FFFFF, smallest)
        self.assertEqual(just_below, fp32.ZERO)
        self.assertEqual(fp32.mul(0x3F7FFFFF, 0x00800001), smallest)
        self.assertEqual(fp32.mul(0x3F000000, 0x80800000), fp32.MINUS_ZERO)
        self.assertEqual(fp32.mul(0x7F000000, 0x40000000), fp32.INFINITY)
        self.assertEqual(fp32.mul(0xFF000000, 0x40000000), fp32.SIGN_BIT | fp32.INFINITY)
        report("flush below 2^-126 and overflow to infinity")


class BlockConversion(unittest.TestCase):
    def test_floor_and_exponent(self):
        rng = random.Random(9)
        for _ in range(3000):
            values = [operands.random_normal(rng, 100, 154) for _ in range(5)]
            values[rng.randrange(5)] = operands.random_special(rng)
            shared, mantissas = fp32.block_convert(values)
            self.assertEqual(shared, max(fp32.decode(value)[1] for value in values))
            for value, mantissa in zip(values, mantissas):
                scaled = exact.value(value) * Fraction(2) ** (153 - shared)
                self.assertTrue(mantissa <= scaled < mantissa + 1)
                self.assertTrue(-(1 << 27) <= mantissa < (1 << 27))
        self.assertEqual(fp32.block_convert([fp32.ZERO, 0x80000001, fp32.MINUS_ZERO]), (0, [0, 0, 0]))
        report("block conversion floors every element below 2^27")


if __name__ == "__main__":
    unittest.main()
