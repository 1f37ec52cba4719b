Top run 15: detailed routing and the ECO step with repair nets chosen on the extracted wires
==========================================================================================

Run top-15 rebuilt the top on the routed views of run tile-15. Its global placement, placement,
clock tree and global route were made beside run tile-15 with the flow of commit d096f1e and gave
run top-14's figures (see `run tile-15 <tile-15.rst>`__). This record covers what followed on the
saved global-route database: ``make build/ciu_top/route.odb`` (twelve threads), then ``make top
views picture``, whose ECO stage ran ``flow/eco_route.tcl`` of commit 5500e74.

Detailed routing
----------------

The detailed router repeated run top-14 pass for pass: 17,893, 3,253, 2,501, 284, 58, 52, 35, 34,
34 and then no violation, 706,969 um of wire. On this machine it took 2 hours 35 minutes on twelve
threads (67 minutes in run top-14), peak 13.2 GB.

ECO step
--------

``flow/eco.tcl`` found setup at -194.9 ps and hold at -5.8 ps on the extracted wires, the same as
run top-14, and made the same 300 threshold-flavor swaps. Then ``flow/eco_route.tcl``:

- Tile pins, extracted: 714.9 to 772.4 ps at SS and 473.6 to 535.1 ps at FF. The seven edits of
  run top-14 (two trim buffers out, four chain buffers to stronger masters, one more ``BUFx2``)
  gave 712.2 to 737.8 ps and 477.4 to 506.6 ps, estimated. Against the tiles' registers the top's
  registers come 22.9 ps late at SS and 20.2 ps early at FF.
- Register-tree clock buffers, new in this run: three buffers whose loads read over 80 ps at SS
  were given stronger masters, each timed in place on the extracted wires: the leaf
  ``clkbuf_leaf_47_clk_core10588_regs`` (eight flops and the clock pins of SRAMs 2 and 3) from
  ``BUFx8`` to ``BUFx12f``, 101.1 to 71.8 ps; the leaf ``clkbuf_leaf_89_clk_core10588_regs`` from
  ``BUFx8`` to ``BUFx12f``, 82.3 to 59.7 ps; and ``clkbuf_1_0_0_clk_core10588`` from ``BUFx12`` to
  ``BUFx24``, 93.8 to 84.6 ps.
- Wire capacitance of the 2,248 routed nets over 50 um: 74,972.6 fF extracted against 61,371.9 fF
  on the placement's estimate, a ratio of 1.222 (0.993 on the tile). The nets that the step
  changes were therefore estimated at 0.2117 fF per um instead of the kit's 0.1733.
- Repair on the extracted wires: slew and capacitance (418 cells resized, 223 buffers on 348 nets;
  setup -172.9 ps, hold -10.0 ps), then repeaters on the long wires of the 2,238 nets with under
  100 ps of setup slack, chosen before any repair (309 buffers on 255 nets; setup -219.9 ps), setup
  (7 buffers, 217 cells resized; -189.7 ps) and hold (4 buffers; +6.3 ps). Five pins stay over the
  slew limit on the estimate (up to 390.7 ps at ``place7902/A``), against 147 before the repair.
- 1,552 nets routed again, 471 cells more than before. The global router routed them with no
  overflow (200,919 um).

The long-wire repair made the estimate worse, not better, on the worst path. It ends at
``scan_out[32]`` and starts at ``u_tile_r1_c3``: the tile's view gives 561.1 ps from its clock pin
(769.6 ps) to ``scan_out[0]``, and the top's channel from that pin to the port on the west edge
takes another 560 ps through eight buffers, against 370 ps left by the port's budget (the required
time is 1,700.9 ps: the mean capture clock at 2,178.3 ps, less 33 ps of uncertainty and 444.4 ps of
output delay). Two things make the channel slow. The repeaters stand in pairs, a ``place*`` and a
``wire*`` buffer 7 to 9 ps apart, so each 120 um segment pays two buffer delays; and each segment
takes about 53 ps of wire delay with 161 ps of slew at 0.2117 fF and the kit's resistance per um,
at which the delay per um is least at about 90 um between repeaters. The tile's part, read on run
tile-15's own extracted wires, is its clock latency to the chain's last flop (297 ps at SS from the
pin), that flop's QN (99 ps with 89 ps of slew) and three repeaters and two ``BUFx2`` to the pin:
the tile meets its own budget by 352.6 ps, so nothing in its flow asks for a shorter path.

With 40% of the period outside the top and about 300 ps inside the tile, the top keeps about
370 ps for some 550 um of channel, which repeaters at the best spacing cross in about 300 ps. The
margin is too thin to rest on: the next step for the scan ports is a retiming flop on each tile's
scan input and output at the top, placed by the tile, so that the ports' budget covers only the
path between the west edge and a flop near it.

Final stage
-----------

The ECO's detailed routing ended with no violation after 16,085, 788, 487, 5, 2 and 2
(1 hour 41 minutes on twelve threads, peak 16.3 GB); the whole ECO stage took just under two hours. The final stage
(fill, extraction, GDS, views) took three minutes more.

==========================  =========  ==========  ========  ======  ===========  =====
Stage                       WNS, ns    TNS, ns     Hold, ns  Cells   Utilization  SLVT
==========================  =========  ==========  ========  ======  ===========  =====
global route                -0.078     -8.719      0.012     26,283  55.5%        1.4%
final                       -0.209     -6.715      0.006     26,754  56.7%        2.8%
==========================  =========  ==========  ========  ======  ===========  =====

