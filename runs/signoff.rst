Sign-off runs
=============

The whole ``signoff run`` of each level, with ``--record``. ``runs/signoff.csv`` holds the figures
that the last runs recorded (runs tile-22 and top-20). Run tile-10 is on the flow described in its record and run
tile-11 on that of commit 1b8de34; the earlier runs tile-9 and top-8 are on the configuration of commit
db820f7. The project's own checks, which ``make signoff`` runs after them, follow at the end.

Top, run top-20
---------------

``signoff run signoff/ciu_top.toml -j 12 --record`` on the final database of run top-20 (flow of
commit 0c4fe25), the first whole run of the top on the current RTL: ``SIGNOFF FAIL ciu_top (not
signed off): 26 passed; failed: slack, clocks; open: electrical`` in 7,024 s, most of it the DRC
(7,018 s on 784 windows). Slack failed on items that no row named (hold at FF) and on two rows of
run top-15 under which nothing failed any more (setup at TT and output setup); clocks failed on
port skew and clock slew at TT, which no row named. The rows of ``signoff/pending`` were then
brought to this run's figures: the two stale rows removed, the setup and slew rows rewritten, and
rows for hold at FF, port skew and clock slew added. The recorded figures: setup slack -0.1382 ns,
hold slack -0.0015 ns, 49,355 timed endpoints, power 448.5 mW at TT (each tile counted with its own
26.02 mW), 760,580 um of wire. See `run top-20 <top-20.rst>`__.

===========  ======  ===============================================================================
Check        Result  Figure
===========  ======  ===============================================================================
lock         PASS    2 of 2
size         PASS    2 of 2
placement    PASS    4 of 4
structure    PASS    7 of 7
design       PASS    14 of 14
grid         PASS    7 of 7
equiv        PASS    6 of 6, with ``scan_en`` at 0
bench        PASS    15 of 15
macros       PASS    11 of 11
crossings    PASS    9 of 9
electrical   OPEN    7 of 13: 71 slew pins over 0.32 ns at SS, 44 at TT and 40 at FF, in both modes,
                     up to 0.4207 ns at ``u_tile_r3_c3/hit_in_data[10]`` (a tie-low net); no
                     capacitance pin over
parasitics   PASS    3 of 3
slack        FAIL    39 of 44: setup -0.138 ns at SS on 4 endpoints (the stall paths into the row-3
                     tiles, under its row); hold -0.0015 ns at FF in both modes (``hit_ready`` to
                     ``u_counter_cdc/record_event/D``, no row); the rows for setup at TT and output
                     setup matched nothing. Setup +0.105 ns at TT and +0.213 ns at FF; hold +0.026
                     ns at SS and +0.011 ns at TT
corners      PASS    11 of 11
coverage     PASS    3 of 3: lines 99.3%, branches 98.9%
gatesim      PASS    22 of 22
power        PASS    4 of 4: 448.5 mW at TT on the workload
exceptions   PASS    3 of 3
clocks       FAIL    11 of 16: port skew 88.0 ps at SS, 81.0 ps at TT and 76.7 ps at FF (at most
                     55.6; ``u_scan_retime/scan_out_56_/CLK`` at 951.2 ps against a mean of 1,039.2
                     ps at SS), clock slew 66.45 ps at TT in both modes (at most 60, 3 pins)
constrained  PASS    19 of 19
sdc          PASS    21 of 21
mutants      PASS    2 of 2: 28 of 30 caught, 18 of 20 in control logic; the survivors' equivalence
                     proof was not tried (its Yosys process ended with signal 9)
rtl          PASS    6 of 6, with ``scan_en`` at 0
routing      PASS    6 of 6
ir           PASS    2 of 2: 1.18% (8.24 mV; at most 2%)
lvs          PASS    7 of 7
drc          PASS    3 of 3, on 784 of the die's 3,920 windows, in 7,018 s
levels       PASS    1 of 1
goals        PASS    4 of 4
===========  ======  ===============================================================================

