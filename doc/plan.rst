Assisi-CIU design specification
===============================

Assisi-CIU tests rays against hair strands for one ray-tracing core. A strand is a uniform
quadratic B-spline whose control points carry a radius, so every segment of three points sweeps a
sphere along a curve. The unit holds up to 48 rays at a time, three in each of its 16 tiles, and
streams segments past all of them. Every resident ray is tested against every segment of its batch,
and the closest hit of each ray is returned to the traversal unit.

The block is an ASAP7 hard macro with two levels. The tile ``ciu_tile`` is hardened once and placed
16 times in a 4 by 4 array. Tile t sits in row t / 4 and column t mod 4, and row 0 is the row
nearest the south edge. The top ``ciu_top`` holds the segment buffer, the segment sequencer, the
ray dispatcher, the hit collector, the global stall and the AHB-Lite registers. The compute clock
``clk`` runs at 900 MHz and the fabric clock ``hclk`` at 500 MHz.

Every port, command and register is specified in `Interface <interface.rst>`__, and the
intersection test with its arithmetic in
`Intersection test and number formats <numerics.rst>`__. The faults found in this plan and their
fixes are listed in `Design review <design_review.rst>`__.

Parameters
----------

======================  =======  ============================================================
Parameter               Value    Meaning
======================  =======  ============================================================
``NUM_CONTEXTS`` (N)    3        Ray contexts per tile, set in ``ciu_pkg`` (3 to 6 accepted)
``NUM_TILES``           16       Tiles in the array
L                       1 to 15  Narrowing steps per test, the pass's step limit (0 acts as 1)
F                       72       Fixed time of the front end in cycles, 16N + 24
S                       72       Segment slot in cycles at N = 3 and L = 8
``RAY_SETUP_CYCLES``    280      Cycles allowed for one ray's setup, set in ``ciu_pkg``
======================  =======  ============================================================

N was chosen after the first synthesis, which was made at N = 4. At that size the front end needed
82 to 86 cycles, more than the 72-cycle slot that the rate target allows, and the tile had 13,611
flops (run tile-1) against the 10,000 that four scan chains of 2,500 can hold. N = 3 removes both
problems. It is also the accepted value nearest the estimate of 28,000 cells, although every N
exceeds that estimate by far (71,267 cells at N = 3 in run tile-6). A full group is therefore 48
rays.

Batches
-------

The segment buffer has two banks of 256 points. The fill writer fills one bank while the sequencer
reads the other, and the banks alternate from bank 0 after reset. Each bank is two
``fakeram_256x64`` macros, the low one holding bits 63 to 0 of a point and the high one bits 127 to
64. A point's strand-start bit does not fit in the 128-bit word, so the bits are kept beside the
SRAMs in two 256-bit shift registers, one per bank. A bank is written and read in address order, so
each write shifts a bit in at one end and each point taken by the sequencer shifts one out at the
other.

A batch pairs one full bank with one ray group, and a pass runs one batch. The pass starts once its
bank is full and every ray of its group has been loaded into a context. The rules that decide which
points form a segment, which rays form a group and what each record contains are given in
`Interface <interface.rst>`__, section Batches.

Within a pass the top sends one command sequence down the columns:

#. The rays of the group, one RAY command each. The dispatcher sends nothing of a group until the
   PASS_START of the group before it has been sent, so a waiting context always belongs to the
   next pass.
#. PASS_START, which carries the step limit and the tolerance for the pass.
#. The segments, at least S stall-free cycles apart. A strand's first segment is sent as
   FIRST_SEGMENT so that the tiles transform all three of its points.
#. PASS_END, S cycles after the last segment, or later while the padding points at the end of the
   bank are still being read. When the batch has no segment, PASS_END follows once all 256 points
   have been read.

The sequencer reads one point every 2 cycles, so the spacing of two segments is the larger of S and
twice the number of points read since the previous segment. A slot of 72 cycles leaves room for 36
points, so only a long run of padding points stretches the spacing.

The next PASS_START waits for two counts of stall-free cycles. The drain count D = 3S + 16 after
PASS_END covers the travel to row 3 and the last narrowing and retire in every tile. The ray setup
count ``N x RAY_SETUP_CYCLES`` after the group's last RAY covers the frames of the new rays, since a
tile sets up one ray at a time. Ray setup takes at most 264 cycles per ray on the iterative unit,
and ``RAY_SETUP_CYCLES`` is 280, so at N = 3 the sequencer leaves 840 stall-free cycles between a
group's last RAY and its PASS_START.

A context moves through four states. It is FREE until a RAY is taken, WAITING until PASS_START,
ACTIVE until PASS_END has arrived and the tile's pipeline has finished the last segment, and
PENDING until its tile's hit arbiter takes the record. PASS_START also clears the best hit of every
joining context.

Pipeline and throughput
-----------------------

