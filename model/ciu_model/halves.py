"""Dropped right halves"""

import argparse
import importlib.util
import math
import multiprocessing
import pathlib
import random
import sys
import time
from collections import Counter
from fractions import Fraction

from . import fp32
from . import front_end
from . import geometry
from . import narrow
from . import retire
from . import unit
from .ray import Ray

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
SEARCHES = ("specified", "backtrack", "complete")
SAME = "same"
MISS_FOR_HIT = "miss instead of hit"
FARTHER = "farther t"
OTHER = "other"


# Searches that keep both halves

def expand(state, Zlim, tolerance):
    """The surviving halves of one step on a LIVE state, left first, as new states."""
    work = narrow.State(F=list(state.F), Z=list(state.Z), a=state.a, k=state.k, c=state.c)
    if not narrow.newton(work):
        return []
    half_width = work.width() >> 1
    level = work.k + 1
    left_F, right_F = narrow.split(work.F)
    left_Z, right_Z = narrow.split(work.Z)
    children = []
    for F, Z, start in ((left_F, left_Z, work.a), (right_F, right_Z, work.a + half_width)):
        if narrow.survives(F, Z, start + half_width, level, Zlim, work.c):
            child = narrow.State(F=F, Z=Z, a=start, k=level, c=work.c)
            if child.width() <= tolerance:
                child.status = narrow.DONE
            children.append(child)
    return children


def dead(F, Z):
    return narrow.State(F=list(F), Z=list(Z), status=narrow.DEAD)


def backtrack(F, Z, Zlim, step_limit, tolerance):
    """Depth-first search within the step limit; a dead end takes the last dropped right half at once."""
    current = narrow.State(F=list(F), Z=list(Z))
    waiting = []
    for _ in range(narrow.steps(step_limit)):
        if current.status != narrow.LIVE:
            break
        children = expand(current, Zlim, tolerance)
        if children:
            current = children[0]
            waiting.extend(children[:0:-1])
        elif waiting:
            current = waiting.pop()
        else:
            return dead(F, Z)
    return current


def complete(F, Z, Zlim, step_limit, tolerance):
    """Leftmost surviving interval at the specified depth with no step limit; returns (state, steps)."""
    depth = narrow.steps(step_limit)
    taken = 0
    waiting = [narrow.State(F=list(F), Z=list(Z))]
    while waiting:
        state = waiting.pop()
        if state.status == narrow.DONE or state.k == depth:
            return state, taken
        taken += 1
        waiting.extend(reversed(expand(state, Zlim, tolerance)))
    return dead(F, Z), taken


def dropped(F, Z, Zlim, step_limit, tolerance):
    """Number of steps on the specified path at which both halves survive."""
    state = narrow.State(F=list(F), Z=list(Z))
    count = 0
    for _ in range(narrow.steps(step_limit)):
        if state.status != narrow.LIVE:
            break
        children = expand(state, Zlim, tolerance)
        if not children:
            break
        count += len(children) - 1
        state = children[0]
    return count


# One ray-segment test

class SegmentTest:
    """One ray-segment test under each search."""

    def __init__(self, context, world, step_limit, tolerance):
        self.f, self.z = front_end.coefficients(world, context.ray.origin, context.frame)
        self.prepared = front_end.prepare(self.f, self.z, context.frame.zmax)
        self.context = context
        prepared = self.prepared
        arguments = (prepared.F, prepared.Z, prepared.Zlim, step_limit, tolerance)
        self.states = {
            "specified": narrow.narrow(*arguments),
            "backtrack": backtrack(*arguments),
        }
        self.states["complete"], self.complete_steps = complete(*arguments)
        self.dropped = dropped(*arguments)
        self.outcomes = {name: self.outcome(state) for name, state in self.states.items()}

    def outcome(self, state):
        """(t, u) on a hit, else None."""
        found = narrow.candidate(state)
        if found is None:
            return None
        Fmin, Zmin, u = found
        prepared = self.prepared
        frame = self.context.frame
        result = retire.retire(Fmin, prepared.Ef, Zmin, prepared.Ez, frame.inv_len, self.context.ray.t_max)
        if not result.hit:
            return None
        return result.t, u