With the pending rows brought to this run, ``signoff run signoff/ciu_top.toml -j 3 --only
slack,electrical,clocks --out build/signoff_top20_rows`` on the same database gave ``SIGNOFF PARTIAL
ciu_top (not signed off): 0 passed; open: slack, clocks, electrical`` in 1,051 s: every failing item
lies under a row, and no row is left that matches nothing.

Top, run top-15
---------------

``signoff run signoff/ciu_top.toml -j 8 --record`` on the final database of run top-15 (flow of
commit 5500e74, records of commit 66b25cf), beside the flow runs of run top-16 and the project's
own checks below: ``SIGNOFF OPEN ciu_top (not signed off): 27 passed;
open: slack, electrical`` in 3 hours 43 minutes, most of it the DRC (13,385 s). Every check that
fails does so only on items under a row of ``signoff/pending``, and no row is left that matches
nothing. The recorded figures: setup slack -0.2094 ns, hold slack +0.0083 ns, 42,614 timed
endpoints, power 497.6 mW at TT (each tile counted with its own 29.13 mW), 690,130 um of wire.
Before it, ``signoff run signoff/ciu_top.toml -j 4 --only slack,clocks,electrical`` on the same
database (``--out build/signoff_top15_timing``, with run top-14's rows) failed clocks and
electrical only on the rows for clock slew at TT and capacitance, under which nothing failed any
more; both rows were removed, and the same command gave SIGNOFF PARTIAL (``--out
build/signoff_top15_timing2``). See `run top-15 <top-15.rst>`__.

===========  ======  ===============================================================================
Check        Result  Figure
===========  ======  ===============================================================================
lock         PASS    2 of 2
size         PASS    2 of 2
placement    PASS    4 of 4
design       PASS    14 of 14
structure    PASS    7 of 7
grid         PASS    7 of 7
equiv        PASS    6 of 6, with ``scan_en`` at 0
crossings    PASS    7 of 7
parasitics   PASS    3 of 3
electrical   OPEN    7 of 13: 9 slew pins over 0.32 ns at SS (up to 0.4045 ns at ``place9201/A``, a
                     repeater on the channel wire to ``scan_out[66]``) and 8 at TT and FF, in both
                     modes; no capacitance pin over
slack        OPEN    37 of 42: setup -0.175 ns at SS (93 endpoints from the ``scan_in`` ports) and
                     -0.025 ns at TT (one), output setup -0.209 ns at SS, -0.121 ns at TT and
                     -0.069 ns at FF (``scan_out`` ports); hold +0.008 ns
corners      PASS    11 of 11
macros       PASS    11 of 11
bench        PASS    10 of 10
gatesim      PASS    12 of 12
coverage     PASS    3 of 3: lines 99.2%, branches 98.8%
power        PASS    4 of 4: 497.6 mW at TT on the workload
exceptions   PASS    3 of 3
clocks       PASS    16 of 16: clock slew at TT 53.1 ps (at most 60), port skew 52.4 ps at SS (at most
                     55.6)
constrained  PASS    19 of 19
sdc          PASS    21 of 21
routing      PASS    6 of 6
ir           PASS    2 of 2: VDD 1.16% and VSS 1.11% (at most 2%)
rtl          PASS    6 of 6, with ``scan_en`` at 0
lvs          PASS    7 of 7
mutants      PASS    2 of 2: 26 of 30 caught, 15 of 20 in control logic
drc          PASS    3 of 3, on 759 of the die's 3,795 windows, in 13,385 s
levels       PASS    1 of 1
goals        PASS    1 of 1
===========  ======  ===============================================================================

Own checks, runs tile-15 and top-15
-----------------------------------

Run by hand, one step of ``checks/signoff.sh`` at a time, on the databases above:

=====================================  ======  ==================================================
Step                                   Result  Figure
=====================================  ======  ==================================================
``checks/targets.py``, tile            FAIL    utilization 59.8% (at most 58%), SLVT 2.9%
``checks/targets.py``, top             PASS    utilization 50.8% (at most 52%), SLVT 2.8%
``checks/flat_timing.tcl`` at SS       FAIL    3 of 6: stall setup -134.2 ps, row 0 setup
                                               -58.1 ps, whole design setup -222.0 ps (scan
                                               port); hold met in every group
``checks/flat_timing.tcl`` at FF       FAIL    5 of 6: the whole design's setup -39.7 ps (a tile
                                               of column 3 to ``scan_out[18]``); stall +276.0 ps,
                                               row 0 +246.3 ps, hold +6.7 ps
