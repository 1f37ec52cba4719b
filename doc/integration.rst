Assisi-CIU integration notes
============================

.. |tile_run| replace:: tile-15
.. |tile_commit| replace:: 85e8975
.. |top_run| replace:: top-15
.. |top_commit| replace:: 5500e74

Assisi-CIU is delivered as one hard macro, ``ciu_top``, which you place once beside each
ray-tracing core's traversal unit, 128 times on the chip. It contains 16 copies of the hardened
tile ``ciu_tile`` and four ``fakeram_256x64`` SRAMs. Each tile holds three ray contexts, so the
macro holds 48 rays at a time. At step limit 8 it runs 16 ray-segment tests per 24 cycles, the
figure that the top bench's workload run measured. Its behaviour at the ports is specified in
`Interface <interface.rst>`__ and its design in `Design specification <plan.rst>`__.

The design is not signed off yet. Every figure below names the run that made it, and a figure that
names no run is a planned value. The sign-off status at the end gives the result of the whole
``signoff`` run of each level.

Views
-----

``make handoff`` collects the views of both levels into ``build/handoff``. It builds whatever is
missing first, and it fails when a view is missing or empty or when the top's south pins differ
from the frozen order. The views come from the final databases of these runs:

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Level
     - Run
     - Commit
     - Built on
   * - ``ciu_tile``
     - |tile_run|
     - |tile_commit|
     - The frozen RTL
   * - ``ciu_top``
     - |top_run|
     - |top_commit|
     - The routed tile views of run |tile_run|

The commit is the one whose files rebuild the views. The run records give each run's stages, and
the table of runs gives the commit of each stage. The top's views of run |top_run| are older than the RTL
change of commit e07cc96, which adds the scan retiming flops (see Scan chains).

=============================================  ==============================================================
File                                           Content
=============================================  ==============================================================
``ciu_top.gds``, ``ciu_tile.gds``              Layout. The top's holds the 16 tiles. The SRAMs are empty
                                               cells named ``fakeram_256x64``, because the kit has no layout
                                               for them, so you merge their layout yourself
``ciu_top.lef``, ``ciu_tile.lef``              Abstract with signal and supply pins, and obstructions over
                                               the whole outline on every layer the level uses
``ciu_top.def``, ``ciu_tile.def``              Placed and routed design
``ciu_top.v``, ``ciu_tile.v``                  Netlist with scan inserted, without fill and tap cells. The
                                               top's instantiates ``ciu_tile`` and ``fakeram_256x64``
``ciu_top.spef``, ``ciu_tile.spef``            Extracted parasitics, one extraction of the kit's rules
``ciu_top_SS.lib``, ``ciu_top_FF.lib``         Timing models at SS and FF, each written in a session of its
                                               own on the extracted wires with propagated clocks
``ciu_tile_SS.lib``, ``ciu_tile_FF.lib``       The tile's timing models, as the top was timed with them
``ciu_<level>_func.sdc``, ``_shift.sdc``       Constraints of the two modes, with ``ciu_environment.sdc``,
                                               which both source from their own folder
``ciu_top_south_pins.txt``                     The south edge pins, west to east, one line each with the
                                               x of its centre in um, read from the top's final database
``SHA256SUMS``                                 Checksums of the files above, written last
=============================================  ==============================================================

The timing models carry the clocks alone, without uncertainty, derates or port drivers, so you
apply your own. The SDC files find their reference register with ``at_mean_arrival``, which they
source from the ``signoff`` installation (``sdc.tcl``), and they need the layout with propagated
clocks. The south pin list of run |top_run| holds 487 pins in exactly the order of
`Interface <interface.rst>`__, section South edge pin order, at the positions of its table.

Outline and layers
------------------

The macro is a rectangle 1.25 times as wide as it is high. In run |top_run| it is 684.720 x 547.830
um (375,112 um2), on a tile outline of 164.592 x 116.910 um (19,242 um2) in run |tile_run|.

=============  =========================================================================
Layers         Use inside the macro
=============  =========================================================================
M1 to M6       Tiles and the top's own cells
M7             Top signals, north-south only over the tiles
M8, M9         Supply mesh
=============  =========================================================================

Treat the whole outline as blocked on M1 to M9 for your routing. The supply nets are ``VDD`` and
``VSS``, and their pins are the macro's M9 stripes.

Pins and port budgets
---------------------

