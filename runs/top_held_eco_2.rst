Closure ECO with mended corners, on a rebuilt 17-pass route
===========================================================

The trial of :doc:`top_held_eco` passed both clock checks and left no gap under 18
nm, but its closure ECO left 45 corner-spacing markers beside the nets that it
routed among held ones, put 17 repeaters on the ``win_base`` broadcast nets whose
own inputs became new slew misses, and left capture hold at FF 0.6 ps short of
release 1.0's -23.3 ps. This record is of the three changes to the ECO
(``flow/kenitra_nse/eco_close.tcl``, ``flow/kenitra_nse/near_shapes.py``), the probe
on the partition that chose the mend, and the rebuild of the trial's chain with them
(17-pass route, setup, slew and supply ECOs, then the closure ECO).

The changes to the closure ECO
------------------------------

* Slew (4c401f5): a lane's input pins have no transition limit in its timing view,
  so sign-off does not judge them. The slew step no longer judges them either, and
  a repeater that it puts on a net drives only the net's cell loads; the lane pins
  stay on the driver's net.
* Corners (4c401f5, 7b758a8): after each round of the held-net route,
  ``near_shapes.py`` lists every shape of another net (signal or supply) nearer
  than the layer's LEF spacing to a shape of a net that the round routed, and every
  pair of metal corners nearer than 20 nm on M2 and M3 (the flow deck's M2.S.6 and
  M3.S.6). A corner pair of line ends on neighbouring tracks is mended where there
  is room: one end is extended along its track by a patch until the two face each
  other over 2 nm, if the layer's spacing across the tracks, 20 nm at corners and 31
  nm end to end along the track still hold to every other net. What is left goes
  into the next round with both nets freed. ``tests/eco/run.sh`` (CI step
  ``eco-near-test``) shows the check on a drawn case: five pairs reported at their
  distances, six clean ones not, one corner mended by a 5 nm patch, one left for
  lack of room, and a copy with the corner rule at 10 nm missing the 17 nm corner.
* Hold (dbf9edc): where no pin of a path has the setup for its whole need, the
  partial fill takes the mix of regular and super-low Vt BUFx2 (at most four) with
  the most hold at the failing corner for the room of the pin with most setup. The
  super-low Vt buffer costs about 0.66 of the regular one's delay at SS and gives
  0.75 of it at FF (the kit's tables at 10 ps of slew and 1.44 fF: 17.3 against
  26.3 ps at SS, 10.8 against 14.4 ps at FF), so 40 ps of room takes two of them
  (about 10.5 ps at FF) where one regular buffer gave 7.

The probe on the partition
--------------------------

On the partition's routed database of this rebuild (``build/nse_lane/8_route.odb``),
60 signal nets near the partition's centre lost their wires and were routed again
with every other signal net held (``pin_access``, ``held_nets.py hold``,
``detailed_route -no_pin_access -droute_end_iter 15`` at 4 threads,
``held_nets.py release``), as a round of the ECO does. The router's passes ended
at 18, 3 and 0 violations. The flow deck's M2 and M3 rules (its lines for M2.W.1 to
M3.S.6, run alone on a GDS streamed with ``flow/nse_lane/gds.sh``) then gave:

=========================================  =========  ==========================
Database                                   Deck       ``near_shapes.py``
=========================================  =========  ==========================
Routed partition, as built                 0          0 pairs on the same nets
After the held-net route of the 60 nets    8          8 corner pairs, the same
                                                      places (M2 6, M3 2)
The 16 nets of those pairs routed again,   18         17 pairs
  all others held (a second round)
The 8 pairs mended (no second round)       0          0
=========================================  =========  ==========================

