"""Narrowing"""

from dataclasses import dataclass

DEAD = 0
LIVE = 1
DONE = 2
FULL = 1 << 16


def f_error(level):
    return 1 + 2 * level


def z_error(level):
    return 1 + level


@dataclass
class State:
    F: list
    Z: list
    a: int = 0
    k: int = 0
    c: int = 0
    status: int = LIVE
    floor: bool = False
    floor_F: int = 0
    floor_Z: int = 0

    def width(self):
        return FULL >> self.k


def split(coefficients):
    """de Casteljau at the midpoint with floor averages."""
    row = list(coefficients)
    left = [row[0]]
    right = [row[-1]]
    while len(row) > 1:
        row = [(row[index] + row[index + 1]) >> 1 for index in range(len(row) - 1)]
        left.append(row[0])
        right.append(row[-1])
    right.reverse()
    return left, right


def survives(F, Z, right_end, level, Zlim, clamp):
    if min(F) > 0:
        return False
    if max(Z) + z_error(level) < 0:
        return False
    if min(Z) > Zlim:
        return False
    return right_end > clamp


def newton(state):
    """Clamp the left end by one interval Newton step; False when the interval holds no root."""
    F = state.F
    if F[0] <= 0:
        return True
    slope = min(F[index + 1] - F[index] for index in range(4)) - f_error(state.k)
    if slope >= 0:
        return False
    quotient = min(FULL, (16384 * F[0]) // -slope)
    state.c = max(state.c, state.a + (quotient >> state.k))
    return state.c < state.a + state.width()


def set_aside(state, F, Z):
    """Fold a surviving half that is not narrowed further into the set-aside bound."""
    if not state.floor:
        state.floor = True
        state.floor_F = min(F)
        state.floor_Z = min(Z)
        return
    state.floor_F = min(state.floor_F, min(F))
    state.floor_Z = min(state.floor_Z, min(Z))


def step(state, Zlim, tolerance, survives=survives, newton=newton):
    """One step; the bench's case generator passes its own survives and newton to leave a test out."""
    if state.status != LIVE:
        return

    # Newton on the left end
    if not newton(state):
        state.status = DEAD
        return

    # Split and test both halves
    half_width = state.width() >> 1
    level = state.k + 1
    left_F, right_F = split(state.F)
    left_Z, right_Z = split(state.Z)
    left = survives(left_F, left_Z, state.a + half_width, level, Zlim, state.c)
    right = survives(right_F, right_Z, state.a + 2 * half_width, level, Zlim, state.c)
    if not (left or right):
        state.status = DEAD
        return

    # Keep the nearer half and set the other aside
    keep_right = right and (not left or min(right_Z) < min(left_Z))
    if left and right:
        if keep_right:
            set_aside(state, left_F, left_Z)
        else:
            set_aside(state, right_F, right_Z)
    if keep_right:
        state.F = right_F
        state.Z = right_Z
        state.a += half_width
    else:
        state.F = left_F
        state.Z = left_Z
    state.k = level

    # Stop at the tolerance
    if state.width() <= tolerance:
        state.status = DONE


def steps(step_limit):
    return max(1, step_limit)


def narrow(F, Z, Zlim, step_limit, tolerance):
    state = State(F=list(F), Z=list(Z))
    for _ in range(steps(step_limit)):
        if state.status != LIVE:
            break
        step(state, Zlim, tolerance)
    return state


def candidate(state):
    """(Fmin, Zmin, u) of a test with a candidate, None otherwise."""
    u = max(state.a, state.c)
    if state.status == DEAD:
        if not state.floor:
            return None
        return state.floor_F, state.floor_Z, u
    Fmin = min(state.F)
    Zmin = min(state.Z)
    if not state.floor:
        return Fmin, Zmin, u
    return min(Fmin, state.floor_F), min(Zmin, state.floor_Z), u