The south edge faces the traversal unit and carries, west to east, the ray, fill and hit
interfaces in that unit's pin order, with the fill pins at the centre. The west edge carries the
clocks, the resets, AHB-Lite and the top's own scan chains beside the strip at the south end, and
the scan chains of each tile row beside that row.

Each budget is the time that your logic takes outside the macro, before an input pin or after an
output pin. It counts from the mean clock arrival at the macro's registers of the port's clock,
not from the clock pin, and the macro uses the rest of the period. Every minimum delay outside
the macro is 0, so the macro meets hold even when your data change at the mean clock arrival.
Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 40 10 8 12 30

   * - Port group
     - Edge
     - Pins
     - Clock
     - Budget outside the macro, ``func``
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
   * - ``scan_in``, ``scan_out``
     - west
     - 136
     - both
     - 40% of the period each way (444.4 ps on ``clk``, 800 ps on ``hclk`` for chain 3)
   * - ``scan_en``
     - west
     - 1
     - both
     - Held at 0, not timed
   * - ``rst_n``
     - west
     - 1
     - ``clk``
     - Asynchronous, at most one period to the reset synchronizer
   * - ``clk``, ``hclk``
     - west
     - 2
     -
     -

In ``shift`` every port has 40% of the 10 ns period each way. ``scan_en`` is timed there as a data
input with that budget (4 ns), against both clocks, at SS and FF. Its paths end at the SE pin of
every scan flop and at the test enable of every clock gate, where the gate's own setup and hold
checks time it. Its change is timed against the 10 ns shift clocks only, so change it while the
clocks run at the shift rate or are stopped. In run |top_run| every budget that was timed is met at
SS and FF except those of the scan ports to the far tiles (see Sign-off status). That run held
``scan_en`` constant in both modes, so its budget has no figure yet.

The tile's own ports are inside the macro. Their budgets count from the mean arrival at the tile's
registers as well, and run |tile_run| meets them all.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Tile ports
     - Budget outside the tile, ``func``
   * - ``rst_n``, ``bcast_in_*``, ``hit_in_valid``, ``hit_in_data``, ``hit_out_ready``
     - 45% of the period in (500.0 ps)
   * - ``bcast_out_*``, ``hit_out_valid``, ``hit_out_data``, ``hit_in_ready``
     - 60% of the period out (666.6 ps), so 40% is left inside the tile
   * - ``stall``
     - 500 ps in
   * - ``scan_in``, ``scan_out``
     - 40% of the period each way (444.4 ps)

In ``shift`` every tile port has 40% of the 10 ns period each way, ``scan_en`` among them. The
tile's timing views carry setup and hold arcs for ``scan_en`` like any data input, so the top times
it through them into every tile.

How far the tile views are from flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the macro the top is timed against the tile's Liberty views, which give each tile input one
setup and one hold value against the tile's clock pin, with the tile's clock latency netted out. On
runs tile-15 and top-15 the views agreed with flat timing within 0.2 ps up to the tile pins, but at
SS they gave 42.5 ps more setup slack than flat timing on the stall path and 211.3 ps more on the
row-0 broadcast path. The slew at the tile pins made most of the difference (24.0 and 178.2 ps,
with up to 1,716 ps on row 0's command bus), 5% OCV inside the tile added 15.6 and 31.1 ps, and the
tile's clock pin as a lumped load the last 2.7 and 1.8 ps (run record top-17, section Hierarchical
and flat timing of the stall and broadcast paths).

The views are now written with the data inputs timed at 320 ps of slew, the kit's limit, with a
``max_transition`` of 320 ps on each data input pin and with what 5% OCV takes inside the tile
added to each setup arc. On run tile-15's databases this makes the stall path's view 24 ps more
pessimistic than flat timing at SS, because the top delivers 138 ps of slew there. The stall and
broadcast paths are judged by ``checks/flat_timing.tcl`` on the whole macro, and the views serve
placement, repair and the top's ``signoff`` run.

Clocks and modes
----------------

=========  ==================  ============================  ===========================
Clock      Functional mode     Uncertainty, setup and hold   Scan shift
=========  ==================  ============================  ===========================
``clk``    1.111 ns (900 MHz)  33 ps and 8 ps                10 ns
``hclk``   2.000 ns (500 MHz)  60 ps and 8 ps                10 ns
=========  ==================  ============================  ===========================

The two clocks are asynchronous, and every crossing between them is inside the macro. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF.

