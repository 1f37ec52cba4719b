"""Test geometry"""

import math

from . import fp32
from .ray import Ray
from .unit import BANK_POINTS

def scaled(vector, factor):
    return tuple(component * factor for component in vector)


def added(first, second):
    return tuple(x + y for x, y in zip(first, second))


def dot(first, second):
    return sum(x * y for x, y in zip(first, second))


def cross(first, second):
    return (
        first[1] * second[2] - first[2] * second[1],
        first[2] * second[0] - first[0] * second[2],
        first[0] * second[1] - first[1] * second[0],
    )


def normalized(vector):
    return scaled(vector, 1.0 / math.sqrt(dot(vector, vector)))


def random_unit(rng):
    while True:
        vector = tuple(rng.uniform(-1.0, 1.0) for _ in range(3))
        length = dot(vector, vector)
        if 1e-4 < length <= 1.0:
            return normalized(vector)


def perpendicular_pair(direction):
    """Two unit vectors perpendicular to direction and to each other."""
    axis = (1.0, 0.0, 0.0) if abs(direction[0]) < 0.9 else (0.0, 1.0, 0.0)
    first = normalized(cross(direction, axis))
    second = cross(normalized(direction), first)
    return first, second


def fp32_point(x, y, z, radius):
    return tuple(fp32.from_float(value) for value in (x, y, z, radius))


def float_vector(bits):
    return tuple(fp32.to_float(value) for value in bits)


def random_direction_length(rng):
    choice = rng.randrange(6)
    if choice < 3:
        return 1.0
    if choice == 3:
        return rng.uniform(0.1, 10.0)
    if choice == 4:
        return 2.0 ** rng.randint(-12, 12)
    return rng.uniform(0.5, 2.0) * 2.0 ** rng.randint(-40, 40)


def random_ray(rng, ray_id, batch_end=False, axis_aligned_share=0.1):
    """A ray with a random origin, a direction of random length and a t_max of 20 to 200 units."""
    origin = tuple(rng.uniform(-100.0, 100.0) for _ in range(3))
    if rng.random() < axis_aligned_share:
        axis = rng.randrange(3)
        unit = tuple((rng.choice((1.0, -1.0)) if index == axis else 0.0) for index in range(3))
    else:
        unit = random_unit(rng)
    length = random_direction_length(rng)
    reach = rng.uniform(20.0, 200.0)
    return Ray.from_floats(origin, scaled(unit, length), reach / length, ray_id, batch_end)


def ray_floats(ray):
    return float_vector(ray.origin), float_vector(ray.direction), fp32.to_float(ray.t_max)


def strand_near_ray(rng, ray, points=3, hit=True, where="inside"):
    """Control points of one strand that crosses the ray's line once.

    With hit set, the curve passes within half its radius of the ray at a depth
    inside [0, t_max]. Otherwise it passes at one and a half to three radii, or,
    with where set to "behind" or "beyond", it crosses the line behind the
    origin or past t_max.
    """
    origin, direction, t_max = ray_floats(ray)
    length = math.sqrt(dot(direction, direction))
    unit = scaled(direction, 1.0 / length)
    reach = t_max * length

    # Crossing depth along the ray
    if where == "behind":
        depth = -rng.uniform(0.2, 0.8) * reach
    elif where == "beyond":
        depth = rng.uniform(1.3, 2.0) * reach
    else:
        depth = rng.uniform(0.2, 0.8) * reach
    radius = rng.uniform(0.01, 0.05) * reach
    center = added(origin, scaled(unit, depth))

    # Strand tangent and sideways offset
    side, up = perpendicular_pair(unit)
    angle = rng.uniform(0.0, 2.0 * math.pi)
    tangent = added(scaled(side, math.cos(angle)), scaled(up, math.sin(angle)))
    tangent = normalized(added(tangent, scaled(unit, rng.uniform(-0.3, 0.3))))
    normal = normalized(cross(tangent, unit))
    if hit and where == "inside":
        offset = rng.uniform(0.0, 0.5) * radius
    else:
        offset = rng.uniform(1.5, 3.0) * radius
    center = added(center, scaled(normal, offset * rng.choice((1.0, -1.0))))

    # Control points, with the crossing between the two middle points
    spacing = rng.uniform(1.0, 3.0) * radius
    middle = (points - 1) / 2.0
    strand = []
    for index in range(points):
        position = added(center, scaled(tangent, (index - middle) * spacing))
        wobble = rng.uniform(-0.2, 0.2) * radius if abs(index - middle) > 1.0 else 0.0
        position = added(position, scaled(normal, wobble))
        point_radius = radius * rng.uniform(0.8, 1.2)
        strand.append(fp32_point(*position, point_radius))
    return strand


def random_strand(rng, points, spread=100.0):
    """A strand that lies anywhere in a cube of the given half width."""
    position = tuple(rng.uniform(-spread, spread) for _ in range(3))
    direction = random_unit(rng)
    spacing = rng.uniform(0.5, 5.0)
    radius = rng.uniform(0.05, 1.0)
    strand = []
    for index in range(points):
        direction = normalized(added(direction, scaled(random_unit(rng), 0.3)))
        position = added(position, scaled(direction, spacing))
        strand.append(fp32_point(*position, radius * rng.uniform(0.8, 1.2)))
    return strand


def padding_points(count, position=(0.0, 0.0, 0.0)):
    """Points that each start a strand, so they form no segment."""
    return [(fp32_point(*position, 0.0), True) for _ in range(count)]


def as_fill(strand):
    return [(point, index == 0) for index, point in enumerate(strand)]


def fill_banks(strands):
    """Pack strands into whole banks; a strand never spans two banks, and the rest is padding."""
    stream = []
    bank = []
    for strand in strands:
        if len(strand) > BANK_POINTS:
            raise ValueError("a strand is longer than a bank")
        if len(bank) + len(strand) > BANK_POINTS:
            bank += padding_points(BANK_POINTS - len(bank))
            stream += bank
            bank = []
        bank += as_fill(strand)
    if bank:
        bank += padding_points(BANK_POINTS - len(bank))
        stream += bank
    return stream


def random_rays(rng, count, first_id=0, batch_end_last=True):
    rays = [random_ray(rng, (first_id + index) & 0xFFFF) for index in range(count)]
    if batch_end_last and rays:
        last = rays[-1]
        rays[-1] = Ray(last.origin, last.direction, last.t_max, last.ray_id, True)
    return rays


def strands_for_rays(rng, rays, count, hit_share=0.5, points=(3, 8)):
    """count strands, each aimed at one of the rays, of which about hit_share hit it."""
    strands = []
    for _ in range(count):
        target = rng.choice(rays)
        length = rng.randint(points[0], points[1])
        roll = rng.random()
        if roll < hit_share:
            strands.append(strand_near_ray(rng, target, length, hit=True))
        elif roll < hit_share + (1.0 - hit_share) / 2.0:
            strands.append(strand_near_ray(rng, target, length, hit=False))
        else:
            where = rng.choice(("behind", "beyond"))
            strands.append(strand_near_ray(rng, target, length, hit=True, where=where))
    return strands
