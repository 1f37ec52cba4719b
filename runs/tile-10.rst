Tile run 10: scan enable tree, register names and the timing ECO
================================================================

This run took the tile of the frozen RTL (commit a3dfb69) from synthesis to GDS and its hand-off
views with ``make tile abstract-tile``, on the flow that the commit recording this run holds, and
then through the whole ``signoff run signoff/ciu_tile.toml -j 8 --record``. Every stage ran on four
threads and detailed routing on eight. Against run tile-9 the flow changed in four places:

- Synthesis names each flop after the register bit that it drives (``rename -wire
  -move-to-cell``), so that registers keep their names through layout.
- Placement leaves ``scan_en`` free during ``buffer_ports`` and ``repair_design``, so that its net
  gets a buffer tree (234 buffers in 10 nets at placement).
- The repair after global routing works with margins of 10 ps for setup and 15 ps for hold (5 and
  10 ps in run tile-9). A first attempt with 25 ps of hold margin put 8,036 endpoints under
  repair and was stopped.
- A timing ECO stage (``flow/eco.tcl`` and ``flow/eco_apply.py``) between detailed routing and
  fill times the routed database on extracted wires and makes threshold-flavor swaps only.

The clock-tree stage ran on ``flow/clock_tree.tcl`` as it stood before the top's tile tree was
split into a stage of its own; the tile's path through that script is the same in both forms.

Results by stage
----------------

Slacks are at SS with 5% derates; the first two stages have ideal clocks, the others the propagated
tree. The final row is timed on the extracted wires (``final.spef``), at SS for setup and at SS and
FF for hold; see the parasitics miss below for what those wires leave out.

================  =========  ==========  ========  ======  ===========  =====
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization  SLVT
================  =========  ==========  ========  ======  ===========  =====
synthesis                                          71,419
global placement  -0.205     -135.890    -0.010    77,105  54.8%        0.0%
placement         0.003      0.000       0.011     78,537  55.8%        1.2%
clock tree        0.006      0.000       0.015     83,961  58.7%        1.9%
global route      0.004      0.000       0.012     84,506  58.9%        2.8%
final             0.012      0.000       0.005     84,506  58.9%        2.8%
================  =========  ==========  ========  ======  ===========  =====

Utilization is the standard cells' area (11,238.0 um2) over the placeable area of the core
(19,064.7 um2 of the 164.592 x 116.910 um outline).

Routing and ECO
---------------

Global routing ended without overflow with 596,686 um of wire. Detailed routing ended with no
violation, 461,259 um of wire and 894,731 vias; its main loop took 44 minutes 40 seconds on eight
threads and peaked at 24.0 GB.

On the extracted routed wires the worst setup slack was -4.3 ps and the worst hold slack +4.9 ps.
The ECO swapped one cell, ``_075181_`` (``OR3x1`` from LVT to SLVT), which took setup to +11.7 ps
on its estimate and +12 ps in the final stage. The ECO's first form, which resized and buffered
and then routed the touched nets again, broke the connectivity of thousands of routed nets in the
detailed router and was dropped; its second form made the swaps in the timing session, where the
global router's callback dropped the wires of the swapped cell's four nets (the sign-off run found
them as four opens in ``lvs``). The swaps are now made in a session of their own, which checks that
every net keeps its wire.

The views give the registers' mean clock latency from the ``clk`` pin: 276.5 ps at SS, 211.1 ps
at TT and 173.2 ps at FF (295.2 and 190.4 ps in the views of the global route).

Sign-off
--------

``signoff run signoff/ciu_tile.toml -j 8 --record`` on the final database. The run gave:

- PASS: lock, placement, size, structure, design, grid, equiv, crossings, corners, coverage, lvs,
  bench, gatesim, exceptions, constrained, clocks and sdc.
- slack and electrical: every item passed. Each check failed only on the pending rows of run
  tile-9 (setup, hold, slew), which now match nothing and are taken out of ``signoff/pending``.
- FAIL parasitics: 1,918 of 85,032 loaded nets have no or partial parasitics at each corner, and
  the power and ir checks stop on the same SPEF (``pin hit_out_data[1]:14 not found``). The nets
  are those of flops whose new names hold brackets, such as ``converted_context[0]``: the SPEF
  names these instances escaped (``converted_context\[0\]``), and the pins of such instances stay
  unannotated when it is read back. The slack figures above and the sign-off's slack on these nets
  therefore count no wire.
- FAIL rtl: 120 differences from the RTL in 64 random runs, all on named flops such as
  ``u_front_end.u_dot3.multiply[1].u_multiply.carry_row_1[0]`` in cycle 0, while equiv proved the
  layout equal to the synthesized netlist; run tile-9, with numbered names, had passed rtl.
- PASS on drc and routing in the second run, after the ECO was moved to a session of its own.

The tile's synthesis therefore keeps numbered flop names again (run tile-11); the top names its
flops with underscores in place of the brackets.
