Assisi-CIU interface
====================

Assisi-CIU takes control points from the core's memory pipe and rays from the traversal unit, and
returns one hit record per ray to the traversal unit. You configure it and read its counters
through an AHB-Lite slave. This document gives everything that can be seen at the ports and
registers of ``ciu_top`` and ``ciu_tile``. The test itself, and the exact arithmetic behind t and u,
are specified in `Intersection test and number formats <numerics.rst>`__.

In the tables, bit 0 is the least significant bit, and every FP32 field holds an IEEE binary32 bit
pattern.

Top ports
---------

The ray, fill and hit interfaces are on the south edge and run on ``clk``. The clocks, resets,
AHB-Lite and scan ports are on the west edge. Each clock may run at up to its rated frequency, in
any ratio.

======================  =====  =====  =======  ===========================================================
Port                    Dir    Width  Clock    Function
======================  =====  =====  =======  ===========================================================
``clk``                 in     1               Compute clock, rated at 900 MHz
``rst_n``               in     1               Compute reset, active low, asynchronous assertion
``hclk``                in     1               Fabric clock, rated at 500 MHz, asynchronous to ``clk``
``hresetn``             in     1      hclk     AHB reset, active low, released synchronously to ``hclk``
``ray_valid``           in     1      clk      A ray is offered
``ray_ready``           out    1      clk      The ray input queue can take a ray
``ray_data``            in     256    clk      Ray, see Ray word
``fill_valid``          in     1      clk      A control point is offered
``fill_ready``          out    1      clk      A bank is free to fill
``fill_point``          in     128    clk      Control point, see Control point
``fill_strand_start``   in     1      clk      The point begins a new strand
``hit_valid``           out    1      clk      A hit record is offered
``hit_ready``           in     1      clk      The traversal unit can take a record
``hit_data``            out    96     clk      Hit record, see Hit record
``hsel``                in     1      hclk     Slave select
``haddr``               in     12     hclk     Byte address within the slave's 4 KB region
``htrans``              in     2      hclk     Transfer type
``hwrite``              in     1      hclk     Write when high
``hsize``               in     3      hclk     Transfer size, only word (``3'b010``) is accepted
``hburst``              in     3      hclk     Not used
``hprot``               in     4      hclk     Not used
``hmastlock``           in     1      hclk     Not used
``hwdata``              in     32     hclk     Write data
``hready``              in     1      hclk     The previous transfer on the bus has completed
``hreadyout``           out    1      hclk     The slave's transfer completes in this cycle
``hresp``               out    1      hclk     Error response when high
``hrdata``              out    32     hclk     Read data
``scan_en``             in     1               Scan shift enable
``scan_in``             in     68              Scan chain inputs
``scan_out``            out    68              Scan chain outputs
======================  =====  =====  =======  ===========================================================

The ray, fill and hit interfaces use valid/ready. A transfer happens on a rising edge of ``clk`` at
which both signals are high. Once you raise ``ray_valid`` or ``fill_valid``, you must keep it high
and the data stable until the transfer. The unit does the same with ``hit_valid`` and
``hit_data``.

Scan chains 0 to 3 belong to the top, and chain 3 is the ``hclk`` domain. Chain 4 + 4t + c is chain
c of tile t, with one flop of the top after its ``scan_in`` bit and one before its ``scan_out`` bit.
Seen from the ports it is therefore two flops longer than inside the tile, and both of these flops
pass their value on uninverted. Both shift on ``clk`` whatever ``scan_en`` is.

Ray word
~~~~~~~~

=========  ==========  ========================================================
Bits       Field       Format
=========  ==========  ========================================================
31:0       origin x    FP32
63:32      origin y    FP32
95:64      origin z    FP32
127:96     dir. x      FP32
159:128    dir. y      FP32
191:160    dir. z      FP32
223:192    t_max       FP32, greater than zero
239:224    ray ID      16-bit identifier, returned in the record
240        batch end   This ray closes its group
255:241    zero        Must be zero
=========  ==========  ========================================================

The direction need not have unit length. A hit point is origin + t x direction, so t is measured
in units of the direction's length and compared with t_max in the same units. The domain of the
inputs (finite values, magnitudes, direction length) is given in
`Intersection test and number formats <numerics.rst>`__.

Control point
~~~~~~~~~~~~~

=========  ========  ======
Bits       Field     Format
=========  ========  ======
31:0       x         FP32
63:32      y         FP32
95:64      z         FP32
127:96     radius    FP32, zero or positive
=========  ========  ======

Hit record
~~~~~~~~~~

=========  ===============  ==============================================================
Bits       Field            Format
=========  ===============  ==============================================================
15:0       ray ID           As received in the ray word
47:16      segment index    Fill-stream index of the segment's first point
79:48      t                FP32, the ray parameter of the closest hit
95:80      u                Position along the segment, u x 65536 rounded down
=========  ===============  ==============================================================

A ray that hits nothing in its batch returns a miss: t = ``0x7F800000`` (positive infinity),
segment index ``0xFFFFFFFF`` and u = 0.

South edge pin order
~~~~~~~~~~~~~~~~~~~~

The south edge carries the ray, fill and hit interfaces in the traversal unit's pin order, which
the table gives from west to east. Every pin is a rectangle on M5, 0.024 um wide and 0.24 um deep,
at the die's south edge (y = 0). Pins sit on every fourth M5 track, 0.192 um apart, and within a
bus bit 0 is the westmost pin. The fill group is centred on the die, and the first pin of each
group lies 3.984 um east of the last pin of the group before. The x positions are pin centres,
read from the top's floorplan on the frozen tile outline, whose die is 696.816 x 556.470 um (run
top-17). The die of the first outline (684.720 x 547.830 um) put every pin 6.048 um further west.

