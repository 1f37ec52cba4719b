Verification
============

Assisi-CIU is checked by two self-checking testbenches. The top-level
testbench ``ciu_tb`` (``tb/ciu_tb.sv``) is the testbench of record for
``ciu_top``. It drives the ray, fill, hit and AHB-Lite ports and compares every
hit record with the reference model. The unit bench ``ciu_tile_tb``
(``tb/ciu_tile_tb.sv``) drives one ``ciu_tile`` through its broadcast and hit
ports. Both are written from the specification. They
do not look inside the design.

Expected results
----------------

The benches never compute a result themselves. ``tests/cases/gen_cases.py``
builds the traffic of every run, passes it through the reference model
(``model/ciu_model``) and writes one case file per run and per context count,
for example ``tests/cases/ciu_top_workload_n3.hex``. The bench reads the file
with ``$readmemh``, sends its points and rays, and matches each record that
leaves the hit port by ray ID. All 96 bits must equal the model's record, and
every ray must give exactly one record. The order of records is free, so the
records of a batch are compared as a set.

Cases are written for every accepted context count, N = 3 to 6. Regenerate
them after a change to the model:

.. code-block:: sh

   python3 tests/cases/gen_cases.py

The top bench reads N from the CONTEXTS register, and the tile bench takes it
from ``ciu_pkg``. Each case file starts with the N it was written for, and a
run fails if that differs from the design's N or if the file is missing.

The generator also checks that its cases can detect what they are meant to
detect. Where a run depends on the configuration in effect, the records under
the wrong configuration must differ from the expected ones. In the edge run,
segments joined across the bank boundary must change at least one record, and
so must each group if it ran in the pass before its own.

Running the benches
-------------------

Run every bench with:

.. code-block:: sh

   tests/run_bench.sh

The script builds each bench with ``verilator --binary --timing`` under
``build/bench/``, runs each entry with ``+test=NAME +period_ns=1.111``, prints
one line per run, and ends with a line such as ``11 passed, 0 failed``. Give
run names to run only those (``tests/run_bench.sh workload tile:stall``),
``--bench top`` or ``--bench tile`` to run one bench, or ``--build FOLDER`` to
build somewhere other than ``build/bench/``.

A run passes when its last line is ``BENCH PASS`` and no ``BENCH FAIL`` line
appears. Each run has a watchdog and a time-out on every wait. ``clk`` runs at
the period given by ``+period_ns`` and ``hclk`` at 2.0 ns, except in part of
the ``reset_threshold`` run. Every run starts with both resets asserted. While
``rst_n`` is low, the bench checks that ``ray_ready``, ``fill_ready`` and
``hit_valid`` are low. After the first reset, it checks that no control output
is unknown. A run stops after 20 failures. Add ``+max_errors=N`` to the
command line of ``build/bench/ciu_tb/obj/ciu_tb`` to see more.

