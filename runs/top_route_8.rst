Top with a lower placement density and the hold margin kept
=============================================================

This run took the top again from its floorplan through every stage to GDS, at commit
49ae315, in a worktree with ``make top-final nse_lane_VIEWS_TARGET=lane-final-views
NUM_CORES=12`` and the committed settings, with no override on the command line. The
partition is that of :doc:`lane_budget_signoff`: its ECO stage ran again in this
session, since ``eco_vt.tcl`` had changed since it was built, wrote a database with
the same content, and the partition's final stage was then up to date.

Changes
-------

* bcdf39f: placement target density five points over the cells' share of the rows
  (0.35, was 0.40; ``GPL_DENSITY_MARGIN``). The balance stage gets a step 2b that
  brings each lane's two clock pins together in capture at SS on the global route's
  estimate, with buffers on the earlier pin's mux test input (on
  :doc:`top_route_7`'s global route lane 3's pins were 25.9 ps apart there, and 33.6
  ps routed). The balance stage's hold step adds ``HOLD_SRAM_EXTRA_PS`` (25 ps) to
  its margin at the SRAM pins. The detailed route runs seven passes
  (``ROUTE_END_ITER=6``); the runs before stopped after four, set on the command line.
* 49ae315: the fault below.

The hold margin was never kept
------------------------------

The test-mode hold repair (``repair_test_hold`` in ``scan_hold.tcl``, run by the
global-route and balance stages) times each mode and corner in a session of its own
and takes the endpoints under the margin from ``find_timing_paths -slack_max``. That
limit is in the Liberty's time unit, ps here, while a path end's slack reads in
seconds; the script gave the limit in seconds (``$margin_ps * 1e-12``), so only
endpoints at or under 0 ps came back. Every repair since the script was written
therefore brought hold to 0 ps, not to its 15 ps margin, and its report's "0
endpoints under 15 ps" meant none under 0 ps. Read on the balance stage's database of
:doc:`top_route_7` (global-route estimate, one corner a session):

==============  ==========  =========  ==========  ==========  ==========
Mode, corner    under 0 ps  under 5    under 10    under 15    under 25
==============  ==========  =========  ==========  ==========  ==========
func FF         0           11         56          155         1,692
shift FF        0           38         130         239         1,984
capture FF      0           96         225         393         2,570
capture SS      0           0          0           3           23
==============  ==========  =========  ==========  ==========  ==========

Bank 6's ``wd_in[50]`` stood at +6.3 ps at FF on that estimate and missed by 20.9 ps
routed. 49ae315 gives the limit in ps. The ECO's take-back loop (``eco_vt.tcl``) had
the same fault; neither level's ECO has entered that loop (their reports take nothing
back), and bb17a50 fixes it too.

Placement density
-----------------

Judged on global placement and placement in scratch folders from the scan database of
this flow, at four threads: 10 um squares (two grids, 5 um apart) by pins a square
micron, and the setup slack at SS on the placement estimate with ideal clocks.

================================  ================  =====================  =========
Global placement                  Worst square      Squares over 15 pins   Slack
================================  ================  =====================  =========
Target 0.40 (the flow before)     20.8 pins, 38.3%  92                     +41.1 ps
Target 0.35                       19.2 pins, 36.8%  51                     +25.8 ps
Target 0.40, routability driven   21.4 pins, 37.8%  95                     +13.9 ps
================================  ================  =====================  =========

Routability-driven placement changed nothing in the band and cost 27 ps; 0.35 took
the crowded squares from 92 to 51 for 15 ps, and went into the flow. The run's own
placement at eight threads is the same as the trial's (worst square 19.2 pins at x =
150, y = 130 um). A quick global route of the placed trials, before the trees, stopped
with GRT-0229 on the unbuffered clock nets and was not repeated.

A trial of the tree stage (``cts.tcl`` with a feed buffer beside the parent's driver
for every bank buffer more than 40 um from it) ran on this placement in a scratch
folder and was stopped after the tree: on the placement estimate before repair banks
0, 6 and 7 came 20 to 34 ps later at SS, and the groups' setup and hold barely moved
(-64.3 ps both). It was not taken.

Stage by stage
--------------

=========================  ======================  ======================
Figure                     :doc:`top_route_7`      This run
=========================  ======================  ======================
Placement slack (ideal)    +41.1 ps (trial)        +25.8 ps
Tree stage, SS setup       +2.8 ps                 -11.9 ps
Tree stage, hold buffers   1,026                   1,187
Global route, before       -166.4 ps, overflow     -273.2 ps, overflow
repair                     103                     199
Global route, after        -56.3 ps, overflow      -94.2 ps, overflow 98
repair                     125
Global route, time         61 min                  84 min (8 NDR drops)
Horizontal use, band /     95% / 67%               89% / 94%
bank row (worst cut)
Balance stage, SS setup    -27.8 ps                -72.5 ps
Balance stage, FF hold     -5.1 ps (parent)        +2.7 ps (parent)
Balance hold cells         132                     618 (183 endpoints left
                                                   under 15 ps)
