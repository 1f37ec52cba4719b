Top run 20: the top on run tile-22, with the hit FIFO's words in stripes
========================================================================

This run builds the top on the signed-off tile of run tile-22. Global placement and placement read
run tile-21's global-route views (``make TILE_PLACE_VIEWS=build/views/tile-21gr route-top``); the
clock tree and the later stages read run tile-22's routed views (latency 317.8 ps at SS and 195.4
ps at FF). Its placement is that of run top-19 with one change, commit 151f371: the hit FIFO's
words in stripes. Every stage up to the global route ran on four threads, and detailed routing on twelve.

First start: the global route did not converge
----------------------------------------------

The first start, at commit df9b5f0, redid run top-19's clock tree on the new views and ended that
stage at setup -0.036 ns, TNS -1.352 ns and hold -0.046 ns with 28,726 cells (run top-19: the
same timing, 28,680 cells).
Its first global route then ran 50 extra iterations without clearing the overflow, four times over,
each round taking the non-default rule off one or two more clock nets of the hit FIFO's word gates
(GRT-0273, eight nets in all, such as ``clknet_0_u_hit_fifo/gen_word[18].word_clk``). It was
stopped after 2 hours 15 minutes, in the fifth round. Run top-17's second start had stopped the same
way.

A first route without extra iterations, on the clock-tree database, gave the congestion map. Of the
overflow that its congestion report lists (258,899 in all), 232,697 lay in the hit FIFO, east of
the SRAMs at x 400 to 480 um and y 0 to 40 um, nearly all of it horizontal and on one band of
GCells at y 20.5 to 24 um across the FIFO. The nets named there were the first-level nets of the
word clock trees (``clknet_0_u_hit_fifo/...``, named 2,086 times) and the FIFO's own nets (1,340
times). The placement density there is 45% to 55%, no higher than elsewhere in the strip.

The cause is the placement of the words. Global placement spreads each word's 96 flops over the
whole FIFO (every word spanned y 4 to 43 um), since each flop is tied to its bit's write data and
read select and only by the clock to its word. The tree builder then builds 32 word-clock trees of
one outline, and their trunks, on the non-default rule, all run along its middle row.

Change
------

``flow/top_place.tcl`` now deals the hit FIFO flops' places out again after global placement. The
words, in the order of their mean height, each take a stripe of the places sorted by height; in
each stripe the bits, in the order of their mean x, take the places from west to east. A bit's 32
flops then stand in one column, and each word's clock gate goes to its stripe's centre. After
placement each word spans about 1.5 um of height and the FIFO's 110 um of width. On the new clock
tree the same first route without extra iterations lists 49,733 of overflow in all and 23,089 in
the FIFO, a tenth of what it was there.

Stages
------

================  =========  ==========  ========  ======  ===========
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization
================  =========  ==========  ========  ======  ===========
global placement  -0.909     -7.534      0.005     23,311  50.7%
placement         0.018      0.000       0.029     25,074  52.9%
clock tree        -0.034     -0.567      -0.045    28,442  56.3%
global route      -0.036     -0.050      -0.000    29,172  57.6%
================  =========  ==========  ========  ======  ===========

Utilization in the table is of the whole placeable area, as the stage reports give it.
``checks/targets.py`` on the global-route database reads 50.6% of the strip (at most 52%) and
0.4% SLVT. The word-clock trees are smaller: the clock-tree stage ends with 284 fewer cells than
the first start.

The clock tree matched the top's registers to the tiles' within 0.4 ps at SS and 5.0 ps at FF with
two delay buffers in front of the registers' root. The first global route cleared its overflow
after 49 extra iterations (835,120 um), with no GRT-0273. The routed match then put five delay
buffers in front of the tile pins (rows 0 and 1) and one more buffer in the registers' chain: tile
pins within 20.3 ps at SS and 30.6 ps at FF, the top's registers 11.1 ps and 6.8 ps before the
tiles'. The last route, in its own session, cleared its overflow after 11 extra iterations
(829,071 um; run top-19: 819,545 um).