``checks/clock_skew.tcl`` at SS        PASS    4 of 4: skew 99.0 ps, neighbours 14.7 ps and
                                               27.2 ps on chain hops
``checks/clock_skew.tcl`` at FF        FAIL    1 of 4: skew 102.0 ps, neighbours 40.9 ps and
                                               50.2 ps on chain hops
``checks/scan_shift.py``, final        PASS    76 passed: all 68 chains, the tiles' 2,442 and
                                               2,443 flops each
``checks/four_state.py``, netlists     PASS    26 passed, in 919 s of Icarus
=====================================  ======  ==================================================

The broken-chain and missing-reset cases of ``checks/signoff.sh`` and the broadcast and
narrowing-step check were not repeated on these databases; CI runs the last on every commit.

Top, run top-14
---------------

``signoff run signoff/ciu_top.toml -j 8 --record`` on the final database of run top-14 (commit
0670570): SIGNOFF FAIL, 25 checks passed, drc passing in 5,954 s. Failed: slack (setup -0.205 ns
at SS from the scan inputs, -0.212 ns to the scan outputs, and the hold row, which matched nothing),
ir (its VSS row matched nothing: both rails pass), clocks (clock slew 68.97 ps against 60 ps at TT
on 8 pins of one register-tree leaf). Open: electrical (41 slew and 2 capacitance pins). The hold
and ir rows are removed and the others brought to this run; see `run top-14 <top-14.rst>`__.
With those rows, ``signoff run signoff/ciu_top.toml -j 4 --only slack,electrical,clocks,ir`` on the
same database gives slack, clocks and electrical OPEN and ir PASS (SIGNOFF PARTIAL).

Top, run top-13
---------------

``signoff run signoff/ciu_top.toml -j 8 --record`` on the final database of run top-13 (flow of
commit 5797d2b, on the tile of run tile-14), started alone after the flat timing at SS; the
project's clock-skew and flat-timing runs at FF went beside its DRC. It ended ``SIGNOFF FAIL ciu_top
(not signed off): 21 passed; failed: gatesim, equiv, rtl, crossings, ir, slack, clocks; open:
electrical`` in about 1 hour 48 minutes, most of it the DRC. The recorded figures: setup slack
-0.2723 ns, hold slack -0.0084 ns, 42,614 timed endpoints, power 497.5 mW at TT (each tile counted
with its own 29.13 mW), 705,223 um of wire, clock skew 76.4 ps and port skew 45.6 ps. Against run top-8, equiv,
crossings, gatesim, clocks and rtl now pass every item of their own; they failed only on the
pending rows of run top-8 that then matched nothing, which were removed. The misses that remain
stand in ``signoff/pending`` with the figures below.

===========  ======  ===============================================================================
Check        Result  Figure
===========  ======  ===============================================================================
lock         PASS    2 of 2
size         PASS    2 of 2
placement    PASS    4 of 4
structure    PASS    7 of 7
design       PASS    14 of 14
equiv        FAIL    6 of 7; only the pending row ``ciu_top:equiv:macros``, which matched nothing
parasitics   PASS    3 of 3
electrical   OPEN    1 of 13: slew 132 pins over 0.32 ns at SS (up to 0.691 ns), capacitance 1 pin
                     (94.7 fF against 92.16 fF), in both modes and at every corner
slack        FAIL    34 of 43: setup -0.272 ns at SS (26 endpoints, scan inputs), output setup
                     -0.232 ns (19 scan outputs), hold -0.008 ns at FF (22 endpoints on
                     ``hit_ready``), and the pending row ``output_hold``, which matched nothing
