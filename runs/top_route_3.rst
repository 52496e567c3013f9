Top routed: placement for the band, clock trees and global route
================================================================

This run took the top through global routing with almost no overflow for the first
time, on the views of the routed partition (:doc:`lane_route_signoff_2`), with
``make top-final nse_lane_VIEWS_TARGET=lane-final-views`` at 8 threads. Its
detailed route did not converge, so there is no GDS or sign-off run of the top yet.

Cause of the overflow
---------------------

A count of the nets crossing each vertical cut of the placed top, traced back through
buffers and inverters to their source, showed where :doc:`top_route_trial_2` lost
its tracks. At the middle of the band (x = 146 um) 1,732 nets crossed. 512 of
them are the bank output buses and 128 the fill words, which every cut must carry,
but 256 came from inverters between the return registers and the lane pins. The
registers had moved into the lane boxes after global placement, and their output
inverters had stayed where the placer left them, 40 um away::

    590 macro:fakeram_256x64
    256 u_xbar.g_return[*].u_return.gret_value[*]
    128 u_xbar.g_fill_slice[*].u_fill_slice.write_data[*]
     52 u_xbar.g_window[*].u_window.entry_bank[*]

The rest of the overflow sat over lane 2's box, which lies in the middle of the band
where global placement had also put the allocator and the request windows.

Fixes
-----

* Every inverter or buffer whose loads are all lane pins now follows its return
  register into the box (144 a lane).
* After the move, a second timing-driven global placement spreads the rest of the
  band again from where it stands, with the return logic held in its boxes.

Both were judged at global route before the trees (10 rounds, the stage's layer
adjustments, scratch folders):

==========================================  ==========  ==========  ============
Placement                                   Overflow    Wire (um)   Setup, place
==========================================  ==========  ==========  ============
:doc:`top_route_trial_2`                    2,085       \-          +72.9 ps
Output inverters follow their registers     376         597,310     +72.9 ps
And the second placement pass               10          533,647     +55.9 ps
==========================================  ==========  ==========  ============

The count at the middle cut fell to 1,338.

Clock trees
-----------

The tree stage was not changed. It read::

    slow setup WNS -3.4 ps, TNS -4.3 ps
    fast hold WNS 3.7 ps, TNS 0.0 ps
    hold buffers 1276, 127.9 um2, 3.04% of 4212.4 um2 cell area (limit 10%)

On the placement estimate the four group trees already had 154, 49, 95 and 91 ps of
skew at SS, because each phase group holds registers from every part of the band.

Global route
------------

The first route after the trees left overflow 41 after 10 rounds (M4 23, M6 17),
against 4,121 in :doc:`top_route_trial_2`. On its estimate the timing was far off::

    slow setup WNS -266.8 ps, TNS -63618.9 ps
    fast hold WNS -61.9 ps, TNS -1038.8 ps

The repair that follows in the stage reroutes every net it touches. Here
``repair_design`` ran 25 minutes without a line of progress. A stack sample showed
every inserted buffer calling the maze router again (``RepairDesign::makeRepeater``,
``EstimateParasitics::ensureWireParasitic``, ``GlobalRouter::updateDirtyRoutes``,
``FastRouteCore::mazeRouteMSMD``), so the stage was stopped.

The worst path of that estimate (``u_xbar.u_fill_ctrl.pair[2]`` to
``u_xbar.g_window[4].u_window.bank_request[5]``) had both causes of the gap. Its
launch register sat at 566 ps of clock latency and its capture register at 379 ps,
187 ps apart within one clock, and its data wires carried 1.5 to 2 times the load
of the placement estimate (+150 ps of data delay).

The stage now repairs on the placement estimate with the signal wire RC scaled by
``GRT_WIRE_SCALE`` = 1.5, then routes the whole design again. The repair met setup
on that estimate (1,053 endpoints, 339 Vt swaps, 110 upsizes, 135 buffers) in
minutes. The second route left overflow 32, and on its estimate::

    slow setup WNS -157.4 ps, TNS -34294.7 ps
    slow hold WNS -82.3 ps, TNS -1222.6 ps
    fast hold WNS -107.5 ps, TNS -4200.7 ps
    max slew violations 27

