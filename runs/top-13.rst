Top run 13: the top on the rebuilt tile, to detailed routing
============================================================

This run rebuilt the top from an empty build folder, on the tile of run tile-14. Synthesis ran
beside the tile's. Link and placement ran on the views of the tile's global route as soon as they
were written (``make TILE_VIEWS=build/views/tile-14gr``, a copy of
``build/ciu_tile/global_route_views``), and the run was stopped before the tile clock tree. Those
views give the tile's registers a clock latency about 18 ps longer than the routed tile's at both
SS and FF (see run tile-14), and a register tree balanced to them would be off by that much at
sign-off, which reads the routed views. So from the tile clock tree on, the run took the routed
tile's views: ``make TILE_PLACE_VIEWS=build/views/tile-14gr grt-top``, with the Makefile of commit
157adb7, which keeps the link and placement on the views they were made with. The flow is that of
run top-12 (commit b0835e9). Every stage ran on four threads, detailed routing on twelve.

Results by stage
----------------

Slacks are at SS with 5% derates, hold at SS and FF; the clock-tree stage has the propagated trees
with wires estimated from the placement, the global-route stage the routed wires of its last route.

================  =========  ==========  ========  ======  ===========  =====
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization  SLVT
================  =========  ==========  ========  ======  ===========  =====
global placement  -0.131     -21.417     0.005     21,516  50.0%        0.0%
placement         -0.241     -5.218      0.028     22,510  51.4%        0.4%
clock tree        -0.282     -40.391     -0.019    26,032  55.0%        1.1%
global route      -0.157     -4.646      0.008     26,355  55.6%        1.4%
================  =========  ==========  ========  ======  ===========  =====

Placement took 4 minutes, the two clock-tree stages 13, and the global-route stage 28. The clock
tree stage balanced the register tree to the routed tile's latency with 16 delay buffers, leaving
the top's registers 33.4 ps after the tiles' at SS and 38.6 ps before them at FF on the placement's
estimate, and inserted 2,565 hold cells; 1,811 remain after the global route, 1,793 of them
``HB4xp67``.

Global route
------------

The clock was set on the routed wires as in run top-12: one ``BUFx2`` at each of row 0's four tile
pins (18.0 to 18.8 ps early) and three fewer buffers in the register root's delay chain. The repair
on the routed wires then fixed 518 slew and 3 capacitance misses (321 buffers, 68 resizes) and 20
hold endpoints. The last route, in a session of its own, had no overflow after 16 extra iterations,
790,654 um of wire. On that route the tile pins lie within 15.6 ps at SS (736.3 to 752.0 ps) and
27.3 ps at FF (483.4 to 510.7 ps), and the top's registers come 15.8 ps after the tiles' registers
at SS and 29.9 ps before them at FF.

The worst setup paths run from the far tiles' scan outputs to the ``scan_out`` ports on the west
edge, and from ``scan_in`` ports to the tiles of column 2:

==================  =====================  ============
Start               End                    Slack, ps
==================  =====================  ============
``u_tile_r2_c3``    ``scan_out[51]``       -157.3
``u_tile_r1_c3``    ``scan_out[34]``       -119.7
``scan_in[14]``     ``u_tile_r0_c2``       -100.0
``u_tile_r0_c2``    ``scan_out[14]``       -91.3
``hit_ready``       ``u_hit_fifo``         -79.2
==================  =====================  ============

On ``scan_out[51]`` four ``BUFx12f`` repeaters carry the signal about 510 um west, and one of the
four wires, 166 um along the channel under tile row 2, lies on M2 (guides of 165.9 um on M2 and
45.6 um on M3), where the others run on M6 and M7. Its far end sees 443 ps of slew at SS against the
limit of 320 ps. The repair had been timed on the route before the last one, and the last route,
which starts afresh with a tenth of the tracks reserved instead of 15%, put that wire lower.

Two ways to mend this were tried on copies of the databases and not adopted:

- A repair after the last route, with the router following each change (``global_route
  -start_incremental``, ``repair_design``, ``repair_timing``, ``repair_hold``), on a copy of this
  run's repaired database: total negative slack went from -4.6 to -1.5 ns and slew misses from 151
  to 25, but the worst path got worse (-211.1 ps on ``scan_out[34]``), and one rerouted net reached
  727 ps of slew.
