Top with taps no wider than 40 um, the lanes' M5 strap ends moved and thirteen route passes
==========================================================================================

This run took the top again from its floorplan to GDS in a worktree with ``make
top-final nse_lane_VIEWS_TARGET=lane-final-views NUM_CORES=12``. Its stages ran at
550f5b0, with the RTL of before the two-stage allocator. It began at 693aac7 and was
stopped in global route for the tap change below, which was first tried on this
run's own stitch database in a scratch folder; the stages before the tree then had
the same inputs and ``make`` found them up to date. The partition is that of
:doc:`lane_budget_signoff`. Sign-off ran with ``signoff run signoff/kenitra_nse.toml
-j 10`` and the shift workload's power and IR with ``-D workload=shift --only power,ir``.

Changes
-------

* 48e5075 (committed in the last session, first routed here): the top's SDCs derate
  the lanes' clock-to-output arcs early by 0.86, since the views give one delay for
  early and late.
* 693aac7: the lanes' power-grid halo is 0.8 um at their top edge, so the core grid's
  M5 straps start at 121.83 um, clear of the lanes' M5 top-edge pins, and still under
  the first full row's rail. On route 9's floorplan every M2 to M5 via stack stayed.
  Balance step 2c swaps the later lane clock pin's own balance buffers to a faster
  flavour until the two pins are within 4 ps in capture at SS. The detailed route
  runs thirteen passes.
* 550f5b0: a trunk slice wider than 40 um is cut at its widest gaps into taps of its
  own. On route 9's tree group 3's last tap spanned 161 um, and one leaf net ran 81 um
  to bank 7's slice registers, whose clock pins missed the 60 ps slew limit at TT.

Stage by stage
--------------

=========================  ======================  ======================
Figure                     :doc:`top_route_9`      This run
=========================  ======================  ======================
Placement slack (ideal)    +41.1 ps                +41.1 ps (same placement)
Tree stage, SS setup       +2.8 ps                 -4.0 ps
Tree stage, taps           32                      42
Tree pins over 55 ps       118, worst 107.1 ps     21, worst 74.3 ps (a
(both corners)                                     trunk input)
Global route, before       -170.4 ps, overflow 33  -192.3 ps, overflow 29
repair
Global route, after        -80.5 ps, overflow 44   -62.6 ps, overflow 37
repair
Global route, time         33 min                  16.5 min
Balance stage, SS setup    -75.3 ps                -58.4 ps
Balance stage, FF hold     +10.1 ps                +8.2 ps
Lane pins in capture       13.2 ps (lane 2)        3.3 ps (one swap, lane 0)
(estimate, worst)
Detailed route             7 passes, 79 min, 368   13 passes, 93 min, 45
ECO, SS setup              -108.9 to -74.6 ps      -61.1 to -30.9 ps (484
                           (949 swaps)             swaps)
Final, hold buffers        1,574 (3.48%)           1,538 (3.40%)
=========================  ======================  ======================

The routed group trees stood at 687 to 700 ps at SS (means), within 13 ps of each
other, against 24 to 30 ps apart in :doc:`top_route_9`. The detailed route's passes
left 23,968, 7,297, 6,810, 1,066, 563, 355, 189, 169, 98, 91, 47, 45 and 45
violations. The passes after the eighth took 8 to 13 minutes each, for 98 down to 45.

Sign-off
--------

SIGNOFF FAIL as run: 23 passed, failed on slack and clocks, open on routing, drc,
lvs, electrical and record. Clocks fails only on its pending row, under which nothing
fails any more, and slack fails on output hold, which had no pending row (see below).
With the clock row removed and an output-hold row added, every miss is on the pending
list. The slack run was not repeated on the same database with the new rows.

===============================  ======================  ==========================
Item                             :doc:`top_route_9`      This run
===============================  ======================  ==========================
Setup, func SS                   -74.6 ps (106)          -31.0 ps (12)
Hold, func FF                    -4.5 ps (4)             -11.5 ps (43)
Hold, func TT                    met                     -1.3 ps (2)
Hold, shift FF                   -5.1 ps (1)             -15.6 ps (73)
Hold, capture SS / TT / FF       -32.8 / -18.2 / -11.8   -13.6 / -16.0 / -28.1 ps
Output hold, shift FF            met                     -9.3 ps (94)
Output hold, capture FF          met                     -2.5 ps (27)
Slew pins SS / TT / FF           8 / 7 / 4               17 / 8 / 8 (worst 412.7 ps)
Clock-pin slew, TT               79.6 ps, 25 pins over   54.0 ps, passes
Router violations                357                     45
DRC markers                      54                      2 (M4.S.1)
LVS shorts                       38                      8
IR, VDD, func / shift            1.69% / 1.43%           1.73% / 1.43%
Power, func / shift              217.1 / 158.9 mW        216.9 / 158.9 mW
===============================  ======================  ==========================

