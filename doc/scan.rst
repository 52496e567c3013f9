Scan chains and shift phases
============================

Every register of Kenitra-NSE outside the synchronizers and the test clock controller
is an ASAP7 ``SDFH`` scan flop. The flow swaps the synthesized ``DFFHQN`` flops for
``SDFH`` flops of the same drive and threshold, and then stitches them by location on
the placed database (``flow/scripts/scan_stitch.tcl``). ``SDFH`` has only an inverted
output, so each flop inverts the bit it passes on and a chain of odd length inverts
the whole pattern. This document gives the phase and chain map that the tile owner
needs, explains how the chains are ordered, and records what the shift simulation
checks.

Phases
------

In shift, ``nse_test_ctrl`` splits each 10 ns frame of four ``test_clk`` edges into
four phases. Frame ``f`` is made of edges 4f + 1 to 4f + 4, and phase ``g`` passes
edge 4f + 1 + g. Each lane and each register group of the top takes exactly one
phase, on both of its clock trees.

========================  ===============================================  =====  ==========
Instance                  Clock muxes of ``u_test_ctrl`` in test mode      Phase  Edge
========================  ===============================================  =====  ==========
``u_lane0``               ``u_lane_clk_mux0``, ``u_lane_ring_mux0``        3      4f + 4
``u_lane1``               ``u_lane_clk_mux1``, ``u_lane_ring_mux1``        2      4f + 3
``u_lane2``               ``u_lane_clk_mux2``, ``u_lane_ring_mux2``        1      4f + 2
``u_lane3``               ``u_lane_clk_mux3``, ``u_lane_ring_mux3``        0      4f + 1
Top register group ``g``  ``u_group_clk_mux<g>``, ``u_group_ring_mux<g>``  g      4f + 1 + g
========================  ===============================================  =====  ==========

A chain always steps from a later phase to an earlier or the same one. Within a frame
the register that takes a bit is then clocked before, or on the same edge as, the
register that gives it, so every register moves exactly one place a frame. A chain
run the other way would let one register take its neighbour's new value in the same
frame and lose a bit, which static timing cannot see. The shift simulation catches it
as a chain one flop short.

Partition chains
----------------

Each partition has 8 chains from ``scan_in[i]`` to ``scan_out[i]``. Their lengths
differ by at most one flop. The scan pins sit together in the north-west and
north-east corners, so we cut the partition into 8 horizontal bands of equal flop
count and give the southern band to chain 0 and the northern band to chain 7, in the
order of the pins. Each band is walked in vertical strokes from west to east, the
first stroke from north to south. The stroke width comes from the area per flop in
the band, about 2 um.

The flops on the ``clk`` and ``ring_clk`` trees may share a chain, because in shift
both ports carry the one phase clock. The ``ring_clk`` flops of a band go together at
whichever end of the chain gives the shorter wire, and then the ``clk`` flop nearest
each scan pin moves to that end, so that every chain starts and ends on ``clk``. In
function the scan ports are timed against ``clk``, and a ``ring_clk`` flop at a chain
end put its port path under the bound between the two clocks, which left no room for
the hold buffers of shift and capture (first whole sign-off of the partition, -76 ps).
Synchronizer flops are plain ``DFFHQN`` flops and sit in no chain, so no chain ends on
a synchronizer's first stage.

The table was made by ``make lane-stitch`` on the partition placement whose database
has a sha256 starting ``71fa135a73c1``. It holds 3,643 scan flops, and the Manhattan
distance between neighbouring flops adds up to 600 to 804 um a chain. The blocks of each
chain are listed in the order the chain first reaches them, with their flop counts.

=====  =====  =======  ===========================  ====================================================
Chain  Flops  Inverts  Clock trees in order         Blocks in order
=====  =====  =======  ===========================  ====================================================
0      456    no       clk 456                      u_rob.u_output 339, u_decode.u_window 19,
                                                    u_decode.u_skid 97, nse_lane 1
1      456    no       clk 456                      u_rob.u_output 285, u_decode.u_window 50,
                                                    u_decode.u_skid 34, u_decode.u_extract 25,
                                                    u_decode.u_base 43, u_decode.u_queue 19
2      456    no       clk 456                      u_rob.u_output 112, u_decode.u_window 124,
                                                    u_decode.u_extract 39, u_decode.u_base 53,
                                                    u_decode.u_queue 99, u_rob.u_issue 29
3      455    yes      clk 455                      u_rob.u_ready1 89, u_rob.u_output 4, nse_lane 9,
                                                    u_decode.u_window 70, u_rob.u_head 4,
                                                    u_decode.u_extract 45, u_decode.u_base 66,
                                                    u_decode.u_queue 115, u_rob.u_issue 53
