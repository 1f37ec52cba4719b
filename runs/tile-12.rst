Tile run 12: nets of many loads split in placement
==================================================

This run took the tile of the frozen RTL (commit a3dfb69) from placement to GDS and its hand-off
views with ``make tile abstract-tile``, and then through the whole ``signoff run
signoff/ciu_tile.toml -j 8 --record``. Synthesis, the floorplan and the global placement are those
of run tile-11 (their inputs did not change). Every stage ran on four threads and detailed routing
on eight, beside the top's stages of run top-10 on four.

Two changes against run tile-11, both aimed at the slew of ``net14002`` (88 loads behind one
``BUFx10`` from placement's repair), which run tile-11 left 0.347 ns at SS against the limit of
0.32 ns:

- Repair after global routing now begins with ``repair_design`` (slew and capacitance, 10% margin).
  On the routing of run tile-11 it found two nets to repair, but not ``net14002``, whose slew the
  global route's estimate puts at 228 ps at SS and the extraction at 347 ps. That first pass was
  routed and stopped at the ECO, which still found 38 pins over the slew limit; its figures are not
  used.
- Placement's repair then sets a fanout limit of 32 in the tile (``set_max_fanout`` in
  ``flow/place.tcl``, not in the sign-off constraints), so that such nets are split into buffer
  trees before they are routed. This is the run recorded here.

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
placement         0.006      0.000       0.011     79,297  56.3%        0.8%
clock tree        0.010      0.000       0.014     83,924  58.8%        1.1%
global route      0.004      0.000       0.011     84,447  59.1%        2.0%
final             0.012      0.000       0.003     84,447  59.1%        2.0%
================  =========  ==========  ========  ======  ===========  =====

Utilization is the standard cells' area (11,262.0 um2) over the placeable area of the core
(19,064.7 um2 of the 164.592 x 116.910 um outline). The fanout limit added 1,187 cells in placement
(79,297 against 78,110) and 0.4 points of utilization at the end.

Routing and ECO
---------------

Global routing ended without overflow with 589,991 um of wire. Detailed routing ended with no
violation, 454,223 um of wire and 889,561 vias; its main loop took 43 minutes on eight threads and
peaked at 23.8 GB.

On the extracted routed wires the worst setup slack was -15.3 ps and the worst hold slack +5.9 ps,
and no pin was over its slew limit. The ECO swapped three cells on the setup paths (``_071462_``,
``fanout17116`` and ``fanout17050``) from LVT to SLVT. The final stage gives +12 ps of setup and
+3 ps of hold.

The views give the registers' mean clock latency from the ``clk`` pin: 272.8 ps at SS, 208.4 ps at
TT and 171.1 ps at FF (261.4, 198.4 and 161.9 ps in run tile-11).

Sign-off
--------

The whole ``signoff run signoff/ciu_tile.toml -j 8 --record`` ended ``SIGNOFF OPEN ciu_tile (not
signed off): 25 passed; open: rtl`` in 823 s, with the rows of ``signoff/pending`` as committed with
this record. Among the passed checks: electrical (13 of 13, no pin over a slew limit), slack (setup
+0.012 ns, hold +0.003 ns), lvs, drc, routing, equiv, gatesim, crossings, power (29.14 mW at TT) and
ir (0.25% on VDD, 1.76 mV). A first whole run, before ``signoff/pending`` was brought up to date,
ended ``SIGNOFF FAIL`` on electrical, whose pending row for the slew of run tile-11 then matched
nothing, and on rtl.

The rtl check is new as a miss: 502 of 4,870 registers' next states differ from the RTL
(``hit_out_data[16]`` and up), the same in the whole run and in a run of ``--only rtl`` of its own.
The check pairs 5,064 numbered flops of the flattened tile with no RTL register, and every
difference comes through them. Run tile-11 passed rtl on the same synthesized netlist with the same
``signoff`` (1.6d), and run tile-12 passes equiv, which proves its final netlist against that
synthesized netlist; its changes against run tile-11 are buffers, the fanout limit and threshold
swaps. The cause is not yet found, and the row stands in ``signoff/pending``. ``checks/targets.py``
fails the utilization (59.1% against at most 58%) and passes the SLVT share (2.0%). See
`Sign-off runs <signoff.rst>`__ for the table.

The layout picture ``runs/ciu_tile.png`` is of this run's GDS (``flow/picture_layout.py``).