Each tile contains these units.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Broadcast stage
     - Registers the incoming command. It takes a RAY into the lowest free context, or forwards it
       north when no context is free, and uses and forwards every other command one cycle later.
   * - Ray setup
     - Builds the orthonormal frame and the reciprocal length of each new ray's direction, in FP32
       on one iterative unit, once per ray.
   * - Front end
     - Moves the window's points into each context's ray space and builds the Bernstein
       coefficients of f(u) and z(u). It is one ``dot3`` unit (three multipliers and two adders,
       latency 11 cycles) that starts one operation per cycle, 16 per context and segment. Three
       FP32 adders ahead of it form the differences b - s of every transform, and in the first
       steps of a segment they compute the world Bernstein points. The front end works on the
       next segment while the narrowing engine works on this one.
   * - Narrowing engine
     - An 8-stage loop in 28-bit fixed point with one exponent per polynomial. It runs
       subdivision, convex-hull bounds and one interval Newton step with a divide, keeps the nearer
       half and bounds the halves it sets aside. Contexts enter the loop at stage 6, and each gets
       one step every 8 cycles.
   * - Retire
     - Turns a candidate into t and u with an FP32 adder, multiplier and integer square root, and
       keeps the closest hit per context.
   * - Contexts
     - N sets of ray, frame, narrowing result and closest hit, in flops.
   * - Hit arbiter
     - Merges the tile's own records with those from the tile above, round-robin, and passes them
       south. It holds one record from the tile above at a time. It registers ``hit_out_ready``, so
       it offers a record at most every 2 cycles.

A segment moves through a tile in three slots. Its coefficients are built in the slot in which it
arrives, it is narrowed in the next slot and retired in the one after, so the results are final 3S
after the last segment arrives. The narrowing loop takes each context's coefficients in the first
cycles of its slot, before the front end writes the next segment's first coefficient, so one
coefficient buffer is enough.

Narrowing loop
~~~~~~~~~~~~~~

The active contexts enter the loop one per cycle from the start of the slot. Only the coefficients
of f and z and the remainder of the Newton divide travel in the loop registers. The other state of a
test is kept per context: the clamp, the position and level of the interval, the status, the count
of steps taken, the divisor and quotient of the divide, Zlim, the two block exponents and the
set-aside bound (a flag and the least f and z coefficients of the halves set aside). The divide
produces one radix-4 digit per stage, so the 16-bit quotient takes one turn of the loop. At N = 3
the loop holds three tests in its eight stages.

Slot length
~~~~~~~~~~~

The slot length follows from the two units that share it. The narrowing engine gives each context
one step every 8 cycles and needs 8 more to fill and empty the loop, 8L + 8 cycles in all. The front
end's time is fixed by its schedule (``ciu_fp_pkg::front_end_cycles``), counted in cycles after the
segment's start:

#. In steps 1 to 3 the three adders form the world Bernstein points.
#. From step 4 each context has a block of 10 steps, nine transforms (X, Y and Z of three points)
   and one idle step.
#. Then come the six distance products and the blend of f2 for each context, one per step. This
   phase takes 7N steps but no fewer than 23, because the last context's products wait for its own
   X and Y.
#. The last result leaves the ``dot3`` unit 11 cycles after its operands enter.

==  ==============  ========================  ============
N   dot3 products   Last coefficient, cycles  F = 16N + 24
==  ==============  ========================  ============
3   48              71                        72
4   64              86                        88
5   80              103                       104
6   96              120                       120
==  ==============  ========================  ============

The fixed time F = 16N + 24 covers the schedule for every accepted N, with one cycle to spare at
N = 3 and none at N = 6. Therefore

.. math::

   S = \max(8L + 8,\; 16N + 24)

At N = 3 and step limit 8 both terms are 72 cycles.

Throughput
~~~~~~~~~~

In one slot every context of every tile tests the segment, so the array runs 16N tests per S
cycles. Only the rows for N = 3 describe the design as built. The others are planned values.

====  ====  =====  ===============  ====================
N     L     S      Tests per slot   Cycles per 16 tests
====  ====  =====  ===============  ====================
3     8     72     48               24.0
3     4     72     48               24.0
3     15    128    48               42.7
4     8     88     64               22.0
5     8     104    80               20.8
6     8     120    96               20.0
====  ====  =====  ===============  ====================

At N = 3 and step limit 8 the array runs 48 tests per 72 cycles, which is 16 tests per 24 cycles,
the rate accepted for three contexts. The sign-off goal multiplies the figure by min(N, 4)/4 and
holds the product to 18 cycles per 16 tests, the rate of four contexts, so 24 at N = 3 meets it with
no margin. The workload run of the top bench measured ``cycles_per_16_tests`` 24.000 with
``contexts`` 3. From N = 4 on the front end sets the slot, so no N reaches 18 cycles per 16 tests
with this front end. Only complete windows take a slot, because the sequencer reads ahead in the
idle cycles of a slot, so a strand start costs no slot.

The whole-run rate also pays for the pass boundaries. With full groups every context is busy until
the last segment has retired, so the next group's rays are loaded only then, and their setup
follows. A pass of 192 segments (a bank of 32 strands of 8 points) takes 192 x 72 = 13,824 cycles.
The boundary takes about 3S = 216 cycles for the last retire, 48 cycles to send the new rays and
3 x 280 = 840 cycles of ray setup, about 1,100 cycles in all. The planned whole-run figure is
therefore about 26 cycles per 16 tests. The workload run prints its own whole-run figure, which is
larger because its passes hold few segments.

At the top, the fill writer puts each point into the bank being filled. The sequencer reads the
other bank, shifts the three-point window and writes the 416-bit segment command into the command
register. The ray dispatcher uses the same register in cycles that carry no segment or pass
command, so segments and rays share one bus. It sends each ray to one column, keeping a credit
count of free contexts per column that starts at 4N (12) and is returned by each record that the
collector takes from that column. The hit collector takes records from the four columns
round-robin. Its ready to each column is registered, so a column delivers at most one record every
2 cycles. The records pass through a FIFO of 32 entries and an output register that drives the hit
port, 33 places in all.

Broadcast latency
-----------------

A window reaches the far row five cycles after the read, one inside the limit of six.

