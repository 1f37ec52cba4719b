Tile run 7: scan, clock tree and global route
==============================================

This run took the tile of commit 2f389c1 (the RTL of run tile-6) through the new stages: scan
flops in place of the plain flops, four chains stitched by location, the clock tree, hold repair at
SS and FF, and global routing with repair. It decided the RTL change of commit a3dfb69.

Results by stage
----------------

All slacks are at SS with 5% derates, the first two with ideal clocks, the others with the clock
tree propagated.

================  =========  ==========  ========  ======  ===========  =====
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization  SLVT
================  =========  ==========  ========  ======  ===========  =====
global placement  -0.304     -260.020    -0.010    79,395  56.2%        0.0%
placement         -0.033     -2.390      0.011     80,728  56.8%        3.3%
clock tree        -0.055     -6.014      0.015     87,055  60.0%        3.6%
global route      -0.093     -24.206     0.006     87,453  60.2%        4.4%
================  =========  ==========  ========  ======  ===========  =====

Global routing had no overflow (599,437 um of wire). The clock tree's insertion delay at the
registers was 283 to 338 ps at SS (placement estimate with clock wires on M5), so the tile's own
skew is about 55 ps. ``report_clock_skew`` gives 244 ps because it includes the six clock gates'
clock pins, which sit near the root.

Setup
-----

Every failing path after the tree started at the block-conversion stage's context register and
ended at the narrowing loop's stage-6 registers, for example::

    Startpoint: _135585_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: _131740_ (rising edge-triggered flip-flop clocked by clk)
                                 -92.8   slack (VIOLATED)

The path is about 40 cells deep: the coefficient buffer's read mux by context (the context
register drives 295 loads), the conversion to block fixed point (exponent distance, negation,
arithmetic shift) and the loop's entry mux, with ripple carries (chains of ``MAJx2``) in the
distance and the rounding of the depth limit. Repair after the tree left 665 endpoints
failing, and repair after global routing 954 of 1,251. Commit a3dfb69 moves the negation to the coefficient buffer's
write, reads the buffer through a registered one-hot select and registers the shift distances in
the entry cycle, with the same latency. Run tile-8 is the tile of that RTL.

Hold
----

Hold repair after the tree inserted 4,940 buffers, most of them on the scan paths into SI pins,
where neighbours in a chain sat on different clock gates. This raised the utilization from 56.8%
to 60.0%, past the 58% target. Commit d44e6ac keeps the flops of one clock gate together in a
chain.

Not done
--------

Detailed routing started twice and did not finish: the first run was ended by the kernel's
out-of-memory killer after its first iteration (21 GB, with other simulations running beside
it), and the second was stopped once run tile-8 had shown the changed RTL to meet setup.
