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

ECO stage, stopped
------------------

The ECO stage was started on the routed database and stopped in its detailed route when the
session's time ran out; the figures below are from its log and no database was saved.

- ``flow/eco.tcl``: setup -79.5 ps and hold -21.2 ps on the extracted wires, 266 threshold-flavor
  swaps, setup -13.6 ps after them.
- ``flow/eco_route.tcl``: the tile pins' clock, extracted, spread from 693.1 to 764.2 ps at SS and
  464.7 to 536.6 ps at FF (run top-15: 714.9 to 772.4 ps and 473.6 to 535.1 ps). Five trim buffers
  and one delay buffer taken out gave 689.7 to 715.0 ps at SS and 464.7 to 507.1 ps at FF,
  estimated: 42.4 ps at FF, wider than run top-15's 29.2 ps. Two register-tree leaves got stronger
  masters (113.7 and 109.7 ps of load slew at SS, to 69.3 and 79.7 ps).
- Repair on the extracted wires, the estimate scaled by 1.179: setup +11.8 ps and hold +6.4 ps,
  estimated, with 893 cells more and 1,610 nets to route again.
- The detailed route stopped three times on a scan-enable pin of a hit FIFO flop without an
  access point (DRT-1231: ``u_hit_fifo/gen_word_4_.word_29_/SE`` and ``gen_word_21_.word_47_/SE``
  in the first pass, ``gen_word_25_.word_56_/SE`` in the third pass of the third start, after
  29,620 and 14,323 violations). Each time the wire of that pin's net was taken out and the route
  started again, as the shared procedure does. The fourth start was stopped in its first pass. The
  route stage of the same database met no such pin, so the stops come from the ECO's edits or its
  route of the changed nets; which it is has not been read.
