"""Accuracy of the intersection test"""

import argparse
import importlib.util
import math
import multiprocessing
import pathlib
import random
import sys
import time
from collections import Counter

from . import fp32
from . import front_end
from . import geometry
from . import narrow
from . import retire
from . import unit
from .ray import Ray

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
SAMPLES = 257
REFINE = 64
ROUNDING = 4 * 2.0 ** -24


# Exact front surface of the computed polynomials

def value(bits):
    sign, exponent, significand = fp32.decode(bits)
    magnitude = math.ldexp(significand, exponent - 150)
    return -magnitude if sign else magnitude


def bernstein(coefficients, u):
    degree = len(coefficients) - 1
    return sum(c * math.comb(degree, index) * u ** index * (1 - u) ** (degree - index) for index, c in enumerate(coefficients))


def front_depth(f, z, u):
    """Depth of the first point of the sphere at u on the ray from its origin, None where the ray misses it or its centre lies behind the origin."""
    inside = bernstein(f, u)
    if inside > 0:
        return None
    depth = bernstein(z, u)
    if depth < 0:
        return None
    return max(0.0, depth - math.sqrt(-inside))


def nearest_front(f_bits, z_bits):
    """(depth, u) of the nearest front surface over u in [0, 1], by sampling and a finer look around the best sample."""
    f = [value(bits) for bits in f_bits]
    z = [value(bits) for bits in z_bits]
    best = None
    for sample in range(SAMPLES):
        u = sample / (SAMPLES - 1)
        depth = front_depth(f, z, u)
        if depth is not None and (best is None or depth < best[0]):
            best = (depth, u)
    if best is None:
        return None
    width = 1.0 / (SAMPLES - 1)
    centre = best[1]
    for sample in range(2 * REFINE + 1):
        u = min(1.0, max(0.0, centre + width * (sample - REFINE) / REFINE))
        depth = front_depth(f, z, u)
        if depth is not None and depth < best[0]:
            best = (depth, u)
    return best


# One ray-segment test

class SegmentTest:
    """The specified test of one ray and segment beside the nearest front surface of its polynomials."""

    def __init__(self, ray, world, step_limit, tolerance):
        context = unit.Context(ray)
        frame = context.frame
        f, z = front_end.coefficients(world, ray.origin, frame)
        prepared = front_end.prepare(f, z, frame.zmax, front_end.radius_exponent(world))
        self.state = narrow.narrow(prepared.F, prepared.Z, prepared.Zlim, step_limit, tolerance)
        self.result = None
        found = narrow.candidate(self.state)
        if found is not None:
            result = retire.retire(found[0], prepared.Ef, found[1], prepared.Ez, frame.inv_len, ray.t_max)
            if result.hit:
                self.result = (result.t, found[2])
        self.radius = max(value(point[3]) for point in world)
        self.scale = value(frame.inv_len)
        self.t_max = value(ray.t_max)
        nearest = nearest_front(f, z)
        self.exact = None
        if nearest is not None and nearest[0] * self.scale <= self.t_max:
            self.exact = nearest[0] * self.scale

    def compare(self, counts, errors):
        counts["tests"] += 1
        counts["exact hits"] += self.exact is not None
        counts["hits"] += self.result is not None
        if self.exact is not None and self.result is None:
            counts["miss for hit"] += 1
            return "miss for hit"
        if self.exact is None and self.result is not None:
            counts["hit with no sampled touch"] += 1
            return "hit with no sampled touch"
        if self.exact is None:
            return None
        t = fp32.to_float(self.result[0])
        if t > self.exact * (1 + ROUNDING):
            counts["farther"] += 1
            return "farther"
        if self.radius > 0:
            errors.append((self.exact - t) / (self.radius * self.scale))
        return None


# One pass

def run_pass(segment_list, rays, step_limit, tolerance, label):
    """Counts of one pass, the nearness errors in radii, the first bad test and the records."""
    counts = Counter()
    errors = []
    example = None
    contexts = [unit.Context(ray) for ray in rays]
    nearest = [None] * len(rays)
    for segment in segment_list:
        world = front_end.world_points(segment.window)
        for position, ray in enumerate(rays):
            test = SegmentTest(ray, world, step_limit, tolerance)
            kind = test.compare(counts, errors)
            contexts[position].update(segment.index, test.result)
            if test.exact is not None and (nearest[position] is None or test.exact < nearest[position]):
                nearest[position] = test.exact
            if kind in ("miss for hit", "farther") and example is None:
                example = {"label": label, "kind": kind, "ray": ray, "window": segment.window, "index": segment.index,
                           "result": test.result, "exact": test.exact}

    # Compare the closest hit of every ray
    records = [context.record() for context in contexts]
    for record, exact in zip(records, nearest):
        counts["rays"] += 1
        if exact is not None and record.is_miss():
            counts["ray miss for hit"] += 1
        elif exact is not None and fp32.to_float(record.t) > exact * (1 + ROUNDING):
            counts["ray farther"] += 1
    return counts, errors, example, records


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
    rng = random.Random(f"accuracy-{kind}-{seed}")
    total = Counter()
    errors = []
    first = None
    for number in range(count):
        ray = geometry.random_ray(rng, number)
        if kind == "bent":
            strand = grazing_strand(rng, ray, rng.randint(3, 5))
        else:
            strand = curl_strand(rng, ray)
        segment_list = unit.segments(geometry.as_fill(strand), 0)
        counts, found, example = run_pass(segment_list, [ray], 8, 0, f"{kind} strands, job {seed}, ray {number}")[:3]
        total.update(counts)
        errors += found
        first = first or example
    return total, errors, first


