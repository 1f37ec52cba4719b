Top run 11: the clock set again on the routed wires, to a detailed route that did not converge
=============================================================================================

This run took the top of the frozen RTL (commit a3dfb69) from synthesis to global routing with
``make TILE_VIEWS=build/views/tile-12 grt-top`` (flow of commit 64b7bb6) and the last route by
``flow/global_route_final.tcl`` of commit 87c498b, on the synthesis of commit f9ce2ea (flops named
after their RTL registers, state machines in the RTL's encoding) and the routed views of run
tile-12, copied to a folder of their own so that the tile's run tile-13 could be made beside it. The
views of runs tile-12 and tile-13 have the same LEF, and their register latencies differ by 2 ps.
Every stage but the detailed route ran on four threads.

Results by stage
----------------

Slacks are at SS with 5% derates, hold at SS and FF; the first two stages have ideal clocks, the
clock-tree stage the propagated trees with wires estimated from the placement.

================  =========  ==========  ========  ======  ===========  =====
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization  SLVT
================  =========  ==========  ========  ======  ===========  =====
synthesis                                          19,445
global placement  -0.162     -1.797      0.006     21,532  50.0%        0.0%
placement         -0.213     -5.648      0.030     22,542  51.4%        0.4%
clock tree        -0.285     -9.307      0.012     29,836  56.6%        0.9%
================  =========  ==========  ========  ======  ===========  =====

The clock-tree stage inserted 6,333 hold buffers. The tile-tree stage placed 44 tree buffers and 48
trim buffers (tile pins 862 to 891 ps at SS and 626 to 650 ps at FF on the placement's estimate),
and the clock-tree stage 16 ``BUFx4`` delay buffers in front of ``clk_core_root``, which left the
top's registers 28.8 ps after the tiles' registers at SS and 41.2 ps before them at FF.

Global route
------------

The stage (``flow/global_route.tcl``) routes with layers assigned by resistance and the worst tenth
of the nets by slack routed first. Before the run, the same options on run top-10's clock-tree
database gave -196 ps of setup slack on the routed wires before repair, against -2,552 ps without
them, with 846,644 um of wire against 952,285 um; M6 and M7 carried 20% and 6% of their tracks
against 9% and 1%. ``repair_design`` then finished in 4 minutes, where it had shown no progress in
22. A form that buffered every wire over 100 or 150 um on the placement's estimate first
(``repair_design -max_wire_length``, 2,693 buffers) made global routing so congested that it had not
ended after 45 minutes, and was stopped.

First route: no overflow, 836,769 um, 11 minutes 25 seconds. Setup -223.2 ps and hold -38.8 ps
before any repair. Tile pins at 706.3 to 743.7 ps at SS and 483.8 to 492.5 ps at FF; the top's
registers 101.4 ps after the tiles' registers at SS and 17.8 ps after at FF. Routed, the H-tree
runs on M5 to M7 and is faster than on the estimate, so the register tree's delay chain was too
long.

The clock was then set on these arrivals: row 0's four pins, 18 to 19 ps early, got one ``BUFx2``
each, and the chain lost three of its 16 buffers, which the stage computed to leave 26.7 ps at worst.
Routed again (834,374 um, 9 minutes 46 seconds), the tile pins came within 15.4 ps at SS (737.3 to
752.6 ps) and 27.2 ps at FF (483.8 to 511.0 ps), and the top's registers 14.8 ps after the tiles'
registers at SS and 30.5 ps before them at FF.

The repair on the routed wires: ``repair_design`` fixed 498 slew and 11 capacitance misses with 373
buffers and 61 resizes; ``repair_timing -setup`` took the worst slack from -747 ps to -237 ps and the
failing endpoints from 468 to 56, all on the broadcast bus into ``u_tile_r0_c3`` (the far column of
row 0 from the command register); ``repair_timing -hold`` inserted 17 buffers and met hold.

The first try of the stage's third route, on the repaired placement, ran 49 extra iterations
without clearing its overflow, dropped the non-default rule of a clock net
(``clknet_1_0_0_clk_core10581_regs``), began its iterations again and stopped at the 27th with
GRT-0183 (heap underflow in 3D maze routing), so the stage saved no database. The stage now keeps
the repaired database (``global_route_repaired.odb``) and routes once more at a layer adjustment of
0.10 if the third route stops. That retry, in the same session, stopped too, at its 28th extra
iteration (GRT-0171, an invalid index in the router's grid). A session of its own on the saved
repaired database, at a layer adjustment of 0.10, then routed it, and is now the stage's last step
(``flow/global_route_final.tcl``, commit 87c498b): no overflow after 26 extra iterations, 845,615 um
of wire, 16 minutes.

On that route the worst setup slack is -164 ps (TNS -5.4 ns), on ``fill_strand_start`` into the
fill writer, and the worst hold slack -1 ps; the tile pins lie within 15.4 ps at SS and 27.2 ps at
FF, and the top's registers come 13.2 ps after the tiles' registers at SS and 30.8 ps before them
at FF. The stage ends with 30,241 cells, 57.3% of the strip's placeable part and 1.7% SLVT.

The picture ``runs/ciu_top_placed.png`` is of this run's placement (``flow/picture_boxes.py`` and
``flow/picture.py``); ``runs/ciu_top.png`` is still of run top-8, the last routed top.

Detailed route, stopped
-----------------------

``make TILE_VIEWS=build/views/tile-12 route-top`` (commit fef8b4d, twelve threads) did not
converge, and was stopped after 3 hours 6 minutes, in its tenth iteration, so it saved no database.
The violations after iterations 0 to 8 were 28,067, 10,526, 9,521, 5,700, 5,094, 4,773, 4,563,
4,515 and 4,312, spread over M2 to M6 (end-of-line keep-out, shorts and spacing most of all); an
iteration took 13 to 28 minutes, and from the fourth on a single thread ran for most of it. The
peak was 13.4 GB.

The global route's guides (``flow/guide_usage.py`` on ``global_route.odb``, bins of 10 um) showed
where: M2 and M3 at 100% of their tracks and M4 at 95% in the bin at x 280, y 10 um, with 1,757
signal pins and cells over 81% of its area, next to the ray pins of the south edge (x 276 to 326 um),
and M2 at 85 to 88% in the bins at x 360 beside the fill and hit pins. No bin above the strip
passed 92%. The cells there were hold buffers: the clock-tree stage had put 6,333 ``BUFx2`` hold
buffers into the top, 4,458 of them at its top level, in chains of up to 13 on each input bit
between the pins and their registers. Each input's hold check at FF counts from the reference
register's clock, whose path shares all but the last branches with the capturing register's but
gets no reconvergence credit, so the 5% derates ask about 110 ps of each bit: on the placement's
estimate, ``ray_data[7]`` launches at 764 ps and its register captures at 874 ps, both behind
``clkbuf_leaf_9_clk_core``. The same chains cost the setup of the fill inputs at SS (-164 ps).

Run top-12 repeats the run from the clock-tree stage with the kit's delay cells freed for the
top's hold repair.
