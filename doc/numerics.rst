Intersection test and number formats
====================================

Every ray-segment test decides whether the ray meets the swept sphere of one segment and, if it
does, where. A segment is a uniform quadratic B-spline piece whose control points carry a radius,
so it sweeps a sphere of varying radius along a curve. The test runs in three parts. The front end
moves the segment into the ray's own frame in FP32 and builds the Bernstein coefficients of two
polynomials in the curve parameter u. The narrowing loop works on those coefficients in 28-bit
fixed point. It follows the nearer part of the segment down to a short interval of u and keeps a
lower bound for every part it sets aside, so no part where the ray can touch the sphere is lost.
Retire turns the result into an FP32 ray parameter t, which is never farther than the nearest
point where the ray meets the sphere, and updates the ray's closest hit.

Every rule below is exact, and the RTL must match the reference model bit for bit. The reference
model is the Python package ``model/ciu_model``. You can print test vectors for any unit with
``PYTHONPATH=model python3 -m ciu_model.vectors KIND --count N --seed S``, and the help text of
that command gives the line format of each kind.

Input domain
------------

The testbench generates only inputs in this domain, and the results are specified only there.

=====================================  ==============================================
Input                                  Domain
=====================================  ==============================================
Coordinates, radii, direction, t_max   finite, magnitude below 2^60
Radius                                 0 or greater
t_max                                  greater than 0
Squared direction length               dx^2 + dy^2 + dz^2 in [2^-100, 2^100]
=====================================  ==============================================

Infinities and NaNs at the inputs, and operations that produce them, are outside the domain. The
unit still returns exactly one record per ray, but its contents are not specified. Within the
domain no FP32 operation of the test overflows.

FP32 arithmetic
---------------

Every FP32 value is an IEEE binary32 bit pattern, and every operation follows these rules.

===================  ===========================================================================
Case                 Rule
===================  ===========================================================================
Subnormal input      Read as a zero of the same sign (exponent field 0, any fraction)
Rounding             The exact result is rounded to nearest, ties to even, to a 24-bit
                     significand with an unbounded exponent
Small result         A rounded magnitude below 2^-126 gives a zero with the sign of the exact
                     result
Large result         A rounded magnitude of 2^128 or more gives an infinity of that sign
Exact zero of a sum  x + (-x) = +0, (+0) + (+0) = +0, (-0) + (-0) = -0, (-0) + (+0) = +0
Zero product         A zero product or quotient has the XOR of the operand signs
Square root of zero  sqrt(+0) = +0 and sqrt(-0) = -0
===================  ===========================================================================

Note that rounding comes before the flush. An exact result just below 2^-126 that rounds up to
2^-126 is kept, and one that stays below it is flushed even where IEEE gradual underflow would
round it up to 2^-126 (for example (1 - 2^-24) x 2^-126).

The test uses add, sub(a, b) = add(a, neg(b)), mul, div and sqrt, plus neg (flip the sign bit) and
half(a) = mul(a, 0.5). Its only compound operation is the dot product with an offset, which is
evaluated with exactly this association::

    dot3(a, b, s) = add( add( mul(a0, sub(b0, s0)), mul(a1, sub(b1, s1)) ), mul(a2, sub(b2, s2)) )

Because sub(b, +0) returns b unchanged (a subnormal b becomes a zero of its sign, as in every
operation), a plain dot product is dot3(a, b, (+0, +0, +0)).

Block fixed point
-----------------

The narrowing loop stores each polynomial of a test as 28-bit integers that share one exponent.

==========  ====================================================================================
Field       Definition
==========  ====================================================================================
E           The largest biased exponent field over the vector after subnormals are read as zero,
            or 0 when every element is zero
V           floor(value x 2^(153 - E)), a 28-bit two's complement integer, with \|V\| < 2^27
Value       V x 2^(E - 153)
==========  ====================================================================================

