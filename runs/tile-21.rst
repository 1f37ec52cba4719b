Tile run 21: setup and utilization met at global route
======================================================

This run builds the tile at commit 428019a. Against run tile-20 it has these changes, each aimed
at a cause read in the earlier runs:

- Stage 0 of the narrowing loop forms Newton's outcome for the half choice (F0 against two and four
  bounds, and a bound at or below 0) beside the bound, and the sign tests read the averages
  b0123 and b1234 and the registered b01234 instead of their sums (commit 447fc84).
- The iterative unit of the ray setup takes its alignment shift from the two exponents alone
  (commit 4de6888).
- The setup repair of the placement, clock-tree and global-route stages drops chains of ten or
  more of its own single-load buffers, and the tile's fanout cap is 64 instead of 32 (commit
  dc01ba4).
- The input hop ports are buffered with ``HB4xp67`` and the output hop ports with ``HB1xp67``
  (commit 428019a).

Every stage ran on four threads and detailed routing on six.

================  =========  ==========  ========  ======  ===========  ============
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization  Run tile-20
================  =========  ==========  ========  ======  ===========  ============
synthesis                                          73,071               72,970
global placement  -0.153     -105.997    -0.010    80,493  54.8%        55.0%
placement         0.003      0.000       0.024     82,372  56.1%        56.6%
clock tree        0.009      0.000       0.010     83,827  57.1%        57.9%
global route      -0.002     -0.002      0.009     84,248  57.3%        58.1%
================  =========  ==========  ========  ======  ===========  ============

Synthesis gave 9,497.1 um2 and 9,963 flops. The clock tree took 746 hold cells and the global
route 156 more (1,099 and 200 in run tile-20). The fanout cap of 64 leaves 192 fanout buffers at
global route where run tile-20 had 757. The global route ended with no overflow and 601,532 um of
wire, and no chain of repair buffers longer than five is left.

A trial in a scratch folder from run tile-20's scan chains, with the fanout cap of 64 and the chain
removal alone, read 57.5% and -0.040 ns at the clock tree and 57.8% and -0.052 ns at global route
(run tile-20: 57.9% and 58.1%), with the same worst paths as run tile-20. So the cap and the
chain removal give the area, and the RTL changes the timing.

A first build of this RTL registered the iterative unit's 66 operand bits instead of shortening the
shift count. Its scan stitching stopped, because 10,029 flops do not fit four chains of at most
2,500 (``scan_stitch: chain 0 has 2507 flops, more than 2500``).

Detailed routing, ECO and final stage
-------------------------------------

Detailed routing ended with no violation after 25,639, 3,285, 2,195, 55, 3, 2 and 2, in 54 minutes
on six threads (peak 23.5 GB), with 467,921 um of wire and 892,995 vias. On the extracted wires the
ECO stage read setup -10.4 ps and hold +2.5 ps, and its 33 threshold-flavor swaps gave +10.9 ps on
its estimate. The final stage reads:

================  =========  ==========  ========  ======  ===========
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization
================  =========  ==========  ========  ======  ===========
final             0.011      0.000       0.002     84,248  57.3%
================  =========  ==========  ========  ======  ===========

The worst setup path runs from ``entry_context_1_`` into the block converter's shift register
(``u_block_convert.f_shift_1_16_``), and the worst hold path is a scan hop from
``u_narrow.applied_1_``, behind a loop clock gate at 176.5 ps, into ``hit_out_data_0_`` at
226.6 ps (FF), with no reconvergence credit. ``checks/targets.py`` on the final database passes:
utilization 57.3% (at most 58%) and SLVT 3.7% (at most 25%). The views give the registers' mean
clock latency as 317.7 ps at SS, 239.9 ps at TT and 195.4 ps at FF.

The ECO script that repairs on the extracted wires and routes the changed nets again
(``flow/eco_route.tcl``) now serves the tile too, but the tile's ECO stage does not run it. Run on
run tile-18's final database with its fill removed, and stopped before routing, it took that
tile's setup from -21.1 ps to -13.5 ps on its estimate, with 359 nets to route again.
