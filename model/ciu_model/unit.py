"""Batches and passes"""

from dataclasses import dataclass

from . import fp32
from . import front_end
from . import narrow
from . import ray as ray_module
from . import retire

BANK_POINTS = 256
NUM_TILES = 16
MISS_INDEX = 0xFFFFFFFF


@dataclass(frozen=True)
class Record:
    ray_id: int
    segment_index: int
    t: int
    u: int

    def word(self):
        """The 96-bit hit_data word."""
        return (self.ray_id & 0xFFFF) | (self.segment_index << 16) | (self.t << 48) | (self.u << 80)

    def is_miss(self):
        return self.segment_index == MISS_INDEX and self.t == fp32.INFINITY and self.u == 0


@dataclass(frozen=True)
class Segment:
    index: int
    window: tuple
    first: bool


class Context:
    """One ray in a pass: its frame and its closest hit so far."""

    def __init__(self, ray):
        self.ray = ray
        self.frame = ray_module.setup(ray.direction, ray.t_max)
        self.best_t = fp32.INFINITY
        self.best_index = MISS_INDEX
        self.best_u = 0

    def test(self, world, step_limit, tolerance):
        """Run one ray-segment test; returns (t, u) on a hit, else None."""
        f, z = front_end.coefficients(world, self.ray.origin, self.frame)
        prepared = front_end.prepare(f, z, self.frame.zmax, front_end.radius_exponent(world))
        state = narrow.narrow(prepared.F, prepared.Z, prepared.Zlim, step_limit, tolerance)
        found = narrow.candidate(state)
        if found is None:
            return None
        Fmin, Zmin, u = found
        result = retire.retire(Fmin, prepared.Ef, Zmin, prepared.Ez, self.frame.inv_len, self.ray.t_max)
        if not result.hit:
            return None
        return result.t, u

    def update(self, segment_index, found):
        if found is None:
            return
        t, u = found
        if t < self.best_t:
            self.best_t = t
            self.best_index = segment_index
            self.best_u = u

    def record(self):
        return Record(self.ray.ray_id, self.best_index, self.best_t, self.best_u)


def as_ray(item):
    if isinstance(item, ray_module.Ray):
        return item
    if isinstance(item, int):
        return ray_module.Ray.from_word(item)
    origin, direction, t_max, ray_id, batch_end = item
    return ray_module.Ray(tuple(origin), tuple(direction), t_max, ray_id, bool(batch_end))


def banks(fill_stream):
    """Full banks in fill order; a trailing partial bank forms no batch."""
    complete = len(fill_stream) // BANK_POINTS
    return [fill_stream[BANK_POINTS * number:BANK_POINTS * (number + 1)] for number in range(complete)]


def segments(bank, base_index):
    """Segments of one bank; index = fill-stream index of the first point, 32-bit wrapping."""
    starts = [bool(start) for _, start in bank]
    starts[0] = True
    found = []
    for index in range(len(bank) - 2):
        if starts[index + 1] or starts[index + 2]:
            continue
        window = tuple(tuple(bank[index + offset][0]) for offset in range(3))
        found.append(Segment((base_index + index) & 0xFFFFFFFF, window, starts[index]))
    return found


def groups(ray_stream, num_contexts=4):
    """Closed ray groups; rays after the last closed group wait and form no pass."""
    size = NUM_TILES * num_contexts
    closed = []
    current = []
    for item in ray_stream:
        ray = as_ray(item)
        current.append(ray)
        if ray.batch_end or len(current) == size:
            closed.append(current)
            current = []
    return closed


def run_pass(segment_list, group, step_limit, tolerance):
    contexts = [Context(ray) for ray in group]
    for segment in segment_list:
        world = front_end.world_points(segment.window)
        for context in contexts:
            context.update(segment.index, context.test(world, step_limit, tolerance))
    return [context.record() for context in contexts]


def configuration_of(configuration, number):
    if isinstance(configuration, tuple):
        return configuration
    return configuration[number]


def run_batches(fill_stream, ray_stream, configuration=(8, 0), num_contexts=4, progress=None):
    """Records of every pass, one list per pass in ray-stream order.

    fill_stream holds (point, strand_start) with point = (x, y, z, radius) as FP32 bit
    patterns. ray_stream holds Ray objects, 256-bit ray words or tuples
    (origin, direction, t_max, ray_id, batch_end). configuration is one (step_limit,
    tolerance) for every pass, or a list with one entry per pass.
    """
    bank_list = banks(fill_stream)
    group_list = groups(ray_stream, num_contexts)
    passes = []
    for number in range(min(len(bank_list), len(group_list))):
        step_limit, tolerance = configuration_of(configuration, number)
        segment_list = segments(bank_list[number], BANK_POINTS * number)
        if progress:
            progress(f"pass {number}: {len(group_list[number])} rays, {len(segment_list)} segments")
        passes.append(run_pass(segment_list, group_list[number], step_limit, tolerance))
    return passes