The eleven top runs take about 100,000 clock cycles and 12 s together (15 s in
the sign-off's bench check), and the five tile runs about 123,000 cycles and
0.5 s (``tests/run_bench.sh`` on a shared machine, with the cases of the
Mutants section below). Both must stay within the sign-off's 40 s of
simulation per bench, which the gate-level and mutant checks repeat many
times. Much of the time is the ray setup wait of N x RAY_SETUP_CYCLES before
each pass, 3 x 280 = 840 cycles at N = 3. Measure the run time again when you
add traffic.

Top-level runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - What it checks
     - Review cases
   * - ``configuration``
     - Register reset values, writable fields and their masks, CONTEXTS, and
       ERROR responses (byte and halfword size, unaligned, unmapped, writes to
       read-only registers). Then three passes at step limits 1, 4 and 8, the
       last with a nonzero tolerance, and eleven batches of 48 aimed rays (see
       Aimed tests). Each configuration is written while the
       pass before it runs. The bench waits for STATUS[1] to clear before it
       completes the next bank. The records of every pass must follow its own
       configuration. At the end, RAYS, RECORDS, PASSES, SEGMENTS and
       BUSY_CYCLES must equal the counts of the traffic.
     - R6, configuration in mid-batch
   * - ``workload``
     - Two passes of 16N rays each (48 at N = 3), step limit 8, tolerance 0,
       strands of 6 to 12 points, ``hit_ready`` always high. No ray carries
       the batch-end bit, so each group must close by its size. Prints the
       figures below.
     - R4
   * - ``backpressure``
     - HIT_THRESHOLD 2 and ``hit_ready`` held low at intervals of 37 and 53
       cycles, while the records of one pass drain during the slots of the
       next. No record may be lost or duplicated. Afterwards, a full group of
       16N rays must be accepted and complete, which needs every column's
       credits back. ``hit_ready`` is held low until that group has retired,
       so the hit FIFO fills and the tiles' hit arbiters back up.
       STALL_CYCLES must be nonzero.
     - R2, R3
   * - ``reset_compute``
     - ``rst_n`` alone in mid-traffic, once after one configuration write
       while rays and points are loading, and once after two in mid-pass.
       Records of unfinished batches must not appear after the reset. During the reset, STATUS[0] must be set, a counter read must end
       with ERROR, and the configuration registers must keep their values. The
       second reset is applied in the wait states of a counter read, which must
       end with ERROR. After the first release, valid is held through the
       reset, and the first cycle with ready must transfer. After the second,
       valid rises in the cycle after ready and must be accepted there. The
       next pass must use the kept configuration.
     - R8, compute-reset flag
   * - ``reset_bus``
     - ``hresetn`` alone in mid-pass, once after one configuration write and
       once after two. Compute traffic must go on, and the configuration must
       read back as reset values except for a write made in the first cycle
       after the release, which must read back. The next pass must use that
       write and the reset values. The counters keep their counts. Step limit 0
       is used in the first pass and must act as 1.
     - R8, R9
   * - ``edges``
     - Strands of exactly 3 points, padding points, a cleared
       ``fill_strand_start`` on a bank's first point, where a strand is cut by
       the end of the bank before it, a bank with no segment, each bank filled
       twice, and back-to-back groups of 16 rays. The last bank has no fill
       after it, while a further group waits. Its records must still come out,
       STATUS[3] must show the empty-bank stall, and the waiting group must
       give no record.
     - R1, R4, R5, R7, R14, empty-bank stall against pass end
   * - ``ray_first``
     - HIT_THRESHOLD 63. Each of two groups of 16N rays is offered whole with
       ``fill_valid`` low, and every ray must be taken within 2,000 cycles.
       Only then is the bank filled, and the pass must run.
     - Empty-bank stall against a group sent before its bank
   * - ``bus_reset_read``
     - A closed group with no bank, so STALL_CYCLES counts while RECORDS stays
       0. A read of STALL_CYCLES, or of RAYS, is abandoned by ``hresetn``
       sampled low at exactly one ``hclk`` edge, and a read of RECORDS follows
       in the first cycle after the release, at several phases of ``clk``
       against ``hclk``. Every RECORDS read must return 0.
     - Counter handshake against a one-cycle ``hresetn``
   * - ``reset_status``
     - STEP_LIMIT 3 and TOLERANCE 7 are written and sent. ``rst_n`` is then
       asserted between ``clk`` edges, and STATUS is read during the reset and
       back to back after the release. It must read 3 during the reset, and
       bit 1 must stay 1 until the values sent after the release have arrived.
       The batch that follows must use them.
     - STATUS[1] across a compute reset
   * - ``reset_threshold``
     - STEP_LIMIT 3, TOLERANCE 7 and HIT_THRESHOLD 2 are written and sent.
       ``rst_n`` is then asserted with ``hit_ready`` low and released with
       ``hclk`` 2,000 times slower than ``clk``, so that the values sent again
       arrive about 5,000 cycles later. A pass of 24 rays runs in that time
       and must use step limit 8 and tolerance 0. With its 24 records held,
       rays offered must stay in the ray queue with ``ray_ready`` low, and
       with 23 held they must be taken (threshold 24). ``hclk`` then returns
       to 2.0 ns. Once STATUS[1] reads 0, rays must be held with 23 and with 2
       records held, and taken with 1 (threshold 2).
     - Configuration in use between a compute reset and the values sent
       after it
   * - ``closest``
     - One ray from the origin along +z in three batches: a segment on the ray
       that runs toward the origin beside a nearer-looking one across the ray,
       a curl round the ray, and a sphere whose centre lies past t_max by less
       than its radius. Each record must be the nearest hit, as the model gives
       it (see Intersection test and number formats, Accuracy).
     - Closest hit, hit in a half set aside, depth window and radius

Every run also compares every record with the model. Directions of random
length are used throughout, so these comparisons exercise t in units of the
direction's length and the hit definition with its depth offset. The graze and
touch tests aim at the depth offset in particular.

The workload run prints:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Meaning
   * - ``cycles_per_16_tests``
     - BUSY_CYCLES x 16 / (SEGMENTS x 16N), over passes in which every
       context is busy. The sign-off goal multiplies it by min(N, 4)/4 and
       holds the product to 18, so the figure must be at most 24 at N = 3.
   * - ``contexts``
     - N, from the CONTEXTS register
   * - ``run_cycles_per_16_tests``
     - The same rate over the bench's own cycle count from the first fill to
       the last record, with pass boundaries and ray setup included
   * - ``cycles``
     - Clock cycles of the whole run (every run prints it)

The workload run has measured ``cycles_per_16_tests`` 24.000 with
``contexts`` 3, which is the rate that a slot of 72 cycles gives at N = 3.

Sustained run with back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``backpressure`` run is the sustained run that the requirements ask for. With HIT_THRESHOLD 2,
``hit_ready`` is held low for 29 cycles of every 37 while the first batch drains, then for 41 of
every 53 while the following batches drain during the next passes' slots. Before the last group
it is held low until that group of 16N rays has retired, so the hit FIFO fills and every tile's hit
arbiter backs up, and it is then high in half of the cycles at random. Every record is compared
with the model's record for its ray, once: a record with no expected ray, a second record for a ray,
a record in the wrong pass and a ray without a record at the end each fail the run. STALL_CYCLES
must read nonzero.

===========================================  ==================================================
Design                                       Result
===========================================  ==================================================
RTL, commit 7ef093f                          84 records, none lost or duplicated, STALL_CYCLES
                                             632 (``signoff --only bench``)
Synthesized and final netlists of run        84 records in every one of the eight runs (three
top-15                                       random starts and all ones, each netlist), none
                                             lost or duplicated (``signoff`` gatesim of the
                                             whole run top-15)
===========================================  ==================================================

Run top-15's netlists hold the single stall register of commit 5500e74. The netlists of the
column registers' design (run top-17) get the same check in their own whole ``signoff`` run.

Tile runs
---------

The tile bench plays the part of the top's command register and of a tile
above. It sends RAY, PASS_START, SEGMENT, FIRST_SEGMENT and PASS_END commands
with the spacing of the specification: segments one slot apart in stall-free cycles,
PASS_END one slot after the last segment, the next PASS_START at least 3S + 16
stall-free cycles after PASS_END, and at least N x RAY_SETUP_CYCLES after the
last ray. Every command must appear on ``bcast_out`` one stall-free cycle
later, except a RAY that the tile takes. The bench sends a ray only when it
knows whether a context is free, so it can tell which rays must be taken and
which must be forwarded.

The bench also checks when each record leaves. A pass's last segment is
narrowed in the slot after it arrives, for 8L + 8 cycles (Design
specification, Narrowing loop and Slot length), so no record of the pass may
leave sooner than S + 8L + 8 stall-free cycles after that segment was sent.

Most tile passes are aimed: each ray gets a strand of its own, drawn again
until the model shows that the ray's test reaches the part of the tile that the
pass is for (see Aimed tests below).

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - What it checks
     - Review cases
   * - ``basic``
     - Two ordinary passes with all contexts, rays beyond the free contexts
       forwarded, commands of the reserved kinds 6 and 7 forwarded and
       ignored, and records from the tile above passed on once each. Then
       shallow, far and clamp passes, graze passes with every
       cancellation from 1 to 23 bits, a length-tie pass, a behind pass
       with segments of both directions, rim passes for every bit of
       zmax's fraction, last-bit passes for every coefficient in every
       context, and two split passes.
     - R4
   * - ``stall``
     - Random stall pulses of 1 to 7 cycles, including during command
       capture, over ordinary passes at step limits 8 and 15, a far pass and
       tie passes on every alignment distance. About 44,000 cycles, so stalls
       start at every slot phase many times.
     - R3
   * - ``backpressure``
     - ``hit_out_ready`` low 70% of the time while the tile above sends 60
       records back to back. No record may be lost or duplicated. Touch passes
       at step limits 3, 8 and 15 follow.
     - R3
   * - ``configuration``
     - Step limits 1, 4, 0, 8, 15 and 12 (two of them with a nonzero
       tolerance), groups of 1, N - 1, N and 2 rays, rays of the next pass
       loaded during a pass, light stall and back-pressure. Then a clamp pass
       at step limit 3 and past passes at step limits 2 and 4.
     - R6, R7
   * - ``reset``
     - ``rst_n`` pulsed five times: 12 cycles after a pass's first segment
       (front end running), 40 and 60 cycles into later slots (narrowing and
       retire), 20 cycles after PASS_END, and 3 cycles after PASS_START. The
       tile's outputs must go idle, no record of a cut pass may appear, and the
       pass after each reset, at step limit 8 or 15, must run normally.
     -

Aimed tests
-----------

``gen_cases.py`` draws the strand of an aimed ray again and again until the
model's own values for the test (block exponents, narrowing state, retire
values) show the case below. The bench still compares only the records. A
ray's record must come from its own strand, so a group is drawn again where a
strand reaches another ray.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Kind
     - Case
   * - shallow
     - Every depth below 2, so the block exponent of z has its top bit clear.
   * - far
     - A hit in the far quarter of t_max on a ray whose zmax has the top bit of
       its fraction set. A depth limit a quarter lower would change the record.
   * - past
     - A tilted strand that crosses the ray's line just past t_max. Only the
       depth limit decides its record: without it, a part of the strand beyond
       the depth window changes the candidate.
   * - clamp
     - At step limits 1 to 3, a hit whose u comes from the Newton clamp and not
       from the interval's left end.
   * - graze
     - A ray that starts just outside the tube, moved along its direction until
       zf - sf cancels a chosen number of bits (1 to 23), so the retire
       subtraction normalizes across the whole leading-zero counter.
   * - touch
     - An axis-aligned ray that touches the tube exactly where the segment
       starts. f0 and f1 are exactly zero, so sf = 0 and t comes from Z0
       alone, and the block value of Z0 takes each top bit from 0 to 26.
   * - tie
     - An axis-aligned ray and a strand in a plane across it, with the
       origin's coordinate chosen so that the depth difference c - o is an
       exact rounding tie at each alignment distance from 1 to 24, with and
       without a bit below the sticky position. Most are on the z axis. In the
       mirrored ones the origin's coordinate is the larger operand.
   * - peak
     - A ray along z whose f coefficient at one position (0 to 4), and z
       coefficient at that position mod 3, have the block's largest exponent
       alone. A sixth kind puts the peak at f0 with f1 exactly zero.
   * - floor
     - A strand of radius 0 running onto the ray's line, whose only nonzero f
       coefficient is 2^-126, the smallest normal number.
   * - behind
     - A bent segment that crosses the ray's line behind the origin in one
       half and ahead of it in the other. Only the near test of the half
       behind the origin keeps the narrowing from it. The top batch has the
       half behind first, the tile pass both directions.
   * - sign
     - At step limit 1, a strand that passes just outside the ray, so the
       first Newton step leaves the test alive and both halves fail only
       their sign test.
   * - clamp drop
     - A hit whose u changes if a later Newton end, lowered by rounding in
       the bounds, replaces the clamp instead of leaving it.
   * - rim
     - An axis-aligned ray and a strand across it whose centre lies past
       zmax by just under its radius, with the radius just under a power of
       two. The front surface lies within t_max, and the radius allowance
       exceeds the radius by less than the weight of one set bit of zmax's
       fraction, one ray for each bit from 0 to 22.
   * - last bit
     - A ray that starts just outside the tube, as in the graze kind, with
       the strand crossing it near the part of the segment that one
       coefficient weighs most (f0 to f4, Z0 to Z2), so that the last bit
       of that coefficient's significand reaches t.
   * - split
     - A segment that bows away from the origin and enters the tube on a
       short stretch of u just past its midpoint. The half set aside first
       has no value at or below 0 except b01234, and its far end gives
       Zmin. A strand is kept only where leaving b01234 out of the bound
       changes the record. The tile's two passes run in both directions,
       with such a ray in every context.
   * - length tie
     - A ray with dx = 0 whose squared length dy^2 + dz^2 is an exact
       rounding tie, dy^2 being half a unit in the last place of dz^2.
   * - product tie
     - A ray with origin x = 0 and a strand whose middle point's x, times the
       frame's e1.x, gives a significand product whose low 24 bits are
       2^23 - 2^9. Only bits 21 to 9 lift it above a rounding tie.