def run_job(job):
    """Counts, errors and the first bad test of one job: a case file's batch, a workload draw or a set of strands."""
    kind = job[0]
    if kind == "file":
        _, path, number = job
        step, tolerance, rays, segment_list, records = read_top_case(path)[number]
        counts, errors, example, specified = run_pass(segment_list, rays, step, tolerance, f"{path.name}, batch {number}")

        # Make sure that the measured records are the ones that the bench expects
        counts["file records"] += len(records)
        counts["file record mismatch"] += sum(record != expected for record, expected in zip(specified, records)) + abs(len(specified) - len(records))
        return counts, errors, example
    if kind == "workload":
        _, seed, contexts = job
        generator = load_case_generator()
        rng = random.Random(f"accuracy-workload-{seed}")
        batches = generator.case_workload(rng, contexts, generator.RayIds(0x100))
        total = Counter()
        errors = []
        first = None
        for number, batch in enumerate(batches):
            segment_list = unit.segments(batch.fills, unit.BANK_POINTS * number)
            counts, found, example = run_pass(segment_list, batch.rays, 8, 0, f"workload draw {seed}, batch {number}")[:3]
            total.update(counts)
            errors += found
            first = first or example
        return total, errors, first
    return pairs_job(*job)


def percent(part, whole):
    if whole == 0:
        return "-"
    return f"{part} ({100.0 * part / whole:.3g}%)"


def quantile(ordered, share):
    if not ordered:
        return float("nan")
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def summary(name, counts, errors):
    """Lines of results for one set of jobs."""
    tests = counts["tests"]
    ordered = sorted(errors)
    lines = [f"{name}:"]
    lines.append(f"  ray-segment tests: {tests}, exact hits {counts['exact hits']}, specified hits {counts['hits']}")
    lines.append(f"    miss for hit {percent(counts['miss for hit'], tests)}, farther {percent(counts['farther'], tests)}, "
                 f"hit with no sampled touch {percent(counts['hit with no sampled touch'], tests)}")
    lines.append(f"    nearer than the exact front surface, in radii: median {quantile(ordered, 0.5):.4f}, "
                 f"90% {quantile(ordered, 0.9):.4f}, 99% {quantile(ordered, 0.99):.4f}, most {quantile(ordered, 1.0):.4f}")
    lines.append(f"  closest hits, one per ray and pass: {counts['rays']}, miss for hit {percent(counts['ray miss for hit'], counts['rays'])}, "
                 f"farther {percent(counts['ray farther'], counts['rays'])}")
    if counts["file records"]:
        lines.append(f"  specified records that differ from the case files: {counts['file record mismatch']} of {counts['file records']}")
    return lines


def hex_float(bits):
    return f"{fp32.to_float(bits):.9g} ({bits:08x})"


def describe(example):
    """Lines that show one bad test."""
    ray = example["ray"]
    lines = [f"{example['kind']} in {example['label']}, segment {example['index']}:"]
    lines.append("  origin     " + ", ".join(hex_float(bits) for bits in ray.origin))
    lines.append("  direction  " + ", ".join(hex_float(bits) for bits in ray.direction))
    lines.append("  t_max      " + hex_float(ray.t_max))
    for number, point in enumerate(example["window"]):
        lines.append(f"  P{number} x y z r " + ", ".join(hex_float(bits) for bits in point))
    result = example["result"]
    shown = "miss" if result is None else f"hit at t {hex_float(result[0])}, u {result[1]}"
    lines.append(f"  specified: {shown}; exact front surface at t {example['exact']:.9g}")
    return lines


def main(arguments=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m ciu_model.accuracy",
        description="Compare the specified intersection test with the nearest front surface of its polynomials.")
    parser.add_argument("--contexts", type=int, default=3, help="ray contexts per tile of the case files and workload draws")
    parser.add_argument("--workload-draws", type=int, default=100, help="draws of the bench's workload generator")
    parser.add_argument("--rays", type=int, default=20000, help="rays of each kind of grazing strand")
    parser.add_argument("--workers", type=int, default=4)
    options = parser.parse_args(arguments)

    # List the jobs of every set
    def file_jobs(paths):
        return [("file", path, number) for path in paths for number in range(len(read_top_case(path)))]

    def pair_jobs(kind, chunk=250):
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
    print(f"accuracy: step limit 8 and tolerance 0 in generated tests, case files at their own settings, {options.workers} workers", flush=True)
    lines = []
    examples = []
    failed = False
    with multiprocessing.Pool(options.workers) as pool:
        for name, jobs in sets:
            total = Counter()
            errors = []
            first = None
            for done, (counts, found, example) in enumerate(pool.imap(run_job, jobs), 1):
                total.update(counts)
                errors += found
                first = first or example
                if done % 20 == 0 or done == len(jobs):
                    print(f"accuracy: {name}: {done} of {len(jobs)} jobs, {time.time() - start:.0f} s", flush=True)
            failed = failed or total["file record mismatch"] > 0 or total["farther"] > 0 or total["ray farther"] > 0
            lines += summary(name, total, errors)
            if first:
                examples.append(first)
    for line in lines:
        print(line)
    for example in examples:
        for line in describe(example):
            print(line)
    print(f"accuracy: {'FAIL' if failed else 'done'} in {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
