Tile run 18: clock-gated loop registers, short of setup and area
================================================================

This run builds the tile at commit 952aca0, whose narrowing loop holds each context's registers
behind three clock gates of its own (entry, step and the set-aside bound, commit ade7e38) instead of
a hold multiplexer on every bit, and carries the quotient digits in the loop. Synthesis gave
9,411.7 um2 and 9,935 flops with 15 clock gates, against run tile-17's 9,532.6 um2 and 9,923 flops.
Every stage ran on four threads and detailed routing on six.

================  =========  ==========  ========  ======  ===========  ============
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization  Run tile-17
================  =========  ==========  ========  ======  ===========  ============
global placement  -0.191     -199.562    -0.010    80,293  54.4%        55.0%
placement         0.005      0.000       0.011     83,004  56.0%        56.6%
clock tree        -0.016     -0.478      0.015     86,069  57.9%        58.1%
global route      -0.040     -2.449      0.012     86,640  58.2%        58.4%
final             -0.021     -0.656      0.010     86,640  58.2%
================  =========  ==========  ========  ======  ===========  ============

The 120.9 um2 saved in synthesis shrank to 0.2 points of the core by the global route. The clock
tree stage took 2,405 hold buffers, against 2,154 in run tile-17, and the gated branches add clock
buffers of their own. Setup got worse from the clock tree on. The worst path at every stage from
the clock tree on runs from the stage-0 context register (``u_narrow.context_0_0_``) into the
set-aside bound's F (``u_narrow.aside_f_65_``), about 1,050 ps of logic at SS. In this RTL the
bound's F passes two multiplexers on its way to the gated registers. Read on the global-route
database with routed estimates, the aside registers' clock arrives about 15 ps before the loop's
own registers, so the miss is in the logic and not in the gated branch.

Detailed routing ended with no violation (18,149 after the first iteration), 465,266 um of wire and
903,962 vias, in 52 minutes on six threads, peak 23.6 GB. The ECO stage made 123 threshold-flavor
swaps, which took the routed setup from -24.9 ps to -21.1 ps, and the final stage reads setup
-0.021 ns (TNS -0.656 ns) and hold +0.010 ns. The run therefore misses setup by 21 ps and the
specification's 58% by 0.2 points, and its whole ``signoff`` run was not started.

The clock gating does not pay for itself in layout. A variant without the gates, built in a scratch
folder from run tile-17's narrowing with the other savings of ade7e38 (quotient digits in the loop,
decoded divisor reads, 16-bit position and clamp), gave 58.1% at its clock tree and 58.4% and
-0.094 ns at its global route, so those savings do not carry to the layout either. Neither RTL
reaches 58%; the next tile build needs area from elsewhere or a narrower set-aside bound.
