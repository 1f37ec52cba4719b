Top run 17: the stall's column registers and views held to flat timing
=======================================================================

This run rebuilds the top on run tile-16 (outline 167.616 x 119.070 um) with the changes that run
top-15's flat timing and whole ``signoff`` run called for: the stall held in five flops with a
column register under each tile column, the column resets kept apart, tile views that carry the
input slew limit and the tile's own OCV, one tie cell for each tie load, and the registers' clock
root hung on row 0's turn node of the tile tree. The comparison that led to the view change comes
first.

Hierarchical and flat timing of the stall and broadcast paths
-------------------------------------------------------------

On runs tile-15 and top-15, ``checks/flat_timing.tcl`` at SS gives the stall path -134.2 ps
(``u_stall_control/stall$_SDFF_PP0_`` to the clock gate ``u_gate_narrow.u_gate`` of
``u_tile_r3_c0``) and the row-0 broadcast -58.1 ps (``u_command_register/data_369_`` to
``u_tile_r0_c3/bcast_out_data_369_``). The top's ``signoff`` run reads the tile as its Liberty view
and gives the same two paths -91.7 ps and +135.6 ps (``sta.tsv`` of the func SS timing item). The
stall path therefore misses in both, and the hierarchical figure is 42.5 ps too optimistic. The
broadcast path passes only in the hierarchical run, which is 193.7 ps too optimistic on it. That run
also misses setup at the stall pins of ``u_tile_r3_c3`` (-114.7 ps), ``u_tile_r2_c0`` and
``u_tile_r2_c3``, and on 57 paths from ``hit_ready`` into ``u_hit_fifo`` (-114.4 ps). These misses
are among the 93 setup endpoints of the pending row, which names only the scan inputs.

The hierarchical figures were timed again in OpenROAD the way the flow reads the top: the final
database of run top-15, its ``final.spef``, the cells at SS and the tile view
``ciu_tile_SS.lib``, with ``constraints/ciu_top_func.sdc`` and propagated clocks (1 minute,
1.0 GB). The slacks agree with ``signoff`` to 0.1 ps, so the sign-off run's own extraction changes
nothing on these paths. For the flat side, the top netlist was linked with ``u_tile_r0_c3`` and
``u_tile_r3_c0`` gate by gate on run tile-15's netlist and SPEF, and the other fourteen tiles as the
view (OpenSTA, 5.5 minutes, 3.3 GB). This gives -134.2 ps and -58.1 ps, the figures of
``checks/flat_timing.tcl``, so that check needs no change. The tile alone (``final.odb`` and
``final.spef`` of run tile-15 with ``constraints/ciu_tile_views.sdc``) reproduces the view's arcs
exactly (stall 175.6 ps, ``bcast_in_data[369]`` -102.2 ps, both falling) and shows what the view
leaves out.

