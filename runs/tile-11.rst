Tile run 11: numbered flop names again, and the ECO in a session of its own
==========================================================================

This run took the tile of the frozen RTL (commit a3dfb69) from synthesis to GDS and its hand-off
views with ``make tile abstract-tile``, on the flow of commit 1b8de34, and then through
the whole ``signoff run signoff/ciu_tile.toml -j 8 --record``. Every stage ran on four threads and
detailed routing on eight. Against run tile-10 the tile's synthesis keeps numbered flop names again
(its netlist has the same 71,721 cells as run tile-9's), and the ECO makes its threshold-flavor
swaps on the routed database in a session of its own (``flow/eco_apply.py``), for setup misses and
for the LVT drivers of nets over their slew limit.

The ECO stage was run twice on the same routed database: first for setup alone, which left the
sign-off's ``electrical`` check with 47 pins over the slew limit, then with the slew swaps as well.
The figures below are from the second.

Results by stage
----------------

Slacks are at SS with 5% derates; the first two stages have ideal clocks, the others the propagated
tree. The final row is timed on the extracted wires (``final.spef``), at SS for setup and at SS and
FF for hold.

================  =========  ==========  ========  ======  ===========  =====
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization  SLVT
================  =========  ==========  ========  ======  ===========  =====
synthesis                                          71,721
global placement  -0.145     -80.495     -0.010    76,722  54.7%        0.0%
placement         0.005      0.000       0.011     78,110  55.7%        0.7%
clock tree        0.000      0.000       0.015     83,159  58.4%        1.0%
global route      -0.006     -0.006      0.011     84,003  58.7%        1.9%
final             0.011      0.000       0.005     84,003  58.7%        1.9%
================  =========  ==========  ========  ======  ===========  =====

Utilization is the standard cells' area (11,197.3 um2) over the placeable area of the core
(19,064.7 um2 of the 164.592 x 116.910 um outline).

Routing and ECO
---------------

Global routing ended without overflow with 586,009 um of wire. Detailed routing ended with no
violation, 450,751 um of wire and 886,975 vias; its main loop took 53 minutes on eight threads and
peaked at 23.7 GB.

On the extracted routed wires the worst setup slack was -1.5 ps and the worst hold slack +3.9 ps.
The ECO swapped four cells on the setup paths (``_072581_``, ``_106399_``, ``_106654_`` and
``_106656_``) and the driver of the worst slew net, ``place14002`` (``BUFx10``, 90 loads), from LVT
to SLVT. The final stage gives +11 ps of setup and +5 ps of hold. The swap of ``place14002`` took
the pins over the slew limit from 47 to 38 on the flow's own extraction; the rest need a larger
driver or a split net, which the ECO, which leaves every wire in place, does not make.

The views give the registers' mean clock latency from the ``clk`` pin: 261.4 ps at SS, 198.4 ps at
TT and 161.9 ps at FF (291.9 and 188.5 ps in the views of the global route).

Sign-off
--------

The whole ``signoff run signoff/ciu_tile.toml -j 8 --record`` ended ``SIGNOFF FAIL``: 25 checks
passed, among them slack (setup +0.011 ns, hold +0.006 ns), lvs, parasitics, power, ir, rtl, drc
and gatesim, and electrical failed on the slew of ``net14002``'s loads, which stands in
``signoff/pending``; ``--only electrical`` then gives OPEN. ``checks/targets.py`` fails the
utilization (58.7% against at most 58%) and passes the SLVT share (1.9%). See
`Sign-off runs <signoff.rst>`__ for the table.