- A repeater ECO on the routed database (repair on the extracted wires, legalizing only new cells,
  then a detailed route of the changed nets), tried on a copy of the tile's ECO database: the
  resizer can't build its trees from a routed database's guides (``RSZ-0074``, "found route to 1
  pins, expected 32"), and a fresh global route on the routed database left pins without a route
  (``EST-0026``) and read setup 66 ps better than the extraction did. The ECO stage stays with
  threshold swaps.

Detailed route
--------------

``make TILE_PLACE_VIEWS=build/views/tile-14gr route-top`` on twelve threads converged where run
top-11 had not. The violations after each iteration:

=========  ======  ======  =====  =====  =====  =====  =====  =====
Iteration  0       1       2      3      4      5      6      7
=========  ======  ======  =====  =====  =====  =====  =====  =====
top-13     17,342  2,787   2,083  120    69     51     51     0
top-11     28,067  10,526  9,521  5,700  5,094  4,773  4,563  4,515
=========  ======  ======  =====  =====  =====  =====  =====  =====

The main loop took 1 hour 4 minutes with a peak of 12.4 GB, for 705,222 um of wire and 434,923
vias. The delay cells of run top-12's hold repair, which take the place of the ``BUFx2`` chains
beside the south pins, are what changed against run top-11.

Runs tile-14 and top-13 took 3 hours 35 minutes together from an empty build folder to the top's
views, side by side on 15 cores.

ECO and final stage
-------------------

The first ECO stopped on its own check: the threshold swap of ``repair_timing`` had taken the hold
cell ``u_hit_fifo/hold13765`` from ``HB4xp67`` to ``BUFx4``, which is more than a flavor. The ECO
now keeps the 2,545 delay cells out of the repair (commit 5797d2b; the tile has none, and its
stages were restamped without a change of result). Then, on the extracted wires:

==========================  =========  ==========  ========  ==================
Point                       WNS, ps    TNS, ns     Hold, ps  Pins over slew
==========================  =========  ==========  ========  ==================
routed, before the ECO      -293.3                 -8.2      277
after 206 flavor swaps      -293.3                 -8.2      132
final stage                 -272.1     -4.051      -13.4
==========================  =========  ==========  ========  ==================

Every setup miss of the final stage's report runs between a ``scan_in`` or ``scan_out`` port on the
west edge and a tile of column 3 (``scan_in[66]`` into ``u_tile_r3_c3``, -272.1 ps); the ports
are held to 40% of the period in the func mode as in the shift mode, and the wire crosses about
500 um of channels. The hold misses are on ``hit_ready`` into the hit FIFO's registers at FF
(-13.4 ps) and on one command word bit into ``u_tile_r0_c1`` (-8.2 ps). Cells, area and utilization
are those of the global route (26,355 cells, 55.6%); the SLVT share rose to 2.2%.

The ``scan_in`` wire into ``u_tile_r3_c3`` runs 460 um on M6 and M7 from its last repeater to the
tile pin and takes 362 ps there on the extracted wires. The setup repair, which worked on the
estimate, had not split it.

Flat timing
-----------

``checks/flat_timing.tcl`` at SS on both routed netlists, with the 16 tiles' extracted wires
(loading took 13 minutes and 20 GB):

================================  ================  ==========  =========  =========
Group                             Worst setup at    Setup, ps   Hold, ps   Result
================================  ================  ==========  =========  =========
stall                             ``u_tile_r3_c3``  -74.4       96.9       FAIL
broadcast row 0                   ``u_tile_r0_c3``  -132.1      124.1      FAIL
broadcast row 1                   ``u_tile_r1_c1``  457.8       152.0      PASS
broadcast row 2                   ``u_tile_r2_c1``  489.3       125.8      PASS
broadcast row 3                   ``u_tile_r3_c2``  517.0       105.0      PASS
whole design                      ``ciu_top``       -410.5      21.5       FAIL
================================  ================  ==========  =========  =========

Against run top-8 the stall path went from -500.7 to -74.4 ps and hold over the whole design from
-188.9 to +21.5 ps. The stall register's path ends at the clock gate of the narrowing unit in the
far tile; row 0's broadcast starts at the command register, whose clock gate (``u_command_gate``)
delays its launch to 895 ps against about 1,050 ps for the capture; the whole design's worst path
is ``scan_in[66]`` into ``u_tile_r3_c3``, whose input delay counts from the mean arrival over
every register of the die rather than over the top's own, which costs it 138 ps more than the
flow's report shows.

At FF the stall path and rows 1 to 3 pass. Row 0's broadcast misses hold by 4.9 ps (the command
register's bit 11 into ``u_tile_r0_c1``), and the whole design by 7.4 ps (``u_tile_r1_c1``'s hit
output into ``u_tile_r0_c1``'s hit arbiter); both end in the tile whose registers come latest (see
the skew below). The scan input ``scan_in[66]`` misses setup by 214.9 ps at FF too.