The worst setup paths at global route run from ``u_tile_r0_c3`` to the scan retiming flop
``u_scan_retime/scan_out_12_`` (-35.7 ps) and from the hit collector into the hit FIFO's words
(-4.2 ps); the worst hold path from ``hit_ready`` into ``u_hit_fifo/hit_data_33_`` (-0.3 ps). The
path from ``hit_ready`` into the word gates, the worst of run top-19 at -40.6 ps, is no longer
among them.

Detailed routing
----------------

The detailed router left 17,211 violations after its first pass, 3,357, 2,595, 154 and 56 after the
next four, 5 after two more, 2 after each of the next 37 and 1 after the 45th, and none after the
46th. It took 59 minutes on twelve threads with a peak of 11.4 GB, alone on the machine, and laid
758,922 um of wire (run top-15: 706,969 um). The antenna check found no violation.

ECO stage
---------

First start (commit 151f371). ``flow/eco.tcl`` read setup -79.5 ps and hold -21.2 ps on the
extracted wires and made 266 threshold-flavor swaps (setup -13.6 ps after them).
``flow/eco_route.tcl`` then set the tile pins: extracted, their clock spread from 693.1 to 764.2 ps
at SS and 464.7 to 536.6 ps at FF (run top-15: 714.9 to 772.4 ps and 473.6 to 535.1 ps); five trim
buffers and one delay buffer taken out gave 689.7 to 715.0 ps and 464.7 to 507.1 ps, estimated. Two
register-tree leaves got stronger masters (113.7 and 109.7 ps of load slew at SS, to 69.3 and 79.7
ps). Repair on the extracted wires, the estimate scaled by 1.179, reached setup +11.8 ps and hold
+6.4 ps, estimated, with 893 cells more and 1,610 nets to route again. The detailed route of those
nets around the kept wires stopped three times on a scan-enable pin of a hit FIFO flop without an
access point (DRT-1231: ``u_hit_fifo/gen_word_4_.word_29_/SE`` and ``gen_word_21_.word_47_/SE`` in
its first pass, ``gen_word_25_.word_56_/SE`` in the third pass of the third start). The nets were
scan-enable nets that the slew repair had split anew. Each time the retry loop took out that net's
wire and started again in the same session, and the violations grew from start to start (29,620
after the third start's first pass, against 17,211 for the whole route stage). The fourth start
was stopped.

Second start (commit f2fcfcb). The same edits, then every wire taken out and every net routed again
from a new global route with the last global route's settings (37,469 nets, no overflow after 11
extra iterations, 832,505 um). The detailed route went from 17,557 violations after its first pass to
one after its 51st and stopped there: a short on M6 between ``net18244`` and the edge of
``u_tile_r0_c0``. That net ran from ``wire18246``, a long-wire buffer that the legalizer had put in
the channel east of the tile, to the first stall repeater of column 0. The stage failed on it and
left no database.

Third start (commits 2cd28f8 and 8d6d0c0). The ECO stage now ends at its edited database
(``eco_edited.odb``, the same edits), and a stage of its own, ``flow/eco_reroute.tcl``, routes
every net again as the second start did, saves the routed database, and routes again the nets that
any violation left names, three rounds at most. Its detailed route reached no violation after
8 passes (18,308, 3,250, 2,572, 146, 82, 30, 3, 0), 760,365 um of wire, in about an hour on twelve
threads, so no mending round ran. The whole ECO stage took 68 minutes.

Final stage
-----------

The final stage (fill, extraction, GDS and views) took three minutes:

- setup -0.138 ns at SS, TNS -0.269 ns, hold -0.004 ns (the flow's final report, both corners read
  from one extraction)
- 30,065 cells (6,532 flops, 1.5% SLVT); ``checks/targets.py`` reads 50.8% of the strip (at most
  52%) and 1.5% SLVT

The four setup misses are the stall paths into the tiles of row 3: -138.2 ps into ``u_tile_r3_c3``,
-81.4, -30.5 and -18.4 ps into the other three. The ECO stage's long-wire repair had split each
stall column segment, about 125 um over a tile, with a ``BUFx10``. No cell can stand over a tile,
so the legalizer put each buffer in a channel: in column 3 beside the next repeater, where it splits
nothing and adds 45 to 68 ps, and in the other columns about 40 um east of the column. The ECO
stage's estimate, taken before legalization, had read +11.8 ps on the column 3 path. The tile pins'
clock also moved when every net was routed again: at ``u_tile_r3_c3/clk`` it arrives 21.8 ps earlier
at SS than the ECO stage estimated.