corners      PASS    11 of 11
crossings    FAIL    7 of 8; only the pending row, which matched nothing
grid         PASS    7 of 7
bench        PASS    10 of 10
clocks       FAIL    16 of 18; only the pending rows ``port_skew`` and ``slew``, which matched
                     nothing
constrained  PASS    19 of 19
exceptions   PASS    3 of 3
sdc          PASS    21 of 21
macros       PASS    11 of 11
coverage     PASS    3 of 3
gatesim      FAIL    12 of 13; only the pending row, which matched nothing
power        PASS    4 of 4
ir           FAIL    1 of 2: VSS 4.56% (31.9 mV) against 2% in one channel row at the east edge
routing      PASS    6 of 6
lvs          PASS    7 of 7
rtl          FAIL    6 of 7; only the pending row, which matched nothing
mutants      PASS    2 of 2
drc          PASS    3 of 3, on 759 of the die's 3,795 windows, in 6,447 s
levels       PASS    1 of 1
===========  ======  ===============================================================================

Own checks, runs tile-14 and top-13
-----------------------------------

Run by hand, one step of ``checks/signoff.sh`` at a time, on the databases above:

=====================================  ======  ==================================================
Step                                   Result  Figure
=====================================  ======  ==================================================
``checks/targets.py``, tile            FAIL    utilization 59.8% (at most 58%), SLVT 2.9%
``checks/targets.py``, top             PASS    utilization 50.7% (at most 52%), SLVT 2.2%
``checks/flat_timing.tcl`` at SS       FAIL    3 of 6: stall setup -74.4 ps, row 0 setup
                                               -132.1 ps, whole design setup -410.5 ps
``checks/flat_timing.tcl`` at FF       FAIL    4 of 6: row 0 hold -4.9 ps, whole design setup
                                               -214.9 ps and hold -7.4 ps
``checks/clock_skew.tcl`` at SS        FAIL    1 of 4: skew 107.4 ps, neighbours 48.1 ps and
                                               59.2 ps on chain hops
``checks/clock_skew.tcl`` at FF        FAIL    1 of 4: skew 114.9 ps, neighbours 52.2 ps and
                                               62.9 ps on chain hops
``checks/scan_shift.py``, final        PASS    76 passed: all 68 chains, the tiles' 2,442 and 2,443 flops
                                               each, in 4.5 minutes
``checks/four_state.py``, netlists     PASS    26 passed, in 646 s of Icarus
=====================================  ======  ==================================================

Tile, run tile-22
-----------------

``signoff run signoff/ciu_tile.toml -j 4 --record`` on the final database of run tile-22 (commit
ee910d3), with the two tile clock rows taken out of ``signoff/pending``, beside a CI trial, ended
``SIGNOFF PASS ciu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults,
record`` in 1,448 s. clocks passed 10 of 10 items. Setup slack +0.0110 ns at SS, hold slack
+0.0052 ns, static drop at most 0.39%, power 26.0 mW at TT, 467,885 um of wire, coverage 99.1% of
lines and 98.4% of branches, and the mutants caught 29 of 30 and 17 of 20 (survivors 6, 94, 100 and
105). The deck ran on 41 of the die's 204 windows. ``runs/signoff.csv`` holds this run's figures for
the tile.

Tile, run tile-21
-----------------

``signoff run signoff/ciu_tile.toml -j 4 --record`` on the final database of run tile-21 (commit
428019a), beside the top's clock tree and global route, ended ``SIGNOFF FAIL ciu_tile (not signed
off): 24 passed; failed: rtl, slack, clocks`` in about 24 minutes. slack and rtl failed only on
their pending rows, under which nothing failed any longer (setup +0.0109 ns at SS, hold
+0.0055 ns, and every register proved or matched). clocks failed on two items: the clock slew at
TT, 71.141 ps at ``reset/CLK`` with 5 of 9,963 pins over 60 ps, under its pending row, and a new
one, ``port_skew/func/SS/clk``: ``bcast_out_data_190_/CLK`` at 282.7 ps against the registers' mean
of 339.8 ps, 57.1 ps apart where 5% of the period allows 55.6 ps, 2 of 628 port registers over
(43.2 ps at TT and 35.5 ps at FF pass). Both clock items are now pending, with their cause in
the tile's clock tree, and the two stale rows are gone.

