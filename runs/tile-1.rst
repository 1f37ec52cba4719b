Tile run 1: first synthesis and placement
=========================================

This run took the first complete tile RTL through synthesis, floorplan, power
grid, global placement, repair and detailed placement (``make place-tile``). It
fixed the tile outline and showed which units are too long for the clock.

Synthesis
---------

Flat synthesis with LVT cells at SS, carries as Kogge-Stone trees and ABC at a
delay target of 1,111 ps gave this netlist::

    synth_counts: 80096 cells, 13611 flops, 6 clock gates, 10616.3 um2, macros {}

Both counts are far above the plan. The tile was estimated at 28,000 cells and
may have at most 10,000 flops (four chains of 2,500). A hierarchical count of
the same RTL before mapping (Yosys ``stat`` on the elaborated modules) gives
11,202 register bits by unit. The other 2,409 flops are register arrays in
``u_front_end``, ``u_front_end.u_dot3`` and ``u_contexts.u_ray_setup``, which
that count lists as memories.

===============================  =============
unit                             register bits
===============================  =============
``u_narrow``                     3,156
``u_contexts``                   2,709
FP adders and multipliers (11)   2,020
``u_coefficient_buffer``         1,024
``u_retire``                     596
``u_broadcast``                  422
``u_hit_arbiter``                400
``u_block_convert``              308
``u_contexts.u_ray_setup``       255
others                           312
===============================  =============

Outline
-------

The floorplan counts every flop as a scan flop (SDFHx1, 0.3645 um2), adds 10%
for the clock tree and hold buffers and sizes the core for 58% utilization::

    outline: 13611 flops, 11608.6 um2 with scan flops, 22016.2 um2 of core
    outline: 176.256 x 126.360 um, 57.8% with the allowance

The plan's outline of about 106 x 76 um holds less than half of this netlist.

Placement
---------

=================  ===========  ===========  ==========  ===========
stage              WNS (ns)     TNS (ns)     cells       utilization
=================  ===========  ===========  ==========  ===========
global placement   -0.693       -247.3       88,289      51.1%
detailed           -0.359       -171.0       88,401      51.2%
=================  ===========  ===========  ==========  ===========

Timing repair after placement used SLVT on 3.1% of the cells. The target of
-0.055 ns is missed by 0.30 ns, which repair cannot recover. The failing
endpoints, grouped by register, are in these units:

==============================  ============  ======================================
unit                            worst (ps)    path
==============================  ============  ======================================
``u_narrow``                    -359          Newton slope into the divide, 49 cells
``u_narrow``                    -336 to -250  divide stages ``divide_next_1`` to ``_6``
``u_front_end.u_dot3``          -244          multiplier significand and product
``u_block_convert``             -242          block exponent maximum ``f_maximum``
``u_contexts.u_ray_setup``      -221          leading-zero count of the iterative unit
``u_narrow``                    -191 to -177  half selection ``left_z``, ``left_f``,
                                              ``stage_2_f``, ``partial_1``
``u_retire.u_add``              -184          alignment and leading zeros
==============================  ============  ======================================

Not checked
-----------

No clock tree was built, so every figure uses ideal clocks. Hold was not
repaired (-0.020 ns at SS). Scan is not inserted yet.
