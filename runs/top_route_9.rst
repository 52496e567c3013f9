Top with the tap roots on the default rule and the test clocks balanced after global route
===========================================================================================

This run took the top again from its floorplan to GDS in a worktree with ``make
top-final nse_lane_VIEWS_TARGET=lane-final-views NUM_CORES=12`` and the committed
settings. Its stages ran at af6405f. The run began at dafa605, was stopped in global
placement and started again at 25a9700 for the power grid change, and the global
route stage then ran at 3ee37bd. After the balance stage the detailed route was
stopped in its first pass, step 2a below was tried on the balance stage's own input
in a scratch folder, and the stage and everything after it ran again at af6405f. The
stages before the balance have the same inputs at af6405f, and ``make`` found them up
to date. The partition is that of :doc:`lane_budget_signoff`.

Changes
-------

* dafa605: the placement target density is ten points over the cells' share again
  (0.40). The five-point trial of :doc:`top_route_8` crowded the bank row and routed
  worse pass for pass. The global route stage takes the non-default rule off the 32
  tap root nets (``clknet_0_clknet_tap_*``) before it routes. In :doc:`top_route_8`
  the router dropped the rule of five of them after nine more rounds each
  (GRT-0273), while the database kept it, so that the detailed route laid them double
  spaced through the crowded band.
* 25a9700: the power grid loses the via arrays whose cuts stand outside their M7 or M8
  shape. These are 50 arrays, 8 and 20 nm tall, where each core-grid M7 stub below a
  lane meets the first M8 strap, and they were the cause of V7.AUX.1 at sign-off.
* 3ee37bd: a lane or SRAM pin more than 10 um from every row takes delay cells only
  for a hold miss, not for the margin. In :doc:`top_route_8` lane 0's south-edge
  ``nbr_data`` pins at +11.5 to +13.9 ps took a cell each in the channel 35 to 40 um
  away, and one of them set the worst setup path.
* af6405f: the balance stage gets a step 2a, described below.

Stage by stage
--------------

=========================  ======================  ======================
Figure                     :doc:`top_route_8`      This run
=========================  ======================  ======================
Placement slack (ideal)    +25.8 ps                +41.1 ps
Tree stage, SS setup       -11.9 ps                +2.8 ps
Tree stage, hold buffers   1,187                   1,026
Global route, before       -273.2 ps, overflow     -170.4 ps, overflow 33
repair                     199
Global route, after        -94.2 ps, overflow 98   -80.5 ps, overflow 44
repair
Global route, time         84 min (8 rule drops)   33 min (none)
Horizontal use, band /     89% / 94%               95% / 67%
bank row (worst cut)
Balance stage, SS setup    -72.5 ps                -75.3 ps
Balance stage, FF hold     +2.7 ps                 +10.1 ps
Balance hold cells         618, 183 endpoints      496, 105 endpoints
                           left under 15 ps        left under 15 ps, none
                                                   under 0 ps
=========================  ======================  ======================

With the tap roots on the default rule the global router made no rule drop, and its
two passes took 8.4 and 5.5 minutes (29.5 and 30.4 before). Its first pass left 33
overflow against 199 at the lower density and 103 in :doc:`top_route_7`.

Test-mode balance after global route
------------------------------------

The tree stage balances the capture clock on the placement estimate, and the balance
stage then moved the functional clock alone. On this run's balance database, timed
in capture and in func at SS on the global route's estimate (one session a mode, the
scripts' own ``test_balance_timing``), the group trees had moved apart in capture
only:

================  ===================  ===================
Tree              Func, mean (ps)      Capture, mean (ps)
================  ===================  ===================
group clk 0       654.6                807.4
group clk 1       645.0                751.9
group clk 2       661.6                772.1
group clk 3       651.1                815.9
lanes, clk        640 to 668           about 711
================  ===================  ===================