The top's ``configuration`` run adds eleven batches of 48 aimed rays, which the
dispatcher spreads over the 16 tiles. Which tile gets which test depends on
when contexts come free. It was read once from a simulation (every tile got a
far, clamp and tie test, 14 tiles got a floor test and 12 got all six peaks),
and the bench does not check it.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Batch
     - Step limit
     - Rays
   * - 3
     - 8
     - shallow, far, graze, touch and tie
   * - 4
     - 2
     - clamp, past and touch
   * - 5
     - 8
     - far
   * - 6
     - 3
     - clamp
   * - 7
     - 8
     - floor on a third of the rays, and ties with a sticky bit at distances
       20 to 24 on all three axes, half of them mirrored
   * - 8, 9
     - 8
     - peak, every position in turn
   * - 10
     - 8
     - behind
   * - 11
     - 1
     - sign
   * - 12
     - 8
     - clamp drop
   * - 13
     - 8
     - product tie

For the behind, sign and clamp drop kinds, ``gen_cases.py`` also runs the test
with one narrowing rule changed (no near test on the first half, or on the
second half alone where the segment runs the other way, no sign test
on the second half, or the clamp replaced by each Newton end) and keeps a ray
only where its record then changes. For the length tie it does the same with
a ray setup adder that reads a zero operand as 2^-127, and for the product tie
with a multiplier whose sticky test misses bit 9 of the low half sums, kept
only where the multiplier's carry-save rows show the low bits to bit 9 alone.
For the rim kind it clears the chosen bit of zmax in the depth limit, and for
the last bit kind the last bit of the chosen coefficient's two's complement
significand before the block conversion. A full batch of one kind gives every
context of every tile such a ray, and each last-bit pass of the tile gives one
coefficient to every context.

