Tile run 17: the nearer-half narrowing, and its area
====================================================

This run builds the tile at commit be891bf, the first RTL with the narrowing that keeps the nearer
half and bounds the halves it sets aside (Intersection test and number formats, Narrowing), and
with the tile's leaf clock clusters held within 30 um (commit 4594fbc). Every stage ran on four
threads and detailed routing on six.

================  =========  ==========  ========  ======  ===========  ===========
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization  Run tile-16
================  =========  ==========  ========  ======  ===========  ===========
synthesis                                          73,961               71,468
global placement  -0.226     -221.876    -0.010    81,518  55.0%        53.3%
placement         -0.001     -0.001      0.011     84,154  56.6%        54.9%
clock tree        0.010      0.000       0.015     86,817  58.1%        57.2%
global route      -0.013     -0.068      0.013     87,208  58.4%        57.5%
================  =========  ==========  ========  ======  ===========  ===========

Synthesis gave 9,532.6 um2 and 9,923 flops, against 9,264.8 um2 and 9,770 flops for run tile-16's
RTL. The 153 flops are the set-aside bound's least f and z coefficients and its flag in each of the
three contexts, less 15 elsewhere; the rest of the 267.8 um2 is about twenty comparators and their
multiplexers in the loop. The global route ended with no overflow, but at 58.4% of the core the
tile is over the specification's 58%. Setup at global route is that of run tile-16, -0.013 ns
against -0.014 ns.

The same flow on run tile-16's RTL, built in a scratch folder to its clock tree, gives 56.4% there
and a worst clock pin slew at TT of 47.5 ps on the estimated wires (65.8 ps at
``bcast_out_data_153_/CLK`` with the old 50 um clusters, which run tile-16 missed by 9.3 ps after
routing). So the new clusters take 0.8 points off, and the narrowing adds 1.7.

The loop's per-context registers held their values through a multiplexer on every bit, about
0.26 um2 a bit. Commit ade7e38 gives each context three clock gates of its own behind the loop's
stall gate (entry, step and the set-aside bound), carries the quotient digits in the loop and reads
the divisor through a decoded index: tile synthesis 9,411.7 um2 and 9,935 flops, 120.9 um2 less,
which at this run's ratio of routed to synthesized area is about 0.7 points of the core.

Detailed routing reached 1,688 violations in its third iteration (2,105 after the second) when it
was stopped, 42 minutes in, for run tile-18 on the RTL of commit ade7e38. Nothing of this run was
carried further.