Lane pins in capture       25.9 ps (lane 3)        within 2.7 ps, no buffer
=========================  ======================  ======================

The lower density spread the cells further into the bank gaps: the band's worst
horizontal use fell from 95 to 89%, while over the bank row, where only M6 runs
across the banks, it rose from 67 to 94%, and the global route's first pass overflowed
by 199 against 103. Timing paid for the longer wires: 107 ps more at SS before repair,
38 ps after it, and 45 ps after the balance. The worst setup path of the balance stage
is ``desc0_valid`` into ``u_desc_slice0.u_skid.spare_data[59]``, which carries a
107 ps delay cell from the global-route stage's capture-mode hold repair. 183
endpoints stayed under the 15 ps margin, 152 of them in capture at FF, mostly
descriptor skid registers whose functional setup slack leaves no room for a delay
cell.

Detailed route
~~~~~~~~~~~~~~

Seven passes at twelve threads took 127 minutes (stage 7,848 s):

=====  ===========  ==========  ===========
Pass   Violations   Minutes     top_route_7
=====  ===========  ==========  ===========
0      28,116       23.9        26,647
1      9,733        28.5        9,109
2      9,008        21.9        8,381
3      2,426        19.5        1,756 (its last)
4      1,609        13.0        \-
5      1,187        11.0        \-
6      958          9.1         \-
=====  ===========  ==========  ===========

Each pass after the fourth still took a third off, so the route had not converged
when it stopped. By pass, this placement routed worse than that of
:doc:`top_route_7` (2,426 against 1,756 after four). Of the 958 left, 583 lie in x =
160 to 170 um, y = 130 to 150 um, and 116 more just east of it; by kind they are
end-of-line keep-out (376), shorts (284), metal spacing (136), end-of-line spacing
(102) and cut spacing (41), on M2 (253), M3 (134) and M4 (139) there. The square at x
= 160 to 170, y = 130 to 140 um holds 309 cells at 40% of its area and 18.8 pins a
square micron (344 cells, 43% and 20.9 in :doc:`top_route_7`): 210 return-mux and
crossbar gates, 71 placement buffers of the bank read-data nets, and seven buffers of
group 1's tree. The nets in its violations are signal nets (bank read data, return
selects, gates), not the tree's.

ECO and final stage
~~~~~~~~~~~~~~~~~~~

The flavour-swap ECO took setup at SS from -90.9 to -29.5 ps with 538 swaps (none
taken back for hold; -99.3 to -50.7 ps with 831 in :doc:`top_route_7`). The final
stage's own report, on the extracted SPEF in func:

=========================  ===================  ===================
Figure                     :doc:`top_route_7`   This run
=========================  ===================  ===================
Setup at SS                -50.7 ps, TNS -152   -29.5 ps, TNS -292
Hold at FF                 -20.9 ps, TNS -152   -4.5 ps, TNS -7.2
Hold at SS                 +16.9 ps             +17.2 ps
Slew pins                  17                   9
Cell area                  4,527 um2            4,656 um2
Hold buffers               1,210, 2.72%         1,821, 3.95%
=========================  ===================  ===================

Sign-off
~~~~~~~~

``signoff run signoff/kenitra_nse.toml -j 11`` on the final database (41 min), with
the shift workload's power and IR in a run of its own (``-j 2 -D workload=shift --only
power,ir``): **SIGNOFF OPEN kenitra_nse, 23 passed**; open: routing, drc, lvs, slack,
clocks, electrical, record. The same items are open as in :doc:`top_route_7`, each
with smaller figures but IR:

==================================  ==========================  ==========================
Item                                :doc:`top_route_7`          This run
==================================  ==========================  ==========================
Setup, func SS                      -50.7 ps, 9 endpoints       -27.7 ps, 19 endpoints,
                                                                TNS -256 ps
Hold, func FF                       -20.9 ps, 22                -3.7 ps, 2
Hold, shift FF                      -19.2 ps, 24                -7.8 ps, 4
Output hold, shift FF               -11.6 ps, 9                 -5.4 ps, 2
Hold, capture SS / TT / FF          -24.5 / -11.3 / -26.5 ps    -14.1 / -25.3 / -33.5 ps
                                    (27 / 32 / 175)             (8 / 22 / 108)