Setup. The allocator's paths between groups, which set the worst paths of route 9,
now miss on four endpoints only. The worst path is a port path::

   0.5500    1.2881 v input external delay
   0.1212    1.4293 v hold13652/Y (HB4xp67_ASAP7_75t_R)
   0.1037    1.6128 v scan_hold_914395/Y (HB4xp67_ASAP7_75t_R)
             1.6128 v u_desc_slice2.u_skid.spare_data[27]$_DFFE_PP_/D
   -0.0310   slack (VIOLATED)

The budget's reference register is in group 2 at 738 ps, and the skid register in
group 1 at 638 ps (both derated), so the port path has 100 ps less than its budget,
and the test-mode hold repair then put two delay cells on it. In capture the same
skid registers come later than the capture reference and miss hold. The skid
registers' place in the trees differs between the modes, and that is the cause to
work on.

Hold. In func and shift at FF the misses are the lanes' ``greq`` outputs into the
windows' entry registers, timed with the 0.86 early derate on the lanes' arcs. The
balance stage repaired them to its margin on the global route's estimate, and the
detailed route took up to 15.6 ps of it. In capture at FF the misses are the
``desc3`` port paths into ``u_desc_slice3``'s skid registers and window entry words
into the stage registers.

Output hold. In shift at FF, 85 of the 94 misses are lane 3's tuple outputs, which
reach the south ports with no top cell or row between, and 9 are the top's own
``ring_out`` registers. In capture at FF they are lane 1's tuple outputs. They come
from the 0.86 derate, and the lane outputs can be fixed only in the partition's
budget.

Routing. All 45 violations, the 8 shorts and both DRC markers lie in lane 2's return
box (x = 163 to 180 um, y = 133 to 138 um), on nets of banks 2 and 3's read data and
port 4's return mux. Nothing is left at the lanes' top edge.

Own checks
----------

* ``make layout-figures``: PASS (utilization 60.8% and 78.0%, channel 6.05 um, outline
  1.545, SLVT 8.8%, hold buffer area 1.86%).
* ``make lane-port-buffers``: PASS (1,258 ports wired only to lane pins, all buffered
  in their lanes).
* The shift simulation on the final netlists (``scripts/scan_flush/run.sh``): 157 of
  157 checks pass, with at most 25.2% of the scan flops on one test-clock edge.
* ``make clock-skew``: PASS in every mode and corner. The lanes' two clock pins stand
  at most 6.5 ps apart at SS in shift and capture (budget 10 ps; 10.1 ps in
  :doc:`top_route_9`), 5.0 ps at TT and 3.8 ps at FF.
* ``make flat-timing``: FAIL. Setup -18.4 ps in func at SS. Hold -19.1, -41.3 and
  -50.7 ps in func at SS, TT and FF, -13.2, -36.0 and -46.6 ps in shift, and -40.3 ps
  at SS and -47.3 ps at FF in capture.

========  ===============================  ===============================================
Mode      Worst flat hold, FF              Path
========  ===============================  ===============================================
func      -50.7 ps (sign-off: -11.5 ps)    ``u_lane0``'s ``u_desc_fifo.entry[1][46]``, the
                                           end of a lane chain, into
                                           ``u_desc_slice0.u_skid.spare_data[32]/SI``
shift     -46.6 ps (sign-off: -15.6 ps)    ``desc3_valid`` into ``u_desc_slice3``'s skid
capture   -47.3 ps (sign-off: -28.1 ps)    ``desc3_valid`` into ``u_desc_slice3``'s skid
========  ===============================  ===============================================

The scan hop out of lane 0 misses hold by 50.7 ps when timed flat, against 11.5 ps
through the lane's view with the 0.86 derate, so for this hop the derate still leaves
the views about 40 ps optimistic. The hop goes from a lane register straight to the
``scan_out`` pin, so the view's one arc cannot hold that register's own place in the
lane's tree. The hops between the lanes and the top's segments need their hold
margin from flat timing, not from the views.

Not run: the four-state simulation and the partition's checks, which nothing in this
run changed.

Next
----

The two-stage allocator (2947055) is the next RTL; it is in route 11, which started
from synthesis after this run's sign-off. Then the skid registers' clock in func and
capture, hold at the scan hops between the lanes and the top's segments judged flat,
the hold margin at the window registers for the lanes' request outputs, the
partition's tuple-port hold budget, repeaters on the long four-load band nets for
slew, and the density of lane 2's return box.
