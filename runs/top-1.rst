Top run 1: first floorplan and placement
=======================================

This run took the top RTL through ``make place-top picture`` on the tile of
tile run 3. It is the first run of the top floorplan on real sizes.

Floorplan
---------

The die follows from the tile's outline, the 6 um channels, the 4 um margins,
the strip of 43.2 um and the routing band of 10.8 um above it::

    top_floorplan: tile 167.616 x 119.340 um
    top_floorplan: die 696.816 x 557.550 um, ratio 1.250
    top_floorplan: channels [6.036, 6.048] um

The plan's die of about 450 x 360 um assumed a tile of 106 x 76 um. The four
SRAMs stand unturned at the centre of the south edge. The script pairs them
into banks by their common address net and mirrors the west SRAM of each bank
(MY), so that both pin edges face the 10.4 um channel between them::

    top_floorplan: u_segment_buffer/gen_sram\[0\].u_sram/u_memory at 303.696 4.032 MY
    top_floorplan: u_segment_buffer/gen_sram\[1\].u_sram/u_memory at 330.784 4.032 R0
    top_floorplan: u_segment_buffer/gen_sram\[2\].u_sram/u_memory at 349.664 4.032 MY
    top_floorplan: u_segment_buffer/gen_sram\[3\].u_sram/u_memory at 376.752 4.032 R0

The strip is far longer than the top's cells and SRAMs need at 52%. Soft
placement blockages therefore cover both of its ends, the routing band, the
channels and the margins, and leave this placeable part::

    top_floorplan: 3488.9 um2 of cells with scan flops, 2809.0 um2 of SRAM
    top_floorplan: placeable strip 200.466 to 496.350 um, 12782.2 um2

Placement
---------

=================  ===========  ===========  ==========  ===========
stage              WNS (ns)     TNS (ns)     cells       utilization
=================  ===========  ===========  ==========  ===========
global placement   -0.585       -53.1        22,047      50.8%
detailed           -0.104       -1.2         22,090      50.8%
=================  ===========  ===========  ==========  ===========

Repair used SLVT on 1.5% of the cells. The units came out where the plan puts
them, without region constraints (centres in um, the SRAM row spans x = 303.7
to 393.5):

=====================  ======  ==========
unit                   cells   centre x
=====================  ======  ==========
``u_dispatcher``       2,600   277.6
``u_command_register`` 1,351   284.5
``u_sequencer``        1,792   275.9
``u_fill_writer``      632     341.4
``u_hit_collector``    2,511   399.4
``u_hit_fifo``         8,407   437.0
=====================  ======  ==========

Every failing endpoint is a status counter in ``u_counter_cdc``. The worst,
-0.104 ns, starts at a sequencer flop and passes 16 cells of the sequencer's
send decision before 18 cells of a 32-bit increment. The next starts at the
``hit_ready`` port (-0.103 ns), whose input delay leaves 0.5 ns for the same
increment. Registering the count events before the counters would remove
both paths, since a status counter may lag by a cycle.

Not checked
-----------

The tile enters as its abstract and its Liberty from a placed tile with ideal
clocks, so tile arcs and the top's figures are estimates. No clock tree was
built and hold was not repaired. check_setup reports 64 unconstrained
endpoints, the ``scan_out`` ports fed by the tiles, whose scan outputs stay
tied low until scan is inserted.