==========  ===================================================================
Clock edge  Register
==========  ===================================================================
0           The SRAM captures the address of the point that completes the window
1           Command register, beside the SRAMs
2           Broadcast stage of the row-0 tile in each column
3, 4, 5     Broadcast stages of rows 1, 2 and 3
==========  ===================================================================

The earlier points of a window, and at a strand start its first two points, are read in the cycles
before and held in the sequencer, so the completing point is always the one read at edge 0. The
command register drives the four row-0 tiles directly, and no register stands between it and row 0.
A tile drives ``bcast_out`` straight from its operand register and gates only the valid, which drops
a RAY taken by this tile, so a command moves one row per cycle.

Global stall
------------

The stall is one register at the top. It is set on the next edge by either of two sources:

- the hit FIFO and its output register together hold at least ``HIT_THRESHOLD`` records (0 acts
  as 32), or
- a pass is due to start, its group is closed with every ray sent to the tiles, and its bank is not
  full.

The second source waits for the group to close because the stall holds the dispatcher's send side.
Raised while rays of the group were still to be sent, it would hold them in the ray queue, and
``ray_ready`` would stay low for a traversal unit that sends the whole group before filling the bank.

A pass is due to start only after the drain count D from the previous PASS_END has elapsed, and that
count advances only while the stall is low. The first pass after ``rst_n`` is due at once. Without
the drain count, an empty-bank stall raised right after PASS_END would freeze PASS_END in row 0 or
1, and the contexts of rows 2 and 3 would never retire until another bank was filled. With it, the
last batch's records come out without a following fill.

While the stall is high, every register of the forward pipeline keeps its value. The free-running
logic is what clears the stall, so it is never held.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Held by the stall
     - Free-running
   * - SRAM read address, sequencer, command register, dispatcher send side
     - Fill writer, ray input queue, hit collector, hit FIFO and output register, credit counters
   * - In every tile, the broadcast stage, ray setup, front end, narrowing loop, retire, slot
       counter and the contexts' ray, frame and best-hit registers
     - In every tile, the hit arbiter, the hit chain and each context's record-pending and free
       flags

Held registers run on clocks from ``ciu_clock_gate`` whose enable is the inverted stall (or the
reset), so the stall net reaches a few dozen gate enables per tile rather than every flop. Every
event from held logic into free-running logic is a one-cycle pulse qualified by the stall being low,
so a held retire or send is counted exactly once. A retired record stays in its context until the
hit chain takes it, and the hit path is valid/ready throughout, so no record is lost or duplicated
whatever the threshold is.

The read bank's SRAMs keep ``ce_in`` high for the whole pass, and the address register changes only
when a new point is taken. The read data therefore always shows the current word, and a stall
starting on any cycle loses no read. A bank is handed back to the fill writer only after the command
register has captured its last word.

The stall is one signal held in five flops that share one D input, which carries the reset: the
strip's register, which holds the top's own logic, and one column register for each tile column
(``u_stall_column_0`` to ``u_stall_column_3``), which drives the ``stall`` pins of that column's four
tiles and nothing else. Each flop is an instance of ``ciu_column_register``, a module that synthesis
keeps whole, so the copies are not merged. The strip's register is clocked from the top's register
tree, and each column register from a branch of the tile clock tree at its column's row-0 tile,
matched like the scan retiming flops to the tiles' mean register arrival at SS and FF. All five
therefore take the same value on every edge, and the probed bench of ``checks/rtl_targets.py``
compares them after every edge. The shared D net spans the die's width and is buffered by the repair like any
other net, with a whole cycle to reach the five flops.

The strip's register is placed by the placer among the logic it holds. Each column register stands
in the routing band under its column's row-0 tile, below the tiles' ``stall`` pins, which share one x
position in a column. Its net rises straight north on M7 over the tiles, the only top layer there,
through a repeater in each horizontal channel of the column, so each segment is one tile high
(about 125 um) and drives one tile pin and the next repeater. The flow places the column registers
and the repeaters by script (``flow/top_place.tcl``). The repair may size them and add hold delay
on these nets, because the tile times the stall from its registers' mean clock arrival with a
minimum input delay of 0, and past row 0's tile leaf the column registers' clock branch is made
of delay buffers while the tiles' is their own tree.

The stall's budgets count from the mean register clock arrival, which the top's clock tree brings
to the tiles' own mean arrival within a few picoseconds at SS and FF. At SS the stall must reach every
tile pin within 500 ps of it (about 270 ps is planned: 75 ps of clock-to-output and four segments of
up to 50 ps), and it must not change before it at FF. Inside the tile the stall passes one gate
(``hold_enable``) to six stall gates, which are clocked about 80 ps after the tile's clock pin and so
about 200 ps before the tile's registers at SS. The tile's own part of the path is therefore
1,111 - 500 - 33 - 50 ps (clock-gate setup) less that lead, about 330 ps, and its constraints time it
that way.

The per-column reset registers (``u_reset_column_0`` to ``u_reset_column_3``) are built and placed
the same way, one under each column, since synthesis otherwise merges them into one flop that drives
all 16 tiles' ``rst_n``. The band carries no cells but these eight registers with their output
inverters, clock buffers, repeaters and hold buffers.

Clocks, resets and modes
------------------------

=========  =====================  ===========  ===========  ======================================
Clock      Period                 Setup unc.   Hold unc.    Domain
=========  =====================  ===========  ===========  ======================================
``clk``    1.111 ns (900 MHz)     33 ps        8 ps         All compute logic at both levels
``hclk``   2.000 ns (500 MHz)     60 ps        8 ps         AHB-Lite slave and its registers (top)
=========  =====================  ===========  ===========  ======================================