Everything before the tile's pins is the same in both analyses: launch clock, wires, the top's 5%
derates, clock uncertainty (33 ps) and reconvergence credit (38.9 ps, with the common pin in the
top's tree). The difference lies inside the tile. The view is written at a sharp input edge and
with no derates, but the top delivers 138 ps of slew to the stall pin and 1,670 ps to
``bcast_in_data[369]``. That pin is driven by ``place7978`` (``BUFx3``) over about 88 fF of
unbuffered wire, and the tile's first hold buffer then takes 198.7 ps instead of 20.2 ps. The view
has no ``max_transition`` on its input pins, so neither the top's repair nor the slew check of
``signoff`` sees this. At SS, 1,474 tile input pins are over the kit's 320 ps limit. They are 1,048
``bcast_in_data`` and 7 ``bcast_in_kind`` pins of row 0 (up to 1,716 ps), the 388 ``hit_in`` pins
of row 3 on the single tie net ``_05_`` (one ``TIELOx1``), and 31 ``scan_en``, ``rst_n`` and
``scan_in`` pins. The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk`` play no
part here. OpenSTA captures the view's setup and hold arcs at the clock pin without adding them,
and a view without those arcs gives the same slacks to 0.1 ps. There is no double counting, and
they can stay.

=====================================================  ===================  ===================  =====================  =====================
Stage, SS, falling edge at the tile pin (ps)           Stall flat           Stall view           Broadcast flat         Broadcast view
=====================================================  ===================  ===================  =====================  =====================
Launch clock at the register's clock pin               1,077.0              1,077.0              1,031.1                1,031.1
Data at the tile pin (slew)                            1,700.0 (138.5)      1,699.8 (137.8)      1,750.5 (1,670.5)      1,750.3 (1,669.9)
First tile cell (``input18604``, ``hold23595``)        69.4                 38.1                 198.7                  20.2
Tile pin to the checked pin                            242.8                202.7                356.8                  156.9
Capture clock at the tile's ``clk`` driver             1,774.1              1,776.8              1,790.4                1,794.2
Setup arc, net of the tile's clock latency             217.9                175.6                108.9                  -102.2
Uncertainty and reconvergence credit                   -33.0 and +38.9      -33.0 and +38.9      -33.0 and +38.9        -33.0 and +38.9
Slack                                                  -134.2               -91.7                -58.1                  +153.2
=====================================================  ===================  ===================  =====================  =====================

The flat pin figures are read at the first cell's input, 0.2 ps inside the tile. The flat setup arc
is the one that gives the flat slack against the view's capture time. The view's worst broadcast
edge is rising (+135.6 ps), which is the figure of ``signoff``.

=================================================================  ==========  ===========
Difference, view against flat (ps of optimism)                     Stall       Broadcast
=================================================================  ==========  ===========
Top's part (launch, wires to the pin, derates, credit)             0.2         0.2
Input slew at the pin, view timed at a sharp edge                  24.0        178.2
5% OCV inside the tile (late input path, early capture clock)      15.6        31.1
Tile clock pin as a lumped load in the view                        2.7         1.8
``clock_tree_path`` arcs                                           0.0         0.0
Total                                                              42.5        211.3
=================================================================  ==========  ===========

The fix is in the views. ``constraints/ciu_tile_views.sdc`` now times the data inputs at 320 ps,
the kit's slew limit (``set_input_transition -max``), and keeps hold at a sharp edge (``-min 0``).
``write_timing_model`` leaves derates out, which a first trial with derates set before it showed
(the arcs did not move). ``flow/abstract.tcl`` therefore measures, after writing the model, what
5% OCV takes from each input's worst setup path and adds it to that input's setup arcs. It also
writes ``max_transition : 320`` on the 525 data input pins. The new views of run tile-15 (tile
alone, one OpenROAD run per corner, 2 minutes and 1.7 GB at SS) raise the 525 setup arcs by 50.6
to 86.2 ps at SS and 25.3 to 56.1 ps at FF. The hold arcs, the clock-to-output arcs, the
``clock_tree_path`` arcs and the latency (270.5 ps at SS, 169.8 ps at FF) are unchanged. At SS the
stall arc becomes 242.4 ps (falling) and the ``bcast_in_data[369]`` arc -30.8 ps, which is what the
tile alone gives at 320 ps with 5% OCV.

=======================  ======  ======================  ======================  ======================
Path                     Corner  Flat                    View of run tile-15     Proposed view
=======================  ======  ======================  ======================  ======================
Stall                    SS      -134.2                  -91.7                   -158.4
Broadcast, ``[369]``     SS      -58.1                   +135.6                  +78.5, pin over limit
Stall                    FF      +284.0                  +313.7                  +265.1
Broadcast, ``[369]``     FF      +246.3                  +403.9                  +357.9, pin over limit
=======================  ======  ======================  ======================  ======================

On the stall path the proposed view is now pessimistic, by 24.2 ps at SS and 18.9 ps at FF, because
it assumes 320 ps of slew where the top delivers 138 ps. A limit of 150 ps would bring the stall arc
to 221.6 ps, about 4 ps above the flat one, but the top would then have to hold every tile pin to
150 ps (1,929 pins are over it now). On the broadcast path the view stays optimistic while the pin
sees 1,716 ps. Its arcs hold only up to the limit, and the pin is now reported over it. Once the top
repairs those wires to the limit, every setup arc of the view should be at least the flat one,
apart from the 2 to 3 ps of the lumped clock pin. That follows from how the arcs are made and was
not timed. The larger part of the stall miss is in the top,
not in the view. The stall reaches the pin of ``u_tile_r3_c0`` 622.8 ps after its register's clock
pin, against 500 ps in the plan (the 692 ps of the flat report include the tile's input buffer).

The changed ``flow/abstract.tcl`` also writes the top's own views. On run top-15 at SS it raises
their 480 setup arcs by 10.3 to 158.6 ps, with the top's clock latency of 984.6 ps now derated
early, and it adds no ``max_transition``, because ``constraints/ciu_top_views.sdc`` sets no input
slew.

Not done. The top was not repaired or timed flat with the new views, so the figures above are
for the routed top of run top-15. With the new views the top's hierarchical worst setup moves from
-209.4 ps to -244.1 ps at SS and stays at -69.2 ps at FF. Which paths make up that change was not
read. The tile's budgets in ``constraints/ciu_tile_func.sdc`` were not changed. The tile still
closes its inputs behind a ``BUFx4`` driver, and its view now charges the top up to 86 ps more per
setup arc. Hold arcs still carry no OCV, and the view has one table for each clock-to-output arc,
which OpenSTA also uses for early arrivals. Neither was measured. The tile's TT view and the top's
FF view were not written with the changed ``flow/abstract.tcl``, and the top's SS view was written
on the old tile views. The tie net ``_05_`` must get a tie cell per tile before the limit can pass
at row 3.

The rebuilt top
---------------

Run top-17 is placed on run tile-16's global-route views (``make TILE_PLACE_VIEWS=build/views/tile-16gr
place-top``, the views written once into that folder) and clocked and routed on its routed views.
The die is 696.816 x 556.470 um. Synthesis keeps the eight column registers as instances of
``ciu_column_register`` (19,699 cells, 6,529 flops). Global placement then buffers their nets like any
other, so ``flow/top_place.tcl`` takes those buffers out (3 or 4 a column and pin) before it puts each
register and its inverter in the band under its column and chains a ``BUFx6f`` repeater in each
channel above. It also gives each of the 410 tie loads a tie cell of its own, where synthesis had
one ``TIELOx1`` for the 388 ``hit_in`` pins of row 3.

=================  =========  ==========  ========  ======  ===========
Stage              WNS, ns    TNS, ns     Hold, ns  Cells   Utilization
=================  =========  ==========  ========  ======  ===========
global placement   -1.165     -6.507      0.005     23,176  50.6%
placement          +0.070     0.000       0.027     24,495  52.4%
=================  =========  ==========  ========  ======  ===========

On the placement estimate with the new views the stall reaches the tiles of row 3 with 113.1 ps
(column 1) to 212.6 ps of setup slack, row 0's broadcast has +334.7 ps at ``u_tile_r0_c3`` and the
column reset +428.4 ps at ``u_tile_r3_c3``. No tile pin is over the 320 ps slew limit. The slew
misses left are 32 pins on the scan channel nets (up to 356.6 ps at the scan retiming inverters) and
the scan output port buffers, which the later repairs take.

Clock tree trials
~~~~~~~~~~~~~~~~~

The tile tree and the register tree were tried in a folder of their own on the same placement, with
the tile's global-route views for the clock as well (its latency 283.9 ps at SS against 268.9 ps
routed). The registers' root hangs on row 0's turn node of the tile tree through a feed buffer, where
it hung on the trunk's last net before, and clock-tree delay buffers then bring the registers' mean
arrival to the tiles':

