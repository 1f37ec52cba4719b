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
=========  =====  =================================================================  =======

The runs of commits 85e8975, 4f20563 and 74792b3 passed every step. The last two ran beside a
global route on the same machine and are over the aim.
