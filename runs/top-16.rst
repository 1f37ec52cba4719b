Top run 16: scan retiming flops at the west edge, through global route
======================================================================

Run top-15 missed setup on the scan ports alone: -0.175 ns at SS from the ``scan_in`` ports and
-0.209 ns to the ``scan_out`` ports, on the channel wires to the tiles of columns 2 and 3 (see
`run top-15 <top-15.rst>`__). The tile's view takes 561 ps from its clock pin to ``scan_out`` at
SS and the channel of about 550 um another 560 ps, against the about 370 ps that the ports' budget
(40% of the period from the registers' mean arrival) leaves the top. That run is the reason for
the RTL change of this run, the first since the freeze.

What changed
------------

- RTL: ``ciu_scan_retime`` at the top, one flop after each tile chain's ``scan_in`` bit and one
  before its ``scan_out`` bit (128 flops on ``clk``, no reset). Neither stage inverts, so each tile
  chain is two flops longer from the ports. Synthesis maps each stage to ``DFFHQNx1`` with one
  ``INVx1`` behind ``QN``: on the tile's side for an input stage, on the port's side for an output
  stage. The tile's RTL is unchanged, and the tile's synthesis now reads only the tile's units
  (``TILE_UNITS`` in the Makefile), so its netlist, scan flops and global placement came out byte
  for byte as in run tile-15 and nothing of the tile was built again.
- Scan: ``flow/scan_swap.py`` leaves the 128 flops plain, since they shift through their D pins;
  the top's own chains keep 2,093, 2,093, 2,093 and 99 flops.
- Placement: after global placement ``flow/top_place.tcl`` puts each tile row's 32 flops at the
  west end of the space below the row (rows 0 to 3: the band and channels 0/1, 1/2 and 2/3), input
  stages four placement rows above its floor and output stages twelve, and the inverters between a
  flop and its port one row above the flop. Detailed placement legalizes them.
- Clock: ``flow/clock_tiles.tcl`` takes the 128 clock pins off the register tree and gives each
  row's group a branch from the clock net of the row's first tile: a ``BUFx8`` beside the flops, a
  ``BUFx24`` halfway, and ``BUFx4`` delay buffers at the tap, added one at a time while the group's
  mean arrival comes nearer the tiles' registers (the tile pins' mean arrival plus the tiles' own
  latency) at SS and FF alike.

Trials on the way, each stopped at the stage named
---------------------------------------------------

- The flops on the register tree (clock tree stage). The tree builder spread its tree over the
  four groups as well as the strip: before the delay matching the top's registers were at
  1,019.2 ps at SS against 831.7 ps in run top-15, and the flops themselves were clocked 250 ps
  after the mean at FF (1,041.4 ps against 788.1 ps). Hold from ``scan_in[57]`` to its flop read
  -116.1 ps at FF with five hold buffers already on the path. Hence the branches of the tile tree.
- Flops alone moved (placement stage). The output stages' inverters stayed where global placement
  had put them, on the way to the tiles: ``u_scan_retime/scan_out_41_`` to ``scan_out[45]`` took
  813.1 ps through four repeaters to the inverter and back, setup -179.5 ps at the ideal clock.
  With the inverters beside their flops the placement stage gave -0.039 ns (run top-15: -0.185 ns),
  and no scan path among the worst.
- The stall register at the crossing of the middle channels (placement stage). Run top-15's flat
  timing missed the stall by 134.2 ps at SS at the tile farthest from the strip, so the register was
  put at (342.576, 300.780) um, where no tile's pin is more than about 410 um away. The placement
  stage then read the stall path at -265.2 ps (``u_tile_r3_c2``, 922.9 ps of arrival at the ideal
  clock against 657.8 ps required), through a buffer tree that still runs by the strip, where the
  top's own clock-gate enables read the same net, and a chain of twelve ``BUFx6f`` from the
  setup repair. The register went back to the strip; giving the tiles' stall a register of its own,
  apart from the top's uses, is left for a later run.

Results
-------

Run on the flow of commit 74792b3, ``make grt-top`` in a build folder holding run tile-15's tile
(beside the whole sign-off run of run top-15):

================  ===========  ==========  ========  ===========================================
Stage             Setup (ns)   TNS (ns)    Hold      Note
================  ===========  ==========  ========  ===========================================
global_place      -0.231       -1.519      +0.006
place             -0.039       -0.065      +0.030    22,972 cells, 51.4% of the strip; run top-15
                                                     -0.185 ns on a scan output
