Top run 18: the top's mended RTL through global route on run tile-17's views
============================================================================

This run builds the top at commit 952aca0, whose RTL has the empty-bank stall raised only once the
due group is closed and sent, the counter and configuration handshakes that a one-cycle ``hresetn``
can no longer cut short, and STATUS[1] held through a compute reset. It is placed, clocked and
routed globally on the global-route views of run tile-17 (``build/views/tile-17gr``), whose RTL is
that of be891bf, so its clock tree and everything after it are to be redone on the routed tile's
views. Every stage ran on four threads.

================  =========  ==========  ========  ======  ===========  ===================
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization  Run top-17 (rebuilt)
================  =========  ==========  ========  ======  ===========  ===================
global placement  -0.945     -6.927      0.005     23,172  50.6%
placement         0.071      0.000       0.028     24,438  52.4%        +0.070, 52.4%
clock tree        -0.034     -1.001      -0.046    28,057  56.0%        -0.047, 56.1%
global route      -0.022     -0.141      0.005     28,853  57.3%        -0.021, 57.1%
================  =========  ==========  ========  ======  ===========  ===================

The utilization column is the stage report's, over the whole placeable area of the die's strip and
band; ``checks/targets.py`` on the global-route database, which counts the top's own logic and the
SRAMs over the strip, reads 50.8% (limit 52%) and an SLVT share of 0.4%.

The clock tree matched the top's registers to the tiles' at SS (offset 0.0 ps) and within 8.9 ps at
FF with one delay buffer in front of the register root. The first global route cleared its overflow
after 53 extra iterations (818,646 um). The routed match of the two trees then put four delay
buffers in front of the tile pins and took one buffer out of the registers' chain (offsets -14.4 ps
at SS and -23.6 ps at FF after it), and the last route, in its own session, cleared its overflow
after 20 extra iterations (815,898 um, no GRT-0273). The top's RTL changes move nothing in the
floorplan: every figure is within 0.013 ns and 0.2 points of the rebuilt run top-17 on the older
tile.