=====================================================  ==========  ==========  ===============
Registers' clock feed                                  Offset SS   Offset FF   Delay buffers
=====================================================  ==========  ==========  ===============
Trunk's last net (run top-15, routed views)            +31.7 ps    -39.3 ps    16
Row 0's turn node                                      +25.8 ps    -25.3 ps    8
Row 0's row node (its wire made row 0 16 ps late)      not built   not built
Turn node, three detour buffers 100 um apart           +111.1 ps   +81.5 ps    none helps
Turn node, one detour buffer 100 um out and back       -1.3 ps     -10.7 ps    1
=====================================================  ==========  ==========  ===============

The delay buffers scale by 1.72 from SS to FF, the tiles' side past the turn node by 1.41, so no
number of them matches both corners; the detour's wire adds delay that scales by about 1.28. With
the row node as the tap the trimmed tile pins spread 36.4 ps at SS against 23.3 ps, so that trial
was stopped before its register tree. The run uses the turn node with one detour buffer.

On the register tree the column registers of columns 0 and 3 were clocked at up to 1,369 ps at SS,
about 150 ps after the top's other registers, because the tree's leaves reach the band under the
outer columns from the strip. They now hang on branches of the tile tree at their column's row-0
tile, matched like the scan retiming flops: within 15.5 ps at SS and 4.9 ps at FF of the tiles'
registers.

The register tree itself spreads widely. On the estimate of the trial's clock tree the top's
registers are clocked from 1,205 to 1,302 ps at SS (``u_command_register`` 1,225 to 1,236 ps,
``u_hit_collector`` 1,254 to 1,302 ps), which is most of the skew across the hierarchy. Balancing it
needs other settings of the tree builder in ``flow/clock_tree.tcl``, which the tile shares, so it
waits for a rebuild of both levels.

