Top with the clock balance and hold on the global route
=======================================================

This run took the top of :doc:`top_route_6` again from its tree database through
global route, a new balance stage, the detailed route, the flavour-swap ECO, the final
stage, GDS and a whole sign-off. The partition is that of :doc:`lane_budget_signoff`
(built at 1bc791c). It ran in a worktree of each commit named below with ``make
top-final nse_lane_VIEWS_TARGET=lane-final-views -o lane-final-views -o top-cts
NUM_CORES=12``, the detailed route capped at four passes on the command line
(``ROUTE_END_ITER=3``) as in the two runs before. The make of c144114 ran the global
route and was stopped as it began the balance stage; the make of 235979b then ran the
balance stage and everything after it with ``-o top-grt`` as well. 235979b changes
``scan_hold.tcl`` only on the paths that the global-route stage does not take, and
adds the slew step and its settings to the balance stage.

The tree stage was not run again (``-o top-cts``). Its database is that of
:doc:`top_route_6`. Commit c144114 moved three procedures from ``cts.tcl`` to
``back.tcl`` unchanged and split ``load_top``; with no tree built the split reads the
same files in the same order, so the tree stage's result does not depend on them. A
clean rebuild runs the stage again.

Causes read on the route of top_route_6
---------------------------------------

**Port references.** The SDC takes each port budget against the register nearest its
clock's mean arrival (``at_mean_arrival``), chosen when the SDC is read. Every stage
after the tree read it before any parasitics, so the choice rested on cell delays
alone. On the global route of :doc:`top_route_6` the flow's ``clk`` reference was
``u_xbar.g_return[6].u_return.gret_value[10]``, 675.9 ps at SS against register
means of 555 to 628 ps. Sign-off, which reads its parasitics first, took
``u_xbar.g_window[3].u_window.entry_tag[29]`` near the mean. The flow's worst setup
path was the port ``desc0_data[36]`` (-73.3 ps), which carried a 106.6 ps delay cell
that the global-route stage had put there for the hold it then read. Sign-off found
the opposite: hold misses on the descriptor skid registers (-31.5 ps at TT in func).

**Group skew on the route.** Mean register latency of each group's ``clk`` tree at
SS, on the tree stage's placement estimate and on that run's global route:

=============  ==========  ============
Group          Tree stage  Global route
=============  ==========  ============
0              582.9 ps    627.8 ps
1              555.3 ps    568.7 ps
2              578.4 ps    572.6 ps
3              556.9 ps    555.0 ps
=============  ==========  ============

Group 0's trunk stages took 108.7 and 91.6 ps at SS on the route. The banks' clock
buffers hang on the tree of their own group, so banks 0 and 1 were clocked with
group 0, 87 ps after the fill slices of groups 2 and 3 that write them: the worst hold
in every mode. Nothing after the tree stage balanced the groups again, and nothing
after the global route repaired hold.

Changes
-------

* c144114: ``load_top`` runs a parasitics script between the database and the
  constraints: the placement estimate in the global-route stage, the extraction in
  the ECO's deciding session (``ECO_PARASITICS_FIRST``, top only), and the SPEF in the
  final stage. The test-mode hold children estimate before they read their SDC.
* c144114: a stage after the global route, ``7_2_grt_balance``
  (``flow/kenitra_nse/grt_balance.tcl``). On the global route's estimate it brings the
  taps of each trunk to the group's latest tap, then the groups and the lanes of
  ``clk`` and of ``ring_clk`` to the latest of each clock, with BUFx4 buffers on the
  clock muxes' functional inputs; then every endpoint under the 15 ps hold margin at
  SS or FF in func, shift and capture gets delay cells at its pin
  (``repair_test_hold``, whose counts now go by corner and which takes a BUFx2 where
  setup has no room for a delay cell). Other cells stay locked, and each round's cells
  are legalized and routed by an incremental global route.
* 235979b: in the same stage, drivers of pins at 80% of the 320 ps slew limit on the
  estimate take the smallest cell of their kind with twice the drive
  (``slew_drivers.tcl``), and the hold cells on the global route are made with odb,
  since the resizer's ``insert_buffer`` stopped with EST-0104 once an incremental
  route had ended in the session.

Trials on the global route of top_route_6
-----------------------------------------