The same command run again with that pending list ended ``SIGNOFF OPEN ciu_tile (not signed off):
26 passed; open: clocks; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record``
in 1,569 s. Static drop was 0.34% on VDD and 0.39% on VSS (at most 1%), power 26.0 mW at TT, the
mutants caught 29 of 30 and 17 of 20, coverage 99.1% of lines and 98.4% of branches, and the deck
ran on 41 of the die's 204 windows. ``runs/signoff.csv`` holds this run's figures for the tile.

Tile, run tile-16
-----------------

``signoff run signoff/ciu_tile.toml -j 4 --record`` on the final database of run tile-16 (outline
167.616 x 119.070 um, flow of commit b1fc250), beside the top's clock tree and global route, ended
``SIGNOFF FAIL ciu_tile (not signed off): 25 passed; failed: rtl, clocks`` in 2,264 s. The outline
goal passes (19,958 um2). clocks fails on one clock pin at TT (69.3 ps of slew against 60 ps, at
``bcast_out_data_153_/CLK``), and rtl leaves 35 registers of one multiplier unproved behind two
numbered flops of ``held_factor`` that it did not pair. The rtl check alone
(``--only rtl --out`` a folder of its own) gave the same result. Both now stand in
``signoff/pending`` with their cause, and the run record tile-16 gives the details.
``runs/signoff.csv`` holds this run's figures for the tile.

Tile, run tile-15
-----------------

``signoff run signoff/ciu_tile.toml -j 4 --record`` on the final database of run tile-15, the tile
rebuilt from an empty build folder on a slower machine at commit 85e8975, ended ``SIGNOFF PASS
ciu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults,
record`` in 2,929 s on four jobs (1,344 s for run tile-14), beside the top's clock tree and global
route of run top-15. Every recorded figure equals run tile-14's, so ``runs/signoff.csv`` did not
change. Each check passed as in run tile-14 (drc in 2,678 s of the run, mutants last at 2,929 s).

Tile, run tile-14
-----------------

``signoff run signoff/ciu_tile.toml -j 4 --record`` on the final database of run tile-14, the tile
rebuilt from an empty build folder on the flow of commit f539d93, ended ``SIGNOFF PASS ciu_tile: 26
passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record`` in 1,344 s
on four jobs, beside the top's global route. Every recorded figure equals run tile-13's, so
``runs/signoff.csv`` did not change: setup slack +0.0108 ns at SS, hold slack +0.0079 ns at FF,
40,136 timed endpoints, power 29.13 mW at TT, IR drop 0.26% on VDD, 467,117 um of wire. The table of
run tile-13 below holds for this run too.

Tile, run tile-13
-----------------

``signoff run signoff/ciu_tile.toml -j 8 --record`` on the final database of run tile-13 (flow of
commit f9ce2ea, flops named after their RTL registers) ended ``SIGNOFF PASS ciu_tile: 26 passed;
not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record`` in 827 s. The run
before it on the same database passed the same 26 checks' items but failed rtl on its pending row
``ciu_tile:rtl:registers``, which then matched nothing; the row was removed.

===========  ======  ===============================================================================
Check        Result  Figure
===========  ======  ===============================================================================
lock         PASS    2 of 2
design       PASS    14 of 14
structure    PASS    6 of 6
bench        PASS    8 of 8
coverage     PASS    3 of 3: lines 99.1%, branches 98.5%
mutants      PASS    2 of 2: 86.7% of all, 80.0% of control
equiv        PASS    5 of 5
rtl          PASS    6 of 6: 213 of 30,117 points rest on 20,000 random cycles
gatesim      PASS    10 of 10
crossings    PASS    2 of 2
placement    PASS    4 of 4
size         PASS    2 of 2
grid         PASS    7 of 7
parasitics   PASS    3 of 3
corners      PASS    11 of 11
lvs          PASS    7 of 7
power        PASS    3 of 3: 29.13 mW at TT
ir           PASS    2 of 2: 0.26% on VDD (1.80 mV), 0.24% on VSS
routing      PASS    6 of 6
drc          PASS    3 of 3
exceptions   PASS    3 of 3
constrained  PASS    19 of 19
clocks       PASS    10 of 10: skew 43.1 ps, port skew 22.6 ps
sdc          PASS    20 of 20
slack        PASS    30 of 30: setup +0.011 ns at SS, hold +0.008 ns at FF
electrical   PASS    13 of 13
===========  ======  ===============================================================================

