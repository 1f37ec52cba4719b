Assisi-CIU integration notes
============================

Assisi-CIU is delivered as one hard macro, ``ciu_top``, which you place once beside each
ray-tracing core's traversal unit, 128 times on the chip. It contains 16 copies of the hardened
tile ``ciu_tile`` and four ``fakeram_256x64`` SRAMs. Each tile holds three ray contexts, so the
macro holds 48 rays at a time. At step limit 8 it runs 16 ray-segment tests per 24 cycles, the
figure that the top bench's workload run measured. Its behaviour at the ports is specified in
`Interface <interface.rst>`__ and its design in `Design specification <plan.rst>`__.

The design is not signed off yet. Every figure below that names no run is a planned value, and the
sign-off table at the end gives the result of the whole ``signoff`` run of each level.

Outline and layers
------------------

The macro is a rectangle 1.25 times as wide as it is high: 684.720 x 547.830 um (375,112 um2), on
a tile outline of 164.592 x 116.910 um (19,242 um2). Both are frozen with the RTL and the pin order,
and both were routed at that size (runs tile-9 and top-8).

=============  =========================================================================
Layers         Use inside the macro
=============  =========================================================================
M1 to M6       Tiles and the top's own cells
M7             Top signals, north-south only over the tiles
M8, M9         Supply mesh
=============  =========================================================================

Treat the whole outline as blocked on M1 to M9 for your routing. The supply nets are ``VDD`` and
``VSS``, and their pins are planned as the macro's M9 stripes.

Pins
----

The south edge faces the traversal unit and carries, west to east, the ray, fill and hit
interfaces in that unit's pin order, with the fill pins at the centre. The west edge carries the
clocks, the resets, AHB-Lite and the top's own scan chains beside the strip at the south end, and
the scan chains of each tile row beside that row.

.. list-table::
   :header-rows: 1
   :widths: 40 10 8 12 30

   * - Port group
     - Edge
     - Pins
     - Clock
     - Delay outside the macro
   * - ``ray_valid``, ``ray_data``
     - south
     - 257
     - ``clk``
     - 440 ps in
   * - ``ray_ready``
     - south
     - 1
     - ``clk``
     - 440 ps out
   * - ``fill_valid``, ``fill_point``, ``fill_strand_start``
     - south
     - 130
     - ``clk``
     - 500 ps in
   * - ``fill_ready``
     - south
     - 1
     - ``clk``
     - 440 ps out
   * - ``hit_valid``, ``hit_data``
     - south
     - 97
     - ``clk``
     - 500 ps out
   * - ``hit_ready``
     - south
     - 1
     - ``clk``
     - 500 ps in
   * - AHB-Lite inputs and ``hresetn``
     - west
     - 61
     - ``hclk``
     - 900 ps in
   * - AHB-Lite outputs
     - west
     - 34
     - ``hclk``
     - 900 ps out
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - 137
     - both
     - 40% of the period each way
   * - ``clk``, ``rst_n``, ``hclk``
     - west
     - 3
     -
     -

An input delay is the time your logic takes before the macro's pin, and an output delay is the
time your logic needs after it. Both count from the mean clock arrival at the macro's registers,
and the macro uses the rest of the period. Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver
and a 10 fF load. In scan shift every port has 40% of the 10 ns period each way.

Clocks and modes
----------------

=========  ==================  ============================  ===========================
Clock      Functional mode     Uncertainty, setup and hold   Scan shift
=========  ==================  ============================  ===========================
``clk``    1.111 ns (900 MHz)  33 ps and 8 ps                10 ns
``hclk``   2.000 ns (500 MHz)  60 ps and 8 ps                10 ns
=========  ==================  ============================  ===========================

The two clocks are asynchronous, and every crossing between them is inside the macro. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF. The clock skew inside the macro, tiles
included, is at most 100 ps. The macro's clock insertion delay is in its Liberty views (``ciu_top_SS.lib`` and
``ciu_top_FF.lib``, run top-8).

In scan shift you hold ``scan_en`` at 1 and run both clocks at 10 ns, and every clock gate opens.
The macro has 68 chains of at most 2,500 flops each. Chains 0 to 3 belong to the top, chain 3 is
clocked by ``hclk``, and chain 4 + 4t + c is chain c of tile t, with one retiming flop of the top
at each end, so that it is two flops longer at the ports than inside the tile.

Resets
------

``rst_n`` resets the compute side. You may assert it asynchronously, and the macro synchronizes
its release. ``hresetn`` resets the AHB-Lite slave and its registers, and you must release it
synchronously to ``hclk``, as AHB-Lite requires. At power-up assert both, in either order, while
both clocks run. Each reset alone is specified in `Interface <interface.rst>`__, section Resets.
While the compute side is in reset, ``ray_ready``, ``fill_ready`` and ``hit_valid`` are low.

Power
-----

The static IR drop inside the macro is held to 3% per rail, 2% in the top's grid and 1% inside each
tile, so you budget the drop in your own grid on top of that. Each SRAM is counted at 4 mW, an
estimate. The macro's power comes from the activity of the workload run and is not measured yet.

Views
-----

When both levels are signed off, you receive these views of the macro.

=================  ================================================
View               Content
=================  ================================================
GDS                Layout, tiles and SRAMs included
LEF                Abstract with pins, obstructions and supply pins
DEF                Placed and routed design
Liberty            Timing models at SS and FF
Netlist            Verilog, with scan inserted
SPEF               Extracted parasitics
SDC                Constraints for ``func`` and ``shift``
Pin order          The south edge order of the traversal unit
=================  ================================================

The kit's ``fakeram_256x64`` has a typical-only Liberty view and an abstract layout. Timing and
power figures that involve the SRAMs rest on that model and are estimates.

Sign-off status
---------------

The design is signed off when every level is rebuilt from a clean checkout, the ``signoff``
command gives SIGNOFF PASS at both levels, and the project's own scripts pass. The table gives the
whole ``signoff`` runs on runs tile-9 and top-8 and the project's own checks on the same databases;
the top's run had not ended. Each miss and its cause stand in ``signoff/pending``.

=======================================  =============  =============
Check                                    ``ciu_tile``   ``ciu_top``
=======================================  =============  =============
Testbench, coverage and mutants          pass           pass
Gate-level simulation of the layout      pass           fail
Equivalence with the synthesis           pass           fail
Equivalence with the RTL                 pass           fail
Clock-domain crossings                   pass           fail
Timing at SS and FF, both modes          fail (-6 ps)   fail
Clocks, slew and port skew               pass           fail
Slew and capacitance                     fail           fail
Placement, routing and LVS trace         pass           pass
Power grid and static IR drop            pass           not finished
DRC                                      pass           not finished
Scan shift, all 68 chains                n/a            pass
Four-state reset, routed netlists        n/a            pass
Flat timing of stall and broadcast       n/a            not finished
=======================================  =============  =============