The insertion delay of a clock pin is the mean arrival at the registers that it clocks, measured
from the pin on the extracted wires. The timing models include it in their arcs. Balance your
tree so that your registers that talk to the macro are clocked at the macro pin's arrival plus this
delay, because the budgets above count from there.

=============  ========  ========  ========  =====================================================
Pin            Level     SS        FF        Run
=============  ========  ========  ========  =====================================================
``clk``        top       984.6 ps  617.0 ps  |top_run|, written with the timing models
``hclk``       top       104.7 ps  71.1 ps   |top_run|, measured on the final database in the same way
``clk``        tile      270.5 ps  169.8 ps  |tile_run|, written with the timing models
=============  ========  ========  ========  =====================================================

Inside the macro the top balances its tree to the tiles. The top's ``clk`` pin drives an H-tree
to the 16 tile clock pins, built in the channels and trimmed with delay buffers until the pins
arrive together. The top's own registers hang on a second tree from the same trunk, which is
delayed until they are clocked when the tiles' registers are, at the tile pins' arrival plus the
tile's own insertion delay from its timing model. Wires and cells scale apart from SS to FF, so
the two trees meet at one corner at most, and the delay makes the larger of the two offsets as
small as it can. In run |top_run| the top's registers are clocked 22.9 ps after the tiles'
registers at SS and 20.2 ps before them at FF (the ECO step's estimate), and the skew across the
hierarchy on the extracted wires is 99.0 ps at SS and 102.0 ps at FF, against 100 ps.

Scan chains
-----------

In scan shift you hold ``scan_en`` at 1 and run both clocks at 10 ns, and every clock gate opens
through its test enable. Chain 3 shifts on ``hclk`` and every other chain on ``clk``, so no chain
crosses between the clocks. The macro has 68 chains. Chains 0 to 3 belong to the top, and chain
4 + 4t + c is chain c of tile t (t = 4 x row + column).

From the RTL change of commit e07cc96 on, ``ciu_scan_retime`` puts one flop of the top after each
tile chain's ``scan_in`` bit and one before its ``scan_out`` bit, 128 flops in all, beside the west
edge. They are plain flops on ``clk`` that shift whatever ``scan_en`` is and keep their value's
polarity, so a tile chain is two flops longer at the ports than inside the tile. The port budget
then covers only the wire between the pin and its flop. The views of run |top_run| are older than
this change and hold no retiming flops, so there a tile chain has the same length at the ports as
inside the tile.

==================  =================================  ==========================================
Chains              Flops in the run's views           Run
==================  =================================  ==========================================
0 to 2 (``clk``)    2,093 each                         |top_run|
3 (``hclk``)        99                                 |top_run|
4 to 67             2,442 or 2,443, as in the tile     |tile_run| and |top_run|
==================  =================================  ==========================================

Every chain is at most 2,500 flops long. The shift mode meets setup by 5.158 ns at SS and hold by
8.3 ps at FF in run |top_run|, and the scan shift simulation of its final netlists returns every
chain's pattern at the expected delay.

Resets
------

``rst_n`` resets the compute side. You may assert it asynchronously, and the macro synchronizes
its release. ``hresetn`` resets the AHB-Lite slave and its registers, and you must release it
synchronously to ``hclk``, as AHB-Lite requires. At power-up assert both, in either order. How
long to hold each, and what each reset alone does, is specified in full in
`Interface <interface.rst>`__, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - What you see
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - Ray, fill and hit ports
     - ``ray_ready``, ``fill_ready`` and ``hit_valid`` low. Batches, rays and records in flight are
       lost
     - Unaffected, the compute side keeps running
   * - First transfer after the release
     - Accepted in the first cycle in which ``ray_ready`` or ``fill_ready`` is high
     - An address phase in the first ``hclk`` cycle is accepted
   * - STEP_LIMIT, TOLERANCE, HIT_THRESHOLD
     - Keep their values, which are sent again after the release
     - Return to their reset values, which are sent after the release
   * - Counters
     - Cleared, and a counter read ends with ERROR during the reset
     - Keep their counts
   * - AHB-Lite ports
     - The slave answers as usual
     - ``hreadyout`` high, ``hresp`` low, inputs ignored

The top's bench applies each reset alone in mid-traffic (tests ``reset_compute`` and
``reset_bus``), and both pass in the sign-off of run |top_run|.

Power and IR drop
-----------------

