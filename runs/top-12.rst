Top run 12: delay cells for the top's hold repair, to global routing
====================================================================

This run repeats run top-11 with the kit's delay cells ``HB1xp67`` to ``HB4xp67`` freed for the
top's hold repair (``repair_hold`` in ``flow/common.tcl``, used by the clock-tree stage and by the
repair on the routed wires), because run top-11's detailed route did not converge among the
``BUFx2`` hold chains beside the south pins (see run top-11). It ran
``make TILE_VIEWS=build/views/tile-12 cts-top`` and then ``grt-top`` on the same views and
synthesis as run top-11. The new procedure changed the content of ``flow/common.tcl``, so the stages
from the link were made again; link, floorplan, placement and the tile clock tree gave the same
figures as in run top-11 (22,542 cells after placement, tile pins 862 to 891 ps at SS on the
placement's estimate). Every stage ran on four threads. The run did not reach detailed routing in
this session.

Results by stage
----------------

Slacks are at SS with 5% derates, hold at SS and FF; the clock-tree stage has the propagated trees
with wires estimated from the placement, the global-route stage the routed wires of its last route.

================  =========  ==========  ========  ======  ===========  =====
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization  SLVT
================  =========  ==========  ========  ======  ===========  =====
placement         -0.213     -5.648      0.030     22,542  51.4%        0.4%
clock tree        -0.285     -33.669     0.001     25,893  54.9%        1.0%
global route      -0.089     -5.584      0.009     26,214  55.4%        1.2%
================  =========  ==========  ========  ======  ===========  =====

The clock-tree stage inserted 2,390 hold cells, 2,377 of them ``HB4xp67`` and 13 ``BUFx2``, against
6,333 ``BUFx2`` in run top-11; 1,664 of them lie at the top level, against 4,458. The total negative
slack of that stage is worse (-33.7 ns against -9.3 ns on the placement's estimate); the likely cause,
not yet read from the paths, is that a delay cell chosen for hold at FF costs more at SS than the
buffers it replaces. On the routed wires the repair brought it back to -5.6 ns.

Global route
------------

First route: no overflow, 804,149 um (836,769 um in run top-11), hold -37.9 ps before repair. The
clock was set on the routed arrivals as in run top-11: one ``BUFx2`` at each of row 0's four tile
pins (18.2 to 19.0 ps early) and three fewer buffers in the register root's delay chain. The repair
on the routed wires fixed 463 slew and 6 capacitance misses with 305 buffers and 42 resizes, and
found 94 endpoints with hold misses, which it repaired (hold +0.009 ns at the stage's end). The last route, in a session of its own (``flow/global_route_final.tcl``), had
no overflow after 18 extra iterations: 793,154 um of wire against 845,615 um in run top-11. The
whole stage took 56 minutes.

On that route the tile pins lie within 15.4 ps at SS (737.3 to 752.6 ps) and 27.2 ps at FF (483.8 to
511.0 ps), and the top's registers come 12.8 ps after the tiles' registers at SS and 31.1 ps before
them at FF. The worst setup paths run from input ports: ``fill_valid`` into
``u_fill_writer/ready_register`` (-89.1 ps) and ``hit_ready`` into the hit FIFO's output registers
(-87.7 ps).

Routing demand (``flow/guide_usage.py`` on ``global_route.odb``, bins of 10 um): no bin of any
layer is over 90% of its tracks; the fullest is M2 at 86% (x 270, y 30 um, 1,127 pins, cells over
50% of the bin). In run top-11 M2 and M3 were at 100% and M4 at 95% in the bin at x 280, y 10 um,
with 1,757 pins and cells over 81%.

Open for the top: detailed routing of this database
(``make TILE_VIEWS=build/views/tile-12 route-top``, 12 threads), the ECO, final stage, views and
the whole top sign-off; the input-port setup paths at -89 ps.