Whole sign-off
--------------

``signoff run signoff/ciu_top.toml -j 12 --record`` on the final database (flow of commit 0c4fe25)
is recorded in `Sign-off runs <signoff.rst>`__: SIGNOFF FAIL with 26 checks passed, slack and clocks
failing and electrical open, in 7,024 s. With the pending rows brought to its figures, ``--only
slack,electrical,clocks`` on the same database gave SIGNOFF PARTIAL, all three open.

The project's own checks on the same databases, run one step of ``checks/signoff.sh`` at a time:
``checks/targets.py`` passed on both levels (top 50.8% of the strip, 1.5% SLVT); ``checks/scan_shift.py``
passed on the final netlists (291 s) and its broken-chain case failed as it must (451 s);
``checks/four_state.py --views netlist`` passed on both final netlists (838 s), and its
missing-reset case failed as it must (126 s); ``checks/rtl_targets.py`` passed (236 s).
``checks/flat_timing.tcl`` and ``checks/clock_skew.tcl`` were started at SS and stopped, to leave
the memory to the mend stage below, and run again at FF once the sign-off had ended:

- ``checks/clock_skew.tcl`` at FF: 1 of 4 items passed (insertion delay); skew across the hierarchy
  115.5 ps (at most 100), from ``u_scan_retime/scan_out_56_/CLK`` at 621.3 ps to
  ``u_hit_fifo/gen_word_7_.word_9_/CLK`` at 736.9 ps; neighbours at mean arrival 42.1 ps
  (``u_tile_r0_c2`` and ``u_tile_r1_c2``) and on chain hops 66.1 ps (at most 40). 904 s, 13.2 GB.
- ``checks/flat_timing.tcl`` at FF: 5 of 6 groups passed, the stall +297.4 ps setup and +19.6 ps hold,
  broadcast row 0 +548.7 ps and +16.5 ps; the whole design fails hold at -29.0 ps, from ``hit_ready``
  to ``u_counter_cdc/record_event/D``, the path that sign-off reads at -1.5 ps. 1,169 s, 23.1 GB.
  The report gives each group's worst path only, so the tiles' own hold paths were not read apart.

Neither check has run at SS on this run.

ECO mend stage, not completed
-----------------------------

``flow/eco_mend.tcl`` (commit eb7033a) works on the rerouted database, in a copy of the build,
while the whole sign-off read the final database above. ``flow/eco_extract.tcl`` first extracts that database in a
session of its own: a first trial extracted it in the session that then routed, and the detailed
router met 111,783 violations in the first tenth of its first pass, since ``extract_parasitics``
drops the router's patches from the database that it runs on. The stage then:

- takes out the 12 long-wire buffers in front of the stall repeaters (``remove_buffers`` with the
  names as separate arguments; a first trial passed them as one list, which matched nothing, so
  every buffer went, and the estimate read -63.5 ns);
- gives the 12 stall repeaters ``BUFx12f`` of their flavor and the 16 stall column nets a
  non-default rule of twice the width on M5 to M7;
- repairs hold to 5 ps on the estimate (ten hold buffers): estimated setup +3.3 ps (from
  ``hit_ready`` into the hit FIFO's output register) and hold +4.0 ps. The estimate of the stall
  paths, +259 to +293 ps, is not to be trusted: a net that a removed buffer joined to another keeps
  the extracted parasitics of its shorter part;
- routes the 34 changed nets again around the kept wires.

The detailed route went from 709 violations after its first pass to 261, 227 and 150, then held at
89 from its twelfth pass on and rose to 121 and 101 after the next two: 709, 261, 227, 150, 145, 138,
137, 132, 120, 99, 92, 89, 89, 89, 89, 89, 121, 104, 101 after its first 19 passes, the first taking
20 minutes on twelve threads, since each pass covers the whole die. It was stopped there, to leave
the cores and the session's time to the sign-off records, and saved no database. The router writes
its violation report only at its end, so where the 89 to 121 violations lie has not been read; the
new rule's wide wires at the repeater pins and the clock nets kept without their rule are the
places to look first. The stage is not part of the build, and the final database above is the one
without it.