def outcome_difference(specified, other):
    if specified == other:
        return SAME
    if specified is None:
        return MISS_FOR_HIT
    if other is not None and specified[0] > other[0]:
        return FARTHER
    return OTHER


def record_difference(specified, other):
    if specified == other:
        return SAME
    if specified.is_miss() and not other.is_miss():
        return MISS_FOR_HIT
    if not specified.is_miss() and not other.is_miss() and specified.t > other.t:
        return FARTHER
    return OTHER


# Exact look at a differing test

def bernstein(coefficients, u):
    degree = len(coefficients) - 1
    return sum(value * math.comb(degree, index) * u ** index * (1 - u) ** (degree - index) for index, value in enumerate(coefficients))


def exact_value(bits):
    sign, exponent, significand = fp32.decode(bits)
    magnitude = Fraction(significand) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign else magnitude


def touches(test, state, samples=33):
    """True when the FP32 polynomials, evaluated exactly, have f <= 0 and 0 <= z <= zmax at a sample of the interval."""
    f = [exact_value(value) for value in test.f]
    z = [exact_value(value) for value in test.z]
    zmax = exact_value(test.context.frame.zmax)
    width = narrow.FULL >> state.k
    for sample in range(samples):
        u = Fraction(state.a) / narrow.FULL + Fraction(width, narrow.FULL) * sample / (samples - 1)
        depth = bernstein(z, u)
        if bernstein(f, u) <= 0 and 0 <= depth <= zmax:
            return True
    return False


# One pass

def merge(total, counts):
    """Add counts to total, keeping the largest step count."""
    most = max(total[("test", "most steps")], counts[("test", "most steps")])
    total.update(counts)
    total[("test", "most steps")] = most


def run_pass(segment_list, rays, step_limit, tolerance, label):
    """Counts of one pass under every search, the first differing test and the specified records."""
    counts = Counter()
    example = None
    contexts = {name: [unit.Context(ray) for ray in rays] for name in SEARCHES}
    for segment in segment_list:
        world = front_end.world_points(segment.window)
        for position, ray in enumerate(rays):
            test = SegmentTest(contexts["specified"][position], world, step_limit, tolerance)
            counts[("test", "count")] += 1
            counts[("test", "hit", "specified")] += test.outcomes["specified"] is not None
            counts[("test", "hit", "complete")] += test.outcomes["complete"] is not None
            counts[("test", "both survive")] += test.dropped > 0
            counts[("test", "dropped")] += test.dropped > 0 and test.states["specified"].status == narrow.DEAD
            counts[("test", "most steps")] = max(counts[("test", "most steps")], test.complete_steps)
            for name in SEARCHES:
                contexts[name][position].update(segment.index, test.outcomes[name])
            for name in SEARCHES[1:]:
                difference = outcome_difference(test.outcomes["specified"], test.outcomes[name])
                counts[("test", name, difference)] += 1
                if name == "complete" and difference != SAME:
                    counts[("test", "exact touch")] += touches(test, test.states["complete"])
                    if example is None:
                        example = {"label": label, "ray": ray, "window": segment.window, "index": segment.index,
                                   "specified": test.states["specified"], "complete": test.states["complete"],
                                   "outcomes": dict(test.outcomes), "dropped": test.dropped}

    # Compare the closest hit of every ray
    records = {name: [context.record() for context in contexts[name]] for name in SEARCHES}
    for position in range(len(rays)):
        specified = records["specified"][position]
        counts[("ray", "count")] += 1
        counts[("ray", "hit", "specified")] += not specified.is_miss()
        counts[("ray", "hit", "complete")] += not records["complete"][position].is_miss()
        for name in SEARCHES[1:]:
            counts[("ray", name, record_difference(specified, records[name][position]))] += 1
    return counts, example, records["specified"]


# Bench cases

