Top run 14: new grid margins and the ECO step on the extracted wires
====================================================================

This run rebuilt the top from its power grid on, on the routed views of run tile-14, with the flow
of commit 0670570: the tile grid keeps 0.8 um from the tiles' north and south edges (1.0 um before),
and the ECO stage goes on after its flavor swaps with ``flow/eco_route.tcl``. ``make route-top``,
then ``make top views picture``. Every stage ran on four threads, detailed routing on twelve.

Power grid
----------

``flow/rail_vias.py`` on run top-13's grid found four rails with a stretch of 156.6 to 170.8 um
without a via stack, among them the VSS rail at y 425.79 um, which read 4.56% of drop at sign-off.
On this run's grid the longest stretch is 5.4 um. The sign-off's ir check passes both rails.

Results by stage
----------------

================  =========  ==========  ========  ======  ===========  =====
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization  SLVT
================  =========  ==========  ========  ======  ===========  =====
global placement  -0.123     -10.526     0.005     21,528  50.0%        0.0%
placement         -0.185     -5.195      0.027     22,506  51.4%        0.4%
clock tree        -0.203     -31.326     -0.020    25,920  54.9%        1.2%
global route      -0.078     -8.719      0.012     26,283  55.5%        1.4%
final             -0.212     -4.474      0.002     26,452  55.8%        3.0%
================  =========  ==========  ========  ======  ===========  =====

The global route trimmed the four row-0 tile pins as in run top-13 and routed with no overflow
(793,703 um). Detailed routing ended with no violation after 17,893, 3,253, 2,501, 284, 58, 52, 35,
34 and 34 violations (1 hour 7 minutes, peak 13.1 GB).

ECO step
--------

The flavor swaps (300) left setup at -194.9 ps on the extracted wires. Then ``flow/eco_route.tcl``:

- Tile pins, extracted: 714.9 to 772.4 ps at SS and 473.6 to 535.1 ps at FF. It took out the trim
  buffers of ``u_tile_r0_c0`` and ``u_tile_r0_c1``, gave four chain buffers stronger masters and put
  one more ``BUFx2`` before ``u_tile_r2_c3``: 712.2 to 737.8 ps and 477.4 to 506.6 ps, estimated.
- Repair on the extracted wires: slew and capacitance, then 160 repeaters on 138 long wires of the
  2,360 nets with under 100 ps of setup slack, setup (172 resizes, 7 buffers) and hold (2 buffers).
  Estimated setup -132.2 ps, hold +5.6 ps.
- 565 nets routed again: the global router routed the 443 nets without a wire and left the others;
  the detailed router ended with no violation after 5,182, 480 and 344 (44 minutes on 12 threads,
  peak 16.0 GB).

Two forms were tried first on run top-13's database and not kept: the incremental global route round
the changes stopped at once on ``remove_buffers`` and the unbuffer move (GRT-0703), and without them
had not routed 1,009 changed nets after 25 minutes on one thread; and long-wire repeaters on every
net over 150 um put 2,018 buffers on 1,047 nets.

Final stage
-----------

Setup -0.212 ns at SS (``u_tile_r1_c3/scan_out[0]`` to ``scan_out[32]``), hold +0.002 ns, against
-0.272 and -0.013 ns in run top-13. Every setup miss is a scan port path to or from a tile of
column 3. On the worst one two channel segments of about 180 um take 112 and 127 ps with 338 and 385
ps of slew; their drivers had more than 100 ps of estimated slack, so the long-wire repair left
them, and the estimate read 80 ps better than the extraction.

Own checks
----------

- ``checks/clock_skew.tcl``: across the hierarchy 103.9 ps at SS and 103.0 ps at FF (107.4 and
  114.9 ps in run top-13); neighbours at mean arrival 16.3 and 36.7 ps (48.1 and 52.2 ps), both
  passing; on chain hops 27.4 ps at SS (pass) and 48.8 ps at FF (fail).
- ``checks/flat_timing.tcl`` at SS: stall -91.1 ps, broadcast row 0 -87.9 ps, rows 1 to 3 met, whole
  design -256.4 ps setup and +34.5 ps hold. At FF every group passes but the whole design's setup
  (-56.5 ps, a scan port); hold +5.4 ps.
- ``checks/targets.py``: utilization 50.7% (at most 52%), SLVT 3.0%, both pass.
- Scan shift through all 68 chains: 76 passed. Four-state reset of both netlists in Icarus: 26
  passed (631 s).

Sign-off
--------

The whole ``signoff run signoff/ciu_top.toml -j 8 --record`` ended SIGNOFF FAIL with 25 checks
passed (drc on its windows in 5,954 s, lvs, equiv, gatesim, crossings, rtl, power 497.5 mW, routing
among them). Failed: slack (setup -0.205 ns at SS on the scan inputs, -0.212 ns on the scan outputs;
the hold row matched nothing and is removed), ir (only its pending VSS row, which matched nothing
and is removed), clocks (clock slew 68.97 ps against 60 ps at TT on 8 pins of one leaf of the
register tree, new in this run). Open: electrical (41 slew pins, 2 capacitance pins, listed).

The 41 slew pins are on repeaters that the ECO step put on channel wires, with a slew margin of 5%.
Once extracted they read up to 0.493 ns against 0.32 ns, so the estimate had read their loads low.
The clock-slew leaf is a ``BUFx8`` that drives eight flops and the clock pins of two SRAMs (25 fF
each, 57 fF of pins in all and 4 fF of wire). It reads 101 ps at SS.

Next steps
----------

- Split the scan channel wires on the extracted delay, not the estimate: every net with a wire
  segment over about 60 ps, whatever its estimated slack.
- Read why the register tree's leaf ``clknet_leaf_47_clk_core10588_regs`` is slower than run
  top-13's.
