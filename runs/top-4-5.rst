Top runs 4 and 5: global route
==============================

This run took the placed top of run top-3 through global routing on M2 to M7,
with a quarter of each layer's tracks left to the detailed router. It answers
the review's question whether the strip can carry its east-west buses past the
unturned SRAM row (review case R10). The script of this run routed once and
repaired nothing afterwards.

Congestion
----------

The first pass overflowed, and 31 extra iterations removed every overflow. The
router's final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1819929        373764           20.54%             0 /  0 /  0
    M3             2206382        261273           11.84%             0 /  0 /  0
    M4             1688031        243489           14.42%             0 /  0 /  0
    M5             1668838        172782           10.35%             0 /  0 /  0
    M6             1101525        173039           15.71%             0 /  0 /  0
    M7             1079848         15075            1.40%             0 /  0 /  0
    Total          9564553       1239422           12.96%             0 /  0 /  0

    [INFO GRT-0018] Total wirelength: 774420 um

The averages are low because the array takes most of the die and only M7
crosses the tiles. Detours removed the first pass's overflow, so the plan's
fallback of a two-beat command bus is not needed. Where the overflow and the
detours lay was not mapped.

Timing
------

Setup at SS fell from +0.016 ns after placement to -2.039 ns (TNS -207 ns).
The worst paths all run from the command register to the row-0 tiles of the
far columns, for example::

    place8156/Y (BUFx4_ASAP7_75t_L)           cap 184.5 fF   slew 116 ps
    u_tile_r0_c2/bcast_in_data[118]           slew 8660 ps   arrival 3079 ps

The routed net is several times longer than the placement estimate, and no
repeater stands on it, because repair ran with placement parasitics only.

Run top-5: repair with routed parasitics
----------------------------------------

Run top-5 (commit 6297067) repaired slew, capacitance and setup with the
routed parasitics inside an incremental global route. Repair worked, and
detailed placement then stopped::

    [INFO RSZ-0038] Inserted 752 buffers in 387 nets.
       0* | ... | -1405.729 |   -48958.5 | ... |    164 | u_tile_r0_c3
    final | ... |  -354.243 |   -31587.4 | ... |      5 | u_tile_r3_c3/
    [INFO DPL-0034] Detailed placement failed on the following 14 instances:
    [ERROR DPL-0036] Detailed placement failed.

The 14 cells are repeaters that repair put on the routed paths over the
tiles, where the top has no rows; the nearest rows in a channel lie beyond the
default displacement of 500 sites and 100 rows. The remaining setup misses end
in the far row of tiles. The committed stage therefore routes without repair
again, as in run top-4. The next attempt places repeaters only in the channels
and the band (by placement blockages over the tiles for repair, or a larger
displacement limit) and gives the far-row paths their own budget check.

Not checked
-----------

No clock tree was built, so the clocks are ideal. Hold was not repaired. The
congestion map is the router's per-layer table above; no picture of it was
drawn.
