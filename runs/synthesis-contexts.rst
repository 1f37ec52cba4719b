Ray contexts per tile from the first syntheses
==============================================

The plan sets the number of ray contexts per tile, N, after the first
synthesis: the value in 3 to 6 that comes nearest the tile estimate of 28,000
cells with at most 10,000 flops. Runs tile-1 to tile-5 are in ``runs.csv``.

First synthesis at N = 4
------------------------

Run tile-1 synthesized the first complete tile RTL at N = 4::

    cells,flops,clock_gates,slvt,area_um2,macros
    80096,13611,6,0,10616.3,

The flop count breaks the scan limit (four chains of at most 2,500), and every
N misses the cell estimate by far: the front end's dot3 unit alone has three
24 x 24 multipliers and maps to about 12,000 cells. The tile RTL checks also
showed that the front end's schedule needs more than the slot at N = 4. Its
last coefficient leaves 82 cycles after the segment arrives (86 after the
later flop reductions), while the slot at step limit 8 is 72 cycles. The slot
would have to grow to 86 cycles, and the rate would fall to 16 tests per
21.5 cycles, short of the 16 per 18 that N = 4 must give.

Decision
--------

N = 3. The front end then fits the 72-cycle slot (its last coefficient leaves
after 71 cycles), the rate is 48 tests per 72 cycles, which is 16 tests per 24
cycles, the accepted rate at three contexts, and the tile has the fewest cells
of the allowed values. The front end's fixed time is written as F = 16N + 24
cycles, 72 at N = 3, and covers the schedule for N = 3 to 6.

Flops were then cut in the narrowing loop, the front end, the dot3 unit and
ray setup, without a change in behaviour:

=========  ====  ======  ======  =================================
run        N     cells   flops   note
=========  ====  ======  ======  =================================
tile-1     4     80,096  13,611  first synthesis
tile-2     4     75,891  12,376  second RTL snapshot
tile-3     3     74,482  10,453  an intermediate RTL snapshot
tile-4     3     71,181  9,672   after the flop reductions
tile-5     3     71,267  9,672   final RTL of the placement runs
=========  ====  ======  ======  =================================

At 9,672 flops the four planned chains hold 2,418 flops each, 82 under the
limit. The tile's 71,267 cells stay under the sign-off size bar of 1.5 times
the locked 56,000 cells, but are 2.5 times the plan's estimate, so the tile
outline and the die are recomputed from the synthesis as the plan allows.

The bench's workload run measures 24.000 cycles per 16 tests with 3 contexts,
which the goal of the specification scales to 18.0 cycles at 4 contexts.

Not checked
-----------

The chains are not stitched yet, so the chain check counts planned chains
only. The cell figures come from flat synthesis with LVT cells and fast adders.
