Top on the 25 um band: placement, clock trees and global route
==============================================================

The top was rebuilt from synthesis on the floorplan and placement plan that
:doc:`top_band` chose, with the views of the routed partition
(:doc:`lane_route_signoff_2`), through ``make top-grt
nse_lane_VIEWS_TARGET=lane-final-views`` (flow commit 17044a0 for the tree and route
stages). It reached global routing, which left overflow, so no detailed routing
started.

Placement
---------

======================================  =========================================
Figure (SS, ideal clocks)               Value
======================================  =========================================
Die                                     292.032 x 189.0 um (1.55:1), band 24.96 um
Setup WNS at placement                  +72.9 ps (+17.2 ps on the 17 um band)
Cells                                   34,016, 4,188 um2, 25.4% of the free core
Return logic moved into the lane boxes  859 to 994 cells a lane
Chains                                  2,347 to 2,398 flops, as before
======================================  =========================================

Clock trees
-----------

With the lane clock muxes fixed beside the lane pins, the first tree balance did not
settle: the lane pins were brought up to a moving latest pin by whole buffers of
31 ps, leapfrogged each other and took 16 rounds to reach 348 ps with no end in
sight. The balance now gives each lane pin its whole buffers toward the latest pin
once, which settled in four rounds with 52 buffers::

    Tree balance round 3: lane clk pins 171.6 184.7 159.5 178.0, lane registers 416.1;
      clk groups 432.4 402.3 417.4 411.0; ring lane registers 442.3,
      ring groups 450.8 428.7 444.5 443.3 (ps at SS, buffer step 31.4)

The insertion to the lane registers fell from about 565 ps to 416 ps at SS. After
repair the stage read::

    slow setup WNS -6.1 ps, TNS -23.4 ps
    slow hold WNS 23.4 ps, TNS 0.0 ps
    fast hold WNS -17.1 ps, TNS -64.5 ps
    max slew violations 59
    hold buffers 1164, 118.3 um2, 2.81% of 4204.9 um2 cell area (limit 10%)

In shift and capture, where one phase clock feeds both ports of a lane through two
muxes, ``make top-cts-modes`` (one session a mode and corner on this tree) gives the
two ports of every lane within 0.4 ps at SS and FF, against the 30 ps that the
partition's SDC allows::

    shift at slow (ps, rising edge, midway between early and late)
    lane     clock               clk   ring_clk difference
    u_lane0  shift_ph3         253.6      254.0        0.4
    u_lane1  shift_ph2         300.1      300.1       -0.0
    u_lane2  shift_ph1         290.9      290.9       -0.0
    u_lane3  shift_ph0         324.0      324.0       -0.0

The worst setup path is ``desc3_data[11]`` into ``u_desc_slice3`` and the worst hold
path ``desc3_valid`` into the same slice. Group trees 0 and 3 have 109 and 120 ps of
skew at SS, the others under 45 ps.

Global route
------------

With the layer adjustments of :doc:`top_band`, the router still had overflow after
29 rounds (70 minutes), then dropped a clock net's non-default rule
(``GRT-0273``) and began its rounds again. The stage was stopped, and now ends after
10 rounds with the overflow it has::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              466678        193514           41.47%             5 /  0 / 527
    M3              592392        209851           35.42%             1 /  5 / 34
    M4              514733        197522           38.37%             7 /  0 / 1062
    M5              548994        123190           22.44%             1 /  2 / 19
    M6              524152        236544           45.13%             6 /  1 / 2466
    M7              498920         24407            4.89%             1 /  2 / 17
    Total          3145869        985028           31.31%            21 / 10 / 4125

Almost all of it is horizontal, between x = 120 and 180 um (4,104 of 4,121 in the
congestion report): the band under banks 3 and 4 and M6 over them, where the
allocator, the request windows, the fill logic and the middle of every bank bus meet.
The west and east ends of the band stay light. The trial of :doc:`top_band` reached
347 on a placement without the trees; the 1,216 tree, balance and hold buffers and
this synthesis take it back up. On the routed estimate the timing fell apart before
repair, because the detoured wires of the congested middle reach the clock nets too::

    slow setup WNS -301.0 ps, TNS -138223.5 ps
    slow hold WNS -211.6 ps, TNS -6825.7 ps
    max slew violations 731

The repair was stopped, and the route stage refuses an overflow over 500
(``ROUTE_MAX_OVERFLOW``), so no routed database, GDS or sign-off run of the top
exists yet.

.. image:: pictures/top_grt_congestion.png
   :width: 600

Routability-driven placement trial
----------------------------------

Two global routes on placements without the trees, each with the stage's layer
adjustments, 10 rounds and ``-allow_congestion``, in scratch folders: the flow's
placement of this run, and the same netlist placed with ``global_placement
-timing_driven -routability_driven`` and the same return boxes.

=============================  ==========  ==========  ==============  ============
Placement                      M4          M6          Total overflow  Setup, place
=============================  ==========  ==========  ==============  ============
This run's (timing-driven)     515         1,258       2,085           +72.9 ps
Routability-driven             406         1,121       1,756           +2.2 ps
=============================  ==========  ==========  ==============  ============

The routability-driven placer spread the middle of the band a little and gave back
70 ps of setup, but the overflow fell by only 16%. The trees then add about 2,000
(4,121 above), so neither placement can reach detailed routing. Spreading alone does
not cure it: the middle of the band carries the bank buses' busiest cut and holds
the allocator and windows that every lane's requests reach.

A third trial put a placement blockage at 25% density over the band between x = 110
and 190 um before global placement. Its legal placement failed ``check_placement``
(``DPL-0004``, 161 cells, the taps and the fixed lane muxes under the blockage among
them), so it was not routed; a soft blockage or cell padding is the way to try it
again.

What follows
------------

The next round works on the middle of the band: the request windows and the
allocator take more area there (cell padding or a partial blockage in the band under
banks 3 and 4), the band's M6 straps leave room for signal tracks where the buses
cross, and the hold buffers of the ports move out of the middle. Each idea is judged
at global route after the trees, then detailed routing and the top's whole sign-off
follow.
