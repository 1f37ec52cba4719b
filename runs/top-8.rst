Top run 8: the frozen RTL to GDS
================================

This run took the top of the frozen RTL (commit a3dfb69) from synthesis to GDS and its hand-off
views with ``make top views``, on the flow of commit 3af189c with the fill stage's order of commit
that follows it, and then through the whole ``signoff`` run. It was built on the views of the
tile's global route (``build/ciu_tile/global_route_views``, run tile-9), so that it was placed and
routed while the tile was detail-routed; the sign-off run reads the routed tile's views. Every stage
ran on four threads and detailed routing on eight. Run top-7 was the same flow up to global routing,
where it stopped on 2 overflows on M6 at a layer adjustment of 0.25; this run routed at 0.15.

Results by stage
----------------

Slacks are at SS with 5% derates, hold at SS and FF. The first two stages have ideal clocks, the
others the propagated tree; the global-route row is timed with routed wires before any repair, and
the final row with extracted wires.

================  =========  ==========  ========  ======  ===========  =====
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization  SLVT
================  =========  ==========  ========  ======  ===========  =====
global placement  -0.179     -2.101      0.003     21,540  50.1%        0.0%
placement         -0.227     -5.468      0.021     22,350  50.8%        0.4%
clock tree        -0.239     -5.284      0.003     28,985  55.7%        0.9%
global route      -0.772     -111.689    -0.223    28,985  55.7%        0.9%
final             -0.784     -49.057     -0.173    28,985  55.7%        0.9%
================  =========  ==========  ========  ======  ===========  =====

Utilization here is the top's own cells over the placeable part of the strip (13,057.9 um2).
``checks/targets.py``, which counts the whole core less the tiles, SRAMs and keep-outs, gives
50.8% against the 52% target.

The die is 684.720 x 547.830 um (375,112 um2), with 16 tiles of 164.592 x 116.910 um (19,242 um2)
in four rows and the strip of the top's cells and SRAMs at the south edge.

Routing
-------

Global routing ended without overflow (770,168 um). Detailed routing took eight iterations and
2 hours 29 minutes on eight threads, with the tile's detailed route beside it, and peaked at
12.3 GB; it ended with no violation, 696,671 um of wire and 400,017 vias. The antenna check found
no violating net or pin. Fill placed 160,844 filler and decap cells.

Worst paths
-----------

Setup: every failing path runs from a ``scan_in`` port to a tile's ``scan_in`` pin. The port's
input delay counts from the clock at the top's registers, which the tree reaches after about
1.2 ns at SS, and the wire along the channel to the far tile was left as placed (the top is not
repaired with routed wires), with slews up to 1.8 ns::

    Startpoint: scan_in[17] (input port clocked by clk)
                                -783.6   slack (VIOLATED)

Hold: the worst paths at FF run between top registers on different branches of the tree, for
example from the configuration crossing's registers, clocked 513 ps in, to the sequencer's,
clocked 786 ps in::

    Startpoint: u_config_cdc/_397_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_sequencer/_2647_ (rising edge-triggered flip-flop clocked by clk)
    Corner: FF
                          512.9  512.9   clock network delay (propagated)
                          786.2  786.2   clock network delay (propagated)
                                -172.6   slack (VIOLATED)

``report_clock_skew`` at SS gives 714 ps for ``clk``, from a top register clocked 1,206 ps in to a
tile pin clocked 498 ps in.

Cause
-----

The tree builder put the 16 tiles and the 41 clock gates on one macro tree and the other registers
on trees that it delayed to meet the tiles' insertion delay from their views. The routed result
spreads the top's registers from 513 to 786 ps at FF on the worst hold path alone, and the hold
repair of the clock-tree stage, on estimated wires, saw none of it (hold +0.003 ns there, -0.223 ns
at global route). The top's clock needs a structure of its own: a balanced tree to the 16 tile pins
and one register tree, delayed by the tiles' insertion delay and no more.

The clock-tree stage also hung the clock pins of SRAMs 0 and 1 on ``clknet_leaf_26_command_clk``,
a leaf behind the command register's clock gate: ``flow/clock_tree.tcl`` takes the nearest leaf of
any branch. The sign-off run found it as a gate-level failure of every test; see
`Sign-off runs <signoff.rst>`__.

The ``scan_en`` net reaches 6,386 SE pins without a buffer, as in the tile (run tile-9).

Sign-off
--------

See `Sign-off runs <signoff.rst>`__ for the whole ``signoff run signoff/ciu_top.toml`` on this
run's database.