The trial's clock-tree stage ended at -0.047 ns of setup and -0.051 ns of hold. The worst paths are
the ``hit_ready`` and ``fill_valid`` inputs (setup -51.4 ps into the hit FIFO's word gates, -49.1 ps
into the fill writer's ready register, hold -74 ps at the hit FIFO's count): their budgets count
from the mean register arrival, and the 5% derates on about 1.2 ns of clock latency take about
60 ps from each side of these ports' window. Run top-15 missed ``hit_ready`` by 114.4 ps at SS.

The flat check on the single stall register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``checks/flat_timing.tcl`` now takes the stall's flops as one column register behind each column's
stall pins plus the strip's register, and checks that they share one D input. Run on run top-15's
netlists at SS without reconvergence credit (``RECONVERGENCE=0``, 13.2 GB, 21 minutes), it fails the
stall group as it must on that design: "1 startpoints behind the tiles' stall pins, expected one
register for each of 4 columns", with setup -173.1 ps at ``u_tile_r3_c0`` (-134.2 ps with the
credit). It also counted the strip's register twice there, since it is the startpoint itself; the
script now adds it only once.

Clock tree and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the routed tile views (latency 268.9 ps at SS, 170.9 ps at FF) the tile tree's pins came within
22.8 ps at SS and 26.7 ps at FF after 48 trim buffers, the column registers within a few picoseconds
of the tiles' registers, and the register tree matched them with no delay buffer at all: -5.1 ps at
SS and -4.5 ps at FF (run top-15: +31.7 and -39.3 ps with 16). The clock-tree stage ended at setup
-0.045 ns, TNS -3.780 ns and hold -0.050 ns, with 28,067 cells.

The first global route needed 30 extra iterations and then had no overflow, with 823,752 um of wire
(run top-16: 795,095 um on the smaller die). On the routed estimate, before repair, the worst setup
paths are input ports: ``fill_point[71]`` into the fill writer at -70.1 ps and ``hit_ready`` into the
hit FIFO at -32.3 ps; the stall and broadcast paths are not among them. The tile pins came 35 ps and
33 ps earlier than the top's registers at SS and FF, since the estimate of the clock-tree stage puts
the tile tree's long wires on M5. The stage's match of the two trees then asked for two more delay
buffers in front of the register root, but with no delay buffer from the clock-tree stage it took
the chain to stand in front of the centre, would have removed two and stopped
(``global_route: the chain has 0 buffers, and the match would take out 2``). The detour buffer of
the register root is now named as a member of that chain (``clk_delay_detour``), and the run was
started again from the tile tree.

The second start of the global-route stage, on the same clock tree, did not converge like the first:
its first route ran 50 extra iterations without clearing the overflow, took the non-default rule
off six gated clock nets of the hit FIFO (``clknet_0_u_hit_fifo/gen_word[10].word_clk`` and five
more, GRT-0273) and was still iterating after 34 more (84 in all, 80 minutes) when the session
ended the run. The two starts differ only in the name of the register root's detour buffer, which
changes the order in which the router takes the nets, so the congestion beside the hit FIFO's word
gates, east of the SRAMs, is near the router's limit. The next step is to read the congestion map
there before the global route is run again; the clock tree (``clock_tree.odb``) is saved.

The machine was replaced on 2026-12-26, and the run was built again from a clean build folder at
commit fc9e712, on the tile of run tile-16 rebuilt from the same netlist to its global route (a
rerun of tile-16's stages, whose figures it repeated) and that tile's global-route views. Placement
and the clock tree repeated the figures above within 0.002 ns (clock tree -0.047 ns, hold
-0.051 ns). This time the whole global-route stage completed: the first route cleared its overflow
after 28 extra iterations (821,134 um), the routed match took out 26.7 ps at SS and 34.1 ps at FF
between the trees with one delay buffer at each tile pin, repair followed, and the last route, in
its own session, cleared its overflow after 19 extra iterations (817,710 um, no GRT-0273). The
stage ends at setup -0.021 ns (TNS -0.172 ns) and hold +0.007 ns, with 28,768 cells and 57.1% of the
strip. So the overflow of the second start above is not a property of the floorplan, and the router
converges from a fresh placement. This database holds the RTL of commit fc9e712, which later commits
changed, and is not carried further.