The recorded figures: setup slack +0.0108 ns, hold slack +0.0079 ns, 40,136 timed endpoints, power
29.13 mW at TT, 467,117 um of wire, 11,393.5 um2 of cells.

Tile, run tile-12
-----------------

``signoff run signoff/ciu_tile.toml -j 8 --record`` on the final database of run tile-12 (flow of
commit 9983452) ended ``SIGNOFF OPEN ciu_tile (not signed off): 25 passed; open: rtl`` in 823 s.

===========  ======  ===============================================================================
Check        Result  Figure
===========  ======  ===============================================================================
lock         PASS    2 of 2
design       PASS    14 of 14
structure    PASS    6 of 6
bench        PASS    8 of 8
coverage     PASS    3 of 3
equiv        PASS    5 of 5
crossings    PASS    2 of 2
placement    PASS    4 of 4
size         PASS    2 of 2
grid         PASS    7 of 7
parasitics   PASS    3 of 3
corners      PASS    11 of 11
lvs          PASS    7 of 7
power        PASS    3 of 3
routing      PASS    6 of 6
exceptions   PASS    3 of 3
constrained  PASS    19 of 19
clocks       PASS    10 of 10
sdc          PASS    20 of 20
slack        PASS    30 of 30: setup +0.012 ns, hold +0.003 ns
electrical   PASS    13 of 13
ir           PASS    2 of 2: 0.25% on VDD (1.76 mV), 0.23% on VSS
gatesim      PASS    10 of 10
drc          PASS    3 of 3
mutants      PASS    2 of 2
rtl          OPEN    4 of 5: 502 of 4,870 registers' next states differ (``hit_out_data[16]`` and up),
                     through 5,064 numbered flops that the check pairs with no RTL register; see
                     ``signoff/pending``
===========  ======  ===============================================================================

The recorded figures: setup slack +0.0117 ns, hold slack +0.0033 ns, 40,144 timed endpoints, power
29.14 mW at TT, 454,223 um of wire, 11,262 um2 of cells.

Tile, run tile-11
-----------------

``signoff run signoff/ciu_tile.toml -j 8 --record`` on the final database of run tile-11, with the
ECO's slew swaps, ended ``SIGNOFF FAIL ciu_tile (not signed off): 25 passed; failed: electrical``
in 1,283 s. With the slew row in ``signoff/pending``, ``signoff run signoff/ciu_tile.toml --only
electrical`` gives OPEN. A first run on the same routing, before those swaps, had run beside the
ECO's second pass, which replaced the database under it; its figures are not used.

===========  ======  ===============================================================================
Check        Result  Figure
===========  ======  ===============================================================================
lock         PASS    2 of 2
design       PASS    14 of 14
structure    PASS    6 of 6
bench        PASS    8 of 8
coverage     PASS    3 of 3
equiv        PASS    5 of 5
crossings    PASS    2 of 2
placement    PASS    4 of 4
size         PASS    2 of 2
grid         PASS    7 of 7
parasitics   PASS    3 of 3
corners      PASS    11 of 11
lvs          PASS    7 of 7
power        PASS    3 of 3
routing      PASS    6 of 6
exceptions   PASS    3 of 3
constrained  PASS    19 of 19
clocks       PASS    10 of 10
sdc          PASS    20 of 20
slack        PASS    30 of 30: setup +0.011 ns, hold +0.006 ns
electrical   FAIL    slew: 38 pins over 0.32 ns at SS (up to 0.347 ns), 39 at TT, 44 at FF (up to
                     0.376 ns), both modes, nearly all on the 90 loads of ``net14002``
