Both levels from a clean checkout: make signoff at 438509f
==========================================================

``make signoff`` ran on a fresh clone of commit 438509f in an empty folder, with an
empty ``build/``, at the flow's thread counts (8, and 12 for the top's detailed
route), while other work shared the machine. It rebuilt both levels from the RTL to
GDS, ran ``signoff`` at each level for the functional and the shift workload, and
then the project's own checks. This is the first pass of the flow as committed, not a
tuned run: the top's flow here is the one of :doc:`top_route_4`, before the tree
changes of :doc:`top_tree_trials`.

One fault of the target was fixed before the run (438509f): ``make own-checks`` ran
without ``nse_lane_VIEWS_TARGET=lane-final-views``, so in a clean folder it would
have built the partition's early views over the routed partition's, and the top's
stages would then have run again on them.

Partition
---------

==========================  ========  ==========================  ========
Stage                       Time      Stage                       Time
==========================  ========  ==========================  ========
Synthesis                   75 s      Tree (two steps)            183 s
Floorplan, grid, scan       31 s      Global route                462 s
Global placement            158 s     Detailed route              1,407 s
Placement, stitch           61 s      Flavour-swap ECO            89 s
Final, GDS                  74 s      Three timing views          102 s
==========================  ========  ==========================  ========

The partition came out identical to the working tree's build of :doc:`lane_hold_trials`:
its final netlist and its fast view are byte for byte the same, and so are its final
and ECO reports (setup +7.0 ps at SS after 16 flavour swaps).

Top
---

The top's stages read the routed partition's views, as they should; the first routed
pass (:doc:`top_route_4`) had read the views of a trial partition build up to its
global route.

=====================================  ==============  ==========================
Stage                                  Time            Result
=====================================  ==============  ==========================
Synthesis                              91 s
Floorplan, grid, scan                  40 s
Global placement                       397 s
Placement, stitch                      172 s           setup +74.1 ps (ideal clocks)
Tree and repair                        177 s           setup +8.1 ps, FF hold +12.1 ps,
                                                       1,023 hold buffers (2.44%)
Global route, repair, second route     978 s           setup -154.8 ps, TNS -9,604.8 ps,
                                                       FF hold -28.4 ps, overflow 45
=====================================  ==============  ==========================

The group trees had 98 to 129 ps of skew at SS on the global route (group means 427
to 473 ps), the cause that :doc:`top_tree_trials` found and changed.

Detailed route, at 12 threads, nine passes (``ROUTE_END_ITER = 8``):

=====  ==========  ========  =====  ==========  ========  =====  ==========  ========
Pass   Violations  Elapsed   Pass   Violations  Elapsed   Pass   Violations  Elapsed
=====  ==========  ========  =====  ==========  ========  =====  ==========  ========
0      28,026      19 min    3      4,587       32 min    6      2,371       21 min
1      11,269      19 min    4      3,285       28 min    7      2,127       18 min
2      9,656       15 min    5      2,803       25 min    8      1,921       24 min
=====  ==========  ========  =====  ==========  ========  =====  ==========  ========

The stage took 12,273 s (3 h 25 min) and left 1,921 violations, against 2,202 in
:doc:`top_route_4`; what is left is again spread over M2 to M6 (shorts 650, end-of-line
keep-out 805, cut spacing 92). Its later passes kept only two or three of the twelve
threads busy (pass 8: 45 minutes of processor time in 24 minutes).

The final stage (126 s), GDS (26 s) and the floorplan-grid IR estimate (141 s) followed.
The flow's own report of the routed and extracted top::

    kenitra_nse routed, extracted
    slow setup WNS -212.7 ps, TNS -31705.9 ps
    fast hold WNS -22.6 ps, TNS -137.0 ps
    max slew violations 119
    hold buffers 1117, 112.8 um2, 2.64% of 4271.7 um2 cell area (limit 10%)

The worst path ends at ``u_xbar.stage_word[51]`` (the allocator, as before), and the
group trees had 102 to 120 ps of skew at SS (means 406 to 454 ps).

.. image:: pictures/clean_signoff_top.png

Sign-off
--------

The partition's whole run was first started by hand while the top was still in
detailed routing. When the top's GDS and IR estimate were done, the Makefile's recipe
was stopped as its own partition run began, and its remaining steps were run by hand
with the same commands, the top's two runs side by side; the clone's parent folder was
given the locked limits, so the lock check compared them. The stopped partition run had
emptied the partition's report folder, and the top's first whole run and shift run read
it while the partition ran a third time. So the top's ``ir`` item counted the lanes at
their Liberty power alone (59.4 mW for the whole top, 4.8 mW in shift) and found no
drop to flag, and its ``levels`` item found no partition verdict. Both items were run
again with ``--only`` once the partition's report was back, and the top's whole run was
repeated.

