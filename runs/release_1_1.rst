Release 1.1 rebuild: the scan enable and first-read fixes
=========================================================

Both levels were rebuilt from an empty ``build/`` by ``make lane-final
lane-final-views`` and then ``make signoff NUM_CORES=12`` on the tree of e428f1d,
with the hold-cell rule of 3239c11 and the own checks of c76a01a (ccf8734 changes
only ``runs/signoff.csv``). The RTL differs from release 1.0 in two places: the test
controller's registers clear asynchronously on ``test_mode`` low (0d2168e), and the
top's snapshot loop takes its ring reset from the lane nodes' stage of the
pipeline, one ``ring_clk`` cycle before the lane nodes' logic (e428f1d). The
partition's RTL is unchanged. The partition took 49 min, the top's build from
synthesis to GDS 3 h 19 min (detailed route 2 h 16 min, 13 passes), and the
whole ``make signoff`` ended at 01:09 after 5 h 21 min with exit 2.

.. image:: pictures/release_1_1.png

Partition
---------

The partition's sign-off inside ``make signoff`` gave SIGNOFF FAIL, 28 passed, on its
record item alone::

   fail bench_steady_end_ns: 5968, recorded as 5718 (within 114)
   fail bench_steady_start_ns: 1872, recorded as 1622 (within 32.4)

The bench's bring-up now reads a core register at the 8th or 9th ``ring_clk`` edge
(``first_reads``), which moves the sustained run's steady window 250 ns later; the rate
stays 8,000 tuples per 1,000 cycles. ccf8734 renewed both figures at both levels with
``signoff run --only bench --record``. The verdict of a whole partition run after
that commit is given under `Partition again`_.

Top
---

SIGNOFF FAIL, 22 passed. Open on the pending list: routing, drc, lvs, slack and
electrical. Failed: clocks (two new misses), levels (the partition's verdict above)
and record (the slacks moved from release 1.0's row). Each now has a row in
``signoff/pending`` with these figures.

==========================================  ===============  ===============
Figure                                      Release 1.0      Release 1.1
==========================================  ===============  ===============
Global route overflow after repair          285              367
Router violations after the last pass       160              165
Setup at SS, func                           -69.4 ps (11)    -3.7 ps (1)
Hold at FF, func / shift / capture          -23.3 ps         -16.5 / -16.9 / -44.1 ps
Hold at TT, capture                         -9.5 ps          -9.2 ps
Slew pins over 320 ps at SS / TT / FF       14 / 4 / 4       19 / 14 / 11
Clock-pin slew at TT                        53.0 ps          85.7 ps (3 pins)
Port skew of ``clk`` at FF                  48.9 ps          50.9 ps (15 registers)
LVS shorts                                  27               29
Hold cells (one rule, top's cell area)      4.17% (flow)     4.74%
Cell area                                   4,649 um2        4,632 um2
Power, func                                 217.35 mW        217.64 mW
==========================================  ===============  ===============

Setup is nearly met: one endpoint, ``desc1_data[61]`` into
``u_desc_slice1.spare_data[61]``, misses by 3.7 ps. The worst hold is in capture at
FF, from a window's ``entry_word`` into ``u_xbar.stage_word``, and the fill port
paths into the fill slices miss by 16.5 ps at FF in func and shift. The layout is
different from release 1.0 even though the netlists differ only in the test
controller and one reset net, because global placement moves everything: the
overflow rose from 285 to 367 and the violations sit beside the pin edges of banks 3
and 4 this time. Bench, coverage (100% and 99.7%), mutants (30 of 30, 19 of 20; the
survivor is lane 1's ``nse_ring_snap`` ``request_q`` stuck at 1, as before),
equivalence, the RTL comparison, gate-level runs, crossings, power and IR pass.

Own checks
----------

``make own-checks`` ran every check. Flat timing fails (setup -18.2 ps in func at SS,
hold down to -44.1 ps in capture at FF), and every other check passes:

* clock-skew: lane clock ports at most 6.4 ps apart (release 1.0: 11.2 ps)
* layout-figures, with the one hold-cell rule::

     nse_lane      25034 cells,   1897 SLVT (7.6%),   591 hold cells (1.72% of cell area)
     kenitra_nse   33347 cells,   4035 SLVT (12.1%),  2205 hold cells (4.74% of cell area)
     block        133483 cells,  11623 SLVT (8.7%),  4569 hold cells (2.47% of cell area)

  The top's final report counts the same 2,205 cells (4.74%).
* layout-figures-overfill: 3,369 cells added to a copy of the partition take its
  hold cells to 10.50%, and the check fails on it as it must::

     FAIL  hold cells 10.50% of nse_lane's cell area (under 10%)
     LAYOUT FIGURES OVERFILL PASS: the check fails on hold cells past 10%

* xcheck-netlist and xcheck-netlist-stopped on both final netlists; the stopped run
  checks the four lane ports and the nets of 19,021 SE pins at 306 samples, all 0
* lane-port-buffers, both scan flush runs and lane-check

``make views`` built every view of both levels.

Partition again
---------------

A whole partition run after ccf8734 on the same build (``signoff run
signoff/nse_lane.toml -j 14``, 13 min) gives SIGNOFF PASS, 29 passed::

   SIGNOFF PASS nse_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's levels item was judged in ``make signoff`` against the earlier partition
verdict and was not run again.

Top again, with the record renewed
----------------------------------

A later session ran the top's sign-off whole on the same layout, after the
partition's whole run above, with ``signoff run signoff/kenitra_nse.toml -j 10
--record`` (35 min, its shift power and IR at 4 jobs beside it, and a closure ECO
trial's detailed route, :doc:`top_eco_close`, on the same machine). The final stage
and the GDS were first written again from ``8_2b_eco_slew.odb``, since a trial had
written them from the ECO's database; the figures equal those above::

   SIGNOFF OPEN kenitra_nse (not signed off): 23 passed; open: routing, drc, lvs,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` passes against the partition's SIGNOFF PASS, and ``record`` wrote the 17
figures into ``runs/signoff.csv`` (N/A in that run, as ``--record`` compares
nothing). The pending rows of both items were removed before the run.
A whole run after the record's commit (0a3c275), without ``--record``, on the same
build (``--out build/signoff/kenitra_nse-verify``, 10 jobs, 37 min, a CI run at 4
threads beside it) compares those figures and passes ``record``::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN kenitra_nse (not signed off): 24 passed; open: routing, drc, lvs,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

What was not done
-----------------

No ``signoff run --release`` was made at either level. The routing, hold, slew and
clock misses above are open; the closure ECO trial on this layout is recorded in
:doc:`top_eco_close`.