4      455    yes      clk 1, ring_clk 13, clk 441  u_regs.g_count 66, u_regs.u_snap 50,
                                                    u_rob.u_ready1 49, nse_lane 4, u_rob.u_issue 47,
                                                    u_rob.u_head 7, u_decode.u_window 27,
                                                    u_rob.u_output 7, u_decode.u_extract 28,
                                                    u_decode.u_base 37, u_decode.u_queue 133
5      455    yes      clk 1, ring_clk 71, clk 383  u_regs.g_count 82, u_regs.u_snap 118, nse_lane 24,
                                                    u_rob.u_ready0 44, u_rob.u_head 4, u_rob.u_issue 25,
                                                    u_decode.u_window 16, u_decode.u_queue 136,
                                                    u_decode.u_desc_fifo 6
6      455    yes      clk 1, ring_clk 88, clk 366  u_regs.u_snap 78, nse_lane 55, u_regs.g_count 40,
                                                    u_rob.u_ready0 50, u_rob.u_issue 7,
                                                    u_decode.u_desc_fifo 105, u_decode.u_extract 13,
                                                    u_decode.u_base 18, u_decode.u_window 37,
                                                    u_decode.u_queue 52
7      455    yes      clk 1, ring_clk 42, clk 412  nse_lane 188, u_regs.u_snap 14, u_regs.g_count 8,
                                                    u_rob.u_ready0 44, u_rob.u_issue 28,
                                                    u_decode.u_queue 7, u_decode.u_window 28,
                                                    u_decode.u_extract 11, u_decode.u_base 6,
                                                    u_decode.u_desc_fifo 121
=====  =====  =======  ===========================  ====================================================

In this table ``nse_lane`` stands for the registers at the partition's own level
(port and reset registers), and ``u_regs.g_count`` for the four lane counters
(``TUPLES``, ``ROWS``, ``MISSES`` and ``ERRORS``) together.

Top chains
----------

Top chain ``i`` runs from ``scan_in[i]`` through chain ``i`` of ``u_lane0``,
``u_lane1``, ``u_lane2`` and ``u_lane3`` to ``scan_out[i]``. The top's own segment
``i`` holds flops of register group ``i mod 4`` and sits after lane ``3 - (i mod 4)``,
the lane on the same phase. The stitch finds the group of each top flop by tracing its
clock back through buffers and clock gates to the group muxes of ``u_test_ctrl``. The
flops of one group are split at their median x into two segments of equal count
(chains ``g`` and ``g + 4``), and each segment is walked in vertical strokes starting
at the end nearer the lane's ``scan_out`` pin.

The two segments of a phase differ by one flop at most, but the four groups are not
of equal size, so the top chains differ by up to 51 flops (2%). Equal top chains
would need flops moved between register groups in the RTL.

The table was made by ``make top-stitch`` on the top's placement on the 25 um band
(run ``runs/top_route_trial_2.rst``), with the partition map above. The segment sizes
hold for any placement of the same netlist, and only the order inside a segment
changes.

=====  =====  =======  ==========================================================================
Chain  Flops  Inverts  Segments in order (phase, flops)
=====  =====  =======  ==========================================================================
0      2398   no       u_lane0 (3) 456, u_lane1 (2) 456, u_lane2 (1) 456, u_lane3 (0) 456, top (0) 574
1      2373   yes      u_lane0 (3) 456, u_lane1 (2) 456, u_lane2 (1) 456, top (1) 549, u_lane3 (0) 456
2      2352   no       u_lane0 (3) 456, u_lane1 (2) 456, top (2) 528, u_lane2 (1) 456, u_lane3 (0) 456
3      2385   yes      u_lane0 (3) 455, top (3) 565, u_lane1 (2) 455, u_lane2 (1) 455, u_lane3 (0) 455
4      2394   no       u_lane0 (3) 455, u_lane1 (2) 455, u_lane2 (1) 455, u_lane3 (0) 455, top (0) 574
5      2368   no       u_lane0 (3) 455, u_lane1 (2) 455, u_lane2 (1) 455, top (1) 548, u_lane3 (0) 455
6      2347   yes      u_lane0 (3) 455, u_lane1 (2) 455, top (2) 527, u_lane2 (1) 455, u_lane3 (0) 455
7      2384   no       u_lane0 (3) 455, top (3) 564, u_lane1 (2) 455, u_lane2 (1) 455, u_lane3 (0) 455
=====  =====  =======  ==========================================================================

Flops on each edge
------------------

No ``test_clk`` edge may clock more than 30% of the scan flops. Counted from the
top's chain map of the same run, the busiest edge clocks 25.2%.