======================  ====  ===========  ==========  =====
Port                    Bits  First x, um  Last x, um  Layer
======================  ====  ===========  ==========  =====
``ray_valid``           1     282.588      282.588     M5
``ray_ready``           1     282.780      282.780     M5
``ray_data``            256   282.972      331.932     M5
``fill_valid``          1     335.916      335.916     M5
``fill_ready``          1     336.108      336.108     M5
``fill_strand_start``   1     336.300      336.300     M5
``fill_point``          128   336.492      360.876     M5
``hit_valid``           1     364.860      364.860     M5
``hit_ready``           1     365.052      365.052     M5
``hit_data``            96    365.244      383.484     M5
======================  ====  ===========  ==========  =====

This order is frozen at RTL freeze, together with the outline, and it was kept when the outline
grew.

Batches
-------

A batch is one bank of exactly 256 control points, in fill order, paired with one ray group. The
p-th bank that you fill is paired with the p-th group.

- **Points.** Points are numbered from 0 after ``rst_n``, in arrival order, in 32 bits that wrap.
  Banks fill alternately, starting with bank 0 after reset.
- **Strands.** A point with ``fill_strand_start`` set begins a new strand, and so does the first
  point of every bank whatever its bit says. Strands therefore never cross a bank boundary.
- **Segments.** Points i, i + 1 and i + 2 form a segment when neither i + 1 nor i + 2 starts a
  strand. Its index is the number of point i. A strand of k points gives k - 2 segments, and a
  point that starts a strand of its own (padding) gives none. A bank may hold no segment at all.
- **Groups.** A ray group is the rays up to and including the next ray with the batch-end bit set,
  or 16N rays (48 at N = 3), whichever comes first. N is read from the CONTEXTS register.
- **Passes.** A pass starts when its bank is full and its group is closed. A bank that is never
  completed, or a group that is never closed, gives no pass. The ray and fill ports are not ordered,
  so you may send a whole group before you fill its bank, and all of its rays are taken. Once the
  previous pass has drained, a closed group whose bank is not yet full raises the stall, which
  STATUS[3] and STALL_CYCLES show.
- **Records.** Every ray of a group returns exactly one record after its pass, the closest hit over
  all segments of the batch or a miss. When two segments give the same t, the earlier segment is
  kept.

The order of records is free, even between batches, because the tiles and columns return them
round-robin. The contents of every record are fixed by its batch, so compare records as a set per
batch. If you need to tell batches apart, give the rays in flight distinct IDs. A ray is in flight
from its transfer at the ray port until its record leaves the hit port, and at most 16N rays (48)
can be resident at a time.

The step limit and tolerance of a pass are the values the compute side holds when it sends that
pass's PASS_START (see Configuration below). The step limit also sets the pass's slot length S,
which is defined in `Design specification <plan.rst>`__, section Pipeline and throughput.

AHB-Lite registers
------------------

The slave decodes a 4 KB region and holds 32-bit registers on word addresses. An access starts
with an address phase in which ``hsel``, ``hready`` and ``htrans`` NONSEQ or SEQ are present. IDLE
and BUSY transfers get an OKAY response with no wait state.