Every marker was a corner pair at about 18 nm: two line ends on neighbouring tracks
3 nm apart along the track. The first form of the check also judged facing edges
under 20 nm where both rectangles are short; on the routed partition as built it
gave 85 such pairs where the deck gave no marker (via landings and patches look
short one rectangle at a time where the merged metal is long), so it judges facing
edges by the LEF spacing alone. Freeing both nets of each pair for a second round
made more markers than it took away: the router leaves corners of the same kind
against the next held nets. The mend extended one line end by 5 nm in each of the 8
pairs. ``drt::check_drc`` on the whole partition (2 threads; a bare run also
reports false markers at its tiles' edges, so only the change counts) gave 29
Corner Spacing markers before the mend and 21 after, and the same counts of every
other rule (205 Lef58EolKeepOut, 8 Lef58SpacingEndOfLine, 52 Metal Spacing, 5 Min
Width): the mend took the 8 corners away and added nothing that the router's
checker sees.

The rebuild
-----------

This machine was new, with an empty ``build/``. ``make lane-final lane-final-views
NUM_CORES=12`` and then ``make top-route NUM_CORES=12
nse_lane_VIEWS_TARGET=lane-final-views`` ran on the tree of 4c401f5 with
``ROUTE_END_ITER=16`` in ``flow/top_back.mk`` (the chain of 51aa466). The
partition's route took 31 min; the top's detailed route started at 08:17 and its
passes left 30,562, 10,829, 9,389, 2,364, 1,265, 957, 762, 495, 415, 366, 228, 202,
165, 114, 72, 69 and 69 violations, the first thirteen the same as
:doc:`release_1_1` and :doc:`top_supply_eco` and the last four the same as the
trial's of :doc:`top_held_eco`: the route repeats at 12 threads. Passes 11 on ran
on one or two threads, 10 to 17 min each; the route took 3 h 20 min (11,990 s),
against 1 h 46 min for the trial's, part of it beside a CI run at 3 threads.

The chain then ran in ``make signoff NUM_CORES=12 SIGNOFF_LANE_JOBS=3`` with
``flow/top_back.mk`` and ``flow/kenitra_nse/final.tcl`` taking the closure ECO's
database: the setup ECO (204 s), the slew ECO (191 s), the supply ECO, and the
closure ECO. Its first start stopped in the slew question on a wrong
``get_property`` call, before any change to the database; with that mended (the
lane test reads the instance's ``ref_name``) it ran in 2,125 s.

The closure ECO
---------------

On its own extraction before the ECO (``reports/8_3_eco_close_pre.rpt``): setup
-3.3 ps at SS, hold -18.4 ps at FF, 19 slew violations. It made
(``reports/8_3_eco_close.rpt``):

* port skew: 11 leaf drivers of ``clk`` port registers later than 44 ps after
  the reference at FF (fill slice 0's ``beat_data`` registers, up to 52.2 ps, and
  ``u_core_reset_sync.meta_q``) to super-low Vt;
* clock-pin slew: one BUFx4 super-low Vt clock buffer for the three offer registers
  at 92.9 to 93.2 ps at SS on ``clknet_4_13__leaf_clknet_tap_2_8``;
* slew: 5 repeaters, on ``net8699`` (493.3 ps at SS), ``net8596``, ``net8603``,
  ``net12875`` and ``net8559``, one-load nets of 100 to 113 um in the band; no
  ``win_base`` net (the trial put 17 of its 21 there);
* hold: 31 cells at 29 pins, all for capture at FF: 5 HB4xp67 on the offer mux
  branches into ``stage_word[9]`` to ``[13]`` (up to -45.8 ps), 10 regular and 16
  super-low Vt BUFx2 (fill slice 0's ``beat_data`` paths from -26.4 ps, where the
  D pin had 34 to 50 ps of setup, and ``stage_word[8]``, ``[10]``, ``[11]``,
  ``[14]``), against the trial's 16 cells;
* gaps: ``_17193_`` and ``_21797_`` routed again.

The route of the 39 changed and new nets among held ones, two rounds:

=========  ===========  ========  ===================================  ==================
Round      Nets routed  Time      Router's report                      ``near_shapes.py``
=========  ===========  ========  ===================================  ==================
1          39 and new   882 s     4 violations                         11 corner pairs
                                                                       mended, 4 overlaps
2          8            629 s     2 violations                         2 corner pairs
                                                                       mended, 2 overlaps
=========  ===========  ========  ===================================  ==================

Round 2 kept its result (2 + 2 against 4 + 4). The two overlaps left are
``_21797_`` against ``_21798_`` on M2 and against
``u_xbar.g_bank[3].u_slice.read_data[5]`` on M3 at (127.4, 144.5) um, in bank 3's pin
space: the gap net that the stage routes again ends in a short there, which the
router's two violations also report.

Sign-off
--------

``make signoff NUM_CORES=12 SIGNOFF_LANE_JOBS=3``: the partition's run gave SIGNOFF
PASS, 29 passed, with the own deck. The top's whole run (10 jobs, the shift
workload's power and IR beside it) ran on the pending list of the layout of 3488d91,
whose two clock rows now had no miss left: SIGNOFF FAIL, 23 passed; failed: clocks
(only on those two rows) and record (hold moved from -44.1 to -18.1 ps, more than 2%
of the period); open: routing, drc, lvs, slack, electrical. The shift workload's
power and IR beside it: IR 1.43%. With the pending list renewed for this layout, a
second whole run (``signoff run signoff/kenitra_nse.toml -j 8 --out
build/signoff/kenitra_nse-2``, 2,491 s for its drc group) gives SIGNOFF OPEN, 25
passed; open: routing, drc, lvs, slack, electrical; record and levels pass. Beside
it, ``signoff run signoff/kenitra_nse.toml -j 4 --only slack,clocks --record`` gave
slack open (the renewed rows) and clocks 27 of 27 passed, and renewed
``runs/signoff.csv`` (hold -18.1 ps, setup -12.5 ps). ``make own-checks`` then ran:
flat timing fails (setup -16.8 ps in func at SS, hold -15.1 ps in func, -21.6 ps in
shift and -24.9 ps in capture at FF) and the clock-skew check passes (the lanes'
clock ports 6.6 ps apart at most at SS); layout figures, lane port buffers, both
four-state runs, both shift simulations (the busiest ``test_clk`` edge 25.2% of
19,017 scan flops) and the lane check pass.

.. image:: pictures/top_held_eco_2.png

The picture is the final stage's own (``reports/9_final.png``).

=========================================  ==============  ==============  ==============
Figure                                     Release 1.0     Trial, 51aa466  This layout
=========================================  ==============  ==============  ==============
Clock-pin slew, TT                         53.0 ps         30.4 ps         30.3 ps
``clk`` port skew, FF                      48.9 ps         46.5 ps         46.1 ps
Own deck, gaps under 18 nm                 (not run)       none            none
Setup, func, SS                            -69.4 ps        -10.7 ps        -12.5 ps (3)
Hold at FF, func                           \-              -9.2 ps         -7.5 ps
Hold at FF, shift                          \-              -9.8 ps         -3.4 ps
Hold at FF, capture                        -23.3 ps worst  -23.9 ps        -18.1 ps
Router violations                          160             111             43
Flow deck's DRC markers                    17              51              2
LVS shorts                                 27              13              11
Slew pins, SS / TT / FF                    14 / 4 / 4      27 / 20 / 15    15 / 8 / 4
IR, func / shift                           1.82% / 1.43%   1.84% / 1.43%   1.83% / 1.43%
Flat timing, hold                          -29.4 ps        -31.4 ps        -24.9 ps
=========================================  ==============  ==============  ==============

Release 1.0's hold figure is its worst over the modes (-23.3 ps at FF).

Hold at SS and TT meets in every mode. The slew pins (worst ``_47053_/B``, 375.3 ps
at SS) lie on nets that the closure ECO's slew step read under its 380 ps threshold
on its own extraction (the threshold rests on the trial's reading of the band's
worst net at 1.25 times sign-off's figure, which does not hold for these nets); 42 of the 43 router violations lie in bank 3's pin space (x = 126
to 129 um, y = 142 to 154 um), among them 10 M6 shorts and the short of ``_21797_``.

Not done
--------

- The slew pins at SS and TT stay over release 1.0's counts; the layout has been laid
  out once, and a second ECO on it is not made under this issue.
