Top, fourth route: group trees with more levels
===============================================

:doc:`top_route_3` left the top at -157 to -203 ps of setup on its global route,
with 120 to 260 ps of skew inside the four register-group trees. This record covers
why the trees came out that way, the tree setting that the flow now uses, and the
whole pass of the top that followed on it.

Cause of the tree skew
----------------------

The tree builder clustered each group's 1,000 or so registers into 56 clusters of
at most 20 registers and 30 um, and then stopped its H-tree after two levels::

    [INFO CTS-0019]  Total number of sinks after clustering: 56.
    [INFO CTS-0025]     Width:  191.6420.
    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.
    [INFO CTS-0017]     Max level of the clock tree: 2.

Each second-level buffer then drove 14 or 15 cluster buffers spread along the
band. One of them (``clknet_2_1_0_u_desc_slice0.clk``) had a half-perimeter of
202 um and 564 um of route guides on the global route, and the leaf buffer at its
far end saw a 461 ps input slew and gave a 304 ps stage delay. The placement
estimate hid most of it, because it takes a Steiner tree on M5 while the global
route detoured.

Trials
------

Each trial rebuilt the tree stage from the same stitched database (the flow of
b29068a, return boxes 10 um wider than their pins) and then ran one global route
without repair, in scratch folders. Skew is at SS over each group's registers.

============================  =========  =================  =========  ========  ==================
Tree setting                  Tree, SS   Skew after tree    Global     FF hold   Skew on the
                              setup      (groups 0 to 3)    route WNS  (route)   global route
============================  =========  =================  =========  ========  ==================
Clusters of 20 and 30 um      +2.8 ps    121/53/91/115      -270.2     \-        142/57/127/261 [1]_
Clusters of 10 and 15 um      +8.1 ps    94/80/72/106       -192.6     -23.6     98/99/96/146
No clustering                 -0.0 ps    79/40/38/61        -202.1     -57.6     77/99/45/105
============================  =========  =================  =========  ========  ==================

.. [1] after the stage's repair and second route; the first route was not reported
   by group.

Clusters of 10 registers within 15 um give 106 to 110 cluster buffers a group and
three or four tree levels. The flow now uses them (``flow/top_back.mk``). Without
clustering the trees were tighter on the estimate but moved furthest on the route:
group 1's mean latency went from 419 to 494 ps.

What is left
------------

With the better trees every one of the twenty worst setup paths on the global route
is still in the allocator, from a bank or port arbiter to a request window or a
bank's request stage::

    u_xbar.g_bank_arbiter[4].u_arbiter.above[2]  (group 2, clock at 505 ps)
      -> u_xbar.g_window[0].u_window.entry_bank[61]  (group 3, clock at 393 ps)
    data 1029 ps, slack -192.6 ps

The launching and capturing registers sit on different group trees, whose means
spread by 49 ps on the route against 18 ps after the tree, and the windows sit
beside their lanes (x = 44 to 279 um) while the arbiters sit mid-band (x = 115 to
190 um), so the allocator's one-cycle loop crosses the band twice. Keeping the
allocator in one place, and balancing the group trees on the routed estimate, are
the next changes. They were not tried in this run.

The whole pass
--------------

The top was rebuilt from its global placement with ``make top-final
nse_lane_VIEWS_TARGET=lane-final-views`` at 8 threads, then the route, final and
GDS stages ran at 12 threads. Its tree and global-route stages read the views of a
partition build that carried the first trial of :doc:`lane_hold_trials`. That
build's views differ from the final partition's only in the north inputs' setup
and hold arcs and in the clock insertion (237.9 against 242.7 ps at SS), so the
top's trees are balanced 5 ps early against the final partition. The final and
GDS stages and every sign-off figure below use the final partition's views.

==========================================  =====================  ====================
Stage                                       Setup, SS              Hold, FF
==========================================  =====================  ====================
Placement                                   +51.0 ps               \-
Tree, before repair                         -14.4 ps               -72.8 ps
Tree, after repair (1,042 hold buffers)     -9.2 ps                +13.1 ps
Global route, before repair                 -223.7 ps              \-
Global route, after repair and a reroute    -122.4 ps              -70.7 ps
==========================================  =====================  ====================

The global route left 27 overflow before repair and 25 after it. The group trees
had 115/84/68/113 ps of skew at SS after the tree and 137/76/97/208 ps on the
global route. The worst setup paths are still the allocator's (``stage_word``,
``g_bank_arbiter[*].above``, ``g_window[*].entry_bank``), and the worst hold
paths run from the fill controller and the request stage into the bank slices
(``g_bank[6].u_slice.enable``, -70.7 ps).

Detailed route
--------------

The router ran at 12 threads and stopped after the nine passes (0 to 8) that
``ROUTE_END_ITER = 8`` allows, 3 hours 17 minutes in all. It converged steadily
but did not finish:

=====  ==========  =====  ==========
Pass   Violations  Pass   Violations
=====  ==========  =====  ==========
0      28,174      5      2,872
1      10,830      6      2,539
2      9,282       7      2,278
3      4,224       8      2,202
4      3,288
=====  ==========  =====  ==========