Every register access completes with no wait state except a counter read, which holds
``hreadyout`` low until the counter's snapshot has crossed from ``clk``. These accesses get an
ERROR response: a size other than a word, an address with ``haddr[1:0]`` not zero, an address with
no register, a write to a read-only register, and a counter read while the compute side is in
reset. An ERROR takes two cycles, ``hreadyout`` low with ``hresp`` high and then both high, as
AHB-Lite requires. A write that gets ERROR changes nothing.

=======  ================  =======  ===========  ===============================================
Offset   Name              Access   Reset value  Function
=======  ================  =======  ===========  ===============================================
0x000    STEP_LIMIT        rw       0x00000008   [3:0] narrowing steps per test, 0 acts as 1
0x004    TOLERANCE         rw       0x00000000   [15:0] stop a test once its interval is no wider
                                                 than the value / 65536
0x008    HIT_THRESHOLD     rw       0x00000018   [5:0] FIFO count that raises the stall, 0 acts
                                                 as 32
0x00C    CONTEXTS          ro       0x00001003   [7:0] contexts per tile (N = 3), [15:8]
                                                 tiles (16)
0x010    STATUS            ro       see below    Compute side state
0x020    RAYS              ro       0x00000000   Rays accepted at the ray port
0x024    RECORDS           ro       0x00000000   Hit records sent at the hit port
0x028    PASSES            ro       0x00000000   PASS_START commands sent
0x02C    SEGMENTS          ro       0x00000000   Segment commands sent (both segment kinds)
0x030    BUSY_CYCLES       ro       0x00000000   Stall-free cycles from each pass's first segment
                                                 command up to S cycles after its last. Each
                                                 segment's spacing from the one before is added
                                                 when that segment is sent, and S when PASS_END
                                                 is sent
0x034    STALL_CYCLES      ro       0x00000000   Cycles with the stall asserted
=======  ================  =======  ===========  ===============================================

Unlisted bits read as zero, and writes to them are ignored. A value of 0 in STEP_LIMIT or
HIT_THRESHOLD reads back as 0. The hit FIFO holds 32 records and the output register that drives
``hit_data`` one more. The threshold is compared with the records held in both, 0 to 33, so a
threshold of 34 or more never raises the stall. While the stall is high, no ray leaves the ray input
queue, so ``ray_ready`` falls once the queue is full.

=====  ===================================  ==============================================
Bit    STATUS field                         Value
=====  ===================================  ==============================================
0      compute side in reset                1 while ``rst_n`` holds the compute side
1      configuration transfer pending       1 until the compute side holds the values that
                                            read back from 0x000 to 0x008
2      pass active                          1 from a PASS_START until its PASS_END is sent
3      stall                                The stall register
=====  ===================================  ==============================================

Bits 0, 2 and 3 pass through synchronizers, so each shows the compute side a few ``hclk`` cycles
late. Bit 1 reads 1 from the transfer after a write.

The counters 0x020 to 0x034 count in the ``clk`` domain. They are 32 bits wide, wrap, and reset
with ``rst_n`` only. A counter read returns the counter's value in one ``clk`` cycle between the
start of the access and its completion, so a count that changes during the read gives either the
old or the new value.

Configuration
~~~~~~~~~~~~~

STEP_LIMIT, TOLERANCE and HIT_THRESHOLD live in the ``hclk`` domain. A write changes the register at
once, and its values are then sent to the compute side through a handshake. They are sent again
after the release of either reset. If you write again while a transfer is pending, the last values
written are the ones that arrive, and STATUS[1] stays 1 until they have. The compute side uses the
step limit and tolerance from the next PASS_START on, and the stall threshold as soon as it
arrives.

From the assertion of ``rst_n`` until the values sent after its release arrive, the compute side
uses the reset values (step limit 8, tolerance 0 and threshold 24). STATUS[1] is set together with
bit 0 and stays set until the values have arrived. With a slow ``hclk``, a pass can run and its
records can fill the hit FIFO in that time, so wait for STATUS[1] to read 0 before you send the
points and rays of a pass that needs the values.

Tile ports
----------

``ciu_tile`` is placed 16 times. Within a column the tiles form two chains, the broadcast chain
running north and the hit chain running south. The top's command register drives the ``bcast_in``
of the four row-0 tiles, and the hit collector takes the ``hit_out`` of the four row-0 tiles. Row 3
leaves ``bcast_out`` open and has ``hit_in_valid`` tied low.

=====================  =====  =====  ======  ==============================================
Port                   Dir    Width  Edge    Function
=====================  =====  =====  ======  ==============================================
``clk``                in     1      south   Compute clock
``rst_n``              in     1      south   Synchronous reset from the column's reset
                                             register, active low, registered once
                                             more in the tile