def word_fields(word, width):
    return [(word >> (32 * index)) & 0xFFFFFFFF for index in range(width)]


def read_top_case(path):
    """Batches of one top case file as (step, tolerance, rays, segments, records), for batches that have a bank."""
    batches = {}
    order = []
    for line in path.read_text().splitlines():
        if not line or line.startswith("//"):
            continue
        word = int(line, 16)
        tag = word >> 264
        number = (word >> 256) & 0xFF
        payload = word & ((1 << 256) - 1)
        if tag == 0x02:
            number = payload & 0xFF
            batches[number] = {"step": (payload >> 8) & 0xF, "tolerance": (payload >> 12) & 0xFFFF,
                               "phase": (payload >> 28) & 0xFF, "fills": [], "rays": [], "records": []}
            order.append(number)
        elif tag == 0x03:
            point = tuple(word_fields(payload, 4))
            batches[number]["fills"].append((point, bool((payload >> 128) & 1)))
        elif tag == 0x04:
            batches[number]["rays"].append(Ray.from_word(payload))
        elif tag == 0x05:
            record = unit.Record(payload & 0xFFFF, (payload >> 16) & 0xFFFFFFFF, (payload >> 48) & 0xFFFFFFFF, (payload >> 80) & 0xFFFF)
            batches[number]["records"].append(record)

    # Number the banks of each phase from the reset
    banks = Counter()
    found = []
    for number in order:
        batch = batches[number]
        if not batch["fills"]:
            continue
        base = unit.BANK_POINTS * banks[batch["phase"]]
        banks[batch["phase"]] += 1
        found.append((batch["step"], batch["tolerance"], batch["rays"], unit.segments(batch["fills"], base), batch["records"]))
    return found