Checks beyond the benches
-------------------------

These scripts check what the benches cannot, and ``make signoff`` runs them.

``checks/rtl_targets.py`` binds three probes into the top bench's RTL
(``tb/ciu_probe_broadcast.sv``, ``tb/ciu_probe_narrow.sv`` and
``tb/ciu_probe_stall.sv``) and replays the workload, configuration and
backpressure runs, and the workload and backpressure runs again with the stall
register forced high for one to three cycles every 23 cycles. It reports the
cycles from the SRAM read of a window's completing point to the command
register and to each row's operand register (5 to row 3, limit 6), and the
cycles between two narrowing steps of one context (8, limit 8). Stalled cycles
are not counted. CI runs it, and runs it again with the limits tightened to 4
and 7, which must fail.

``checks/scan_shift.py`` builds the top's scan netlist with the tiles' (or the
routed ones, ``--stage final``) in Verilator, with cell models generated from
the SS Liberty and the project's own clock-gate model, holds ``scan_en`` high
and shifts a pseudo-random pattern longer than the longest chain into all 68
chains at once. Every ``scan_out`` must give the pattern back after as many
cycles as its chain has flops in ``scan_chains.json``, inverted when that
number is odd; a tile chain counts two more, the top's retiming flops at its
two ends, which do not invert. With ``--broken`` it first moves one SI connection of chain 1,
and must then fail. It checks each chain's length and inversion, not the order
of its flops, and it runs without timing, so shift hold is left to the timing
runs.