``stall``              in     1      south   Global stall, not registered in the tile
``bcast_in_valid``     in     1      south   A command is present
``bcast_in_kind``      in     3      south   Command kind
``bcast_in_data``      in     416    south   Command data
``bcast_out_valid``    out    1      north   Forwarded command present
``bcast_out_kind``     out    3      north   Forwarded command kind
``bcast_out_data``     out    416    north   Forwarded command data
``hit_in_valid``       in     1      north   A record from the tile above
``hit_in_data``        in     96     north   The record, as ``hit_data``
``hit_in_ready``       out    1      north   The tile can take a record from above
``hit_out_valid``      out    1      south   A record for the tile below or the collector
``hit_out_data``       out    96     south   The record, as ``hit_data``
``hit_out_ready``      in     1      south   The receiver can take the record
``scan_en``            in     1      west    Scan shift enable, also opens every clock gate
``scan_in``            in     4      west    Chain inputs
``scan_out``           out    4      west    Chain outputs
=====================  =====  =====  ======  ==============================================

Every port except ``clk``, ``stall`` and the scan ports is registered inside the tile. The
``bcast_out`` ports are driven straight from the operand register that captures ``bcast_in``, and
only ``bcast_out_valid`` passes a gate, which drops a RAY taken by this tile. A command therefore
moves one row per cycle. The tile registers ``rst_n`` once more, so it leaves reset one cycle after
its column's reset register, and the top's command register sends nothing to it before then.

The stall is one signal. The top holds it in five flops with one shared D input: the strip's
register and one column register for each tile column, which drives that column's ``stall`` pins.
The five have the same value after every clock edge, so a tile sees the stall on the same edge as
the top's command register does. The reset of each column comes from its own column register in the
same way. The
scan chains are inserted by the flow, so in the RTL ``scan_out`` is tied low and ``scan_in`` is
unused.

Broadcast bus
~~~~~~~~~~~~~

The broadcast bus has no ready. A command is present in every cycle in which ``bcast_in_valid`` is
high, and the tile registers it on the next edge at which ``stall`` is low. The top's command
register is held by the same stall, so a command is neither lost nor taken twice.

====  ===============  =================================================================
Kind  Command          Data layout
====  ===============  =================================================================
0     none             Ignored
1     RAY              [255:0] the ray word, [415:256] zero
2     PASS_START       [3:0] step limit, [19:4] tolerance, [415:20] zero
3     SEGMENT          [127:0] P0, [255:128] P1, [383:256] P2, [415:384] segment index
4     FIRST_SEGMENT    As SEGMENT, for a segment whose P0 starts a strand
5     PASS_END         Zero
6, 7  reserved         Ignored and forwarded
====  ===============  =================================================================

P0, P1 and P2 each have the layout of ``fill_point``. The tiles treat SEGMENT and FIRST_SEGMENT
alike, and the kind only tells them that all three points are new.

A tile takes a RAY into its lowest free context, and then forwards nothing in its place. A RAY that
finds no free context is forwarded north one cycle later, and so is every other command after the
tile has used it. A RAY carries ``bcast_in_valid`` in one column only, and the other commands in
all four. The dispatcher sends a RAY into a column only while it holds a credit for it, so a RAY
always finds a free context before it leaves row 3.

The commands of one column are delivered in order. All rays of a group reach their contexts before
the group's PASS_START, and segments follow at least S stall-free cycles apart. PASS_END follows the
last segment by at least S stall-free cycles. The tile retires its active contexts when PASS_END has
arrived and its pipeline has finished the last segment.

Hit bus
~~~~~~~

The hit bus uses valid/ready with the rules of the top's hit port, and each record has the layout
of ``hit_data``. A tile's hit arbiter chooses round-robin between its own pending records and
``hit_in``. It holds one record from the tile above at a time. The tile registers
``hit_out_ready``, so it offers a record at most every 2 cycles. The hit collector's ready to each
row-0 tile is registered too, so each column delivers at most one record every 2 cycles. The
arbiter, the hit chain and the records' pending flags are never held by the stall.

Resets
------

The two resets are independent. At power-up you must assert both, in either order, and hold them
low together for at least three ``hclk`` cycles, with both clocks running. Whenever you assert
``rst_n``, hold it low for at least two ``clk`` cycles and one ``hclk`` cycle, with both clocks
running.

