Synthesis with and without hierarchy
====================================

This pair of runs decided whether each level is synthesized flat or with its
units kept apart. Both took the same tile RTL (the RTL of tile run 3) through
``make place-tile``. The hierarchical run read the RTL with
``read_slang --keep-hierarchy``, left out ``-flatten`` and let ABC map each unit
on its own. OpenROAD flattens the netlist when it links it, and every cell name
then starts with its unit (``u_narrow/...``).

Results
-------

==========================  ===============  =================
tile                        flat             hierarchical
==========================  ===============  =================
cells after synthesis       74,482           81,839
flops                       10,453           10,612
synthesis area (um2)        9,688            10,295
outline (um)                167.6 x 119.3    172.4 x 123.1
WNS at global placement     -0.191 ns        -0.178 ns
TNS at global placement     -37.4 ns         -16.6 ns
WNS after placement         +0.003 ns        +0.008 ns
SLVT share after repair     1.9%             0.5%
==========================  ===============  =================

Kept hierarchy gains 13 ps at global placement and halves the TNS, but both
netlists meet the placed target, and the hierarchical one costs 6% of area
and 159 more flops, because equal registers are no longer merged across units.
The tile is therefore synthesized flat.

At the top the same comparison gave 19,420 cells against 18,453 (5% more) and
5,775 um2 against 5,710 um2 of synthesis area, SRAMs included. There the cost is
small, and the unit names are needed to check that the dispatcher, the command
register and the hit collector are placed around the SRAMs as planned, and to
name the unit of every failing path. The top keeps its hierarchy.

Not checked
-----------

The top was not taken through placement in both forms, so its timing
comparison is open. Hold and the clock tree were not part of either run.