=====  ======  =================  ===============  =====  =====
Phase  Edge    Lane               Top group        Total  Share
=====  ======  =================  ===============  =====  =====
0      4f + 1  ``u_lane3`` 3,643  group 0, 1,148   4,791  25.2%
1      4f + 2  ``u_lane2`` 3,643  group 1, 1,097   4,740  24.9%
2      4f + 3  ``u_lane1`` 3,643  group 2, 1,055   4,698  24.7%
3      4f + 4  ``u_lane0`` 3,643  group 3, 1,129   4,772  25.1%
=====  ======  =================  ===============  =====  =====

Of the 19,001 scan flops, each lane holds 19.2%. A phase would reach the limit only
if its top group grew past about 2,450 flops with the others unchanged.

Chain map files
---------------

The stitch writes ``build/<level>/scan_chains.txt`` beside the stitched database
``5_3_stitch.odb`` and its netlist ``5_3_stitch.v``. Each line gives the chain, the
position from the ``scan_in`` end (0 first), the flop's instance name, its clock tree
(``clk`` or ``ring_clk``) and its phase. The partition's map has ``-`` as the phase,
since the phase belongs to the lane instance. The top's map lists every flop of each
whole chain, the lanes' flops under ``u_lane<k>.``, and gives every flop its phase.
``scripts/scan_flush/chain_report.py`` prints the tables above from a map.

Shift simulation
----------------

``make scan-flush-lane`` and ``make scan-flush-top`` run the shift bench
(``scripts/scan_flush/``) in Verilator on a level's netlist, with cell models that
Yosys builds from the ASAP7 Liberty functions, a clock gate model of our own (the
Liberty gives the gate as a state table only) and the project's SRAM models. The
netlists are the stitched ones until ``SCAN_FLUSH_LANE_NETLIST`` and
``SCAN_FLUSH_TOP_NETLIST`` name the final ones. Any mismatch fails the target.

At the partition, ``scan_en`` is held at 1 and one shift clock drives both clock
ports. At the top, the bench starts test mode as the specification says: ``test_clk``
runs six cycles with ``test_mode`` low, stops low, ``test_mode`` rises and
``test_clk`` restarts 12 ns later. It then checks in every frame that each lane port
and group mux pulses on exactly the edges of its phase (shift), all on the first edge
(capture) or never (closed), and checks the 30% limit from the chain map.

Both levels then run the same checks.

* A flush with a random pattern, from which the delay and inversion between
  ``scan_in`` and ``scan_out`` give each chain's length and polarity. Both must
  match the chain map.
* A load of a random pattern, after which every flop's state is read and compared
  with the map's position, and an unload that compares every bit.
* Captures between loads. The state after a load is checked flop by flop, the value
  that each flop must capture is read from its ``D`` pin, and the captured state is
  checked, then unloaded and compared bit by bit. At the top, the ``scan_en`` fall
  and rise are moved through all four ``test_clk`` cycles of the frame, each change
  timed 1 ns after its edge, and the bench expects the frame sequence that the
  specification's tester rule gives (last load frame, closed, capture, closed).

Results
-------

The first runs used the partition placement ``add1a337275a`` and the top's
scan-swapped database ``834fc9a25b69`` of an earlier session, before the top was
stitched on a placed database.

===========================================================  ====================
Run                                                          Result
===========================================================  ====================
``make scan-flush-lane`` on the stitched partition           48 passed, 0 failed
Top bench on the stitched top and partition netlists         157 passed, 0 failed
Partition copy with flops 100 and 101 of chain 3 exchanged   47 passed, 1 failed
Partition copy with flop 200 of chain 5 bypassed             43 passed, 5 failed
===========================================================  ====================

The exchanged pair keeps the chain's length and polarity, so the flush passes and the
flop-by-flop state check after the load finds the two flops (2 of 455 wrong). The
bypassed flop shortens chain 5 to 454 flops with the opposite polarity, which the
flush reports. The partition run takes under 2 minutes, most of it in the Verilator
build. The top run takes 13 minutes, of which the simulation is about 200 s.

On the routed partition of ``runs/lane_route_signoff_2.rst``, ``make scan-flush-lane
SCAN_FLUSH_LANE_NETLIST=build/nse_lane/9_final.v`` ran on the final netlist (sha256
starting ``589781834434``) with the chain map above: 48 passed, 0 failed, every
chain's length and polarity as in the map. ``make scan-flush-top`` then ran the top's
netlist stitched on its placement on the 25 um band (sha256 starting
``e54d3fbde05c``) with that final partition netlist in each lane: 157 passed,
0 failed, including the captures with ``scan_en`` moved through every cycle of the
frame and the edge limit (at most 25.2% of the 19,001 scan flops on one edge). The top
has no final netlist yet.
