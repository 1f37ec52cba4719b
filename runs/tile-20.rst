Tile run 20: sign tests in stage 0, delay cells at the hop ports
================================================================

This run builds the tile at commit 0810a2e. Against run tile-19, stage 0 of the narrowing loop
registers b01234 and the tests of the three sign sums (commit 31ebada), and the tile's hop ports
take ``HB1xp67`` as their port buffer instead of ``BUFx2`` (commit 0810a2e). Every stage ran on
four threads.

================  =========  ==========  ========  ======  ===========  ============
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization  Run tile-19
================  =========  ==========  ========  ======  ===========  ============
synthesis                                          72,970               72,907
global placement  -0.292     -257.491    -0.010    81,661  55.0%        54.6%
placement         -0.026     -1.098      0.013     84,450  56.6%        56.2%
clock tree        -0.016     -0.558      0.009     86,354  57.9%        57.5%
global route      -0.052     -6.443      0.008     86,791  58.1%        57.8%
================  =========  ==========  ========  ======  ===========  ============

Synthesis gave 9,450.6 um2 and 9,963 flops, 10.3 um2 more than run tile-19. The global placer's
timing-driven buffers took 78 um2 more than in run tile-19, so the run starts 0.4 points higher
from the global placement on; that spread comes with any change of the netlist. The hop ports
saved their own 0.015 um2 a port, but not the hold cells: at the clock tree 472 of the 1,099 hold
cells sit between an input port and its buffer, and 275 input ports carry two. The inputs' minimum
delay of 0 is taken from a register at the mean clock arrival, read early, against capture clocks
read late, so an input needs about 45 ps at FF, which one delay cell does not give.

The b123 path of run tile-19 is gone. At global route (no overflow, 616,888 um) the worst paths
were, by group: the ray setup's step into the iterative unit's counter (-51.9 ps), the new stage-0
sum test ``middle_low_0`` (-39.4 ps), the Newton bound ``u_narrow.bound_0`` into the bound's F, the
exit registers, the position and the bound's Z (-30.8 to -18.0 ps), and a quotient digit
(-29.1 ps). Detailed routing was stopped at its start.

The clock-tree stage's setup repair had left a chain of 46 single-load buffers
(``rebuffer24597`` on) between ``u_narrow.z_0_1_`` and ``u_narrow.exit_z_1_``, with 126 ps of
slack to spare, and a trial from this run's scan chains with a fanout cap of 64 got one of 48 as
its worst path (-74.5 ps). The same trial read 57.5% at the clock tree, 0.4 points under this
run.