``checks/four_state.py`` simulates the top and its 16 tiles from power-up
in Icarus with every flop unknown. Both resets are applied and released,
the design idles 300 cycles, writes and reads STEP_LIMIT and reads the RAYS
counter, and then each reset is applied alone. From the first edge of each
output's clock after power-up, ``ray_ready``, ``fill_ready``, ``hit_valid``,
``hreadyout`` and ``hresp`` must be 0 or 1 at every sample, and the first three
must be 0 while ``rst_n`` is low. It runs on the synthesized or routed
netlists with the kit's cell models. Icarus 13 cannot compile the RTL itself
(it refuses a variable index into an array of arrays followed by another
select), so the RTL view is read through Yosys's elaboration instead
(``--rtl-reader yosys``), which resolves unknowns like gates. The cases
``tests/cases/four_state_no_bus_reset.args`` and
``four_state_no_compute_reset.args`` each leave one reset out and must fail.

Coverage is measured by ``signoff`` (``--only coverage``) in CI. On the RTL of
commit 1d1de26 the tile bench covers 99.1% of the tile RTL's lines and 98.4%
of its branches, and on that of commit 952aca0 the top bench 99.3% and 98.9%
of the whole RTL's. What stays uncovered is listed here under Not checked.

Mutants
-------

The ``mutants`` check of ``signoff`` draws 30 mutants over all modules and 20
more in control logic, and the benches must catch 26 and 14 of them. The draws
of record are the top's ``mutants`` check in CI trials of commits 952aca0 (27 of
30 and 18 of 20 caught) and cdd5d94 (28 of 30 and 18 of 20, the same draw with
mutant 17 caught by the ``reset_threshold`` run), the tile's on the RTL of
commit 1d1de26 (26 of 30 and 17 of 20) and the tile's on commits 5b4e068 (29 of
30 and 16 of 20) and 4de6888 (29 of 30 and 17 of 20). The table lists every mutant that survived any of these
draws. The number is the one in that run's ``mutants/mutants.csv``. A top mutant inside a
tile changes only the tile instance named. The top's ``mutants`` check in the whole sign-off run of
run top-20 (commit 0c4fe25) caught 28 of 30 and 18 of 20; its survivors, numbered 7, 12, 95 and
106 there, are the mutants listed below as top 7, 12, 94 and 105.

