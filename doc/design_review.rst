Assisi-CIU design review
========================

Before design work the plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across the boundaries and
corners, the clock and power plans, and the design's own hazards. Each fault below was shown with a
failing case, and the plan was fixed for each. Cases R15 to R19 were found after the first fixes,
and R6 and R11 were revised after the first synthesis set N to 3. Cases R20 to R24 come from the
review of the stall's column registers, which replaced the single stall register after run top-15. Any later change to the
architecture is reviewed in the same way and added here.

The last column names the test or run that covers each case. A case is closed when that test or
run passes, and the results are recorded in `Verification <verification.rst>`__ and in the run
records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The last batch has no fill after it. After its last segment the sequencer finds no full
       bank and raises the stall, which holds the last narrowing and PASS_END, so the records of a
       whole group (48 at N = 3) never retire and the traversal unit waits forever.
     - High
     - The empty-bank stall is raised only when a pass is due to start and its bank is not full,
       after the previous pass has drained.
     - Top bench runs ``workload``, ``backpressure`` and ``edges``, whose last batch has
       no fill after it
   * - R2
     - With ``ce_in`` high for one cycle per read, a stall that starts on the read's edge holds the
       command register while the SRAM samples ``ce_in`` low and drives X. About one stall start in
       72 corrupts a point.
     - High
     - The read bank keeps ``ce_in`` high for the whole pass, and its address changes only when a
       point is taken.
     - Top bench run ``backpressure``, with hit back-pressure periods of 37 and 53 cycles, so that
       stalls start at many slot phases
   * - R3
     - Credits returned into the held dispatcher are dropped, so a full group never loads. A retire
       condition held true by the stall sets the free-running pending flag again, and the record
       goes out twice. A fill into a bank released while its last read is held replaces the word
       before it is used.
     - High
     - Credits and the pending and free flags run free of the stall. Every event from held logic is
       a one-cycle pulse qualified by the stall being low. A bank is released only after the
       command register has captured its last word.
     - Top bench run ``backpressure`` (no record lost or duplicated, a full group accepted again
       at the end)
   * - R4
     - With one point read per slot, a strand's first two points leave empty slots. 32 strands of
       8 points take 254 slots for 192 segments, 16 tests per 31.8 cycles at N = 3 against 24.
       Skipping those slots instead gives segments with three new points that the front end cannot
       transform, and the strand-start bit has no place in a bank word.
     - High
     - The sequencer reads ahead so that only complete windows take a slot. A strand's first
       segment is the FIRST_SEGMENT command, the front end transforms three new points per
       context, and the strand-start bits sit in two 256-bit shift registers, one per bank.
     - Top bench runs ``workload`` (throughput figure) and ``edges`` (3-point strands)
   * - R5
     - A strand continuing from point 255 into the next bank gives a first segment whose two older
       points were transformed into the previous group's rays.
     - Medium
     - The first point of every bank starts a strand.
     - Top bench run ``edges`` (strand-start bit cleared on a bank's first point)
   * - R6
     - At step limit 4 the slot of 40 cycles is shorter than the front end's work, so the
       narrowing engine reads half-written coefficients. The first fix, a front-end time of
       16N + 8 (56 cycles at N = 3), was still too short, because the front end's schedule gives
       its last coefficient after 71 cycles. The tile bench then paired a segment's index with
       another segment's result.
     - Medium
     - The slot is S = max(8L + 8, 16N + 24), and 16N + 24 covers the front end's schedule for
       N = 3 to 6.
     - Top bench run ``configuration`` (step limits 1, 4 and 8), tile bench runs ``basic`` and
       ``configuration``
   * - R7
     - With groups of 16 rays, 32 of the 48 contexts are free during a pass, so the next two groups
       are dispatched at once and join the running pass.
     - Medium
     - Nothing of a group is sent before the PASS_START of the group ahead of it.
     - Top bench run ``edges`` (back-to-back groups of 16 rays)
   * - R8
     - After an even number of configuration writes, ``hresetn`` alone resets the request toggle to
       the value the compute side has already seen. Nothing is sent, and the tiles keep the old
       step limit while the register reads the reset value. ``rst_n`` during a counter read can
       complete it with OKAY and a cleared snapshot.
     - High
     - Four-phase handshakes. The configuration is sent again after either reset, and a counter
       read that a compute reset interrupts ends with ERROR.
     - Top bench runs ``reset_compute`` and ``reset_bus`` (each reset alone in mid-traffic after
       odd and even write counts, and during a counter read)
   * - R9
     - AHB releases HRESETn synchronously to HCLK, and the master may start a transfer on the next
       edge. A slave held two more cycles by a synchronizer ignores it and answers OKAY.
     - High
     - The slave is reset directly by ``hresetn`` as a synchronous input with the AHB budget. It
       is synchronized only where it enters ``clk``.
     - Top bench run ``reset_bus`` (a write in the first cycle after ``hresetn`` is released,
       read back)
   * - R10
     - Over the tiles the top has only M7, north-south, so every east-west wire passes the SRAM
       row, about 580 to 770 wires against about 600 usable tracks. The top's area also reached
       58% instead of 52% once its flops became scan flops.
     - High
     - A routing band of about 10 um without cells under row 0. The units are placed around the
       SRAM row so that the ray bus does not cross it, utilization is counted over the placeable
       part of the strip, and the die is recomputed. A two-beat command bus is the fallback.
     - Top global route with no overflow, and its per-layer congestion table in the run records:
       run top-4 routes with no overflow; the long routed nets into the far columns still miss
       setup (run top-5)
   * - R11
     - Each context beyond four adds about 1,150 flops, so N = 6 gives about 10,300 flops and more
       than 2,500 per chain. The first synthesis, at N = 4, gave 13,611 flops (run tile-1), 3,403
       per chain.
     - Medium
     - N is the accepted value nearest 28,000 cells with at most 10,000 flops, which is N = 3. The
       RTL then synthesizes to 9,672 flops (run tile-6), 2,418 for each of four planned
       chains.
     - Synthesis flop count in the run records, and the chain check of the floorplan and scan
       check, which follows scan insertion
   * - R12
     - The first outline of 7,400 um2 holds 4,290 um2 of cells at 58%, but scan flops and the
       clock tree bring the tile to about 64%.
     - Low
     - The outline counts every flop as a scan flop and adds 10%, as derived in the
       `Design specification <plan.rst>`__, section Floorplan.
     - Floorplan and scan check (placed utilization)
   * - R13
     - With tile outputs at 40% and inputs at 45% of the period, a chain hop closes setup only for
       neighbouring-tile skew up to about 50 ps, tighter than the 100 ps limit.
     - Medium
     - The top's clock tree keeps neighbouring tiles within 40 ps.
     - Skew script, which reports neighbour skew
   * - R14
     - The kit's ``fakeram_256x64`` model ORs a write into the old word and starts at X, so a
       bank's second fill reads corrupted data in the project's own simulations.
     - Low
     - The project's simulations use its own SRAM model. The ``signoff`` command corrects the
       kit's model for its own checks.
     - Top bench runs ``workload`` and ``edges`` (banks filled at least twice)
   * - R15
     - The plan did not define a hit. A ray along z from the origin against control points
       x = -0.2, 0, 0.2, y = 0, z = 10 with radius 1 has f(u) < 0 over the whole segment. An engine
       that seeks roots of f reports a miss, and one that returns z(u) reports t = 10, while the
       front surface of the swept sphere is at about t = 9.
     - High
     - `Intersection test and number formats <numerics.rst>`__ defines the hit condition, t with
       the depth offset sqrt(r^2 - x^2 - y^2), u, the rule when both halves survive, the result at
       the step limit and the choice on equal t.
     - Model self-test (front surface), and every top bench run, whose records are compared with
       the model
   * - R16
     - The plan turned the SRAMs by a quarter, which a FinFET process cannot make. Only R0, R180, MX
       and MY are allowed.
     - High
     - The strip is replanned for the unturned macro, 16.72 x 42 um with its pins on the west edge
       on M4 in R0, whose M4 supply stripes run east-west and are reached by M5 straps.
     - Floorplan and scan check (macro orientation), top placement run
   * - R17
     - The empty-bank stall could freeze PASS_END before it reaches rows 2 and 3, where part of a
       group sits, so those records never retire until another bank is filled.
     - High
     - The empty-bank stall is allowed only after a drain count from PASS_END that advances while
       the stall is low and covers the travel to row 3 and the tiles' last narrowing and retire,
       D = 3S + 16.
     - Top bench runs ``workload`` and ``backpressure``, whose last batch of 16N rays fills every
       row and has no fill after it
   * - R18
     - With a direction of length 2, the orthonormal frame gives depth 10 for a hit at t = 5, and
       comparing that with t_max = 6 gives a miss.
     - High
     - t is the ray parameter of origin + t x direction. Each context keeps the reciprocal of the
       direction's length and multiplies the depth by it before the comparison with t_max.
     - Model self-test (direction length), and every top bench run (rays of random direction
       length)
   * - R19
     - The compute-reset flag, asserted asynchronously into a running AHB slave, could be sampled
       inconsistently by the slave's flops.
     - High
     - The flag passes through ``ciu_sync`` on ``hclk`` before the slave uses it, and the snapshot
       data register is left out of the compute reset.
     - Top bench run ``reset_compute`` (counter reads during and interrupted by ``rst_n``), and
       the ``signoff`` crossings check
   * - R20
     - A column register clocked from the top's register tree drives its row-0 tile over a few
       micrometres. At FF its clock-to-output of about 37 ps must cover 8 ps of hold uncertainty
       and 5% derates on the clock latency that the two trees do not share, about 67 ps while they
       share only the trunk, so hold misses by about 35 ps if the repair may not touch the net.
     - High
     - The repair may size the column registers' repeaters and add hold delay on their nets, and
       each column register hangs on a branch of the tile clock tree at its row-0 tile, matched to
       the tiles' registers, so the two clocks share the tree down to that tile's leaf.
     - ``checks/flat_timing.tcl`` (stall group, hold at FF), the top's ``signoff`` run
   * - R21
     - Five flops with one D input are merged into one by synthesis: a 4-bit register of equal
       bits became one flop (the column resets of runs up to top-16), and a keep attribute on the
       wire does not prevent it.
     - Medium
     - Each copy is an instance of ``ciu_column_register``, which carries ``keep_hierarchy``, and
       ``flow/top_place.tcl`` stops when it does not find a register of each column.
     - The top's placement stage, ``checks/flat_timing.tcl`` (four column registers expected)
   * - R22
     - A column register becomes a scan flop, and stitching by location can hang a branch of over
       100 um to the next chain flop on its output.
     - Low
     - The chain takes the flop's own output net, ahead of the inverter that drives the tiles, and
       the repair may buffer it. The column's stall and reset registers stand side by side.
     - ``checks/scan_shift.py`` on the final netlist
   * - R23
     - The plan kept every cell out of the routing band, so the keep-out check would reject the
       column registers there.
     - Low
     - The band allows the eight column registers and their inverters, and the floorplan check
       names them as allowed.
     - ``checks/check_floorplan.py`` on the placed top
   * - R24
     - The stall's 500 ps at the top and 500 ps input delay of the tile count from different mean
       arrivals, and the tile's clock gates are clocked about 200 ps before its registers, so the
       tile's share is not the rest of the period.
     - Low
     - Both budgets count from the mean register arrival, which the top's tree matches to the tiles'
       within a few picoseconds, and the plan gives the tile's share with the clock gates' lead.
     - ``checks/flat_timing.tcl`` (stall group, setup at SS)
