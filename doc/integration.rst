Integration notes
=================

These notes are for the tile owner who places Kenitra-NSE beside the tile's stream
buffer, apply unit and dispatcher. They say what the block needs from the tile and
what the hand-off holds. The ports and registers themselves are in :doc:`interface`.

Placement in the tile
---------------------

The block is a rectangle of 292.0 x 189.0 um (1.55:1). The stream and tuple pins are on
the south edge, facing the stream buffer and the apply unit, with each lane's pins
directly below that lane. The descriptor and fill pins are on the north edge, toward
the dispatcher across the tile, and ``clk`` and ``rst_n`` sit at the centre of that
edge. The ring and test pins are on the west edge. Signals use M2 to M7. M8 and M9
carry only VDD and VSS, and the block expects the tile's bumps on a 50 um checkerboard
over it, VDD and VSS alternating.

The port budgets are the specification's: 450 ps on the stream inputs, 500 ps on the
tuple outputs, 550 ps on the descriptor and fill ports, and 4 ns on the ring ports and
on the scan ports in shift. Each counts from the mean clock arrival at the block's
port registers.

Clocks and resets
-----------------

``clk`` (1.0 GHz), ``ring_clk`` (100 MHz) and ``test_clk`` (400 MHz) are independent.
The block builds its own trees from the pins. Both resets are asserted asynchronously
and released inside the block through synchronizers, and each must stay low for at
least 100 ns with both clocks running. The tile may reset the ring and the core
separately.

Host sequence
-------------

A pass over one window goes as follows.

1. Write ``WIN_BASE`` over the ring. This also clears the fill pointer.
2. Wait 3 ``ring_clk`` cycles after the packet's last byte, then send up to 1,024 fill
   beats of two values each, in offset order.
3. Send each lane's descriptors and neighbor streams. Pad the last word of a block and
   set descriptor bit 63 on its last row.
4. Take the tuples. Before the next window, wait until every lane's ``STATUS`` reads
   idle.

Test
----

In test mode each lane runs on one of four phases of ``test_clk``, and the top's
register groups are spread over the same phases. The phase and chain map is in
:doc:`scan`. The tester starts test mode by the rule in the specification (counter
cleared with ``test_mode`` low, ``test_clk`` stopped while ``test_mode`` rises) and
changes ``scan_en`` and ``scan_in`` within the stated windows of the 10 ns frame.

Hand-off views
--------------

The hand-off holds, for the partition and the top, the GDS, the LEF abstract, Liberty
views at the slow, typical and fast corners, the final netlist, the SPEF and the SDC
of each mode. The views are built by ``make`` from this repository. The partition
is routed, and its GDS, abstract and three Liberty views come from the routed and
extracted layout (``make lane-final lane-final-views``). The top is not routed yet,
so its layout views are not part of the hand-off yet.

Figures that rest on the SRAM macros' typical-only Liberty views (the banks and the
ROB register files) are estimates.
