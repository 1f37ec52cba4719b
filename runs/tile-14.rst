Tile run 14: the tile rebuilt from a clean build folder
=======================================================

This run rebuilt the tile from an empty build folder on a new machine, at commit 157adb7, with
``make grt-tile``, then the views of its global route, then ``make tile abstract-tile``. Every stage
ran on four threads and detailed routing on six, beside the top's stages of run top-13 on four. The
tile's inputs are those of run tile-13 (the flow's later changes touch only the top), so the run
shows whether the flow repeats exactly with pinned thread counts.

It does. Every stage gave run tile-13's figures:

================  =========  ==========  ========  ======  ===========  =====
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization  SLVT
================  =========  ==========  ========  ======  ===========  =====
synthesis                                          71,468
global placement  -0.221     -122.608    -0.010    78,212  55.2%        0.0%
placement         -0.015     -0.015      0.011     80,870  56.9%        1.6%
clock tree        0.008      0.000       0.015     85,790  59.5%        1.9%
global route      -0.014     -0.018      0.013     86,373  59.8%        2.9%
final             0.011      0.000       0.008     86,373  59.8%        2.9%
================  =========  ==========  ========  ======  ===========  =====

Global routing used 603,676 um of wire with no overflow. Detailed routing ended with no violation
(25,504 after the first iteration), 467,117 um of wire and 903,846 vias, in 50 minutes 29 seconds
on six threads with a peak of 23.5 GB. The ECO made the same 13 swaps to SLVT.

Global-route views against routed views
---------------------------------------

The views of the global route (``build/ciu_tile/global_route_views``) and those of the routed tile
have the same LEF, but not the same clock latency:

======  ==================  ===============
Corner  Global route, ps    Routed, ps
======  ==================  ===============
SS      289.5               270.5
FF      187.3               169.8
======  ==================  ===============

A top whose register tree is balanced to the global route's latency would clock its registers about
18 ps late against the routed tiles, at both corners, and its hold repair would read the tile
inputs' hold needs 18 ps short. The Makefile now takes the top's link and placement from
``TILE_PLACE_VIEWS`` and every stage from the clock tree on from ``TILE_VIEWS``, so run top-13 was
placed on the global route's views and built its clock tree on the routed ones.