The trunks' global route had made the groups later in both modes, and step 2 had
brought the lanes and groups level again through the muxes' functional inputs, which
the test modes do not pass. A path between two groups thus had up to 64 ps more skew
in capture than in func, and a path between a lane and a group up to 100 ps. Capture
hold then missed where func hold met, on registers whose func setup left no room for a
delay cell. One such path, ``u_xbar.g_port_arbiter[5].u_arbiter.above[7]`` into
``u_xbar.stage_word[60]``, had the capture register 88 ps after the launch in func
and 122 ps after it in capture at FF, for -28.0 ps of capture hold.

Step 2a brings every group tree and every lane (its two pins' mean, with the lane's
insertion) to the latest of them in capture at SS, with buffers on the muxes' test
inputs, in rounds like the tree stage's. It took 39 buffers, and the trees came to
804 to 833 ps. The hold repair that follows then left 105 endpoints under its 15 ps
margin and none under 0 ps, against 675 and 67 (worst -28.0 ps) without the step, and
took 496 delay cells instead of 803. Setup on the estimate did not change (-75.3 ps).

The lanes' views at the top's hold
----------------------------------

The top times the lanes by their Liberty views, and flat timing of
:doc:`top_route_8` read hold 31 ps worse in func at FF than sign-off did. A view's
clock-to-output arc carries one delay for early and late analysis. The routed
partition of 1bc791c was timed alone with its func SDC and SPEF, one sta session a
corner, at every output (``report_checks -format end``, min and max), and its view
was read at the SDC's output load:

======  ===================  =======================  =====================
Corner  View arc / latest    Earliest / (0.95 x arc)  Worst optimism (ps)
======  ===================  =======================  =====================
FF      0.972                0.910 to 0.93            20.7
TT      0.970                0.909 to 0.93            27.7
SS      0.966                0.908 to 0.93            40.2
======  ===================  =======================  =====================

The worst output is ``greq0_tag[2]`` at every corner. The top's plain early derate
of 0.95 thus leaves hold at the lanes' outputs up to 40 ps optimistic. 48e5075 derates
the lanes' arcs early by 0.86 in the top's three SDCs. It was not in this run's
flow. Sign-off's slack check with that SDC on the final database of
:doc:`top_route_8` (``signoff run --only sdc,slack -j 3``, a worktree at 48e5075):

==========================  ======================  ======================
Item                        Without the derate      With it
==========================  ======================  ======================
Hold, func FF               -3.7 ps, 2              -13.6 ps, 63
Hold, shift TT              meets                   -6.9 ps, 40
Hold, shift FF              -7.8 ps, 4              -14.9 ps, 141
Output hold, shift FF       -5.4 ps, 2              -8.2 ps, 116
Hold, capture TT / FF       -25.3 / -33.5 ps        -25.3 / -33.5 ps
                            (22 / 108)              (62 / 245)
Output hold, capture FF     meets                   -2.9 ps, 47
==========================  ======================  ======================

The new misses start at lane outputs: the request offsets into the windows' entry
words (``u_lane2/greq0_offset[9]`` into ``u_xbar.g_window[4].u_window.entry_word[30]``)
and the tuple outputs, which run from the lane straight to the south ports. The
latter have no top cell between lane pin and port and no row beside them, so their
hold budget must be met inside the partition. Flat timing had read -34.6 ps in func
at FF, so about 10 ps of the gap is still not explained.

Detailed route
~~~~~~~~~~~~~~

Seven passes at twelve threads took 76 minutes (stage 4,753 s, 7,848 s in
:doc:`top_route_8`):

=====  ===========  ========  ===========  ===========
Pass   Violations   Minutes   top_route_8  top_route_7
=====  ===========  ========  ===========  ===========
0      24,309       18.3      28,116       26,647
1      7,412        21.5      9,733        9,109
2      7,076        13.0      9,008        8,381
3      1,535        10.2      2,426        1,756
4      754          5.3       1,609        \-
5      446          4.0       1,187        \-
6      368          3.7       958          \-
=====  ===========  ========  ===========  ===========

The route again did not converge, but each pass left fewer violations than in
either run before, and the last passes took under 4 minutes each. Of the 368 left,
194 lie in the 10 um square at x = 160 to 170 um, y = 130 to 140 um and 36 in the
square east of it, in lane 2's return box under bank 4's pin edge, where
:doc:`top_route_8` left 583 of its 958. By kind they are shorts (126), end-of-line
keep-out (117), end-of-line spacing (33) and cut spacing (12), on M2 (115), M3 (67),
M4 (57) and M5 (35).