The SPEF reader warns that ``hit_in_ready`` and ``bcast_out_valid`` of the four row-3 tiles are
not connected to their nets. Both are tile outputs that the top leaves open in row 3 (the plan
ties row 3's ``hit_in_valid`` low and leaves its ``bcast_out`` open), so the warnings touch no
timed path.

Skew across the hierarchy
-------------------------

``checks/clock_skew.tcl`` at SS and FF on the same netlists and wires passes the insertion-delay
check and fails the three skew checks at both corners:

============================================  ========  ========  =========  ======
Check                                         SS        FF        Limit      Result
============================================  ========  ========  =========  ======
skew across the hierarchy                     107.4 ps  114.9 ps  100 ps     FAIL
neighbour skew at mean arrival                48.1 ps   52.2 ps   40 ps      FAIL
neighbour skew on chain hops                  59.2 ps   62.9 ps   40 ps      FAIL
============================================  ========  ========  =========  ======

The tiles' registers reach their mean arrival at 964 to 1,028 ps. Tiles ``u_tile_r0_c0`` and
``u_tile_r0_c1`` are the latest (1,028 ps), 43 and 48 ps after the tiles above them, and the other
row-0 tiles come at about 995 ps. On the global route's estimate the four row-0 pins were 18 ps
early, so the global-route stage put one ``BUFx2`` in front of each; on the extracted wires the two
western pins are late instead. The top's registers average 991.8 ps, within the tiles' range.
The tile pins are balanced on the global route's wires, which this run shows to be about 45 ps off
at the west end of row 0; a trim on the extracted wires, in the ECO stage, is the next step.

Sign-off
--------

The whole ``signoff run signoff/ciu_top.toml -j 8 --record`` (see `Sign-off runs <signoff.rst>`__)
passes lock, size, placement, structure, design, parasitics, corners, grid, bench, constrained,
exceptions, sdc, macros, coverage, power, routing, lvs and mutants. Equiv, crossings, clocks,
gatesim and rtl, which run top-8 failed through the SRAM clocks on a gated leaf, the register tree's
spread and the numbered register names, pass every item of their own now and failed only on their
old pending rows, which matched nothing and were removed. The misses left are setup on the scan
ports (-0.272 ns), hold on ``hit_ready`` (-0.008 ns at FF, 22 endpoints), 132 slew pins and one
capacitance pin on channel wires, and the VSS drop of 4.56% in one channel row.
DRC passes on 759 of the die's 3,795 windows. The run ended ``SIGNOFF FAIL``, 21 checks passed, in
about 1 hour 48 minutes on eight jobs.

The project's scan shift passes through all 68 chains (76 checks, 4.5 minutes), and its four-state
simulation of both routed netlists in Icarus leaves no control output unknown after reset (26
checks, 646 s).

Next steps
----------

- Balance the tile pins again on the extracted wires, in the ECO stage, so that the western tiles
  of row 0 lose the 45 ps that the global route's estimate gave them.
- Keep the scan ports' channel wires off M2 in the last global route, or repair after it, so that
  the scan paths of columns 2 and 3 meet 40% of the period.
- Find why the channel rows' M6 straps get no via to the M7 mesh at the east edge.
