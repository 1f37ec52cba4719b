Top run 9: two clock trees, to global routing
=============================================

This run took the top of the frozen RTL (commit a3dfb69) from synthesis towards global routing
with ``make cts-top grt-top`` (started with ``make -o`` on the tile's views, so that the tile's run
tile-11 beside it was not disturbed), on the views of the global route of run tile-10, to try the
top's clock structure of two trees: one to the 16 tile clock pins (``flow/clock_tiles.tcl``) and
one to the top's registers and clock gates, with a delay chain in front of the earlier root. Its
synthesis names the flops after their register bits with underscores for the brackets. Every stage
ran on four threads. The clock-tree stage was run several times while the structure was worked
out; the figures below are from its last form, the one of commit 1b8de34. One earlier form hung
all four SRAM clock pins on a leaf of the ``hclk`` tree, since it took any leaf that no clock gate
cut off; the stage now takes only leaves that trace back to the ``clk`` port, and the last form put
the SRAMs on two leaves of the ``clk`` register tree (``delaynet_74_clk`` and ``delaynet_51_clk``).

Results by stage
----------------

Slacks are at SS with 5% derates, hold at SS and FF; the first two stages have ideal clocks, the
clock-tree stage the propagated trees, with wires estimated from the placement.

================  =========  ==========  ========  ======  ===========  =====
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization  SLVT
================  =========  ==========  ========  ======  ===========  =====
synthesis                                          19,454
global placement  -0.198     -2.630      0.005     21,542  50.0%        0.0%
placement         -0.237     -6.182      0.027     22,480  51.3%        0.4%
clock tree        -0.358     -40.200     -0.031    34,954  59.5%        1.6%
================  =========  ==========  ========  ======  ===========  =====

Utilization is the top's own cells over the placeable part of the strip (13,064.4 um2). The die is
684.720 x 547.830 um, and the chains hold 2,093, 2,093, 2,094 and 106 flops.

Tile tree
---------

The tree builder, run on the tile net alone with its buffers kept off the tiles, reached the tile
pins from 357.0 to 796.4 ps at SS once its long wires were repaired and its buffers legalized: the
far columns and the outer rows come late. The stage then put one ``BUFx2`` in front of each pin
that was more than 8 ps early, legalized, timed again, and repeated: after 23 rounds and 190 delay
buffers the pins lie between 789.0 and 804.2 ps at SS (15.3 ps).

Three earlier forms failed, and are why the stage looks as it does:

- The tile pins on the register net, with the tree builder counting the tiles' latency from their
  views: it put the 41 clock gates beside the tiles on its macro tree and inserted 2,134 delay
  buffers (on the early views).
- The tile pins moved to their own net through the database alone: the timing graph kept them on
  the clock port's net, so every later measure saw no change from the delay buffers. The stages
  now move pins with ``insert_buffer``, ``connect_pin`` and ``disconnect_pin``.
- All delay chains stacked at the pins in one go and legalized once: they moved when legalized and
  left 190 ps of spread.

Register tree and the match
---------------------------

The clock-tree stage built the tree of ``clk_core_root`` with the tile root off the port, then put
``BUFx4`` delay buffers in front of the earlier root. The top's mean register arrival at SS went
from 1,043.7 ps to 1,309.5 ps in ten buffers of 24 ps, against the tiles' 1,310.0 ps (their mean
pin arrival plus the 295.2 ps register latency of the views). At FF the two stay 122.1 ps apart
(796.3 against 918.4 ps): the tile tree is mostly delay cells and long wires, which scale less from
SS to FF than the register tree does.

That gap at FF is the main cause of the 11,218 hold buffers that the stage's repair inserted, for
example 11 in a row on ``scan_in[55]`` into ``u_tile_r3_c0``, whose input delay counts from the
top's mean register arrival. The register tree itself is not tight either: ``report_clock_skew``
gives 616.6 ps of setup skew at SS, from ``u_stall_control`` clocked 1,572 ps in to the pin of
``u_tile_r0_c3`` at 988 ps.

Global routing of this database ended without overflow, with 856,535 um of wire. Timed on the
routed wires before repair, the worst setup slack is -885.0 ps (TNS -84.7 ns) and the worst hold
slack -55.0 ps. The worst setup path runs from ``scan_in[18]`` into ``u_tile_r0_c3``: the port's
input delay counts from a top register clocked 1,392.5 ps in, the wire runs some 500 um along the
channels through the hold buffers that the clock-tree stage put on it, and the tile captures on a
pin clocked 989.7 ps in. The repair with routed parasitics that follows in the stage had not ended
when this record was written, and is not part of it.

Open for the top's clock: a tile tree that scales like the register tree (fewer delay cells), a
match that holds at SS and FF, a register tree without the 260 ps tail, and then routing.