ECO and final stage
~~~~~~~~~~~~~~~~~~~

=========================  ===================  ===================
Figure                     :doc:`top_route_8`   This run
=========================  ===================  ===================
Setup at SS, routed        -90.9 ps             -108.9 ps
Flavour swaps              538                  949
Setup at SS after ECO      -29.5 ps, TNS -292   -74.6 ps, TNS -1,992
Hold at FF                 -4.5 ps, TNS -7.2    -4.5 ps, TNS -11.9
Hold at SS                 +17.2 ps             +13.9 ps
Slew pins                  9                    8
Cell area                  4,656 um2            4,596 um2
Hold buffers               1,821, 3.95%         1,574, 3.48%
=========================  ===================  ===================

The worst setup path runs in the allocator from group 2 into group 1
(``u_xbar.g_window[3].u_window.bank_request[2]`` into
``u_xbar.g_window[5].u_window.issue_tag[0]``), with 909 ps of data and the capture
register 120 ps earlier than the launch one at SS. Routed, group 1's registers came
to 662 ps at SS against 686 to 692 ps for the other three groups, where the global
route's estimate had them within 17 ps. The two groups part at the ``clk`` port's
first buffer, so the 5% derate falls on almost all of both paths. The ECO ran out of
cells to swap on the last 106 paths.

Sign-off
~~~~~~~~

``signoff run signoff/kenitra_nse.toml -j 10`` on the final database (31 min), with the
shift workload's power and IR in a run of its own (``-j 1 -D workload=shift --only
power,ir``): **SIGNOFF FAIL kenitra_nse, 23 passed**; failed: slack; open: routing,
drc, lvs, clocks, electrical, record. Slack failed only because the pending row for
output hold no longer had a miss under it, so output hold now meets in every mode and
corner. The row was removed afterwards, which leaves the run OPEN on the same items.

==================================  ==========================  ==========================
Item                                :doc:`top_route_8`          This run
==================================  ==========================  ==========================
Setup, func SS                      -27.7 ps, 19 endpoints,     -74.6 ps, 106 endpoints,
                                    TNS -256 ps                 TNS -1,992 ps
Hold, func FF                       -3.7 ps, 2                  -4.5 ps, 4
Hold, shift FF                      -7.8 ps, 4                  -5.1 ps, 1
Output hold, shift FF               -5.4 ps, 2                  meets
Hold, capture SS / TT / FF          -14.1 / -25.3 / -33.5 ps    -32.8 / -18.2 / -11.8 ps
                                    (8 / 22 / 108)              (75 / 54 / 100)
Slew pins SS / TT / FF              9 / 5 / 5 (worst 522 ps)    8 / 7 / 4 (worst 387 ps)
Router violations (sign-off count)  941                         357
Routing items passed                3 of 28                     3 of 27
DRC markers                         97 (7 of V7.AUX.1)          54 (none of V7.AUX.1)
LVS shorts                          70                          38
Clock-pin slew at TT                60.2 ps, 3 pins             79.6 ps, 25 pins
Static IR, VDD func / shift         1.93% / 1.43%               1.69% / 1.43%
Static IR, VSS func / shift         1.83% / \-                  1.72% / 1.30%
Power, func / shift                 217.8 / 158.9 mW            217.1 / 158.9 mW
Ports wired only to lane pins       1,240                       1,258
==================================  ==========================  ==========================

Capture hold at FF and TT improved with the test clocks level, but at SS it got worse.
The worst capture paths all start at the ``desc`` ports and end in the descriptor skid
registers (``desc2_valid`` into ``u_desc_slice2.u_skid.out_data[15]`` at SS), whose
budget counts from the capture clock's mean arrival at the top's registers. The
balance moved the groups' mean but not every group by the same amount, and these
registers' functional setup still leaves no room for a delay cell. About 50 of the
router's violations and 32 of the DRC markers lie on M5 along the lanes' top edge
(y = 121.0 to 121.1 um), where the core grid's M5 straps end 96 nm above each lane
and lane pins leave on M5 beside them. The other router violations sit in lane 2's
return box. The clock-pin slew at TT was not read further.