``hclk`` may stop between accesses, and the compute side runs on. Configuration crosses to the
compute side only while ``hclk`` runs, so wait for STATUS[1] to read 0 before you stop it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - State
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - Batches, contexts, hit FIFO, rays and points received
     - Lost. Records of unfinished batches never come out
     - Unchanged, the compute side keeps running
   * - Point numbering and bank order
     - Restart at point 0 and bank 0
     - Unchanged
   * - Counters 0x020 to 0x034
     - Cleared to 0
     - Unchanged
   * - STEP_LIMIT, TOLERANCE, HIT_THRESHOLD
     - Keep their values, which are sent again after release
     - Return to their reset values, which are sent after release
   * - Access in progress
     - A counter read whose snapshot is not taken yet ends with ERROR
     - Abandoned

Ports while the logic behind them is in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. The compute side is in reset
from the assertion of ``rst_n`` until a few cycles after its release, while the release passes
through the reset synchronizer and the reset registers to the last tile.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - While the compute side is in reset
     - While ``hresetn`` is low
   * - ``ray_ready``, ``fill_ready``
     - Low
     - Unaffected
   * - ``ray_valid``, ``ray_data``, ``fill_valid``, ``fill_point``, ``fill_strand_start``
     - Ignored
     - Unaffected
   * - ``hit_valid``
     - Low
     - Unaffected
   * - ``hit_data``, ``hit_ready``
     - No record is offered, ``hit_ready`` is ignored
     - Unaffected
   * - ``hreadyout``, ``hresp``
     - The slave runs, and a counter read ends with ERROR
     - ``hreadyout`` high, ``hresp`` low
   * - ``hrdata``
     - As usual for the registers it can answer
     - Carries no data
   * - AHB-Lite inputs
     - Accepted as usual
     - Ignored
   * - Tile ``bcast_out_valid``, ``hit_out_valid``, ``hit_in_ready``
     - Low
     - Unaffected

``ray_ready`` and ``fill_ready`` rise two cycles after the release has passed the reset
synchronizer, and a transfer in the first cycle in which they are high is accepted. The tiles leave
reset one cycle later, before the command register can send them a command. After ``hresetn`` is
released, a transfer whose address phase falls in the first ``hclk`` cycle is accepted. While the
compute side is in reset, STATUS reads with bit 0 set, and CONTEXTS and the configuration registers
can be read and written. A write made then is sent to the compute side after its release.

A counter read takes its snapshot in the ``clk`` domain a few cycles after the access starts. If
the compute reset starts before the snapshot is taken, the read ends with ERROR. If it starts later,
the read may still end with OKAY and the value from before the reset. The slave sees a compute reset
two ``hclk`` edges after it starts, and a counter read that begins after that ends with ERROR until
the compute side has left reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Hit records from 16 tiles
     - Order free. Each tile merges its own records with those from above round-robin, and the
       collector takes the four columns round-robin. Every record arrives exactly once.
   * - A ray and a segment or pass command for the command register
     - The segment or pass command takes the register, and the ray waits for the next cycle that
       carries none. A ray is never lost. Rays of a later group wait for the earlier group's
       PASS_START.
   * - Fill writer and sequencer on the segment buffer
     - Never the same bank. A bank is handed back to the fill writer only after the command
       register has captured its last word, and ``fill_ready`` stays low while no bank is free.
   * - The two stall sources
     - The stall is their OR, and neither takes precedence.
   * - An AHB access during a compute reset
     - Configuration registers, CONTEXTS and STATUS answer as usual. A counter read ends with
       ERROR.
   * - A counter read and a compute reset
     - ERROR when the reset starts before the snapshot is taken, otherwise OKAY with the value
       from before the reset.
   * - A counter read and a change of that counter
     - The read returns the value of one cycle within the access, old or new.
   * - Configuration written in mid-batch
     - The running pass keeps the step limit and tolerance its PASS_START carried. The first
       PASS_START sent after the values have arrived uses them. When they arrive within a few
       cycles of a PASS_START, either that pass or the next is the first to use them, so wait for
       STATUS[1] to read 0 before the pass that needs them.
   * - Two configuration writes close together
     - The last value written reaches the compute side, and STATUS[1] reads 1 until it has.
   * - ``hresetn`` during a configuration transfer
     - The reset values are sent after release and are the ones the compute side ends with.
   * - ``rst_n`` during a configuration transfer
     - The values that read back are sent after release and are the ones the compute side ends
       with.
   * - A pass or the hit FIFO after ``rst_n``, and the values sent after its release
     - Until the values arrive, the pass and the stall use the reset values (see Configuration).