The floor rounds toward minus infinity, so every V is a lower bound of its element and the element
lies in [V, V + 1).

Ray setup
---------

Each ray gets an orthonormal frame once, when it is loaded into a context. The frame follows
Duff et al., "Building an Orthonormal Basis, Revisited", Journal of Computer Graphics Techniques,
2017. For a ray with origin o, direction d = (dx, dy, dz) and t_max::

    s     = add(add(mul(dx, dx), mul(dy, dy)), mul(dz, dz))
    len   = sqrt(s)
    inv   = div(1.0, len)
    n     = (mul(dx, inv), mul(dy, inv), mul(dz, inv))
    sgn   = -1.0 if the sign bit of n.z is set, else +1.0
    a     = div(-1.0, add(sgn, n.z))
    b     = mul(mul(n.x, n.y), a)
    m1    = mul(mul(n.x, n.x), a)
    m2    = mul(mul(n.y, n.y), a)
    e1    = (add(1.0, sgn * m1), sgn * b, -sgn * n.x)
    e2    = (b, add(sgn, m2), neg(n.y))
    zmax  = mul(t_max, len)

Here sgn * x stands for x when sgn is +1 and for neg(x) when it is -1, and -sgn * x for the
opposite. A direction with n.z = -0 takes sgn = -1. The context keeps o, e1, e2, n, inv (called
inv_len), zmax, t_max and the ray ID. The model's self-tests hold the frame orthonormal and
right-handed (e1 x e2 = n) to within 4 ulps of 1.0 for every direction they generate.

Coefficients
------------

A segment is three consecutive control points P0, P1 and P2 of one strand, each with x, y, z and r.
The world Bernstein points of its curve are the same for every ray::

    W0.c = half(add(P0.c, P1.c))     W1.c = P1.c     W2.c = half(add(P1.c, P2.c))

for each of c = x, y, z and r. For each ray, and for i = 0, 1 and 2::

    X_i = dot3(e1, W_i.xyz, o)     Y_i = dot3(e2, W_i.xyz, o)     Z_i = dot3(n, W_i.xyz, o)
    R_i = W_i.r
    g_ij = dot3((X_i, Y_i, neg(R_i)), (X_j, Y_j, R_j), (+0, +0, +0))

The polynomial f(u) = x(u)^2 + y(u)^2 - r(u)^2 then has the degree-4 Bernstein coefficients below,
and z(u) has the degree-2 coefficients (Z0, Z1, Z2).

===========  ===============================================================================
Coefficient  Value
===========  ===============================================================================
f0           g00
f1           g01
f2           dot3((g02, g11, +0), (T1, T2, +0), (+0, +0, +0))
f3           g12
f4           g22
===========  ===============================================================================

T1 is ``0x3EAAAAAB`` (1/3 rounded) and T2 is ``0x3F2AAAAB`` (2/3 rounded). Each ray's coefficients
are converted to block fixed point, (F0..F4, Ef) from f0..f4 and (Z0..Z2, Ez) from Z0..Z2. The
value of f(u) is negative exactly where the ray passes within r(u) of the curve point at u, and
z(u) is the depth of that point along the ray in units of length.

The depth limit of the test is zmax widened by a radius allowance A, a power of two that is
larger than every radius of the segment. Let Er be the largest exponent field of R0, R1 and R2 (a
subnormal radius counts as 0). Then, in units of Z::

    A    = 0 when Er = 0, otherwise 2^min(27, max(0, Er - Ez + 27))
    Zlim = min(2^27 - 1, ceil(value(zmax) x 2^(153 - Ez)) + A)

and Zlim = 2^27 - 1 when Ez = 0. A radius with exponent field Er is below 2^(Er - 126), which is
2^(Er - Ez + 27) units of Z, so a sphere whose centre lies beyond zmax by less than its radius
stays in the window.

Narrowing
---------

Each test narrows an interval of u on its own state.