Partition, ``signoff run signoff/nse_lane.toml -j 5``::

    SIGNOFF OPEN nse_lane (not signed off): 27 passed; open: slack;
      not applicable: frozen, antenna, rebuilt, levels, goals, faults

with the same figures as :doc:`lane_hold_trials`: setup +7.0 ps, hold -13.3 ps at FF
in shift and capture (pending), power 38.4 mW; the shift workload
(``-D workload=shift --only power,ir``) 4.7 mW and its IR passes.

Top, first whole run, ``signoff run signoff/kenitra_nse.toml -j 8`` (36 minutes)::

    SIGNOFF FAIL kenitra_nse (not signed off): 19 passed; failed: ir, levels;
      open: equiv, rtl, routing, drc, lvs, slack, clocks, electrical, record;
      not applicable: frozen, antenna, rebuilt, faults

and its two items run again (``--only power,ir``, ``-D workload=shift --only power,ir``
and ``--only levels``):

===================  ==================================================================
Item                 Result
===================  ==================================================================
ir, func             213.2 mW; VDD 2.072% (limit 2.0%, pending), VSS 1.997%
ir, shift            158.6 mW; VDD 2.031% (pending), VSS 1.915%
levels               open: the partition's report says OPEN
===================  ==================================================================

The whole rerun of the top (``signoff run signoff/kenitra_nse.toml -j 8``, 36 minutes,
with the partition's report in place) gave the top's first verdict with every miss on
the pending list::

    SIGNOFF OPEN kenitra_nse (not signed off): 19 passed; open: equiv, rtl, routing,
      ir, drc, lvs, slack, clocks, electrical, levels, record;
      not applicable: frozen, antenna, rebuilt, faults

Its failing items, with the figures of these runs:

==========================  ============================================================
Check                       Result
==========================  ============================================================
slack                       setup -212.7 ps at SS in func (634 endpoints); hold -22.6 ps
                            at FF in func, -74.8 ps in shift; capture setup -1.61 ns and
                            hold -505 ps at SS from the registered scan enable;
                            output hold -35.5 ps at FF in shift and capture
electrical                  119 slew pins at SS; 1,288 ports without a buffer, 1,260 of
                            them wired only to lane pins
routing, lvs, drc           560 shorts and end-of-line, spacing and cut misses on M2 to
                            M6; 61 shorts; 163 markers in 9 rules
clocks                      test_clk's 6 registers with no tree; 28 port registers up to
                            70.4 ps from the mean at SS; 10 bank-slice clock pins at
                            189 ps slew at TT
equiv, rtl                  the six lane scan inputs that the chains rewire by design
record                      no top row in ``runs/signoff.csv``
==========================  ============================================================

Lock, design, size, structure, crossings, placement, grid, parasitics, corners,
coverage, bench, power, macros, gatesim, constrained, sdc, exceptions, goals and
mutants passed.

The project's own port buffer check (``scripts/checks/lane_port_buffers.py``, added
after 438509f and run from the working tree on the clone's final netlists) found the
1,260 lane-only ports all buffered inside the lanes.

Own checks
----------

``make own-checks nse_lane_VIEWS_TARGET=lane-final-views`` in the clone, after the
first top run (``OWN CHECKS FAIL: flat-timing``); every stage that the shift simulations depend on was reported up to
date, so nothing was rebuilt.

==================================  ====================================================
Check                               Result
==================================  ====================================================
Flat timing, func SS / FF           setup -212.7 / +182.0 ps, hold -27.0 / -38.8 ps (FAIL)
Flat timing, shift SS / FF          hold -85.3 / -87.6 ps (FAIL)
Flat timing, capture SS / FF        setup -1,711.9 / -55.7 ps, hold -506.0 / -278.4 ps
                                    (FAIL)
Clock skew (own, 30 ps between      pass: at most 1.0 ps in shift and capture; func skew
a lane's two clock ports)           over all registers 170.8 ps at SS, 118.0 ps at FF
Layout figures                      pass: utilization 61.1% (partition) and 77.4% (top),
                                    channels 6.05 um, outline 1.545:1, SLVT 8.3%, hold
                                    buffers 2.30% of the cell area
Four-state simulation after reset   pass (``XCHECK PASS``, final netlists of both levels)
Shift simulation, partition         pass, 48 checks on the final netlist
Shift simulation, top               pass, 157 checks on the final netlists of both levels:
                                    chains of 2,347 to 2,398 flops; busiest edge 25.2%
                                    of 19,001 scan flops
Floorplan check, partition          pass
==================================  ====================================================

Flat timing's func hold at SS (-27.0 ps) is a path across a lane's boundary that
sign-off, reading one level at a time, does not see: sign-off's top run passes func
hold at SS.
