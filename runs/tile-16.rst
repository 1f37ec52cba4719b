Tile run 16: the outline within the locked goals, delay cells for hold, and views held to flat timing
=====================================================================================================

Run tile-15 filled 59.8% of its core against the specification's 58%: its routed cells came out
14.2% over the synthesized area with scan flops, where the outline allowed 10%. This run rebuilds
the tile at commit 1620e83 on a new outline, 167.616 x 119.070 um, the largest that the locked
goals allow (a tile of at most 20,000 um2 and a die of at most 389,300 um2, 1.245 to 1.255 times as
wide as high). The floorplan's allowance is now 15%. Two more changes go in: the hold repair may use
the kit's delay cells ``HB1xp67`` to ``HB4xp67``, as the top's already did, and placement puts the
gate that makes the clock gates' enable (``hold_enable``) at the centre of the six clock gates, so
that the stall's long wire inside the tile is the two-pin net from the port buffer. The RTL and the
synthesized netlist are those of run tile-15. Every stage ran on four threads and detailed routing
on six.

================  =========  ==========  ========  ======  ===========  ===================
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization  Run tile-15
================  =========  ==========  ========  ======  ===========  ===================
global placement  -0.211     -113.826    -0.010    78,283  53.3%        55.2%
placement         0.005      0.000       0.011     80,984  54.9%        56.9%
clock tree        0.007      0.000       0.015     84,497  57.2%        59.5%
global route      -0.014     -0.074      0.009     85,018  57.5%        59.8%
================  =========  ==========  ========  ======  ===========  ===================

The clock tree's hold repair took 2,169 hold buffers, against 3,566 ``BUFx2`` in run tile-15.

Detailed routing ended with no violation (25,134 after the first iteration), 461,039 um of wire and
885,333 vias, in 1 hour 33 minutes on six threads, peak 23.5 GB. A first start of it was ended by the
kernel for memory at 10:52, when a 24 GB Yosys process of a mutant run started beside it; it was
started again at 11:03. The ECO stage made 22 threshold-flavor swaps (13 in run tile-15), and the
final stage reads setup +0.012 ns and hold +0.003 ns, 85,018 cells and 57.5% of the core. The views
(with the input slew, ``max_transition`` and OCV of the top-17 record's comparison) give a mean
register latency of 268.9 ps at SS, 206.4 ps at TT and 170.9 ps at FF.

``checks/targets.py`` on the final database: utilization 57.5% and SLVT 3.9%, both passing.

The stamps of the stages from global placement to global route named every SDC of
``constraints/``, the views' SDC among them, which changed while the tile was routed. The Makefile
now leaves the views' SDC out of the stages that do not read it, and those stamps were written again
on the unchanged inputs; the place stage's stamp, computed with the views' SDC of that time,
matched the stored one, which confirms that nothing else had changed.

Whole sign-off run
~~~~~~~~~~~~~~~~~~

``signoff run signoff/ciu_tile.toml -j 4 --record`` on the final database, beside the top's clock
tree and global route, a flat timing run and a CI trial, ended ``SIGNOFF FAIL ciu_tile (not signed
off): 25 passed; failed: rtl, clocks`` in 2,264 s. The new outline goal passes (19,958 um2).

================  ===================================================================================
Check             Result
================  ===================================================================================
clocks            clock slew 69.3 ps at TT, over 60 ps, at ``bcast_out_data_153_/CLK``, 1 of 9,770 pins,
                  both modes. Run tile-15 passed it. The larger outline spreads the broadcast clock's
                  leaves further, and run tile-15's trial showed that a stronger leaf buffer takes off
                  only a few of such picoseconds, since most of the slew is in the wire
rtl               35 of 9,929 registers unmatched, all in the third multiplier of ``u_dot3``, behind
                  two flops that synthesis left numbered (``_130334_`` and ``_130347_``, the RTL's
                  ``held_factor[2][11]`` and ``held_factor[2][0]``), and 630 undecided points against
                  213 in run tile-15. The synthesized netlist is byte for byte run tile-15's, whose
                  run matched those two flops
================  ===================================================================================

Every other check passed as in run tile-15: drc, lvs, equiv, gatesim, slack (30 of 30), electrical,
ir, coverage and mutants among them.