The two clocks are asynchronous. The modes are ``func`` and ``shift``. In ``shift`` both clocks run
at 10 ns, ``scan_en`` is 1 and every clock gate is held open through its test-enable pin. Each tile
has four scan chains and the top has four, the fourth being the ``hclk`` domain, and no chain holds
more than 2,500 flops.

``rst_n`` resets the compute domain. It enters ``ciu_reset_sync`` (asynchronous assertion,
synchronous release on ``clk``), is registered once more as a synchronous reset, and passes through
one reset register per tile column. Each tile registers it once more, so a column's tiles leave
reset one cycle after the column's reset register, and the command register sends nothing to them
before then.

``hresetn`` is the AHB bus reset. The system releases it synchronously to ``hclk``, so it resets the
AHB slave directly as a synchronous input with the AHB budget, and a transfer in the first cycle
after release works. It resets only logic on ``hclk`` and never enters the ``clk`` domain. What each reset
alone does, and what every port does meanwhile, is specified in `Interface <interface.rst>`__,
section Resets.

===============================  ==================================================================
Crossing                         Method
===============================  ==================================================================
Configuration to ``clk``         Four-phase handshake with the data held stable, sent after every
                                 write and after the release of either reset
Counters to ``hclk``             Four-phase snapshot handshake, wait states on ``hreadyout``
Compute-reset flag to ``hclk``   Asserted asynchronously, then ``ciu_sync`` on ``hclk`` before the
                                 slave uses it
``rst_n`` release on ``clk``     ``ciu_reset_sync``
===============================  ==================================================================

The snapshot data register is left out of the compute reset, so a read that the slave completes is
never cleared under it. The kit cells stand behind the wrappers ``ciu_clock_gate``
(``ICGx1_ASAP7_75t_L``), ``ciu_sync`` (two flops), ``ciu_reset_sync`` and ``ciu_sram_256x64``.

Scan chains
~~~~~~~~~~~

Scan flops are put in after synthesis, so the RTL has the scan ports and ties ``scan_out`` low.
After the power grid, every ``DFFHQNx*`` is replaced by the ``SDFHx*`` of the same drive under its
own name, with SE on ``scan_en``. SI stays on the flop's own data net until the chains are
stitched, so that placement sees no floating pin. After global placement the flops are split by the
clock port they shift on (the top's ``hclk`` registers form chain 3), then into bands of equal count
from south to north, one chain a band. Within a chain the flops of one clock gate stay together, so
that neighbours share a branch of the clock tree, and each group runs east along the lower half of
its flops and back west along the upper half, so that both ends of a chain lie near the west edge.
The buffer that held ``scan_out`` low now drives it from the last flop.

``SDFH`` has QN only, so every stage inverts and a chain of odd length returns the shifted stream
inverted. The two stages of every two-flop synchronizer stay plain flops, because a chain through a
first stage would pass a metastable value on, and so do the two flops of ``ciu_reset_sync``, which
have an asynchronous reset that no scan flop has. These 16 flops of the top are on no chain. The
stitch writes ``scan_chains.json`` beside the database with every chain's flops in shift order.

The tile chains reach the west edge through ``ciu_scan_retime``: one flop after each ``scan_in``
bit and one before each ``scan_out`` bit, 128 plain flops on ``clk`` that are on no chain of the
top. The ports' budget is 40% of the period from the mean register arrival, and run top-15 showed
that the channel of about 550 um to a tile of column 3 does not fit in it: the tile's view takes
561 ps from its clock pin to ``scan_out`` and the channel another 560 ps. With the flops beside the
west edge the port's budget covers only the wire between the pin and its flop, and the channel
wire to the tile gets a whole period. A row's ports stand at its middle on the west edge, where the
row's first tile leaves no room, so after global placement ``flow/top_place.tcl`` puts the
row's 32 flops at the west end of the channel under the row, and row 0's in the channel above
row 0 beside row 1's, since the routing band under row 0 carries row 0's broadcast bus (run top-16
found the band more congested with them in it). Detailed placement legalizes them there. Their
clock comes from the tile tree, not the register tree: each channel's group hangs on the clock net
of the first tile of the row above it through delay buffers that bring it to the tiles' registers
at SS and FF (``flow/clock_tiles.tcl``). The scan shift simulation counts both flops into each tile
chain.

Clock trees
~~~~~~~~~~~

Each level's tree is built from LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12``, with a ``BUFx12``
root), with clock wires estimated on M5. The tile's tree starts at its ``clk`` pin and drives the six
stall gates and the free-running registers; the tree builder balances the gated branches against
the free ones. Behind the narrowing loop's stall gate, each context has three more gates of its own
for its registers in the loop (entry, step and the set-aside bound), which save the hold
multiplexer of every bit. The tile's views record its registers' mean clock latency from the pin at each
corner (``ciu_tile_SS.latency`` and ``ciu_tile_FF.latency``, beside the Liberty).