The group trees' skew on the routed estimate explains most of it::

    tree                   corner   regs     mean      min      max   skew
    group_clk_mux0         slow     1086    486.5    397.6    705.3  307.6
    group_clk_mux1         slow      990    441.2    419.2    473.5   54.3
    group_clk_mux2         slow     1025    452.8    392.8    502.5  109.7
    group_clk_mux3         slow     1098    457.8    398.9    638.6  239.8

.. image:: pictures/top_grt_congestion_3.png
   :width: 600

Two trial trees in scratch folders did not help. Without ``repair_clock_nets`` the
insertion rose from 437 to 579 ps and group 0 kept 141 ps of skew. With the repair
moved ahead of the tree build, 880 tree pins went over the 55 ps slew target.

Detailed route
--------------

Detailed routing ran at 8 threads and 19 GB. Its first pass left mostly M2
violations, and the count fell slowly after that::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    EOL                  0   1710      0    569      0    379      0     71      0     18
    Metal Spacing      215    864      0   1202      0    484      0     97      0    391
    Short                0   3839    196   1113     27    933     21    221      9    267
    eolKeepOut           0   7611      0   1862      0   1928      0    361      0    106

===========  ==========  ===========
Iteration    Minutes     Violations
===========  ==========  ===========
0            18          31,534
1            23          13,159
2            19          12,699
3            49          7,873
4            40          6,693
===========  ==========  ===========

The router was still running when the session ended, so no routed database was
written.
The placement explains the plateau. Counted in 10 um squares, the band averages 25%
cell area, but a few squares near the lane pins hold far more::

    square (um)   cell area   pins   return cells
    150,120       71.5%       2444   105
    80,120        65.3%       2135   116
    150,130       63.3%       3135    16
    240,120       52.6%       1212   126

These are lane 2's and lane 1's return boxes and the allocator beside lane 2's box.
The return cells are moved into their boxes without being legalized, the second
placement pass packs the allocator and windows around them, and legalization then
crowds the squares nearest the lane pins (31 pins per um2 at 150,130).

Wider return boxes
------------------

A trial in a scratch folder placed the same netlist with each return box 10 um
wider than the lane's return pins on each side instead of 3 um (lane 2's box 40.6 um
wide instead of 26.6 um), and judged it like the placements above:

=====================================  ==============  ==============
Figure                                 3 um (this run) 10 um
=====================================  ==============  ==============
Fullest 10 um square, cell area        71.5%           56.1%
Most pins in a 10 um square            3,135           2,648
Setup at placement, SS                 +55.9 ps        +66.7 ps
Global route before the trees          10              21
Wire length (um)                       533,647         531,376
=====================================  ==============  ==============

The flow now takes ``RETURN_BOX_SIDE`` = 10 and keeps every box inside the core (lane
0's box reached 1.5 um past the core edge in the trial, which detailed placement
had absorbed). The top was rebuilt on it from the floorplan with the flow of commit b29068a (flow
estimates, SS unless marked)::

    placement (ideal clocks)   setup WNS +74.1 ps, slew violations 0
    after the trees            setup WNS +2.8 ps, FF hold WNS +10.3 ps
                               hold buffers 1115, 2.68% of cell area
    group tree skew            121.4, 53.2, 91.4 and 115.2 ps

    global route, before repair   overflow 41 after 10 rounds
                               setup WNS -270.2 ps, FF hold WNS -73.5 ps

    after repair and a second route   overflow 39
                               setup WNS -203.4 ps, FF hold WNS -153.0 ps

The group trees keep their skew, and the global route loses more setup and hold
than on the 3 um boxes (-157.4 and -107.5 ps). The wider boxes relieve the
crowding that stalled the router, but the timing of the top waits on the group
trees. The detailed route was not run on this placement in this session.

Legalizing the return cells before the second placement pass was also tried and
made the crowding worse (72.1% in the fullest square, setup +5.1 ps), and a global
cell padding of one site changed nothing in the placement.

Decision
--------

Detailed routing starts only from a global route close to timing. This run went on
with -157 ps, with the gate (``ROUTE_MIN_SETUP_PS``) at 200 ps, so that the top could
reach a routed layout and a whole sign-off run in which every miss is listed. It did
not, because the router stalled in the crowded squares. The next round works, in
order, on the local density of the return boxes and the allocator, on the group
trees (registers assigned to the phase groups by place instead of by module would
give four compact trees, and the tree nets can be routed ahead of the signals),
and then on a global route within 30 ps, which puts the gate back to 30 ps.
