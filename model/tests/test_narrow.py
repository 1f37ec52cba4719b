"""Narrowing tests"""

import random
import sys
import unittest
from fractions import Fraction
from math import comb

from ciu_model import fp32
from ciu_model import front_end
from ciu_model import narrow
from ciu_model import vectors
from tests import exact


def report(message):
    print(f"  narrow: {message}", file=sys.stderr, flush=True)


def exact_split(coefficients):
    row = list(coefficients)
    left = [row[0]]
    right = [row[-1]]
    while len(row) > 1:
        row = [(row[index] + row[index + 1]) / 2 for index in range(len(row) - 1)]
        left.append(row[0])
        right.append(row[-1])
    right.reverse()
    return left, right


def exact_on_interval(coefficients, a, k):
    """Exact Bernstein coefficients on [a, a + 2^(16 - k)) by the same halvings."""
    current = list(coefficients)
    for level in range(k):
        bit = (a >> (15 - level)) & 1
        left, right = exact_split(current)
        current = right if bit else left
    return current


def evaluate(coefficients, u):
    degree = len(coefficients) - 1
    total = 0
    for index, value in enumerate(coefficients):
        total += value * comb(degree, index) * u ** index * (1 - u) ** (degree - index)
    return total


def scaled(values, shared):
    return [exact.value(value) * Fraction(2) ** (153 - shared) for value in values]


def geometry_cases(count, seed):
    rng = random.Random(seed)
    for _ in range(count):
        ray, frame, window = vectors.random_test_geometry(rng)
        world = front_end.world_points(window)
        f, z = front_end.coefficients(world, ray.origin, frame)
        yield f, z, front_end.prepare(f, z, frame.zmax, front_end.radius_exponent(world))


class Bounds(unittest.TestCase):
    """The specification's error bounds hold along every path the model takes."""

    def test_coefficients_stay_bracketed(self):
        checked = 0
        clamps = 0
        for f, z, prepared in geometry_cases(400, 41):
            true_f = scaled(f, prepared.Ef)
            true_z = scaled(z, prepared.Ez)
            state = narrow.State(F=list(prepared.F), Z=list(prepared.Z))
            for _ in range(15):
                if state.status != narrow.LIVE:
                    break
                a_before = state.a
                k_before = state.k
                c_before = state.c
                narrow.step(state, prepared.Zlim, 0)

                # Newton clamp leaves no root before c
                if state.c > c_before:
                    clamps += 1
                    here = exact_on_interval(true_f, a_before, k_before)
                    width = 1 << (16 - k_before)
                    end = min(state.c, a_before + width)
                    for sample in range(33):
                        position = Fraction(a_before) + Fraction(end - a_before) * sample / 33
                        u = (position - a_before) / width
                        self.assertGreater(evaluate(here, u), 0, f"root before clamp, f {f}")
                if state.status == narrow.DEAD:
                    break

                # Bracket of every stored coefficient
                exact_f = exact_on_interval(true_f, state.a, state.k)
                exact_z = exact_on_interval(true_z, state.a, state.k)
                for low, value in zip(state.F, exact_f):
                    self.assertTrue(low <= value <= low + narrow.f_error(state.k), f"F bound at k {state.k}")
                for low, value in zip(state.Z, exact_z):
                    self.assertTrue(low <= value <= low + narrow.z_error(state.k), f"Z bound at k {state.k}")
                checked += 1
        self.assertGreater(clamps, 20)
        report(f"{checked} narrowed intervals inside the error bounds, {clamps} Newton clamps leave no root")

    def test_newton_kill_is_safe(self):
        kills = 0
        for f, z, prepared in geometry_cases(600, 43):
            state = narrow.State(F=list(prepared.F), Z=list(prepared.Z))
            for _ in range(8):
                if state.status != narrow.LIVE:
                    break
                a_before = state.a
                k_before = state.k
                alive = narrow.newton(state)
                if not alive:
                    kills += 1
                    here = exact_on_interval(scaled(f, prepared.Ef), a_before, k_before)
                    for sample in range(65):
                        self.assertGreater(evaluate(here, Fraction(sample, 65)), 0)
                    break
                state.c = 0
                state.a = a_before
                state.k = k_before
                narrow.step(state, prepared.Zlim, 0)
        self.assertGreater(kills, 20)
        report(f"{kills} Newton kills checked: f stays positive on the interval")


