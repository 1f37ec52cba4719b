Tile run 13: flops named after their RTL registers
==================================================

This run took the tile of the frozen RTL (commit a3dfb69) from synthesis to GDS and its hand-off
views with ``make ROUTE_THREADS=6 tile abstract-tile`` on the synthesis of commit f9ce2ea, and then
through the whole ``signoff run signoff/ciu_tile.toml -j 8 --record``. Every stage ran on four
threads and detailed routing on six, beside the top's stages of run top-11 on four.

The one change against run tile-12 is in synthesis (``flow/synth.tcl``). Every flop is named after
the register bit it drives, with underscores for brackets, as the top's flops already were; the
flops of unpacked arrays keep numbered names; and state machines keep the RTL's encoding
(``synth -nofsm``). Before the run, ``signoff run --only rtl`` on a configuration that named the
linked synthesized netlist as the layout compared three forms of the synthesis:

==========================================  ==============================================================
Synthesis                                   rtl check on the synthesized netlist
==========================================  ==============================================================
numbered flops (that of runs tile-11, -12)  fails: 502 of 4,870 registers differ, 5,064 flops unpaired
numbered flops, ``-nofsm``                  fails: 486 of 6,265 registers differ, 3,668 flops unpaired
named flops, state machines recoded         fails: 155 of 9,936 registers differ, from the ray setup
                                            unit's state register, recoded to five flops named
                                            ``state_0_`` to ``state_4_``
named flops, ``-nofsm``                     fails on random cycles: unpacked arrays named by row and
                                            packed bit (``point[0][126]``) are not paired
named flops, ``-nofsm``, array flops        passes (6 of 6 items; 219 of 30,117 points rest on random
numbered (this run)                         cycles)
==========================================  ==============================================================

So the rtl miss of run tile-12 came from synthesis, not from the layout: its synthesized netlist
fails the check as its layout does.

Results by stage
----------------

Slacks are at SS with 5% derates; the first two stages have ideal clocks, the others the propagated
tree. The final row is timed on the extracted wires (``final.spef``), at SS for setup and at SS and
FF for hold.

================  =========  ==========  ========  ======  ===========  =====
Stage             WNS, ns    TNS, ns     Hold, ns  Cells   Utilization  SLVT
================  =========  ==========  ========  ======  ===========  =====
synthesis                                          71,468
global placement  -0.221     -122.608    -0.010    78,212  55.2%        0.0%
placement         -0.015     -0.015      0.011     80,870  56.9%        1.6%
clock tree        0.008      0.000       0.015     85,790  59.5%        1.9%
global route      -0.014     -0.018      0.013     86,373  59.8%        2.9%
final             0.011      0.000       0.008     86,373  59.8%        2.9%
================  =========  ==========  ========  ======  ===========  =====

The synthesis has 9,770 flops in four chains of 2,442 and 2,443. Utilization is the standard cells'
area (11,393.5 um2) over the placeable area of the core (19,064.7 um2 of the 164.592 x 116.910 um
outline); it is 0.7 points above run tile-12's, and ``checks/targets.py`` fails it against 58%.

Routing and ECO
---------------

Global routing ended without overflow with 603,676 um of wire. Detailed routing ended with no
violation, 467,117 um of wire and 903,846 vias; its main loop took 50 minutes on six threads and
peaked at 23.5 GB.

On the extracted routed wires the worst setup slack was +3.2 ps and the worst hold slack +8.2 ps,
and no pin was over its slew limit. The ECO swapped 13 cells from LVT to SLVT. The final stage
gives +11 ps of setup and +8 ps of hold.

The views give the registers' mean clock latency from the ``clk`` pin: 270.5 ps at SS, 206.6 ps at
TT and 169.8 ps at FF (272.8, 208.4 and 171.1 ps in run tile-12). The LEF is unchanged.

Sign-off
--------

The first whole ``signoff run signoff/ciu_tile.toml -j 8 --record`` passed 25 checks and failed
only on rtl, whose items all passed (213 of 30,117 points on random cycles) but for the pending row
``ciu_tile:rtl:registers``, which then matched nothing. The row was removed and the whole run made
again; see `Sign-off runs <signoff.rst>`__ for its verdict and figures.

The layout picture ``runs/ciu_tile.png`` is of this run's GDS (``flow/picture_layout.py``).