clock_tree        -0.159       -49.560     -0.035    run top-15 -0.203 ns
global_route      -0.250       -6.873      +0.007    no overflow, 795,095 um; -0.005 ns after the
                                                     first route's repair
================  ===========  ==========  ========  ===========================================

Scan retiming branches at the tile-tree stage, after legalization (offset from the tiles' registers,
SS and FF): row 0 +3.0 and +16.6 ps, row 1 +9.3 and +2.4 ps, row 2 +7.8 and -0.7 ps, row 3 +7.6 and
-0.2 ps. The tile pins stayed at 861.5 to 890.6 ps at SS and 625.6 to 649.3 ps at FF. The
registers' tree was built at 838.2 ps at SS (run top-15: 831.7 ps) and matched to the tiles'
registers within 30.5 ps at SS and 38.8 ps at FF with 8 delay buffers.

Scan paths on the repaired global-route database, with the placement's wire estimate
(``estimate_parasitics -placement``, not the router's), worst of each group:

===============================  ==============  ==============
Group                            Setup at SS     Hold at FF
===============================  ==============  ==============
``scan_in`` ports to their flops  +70.4 ps        -9.9 ps
flops to ``scan_out`` ports       +98.0 ps        +111.5 ps
flops to the tiles' ``scan_in``   +285.1 ps       +77.8 ps
tiles' ``scan_out`` to flops      +54.3 ps        +95.2 ps
===============================  ==============  ==============

Run top-15's sign-off had -0.175 ns on the scan inputs and -0.209 ns on the scan outputs. The
hold miss at FF comes from the clock: the flop's branch leaves the register tree's path at the
tile tree's centre, so the derates on the rest of it weigh against the port's reference register;
the clock-tree stage's hold repair left it at -35.2 ps with three hold buffers on the path.

The first route of the global-route stage needed extra iterations to clear its overflow, and its
repair left -5.4 ps (``u_tile_r3_c3/stall``) on 3 endpoints; run top-15 had -69.6 ps there, on
``scan_out[16]``. The last route, in a session of its own, needed 73 extra iterations (16 in run
top-15), took the non-default rule off one clock net to ease congestion, and ended with no overflow
but with setup at -0.250 ns: broadcast paths into row 0 (``u_command_register/data_21_`` to
``u_tile_r0_c3``: the last net, from a ``BUFx3``, 107.7 fF and 884.4 ps of wire with 2.6 ns of
slew), the column reset into ``u_tile_r3_c0`` (-237.5 ps) and the stall (-226.0 ps). Those nets
were routed round: the first route's repair had left them short enough.

Where the congestion lies was read with one more route of each repaired database, run top-15's and
this run's, with the last route's settings but no extra iteration (``global_route
-congestion_iterations 0``, one minute each). In total this run's overflows less (247,152 against
265,073), but of the 20,000 overflowing gcells that each report lists, those in the band under
row 0 (y from 40 to 75 um) carry 92,433 of overflow against 62,620, and those that a scan net
crosses 1,110 against 74. The band carries row 0's broadcast bus from the strip, and now also row
0's 32 retiming flops with their port, tile and clock wires; most of the overflow there is on
broadcast nets. The channel above row 0 could take row 0's flops beside row 1's.

Detailed routing was not started.

Row 0's flops moved
-------------------

On that reading ``flow/top_place.tcl`` now puts row 0's 32 flops in the channel above row 0,
eight and sixteen placement rows above its floor, beside row 1's at four and twelve, and
``flow/clock_tiles.tcl`` hangs the 64 flops of that channel on one branch from the clock net of
``u_tile_r1_c0`` with a ``BUFx12`` beside them. Rebuilt from global placement on the same build
folder: placement -0.039 ns as before (22,980 cells); at the tile-tree stage, after legalization,
the channel 0/1 group stands +14.9 ps from the tiles' registers at SS and +6.6 ps at FF, rows 2
and 3 as before, the tile pins unchanged. The clock-tree stage then gave setup -0.159 ns, TNS -49.560 ns and hold -0.021 ns (-0.035 ns with row 0 in the band), the top's registers matched to the tiles' within 30.6 ps at SS and 38.8 ps at FF (commit 7da5760).

Next steps
----------

- The global route on the moved flops, judged on its last route (its extra iterations and the
  long broadcast, reset and stall nets) before detailed routing.
- Then detailed routing, the ECO step and the whole sign-off run, with the scan shift simulation of
  the retimed chains.
- The stall: a register of its own for the tiles, apart from the top's own uses of the stall.
