Top run 19: the top on run tile-21, to its global route
=======================================================

This run builds the top at commit 428019a on the routed tile of run tile-21. Its global placement
and placement read run tile-21's global-route views (``make TILE_PLACE_VIEWS=build/views/tile-21gr
place-top``), and its clock tree and global route read the routed tile's views (latency 317.7 ps at
SS and 195.4 ps at FF). Every stage ran on four threads.

================  =========  ==========  ========  ======  ===========
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization
================  =========  ==========  ========  ======  ===========
global placement  -0.909     -7.534      0.005     23,311  50.7%
placement         0.087      0.000       0.029     25,073  52.9%
clock tree        -0.036     -1.352      -0.046    28,680  56.6%
global route      -0.041     -0.249      0.004     29,618  58.0%
================  =========  ==========  ========  ======  ===========

Utilization in the table is of the whole placeable area, as the stage reports give it.
``checks/targets.py`` on the global-route database reads 50.9% of the strip (at most 52%) and
0.7% SLVT.

The clock tree matched the top's registers to the tiles' within 6.2 ps at SS and 3.3 ps at FF.
The first global route took 26 extra iterations and the last one, in a session of its own, 16,
both ending with no overflow (819,545 um). On the routed estimate the tile pins' clock spreads
19.3 ps at SS and 30.3 ps at FF, and the top's registers sit 5.2 ps after the tiles' at SS and
3.6 ps before them at FF.

The worst path at global route runs from the ``hit_ready`` port into the hit FIFO's word clock
gates (``u_hit_fifo/gen_word[0].u_word_gate/u_gate``, -40.6 ps), the input that the pending row of
run top-15 names. Detailed routing, the ECO, the final stage and the whole top sign-off were not
started: the routing and the ECO of run top-15 took 2 hours 35 minutes and just under two hours.