The tree builder leaves a few registers that break sign-off's clock limits, so the tile's ECO step
mends them after detailed routing (``flow/clock_eco.tcl``), reading the extracted wires at SS. A
register whose clock pin reads over 70 ps of slew (about 58 ps at TT, where the limit of 60 ps binds)
moves to the nearest leaf of the same clock root that stands at under half its own leaf's distance
and drives 33 registers at most; those with no such leaf get a ``BUFx8`` leaf of their own at their
centre, on their old leaf's net. Such a leaf clocks its registers later, so their data and scan
inputs alone are repaired for hold, to 20 ps on the estimate, with every other net held. A port
register clocked more than 40 ps before the mean register arrival gets a ``BUFx2`` in front of its
clock pin. In run tile-21 one ``BUFx8`` leaf drove 29
registers over 88 um of the south edge (71.1 ps at TT at its far end), and two broadcast output
registers hung on a level-1 buffer behind their gate, 57.1 ps before the mean at SS against the
port-skew limit of 55.6 ps. Only the changed nets get new guides and wires. Before the detailed
route, the kept nets of the tree lose their non-default rule: the router judges their wires by its
double spacing, which they do not keep everywhere, and on the first trials it found 100 to 170 such
violations before any new wire and stopped on a scan input without an access point (DRT-1231). A
pin without an access point drops its net's wire too, and the route runs again.

The top builds two trees from the ``clk`` port that share a trunk. A stage of its own
(``flow/clock_tiles.tcl``) builds an H-tree of ``BUFx24`` buffers to the 16 tile clock pins, placed
in the channels: the pins lie on the tiles' south edges, so each row's four pins lie along one
horizontal channel (row 0's along the band). Each row has two leaves, between the pins of columns 0
and 1 and of columns 2 and 3, each behind a drop buffer, a repeater halfway to each drop buffer and a
row node at the row's centre. Rows 0 and 1 (2 and 3) meet at a pair node in the vertical channel
between columns 1 and 2, through a repeater where each branch turns into its row's channel, and the
two pair nodes meet, each through a repeater, at the centre in the same channel. Row 0's branches
run in channel 1 beside row 1's, and its drop buffers feed its leaves in the band across the tiles,
because the global router took branches along the band above the SRAMs round by channel 1 of its
own accord. A trunk with a repeater every 95 um or less runs from the port along the band, up the
vertical channel between columns 0 and 1 and along channel 1 to the centre's channel. Every node
drives two equal branches. The stage then trims: a tile pin whose lag behind the untrimmed tree's
latest pin, the mean of its lags at SS and FF, is over 8 ps gets a ``BUFx2`` delay buffer, one a
round, legalized and timed again each round. The root of the top's registers and 41 clock gates,
``clk_core_root``, hangs on the trunk's last net beside the centre, so that the derates weigh only
on what lies past that point. The tree builder is not used for the H-tree: on the port net with the
16 pins alone it gave one level of two leaves with 981 um of wire a sink on average, and the tile
pins 450 to 753 ps in at SS. Global routing puts the top's clock nets on M5 to M7.

The clock-tree stage then builds the register tree under ``clk_core_root`` with the gated branches
balanced, with the H-tree's root off the port and ``clk_core_root`` on the port alone while the tree
builder runs, so that the tree builder does not see the H-tree, and puts both back. A chain
of ``BUFx4`` delay buffers then goes in front of the earlier of the two branches past the trunk
(``clk_core_root`` or the centre), one buffer at a time, for as long as each buffer lowers the
larger of the two offsets, at SS and at FF, between the top's mean register arrival and the tile
pins' mean arrival plus the tiles' register latency. Wires scale less from SS to FF than cells do,
so the two cannot meet at both corners. The clock-tree log prints both arrivals at SS and FF. Pins
are moved with ``insert_buffer``, ``connect_pin`` and ``disconnect_pin``, which keep the timing
graph in step with the database.

Both settings are made again on the routed wires, in the global-route stage, since the placement's
estimate does not hold there: routed, the H-tree is faster than the register tree. After the first
global route each tile pin whose lag behind the latest pin, the mean of its lags at SS and FF, is
over 8 ps gets as many ``BUFx2`` delay buffers as that lag holds 13 ps, and the chain in front of
the early branch is made shorter or longer by the count of ``BUFx4`` (24.1 ps at SS, 14.0 ps at FF)
that brings the larger of the two offsets, as the trim leaves them, to its least. The level is then
routed again, seen as routed, repaired, and routed a third time.

The tile pins are set a third time on the extracted wires, after detailed routing, in the top's ECO
step (``flow/eco_route.tcl``): on run top-13's extracted wires the pins of ``u_tile_r0_c0`` and
``u_tile_r0_c1`` came 58 ps after their trim buffer's input and about 45 ps after the median pin.
Each edit takes out the buffer that drives a pin, gives it a stronger ``BUFx`` of its flavor, or puts
one more ``BUFx2`` in front of it, chosen one at a time while the larger of the two corners' spread
of pin arrivals plus the pins' root mean square distance from the mean falls by more than 1 ps and
the spread does not grow. The same step then repairs slew, setup and hold on the extracted wires
and saves the edited database, and a stage of its own (``flow/eco_reroute.tcl``) routes every net
of it again from a new global route, with the last global route's settings, then routes again the
nets that any violation left names. Routing only the changed nets around the kept wires stopped on
pins without an access point (DRT-1231) in run top-20. In the current flow the nets with less than
100 ps of setup slack are chosen on the extracted wires before any repair (run top-14 chose them
after the slew repair, which estimates the nets it changes, and left two 180 um segments of its
worst path whole), they get repeaters every 120 um (150 before), the slew and capacitance repair
keeps 20% of margin (5% before), and setup is repaired to 10 ps (5 before). The step also reads
the wire capacitance of every routed net over 50 um on the extracted wires and on the placement's
estimate, and estimates the nets that it changes with the kit's capacitance per um times the ratio
when that is over 1; on run tile-15's extracted wires the ratio was 0.993 (1,207 nets), so there
the kit's figure stands, and on run top-15's it was 1.222 (2,248 nets), so the top's changed nets
were estimated at 0.2117 fF per um. Before any repair the step also gives each buffer of the
register tree whose loads read over 80 ps of slew at SS (about 55 ps at TT, where sign-off holds
clock pins to 60 ps) the weakest stronger ``BUFx`` of its flavor that brings them under that,
each timed in place on the extracted wires: in run top-15 the leaf that drives the clock pins of
SRAMs 2 and 3 went from ``BUFx8`` to ``BUFx12f``, 101.1 to 71.8 ps at SS, and two other buffers
were changed likewise.

The SRAM clock pins are taken off the net before the trees are built and then put on the nearest
leaf buffer of the top's register tree whose branch passes no clock gate, because the tree builder
would otherwise give them a macro tree of their own and clock them far from the registers that
address them. Hold is repaired at SS and FF together after the tree, with ``scan_en`` left free so
that the shift paths into SI are repaired too. At the top the repair may use the kit's delay cells
``HB1xp67`` to ``HB4xp67`` as well, which the dont-use list bars elsewhere: every input port's hold
check at FF counts from the reference register's clock path, which shares most of the tree with the
capturing register's but gets no reconvergence credit for it, so the 5% derates on about 800 ps of
clock latency ask about 110 ps of each input bit (``ray_data[7]`` at FF in run top-11), and
``BUFx2`` chains of up to 13 cells a bit crowded the south pins so that run top-11 could not be
detail-routed. With the delay cells the top of run top-13 was detail-routed with no violation in
eight iterations, and the timing ECO leaves them out of its threshold swaps. The tile uses them
too: on the clock tree of run tile-15 they took 2,167 hold buffers where ``BUFx2`` took 3,566, and
0.5 points of utilization fewer. The tile's hop ports take delay cells as their port buffers,
``HB4xp67`` on the inputs, which need about 45 ps at FF for the same reason, and ``HB1xp67`` on the
outputs. Its hold repair works to a margin of 10 ps, because most of its scan hops have 10 to 20 ps
of hold slack before repair. With both, the clock tree of run tile-21 took 746 hold cells where run
tile-18's took 2,405. Placement leaves ``scan_en`` free as well, so that its net gets a buffer
tree.

Floorplan
---------

The tile outline, the die and the strip's placeable part are computed by the method given here.
The figures that name run tile-6 or top-3 come from those runs in the run records. The other sizes
are planned values.

Tile outline
~~~~~~~~~~~~

The tile's cell area counts every flop as a scan flop (``SDFHx1``, 0.3645 um2), adds 15% for the
clock tree, hold buffers and repair, and is placed at 58% utilization. The allowance was 10% until
run tile-15, whose routed cells came out 14.2% over the synthesized area with scan flops (11,393.5
against 9,977.0 um2) and filled 59.8% of the outline sized with 10%.

.. math::

   A_{tile} = \frac{1.15 \times (A_{synth} + F \times (0.3645 - a_{flop}))}{0.58}

Here A_synth is the synthesized cell area, F the flop count and a_flop the mean area of the
synthesized flops, which are plain ``DFFHQNx1`` (0.2916 um2). The plan's estimate took 28,000
cells at a mean of about 0.14 um2 and 8,000 flops. The synthesized tile is far larger.

=======================================  ==================  ==================  ==================
Step                                     Estimate            Run tile-6 (N = 3)  Run tile-15
=======================================  ==================  ==================  ==================
Synthesized cells                        28,000, 3,920 um2   71,267, 9,237 um2   71,468, 9,265 um2
Flops as scan flops, +0.0729 um2 each    8,000, +583 um2     9,672, +705 um2     9,770, +712 um2
Allowance                                10%                 10%                 15%
Core at 58%                              8,540 um2           18,857 um2          19,782 um2
Outline, snapped to rows and tracks      113.0 x 75.6 um     163.7 x 116.4 um    167.6 x 119.1 um
=======================================  ==================  ==================  ==================

The outline of run tile-15's column is the largest that the outline goals allow (a tile of at most
20,000 um2 and a die of at most 389,300 um2, 1.245 to 1.255 times as wide as high): 167.616 x
119.070 um, whose core of 19,777 um2 holds run tile-15's routed cells at 57.6%.