Each test below was checked on a copy of the RTL outside the repository, with
the mutation made by hand in the same instance and the bench run on it with the
new cases: the run named failed. On the unmutated RTL of commit 952aca0 every
run of both benches passes, also under ``signoff run signoff/ciu_top.toml
--only lock,design,bench,coverage``. An equivalent mutant is one that no input
sequence within the stated rules can tell from the design.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Draw
     - Mutant
     - Outcome
   * - top 7
     - ``ciu_front_end.sv`` line 62, tile r1_c0: bit 0 of the context index of
       context 1's transforms inverted in ``next_issue``
     - Equivalent. ``next_issue`` is read only for its valid bit and point
       (the minuend select and the origin subtrahend), never for its context
       index.
   * - top 12
     - ``ciu_fp_pkg.sv`` line 85, tile r1_c3, depth rounding in ``ciu_retire``
       (``wait_depth``): bit 3 of the final exponent inverted in the overflow
       test
     - Equivalent within the input domain (Intersection test and number
       formats, Input domain). It changes only depths with a biased exponent
       of 247 or 255, that is 2^120 and above. With coordinates below 2^60 and
       a unit frame row, Z0 to Z2 lie below 2^62, and no depth bound that
       retire rounds, set-aside bounds included, exceeds 2^62.
   * - top 17
     - ``ciu_config_cdc.sv`` line 86: ``hit_threshold`` loads the held word in
       every cycle except the one in which the request is taken
     - Killed by the ``reset_threshold`` run. After a compute reset the
       mutant uses the last threshold sent before it (2) instead of 24 until
       the values sent after the release arrive, so the stall holds the ray
       queue with 23 records held. The run failed on the mutant at N = 3 and
       N = 6 (23 records held before the values arrive, 28 of 32 rays taken)
       and passes on the unmutated RTL of commit 85edb6a at both. The mutant
       also uses a written threshold up to two ``clk`` cycles before it
       arrives, which no run checks.
   * - top 94
     - ``ciu_front_end.sv`` line 203, tile r2_c2: ``running`` set instead of
       cleared by reset
     - Equivalent. After reset the front end runs one schedule with no
       segment and writes the coefficients and radius exponent of the
       contexts in its active mask, which reset leaves as it was. The loop
       reads only values written by the schedule of the segment it narrows,
       which the segment command restarts, so the stray values are
       overwritten before any read. A copy of the RTL with the mutation in
       every tile found no loop read of a value from another schedule in the
       15 runs of both benches, which made 248 stray writes.
   * - top 105
     - ``ciu_isqrt.sv`` line 55, tile r2_c3: ``remainder`` keeps shifting while
       the root is idle
     - Equivalent. The remainder reaches ``root`` only in busy cycles, and
       every busy period begins with ``start``, which loads the remainder with
       0.
   * - tile 6
     - ``ciu_front_end.sv`` line 202: ``running`` stuck at 1
     - Equivalent under the tile's command rules. The step counter then wraps
       256 cycles after a segment command and the schedule runs again on the
       held window, rewriting coefficients and ``radius_exponent``. The block
       converter reads a segment's coefficients and radius exponent within
       S + 7 (at most 135) cycles of its command, and the next segment command
       restarts the schedule, so no stray value is read. Only a PASS_START
       inside a pass, which the top never sends, could delay a narrowing past
       the wrap.
   * - tile 9
     - ``ciu_tile.sv`` line 254: bit 13 of ``converted_zmax``, the zmax that
       the block converter rounds into Zlim, stuck at 0
     - Killed by the rim passes of the tile ``basic`` run
   * - tile 22
     - ``ciu_narrow.sv`` line 214: the second term of the right half's near
       test stuck at 1
     - Killed by the behind pass of the tile ``basic`` run (a segment whose
       second half lies behind the origin, which the mutant keeps as the
       nearer half and reports at t = 0)
   * - tile 26
     - ``ciu_coefficient_buffer.sv`` line 38: bit 0 of context 0's f1
       significand stuck at 0
     - Killed by the last-bit passes of the tile ``basic`` run
   * - tile 94
     - ``ciu_retire.sv`` line 183: ``~issue`` inverted in ``root_ready``
     - Equivalent. A root finishes 13 cycles after its entry moved in, which
       is no earlier than the issue before it, while the add and multiply take
       7, so every root issues in the cycle it finishes and ``root_ready``
       stays 0. The mutant sets it in the cycle after each issue, in which the
       adder is busy, so nothing more is issued. A copy of the RTL that
       reports a root finishing without an issue printed nothing in the five
       tile runs, with and without the mutation.
   * - tile 95
     - ``ciu_narrow.sv`` line 614: ``fold_write`` of context 0 stuck at 0,
       so b01234 of a half set aside never reaches that context's bound
     - Killed by the split passes of the tile ``basic`` run
   * - tile 100
     - ``ciu_slot_control.sv`` line 98: bit 1 of ``trailing`` stuck at 0
     - Equivalent at N = 3 with segments at least S apart. ``trailing`` is set
       only when a slot starts before the last exit of the segment before, and
       at N = 3 the last exit falls no later than the cycle of the next slot
       start. A copy of the RTL that reports each slot start during a
       narrowing found 198 in the five tile runs, every one in the cycle of
       that narrowing's last exit.
   * - tile 105
     - ``ciu_front_end.sv`` line 203: reset stuck at 0 for ``running``
     - Equivalent, as tile 6: a reset in the middle of a schedule leaves one
       stray schedule after it, and the next segment's own schedule writes
       every value again before it is read.