Slew pins SS / TT / FF              17 / 2 / 2                  9 / 5 / 5 (worst 522 ps)
Router violations (sign-off count)  1,714                       941
Routing items passed                3 of 33                     3 of 28
DRC markers                         239                         97 (7 of V7.AUX.1)
LVS shorts                          77                          70
clk port registers off the mean     50.8 ps, 7 over 50          passes
Clock-pin slew at TT                118 ps, 32 pins             60.2 ps, 3 pins (limit 60)
Static IR, VDD func / shift         1.66% / 1.43%               1.93% / 1.43%
Static IR, VSS func                 1.72%                       1.83%
Ports wired only to lane pins       1,258                       1,240
==================================  ==========================  ==========================

The worst setup path is the input port ``nbr0_data[36]`` into lane 0's
``nbr_data[36]``: its 450 ps budget starts at the reference register's 744 ps, and a
delay cell from the global-route stage's capture-mode hold repair
(``scan_hold_15515778``, HB4xp67) takes 205 ps with a 238 ps slew. The cell stands in
the channel east of lane 0 at (71.5, 2.2) um, 36 um from both the port and the lane
pin, since no row lies at the lanes' south edge: ``insert_buffer`` put it at the pin,
inside the macro, and the legalizer moved it to the nearest free site. The balance
stage's own cells go to the macro's centre before legalization (``insert_cell``): of
its 236 cells at lane and SRAM pins, 172 stood more than 10 um from their pin (mean
18.7 um). ae908ac places those beside the pin's shape; it was not run here. The
capture hold misses are the descriptor skid registers of slice 3 (``desc3_valid`` to
``spare_data[39]``), which the balance stage skipped for want of functional setup
slack.

The top's shift simulation (``scripts/scan_flush/run.sh kenitra_nse`` on both final
netlists and this placement's chain map, two threads) passed all 157 checks, with the
busiest shift edge at 25.2% of the scan flops.

What the run showed
-------------------

* The repair margin that the flow meant to keep had been 0 ps. Kept at 15 ps (40 at
  the SRAM pins) on the global route's estimate, routed hold went from -20.9 to -3.7
  ps in func at FF and from -19.2 to -7.8 ps in shift at FF, for 611 more hold
  buffers (3.95% of cell area).
* Seven passes of the detailed route left 958 violations where four left 1,756, and
  each pass still took a third off: the route is not converged. This placement routed
  worse pass for pass than that of :doc:`top_route_7`, and the lower density moved
  the crowding from the band to the bank row (horizontal use 94% over the banks).
  One square of lane 2's return box still holds 419 of the violations.
* Setup at sign-off improved to -27.7 ps although the global route read 38 ps worse:
  the ECO's swaps recovered 61 ps.
* VDD drop in func rose from 1.66 to 1.93% (limit 2.0%), with the cells spread
  further over the band. It was not read further.

Own checks
~~~~~~~~~~

Run in the worktree after sign-off with ``make clock-skew flat-timing layout-figures
lane-port-buffers CHECKS_THREADS=6 nse_lane_VIEWS_TARGET=lane-final-views`` (the
four-state run and the partition's shift simulation and floorplan check were not run
again, since the partition did not change; the top's shift simulation ran as above):

=============================  ======  ====================================================
Check                          Result  Figures
=============================  ======  ====================================================
Lane clock ports               PASS    8.7 ps at SS, 5.8 at TT, 5.2 at FF in shift and
(``clock-skew``)                       capture (budget 10 ps; 33.6 ps in
                                       :doc:`top_route_7`); func passes
Flat timing (``flat-timing``)  FAIL    setup -98.5 ps in func at SS; hold +1.5, -20.7,
                                       -34.6 ps in func at SS, TT, FF, -48.6 to -49.2 ps
                                       in shift and -52.3 to -59.5 ps in capture
Layout figures                 PASS    SLVT 8.9%, hold buffers 1.94% of the block's cell
                                       area, widest channel 6.05 um, outline 1.545:1
Lane port buffers              PASS    1,240 ports wired only to lane pins, none
                                       unbuffered
=============================  ======  ====================================================

The flat setup miss is ``nbr0_data[9]`` into lane 0's decode skid register
``u_decode.u_skid.out_data[9]``: the same kind of path as sign-off's worst, an input
port into a south-edge lane pin, timed here through to the lane's register. The flat
hold misses in func cross the lane boundary (``u_lane2/window_base[30]`` into
``u_desc_slice2.u_skid.spare_data[20]``'s scan input), as in :doc:`top_route_7`; they
were not read further.
