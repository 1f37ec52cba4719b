Tile run 15: the tile rebuilt on a slower machine, and two trials on its databases
====================================================================================

This run rebuilt the tile from an empty build folder on a new machine (15 cores of an Intel Xeon at
2.0 GHz), at commit 85e8975, with ``make build/ciu_tile/global_route_views/ciu_tile.lef``, then
``make abstract-tile build/ciu_tile/final.gds``. Every stage ran on four threads and detailed
routing on six. The tile's inputs are those of runs tile-13 and tile-14.

Every stage gave run tile-14's figures again:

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

Detailed routing again ended with no violation (25,504 after the first iteration), 467,117 um of
wire and 903,846 vias, peak 23.5 GB, but took 2 hours 1 minute (cpu 11 hours 21 minutes) against
50 minutes in run tile-14: this machine routes about 2.4 times slower. The ECO made the same 13
swaps to SLVT, and the views give the same mean register latency, 270.5 ps at SS and 169.8 ps at
FF.

Trial: the kit's delay cells for the tile's hold repair
-------------------------------------------------------

The tile's utilization (59.8%) is over its target of 58%. The clock-tree stage's hold repair puts in
3,566 ``BUFx2`` on 1,878 endpoints, most of them scan shift paths into SI. A copy of the flow that
frees ``HB1xp67`` to ``HB4xp67`` for that repair, as the top does, was run from this run's
placement through the clock tree and the global route, outside the build folder:

============  ============  =====================  ==========================
Stage         Hold buffers  Cell area, utilization  WNS, hold
============  ============  =====================  ==========================
clock tree    2,167         11,301.7 um2, 59.3%     +0.008 ns, +0.014 ns
global route                11,347.5 um2, 59.5%     -0.015 ns, +0.014 ns
============  ============  =====================  ==========================

It saves 0.3 points of the 1.8 that the target needs, so it is not taken into the flow; the target
stays open.

Trial: the top's ECO step on the tile's extracted wires
-------------------------------------------------------

The changes to ``flow/eco_route.tcl`` (the nets for long-wire repair chosen on the extracted wires
before any repair, 20% slew and capacitance margins, repeaters every 120 um, and the wire
capacitance of the estimate set against the extraction) were run, without the tile-pin part and the
routing, on this run's ``eco.odb`` and ``eco.spef`` in a folder of their own:

- The 1,207 routed nets over 50 um have 16,400.6 fF of wire capacitance extracted and 16,516.5 fF
  estimated from the placement (ratio 0.993), so the estimate's capacitance per um stands here.
- 24,008 nets have under 100 ps of setup slack on the extracted wires; the repairs changed nothing
  on the tile (setup +10.8 ps, hold +8.1 ps before and after).

A first form of the change also gave the top's clock buffers a stronger master where their loads
read over 80 ps of slew at SS. On the tile's wires three ``BUFx12`` of the broadcast clock read 93.1
to 102.5 ps; ``BUFx24`` brought them only to 84.8 to 91.7 ps, so those slews come mostly from the
wire, and the tile passes sign-off's clock slew at TT with them. The repair after the swaps then
stopped with EST-0104 (inconsistent parasitics state). That part was taken out; the top's clock
slew row stays open.

The changed step has not yet run at the top.

The top beside it: run top-15
-----------------------------

The top was rebuilt beside the tile's sign-off with the default views (``make
build/ciu_top/route.odb`` after the tile's views), every stage on four threads. Global placement,
placement, clock tree and global route gave run top-14's figures again: global route -0.078 ns,
hold +0.012 ns, 26,283 cells, 55.5%, 793,703 um with no overflow. Its detailed routing (67
minutes on twelve threads in run top-14, so about 2 hours 40 minutes on this machine) was stopped at
its start, since it could not end within the session; the ECO step of commit d096f1e, the final
stage and the top's sign-off wait for the next run on this global route.

Reading of the top's worst scan path
------------------------------------

``report_checks -from scan_in[67]`` on run top-15's global-route database, with the placement's
estimate at SS (the kit's 32 ohm and 0.17 fF per um), gives -55.1 ps on the path into
``u_tile_r3_c3/scan_in[3]``, and shows where its time goes:

- The input delay counts from the mean register arrival, 1,310.7 ps at the reference register, and
  the tile pin's clock arrives at 954 ps plus the period, so the port-to-pin path has 388 ps.
- The top's part takes 443 ps from the input delay to the pin, of which three channel segments of about 180 um take 94, 80 and 68
  ps of wire delay with 285, 244 and 208 ps of slew, although their drivers are ``BUFx12f`` and
  ``BUFx16f``: at this length the wire's resistance sets the delay, so shorter segments are the
  cure, not stronger drivers.
- The tile's view asks for 110.9 ps of setup at that pin. On the tile's own extracted wires the
  path from ``scan_in[3]`` to its chain's first SI pin holds an input buffer and six hold buffers
  (173 ps at SS), put in by the tile's hold repair for its constraint on ``scan_in``, a minimum
  input delay of 0 from the tile's mean register arrival. At the top the port's earliest data
  reach the tile pin some 600 ps after the pin's clock, so those buffers cost the top's setup and
  buy it no hold margin.

Both are for the next runs: repeaters every 60 to 80 um on the scan channel wires, and a tile
minimum input delay on ``scan_in`` that follows from the top's budget, which needs a tile run and
its sign-off again.
