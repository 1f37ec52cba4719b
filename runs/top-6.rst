Top run 6: clock tree and global route on the tile's clock-tree views
=====================================================================

This run took the top through scan, placement, the clock tree and global routing on views of the
tile written from its clock-tree database (run tile-7), so that the top's tree saw a real tile
insertion delay (``max_clock_tree_path`` about 290 ps at SS) before the tile was routed. The
views had estimated wires, and the run was a trial: its results are not hand-off results. It
changed the chain order, the top's floorplan allowance and the global-route stage.

Placement
---------

With the strip sized for 52% with a 10% allowance, the first placement with scan flops and port
buffers reached 54.7% of the placeable strip. The allowance is now 25% (``flow/top_floorplan.py``),
and the placement of this run reached 50.9%, with WNS -0.189 ns. The worst paths ran from the
tiles' ``scan_out`` pins to the west-edge ports, which the specification holds to 40% of the
period in every mode.

Clock tree and hold
-------------------

The tree builder put the 16 tiles and the 41 clock gates on one macro tree and the other
registers on a second, and delayed the second by chains of ``BUFx12`` to meet the tiles' insertion
delay. The result at SS, estimated with clock wires on M5, was::

    tile clock pins                 about 430 to 610 ps, about 100 ps apart between rows 0 and 1
    top registers, by clock gate    998 to 1,090 ps
    report_clock_skew               507 ps (clk), 73 ps (hclk)

So the top's registers were clocked 100 to 200 ps after the tiles' registers, and neighbouring
tiles up to 100 ps apart, against 100 ps across the hierarchy and 40 ps between neighbours.

Hold repair then needed 8,277 endpoints with chains stitched by location alone (it stopped at the
buffer limit, RSZ-0060, after 7,636 buffers) and 4,437 with the flops of one clock gate kept
together in a chain, which 7,508 buffers repaired. In the first repair, about 2,700 of the 6,179 buffers traced fed
the tiles' pins (up to 13 buffers on one ``bcast_in`` bit), 1,530 other logic, 1,030 SI pins and
880 D pins. The second repair raised the top's cells from 22,362 to 30,853 and the strip's
utilization to 56.8%.

Global route
------------

Global routing ended without overflow (902,692 um of wire), but timing with routed parasitics
fell to WNS -2.215 ns and hold -1.405 ns. Repair with routed parasitics (``repair_design`` ahead of
``repair_timing``) had not finished after 35 minutes and was stopped, so the global-route stage of
the top now routes as placed and keeps the unrepaired worst paths in its reports.

Open
----

The top's clock tree needs a structure of its own: a balanced tree to the 16 tile pins, and the
register tree delayed by the tiles' insertion delay and no more. The cause of the 1.4 ns hold miss
with routed wires was not found in this run.