Run on a copy of that run's ``7_grt.odb`` in a scratch folder at six threads. A first
trial of the hold part alone (insert_buffer, before any balance) took func FF hold on
the estimate from -39.2 to -12.8 ps with 213 cells in 213 s. The first trial of the
whole stage stopped with EST-0104 at its first hold cell, after the balance rounds'
incremental routes; the rows below come from the second trial (hold cells made with
odb) and the last one from a third with the slew step. "Hold, FF" is the flow's func
view, which leaves the scan enable free.

==================================================  =========  ==========  ========
Global route estimate                               Setup, SS  TNS, SS     Hold, FF
==================================================  =========  ==========  ========
As read by the old order (references on no wires)   -73.3      -17,702     -39.2
Read with the references on this estimate           -69.9      -9,293      -39.2
After 23 tap and 22 mux buffers                     -67.4      -2,012      -31.4
After 495 hold cells (0.97% of cell area)           -67.4      -2,039      -18.4
With the slew step (52 drivers), final              -67.4      -1,937      -18.4
==================================================  =========  ==========  ========

The hold step left 12 endpoints under the margin, all descriptor skid registers with
no setup room (worst -16.7 ps in capture at FF). Slew pins went from 11 to 2. The
stage took 13 minutes.

This run
--------

Global route (c144114)
~~~~~~~~~~~~~~~~~~~~~~

The stage took 3,693 s (3,080 s in :doc:`top_route_6`). The router dropped the
non-default rule of nine tree nets one at a time, each followed by more congestion
rounds. Its first route left 103 overflow and the second 125 (107 and 114 before). The
test-mode hold repair on the placement estimate found 47 endpoints under 15 ps and
added 51 cells, with none left; the descriptor skid registers that it had skipped in
:doc:`top_route_6` no longer appear, since the constraints now take their references
on that estimate.

