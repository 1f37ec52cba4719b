CI runs
=======

These are runs of ``make ci``, the command that ``.ci/run`` runs, each from a clean checkout. The aim
is 20 minutes (1,200 s). The function and flow lanes run side by side, and the top's function checks
take most of the time, chiefly their mutant draw. In the run of commit 9983452 they took 1,302 s of
1,705 s, after the tile's, so they now start first and run beside the rest of their lane.

=========  =====  =================================================================  =======
Commit     Steps  Conditions                                                         Time, s
=========  =====  =================================================================  =======
9983452           the top's function checks after the tile's                         1,705
64b7bb6    14     empty HOME, beside a global-route session of the top               1,331
87c498b    14     beside a global-route session of the top                           1,531
758288a    14     nothing beside it                                                  1,682
61365ed    14     nothing beside it                                                  1,528
85e8975    15     the CI run of the commit                                           1,139
4f20563    15     clean clone, empty HOME, slower machine of run tile-15, beside     2,249
                  the top's global route for its first half
74792b3    15     clean clone, beside the top's global route                         2,131
8edb350    10     flow lane alone (``CI_LANES=flow``), clean clone, empty            1,127
                  HOME, beside the tile's sign-off run, a flat timing run and
                  the top's clock tree
325bfe7    7      function lane alone (``CI_LANES=function``), clean clone,          1,709
                  empty HOME, beside the top's tile tree and the tile's rtl
                  check
bdd991d    17     whole ``.ci/run``, clean clone, empty HOME, nothing beside it      1,760
952aca0    17     whole ``.ci/run``, clean clone, empty HOME, beside the tile's       1,258
                  placement and clock tree and the top's global route
c4dc9b2    17     whole ``.ci/run``, clean clone, empty HOME, beside the tile's       1,388
                  views being written
ee910d3    17     whole ``.ci/run``, clean clone, empty HOME, beside the tile's       1,357
                  whole ``signoff`` run of run tile-22
=========  =====  =================================================================  =======

The runs of commits 85e8975, 4f20563 and 74792b3 passed every step. The last two ran beside a
global route on the same machine and are over the aim.

Commits 8edb350 and 325bfe7 have the new order of ``checks/ci.sh``: the top's mutant draw starts
first as a step of its own on eight cores, and the top's synthesis and early check run beside the
tile's placement. The two lanes were run one after the other, each in a clean clone, and passed
every step. The function lane took 1,709 s, of which the top's mutant draw was all (it runs beside
the rest of the lane), and the flow lane 1,127 s on a loaded machine, so the whole of CI is set by the
mutant draw at about 1,700 s, over the aim. Most of that draw is one single-core Yosys process that
models the flat design for the equivalence proofs (1,335 s of 2,021 s in a measurement of commit
ca6f02e on four cores), which no setting of the draw shortens.

The whole ``.ci/run`` of commit bdd991d, from a clean clone with an empty HOME and nothing else on
the machine, passed all 17 steps in 1,760 s. The top's mutant draw took all of it, so CI is about
29 minutes, over the aim of 20.

The whole ``.ci/run`` of commit 952aca0, from a clean clone with an empty HOME, passed all 17 steps
in 1,258 s, beside a tile's placement and clock tree and the top's global route. The top's mutant
draw took 1,257 s of it and ended last; the other steps were done at 600 s. It is under the earlier
runs by about 500 s with the same draw size, so most of the difference is the flat model's Yosys
time on this machine, which was not measured apart. CI is about 21 minutes, just over the aim of 20.

The whole ``.ci/run`` of commit c4dc9b2, the landing after it, passed all 17 steps in 1,388 s, again
set by the top's mutant draw. The two runs of the same draw differ by 130 s on a shared machine, so
CI is 21 to 23 minutes, over the aim of 20.

The whole ``.ci/run`` of commit cdd5d94 passed all 17 steps in 1,351 s, beside a tile's placement
and clock tree. Its top mutant draw is that of commit 952aca0 with mutant 17 now caught by the
``reset_threshold`` run (28 of 30 and 18 of 20).

The whole ``.ci/run`` of commit b702822, with run tile-21's RTL and flow, passed all 17 steps in
1,502 s, beside the top's global route. Only documents and run records changed after it.

The whole ``.ci/run`` of commit ee910d3 passed all 17 steps in 1,357 s beside the tile's whole
``signoff`` run, set again by the top's mutant draw (1,356 s); the other steps were done at 636 s.

The whole ``.ci/run`` of commit f2fcfcb, from a clean clone with an empty HOME, passed all 17 steps
in 1,544 s beside the top's ECO stage, set again by the top's mutant draw (1,543 s); the other steps
were done at 727 s.

The whole ``.ci/run`` of commit b39cbdd, from a clean clone with an empty HOME, passed all 17 steps
in 1,480 s, with nothing else running after its first minutes, set again by the top's mutant draw
(1,479 s); the other steps were done at 728 s.