What is left is spread over M2 to M5::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0     79      0     37      0      4      0
    EOL                  0     99      0     55      0     45      0      8      0      2
    Metal Spacing        1     84      0     86      0     30      0     26      0     10
    Short                0    377     26    174      7    112      3     44      0     11
    eolKeepOut           0    384      0    183      0    265      0     42      0      7

The routed database was filled, extracted and streamed (``9_final``, 9_gds).

.. image:: pictures/top_route_4.png

Routed and extracted, in the flow's own report::

    kenitra_nse routed, extracted
    slow setup WNS -176.0 ps, TNS -31826.0 ps
    fast hold WNS -87.3 ps, TNS -1483.6 ps
    max slew violations 120
    hold buffers 1222, 123.1 um2, 2.88% of 4273.1 um2 cell area (limit 10%)

Group 3's tree reached 221 ps of skew at SS (570.8 ps at its latest register).

Sign-off
--------

``signoff run signoff/kenitra_nse.toml -j 10`` ran whole on this layout in 30
minutes, with the partition's final views and GDS::

    SIGNOFF FAIL kenitra_nse (not signed off): 18 passed; failed: equiv, rtl,
      crossings, routing, ir, drc, lvs, slack, clocks, electrical, record;
      open: levels; not applicable: frozen, antenna, rebuilt, faults

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
slack                       setup -176.0 ps at SS in func (587 endpoints, allocator);
                            hold -87.3 ps at FF in func, -90.9 ps in shift; capture
                            -1.30 ns setup and -474 ps hold at SS from the registered
                            scan enable
electrical                  120 pins over the slew limit at SS; 1,323 unbuffered ports
routing, lvs, drc           2,202 router violations; 60 shorts; 165 DRC markers in 9
                            rules, in the middle of the band
ir                          2.303% on VDD (func, 213.2 mW), 2.031% (shift, 158.5 mW,
                            ``-D workload=shift --only power,ir``); the share is 2.0%
clocks                      6 test-controller registers on ``test_clk`` with no tree;
                            one port register 52.7 ps off the mean; 10 clock pins at
                            143 ps slew at TT
crossings, equiv            32 crossings unlisted and 4,429 registers unequal, both
                            from the configuration (see below); six lane scan inputs
                            differ by design
record                      no row of the top in ``runs/signoff.csv`` yet
levels                      open, because the partition is open on its pending hold
==========================  ==========================================================

Bench, coverage, mutants, gate-level runs, size, structure, placement, macros,
grid, power, corners, parasitics, sdc, constrained, exceptions and goals passed.

Two misses came from the configuration and were fixed after the run, with
``--only crossings,equiv`` on the same layout. The layout's netlist names the
WIN_BASE word register after its output (``core_wdata``, the RTL's ``data_q``), so
its qualified crossing matched nothing. The scan enable pins hang on the test
controller's registered enable, not on the ``scan_en`` port, so equivalence needs
them held at 0 (``"*/SE" = 0`` under ``[[inserted]]``). After both, crossings
passed and equivalence was left with the six lane scan inputs::

    PASS  crossings    13 of 13 items passed, 75 s
    FAIL  equiv        5 of 6 items passed, 76 s
        fail macros: 6 of 1932 macro inputs differ from the synthesised netlist:
          u_lane3/scan_in[1], u_lane3/scan_in[5], u_lane2/scan_in[2], ...

Own checks
----------

Run one by one on the final layouts (``make flat-timing clock-skew
layout-figures xcheck-netlist scan-flush-lane lane-check``, and the top's shift
simulation through ``scripts/scan_flush/run.sh``, outside ``make own-checks``,
whose ``scan-flush-top`` prerequisite would have re-run the top's stages on the
final partition views). Flat timing read both levels' netlists and SPEFs from
their sign-off runs.

==================================  ====================================================
Check                               Result
==================================  ====================================================
Flat timing, func SS / FF           setup -176.0 ps, hold -66.7 / -87.3 ps (FAIL)
Flat timing, shift SS / FF          hold -80.9 / -118.6 ps (FAIL)
Flat timing, capture SS / FF        setup -1,427.9 ps, hold -474.3 / -261.0 ps (FAIL)
Clock skew (own, 30 ps between      pass; func skew over all registers 234.6 ps at SS
a lane's two clock ports)           and 171.7 ps at FF
Layout figures                      pass: utilization 61.1% (partition) and 77.4%
                                    (top), channels 6.05 um, outline 1.545:1, SLVT
                                    8.2%, hold buffers 2.36% of the cell area
Four-state simulation after reset   pass (``XCHECK PASS``, 200 cycles, final netlists
(Icarus)                            of both levels)
Shift simulation, partition         pass, 48 checks on the final netlist
Shift simulation, top               pass, 157 checks on the final netlists of both
                                    levels: chains of 2,347 to 2,398 flops, each
                                    flushed, loaded, captured three times and
                                    unloaded; busiest edge 25.2% of 19,001 scan flops
Floorplan check, partition          pass
==================================  ====================================================