Of the top draw, only mutant 17 needed a new test. With the tile tests above,
``signoff run signoff/ciu_tile.toml --only lock,design,bench,mutants`` on the
RTL of commit 1d1de26 drew the same 50 mutants and caught 29 of 30 and 17 of
20, leaving tile 6, 94, 100 and 105. With the split passes, the same command on
commit 42ba0d8 drew the same 50 mutants as on commit 5b4e068 and caught 29 of
30 and 17 of 20, leaving the same four. On commit 4de6888, the RTL of run
tile-21, it again caught 29 of 30 and 17 of 20 and left the same four, with
tile 95 caught by the ``basic`` run.

Not checked
-----------

These are not checked by the benches:

- The bench cannot see the slot phase, so it does not show that a stall began
  in each of the 72 phases. The periods of 37 and 53 cycles are chosen
  coprime with the slot length to spread the stall starts.
- HIT_THRESHOLD 0 acting as 32, STATUS[2], and STATUS[3] outside the edge run.
- Inputs outside the domain of the numerics chapter (infinities, NaNs,
  subnormals in ray or point fields).
- Repeated ray IDs. Each run uses every ID once, so that a record can be
  matched to its batch.
- Any N other than the design's own. Cases exist for N = 3 to 6, but only
  those for the N in ``ciu_pkg`` are run.
- When a record leaves the top, beyond the bench's time-outs, since the
  specification leaves that time free. The tile bench bounds it from below
  only (see Tile runs), so a tile whose records come out late passes.
- Loop exits that trail into the next slot. At N = 3 the last exit of a
  segment falls in the cycle of the next slot start, so no N = 3 run has any.
- Unknown values. Verilator simulates two states, so the bench's unknown-value
  checks only act in a four-state simulator.
- R10 to R13 concern the floorplan, scan chains and clock tree, which no
  bench can show.
- Uncovered lines: the unused case defaults in ``ciu_fp_iter``,
  ``ciu_ahb_slave`` and ``ciu_sequencer``, the depth-zero branch of
  ``ciu_retire`` (a case whose Zmin is exactly 0), and the slot exits that
  fall into the next slot in ``ciu_slot_control`` (see above).
- The stall starting while a pass runs, at the top. The top bench's own stall
  sources never overlap a broadcast or a narrowing test, and the forced stalls
  of ``checks/rtl_targets.py`` do so without being shown to hit every slot
  phase.