The aspect ratio is chosen so that the die comes out 1.25 times as wide as it is high (see Die
below). The south edge carries ``bcast_in``, ``hit_out``, ``clk``, ``rst_n`` and ``stall``, about
521 pins, and the north edge ``bcast_out`` and ``hit_in``, about 518. Each ``bcast_out`` pin sits
exactly above its ``bcast_in`` bit and each ``hit_out`` pin exactly below its ``hit_in`` bit, so a
column's chain wires cross a channel straight. At 163.7 um the edge has about 3,410 M5 tracks, of
which the pins use about a seventh. Scan pins are on the west edge. The tile uses M1 to M6, with
supply pins on M6.

Array and channels
~~~~~~~~~~~~~~~~~~

The tiles form a 4 by 4 array with channels of 6 um and margins of 4 um. A channel holds only clock
buffers, repeaters and, at its west end, the scan retiming flops of the row above it (channel 0/1
those of rows 0 and 1), since hold
across a chain hop is closed inside the tiles (see Budgets). Its horizontal tracks carry the
stall, the clock and the scan connections of the row's tiles to the west edge, about 40 wires
against 125 M4 and 94 M6 tracks. A 6 um channel leaves a 1 um pin-access halo at each tile edge and
about 15 rows of cells between them, and a chain wire across it adds under 2 ps. Each micrometre of
channel adds 3 um to both die sides, so 6 um is kept under the 10 um limit with room for the
buffers and no more.