Setup at the final stage misses only on scan port paths of the tiles of column 3
(``u_tile_r0_c3`` to ``scan_out[18]``, -209.1 ps), as in run top-14 (-212 ps). The utilization is
the flow's figure over the strip's placeable area; ``checks/targets.py`` measures the target's.

Sign-off items
--------------

``signoff run signoff/ciu_top.toml -j 4 --only slack,clocks,electrical --out
build/signoff_top15_timing`` on the final database, with the pending rows of run top-14:

- slack OPEN, 37 of 42 items: setup -0.175 ns at SS from ``scan_in[64]`` into
  ``u_tile_r3_c3`` (93 endpoints; -0.205 ns on 45 in run top-14), -0.025 ns at TT (one endpoint);
  output setup -0.209 ns at SS (18 of 201 endpoints), -0.121 ns at TT, -0.069 ns at FF; hold met at
  every corner in both modes.
- electrical FAIL, 7 of 14 items: slew 9 pins over 0.32 ns at SS (up to 0.4045 ns at
  ``place9201/A``; 41 in run top-14) and 8 at TT and FF, in both modes, under their pending row;
  the one failure is the capacitance row, under which nothing fails any more, and it is removed.
- clocks FAIL, 16 of 17 items: every item of the check passes, the clock slew at TT among them
  (run top-14: 68.97 ps against 60 ps on the leaf that drives SRAMs 2 and 3); the one failure is
  the pending clock-slew row, under which nothing fails any more, and it is removed.

With the two stale rows removed, the same command on the same database (``--out
build/signoff_top15_timing2``) gives SIGNOFF PARTIAL: slack OPEN (37 of 42 items), electrical OPEN
(7 of 13) and clocks PASS (16 of 16).

The worst scan input path takes 532 ps from the input delay to the tile pin, 496 of them from the
port through seven repeaters, two of whose stages take 118 and 79 ps.

Own checks
----------

``checks/clock_skew.tcl`` at SS on both routed netlists with the 16 tiles' extracted wires (1,010
s, 13.2 GB) passes every item: insertion delay in 18 groups, skew across the hierarchy 99.0 ps (at
most 100; 103.9 ps in run top-14), neighbours at mean arrival 14.7 ps and on chain hops 27.2 ps (at
most 40). At FF it fails three of four: across the hierarchy 102.0 ps (103.0 ps in run top-14),
neighbours at mean arrival 40.9 ps between ``u_tile_r0_c2`` and ``u_tile_r1_c2`` (36.7 ps, passing,
in run top-14) and on chain hops 50.2 ps (48.8 ps). The tile-pin edits are those of run top-14;
the stronger clock buffers move only their own sinks.

``checks/flat_timing.tcl`` at SS (1,560 s, 20.3 GB): stall setup -134.2 ps (-91.1 ps in run
top-14), broadcast row 0 -58.1 ps (-87.9 ps), rows 1 to 3 met, the whole design -222.0 ps on a scan
port, hold met in every group (+34.5 ps over the whole design). The stall path's make-up was read
(``build/timingchecks/flat_timing_func_SS.rpt``): the stall register is clocked at 1,077 ps, and
its value reaches the pin of ``u_tile_r3_c0``, the tile farthest from the strip, 692 ps later
through twelve buffers, one stage of which (``rebuffer10586``, a ``BUFx12f``) takes 160.7 ps; the
plan gives it 500 ps. Why it lost 43 ps against run top-14 was not compared.

At FF (1,916 s, 21.0 GB) five of six groups pass: stall +276.0 ps, broadcast row 0 +246.3 ps and
rows 1 to 3 at least +713.5 ps, hold at least +6.7 ps over the whole design; the whole design's
setup fails at -39.7 ps, from ``u_tile_r0_c3`` to ``scan_out[18]``.

``checks/scan_shift.py --level ciu_top --stage final`` (Verilator): 76 passed, every one of the 68
chains returned its 2,699-bit pattern at the expected delay. ``checks/four_state.py --views
netlist`` on both final netlists (Icarus): 26 passed, 242 s to compile and 919 s to simulate.

``checks/targets.py`` on the final database: utilization 50.8% (at most 52%) and SLVT 2.8%, both
passing.

Whole sign-off run
------------------

``signoff run signoff/ciu_top.toml -j 8 --record`` on the final database gave ``SIGNOFF OPEN
ciu_top (not signed off): 27 passed; open: slack, electrical`` in 3 hours 43 minutes (DRC
13,385 s on 759 windows). Slack and electrical fail only on the items above, under their rows in
``signoff/pending``; clocks, ir, equiv, gatesim, crossings, rtl, lvs, drc and the rest pass. The
table is in `Sign-off runs <signoff.rst>`__.

Next steps
----------

- A retiming flop at the top beside each tile's ``scan_in`` and ``scan_out`` pins, so that the
  port budget covers only the path between the west edge and the first or last flop; the scan shift
  simulation and the chain lengths follow. This is an RTL change, for which this run is the reason.
- Where the register tree takes the SRAM clock pins, give the leaf a driver sized for them, in the
  clock-tree stage rather than in the ECO.
