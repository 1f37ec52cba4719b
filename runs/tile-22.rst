Tile run 22: clock edits on the routed tile
===========================================

This run takes run tile-21's routed database (commit 428019a) through the tile's ECO stage again,
now with the clock edits of ``flow/clock_eco.tcl`` after the threshold-flavor swaps (commit
ee910d3). Every stage before the ECO is run tile-21's, unchanged. The edits answer the two clock
items that run tile-21's sign-off left open: one ``BUFx8`` leaf of the register tree drove 29
registers over 88 um of the south edge (clock slew 71.1 ps at TT at its far end, limit 60), and two
broadcast output registers hung on a level-1 buffer behind their gate, 57.1 ps before the mean
register arrival at SS (port-skew limit 55.6 ps).

Edits
-----

On the extracted wires at SS, before any edit, the stage read setup +10.9 ps and hold +5.5 ps, the
mean register arrival 339.8 ps, and 14 registers on ``clkbuf_leaf_6_clk_regs`` over the 70 ps slew
bound.

- ``hit_out_data_0_``, ``hit_out_data_2_`` and ``hit_out_data_3_`` (85.1 to 85.2 ps, 63 to 65 um from
  their leaf) moved to ``clkbuf_leaf_5_clk_regs``, 6 to 7 um away, and ``hit_out_data_4_`` and
  ``reset`` to ``clkbuf_leaf_4_clk_regs``, about 15 um away.
- The nine ``u_hit_arbiter.input_data_*`` registers of that leaf (70.4 to 72.8 ps, 19 to 29 um away,
  no leaf nearer) went onto a new ``BUFx8`` leaf, ``clk_eco_split_0``, at their centre (132.6, 85.2
  um). The hold repair of their 18 data and scan input nets, to 20 ps on the estimate with every
  other net held, put in 12 delay cells.
- ``bcast_out_data_190_`` and ``bcast_out_data_191_`` (282.7 and 284.1 ps) each got a ``BUFx2`` in
  front of the clock pin.

31 nets were routed again and 15 cells added. Only the changed nets got new guides, and the 47 kept
nets with a non-default rule went back to the kit's rules before the detailed route, which found
61 violations in its first pass and none after the second, on six threads (the whole ECO stage took
about 24 minutes, the router's peak about 27 GB).

Final stage
-----------

================  =========  ==========  ========  ======  ===========
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization
================  =========  ==========  ========  ======  ===========
final             0.011      0.000       0.004     84,263  57.4%
================  =========  ==========  ========  ======  ===========

Cell area is 11,343.4 um2 and SLVT 3.7% of cells. The worst hold path runs from
``u_narrow.aside_z_22_`` into ``u_retire.zmin_50_`` (+4.5 ps at FF). The views give the registers'
mean clock latency as 317.8 ps at SS, 239.9 ps at TT and 195.4 ps at FF (317.7, 239.9 and 195.4 in
run tile-21).

A timing session on the final database and its extraction (one corner a session, every register's
clock pin) read the worst register clock slew at TT as 54.7 ps at ``hit_out_data_95_``, with no pin
over 60 ps (66.9 ps at SS). The two broadcast output registers arrive 30.3 and 28.2 ps before the
mean at TT, 37.8 and 35.7 ps at SS, and the split leaf's registers up to 31.5 ps after it at SS.
This session is a reading, not the sign-off: the whole ``signoff`` run of this database is in
``runs/signoff.rst``. The layout picture ``runs/ciu_tile.png`` is of this run's GDS
(``flow/picture_layout.py``).

Trials
------

Four trials of the stage came before the one of record, each from the same routed database.

1. A hold repair of every endpoint to 8 ps on the extracted wires (8 delay cells) and a full global
   route: the detailed route went from 130 to 104 violations and then stopped on
   ``u_narrow.position_16_/SI`` without an access point (DRT-1231).
2. As 1, with the wires of 2,214 nets beside the new cells dropped too: 2,910 and 246 violations,
   then DRT-1231 at ``u_narrow.stage_482_/SI``. Routing every signal net again on that stage's
   guides then ended at 208 violations, 121 of them metal spacing between the tree's root nets and
   the rails.
3. No hold repair and only the six changed nets with new guides: 166 and 103 violations, then
   DRT-1231 at ``u_narrow.position_16_/SI`` again; with that net's wire dropped the next round read
   274 and 215 and was stopped.
4. As 3, with the kept nets off their non-default rule: 63 violations, then none; hold +0.004 ns,
   but the nine registers left on the south leaf read 66.8 ps at TT once its net was routed again,
   9 pins over 60. The split leaf of the run of record answers them, and its first form, without
   the hold repair of the split registers' inputs, read hold -4.4 ps at FF from ``hit_in_data[14]``
   into ``u_hit_arbiter.input_data_14_``.
