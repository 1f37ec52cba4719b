Sign-off runs
=============

The whole ``signoff run`` of each level, with ``--record``, on the databases of runs tile-9 and
top-8 and the configuration of commit db820f7. ``runs/signoff.csv`` holds the figures that the runs
recorded. The project's own checks, which ``make signoff`` runs after them, follow at the end.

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