Strip and SRAMs
~~~~~~~~~~~~~~~

A strip across the full width of the die, inside the 4 um die margin and south of row 0, holds the
top's own logic and the four SRAMs. A routing band of 10.8 um (40 rows) with no logic cells
separates it from row 0.

The ``fakeram_256x64`` macro is 16.72 x 42.0 um. In R0 its pins are on the west edge on M4 and its
supply stripes run east-west on M4. A FinFET process allows only R0, R180, MX and MY, so the macro
is never turned by a quarter. Its supply stripes are reached by M5 straps of the top's grid. The
four SRAMs form a row at the centre of the south edge as two mirrored pairs, one per bank. The west
macro of each pair is placed MY and its partner R0, so their pin edges face a shared channel of
about 10 um, which holds the registers that drive and capture that bank and about five hold buffers
per input. The two pairs stand about 2 um apart, and the row is about 90 um wide. The ray dispatcher
and the command register sit at its west end and the hit collector east of it.

The strip is 43.2 um (160 rows) high, little more than the SRAM height, since the macros have no
pins on their north and south edges. Top utilization is the top's cell area plus the SRAM area over
the placeable part of the strip, and it must be 52%.

==========================================  ===================  ==============
Step                                        Estimate             Run top-3
==========================================  ===================  ==============
Top cells with their flops as scan flops    15,000, 2,537 um2    3,490 um2
Clock tree and hold buffers, 10%            2,791 um2            3,839 um2
Four SRAMs, 4 x 16.72 x 42.0 um             2,809 um2            2,809 um2
Placeable part at 52%                       10,770 um2           12,785 um2
Width of the placeable part at 43.2 um      249 um               296 um
==========================================  ===================  ==============

The estimate took 15,000 cells at about 0.14 um2 and 6,000 flops. The placeable part is a region
about 296 um wide centred on the SRAM row. The rest of the strip is covered by placement blockages
and, like the band and the channels, carries only routing, clock buffers, stall repeaters and hold
buffers, which are reported apart. The south pins, west to east the ray, fill and hit interfaces in
the traversal unit's order, lie within the span of the placeable part, with the fill pins under the
SRAMs.

Over the tiles the top routes only on M7, north-south, so all east-west traffic stays in the strip
and the band. Where it passes the SRAM row it carries the command bus to columns 2 and 3 (about 421
wires) and the hit buses of columns 0 and 1 (2 x 98 wires), about 620 in all. The macros block M1 to
M4, so over them only M6 runs east-west, giving 656 tracks in 42 um. The band and the strip above
and below the macros add 12 um with 250 M4 and 187 M6 tracks. With a fifth of the tracks given to
supply straps, about 870 tracks are left for 620 wires. If global routing still overflows there, the
command bus is narrowed to two beats, held points first.

Die
~~~

The die width is four tiles, three channels and two margins. Its height is four tiles, three
channels, two margins, the band and the strip.

.. math::

   W = 4w + 3 \times 6 + 2 \times 4, \qquad H = 4h + 3 \times 6 + 2 \times 4 + 10.8 + 43.2, \qquad W = 1.25\,H

With the tile area w x h fixed, these give the tile's aspect. The flow then snaps the outline to
whole rows and M5 tracks, and the channels come out slightly wider than 6 um.

=======================  ==============================
Item                     Value
=======================  ==============================
Tile                     163.7 x 116.4 um (run tile-6)
Die                      681.3 x 545.7 um (run top-3)
Row 0, south edge        y = 58 um
Strip                    y = 4 to 47.2 um
Routing band             y = 47.2 to 58 um
=======================  ==============================

Planned and measured sizes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first column holds the estimates of the requirements and the plan, the second what the design
as built gives and where that figure comes from.

======================  ================  ==========================================================
Item                    Planned           As built
======================  ================  ==========================================================
Contexts per tile (N)   4                 3, set in ``ciu_pkg``
Tile cells              28,000            71,267 after synthesis (run tile-6)
Tile flops              8,000             9,672 after synthesis (run tile-6), 2,418 for each of
                                          four planned chains
Tile outline            113.0 x 75.6 um   163.7 x 116.4 um (run tile-6), 167.6 x 119.1 um frozen
                                          (run tile-16)
Tile utilization        58%               52.5% after placement, before scan insertion and the
                                          clock tree (run tile-6); 57.5% routed (run tile-16)
Top cells of its own    15,000            19,422 after synthesis (run top-3)
Top flops               6,000             6,402 after synthesis (run top-3)
Top utilization         52%               50.8% after placement, before scan insertion and the
                                          clock tree (run top-3)
Die                     477.9 x 382.4 um  681.3 x 545.7 um (run top-3)
======================  ================  ==========================================================

Layers
~~~~~~

Tiles use M1 to M6 and have their supply pins on M6. The top's signals use up to M7, and its supply
mesh is on M8 and M9, reaching the tiles through M7. The top's M5 and M6 straps stop 1.0 um from a
tile's west and east edges and 0.8 um from its north and south edges, so that they reach the
outermost rail of each channel; every rail is checked for a via stack at least every 12 um after the
grid is built (``flow/rail_vias.py``).

Budgets
-------