==========  ==========  =========================================================================
Field       Width       Meaning
==========  ==========  =========================================================================
a           17 bits     Left end of the interval in units of 2^-16, initially 0
k           4 bits      Level, initially 0. The width is w = 2^(16 - k)
c           17 bits     Clamp in units of 2^-16: no root lies left of it, initially 0
status      2 bits      LIVE, DONE or DEAD, initially LIVE
F0..F4      28 bits     Lower bounds of f's coefficients on [a, a + w)
Z0..Z2      28 bits     Lower bounds of z's coefficients on [a, a + w)
S           1 bit       Set-aside bound valid, initially 0
SF          28 bits     Least coefficient of f over every half set aside
SZ          28 bits     Least coefficient of z over every half set aside
==========  ==========  =========================================================================

At level k the true coefficient of the computed polynomial lies in [F_i, F_i + Ef_k] and
[Z_i, Z_i + Ez_k], with the error bounds::

    Ef_k = 1 + 2k     Ez_k = 1 + k     (units of the last bit)

The conversion contributes one unit. Each midpoint split uses floor averages, which lose at most
half a unit each, and a degree-4 split nests four averages while a degree-2 split nests two. The
bounds are therefore conservative, and the model's self-tests check them against exact rational
subdivision along every path that the model takes.

A pass runs L = max(1, step limit) steps on every test, and each step applies to LIVE tests only.
A step does the following, in this order:

#. Newton at the left end. If F0 > 0, take D = min over i = 0..3 of (F_{i+1} - F_i), minus Ef_k.
   If D >= 0, f cannot fall to zero on the interval and the test is DEAD. Otherwise
   q = min(65536, floor(16384 x F0 / -D)) and c = max(c, a + (q >> k)). The test is DEAD if
   c >= a + w. A Newton kill skips the rest of the step.
#. Split F and Z at the midpoint (de Casteljau). Every average is floor((x + y) / 2), an
   arithmetic shift of the sum.
#. A half with coefficients HF and HZ survives when all four conditions hold: min(HF) <= 0,
   max(HZ) + Ez_{k+1} >= 0, min(HZ) <= Zlim, and its right end is greater than c. The right end
   is a + w/2 for the left half and a + w for the right half.
#. If neither half survives, the test is DEAD. If one survives, keep it. If both survive, keep the
   right half when min(HZ) of the right half is less than min(HZ) of the left half, otherwise the
   left half, and set the other half aside. Keeping a half sets k = k + 1 and F, Z to that half,
   and a = a + w/2 for the right half.
#. To set aside a half with coefficients HF and HZ, set SF = min(HF), SZ = min(HZ) and S = 1 when
   S is 0, and otherwise SF = min(SF, min(HF)) and SZ = min(SZ, min(HZ)).
#. If the test is still LIVE and the new width w is at most the pass's tolerance, it becomes DONE
   and takes no further step.

Newton's bound follows from the derivative of a Bernstein polynomial. Its coefficients are
4 (f_{i+1} - f_i), so f(s) >= F0 + 4 D s on the local parameter s in [0, 1), and f stays positive
for s < F0 / (-4 D). The clamp rounds this offset down.

The half kept is the one whose curve comes nearer the origin, so the narrowing follows the near
part of the segment. A half set aside is not narrowed again, and its coefficients stand for it in
the candidate below.

Retire
------

After L steps a test gives its candidate (Fmin, Zmin, u) as follows.

==========================  ==========================================================================
Test                        Candidate
==========================  ==========================================================================
LIVE or DONE, S = 0         Fmin = min(F), Zmin = min(Z)
LIVE or DONE, S = 1         Fmin = min(min(F), SF), Zmin = min(min(Z), SZ)
DEAD, S = 1                 Fmin = SF, Zmin = SZ
DEAD, S = 0                 No candidate
==========================  ==========================================================================