ir           PASS    2 of 2: 0.26% on the worst rail (1.823 mV)
gatesim      PASS    10 of 10
drc          PASS    3 of 3
mutants      PASS    2 of 2
rtl          PASS    6 of 6
===========  ======  ===============================================================================

The recorded figures: setup slack +0.0110 ns, hold slack +0.0059 ns, 40,144 timed endpoints, power
29.08 mW at TT, 450,750 um of wire, 11,197 um2 of cells.

Tile, run tile-10
-----------------

``signoff run signoff/ciu_tile.toml -j 8 --record`` ran twice, once on the first form of the ECO
(swaps in the timing session) and once after the ECO was moved to a session of its own. The first
run failed lvs (four nets opened by the swaps) and passed gatesim; the second passed lvs, drc and
routing. Both passed lock, placement, size, structure, design, grid, equiv, crossings, corners,
coverage, bench, exceptions, constrained, clocks and sdc; in both, slack and electrical failed only
on the pending rows of run tile-9, which then matched nothing. Both failed parasitics (1,918 nets:
flops named with brackets lose their pins' parasitics in the SPEF round trip), and power and ir
stopped on the same SPEF; the second failed rtl (120 named flops differ from the RTL registers of
the same names). The run record, `Tile run 10 <tile-10.rst>`__, gives the causes; run tile-11
carries the fixes.

Tile, run tile-9
----------------

``signoff run signoff/ciu_tile.toml -j 6 --record`` ended ``SIGNOFF FAIL ciu_tile (not signed off):
24 passed; failed: slack, electrical`` in 1,519 s. Both misses now stand in ``signoff/pending``, and
``signoff run signoff/ciu_tile.toml --only slack,electrical`` with those rows gave OPEN for both.

===========  ======  ===============================================================================
Check        Result  Figure
===========  ======  ===============================================================================
lock         PASS    2 of 2
design       PASS    14 of 14
structure    PASS    6 of 6
bench        PASS    8 of 8; 17,013 cycles
coverage     PASS    lines and branches over 90%
mutants      PASS    2 of 2
rtl          PASS    6 of 6
equiv        PASS    518 outputs and 9,772 registers proved equal to the synthesized netlist
crossings    PASS    2 of 2
gatesim      PASS    10 of 10
placement    PASS    4 of 4
size         PASS    2 of 2
grid         PASS    7 of 7
ir           PASS    0.246% on VDD, 0.240% on VSS (at most 1%), with ideal supplies at the M6 pins
power        PASS    29.09 mW at TT on the basic run
parasitics   PASS    3 of 3
corners      PASS    11 of 11
clocks       PASS    10 of 10
constrained  PASS    19 of 19
sdc          PASS    20 of 20
exceptions   PASS    3 of 3
routing      PASS    6 of 6
drc          PASS    3 of 3
lvs          PASS    7 of 7 (the kit has no LVS deck: metal and vias traced to the cells' pins)
slack        FAIL    setup -0.003 ns at SS on 1 of 19,550 endpoints; hold -0.006 ns at FF on 2, both
                     modes
electrical   FAIL    slew: 9,824 SE pins over 0.32 ns, up to 355 ns, every mode and corner
===========  ======  ===============================================================================

The first run on this tile, with the final database written after extraction, also failed
routing (7,400 corner-spacing and 13,952 via-enclosure faults between M2 and M4) and DRC and LVS
(13 wires of the database missing from the GDS): ``extract_parasitics`` had dropped the detailed
router's patches. Commit db820f7 writes the database, DEF and netlist before extraction, and the run
above, on the fill stage done again, passes all three.

The slew miss is a fault of the flow: ``flow/scan_swap.py`` connects every scan flop's SE pin to the
``scan_en`` net, and placement repairs the design with ``scan_en`` held at 0 by case analysis, under
which the net carries no slew, so it is never buffered. The next run from placement leaves
``scan_en`` free during ``repair_design``.

Top, run top-8
--------------

``signoff run signoff/ciu_top.toml -j 4 --record`` was started on the routed top and the routed
tile's views. A first start with ``-j 8`` was ended by the kernel's out-of-memory killer (its own
process at 12 GB, with a 25 GB equivalence proof and other runs beside it). When the session
stopped, the second run had judged every check but ``drc`` (220 windows done after 37 minutes),
``ir`` and ``power``, and had given no verdict. Its results so far:

===========  ======  ===============================================================================
Check        Result  Figure
===========  ======  ===============================================================================
lock         PASS    2 of 2
design       PASS    14 of 14
structure    PASS    7 of 7, with 40 unread inputs listed under [[allow]]
bench        PASS    10 of 10
coverage     PASS    3 of 3
mutants      PASS    2 of 2
macros       PASS    11 of 11
placement    PASS    4 of 4
size         PASS    2 of 2
grid         PASS    7 of 7
parasitics   PASS    3 of 3
corners      PASS    11 of 11
constrained  PASS    19 of 19
exceptions   PASS    3 of 3
sdc          PASS    21 of 21
routing      PASS    6 of 6
lvs          PASS    7 of 7 (metal and vias traced to the cells' pins)
crossings    FAIL    155 crossings unlisted; three entries match nothing (registers named _N_)
electrical   FAIL    slew: 6,970 SE pins, up to 7,742 ns; capacitance: one placement buffer, 92.9 fF
slack        FAIL    setup -0.823 ns at SS (326 endpoints, scan_in ports); output setup -0.462 ns;
                     hold -0.177 ns at FF (4,841 endpoints); output hold -0.001 ns
gatesim      FAIL    every test of the final netlist, every seed: records without a hit
equiv        FAIL    clock pins of SRAMs 0 and 1 differ from the synthesized netlist
clocks       FAIL    port-register skew 105 to 115 ps (at most 55.6); clock slew 74.3 ps at TT
rtl          FAIL    36 of 133 outputs and 1,142 of 4,893 registers differ from the RTL
drc          --      not finished
ir, power    --      not finished
===========  ======  ===============================================================================

The gate-level failure has a cause found in the clock-tree log: ``flow/clock_tree.tcl`` hung the
clock pins of SRAMs 0 and 1 on ``clknet_leaf_26_command_clk``, a leaf behind the command register's
clock gate, because it takes the nearest leaf of any branch; SRAMs 2 and 3 went on a leaf of the
ungated tree. Each miss stands in ``signoff/pending`` with its cause.

Own checks, runs tile-9 and top-8
---------------------------------

Run by hand, one step of ``checks/signoff.sh`` at a time, on the databases above:

=====================================  ======  ==================================================
Step                                   Result  Figure
=====================================  ======  ==================================================
``checks/targets.py``, tile            PASS    utilization 57.8% (at most 58%), SLVT 1.8%
``checks/targets.py``, top             PASS    utilization 50.8% (at most 52%), SLVT 0.9%
``checks/scan_shift.py``, final        PASS    76 passed: all 68 chains, tiles' 2,443 flops each
``checks/scan_shift.py --broken``      PASS    fails as it must on chain 1 (75 passed, 1 failed)
``checks/four_state.py``, netlists     PASS    26 passed, in 681 s of Icarus
``checks/rtl_targets.py``              PASS    in CI on commit 3af189c: 5 cycles to row 3, 8-cycle step
``checks/flat_timing.tcl`` at SS       FAIL    stall setup -500.7 ps, row 0 -116.6 ps, row 2 hold
                                               -1.8 ps, whole design -962.5 / -188.9 ps; FF not run
``checks/clock_skew.tcl`` SS and FF    --      not run
``four_state_no_bus_reset`` case       --      not run on this build
=====================================  ======  ==================================================

The flat-timing run at SS warned that the tile's SPEF names ``hit_in_ready`` and
``bcast_out_valid`` with nets that the tile instances do not connect; this was not yet read.
