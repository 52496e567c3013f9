Supply ECO on the routed top, and the short-edge gap deck
=========================================================

The layout that main built at 95d0aab breaks three of the kit's rules at places that
sign-off's default draw of DRC windows does not cover: M6.AUX.3 (M6 may not bend) at
(127.905, 159.744), (127.959, 159.744) and (127.905, 175.936) um, M6.S.1 (32 nm
vertical M6 spacing) at (127.932, 154.214), (127.932, 170.546) and (128.124,
162.176) um, and an M2 gap under 18 nm at (164.331, 145.341) um, which the flow's
deck does not measure at all. This record is of the rebuild of that commit, the
reading of those places, the supply ECO stage now in the chain
(``flow/kenitra_nse/eco_supply.tcl``, ``make top-eco-supply``) and the own deck
``signoff/decks/short_edge_gaps.drc``.

.. image:: pictures/top_supply_eco.png

The rebuild
-----------

``make lane-final lane-final-views NUM_CORES=12`` and then ``make top-final
nse_lane_VIEWS_TARGET=lane-final-views NUM_CORES=12`` from an empty ``build/`` on the
tree of 598080e (95d0aab with the own deck, which the flow does not read) gave the
layout of :doc:`release_1_1` again: the partition in 27 min, the top from synthesis to
GDS in 1 h 51 min, the detailed route's 13 passes leaving 30,562, 10,829, 9,389, 2,364,
1,265, 957, 762, 495, 415, 366, 228, 202 and 165 violations, the same 165 as that
record.

What lies at the three places
-----------------------------

Each place is one of the router's 165 violations in ``reports/8_route_drc.rpt``:

=============================  =============================================================
Place (um)                     Router violation there
=============================  =============================================================
M6.AUX.3 (127.905, 159.744)    Short on M6, VSS to ``_16986_``, box (127.905, 159.744) -
and (127.959, 159.744)         (127.959, 159.746): a signal wire over the top edge of the
                               M6 landing of a VSS via stack from M5 to M8
M6.AUX.3 (127.905, 175.936)    Short on M6, VSS to ``net8744``, at the landing of the same
                               strap 5.4 um up
M6.S.1 (127.932, 154.214),     Metal Spacing on M6, VSS to ``_16256_`` and to ``net9641``, and
(127.932, 170.546),            VDD to ``_02115_``, at landings of the same kind
(128.124, 162.176)
M2 gap (164.331, 145.341)      Metal Spacing and end-of-line rules on M2, ``net10143`` to
                               ``u_xbar.accept[43]``, box (164.327, 145.332) - (164.335,
                               145.350): an 8 nm gap between two signal wires at bank 4's
                               south-west corner
=============================  =============================================================

The landings are those of the bank grid's two-cut stacks from M5 to M8 on bank 3's
first strap pair (x = 127.932 um VSS, 128.124 um VDD, 0.6 um east of the bank's pin
edge). Each is 54 by 132 nm, so the router keeps 72 nm from it (the technology LEF's
wide-metal spacing) and the deck 32 nm. On the grid alone (``3_pdn.odb`` streamed to
GDS, the flow's deck on a clip of x = 120 to 150 um, y = 140 to 189 um) the deck finds
no M6 marker there, so the markers come from the signal wires that the router left on
the landings. Of the 165 violations, 30 join a supply net and a signal net: 23 on M6
at such landings, 7 on M4 at the banks' own supply pins and a rail stack's M4 landing.
The other 135 join signal nets, most of them in the same pin spaces of banks 3 and 4.

The supply ECO
--------------

The stage takes out each supply via stack between M5 and M8 whose metal lies in one
of those violations: its ``VIA56``, ``via6_7`` and ``via7_8`` and its M6 landing. The
signal wires stay as routed, so nothing is routed again and the timing netlist is
the same. ``check_power_grid`` must then find every shape of VDD and VSS connected,
or the stage fails; a probe that took out all of bank 3's first VSS strap's stacks
on ``3_pdn.odb`` made it fail (PSM-0069). On this route the stage took out 17 stacks
(51 vias, 17 landings) in 147 s: 6 on bank 3's first VSS strap, 7 on its first VDD
strap, 2 on its second VSS strap, one of the core grid's in the band at (141.972,
129.680) um and one of its core pair in bank 4's pin space at (163.572, 145.114) um.
Both nets stayed whole. The 7 violations on M4 have no stack to take out and stay.
``reports/8_2c_eco_supply.rpt`` lists each stack with its violations.

Sign-off
--------