A candidate's u is max(a, c) of the test's own interval, the one it holds when the steps end or
the one that died. Fmin is 0 or less, and u fits in 16 bits. Retire computes, in this order:

=====  ==========================================================================================
Term   Rule
=====  ==========================================================================================
zf     Zmin x 2^(Ez - 153) rounded to FP32 by the rules above. Zmin = 0 gives +0
sf     The depth offset sqrt(-Fmin x 2^(Ef - 153)) with a truncated 24-bit root, described below
ts     sub(zf, sf)
t      mul(ts, inv_len) when the sign bit of ts is clear, otherwise +0
hit    t <= t_max, comparing the bit patterns as unsigned integers
=====  ==========================================================================================

For sf, let m = -Fmin and p = Ef - 153. If m = 0, sf = +0. If p is odd, double m and subtract 1
from p. Choose the integer j >= 0 with m x 4^j in [2^46, 2^48), and let
r = floor(sqrt(m x 4^j)), so that 2^23 <= r < 2^24. Then sf = r x 2^(p/2 - j), which is exact in
FP32. A result below 2^-126 would flush to +0, but it cannot occur (the smallest is about 2^-76).

On a hit, the context's best result is replaced when t is less than the best t, again comparing
bit patterns as unsigned integers. At the start of a pass the best result is t = ``0x7F800000``
(positive infinity), segment index ``0xFFFFFFFF`` and u = 0. The context returns its best result at
the end of the pass, so a miss is exactly the initial value.

What a hit means
----------------

A test hits when the narrowing leaves some interval of u on which f can be zero or negative and
the sphere can lie within the depth window, and when the depth bound of its candidate, taken as 0
where it falls behind the origin, is no farther than t_max.

=================  ============================================================================
Item               Definition
=================  ============================================================================
t                  The ray parameter of the hit point: point = origin + t x direction. The depth
                   zf - sf is measured in units of length and multiplied by 1/\|direction\|, so t
                   is in units of the direction's length and is compared with t_max in the same
                   units
Depth offset       sf = sqrt(r^2 - x^2 - y^2) at the most negative coefficient of the candidate,
                   which puts t on the front surface of the swept sphere rather than on the curve
Nearest            Zmin and Fmin bound every interval that survived, the kept one and those set
                   aside, so apart from the rounding of zf, sf, ts and t the reported t is never
                   farther than the nearest point where the ray meets the swept sphere of the
                   computed polynomials
u                  The left end of the test's own interval, or the Newton clamp if that is
                   greater, in units of 2^-16 (u x 65536 rounded down). Halves set aside do not
                   move it
Two halves         When both halves survive, the half whose curve comes nearer the origin is kept
                   and the other is set aside
Step limit         A test that is still LIVE after L steps is a candidate on its current interval
                   and the halves set aside
Equal t            The earlier segment in fill order is kept, since only a smaller t replaces
                   the best result
Origin inside      A depth bound behind the origin, from an origin inside the swept sphere or
                   within the width of the bounds of its surface, gives t = +0, a hit. A sphere
                   whose centre lies behind the origin is not hit, even where it reaches past
                   the origin
=================  ============================================================================

For example, a ray from the origin along +z against control points at x = -0.2, 0 and 0.2, with
y = 0, z = 10 and radius 1, hits at t = 9.0 (``0x41100000``), the front surface of the sphere at
u = 0.5. Its u is 0, because every half lies at the same depth and the left one is kept. It also
hits with t_max = 9.9, because the window allows for the radius. A ray from the
origin along +z against control points at z = 20, 15 and 10 on the z axis, with radius 1, hits at
t = 11.5 (``0x41380000``) with u = 65280, the front surface at the segment's near end.

Accuracy
--------

Because every interval that survives is kept or set aside, no test misses a hit of the computed
polynomials, and no reported t is farther than their nearest front surface beyond the rounding.
The price is width. A half set aside is bounded only by its own coefficients at the level where it
was set aside, and those of several halves are merged, so the reported t can lie nearer than the
surface and a test can report a hit where the ray passes just outside the sphere.