class Steps(unittest.TestCase):
    def test_split(self):
        left, right = narrow.split([8, 0, 0, 0, 0])
        self.assertEqual(left, [8, 4, 2, 1, 0])
        self.assertEqual(right, [0, 0, 0, 0, 0])
        left, right = narrow.split([-3, 0, 0])
        self.assertEqual(left, [-3, -2, -1])
        self.assertEqual(right, [-1, 0, 0])
        report("de Casteljau with floor averages")

    def test_step_limit_zero_acts_as_one(self):
        F = [-100, -100, -100, -100, -100]
        Z = [1000, 1000, 1000]
        state = narrow.narrow(F, Z, 5000, 0, 0)
        self.assertEqual((state.k, state.status, state.a), (1, narrow.LIVE, 0))
        state = narrow.narrow(F, Z, 5000, 15, 0)
        self.assertEqual(state.k, 15)
        report("step limit 0 runs one step, 15 runs fifteen")

    def test_tolerance(self):
        F = [-100, -100, -100, -100, -100]
        Z = [1000, 1000, 1000]
        state = narrow.narrow(F, Z, 5000, 8, 4096)
        self.assertEqual((state.k, state.status), (4, narrow.DONE))
        state = narrow.narrow(F, Z, 5000, 8, 4095)
        self.assertEqual((state.k, state.status), (5, narrow.DONE))
        state = narrow.narrow(F, Z, 5000, 8, 0xFFFF)
        self.assertEqual((state.k, state.status), (1, narrow.DONE))
        report("tolerance stops a test once the width is at most the value")

    def test_right_half_and_clamp(self):
        # Newton clamps at floor(16384 * 4000 / 4001), then the right half is kept
        F = [4000, 0, -4000, -4000, -4000]
        Z = [1000, 1000, 1000]
        state = narrow.narrow(F, Z, 5000, 1, 0)
        self.assertEqual(state.status, narrow.LIVE)
        self.assertEqual(state.c, 16379)
        self.assertEqual((state.a, state.k), (0, 1))
        state = narrow.narrow(F, Z, 5000, 2, 0)
        self.assertEqual((state.a, state.k), (16384, 2))
        self.assertEqual(narrow.candidate(state)[2], 16384)
        report("Newton clamp and the right half")

    def test_depth_rules(self):
        F = [-100, -100, -100, -100, -100]
        self.assertEqual(narrow.narrow(F, [-10, -10, -10], 5000, 8, 0).status, narrow.DEAD)
        self.assertEqual(narrow.narrow(F, [-2, -2, -2], 5000, 1, 0).status, narrow.LIVE)
        self.assertEqual(narrow.narrow(F, [6000, 6000, 6000], 5000, 8, 0).status, narrow.DEAD)
        self.assertEqual(narrow.narrow(F, [5000, 5000, 5000], 5000, 8, 0).status, narrow.LIVE)
        report("halves behind the origin or past Zlim die")

    def test_near_test_has_no_allowance(self):
        # At level 1 a half survives while max(Z) + 2 >= 0, however far Zlim reaches
        F = [-100, -100, -100, -100, -100]
        self.assertEqual(narrow.narrow(F, [-2, -2, -2], front_end.LIMIT, 1, 0).status, narrow.LIVE)
        self.assertEqual(narrow.narrow(F, [-3, -3, -3], front_end.LIMIT, 1, 0).status, narrow.DEAD)
        self.assertEqual(narrow.narrow(F, [-3, -3, 0], front_end.LIMIT, 1, 0).a, 32768)
        report("the window behind the origin is the error bound alone")

    def test_radius_allowance_in_depth_limit(self):
        # zmax 10 at Ez 130 is 0x5000000 units of Z; a radius exponent field Er adds 2^(Er - 103)
        zmax = fp32.from_float(10.0)
        self.assertEqual(front_end.z_limit(zmax, 130, 0), 0x5000000)
        self.assertEqual(front_end.z_limit(zmax, 130, 127), 0x6000000)
        self.assertEqual(front_end.z_limit(zmax, 130, 110), 0x5000080)
        self.assertEqual(front_end.z_limit(zmax, 130, 90), 0x5000001)
        self.assertEqual(front_end.z_limit(zmax, 130, 160), front_end.LIMIT)
        self.assertEqual(front_end.z_limit(zmax, 0, 127), front_end.LIMIT)
        self.assertEqual(front_end.radius_allowance(127, 130), 1 << 24)
        self.assertEqual(front_end.radius_allowance(0, 130), 0)
        report("the depth limit grows by a power of two above the radius, from 2^0 up to the limit")

    def test_right_half_set_aside(self):
        # f(1) < 0, so a root exists. Both halves survive the first step and the left one is kept,
        # since their least z are equal. It dies in the third step, after its Newton clamp, and the
        # right half set aside in the first gives the candidate's F and Z, with u at the clamp.
        F = [25, -41, 38, 366, -24]
        Z = [1000, 1000, 1000]
        state = narrow.narrow(F, Z, 5000, 8, 0)
        self.assertEqual((state.status, state.a, state.k, state.c), (narrow.DEAD, 0, 2, 5688))
        self.assertEqual((state.floor, state.floor_F, state.floor_Z), (True, -24, 1000))
        self.assertEqual(narrow.candidate(state), (-24, 1000, 5688))
        report("a dead left half leaves the right half set aside as the candidate, u at its own clamp")

    def test_nearer_half_kept(self):
        F = [-100, -100, -100, -100, -100]

        # Depth falling along u: the right half is kept at every step
        state = narrow.narrow(F, [3000, 2000, 1000], 5000, 8, 0)
        self.assertEqual((state.status, state.k, state.a), (narrow.LIVE, 8, 65280))
        self.assertEqual((state.floor, state.floor_F, state.floor_Z), (True, -100, 1006))
        self.assertEqual(narrow.candidate(state), (-100, 1000, 65280))

        # Depth rising along u: the left half is kept
        state = narrow.narrow(F, [1000, 2000, 3000], 5000, 8, 0)
        self.assertEqual((state.k, state.a, state.floor_Z), (8, 0, 1006))
        self.assertEqual(narrow.candidate(state), (-100, 1000, 0))

        # Equal depth keeps the left half
        state = narrow.narrow(F, [1000, 1000, 1000], 5000, 8, 0)
        self.assertEqual((state.a, state.floor_Z), (0, 1000))
        self.assertEqual(narrow.candidate(state), (-100, 1000, 0))
        report("the half with the smaller least z is kept, the left one on a tie")

    def test_set_aside_bound_merges(self):
        # The candidate takes the least F and the least Z apart, and u from its own interval
        state = narrow.State(F=[-5, -5, -5, -5, -5], Z=[40, 40, 40], a=1024, k=6, c=1100)
        state.floor, state.floor_F, state.floor_Z = True, -3, 30
        self.assertEqual(narrow.candidate(state), (-5, 30, 1100))
        state.floor_F, state.floor_Z = -9, 50
        self.assertEqual(narrow.candidate(state), (-9, 40, 1100))
        state.c = 0
        self.assertEqual(narrow.candidate(state), (-9, 40, 1024))
        state.status = narrow.DEAD
        self.assertEqual(narrow.candidate(state), (-9, 50, 1024))
        state.floor = False
        self.assertIsNone(narrow.candidate(state))
        report("the candidate takes each least value apart, and u = max(a, c) of its own interval")

if __name__ == "__main__":
    unittest.main()
