Closure ECO trial on the rebuild 1.1 top
========================================

The routed top of :doc:`release_1_1` misses two clock limits that the layout of
afd84f1 (:doc:`release_1_0`) met, clock-pin slew at TT (85.7 ps on three offer
registers) and ``clk`` port skew at FF (50.9 ps in fill slice 0), and is worse than
that layout on hold at FF, router violations, LVS shorts and slew pins. The stage
``top-eco-close`` (``flow/kenitra_nse/eco_close.tcl``, settings in
``flow/top_back.mk``) works on its routed database ``8_2b_eco_slew.odb`` and keeps
every other wire. It is a trial: ``top-final-db`` does not take its database, and
neither ``make signoff`` nor CI runs it. Both runs below were made by hand with the
stage's command from ``make -n top-eco-close``, at the flow's 12 threads for the
detailed route.

What the stage does
-------------------

It extracts the routed database in a session of its own and asks each timing
question in a session of one corner and one mode on that extraction, as sign-off
asks it. Then:

1. Port skew: the leaf drivers of ``clk`` port registers later than the port
   reference by more than 44 ps at FF take the super-low Vt flavour of their size
   (no wire changes).
2. Clock-pin slew: register clock pins over 55 ps at SS get a ``BUFx4`` (SL) of
   their own at their centre, fed from their leaf net.
3. Slew: each net with an input pin over 295 ps at SS gets a repeater halfway
   between its driver and its far loads.
4. Hold: each path under 8 ps in any mode at SS or FF gets delay cells at the pin
   nearest its endpoint whose setup slack at SS pays for them.

The new cells are legalized with every other cell locked, the nets that lost or
gained a pin lose their wires, the incremental global route gives them guides, and
the detailed route runs in a session of its own. It runs again after DRT-1231 (a
pin without access point, on a net it was not asked to touch) with that net's wires
destroyed.

First run: the stage as first written (not committed)
------------------------------------------------------

The first version took each load's position from its instance's centre, and asked
for one hold path an endpoint. It ran with ``ECO_ROUTE_END_ITER=3`` (four router
passes). It swapped 11 leaf drivers, put one clock buffer on the three offer
registers, 51 repeaters and 85 delay cells (137 cells, 127 nets rerouted); its
detailed route stopped twice with DRT-1231 (after 625 and 2,077 s, on ``_01344_``,
``_01584_`` and then ``_02595_``) and its third try ended with 205 violations. A
scratch final stage and ``signoff run --only parasitics,slack,clocks,electrical,
routing,lvs`` on it gave:

=========================  ==========================  ==========================
Figure                     :doc:`release_1_1`          First ECO run
=========================  ==========================  ==========================
Clock-pin slew, TT         85.7 ps, fails              passes
``clk`` port skew, FF      50.9 ps, fails              passes
Setup, func, SS            -3.7 ps (1)                 -554.3 ps (56)
Hold, capture, FF          -44.1 ps                    -32.8 ps
Hold, func / shift, FF     -16.5 / -16.9 ps            -10.1 / -10.2 ps
Slew pins, SS / TT / FF    19 / 14 / 11                46 / 42 / 42
Router violations          165                         205
LVS shorts                 29                          45
=========================  ==========================  ==========================

Both clock checks pass. The slew step made things worse: a lane's centre lies 60 um
below its pins, so the repeaters of the ``win_base`` nets to lanes 2 and 3 landed
in the 6 um channel between lanes 1 and 2 (``eco_slew_29`` at (144.7, 92.1) um, the
lane pins at y = 121 um). Their nets then detoured out of the channel: ``net9554``
read 88 fF and ``eco_slew_29``'s input 1.42 ns of slew at SS, and the path from
``u_top_regs.win_base[15]`` into lane 2 missed setup by 554 ps. The capture hold
miss stayed because ``stage_word``'s worst path got cells on one branch of the offer
mux while its other branches still missed (``entry_word[44]`` through ``_46956_``
into ``stage_word[12]`` at -32.8 ps).

.. image:: pictures/top_eco_close_1.png
   :width: 100%

Second run: the stage of 09b4589
--------------------------------

The run used the stage as 09b4589 commits it, except that its wire removal stood
inline and its extraction procedure in a file of its own; 09b4589 moved both into
``eco_common.tcl`` without other change. Changes against the first version: positions from the pins themselves (``dbITerm`` boxes), up to 8 distinct
hold paths an endpoint (``ECO_HOLD_PATHS``), and the detailed route up to its pass
16 (``ECO_ROUTE_END_ITER=16``; pass 17 rips up every wire again). The stage swapped
the same 11 leaf drivers, put the same clock buffer, 51 repeaters (the ``win_base``
ones now in the band, 221 um reach) and 91 delay cells (143 cells, 131 nets). Every
``stage_word`` branch that missed got cells or shares a pin that has them. Ten paths
from the ``fill_data`` ports into fill slice 0 (-25.1 to -20.7 ps in capture at FF)
got none: no pin on them has the setup. The detailed route stopped with DRT-1231 on
the same nets as in the first run (after 532 and 2,160 s), and its third try gave
these violations after each pass (``logs/8_3_eco_close_route_3.log``)::

   pass      0     1    2    3    4    5    6    7    8    9   10   11
   count  6522   930  628  299  233  204  176  138  131  129  113   99
   min      15    15    5    6    4    4    3    3    5    7    8   13

Pass 11 left 99 violations, fewer than the 165 of the rebuild's own 13 passes and
the 160 of afd84f1. Passes 8 to 11 kept 2.3 to 1.3 of the 12 threads busy on
average (CPU time over elapsed time in the log), and pass 12 had
not passed 30% of its work after 61 minutes (17:50 to 18:51) when the run was
stopped, so the stage wrote no database and this run has no sign-off figures. The
machine ran the top's whole sign-off beside it from 18:15.

Read after the runs
-------------------

* The stage mends both clock checks (first run, sign-off).
* Repeaters must be placed by pin positions: a lane is 119 um tall and its pins lie
  on its top edge.
* One hold path an endpoint leaves a wide mux's other branches missing; the second
  run puts cells on every branch under the margin.
* Ten fill-slice port paths in capture have no pin with setup to pay for delay
  cells; they need the fill slices' clock (fill slice 0's leaf drivers run about
  50 ps late at FF) rather than cells.
* A detailed route on this database rips up and reroutes every wire in its first
  passes (the router's passes 0 to 2 rip up everything in each window), so each ECO
  costs a whole detailed route, 40 to 45 minutes of it lost to DRT-1231 stops on
  the same three nets. ``ECO_ROUTE_DESTROY`` can name them ahead of the first try.
  Its later passes slow down on a few windows: the next run should end at pass 11
  (``ECO_ROUTE_END_ITER=11``), where it had 99 violations.

Not done: the second run's layout was not finished, so it was not signed off, and
the stage stays out of the chain.