==========================  ===========================================================================
Item                        Budget
==========================  ===========================================================================
Tile cells                  28,000 estimated
Tile flops                  At most 10,000, 9,672 after synthesis at N = 3 (run tile-6)
Top cells                   15,000 of its own, estimated
Top flops                   At most 10,000, 6,402 after synthesis (run top-3)
Scan chains                 Four per tile and four at the top, at most 2,500 flops each
Tile inputs                 Arrive 45% into the period, input delay 500 ps
Tile outputs                Leave within 40% of the period, output delay 667 ps
Stall                       Reaches every tile pin within 500 ps of the mean register clock arrival
Clock skew                  At most 100 ps across the hierarchy, 40 ps between neighbouring tiles
Threshold voltage           LVT first (flops and clock tree), SLVT at most 25% of cells at each level
Static IR drop              1% per rail inside the tile, 2% in the top's grid
Broadcast latency           At most 6 cycles (planned 5)
Narrowing step              At most 8 cycles per context (planned 8)
==========================  ===========================================================================

A chain hop runs from a tile's output register to the input register of its neighbour. The source
tile must deliver the data to its pin within 40% of the period, so its output delay is 60%, or
667 ps. The receiving tile assumes the data arrives 45% into the period, so its input delay is
500 ps and it has the remaining 55% less setup and uncertainty to reach its register. The 5%
between them, 55 ps, covers the wire across a 6 um channel, which adds a few picoseconds, and at
most 40 ps of skew between the two tiles' clock pins, which the top's tree must hold. Both budgets
count from the mean clock arrival at the tile's registers, which is the same in every tile.

Hold across the hop is closed inside the tiles, so that no buffer in the channel eats into the 5%.
A tile output must not change until 40 ps after the clock (a minimum output delay of -40 ps), and a
tile input must accept a change right at the clock (a minimum input delay of 0). The command
register feeding row 0 and the collector taking the row-0 hit outputs meet the same tile pins, and
the top is timed against the tile's Liberty views there.

The tile's clock insertion delay goes into its timing model, and the top's tree is balanced to it.
The 3% static IR limit per rail is shared because the drop in the top's grid to a tile's supply pins
and the drop inside the tile add. Each SRAM is counted at 4 mW, an estimate.

Sign-off
--------

The levels ``ciu_tile`` and ``ciu_top`` have their own sign-off configurations, each including its
locked limits. The tile is signed off first and the top is timed with the tile's Liberty views.

The top's testbench is the testbench of record. The tile is tested where it stands in it (the
instance of row 0 and column 0) and also has a unit bench. The workload run prints
``FIGURE cycles_per_16_tests``, measured over passes in which every context is busy with step limit
8, tolerance 0, strands of ordinary length and segments that no test rejects early, and
``FIGURE contexts``, read from the CONTEXTS register. The sign-off goal scales the first figure by
min(N, 4)/4 and holds it to 18, so at N = 3 the figure must be at most 24. The run also prints the
whole-run figure with the pass boundaries included. The runs are described in
`Verification <verification.rst>`__.

The project's own scripts cover what the ``signoff`` command does not measure, and ``make signoff``
runs them after both levels' sign-off runs:

=====================================  =======================================================
Script                                 Measures
=====================================  =======================================================
``checks/targets.py``                  Utilization and SLVT share of a level's database
``checks/clock_skew.tcl``              Insertion delay and skew across the hierarchy, and
                                       between neighbouring tiles, at SS or FF, flat
``checks/flat_timing.tcl``             Stall and broadcast paths and the worst paths of the
                                       flat design at SS or FF
``checks/rtl_targets.py``              Broadcast latency and narrowing step, by simulation of
                                       the RTL
``checks/scan_shift.py``               A pattern through every chain of the top, tiles included
``checks/four_state.py``               Control outputs known after each reset, in Icarus
``checks/check_floorplan.py``          Floorplan and scan targets (utilization, keep-outs, pin
                                       sides, macro orientation, chains and routing layers)
=====================================  =======================================================

N, the tile outline, the die and the strip's placeable part were recomputed by the method above
from runs tile-6 and top-3. Recompute them the same way whenever a synthesis changes the cell or
flop count of a level.

RTL freeze
----------

The RTL is frozen at commit a3dfb69, which shortened the block conversion into the narrowing loop
after the first routed tile missed setup there (run tile-7). From then on an RTL change needs a
reason from a run report, a review finding or a failing test, and the run record that follows names
it. The tile outline is 167.616 x 119.070 um (19,958 um2) and the die 696.816 x 556.470 um
(387,757 um2), set in the Makefile (``TILE_OUTLINE``), and the south edge's pin order is given in
`Interface <interface.rst>`__. Both are frozen. The outline was 164.592 x 116.910 um from run tile-8
until run tile-15 showed the 10% allowance too small (see Tile outline); the pin order is
unchanged.

Changes since the freeze:

- ``ciu_scan_retime`` at the top (a retiming flop at each end of every tile chain, beside the west
  edge). Reason: run top-15, whose scan ports missed setup at SS by 0.175 ns (inputs) and
  0.209 ns (outputs) because the channel to a tile of column 3 does not fit in the ports' budget
  (see Scan chains). The tile's RTL is unchanged.
- ``ciu_column_register`` at the top: the stall is held in the strip's register and one column
  register for each tile column, and each column's reset register is an instance of it as well
  (see Global stall). Reason: run top-15, whose flat timing at SS missed the stall by 134.2 ps
  (692 ps from the single stall register to the pin of ``u_tile_r3_c0``, against 500 ps), and whose
  synthesis had merged the four column reset registers into one. The tile's RTL is unchanged.