def load_case_generator():
    """The bench's case generator, tests/cases/gen_cases.py."""
    spec = importlib.util.spec_from_file_location("gen_cases", CASES / "gen_cases.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# Grazing strands

def turned(rng, heading, largest):
    """heading turned by a random angle of up to largest radians about a random axis."""
    while True:
        other = geometry.random_unit(rng)
        perpendicular = geometry.added(other, geometry.scaled(heading, -geometry.dot(other, heading)))
        if geometry.dot(perpendicular, perpendicular) > 1e-6:
            break
    perpendicular = geometry.normalized(perpendicular)
    angle = rng.uniform(0.0, largest)
    return geometry.added(geometry.scaled(heading, math.cos(angle)), geometry.scaled(perpendicular, math.sin(angle)))


def curve_samples(positions, radii, count=32):
    """(position, radius) along the B-spline of the points, count + 1 samples a segment."""
    samples = []
    for first in range(len(positions) - 2):
        P = positions[first:first + 3]
        R = radii[first:first + 3]
        start = geometry.scaled(geometry.added(P[0], P[1]), 0.5)
        end = geometry.scaled(geometry.added(P[1], P[2]), 0.5)
        for step in range(count + 1):
            u = step / count
            weights = ((1.0 - u) ** 2, 2.0 * u * (1.0 - u), u * u)
            position = tuple(weights[0] * start[axis] + weights[1] * P[1][axis] + weights[2] * end[axis] for axis in range(3))
            radius = weights[0] * (R[0] + R[1]) / 2.0 + weights[1] * R[1] + weights[2] * (R[1] + R[2]) / 2.0
            samples.append((position, radius))
    return samples


def grazing_strand(rng, ray, points):
    """Control points of a bent strand whose surface the ray meets nearly tangentially.

    The strand leaves at 0.5 to 90 degrees to the ray and turns by up to 90 degrees at each
    point. It is then moved sideways until the ray passes its closest point at (1 + gap)
    times the local radius, with gap of either sign and 10^-4 to 0.2 in size.
    """
    origin, direction, t_max = geometry.ray_floats(ray)
    length = math.sqrt(geometry.dot(direction, direction))
    forward = geometry.scaled(direction, 1.0 / length)
    reach = t_max * length
    radius = rng.uniform(0.01, 0.05) * reach

    # Shape the strand, starting at a log-uniform angle to the ray
    angle = math.radians(0.5 * 180.0 ** rng.random())
    side, up = geometry.perpendicular_pair(forward)
    turn = rng.uniform(0.0, 2.0 * math.pi)
    across = geometry.added(geometry.scaled(side, math.cos(turn)), geometry.scaled(up, math.sin(turn)))
    heading = geometry.added(geometry.scaled(forward, math.cos(angle)), geometry.scaled(across, math.sin(angle)))
    spacing = rng.uniform(1.0, 3.0) * radius
    bend = math.radians(rng.uniform(0.0, 90.0))
    positions = [(0.0, 0.0, 0.0)]
    for _ in range(points - 1):
        positions.append(geometry.added(positions[-1], geometry.scaled(heading, spacing)))
        heading = turned(rng, heading, bend)
    radii = [radius * rng.uniform(0.8, 1.2) for _ in range(points)]
    samples = curve_samples(positions, radii)

    # Move the strand sideways until its closest point lies gap radii off the surface
    gap = rng.choice((-1.0, 1.0)) * 10.0 ** rng.uniform(-4.0, math.log10(0.2))
    flat = [(geometry.added(position, geometry.scaled(forward, -geometry.dot(position, forward))), position, local)
            for position, local in samples]
    shift = (0.0, 0.0, 0.0)
    for _ in range(4):
        offsets = [(geometry.added(lateral, shift), position, local) for lateral, position, local in flat]
        offset, position, local = min(offsets, key=lambda item: geometry.dot(item[0], item[0]) / item[2] ** 2)
        distance = math.sqrt(geometry.dot(offset, offset))
        outward = geometry.scaled(offset, 1.0 / distance) if distance > 1e-9 * local else across
        shift = geometry.added(shift, geometry.added(geometry.scaled(outward, local * (1.0 + gap)), geometry.scaled(offset, -1.0)))

    # Put the closest point at a depth inside the ray's reach
    depth = rng.uniform(0.2, 0.8) * reach - geometry.dot(position, forward)
    start = geometry.added(geometry.added(origin, shift), geometry.scaled(forward, depth))
    return [geometry.fp32_point(*geometry.added(start, position), radius) for position, radius in zip(positions, radii)]


def curl_strand(rng, ray):
    """Control points of one segment that turns back around the ray, which grazes the nearer arm.

    Seen along the ray, the segment is a U whose inside holds the ray. The radius is set
    so that the ray passes the nearer arm at (1 + gap) times the radius, with gap of either
    sign and 10^-4 to 0.2 in size. The far arm is wherever the U puts it.
    """
    origin, direction, t_max = geometry.ray_floats(ray)
    length = math.sqrt(geometry.dot(direction, direction))
    forward = geometry.scaled(direction, 1.0 / length)
    reach = t_max * length
    side, up = geometry.perpendicular_pair(forward)
    turn = rng.uniform(0.0, 2.0 * math.pi)
    first_axis = geometry.added(geometry.scaled(side, math.cos(turn)), geometry.scaled(up, math.sin(turn)))
    second_axis = geometry.cross(forward, first_axis)
    size = rng.uniform(0.01, 0.05) * reach

    # Lay out the U across the ray, with the ray inside the turn
    width = size * rng.uniform(1.0, 4.0)
    rise = size * rng.uniform(0.5, 4.0)
    dip = size * rng.uniform(0.5, 4.0)
    lateral = [(-width * rng.uniform(0.7, 1.3), rise * rng.uniform(0.7, 1.3)), (0.0, -dip),
               (width * rng.uniform(0.7, 1.3), rise * rng.uniform(0.7, 1.3))]
    bottom = lateral[0][1] / 4.0 + lateral[1][1] / 2.0 + lateral[2][1] / 4.0
    height = rng.uniform(bottom, min(lateral[0][1], lateral[2][1]))
    offset = rng.uniform(-0.2, 0.2) * width
    lateral = [(x - offset, y - height) for x, y in lateral]

    # Size the radius from the nearer arm
    def distance(u):
        weights = ((1.0 - u) ** 2, 2.0 * u * (1.0 - u), u * u)
        return math.hypot(*[sum(weight * point[axis] for weight, point in zip(weights, lateral)) for axis in range(2)])

    closest = min(distance(step / 256.0) for step in range(257))
    gap = rng.choice((-1.0, 1.0)) * 10.0 ** rng.uniform(-4.0, math.log10(0.2))
    radius = closest / (1.0 + gap)

    # Place the control points in world space, with the U tilted in depth
    depth = rng.uniform(0.2, 0.8) * reach
    curve = []
    for x, y in lateral:
        position = geometry.added(origin, geometry.scaled(forward, depth + size * rng.uniform(-3.0, 3.0)))
        position = geometry.added(position, geometry.added(geometry.scaled(first_axis, x), geometry.scaled(second_axis, y)))
        curve.append(position)
    middle = curve[1]
    ends = [geometry.added(geometry.scaled(curve[index], 2.0), geometry.scaled(middle, -1.0)) for index in (0, 2)]
    return [geometry.fp32_point(*position, radius) for position in (ends[0], middle, ends[1])]


# Jobs

def pairs_job(kind, seed, count):
    """count random rays, each tested against one strand of its own."""
    rng = random.Random(f"halves-{kind}-{seed}")
    total = Counter()
    first = None
    for number in range(count):
        ray = geometry.random_ray(rng, number)
        if kind == "bent":
            strand = grazing_strand(rng, ray, rng.randint(3, 5))
        else:
            strand = curl_strand(rng, ray)
        segment_list = unit.segments(geometry.as_fill(strand), 0)
        counts, example = run_pass(segment_list, [ray], 8, 0, f"{kind} strands, job {seed}, ray {number}")[:2]
        merge(total, counts)
        first = first or example
    return total, first


def run_job(job):
    """Counts and the first differing test of one job: a case file's batch, a workload draw or a set of strands."""
    kind = job[0]
    if kind == "file":
        _, path, number = job
        step, tolerance, rays, segment_list, records = read_top_case(path)[number]
        counts, example, specified = run_pass(segment_list, rays, step, tolerance, f"{path.name}, batch {number}")

        # Make sure that the measured records are the ones that the bench expects
        counts[("file", "records")] += len(records)
        counts[("file", "record mismatch")] += sum(record != expected for record, expected in zip(specified, records)) + abs(len(specified) - len(records))
        return counts, example
    if kind == "workload":
        _, seed, contexts = job
        generator = load_case_generator()
        rng = random.Random(f"halves-workload-{seed}")
        batches = generator.case_workload(rng, contexts, generator.RayIds(0x100))
        total = Counter()
        first = None
        for number, batch in enumerate(batches):
            segment_list = unit.segments(batch.fills, unit.BANK_POINTS * number)
            counts, example = run_pass(segment_list, batch.rays, 8, 0, f"workload draw {seed}, batch {number}")[:2]
            merge(total, counts)
            first = first or example
        return total, first
    return pairs_job(*job)


def percent(part, whole):
    if whole == 0:
        return "-"
    return f"{part} ({100.0 * part / whole:.3g}%)"


def summary(name, counts):
    """Lines of results for one set of jobs."""
    lines = [f"{name}:"]
    for scope, noun in (("test", "ray-segment tests"), ("ray", "closest hits, one per ray and pass")):
        total = counts[(scope, "count")]
        lines.append(f"  {noun}: {total}, hits specified {counts[(scope, 'hit', 'specified')]}, complete {counts[(scope, 'hit', 'complete')]}")
        if scope == "test":
            lines.append(f"    both halves survive at some step: {percent(counts[(scope, 'both survive')], total)}, "
                         f"and the specified test dies: {percent(counts[(scope, 'dropped')], total)}")
        for search in SEARCHES[1:]:
            parts = [f"{kind} {percent(counts[(scope, search, kind)], total)}" for kind in (MISS_FOR_HIT, FARTHER, OTHER)]
            lines.append(f"    {search} differs: " + ", ".join(parts))
    lines.append(f"  differing tests with f <= 0 and z in [0, zmax] at a sample of the complete search's interval: {counts[('test', 'exact touch')]}")
    lines.append(f"  most steps of the complete search in one test: {counts[('test', 'most steps')]}")
    if counts[("file", "records")]:
        lines.append(f"  specified records that differ from the case files: {counts[('file', 'record mismatch')]} of {counts[('file', 'records')]}")
    return lines


def hex_float(bits):
    return f"{fp32.to_float(bits):.9g} ({bits:08x})"


def describe(example):
    """Lines that show one differing test."""
    ray = example["ray"]
    outcomes = example["outcomes"]
    lines = [f"example from {example['label']}, segment {example['index']}:"]
    lines.append("  origin     " + ", ".join(hex_float(value) for value in ray.origin))
    lines.append("  direction  " + ", ".join(hex_float(value) for value in ray.direction))
    lines.append("  t_max      " + hex_float(ray.t_max))
    for number, point in enumerate(example["window"]):
        lines.append(f"  P{number} x y z r " + ", ".join(hex_float(value) for value in point))
    specified = example["specified"]
    lines.append(f"  specified: dead at level {specified.k}, interval start {specified.a}, {example['dropped']} right halves dropped")
    for name in SEARCHES[1:]:
        outcome = outcomes[name]
        shown = "miss" if outcome is None else f"hit at t {hex_float(outcome[0])}, u {outcome[1]}"
        lines.append(f"  {name}: {shown}")
    return lines


def main(arguments=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m ciu_model.halves",
        description="Count the results that change when the narrowing keeps both halves instead of the left one.")
    parser.add_argument("--contexts", type=int, default=3, help="ray contexts per tile of the case files and workload draws")
    parser.add_argument("--workload-draws", type=int, default=400, help="draws of the bench's workload generator")
    parser.add_argument("--rays", type=int, default=100000, help="rays of each kind of grazing strand")
    parser.add_argument("--workers", type=int, default=2)
    options = parser.parse_args(arguments)

    # List the jobs of every set
    def file_jobs(paths):
        return [("file", path, number) for path in paths for number in range(len(read_top_case(path)))]

    def pair_jobs(kind, chunk=300):
        return [(kind, seed, min(chunk, options.rays - first)) for seed, first in enumerate(range(0, options.rays, chunk))]

    workload_file = CASES / f"ciu_top_workload_n{options.contexts}.hex"
    other_files = sorted(path for path in CASES.glob(f"ciu_top_*_n{options.contexts}.hex") if path != workload_file)
    sets = [
        (f"bench workload case file {workload_file.name}", file_jobs([workload_file])),
        (f"other top case files at {options.contexts} contexts", file_jobs(other_files)),
        (f"bench workload generator, {options.workload_draws} draws", [("workload", seed, options.contexts) for seed in range(options.workload_draws)]),
        (f"bent grazing strands, {options.rays} rays", pair_jobs("bent")),
        (f"curls around the ray, {options.rays} rays", pair_jobs("curl")),
    ]

    start = time.time()
    print(f"halves: step limit 8 and tolerance 0 in generated tests, case files at their own settings, {options.workers} workers", flush=True)
    lines = []
    examples = []
    failed = False
    with multiprocessing.Pool(options.workers) as pool:
        for name, jobs in sets:
            total = Counter()
            first = None
            for done, (counts, example) in enumerate(pool.imap(run_job, jobs), 1):
                merge(total, counts)
                first = first or example
                if done % 20 == 0 or done == len(jobs):
                    print(f"halves: {name}: {done} of {len(jobs)} jobs, {time.time() - start:.0f} s", flush=True)
            failed = failed or total[("file", "record mismatch")] > 0
            lines += summary(name, total)
            if first:
                examples.append(first)
    for line in lines:
        print(line)
    for example in examples:
        for line in describe(example):
            print(line)
    print(f"halves: done in {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