==================================  ============  ===========
Global route after repair           top_route_6   This run
==================================  ============  ===========
Setup WNS, SS                       -73.3 ps      -56.3 ps
Setup TNS, SS                       -17,702 ps    -4,627 ps
Hold WNS, FF (flow's func view)     -39.2 ps      -30.2 ps
Overflow                            114           125
Slew pins, SS                       11            15
==================================  ============  ===========

Balance stage (235979b)
~~~~~~~~~~~~~~~~~~~~~~~

454 s at eight threads. Its own reading before any change (references chosen on the
global route's estimate) was -67.8 ps of setup at SS. Means of the group ``clk`` trees
at SS on that estimate:

==========  ========  ========
Group       Before    After
==========  ========  ========
0           625.0 ps  629.1 ps
1           577.6 ps  625.9 ps
2           569.9 ps  621.4 ps
3           548.2 ps  642.0 ps
==========  ========  ========

The lanes' ``clk`` registers went from 547 to 578 ps to 610 to 643 ps. The step went in
17 tap buffers and 21 mux buffers (BUFx4). Group 3 overshot its target (629.1 ps) by
13 ps: its taps were raised to its latest tap first, and whole buffers of 33 ps are
the step. The slew step found 63 drivers at 80% of the limit and resized 55 (eight
had no stronger cell of their kind: four HB4xp67 hold cells, two AOI221x1, an
AOI21x1 and an OA22x2). The hold step found 118 endpoints under 15 ps in the six
checks (worst -43.1 ps), added 132 cells in two rounds and left none.

=============================  ============  ============  ===========
Global route estimate          Stage start   After balance  Stage end
=============================  ============  ============  ===========
Setup WNS, SS                  -67.8 ps      -27.8 ps      -27.8 ps
Setup TNS, SS                  -5,546 ps     -215 ps       -215 ps
Hold WNS, FF (func view)       -27.4 ps      -13.1 ps      -5.1 ps
Slew pins, SS                  15            3             3
=============================  ============  ============  ===========

The worst setup path left runs from window 0's ``bank_request[0]`` to bank arbiter 3's
``above[3]`` (-27.8 ps), and next the descriptor skid registers of slice 3 (-19.3 ps).

Detailed route, ECO and final (235979b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four passes at 12 threads took 97 minutes (6,005 s for the stage):

=====  ==========  ========  ===========
Pass   Violations  Elapsed   top_route_6
=====  ==========  ========  ===========
0      21,309      19 min    26,408
1      8,919       27 min    9,336
2      8,278       22 min    8,417
3      1,733       16 min    2,258
=====  ==========  ========  ===========

The stage reported 1,756 (23 of them rechecks). By type: end-of-line keep-out 679,
shorts 464, metal spacing 323, end-of-line spacing 161, cut spacing 91. Binned by
10 um square, 870 lie in one square, x = 160 to 170 um, y = 130 to 140 um, and 1,260 in
x = 160 to 180 um, y = 120 to 150 um. That square holds 344 cells at 43% of its area
with 2,091 pins, 20.9 pins a square micron: lane 2's return-mux logic (87 AO22x1, 63
OA22x2, 30 OR4x1), 69 BUFx2 and 78 of the placement's repair buffers, and seven
buffers of group 1's tree. The return boxes were spread to at most 12.9 pins a square
micron at placement (:doc:`top_box_spread`); the repair buffers and the tree came in
after that. The hot spot is pin access in one crowded square, not the band's track
supply.

The flavour-swap ECO (ECO_PARASITICS_FIRST, so with the references on the extracted
routes) took setup at SS from -99.3 to -50.7 ps with 831 swaps in six passes, and
left the FF hold of the flow's view at -20.9 ps. The final report, extracted:

==================================  ============  ===========
Routed, flow's final report         top_route_6   This run
==================================  ============  ===========
Setup WNS, SS                       -83.7 ps      -50.7 ps
Setup TNS, SS                       -3,531 ps     -152 ps
Hold WNS, FF (flow's func view)     -44.5 ps      -20.9 ps
Slew pins, SS                       128           17
Hold buffers (flow's count)         2.37%         2.72%
==================================  ============  ===========

The flow's func view leaves the scan enable free, so its hold figure also holds the
shift paths timed against ``clk``; sign-off's modes are below. The worst setup path
runs from window 1's ``bank_request[1]`` on group 3's tap 7 (695.5 ps at SS) to bank
arbiter 1's ``above[2]`` on group 0's tap 0 (617.7 ps): 78 ps of skew against it.
The group means are balanced, but tap 7 of group 3 is the latest tap of that group,
and its own tree spreads over 64 ps.

Sign-off
~~~~~~~~

``signoff run signoff/kenitra_nse.toml -j 12`` on this layout (32 minutes), and the
shift workload's power and IR with ``-j 3 -D workload=shift --only power,ir``:

::

    SIGNOFF OPEN kenitra_nse (not signed off): 23 passed; open: routing, drc, lvs,
    slack, clocks, electrical, record

Every failing item is on the pending list, so the verdict is OPEN (FAIL in
:doc:`top_route_6`, where ``ir`` failed on a row that no longer failed).

==============================  =============================  =============================
Item                            top_route_6                    This run
==============================  =============================  =============================
Setup, SS, func                 -83.7 ps, 116 endpoints        -50.7 ps, 9 endpoints,
                                                               -153 ps in all
Setup, other modes and corners  met                            met (+112.9 ps func TT)
Hold, func                      -23.2 SS, -31.5 TT, -44.5 FF   met at SS (+17.1) and TT
                                                               (+8.6); -20.9 ps at FF (22)
Hold, shift                     -12.4 SS, -17.8 TT, -25.9 FF   met at SS and TT; -19.2 ps at
                                                               FF (24)
Hold, capture                   -39.4 SS, -63.3 TT, -77.9 FF   -24.5 SS (27), -11.3 TT (32),
                                                               -26.5 FF (175)
Output hold, shift FF           -12.9 ps                       -11.6 ps (``ring_out_data[1]``)
Slew pins SS / TT / FF          128 / 1 / 1                    17 / 2 / 2
Router violations (sign-off)    2,258                          1,714
LVS shorts                      116                            77
DRC markers                     286                            239
clk port skew, SS               67.8 ps, 38 of 663 over        50.8 ps, 7 of 663 over
Clock-pin slew, TT              103 ps, 25 pins                118 ps, 32 pins
Static IR, VDD func / shift     1.655% / 1.428%                1.66% / 1.43%
Static IR, VSS func / shift     1.722% / 1.298%               1.72% / 1.30%
==============================  =============================  =============================

The remaining hold misses, read on sign-off's reports (the hold repair's margin was
in fact 0 ps in this run, see the correction at the end):

* Func and capture at FF, bank write data: ``g_fill_slice[1].write_data[18]`` is
  clocked at 312 ps and bank 6 at 420 ps in func at FF, where the bank buffer's own
  stage takes 71 ps. The balance stage lifted these pins to its 15 ps margin on the
  global route's estimate; the routed clock of the banks came later than that
  estimate, and no repair runs after the detailed route.
* Shift at FF: the ring node's shift register into ``u_top_regs.conflicts_q[14]``'s
  scan input (341 ps against 480 ps).
* Capture at SS and TT: the descriptor inputs into the skid registers
  (``desc2_valid`` to ``u_desc_slice2.u_skid.spare_data[36]``) and the fill restart
  into the fill pointer.

Own checks
~~~~~~~~~~

``make own-checks CHECKS_THREADS=12`` on this layout, after sign-off:

=============================  ======  ====================================================
Check                          Result  Figures
=============================  ======  ====================================================
Flat timing (``flat-timing``)  FAIL    setup -50.7 ps (func SS, as sign-off); hold -37.6,
                                       -33.1, -32.1 ps in func at SS, TT, FF, -55.9 to -48.2
                                       ps in shift and -72.0 to -48.2 ps in capture
Lane clock ports               FAIL    func passes; shift and capture 33.6 ps at SS, 25.6 at
(``clock-skew``)                       TT, 21.3 at FF (budget 10 ps; 4.8 ps in
                                       :doc:`top_route_6`)
Layout figures                 PASS    SLVT 9.1%, hold buffers 1.89%, widest channel
                                       6.05 um, outline 1.545:1
Lane port buffers              PASS    1,258 ports wired only to lane pins, none unbuffered
=============================  ======  ====================================================

The four-state run (``xcheck-netlist``) passed, and the partition's shift simulation
on its final netlist passed its 48 checks. The top's shift simulation
(``scan-flush-top``) **failed** in that run: 85 checks passed and 72 failed. The flush
of every chain (length and polarity) and the edge limits passed; the load state, the
state before each of the four captures and their unloads found 253 to 294 of about
2,375 flops wrong in every chain, while the state after each capture was right, and
the unload of the loaded pattern was right in every chain (0 bits wrong).
``lane-check`` (the partition's floorplan check) was run last; ``make own-checks``
ended with ``OWN CHECKS FAIL: flat-timing clock-skew scan-flush-top``.

Cause of the shift simulation failure (read in the next session)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain map that the bench read was not this route's. The own checks were started
by a scratch launcher as ``make own-checks CHECKS_THREADS=12``, without
``nse_lane_VIEWS_TARGET=lane-final-views``, which ``make signoff`` passes. The target
``scan-flush-top`` has ``top-stitch`` as its prerequisite, so make built the early
partition views over the routed ones (03:25), and with them reran the top's
floorplan, global placement, placement and stitch (03:26 to 03:37). The stitch wrote a
new ``scan_chains.txt`` for that new placement, and the bench then probed the routed
netlist of the earlier placement by it. Flush and unload do not read the map's order,
so they passed; every check that probes a flop by its place in the map failed.

The bench was run again by hand (``scripts/scan_flush/run.sh kenitra_nse``, four
threads) on the same final netlists of both levels with two other maps:

=============================================  ============================================
Chain map                                      Result
=============================================  ============================================
Copy of the map of this route's placement      157 passed, 0 failed
(written 2026-12-26 12:26, kept in a scratch
folder)
Map of the clean rebuild of 438509f (chains    every check that reads the map failed,
2,347 to 2,398 long)                           flush included (8 of 8 chains, lengths
                                               2,347 to 2,398 against 2,375 and 2,376)
=============================================  ============================================

Every flop's probed state after the load matching the first map shows that map to be
this netlist's. The routed top therefore shifts, loads, captures and unloads right in
all eight chains, and the edge limit holds (busiest phase 25.2%). The second run shows
the bench failing on a map that is not the netlist's.

Two flow faults let this happen, and both are fixed in the commit that adds this
section:

* ``make own-checks`` now passes ``nse_lane_VIEWS_TARGET=lane-final-views`` itself and
  clears the prerequisites of the two shift simulations (``SCAN_FLUSH_LANE_DEPS``,
  ``SCAN_FLUSH_TOP_DEPS``), so that it rebuilds nothing.
* A stage's stamp now also holds the digest of its outputs, and the stage reruns when
  one of them has changed. The early and the routed partition views share file
  names; after the early views had been written over the routed ones, ``make
  lane-final-views`` reported its three view stages up to date. A stamp written
  before this change holds the input digest alone and is judged by it.

The flat func hold miss at SS is a boundary path: ``scan_in[0]`` into the scan input
of ``u_lane0/u_rob.u_output.buffer_pair[0][76]``, whose clock arrives 103 ps after
that of the lane 1 register that the port budget references. The flat run times the
lanes' scan inputs in func, which the lanes' views leave out; it was not read further.

The lane clock ports: in shift and capture, lane 3's ``ring_clk`` pin arrives 33.6 ps
after its ``clk`` pin at SS (the other lanes 3.1 to 4.0 ps). Both pins take phase 0
through their muxes' test inputs, whose buffers the tree stage set on the placement
estimate; the balance stage's buffers sit on the functional inputs only (checked on
the final database: every B1 input traces to ``clk`` or ``ring_clk``, every A1 to a
phase gate). The two test paths therefore parted on this route. Next: balance the
lane pins in the test modes on the global route's estimate as well.

``make signoff`` from a clean checkout was not run, so this is no release.

What the run showed
-------------------

* Choosing the port references on parasitics brought the flow's port timing in line
  with sign-off's: the descriptor skid registers' hold at SS in func now meets.
* Balancing on the global route's estimate took the groups from 77 to 21 ps apart at
  SS and setup from -67.8 to -27.8 ps there; routed, setup is -50.7 ps on 9
  endpoints (-83.7 ps on 116 before), with 78 ps of skew inside the worst path,
  between the latest tap of group 3 and a tap of group 0.
* Hold on the global route's estimate is not hold on the routed layout: the banks'
  clock came later once routed, and the bank write-data pins miss again at FF by up to
  26.5 ps. Next: the banks' clock buffers one tree level higher (earlier), within the
  write data's setup, and a hold repair on the routed database.
* The router's violations sit in one 10 um square of lane 2's return box, at 20.9 pins
  a square micron. Next: spread that box's cells further at placement, or keep the
  repair buffers out of it.
* The lane clock ports in the test modes came 33.6 ps apart on this route, against
  4.8 ps before: the test-mode balance, too, needs the global route's estimate.
* The top's shift simulation failed on the load and capture states (72 of 157 checks)
  because the own checks' launcher rebuilt the chain map on a new placement; with the
  map of this route's placement it passes all 157 checks (section above).

Hold ECO on the routed database, trial (52c22a4)
------------------------------------------------

``flow/kenitra_nse/eco_hold.tcl`` ran once in a scratch folder on this run's
``8_2_eco_vt.odb`` at ten threads, with a margin of 10 ps and the detailed route capped
at three passes. It is not in the chain to ``top-final``, and sign-off was not run on
its result.

* Its extraction of the routed database read -50.7 ps of setup at SS and -20.9 ps of
  hold at FF, as the final report did. The six checks on that SPEF found 218 endpoints
  under 10 ps, worst -26.5 ps (capture at FF, as sign-off), and 220 delay cells went
  in; 27 endpoints stayed under the margin, descriptor skid registers and two bank
  arbiter registers without setup room.
* With 191 nets' wires destroyed and the new nets routed by the incremental global
  route, the detailed route took 2,535 s for three passes over the whole die and left
  2,006 violations (1,756 before): 2,711, 2,015 and 2,006 after the passes.
* Timed on a new extraction of the result, the six checks read hold down to
  -5,810 ps on lane 0's ``nbr_data`` pins in func at SS, which no change of this
  stage can explain; the figure was not read further. The summary's count of 1,398
  new instances includes the fillers placed again after the route.

The trial shows that a routed hold repair here costs a detailed route of the whole
die (about 40 minutes) and does not yet leave a layout that times sanely.

Correction (read in the next session)
-------------------------------------

The hold figures "under 15 ps" of this record are the repair script's own words. Its
timing children gave ``find_timing_paths -slack_max`` the margin in seconds where
the command takes ps, so they found only endpoints at or under 0 ps, and the repair
kept no margin: on this run's balance-stage database 155, 239 and 393 endpoints stood
under 15 ps at FF in func, shift and capture, and bank 6's ``wd_in[50]`` at +6.3 ps.
The fault and its fix (49ae315) are in :doc:`top_route_8`.