``signoff run signoff/kenitra_nse.toml --only drc --seed 6`` on the layout with the
ECO (``build/signoff/eco_drc_seed6``, 2,432 s at 3 jobs beside a route) draws the
windows that hold the M6 places, and finds no M6.AUX.3 and no M6.S.1 marker in
them. It finds the six rules of :doc:`release_1_1` again with the same counts
(M4.AUX.3 2, M4.S.2 2, M5.S.2 2, M6.S.2 2, V5.S.1-2-3 2, V6.S.1-2-3 1, at x = 127 to
164 um, y = 141 to 149 um) and the own deck's one M2 gap::

   fail own/short_edge_gaps/M2.gap: 1 of 'M2 edges closer than 18 nm, whatever their
        lengths (M2.S.1 to M2.S.4-5)' at (164.33, 145.34) in kenitra_nse

The partition's whole run on the rebuilt partition gave SIGNOFF PASS, 29 passed
(``build/signoff/nse_lane``). A first whole top run, made before it, failed levels
(no run of the partition had judged its GDS) and record (power 63.9 mW against the
recorded 217.64, without the partition's power). The whole top run after the
partition's (``signoff run signoff/kenitra_nse.toml -j 13``, its drc group 885 s) gives::

   SIGNOFF OPEN kenitra_nse (not signed off): 24 passed; open: routing, drc, lvs,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Its figures against :doc:`release_1_1`:

=========================================  ================  =======================
Figure                                     Rebuild 1.1       With the supply ECO
=========================================  ================  =======================
Router violations (sign-off's check)       165               142
DRC markers of the flow's deck             11 in 6 rules     11 in the same 6 rules
Own deck ``short_edge_gaps``               (not run)         1 (M2, 8 nm)
LVS shorts                                 29                29
Static IR, func                            1.92%             1.92% (13.47 mV)
Setup at SS / hold at FF, capture (ps)     -3.7 / -44.1      -3.7 / -44.1
Slew pins SS / TT / FF                     19 / 14 / 11      19 / 14 / 11
Clock-pin slew TT / ``clk`` port skew FF   85.7 / 50.9 ps    85.7 / 50.9 ps
Power, func                                217.64 mW         217.64 mW
=========================================  ================  =======================

The LVS count stays at 29: the VSS short of rebuild 1.1 joined VSS to ``_16986_``
and to ``read_data[43]`` in one short; the ECO took the landing under ``_16986_``,
and VSS still meets ``read_data[43]`` at a rail stack's M4 landing in bank 4's pin
space, which has no stack between M5 and M8 to take out. The shift workload's power
and IR and the project's own checks were not run on this layout.

The short-edge gap deck
-----------------------

The flow's deck drops each M1 to M3 spacing marker that touches an edge of the
length class its rule leaves out, so a gap next to an edge of 36 nm or less is
judged by no rule. On the drawn layouts of ``tests/decks/fixtures.py`` it gave no
M2 marker for a 10 nm gap at a wire end, nor for two 1 um wires 17 nm apart. The own
deck measures every M1 to M3 gap under 18 nm on the whole layout, in 263 s on the
top's GDS (flat it had not finished after 15 min), and sign-off runs it as
``own/short_edge_gaps``. ``tests/decks/run.sh`` (CI step ``own-deck-test``) passes
with one marker on each of the six bad fixtures and none on the clean one, and fails
with the deck's distance set to 17 nm. On the partition's GDS it finds nothing; on
the top's it finds only the gap above. That gap is between two signal wires and the
supply ECO does not touch it: it stays a miss, listed with its figure.

Not done
--------

- The 135 violations between signal nets and the 7 on M4 stay; moving them needs a
  routing change in the banks' pin spaces, which this record did not make.
- A trial detailed route of 17 passes ran on the same global route, with
  ``ROUTE_END_ITER=16`` in ``flow/top_back.mk`` of a scratch worktree and the stage
  commands of ``make -n top-final`` (12 threads, at the lowest priority beside this
  sign-off). Its first 13 passes left the chain route's counts, down to 165, and
  passes 13 to 16 left 114, 72, 69 and 69. The supply ECO then took out 14 stacks (3
  of its 23 supply violations had none), and the final stage's estimates were setup
  -3.3 ps at SS and hold -18.4 ps at FF, against -4.5 and -16.9 ps on the chain's
  route. On its GDS the own deck finds no gap at (164.331, 145.341) um but two M3
  gaps under 18 nm, at (125.63, 145.82) and (127.05, 144.81) um, beside bank 3. It was
  not signed off, and the chain does not take it.
- The project's own checks (``make own-checks``) were not run again on this layout.
