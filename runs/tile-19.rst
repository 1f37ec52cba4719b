Tile run 19: hold margin, and the next critical path
====================================================

This run builds the tile at commit 5b4e068. Against run tile-18 it has two changes: the set-aside
bound's F meets the least of the loop register's values in one comparison (commit b3c5a42), and the
tile's hold repair works to a margin of 10 ps at the clock tree and the global route instead of 15
(commit 5b4e068). Every stage ran on four threads.

================  =========  ==========  ========  ======  ===========  ============
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization  Run tile-18
================  =========  ==========  ========  ======  ===========  ============
synthesis                                          72,907               72,543
global placement  -0.292     -289.039    -0.010    80,684  54.6%        54.4%
placement         -0.032     -5.397      0.011     83,337  56.2%        56.0%
clock tree        -0.041     -8.845      0.010     85,273  57.5%        57.9%
global route      -0.076     -22.799     0.007     85,719  57.8%        58.2%
================  =========  ==========  ========  ======  ===========  ============

Synthesis gave 9,440.3 um2, 28.6 um2 more than run tile-18 for the wider comparison. The clock
tree stage took 1,138 hold buffers where run tile-18 took 2,405, and the global route 202 where it
took 366, so the margin saved 0.7 points of the core. Read on run tile-18's clock-tree database
with its hold buffers removed, 1,484 scan hops had 0 to 15 ps of hold slack at FF and 323 had less
than 10 ps, which is what the new margin leaves to repair.

The path into the bound's F is gone from the reports. The worst path at the clock tree and the
global route now starts at the loop register's b123 (``u_narrow.b123_0_``), passes the sign test
of the sum b012 + 2 b123 + b234, the choice of the half and the set-aside decision, and ends at the
bound's Z (``u_narrow.aside_z_61_``): -75.6 ps at global route, of which the sum and its comparison
with 3 take about 670 ps. The global route had no overflow (615,202 um). Detailed routing was
stopped at its start, because a tile that misses setup by 76 ps at global route is not signed off.

A trial in a scratch folder on the RTL of run tile-18 placed the tile with the global placer's
timing-driven buffers discarded (``-keep_resize_below_overflow 0``). The placement stage then
inserted 4,832 buffers and resized 1,228 cells up, and ended at 56.2% and -0.050 ns, against
56.0% and +0.005 ns with the buffers kept, so the global placer keeps them.
