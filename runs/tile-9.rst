Tile run 9: the frozen RTL to GDS
=================================

This run took the tile of the frozen RTL (commit a3dfb69) from synthesis to GDS and its hand-off
views with ``make tile abstract-tile``, on the flow of commit 3af189c, and then through the whole
``signoff`` run. Every stage ran on four threads and detailed routing on eight, so the run repeats:
through fill and extraction its figures equal those of run tile-8, whose database was lost with its
machine.

Results by stage
----------------

Slacks are at SS with 5% derates; the first two stages have ideal clocks, the others the propagated
tree. The final row is timed on the extracted wires (``final.spef``), at SS for setup and at SS and
FF for hold.

================  =========  ==========  ========  ======  ===========  =====
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization  SLVT
================  =========  ==========  ========  ======  ===========  =====
global placement  -0.145     -80.495     -0.010    76,722  54.7%        0.0%
placement         0.005      0.000       0.011     77,901  55.2%        0.7%
clock tree        0.004      0.000       0.015     82,523  57.7%        1.0%
global route      0.001      0.000       0.006     82,719  57.8%        1.8%
final             -0.003     -0.003      -0.006    82,719  57.8%        1.8%
================  =========  ==========  ========  ======  ===========  =====

Utilization is the standard cells' area over the placeable area of the core (19,064.7 um2 of the
164.592 x 116.910 um outline). The clock tree added 3,224 hold buffers.

Routing
-------

Global routing ended without overflow with 577,867 um of wire. Detailed routing took four
iterations and 76 minutes on eight threads, with the top's detailed route beside it, and peaked at
24.1 GB; it ended with no violation, 444,393 um of wire and 876,048 vias. The antenna check found no
violating net or pin. Fill placed 102,817 filler and decap cells of both implant flavors.

Worst paths
-----------

The worst setup path at SS runs from a flop of the narrowing loop through about 30 cells of the
interval update (chains of ``OA21x2`` and ``AO221x1``) and a 64-load select buffer into a stage
register. It misses by 2.9 ps, with its capture clock 28 ps earlier than its launch clock::

    Startpoint: _131718_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: _134231_ (rising edge-triggered flip-flop clocked by clk)
                          293.3  293.3   clock network delay (propagated)
                                1335.2   data arrival time
                          265.5 1376.5   clock network delay (propagated)
                                1332.3   data required time
                                  -2.9   slack (VIOLATED)

The worst hold paths at FF run from the ``bcast_in_data`` ports, whose input delay counts from the
clock at the tile's pin (156 ps), to operand flops clocked 185 ps in, and miss by 5.6 ps::

    Startpoint: bcast_in_data[55] (input port clocked by clk)
    Endpoint: _135188_ (rising edge-triggered flip-flop clocked by clk)
    Corner: FF
                                  -5.6   slack (VIOLATED)

Both misses are left to an ECO on the routed database; this run has none.

Sign-off
--------

See `Sign-off runs <signoff.rst>`__ for the whole ``signoff run signoff/ciu_tile.toml`` on this
run's database.
