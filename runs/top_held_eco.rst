Closure ECO with held nets on a 17-pass route (trial)
=====================================================

A trial layout of the top for the open clock checks, hold, slew and the M1 to M3
gaps of :doc:`top_supply_eco`: the same placement and global route
(``7_2_grt_balance.odb`` identical to that record's), a detailed route of 17
passes, the setup, slew and supply ECOs as in the chain, and then the closure ECO
(``flow/kenitra_nse/eco_close.tcl``) with a detailed route that moves only the
nets it changes (``flow/kenitra_nse/held_nets.py``). Its chain is that of
51aa466. The layout passes both clock checks and has no gap under 18 nm, but it
leaves more DRC markers and slew pins than the layout of 3488d91 and than release
1.0, so main goes on building the layout of 3488d91 (:doc:`top_supply_eco`), and
the trial's stages stay outside the chain.

.. image:: pictures/top_held_eco.png

The 17-pass route, signed off before the closure ECO
----------------------------------------------------

The route of ``ROUTE_END_ITER=16`` (run in a scratch tree at 12 threads, 1 h 46
min) left 114, 72, 69 and 69 violations after passes 13 to 16; the supply ECO then
took 14 stacks. A whole top sign-off run on it (``signoff run`` in that tree, 11
jobs, the partition's own run of main beside it; no ``../shared`` there, so the
lock item did not run) gave SIGNOFF OPEN, 23 passed:

========================================  ==========================  ==========================
Figure                                    3488d91 (13 passes)         17 passes
========================================  ==========================  ==========================
Router violations                         142                         49
Flow deck's DRC markers                   11 in 6 rules               2 (M4.AUX.3)
Own deck, gaps under 18 nm                1 (M2, 8 nm)                2 (M3, 15 and 17 nm)
LVS shorts                                29                          11
Setup, func, SS                           -3.7 ps                     -3.2 ps
Hold at FF: func / shift / capture        -16.5 / -16.9 / -44.1 ps    -18.1 / -18.6 / -45.6 ps
Slew pins, SS / TT / FF                   19 / 14 / 11                19 / 14 / 9
Clock-pin slew, TT                        85.7 ps, 3 pins             86.0 ps, 3 pins
``clk`` port skew, FF                     50.9 ps, 15 registers       52.2 ps, 27 registers
IR, func                                  1.92%                       1.92%
========================================  ==========================  ==========================

The two M3 gaps: ``_17193_`` 15 nm from a VSS via landing at (125.63, 145.82) um,
which the router did not report, and the line ends of ``_21797_`` and ``net10444``
17 nm apart at (127.05, 144.80) um, which it reported.

The held-net route
------------------

A detailed route on a routed database rips up every wire of the windows it works
on, so each earlier ECO cost a whole route (:doc:`top_eco_close`). Here every
signal net that the ECO does not change gets a copy of its routed shapes as
special wires and is marked special, and the router routes only the others:

* The database's path iterator gives segments and vias but not the router's
  patches; ``held_nets.py`` reads those from a DEF of the same database (78,068
  patches).
* With special signal nets the router stops (signal 11) while writing access
  points back; pin access runs first on the unheld database and the route runs
  with ``-no_pin_access``.
* The router leaves special nets without wires; the release takes each held net's
  wire back from the held database and its guides from the placed one. The
  release fails if a held net has no wire there: the first version, which took
  the wires from the routed database, failed so (``_00000_``).
* With held metal over the cells, ``check_placement`` fails on blocked layers
  (DPL-0033): the fillers and the check run after the release.

Test on the 17-pass route's database, rerouting ``_17193_``, ``_21797_`` and
``net10444`` (8 threads, 4 min): a DEF of the result differs from the input's in
those three nets alone. ``_21797_`` and ``net10444`` routed clean; ``_17193_`` kept
three shorts.

ECO runs
--------

Each run's report is ``reports/8_3_eco_close.rpt``; the router's counts are those
of its own windows.

=============================  =======  ==========================================
Settings                       Cells    Detailed route
=============================  =======  ==========================================
Hold margin +8 ps, slew        161      11 passes, 84 violations, 43 of them
295 ps, one round                       within 0.5 um of a new cell; stopped at
                                        the fillers (DPL-0033)
The same, and the 52 signal    182      round 1: 101; round 2 (its violations'
nets of the route's report              nets freed): 113; stopped in round 3
rerouted too
Hold +3, slew 310, and the     117      round 1: 186; stopped
684 nets with M1 to M3 metal
over a new cell freed
Hold -18, slew 380 (51aa466)   38       round 1: 12; round 2: 6
=============================  =======  ==========================================

The last run swapped 11 leaf drivers to super-low Vt, put one clock buffer on the
three offer registers, 21 repeaters and 16 delay cells, and rerouted the two gap
nets. It was built to GDS and signed off by ``make signoff NUM_CORES=12
SIGNOFF_LANE_JOBS=3`` at 51aa466.

Sign-off of the trial layout
----------------------------

The partition: SIGNOFF PASS, 29 passed, with the own deck (no gap). The top:
SIGNOFF FAIL, 23 passed, on the pending list of 3488d91 (the clock rows had no
miss left, and the record item compared hold with 3488d91's):

=========================================  ===================  ==================
Figure                                     Release 1.0          Trial
=========================================  ===================  ==================
Clock-pin slew, TT                         53.0 ps              30.4 ps, passes
``clk`` port skew, FF                      48.9 ps              46.5 ps, passes
Own deck, gaps under 18 nm                 (not run)            none
Setup, func, SS                            -69.4 ps             -10.7 ps (3)
Hold at FF: func / shift / capture         -23.3 ps worst       -9.2 / -9.8 / -23.9 ps
Router violations                          160                  111
Flow deck's DRC markers                    17                   51
LVS shorts                                 27                   13
Slew pins, SS / TT / FF                    14 / 4 / 4           27 / 20 / 15
IR, func / shift                           1.82% / 1.43%        1.84% / 1.43%
Flat timing: setup / hold                  -29.4 ps hold        -17.6 / -31.4 ps
=========================================  ===================  ==================

The other own checks passed (clock skew, layout figures, lane port buffers, both
four-state runs, both shift simulations, lane check).

Read after the run
------------------

* DRC: 45 of the 51 markers are corner-to-corner spacing (M2.S.6 6, M3.S.6 39),
  nearly all between an ECO net and a held one (``eco_slew_7_net``,
  ``eco_slew_11_net`` and so on in sign-off's routing report). The router did
  not count them against held metal. The rest are M4.AUX.3 2 (the 17-pass route's
  own) and M6.S.1 4.
* Slew: 17 of the 21 repeaters went on the ``win_base`` broadcast nets
  (``net9539`` to ``net9614``, 221 um to the lanes' pins). Those nets end at lane
  pins, which have no transition limit in the lane's view, so sign-off did not
  judge them before; each repeater's own input now ends them, and reads up to 767
  ps at SS (``eco_slew_21/A``). The stage's slew step must leave nets whose far
  loads are lane pins alone, or place its repeaters by the sign-off's slew.
* Hold at FF in capture, -23.9 ps: ``fill_data[18]`` into fill slice 0. The
  ``stage_word`` paths were mended; the fill slice paths had one buffer at most,
  since their D pins have 40 to 50 ps of setup at SS.
* Main keeps the layout of 3488d91: the trial is worse than release 1.0 on DRC,
  slew, capture hold and flat hold. The ECO's stages stay in the tree outside the
  chain (``make top-eco-close`` after the chain of 51aa466).