The power comes from the ``signoff`` power check of run |top_run| at TT (0.7 V), on the activity of
the top bench's workload run. Each tile is counted with the power of its own sign-off run, on the
tile bench's basic test, and each SRAM with what the kit's typical-only timing model gives plus 4
mW, which is an estimate.

=============================  ========  ====================================================
Part                           Power     Source
=============================  ========  ====================================================
16 tiles                       466.1 mW  29.13 mW each, run |tile_run|
Top's own cells                5.3 mW    Workload activity, run |top_run|
4 SRAMs, timing model          10.2 mW   2.55 mW each, workload activity, run |top_run|
4 SRAMs, estimate              16.0 mW   4 mW each, an estimate
Macro                          497.6 mW  Run |top_run|, about 0.71 A on each rail
=============================  ========  ====================================================

The static IR drop limit of 3% per rail is shared as 1% inside each tile and 2% in the top's grid.
The tile's analysis holds its M6 supply pins at the ideal supply and the top's holds the macro's M9
stripes there, each on the power above. The two drops add, so the macro uses at most their sum of
its 3%:

======  ==================  ==================  ==================
Rail    Tile, |tile_run|    Top, |top_run|      Macro, at most
======  ==================  ==================  ==================
VDD     0.26% (1.80 mV)     1.16% (8.11 mV)     1.42% (9.91 mV)
VSS     0.24% (1.68 mV)     1.11% (7.78 mV)     1.35% (9.46 mV)
======  ==================  ==================  ==================

The top's worst drop lies at SRAM 2, so it rests on the SRAM estimate. Your grid must feed every
M9 stripe of ``VDD`` and ``VSS`` and hold them at the supply, less the drop that your own budget
allows up to the macro, which comes on top of the macro's 3%.

Sign-off status
---------------

The design is signed off when every level is rebuilt from a clean checkout, the ``signoff``
command gives SIGNOFF PASS at both levels, and the project's own scripts pass. The table gives the
whole ``signoff`` runs of runs |tile_run| and |top_run| and the project's own checks on the same
databases. Each miss and its cause stand in ``signoff/pending``.

=======================================  ======================  ===================================
Check                                    ``ciu_tile``            ``ciu_top``
=======================================  ======================  ===================================
Whole ``signoff`` run                    PASS, 26 checks         OPEN, 27 checks passed
Setup at SS                              +0.011 ns               -0.175 ns on 93 endpoints from
                                                                 ``scan_in``, -0.209 ns on 18
                                                                 ``scan_out`` ports
Hold at SS, TT and FF, both modes        +0.008 ns               +0.008 ns
Slew and capacitance                     pass                    9 pins over 0.32 ns at SS on the
                                                                 scan channel wires
Clocks, port skew and clock slew         pass                    pass
Equivalence, gate-level simulation       pass                    pass
Clock-domain crossings                   pass                    pass
Power grid and static IR drop            pass                    pass
DRC and LVS                              pass                    pass
Scan shift, all 68 chains                n/a                     pass
Four-state reset, routed netlists        n/a                     pass
Skew across the hierarchy                n/a                     99.0 ps at SS, 102.0 ps at FF
                                                                 (at most 100 ps)
Flat timing of stall and broadcast       n/a                     at SS stall -134.2 ps and row 0
                                                                 -58.1 ps, at FF met
Utilization                              59.8% (at most 58%)     50.8% (at most 52%)
=======================================  ======================  ===================================

What was not checked
--------------------

- DRC ran on a sample of windows, 41 of the tile's 204 and 759 of the macro's 3,795, and the
  markers of rules that stock blocks also break were not judged.
- The kit has no LVS deck, so LVS traced the layout's metal and vias to the cells' pins without
  extracting devices. At the top the tiles were traced to their pins only and the SRAMs taken as
  their LEF pins.
- The kit has no antenna rules, so antennas were not checked.
- Equivalence was proved with ``scan_en`` at 0 only. The scan paths are covered by the scan shift
  simulation instead.
- The SRAMs have a typical-only timing model, derated by 10% at SS and FF, so the timing of paths
  through them is an estimate, and their power and the IR drop at them rest on the 4 mW estimate.
- Power was computed at TT only, from a simulation without cell delays, so glitch power is left
  out. The tiles' share comes from the tile bench rather than the top's workload.
- The IR drop is static. Dynamic drop was not analysed.
- The ``hclk`` insertion delay is not written by the flow. It was measured once, on the final
  database of run |top_run|.
