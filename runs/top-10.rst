Top run 10: an H-tree to the tile pins, to global routing
=========================================================

This run took the top of the frozen RTL (commit a3dfb69) from its synthesis (that of run top-9,
whose inputs did not change) towards global routing with ``make TILE_VIEWS=build/views/tile-11
grt-top``, on the routed views of run tile-11, copied to a folder of their own so that the tile's
run tile-12 could go on beside it. Every stage ran on four threads. Its aim was a clock structure
that the tree builder had not given in run top-9: there the tree builder skipped both root nets
(CTS-0105, since ``insert_buffer`` had made their ``BUFx12`` roots), so the tile pins had no tree
but the long-wire repair (357 to 796 ps at SS before trimming), and the registers' net had none
either. The tile-tree and clock-tree stages were run several times while the structure was worked
out; the forms and what each showed are listed below, and the table gives the last form's
figures. The run did not reach detailed routing.

Results by stage
----------------

Slacks are at SS with 5% derates, hold at SS and FF; the first two stages have ideal clocks, the
clock-tree stage the propagated trees, with wires estimated from the placement.

================  =========  ==========  ========  ======  ===========  =====
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization  SLVT
================  =========  ==========  ========  ======  ===========  =====
synthesis                                          19,454
global placement  -0.179     -2.144      0.004     21,536  50.0%        0.0%
placement         -0.226     -5.605      0.027     22,504  51.3%        0.4%
clock tree        -0.260     -17.834     0.008     29,670  56.5%        1.1%
================  =========  ==========  ========  ======  ===========  =====

Against run top-9 the clock-tree stage inserted 6,172 hold buffers instead of 11,218, and ends with
29,670 cells instead of 34,954 (56.5% of the strip's placeable part against 59.5%). The worst setup
paths run from the ``scan_in`` ports into the far tiles and from the tiles' ``scan_out`` pins to the
ports, on wires not yet repaired for their routed length (-0.260 ns on ``scan_in[50]`` into
``u_tile_r2_c3``, where the last placement buffer's wire reaches the pin with 767 ps of slew).

Tile tree
---------

``flow/clock_tiles.tcl`` now builds the tree to the 16 tile pins itself, as an H-tree in the
channels (described in ``doc/plan.rst``, Clock trees). The tree builder, run on the port net with
the 16 pins alone, gave one level of two leaves with 981 um of wire a sink on average and the pins
450 to 753 ps in at SS, so it is not used. The forms, on the placement's wire estimate:

============================================  ==========================  =======================
Form                                          Tile pins at SS, ps         Worst tree slew at SS
============================================  ==========================  =======================
``BUFx12`` nodes                              800.1 to 803.1              138 ps (pair to row)
``BUFx24`` nodes, repeaters at the turns      775.7 to 780.8              75 ps
Row 0 in channel 1, trunk by channel 1,       860.4 to 889.4 (FF 625.1    124 ps (on the M5
drop buffers, trimmed (48 ``BUFx2``)          to 648.0)                   estimate of the drop)
============================================  ==========================  =======================

The second form, routed globally, showed why the third is needed. With the M4 floor of the timing
estimate the router put the tree's branches on M2 to M5 and took row 0's branches, which ran along
the band above the SRAMs, round by channel 1: row 1 to 3 pins came at 1,146 to 1,178 ps at SS and
row 0's at up to 2,783 ps. With M5 as the clock nets' floor, rows 1 to 3 came at 978 to 1,010 ps and
row 0 still at 1,206 to 1,635 ps, and the trunk's segment along the band above the SRAMs took 529 um
of wire for 95 um. The third form keeps every branch out of that part of the band. Routed globally
(the run's global-route stage), its tile pins come at 774.4 to 836.2 ps at SS and 516.5 to 614.7 ps
at FF: rows 1 and 2 within 6 ps of each other, row 3 about 20 ps later, and row 0 50 to 60 ps later
at SS and 50 to 98 ps at FF. The placement's estimate does not see that, and the trim made on it
does not hold once routed.

Register tree and the match
---------------------------

The clock-tree stage builds the register tree under ``clk_core_root`` and then puts ``BUFx4`` delay
buffers in front of the earlier branch past the shared trunk. In its first form the tree builder
also saw the H-tree: it buffered its nets of two loads and put a chain of 20 delay buffers in front
of ``clk_core_root``, which took the registers to 1,270 ps at SS. The stage now takes the H-tree's
root off the port while the tree builder runs. In the last form the registers come at 840.9 ps at
SS before the match, the tiles' registers at 1,173.6 ps, and 15 delay buffers leave the top's
registers 27.0 ps late at SS and 40.4 ps early at FF (1,199.6 against 1,172.5 ps, and 773.2 against
813.6 ps). ``report_clock_skew`` gives 451 ps, between ``u_hit_collector/column_ready_1_`` at
1,304 ps and a tile pin at 835 ps, which compares register and tile pin, not register and register.

Global route
------------

Global routing of the last form ended without overflow after 45 extra iterations, with 952,285 um
of wire. Timed on the routed wires before repair, the worst setup slack is -2,552 ps (TNS -869 ns)
on the unrepaired long wires and the worst hold slack -168 ps. The repair that follows in the stage
(``repair_design`` on the routed estimate, over 38,799 nets) had printed no progress after 22
minutes and was stopped, so the stage saved no database.

A session of its own on the same clock-tree database, routed the same way, then tried the repair
in two steps. ``repair_design`` on the placement's estimate took 13 seconds and found only 61 slew
misses (56 buffers), and left the worst setup slack on the routed wires at -2,552 ps: the long
broadcast and scan wires are short on the placement's estimate. ``repair_timing -setup`` on the
routed estimate then worked for about 35 minutes, to -1,522 ps after some 2,000 iterations, and
stopped with a segmentation fault in the resizer's unbuffer move (``UnbufferMove`` through
``makeBufferedNetGroute`` and ``GlobalRouter::getPinGridPositions``). A trim of the tile pins on the
routed wires, tried in a third session on routing read back from a guide file, stopped too:
``read_guides`` gives no parasitics to time on (GRT-0008), and ``insert_buffer`` inside
``global_route -start_incremental`` ended in a segmentation fault.

Open for the top: a trim made on the routed clock wires (a pass in the global-route stage, with an
incremental route), the long-wire repair at the top without the stall seen here, then detailed
routing and sign-off. The long wires need repair before global routing ends (for example the
broadcast nets from the command register to row 0, an ``INVx4`` driving 152 fF over some 500 um), and
the timing repair on the routed estimate a move sequence without the unbuffer move.

The picture ``runs/ciu_top_placed.png`` was of this run's placement until run top-11 replaced it;
``runs/ciu_top.png`` is still of run top-8, the last routed top.