For example, a ray from the origin along +z with t_max = 100 against control points
(-3, 4, 10), (0, -3, 10) and (1, 4, 8), all of radius 1, a curl around the ray, enters the swept
sphere at about t = 8.22. The test keeps the right half, which comes nearer the origin, narrows
it to u near 1, and merges the halves set aside on the way. It reports t = 8.0817
(``0x41014E95``), 0.14 radii nearer than the surface.

The table below compares the specified test with the nearest front surface of its FP32
polynomials, found by sampling f and z at 257 evenly spaced values of u and 129 more around the
best sample, in double precision. A test counts once per ray and segment, at step limit 8 and
tolerance 0. Nearness is (exact t - reported t) / r on tests that hit both ways, with r the
largest radius of the segment.

=============================  =======  ======  ==========  ====  =======  ==============  ====================
Input                          Tests    Exact   Specified   Miss  Farther  Hit, no         Nearness in radii:
                                        hits    hits                       sampled touch   median, 90%, 99%
=============================  =======  ======  ==========  ====  =======  ==============  ====================
Bench workload case file       1,776    23      23          0     0        0               0.037, 0.125, 0.157
Bench workload generator,      582,000  10,216  10,220      0     0        4 (0.0007%)     0.030, 0.193, 0.251
400 draws
Grazing strands, bent          199,882  53,023  53,024      0     0        1 (0.0005%)     0.000, 0.072, 0.285
Grazing strands, curls         100,000  49,964  64,434      0     0        14,470 (14.5%)  0.095, 1.454, 4.338
=============================  =======  ======  ==========  ====  =======  ==============  ====================

The figures are from the run of 2026-12-26 with 6 workers (133 s). The largest nearness was
0.55 radii on the workload, 0.57 on bent strands and 235 on curls, where the ray passes so near
the curve that r is tiny. Every closest hit, one per ray and pass, was a hit where the exact
surface gave one and never farther than it. A test whose sphere holds the origin counts as an
exact hit at t = 0, and one whose curve lies behind the origin as a miss, as the rules above
have it.

The inputs are these. The bench workload is the workload case file for 3 contexts, and the
generator row draws more batches from the workload of the bench case generator
(``tests/cases/gen_cases.py``). Each draw has two banks with 48 rays in bundles of four and
24 points of strands of 6 to 12 points aimed at them. In both grazing sets every ray is
random, as in the model's random rays, and is tested against a strand of its own. A bent strand
has 3 to 5 points, leaves at 0.5 to 90 degrees to the ray (log-uniform) and turns by up to
90 degrees at each point. A curl is one segment that, seen along the ray, is a U with the ray
inside it. Each strand is placed or sized so that the ray passes its nearest point at (1 + g)
radii, with g of either sign and 10^-4 to 0.2 in size (log-uniform).

Curls are the worst case. Half of them pass outside the sphere, and the coarse halves set aside
at the first levels bound the U's arms, so many of those tests report a hit nearer than any
surface. Sampling can also miss a touch that is nearly tangent, so a few of the hits with no
sampled touch may be real.

You can repeat the run from the repository root with
``PYTHONPATH=model python3 -m ciu_model.accuracy --workload-draws 400 --rays 100000``, which
prints these figures and the first test of each set that misses or reports a farther t. It also
checks the model's records of the case files against the records in them, and it fails on a
difference, a miss for a hit or a farther t. The model's self-tests pin the examples above.

Corner cases
------------

These cases follow from the rules above and are stated to avoid doubt.

* zf is +0 when Zmin is 0, and a negative Zmin too small for FP32 gives -0, so the sign bit of ts
  is set and t is +0, a hit.
* t_max is compared with t as it was received, without reading a subnormal t_max as zero.
* A step limit of 0 runs one step, and the tolerance is compared with the new width after the
  split.