The ``port_buffers`` row (``tool:``) was tried again with signoff 1.6d and still
fails in the same way, now on 1,258 ports. ``make lane-port-buffers`` finds exactly
those ports wired only to lane pins and every one buffered inside its lane.

Own checks
~~~~~~~~~~

Run in the worktree after sign-off with ``make layout-figures lane-port-buffers`` (one
thread, beside sign-off) and ``make clock-skew flat-timing CHECKS_THREADS=6``, all with
``nse_lane_VIEWS_TARGET=lane-final-views``. The top's shift simulation ran by hand
(``scripts/scan_flush/run.sh kenitra_nse`` on both final netlists and this placement's
chain map, two threads). The four-state run and the partition's own checks were not
run again, since the partition did not change.

=============================  ======  ====================================================
Check                          Result  Figures
=============================  ======  ====================================================
Lane clock ports               FAIL    10.1 ps at SS in shift and capture (lane 2, ring_clk
(``clock-skew``)                       late), 8.5 ps at TT, 7.8 ps at FF (budget 10 ps; 8.7
                                       ps at SS in :doc:`top_route_8`); func passes
Flat timing (``flat-timing``)  FAIL    setup -74.6 ps in func at SS, as sign-off; hold
                                       -20.5, -21.4, -31.7 ps in func at SS, TT, FF, -24.3,
                                       -21.5, -32.8 ps in shift and -44.4, -31.0, -32.8 ps in
                                       capture
Layout figures                 PASS    SLVT 9.1%, hold buffers 1.89% of the block's cell
                                       area, widest channel 6.05 um, outline 1.545:1
Lane port buffers              PASS    1,258 ports wired only to lane pins, none
                                       unbuffered
Top shift simulation           PASS    157 of 157 checks, busiest shift edge 25.2% of the
                                       scan flops
=============================  ======  ====================================================

Lane 2's pins stood 13.2 ps apart at SS on the balance stage's estimate, and step 2b
adds whole balance buffers (33 ps) to the nearest, so it added none. The flat hold
misses in func and shift start in a lane and end in the top (lane 3's
``window_base[22]`` into ``u_xbar.g_return[6].u_return.gret_value[20]`` at FF), the
kind that the derate of 48e5075 brings into the top's own timing. The worst in
capture is sign-off's own, ``desc2_valid`` into ``u_desc_slice2.u_skid.out_data[15]``.
Flat hold improved in shift (about -49 ps in :doc:`top_route_8`) and capture (-52 to
-60 ps).

What the run showed
-------------------

* Taking the non-default rule off the tap roots before the global route saved 51
  minutes and, with the density of :doc:`top_route_7`, let the detailed route reach 368
  violations in 76 minutes. The return box under bank 4 is still where the route
  stalls, and the lanes' top edge is a second, smaller cause: the core grid's M5 straps
  end 96 nm above each lane, beside lane pins that leave on M5.
* The capture clock must be brought level again after the global route, as the
  functional clock already was: the step took the repair's leftovers from 67
  endpoints under 0 ps to none on the estimate, and routed capture hold at FF from
  -33.5 to -11.8 ps. The port-fed skid registers still miss in capture at SS.
* Setup at SS moved from -27.7 to -74.6 ps on one routed outcome of the clock trees:
  group 1 came out 24 to 30 ps early. The group balance is made on the global route's
  estimate, and the groups share only the first buffer after the ``clk`` port.
* Static IR on VDD fell from 1.93 to 1.69% with the density back at 0.40.
* The lanes' views leave the top's hold at lane outputs optimistic; flat timing still
  reads 31.7 ps in func at FF, about what the derate of 48e5075 accounts for.

Next
----

The M5 strap ends kept clear of the lanes' pins in ``pdn.tcl``; step 2b with a finer
delay than a whole balance buffer; the return box under bank 4; the top's run with the
derate of 48e5075 and the partition's tuple-port hold budget raised to cover it; the
port-fed skid registers in capture; and a few more detailed-route passes.
