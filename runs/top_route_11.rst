Top with the two-stage allocator
================================

This run took the top from synthesis to GDS with the RTL of the two-stage allocator
(2947055, the bench case of 8334f48 came with the checkout of 388d95e, which changes
no flow file) and the flow of :doc:`top_route_10`, in the same worktree and with the
same command. The partition is that of :doc:`lane_budget_signoff`, and ``make`` found
it up to date. Sign-off ran as in :doc:`top_route_10`. The hold margin at scan hops of
1ffbb83 came after this run's balance stage and is not in it.

The allocator now registers each bank's offer at the middle of the band and lets the
ports accept in the next cycle, so no cycle holds both arbiters. Synthesis gave
27,617 um2 of cells and the placement 35,395 cells (34,904 in :doc:`top_route_10`).

Stage by stage
--------------

=========================  ======================  ======================
Figure                     :doc:`top_route_10`     This run
=========================  ======================  ======================
Placement slack (ideal)    +41.1 ps                +25.5 ps (a desc port
                                                   path)
Tree stage, SS setup       -4.0 ps                 -19.0 ps (a fill port
                                                   path)
Global route, before       -192.3 ps, overflow 29  -138.5 ps, overflow 467
repair
Global route, after        -62.6 ps, overflow 37   -43.0 ps, overflow 266
repair
Worst horizontal use,      95% / 65%               94% / 86%
band / bank row
Balance stage, SS setup    -58.4 ps                -57.6 ps (all 20 worst
                                                   on desc port paths)
Balance stage, FF hold     +8.2 ps                 -8.6 ps, 491 endpoints
                                                   left under 15 ps
Detailed route             13 passes, 93 min, 45   13 passes, 111 min, 173
ECO, SS setup              -61.1 to -30.9 ps       -60.9 to -32.1 ps
Final, SS setup TNS        -159.6 ps               -54.6 ps
Final, hold buffers        1,538 (3.40%)           1,824 (3.95%)
=========================  ======================  ======================

On the global route the allocator no longer sets the worst paths. After the balance
stage every one of the 20 worst setup endpoints is a ``desc`` port path into a skid
register, and in the flow's final report the five left are two of those and three of
the offer stage's ``stage_word`` registers (down to -12.0 ps).

The new RTL costs routing. The bank row's demand rose at the cuts between banks, from
329 to 464 nets at x = 130 and 140 um and from 365 to 507 at x = 170 and 180 um
(supply 591), the first global-route pass left 467 overflow against 29, and the
detailed route's thirteen passes left 27,433, 9,436, 9,172, 2,079, 1,229, 908, 787,
657, 480, 395, 288, 182 and 173 violations.

Sign-off
--------

SIGNOFF FAIL as run: 22 passed, failed on clocks, electrical and levels, open on
routing, drc, lvs, slack and record. Clocks and electrical fail on misses that had no
pending row (clock-pin slew and one capacitance pin, both new in this run), and levels
fails because the partition's sign-off report of 1bc791c predates the RTL change:
sign-off reads ``rtl/nse_xbar*.v`` as changed since. The partition's sign-off was
started again on this checkout; its result is in `Partition sign-off`_.

===============================  ======================  ==========================
Item                             :doc:`top_route_10`     This run
===============================  ======================  ==========================
Setup, func SS                   -31.0 ps (12)           -33.5 ps (8)
Hold, func FF                    -11.5 ps (43)           -10.7 ps (29)
Hold, shift SS / TT / FF         met / met / -15.6 ps    -13.5 / -11.4 / -13.6 ps
Hold, capture SS / TT / FF       -13.6 / -16.0 / -28.1   -34.4 / -20.0 / -36.2 ps
Output hold, shift FF            -9.3 ps (94)            -14.9 ps (159)
Output hold, capture FF          -2.5 ps (27)            -3.3 ps (54)
Slew pins SS / TT / FF           17 / 8 / 8              28 / 0 / 0 (worst 345.4 ps)
Capacitance pins                 0                       1 (_38532_/Y, 24.8 fF)
Clock-pin slew, TT               54.0 ps, passes         106.2 ps, 5 pins over
Router violations                45                      133
DRC markers                      2                       18
LVS shorts                       8                       26
IR, worst rail, func / shift     1.73% / 1.43%           1.82% / 1.43%
Power, func / shift              216.9 / 158.9 mW        217.2 / 158.8 mW
===============================  ======================  ==========================

Setup. Of the 8 endpoints, 3 are the offer stage's paths from
``u_xbar.g_offer[*].visible_port`` into ``u_xbar.stage_word``, 3 are ``desc`` port
paths into the skid registers, and the others a fill port path and ``tup0_ready``. No
path runs between the windows and the arbiters of two groups any more.

Hold. In func at FF and in capture the misses are ``desc`` port paths into the skid
registers, which the balance stage left (491 endpoints under its 15 ps margin, most
of them skipped for want of functional setup slack or on ports with no top cell). In
shift at FF they are the lanes' ``greq`` outputs into the windows' entry registers.

Output hold. 153 of the 159 misses in shift are lane 3's tuple outputs, and 6 the
``ring_out`` registers.

Routing. Of sign-off's 133 violations, 105 lie in lane 2's return box (x = 160 to
180 um, y = 130 to 140 um) and 21 in lane 1's (x = 130 to 140 um). All 18 DRC markers
lie at x = 168 to 175 um, y = 131 to 136 um, in lane 2's box.

Own checks
----------

* ``make layout-figures``: PASS (SLVT 8.4%, hold buffer area 1.88%).
* ``make lane-port-buffers``: PASS.
* The shift simulation on the final netlists: 157 of 157 checks pass, with at most
  25.2% of the 19,017 scan flops on one test-clock edge.
* ``make clock-skew`` passed func at SS and was then stopped, with ``make
  flat-timing`` not started, so that the partition's sign-off could run again before
  the session ended. The lane clock-port difference of this run is not measured.
* The four-state simulation was not run.

Partition sign-off
------------------

``signoff run signoff/nse_lane.toml -j 10`` on the same checkout (388d95e), with the
partition's layout of 1bc791c unchanged: SIGNOFF FAIL, 28 passed, failed on gatesim
alone. Its ``final/test=capture`` run, which puts the partition's final netlist into
the top-level bench with the top as RTL, stops on the new assertion at
``rtl/nse_xbar.v:298`` (bank 4's registered word against the accepted entry's word)
at 17,568 ns, for every seed. That check and the others of ``nse_xbar``'s two check
blocks compare registers of different register groups on ``group_clk[0]``. In test
mode the groups run on different phases, and the lanes' scan netlists drive the top's
windows with shifted data, so those invariants do not hold there. The top's own bench
on the RTL, where nothing shifts, and the top's gate-level runs, which have no
assertions, pass. The checks must be limited to functional mode; until then the
partition is not signed off at this RTL. A guard on ``test_mode`` for ``nse_xbar``'s
own two check blocks was tried in the worktree (not committed), and the same
gate-level run with ``--only lock,design,gatesim`` then stopped at
``rtl/nse_xbar_window.v:209``, where a window checks its accept against its request
register, which also crosses groups. Every cross-group check of the crossbar's
modules needs the guard.

Next
----

The skid registers' clock in func and capture is now the setup and the capture hold
at once. The new clock-pin slew misses sit on fill slice 0's write-data registers. The bank row's traffic between banks grew with the offer stage, and where
the offer registers and their word muxes sit is to be read on this placement before
the next route.
