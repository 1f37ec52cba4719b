Top run 2: global placement diverged, density lowered
=====================================================

A full ``make`` took the top through global placement at a target density of
0.60, as in top run 1, on the tile of tile run 4. Overflow fell to 0.21 by
iteration 310. After the first timing-driven repair it rose to 0.88, the
wirelength grew sixteenfold and the placer stopped::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN). This is often caused by
    numerical instability or high placement density.

The movable cells (3,590 um2) fill only about a third of the free area of the
placeable strip, so the density target itself was not tight. The fix lowered
``TOP_DENSITY`` in the Makefile to 0.55. The rerun, on the tile of tile run 5,
converged at iteration 322.

=============================  ===============  ===============
                               top run 1        top run 2
=============================  ===============  ===============
target density                 0.60             0.55
WNS at global placement        -0.585 ns        -0.072 ns
WNS after placement            -0.104 ns        -0.028 ns
TNS after placement            -1.2 ns          -0.028 ns
cells after placement          22,090           21,841
utilization of the strip       50.8%            50.8%
die (um)                       696.8 x 557.6    681.3 x 545.7
=============================  ===============  ===============

The two columns do not differ in density alone. Run 2 also had a smaller tile
and a changed ``u_counter_cdc``, whose status counters held the worst paths of
run 1. Both levels now place within the target of -0.055 ns.

The units again came out around the SRAM row (x = 295.9 to 385.7 um) as
planned: ``u_dispatcher`` at x = 265.3, ``u_command_register`` at 271.4,
``u_hit_collector`` at 397.4 and ``u_hit_fifo`` at 433.1.

Not checked
-----------

One divergence and one converged run do not show that 0.55 is robust. The
same open items as in top run 1 remain: ideal clocks, hold, the tile's scan
outputs, and tile views from a placed tile.
