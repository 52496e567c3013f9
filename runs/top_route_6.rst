Top rebuild with the test-mode balance
======================================

This run rebuilt the top from synthesis on the signed-off partition
(:doc:`lane_budget_signoff`) with the flow of this session: the clock muxes balanced
per mode and the test-mode hold repair of :doc:`top_test_balance`, the lanes' M7
grid at 5.4 um (f1ebea9), the func scan ports' 100 ps budget (82b323d), and the
renaming of nets that share an instance's name in the final stage (d25ad55). It ran
in a checkout of each commit named below, with ``make top-final
nse_lane_VIEWS_TARGET=lane-final-views NUM_CORES=12`` and, as in :doc:`top_route_5`,
the detailed route capped at four passes on the command line (``ROUTE_END_ITER=3``).

First global route (6225e9e to e5f4526), taken back
---------------------------------------------------

The first start also carried two other changes of 6225e9e: no non-default rule on
the tree nets (``-apply_ndr none``) and a 20% slew margin on the global-route stage's
``repair_design``. Synthesis, placement and the tree stage gave the figures of the
trial in :doc:`top_test_balance` exactly. The global-route stage took 1,158 s (3,152 s
in :doc:`top_route_5`), with no non-default rule dropped. Its first route left
35 overflow (107 before). The test-mode hold repair found 53 endpoints under 15 ps
(worst -51.9 ps) and added 57 delay cells. It skipped nine descriptor skid registers
(``u_desc_slice0.u_skid.spare_data``, up to -14.7 ps in capture at SS), whose
functional setup slack of 30 to 43 ps was under the 150 ps floor of that commit.

After repair the route was far worse than before:

==============================  =================  =================
Global route after repair       top_route_5        This start
==============================  =================  =================
Setup WNS, SS                   -19.2 ps           -104.8 ps
Setup TNS, SS                   -378 ps            -19,230 ps
Hold WNS, FF                    -19.6 ps           -50.0 ps
Overflow                        94                 40
Group clk trees' means, SS      585 to 618 ps      555 to 640 ps
==============================  =================  =================

The worst path ran from window 6 on group 0's trunk to window 0 on group 3's. Group 0's
four trunk stages took 104.7, 64.7, 108.7 and 84.5 ps at SS (86.7, 66.2, 70.7 and
69.2 ps in :doc:`top_route_5`). The group trees, balanced on the placement estimate,
came out 85 ps apart on this route, against 33 ps before. The trunk nets had no
non-default rule in either run. Their routes, and so their delays, changed with the
rest of the route; which of the two changes moved them was not separated. Both were
taken back (93db6ec), the detailed route that had started was stopped, and the tree
and global-route stages were run again. The repair now gives a data pin the delay
cells that its setup slack leaves room for, 25 ps each with 10 ps kept (e563acb).

Second global route (93db6ec to e563acb), taken back
----------------------------------------------------

With the non-default rule and the default repair margins back, the tree stage and
global route ran again. A fanout limit of 20 for the stage's ``repair_design``
(d637677) was added for the slew misses, since 70 of the 98 in :doc:`top_route_5`
lay on three return-mux select nets of 52 to 64 loads. The stage took 3,098 s,
and the router dropped the rule on tree nets ten times. Its first route left 110
overflow, and 125 were left after repair. The test-mode repair added 67 delay cells.

===============================  =================  =================
Global route after repair        top_route_5        This start
===============================  =================  =================
Setup WNS, SS                    -19.2 ps           -142.7 ps
Setup TNS, SS                    -378 ps            -10,489 ps
Hold WNS, FF                     -19.6 ps           -35.0 ps
Slew violations (estimate)       10                 4
===============================  =================  =================

The 15 worst endpoints were descriptor skid registers of ``u_desc_slice0`` on the
``desc0_valid`` port path. It took a 60 ps buffer of the fanout limit
(``fanout14049``, 20 loads) and then an HB4xp67 of the test-mode repair on the D pin,
104.6 ps at SS. The repair of e563acb had counted 25 ps of setup for a delay cell,
and these pins had 30 to 43 ps. The next endpoints were ``u_lane0/tup_ready``
(-51.6 ps) and descriptor slice 1 (-42.0 ps). The worst FF hold was a bank's write
data pin (bank 1, -35.0 ps): bank 1's clock buffer hangs on group 0's tree, and it
arrived 87 ps after the launching fill slice on group 2's. The detailed route had
started and was stopped. The repair now counts 110 ps for each delay cell on a data
pin, and the fanout limit is 40 (de8b7d5).

Third global route (de8b7d5), routed
-------------------------------------

The stage took 3,079 s. The router again dropped the tree nets' rule, one at a time,
each drop followed by more congestion rounds. Its first route left 110 overflow, and
114 were left after repair. The test-mode repair added 59 delay cells. It skipped
ten descriptor skid registers of ``u_desc_slice0`` (up to -14.7 ps in capture at SS,
30 to 43 ps of functional setup slack, under one cell's 110 ps).

======================================  =================  =================
Global route                            top_route_5        This run
======================================  =================  =================
Setup WNS at SS, before repair          -165.1 ps          -165.3 ps
Setup WNS at SS, scaled estimate        -327.1 ps          -327.1 ps
Repair's own final WNS (scaled)         +0.2 ps            +0.1 ps
Setup WNS at SS, after repair           -19.2 ps           -73.3 ps
Setup TNS at SS, after repair           -378 ps            -17,702 ps
Hold WNS at FF, after repair            -19.6 ps           -39.2 ps
Overflow after repair                   94                 114
======================================  =================  =================

Before repair, and on the scaled estimate that the repair works on, the two runs
agree. The difference comes with the route after repair. The worst endpoints are
again the allocator's (bank arbiters' ``above``, windows' ``issue_tag``,
``stage_word``, -55 to -70 ps) and a descriptor skid register (-73.3 ps). Their
launch is on group 0's trunk, whose first stage took 108.7 ps at SS (86.7 ps before).

The guides of the group trunk nets were summed on both routes. The long trunk nets
run at 1.5 to 2.4 times their half-perimeter, on M6 and M7 in the band:

========================  =========  ===========  ===========
Trunk net                 HPWL (um)  top_route_5  This run
========================  =========  ===========  ===========
``clknet_trunk_0_1``      118.3      245.1        218.9
``clknet_trunk_0_2``      127.7      233.1        304.9
``clknet_trunk_0_drive``  122.6      179.0        220.0
``clknet_trunk_3_28``     120.9      227.4        254.4
========================  =========  ===========  ===========

The tree stage balances the groups on the placement estimate, and the detours that
the crowded band gives the trunks move each stage by 20 to 40 ps from one route to
the next. The groups' skew on the route, and so the allocator's paths between
groups, then depend on how the trunks happened to route. Not tried in this session:
routing the trunks before the signal nets, taking them over the bank row's M6, or
balancing the groups again on the routed estimate.

Detailed route
--------------

Four passes at 12 threads, as in :doc:`top_route_5`:

=====  ==========  ========  ===========
Pass   Violations  Elapsed   top_route_5
=====  ==========  ========  ===========
0      26,408      15 min    26,307
1      9,336       20 min    9,022
2      8,417       16 min    8,018
3      2,258       15 min    1,992
=====  ==========  ========  ===========

Of the 2,258 violations, 1,548 lie in x = 160 to 180 um, y = 120 to 150 um, the same
part of the band over lane 2 as before. By type: end-of-line keep-out 946, shorts 570,
metal spacing 356, end-of-line spacing 227, V3 cut spacing 132.

Flavour-swap ECO
----------------

The ECO's first run (commit de8b7d5) took setup at SS from -158.1 to -30.4 ps with
1,494 swaps, and FF hold from -44.5 to -19.6 ps. The final report then read hold
-45.4 ps at SS. Among the swaps were group 0's trunk buffers
(``clktrunk_0_drive``, ``clktrunk_0_1`` to ``_4``), its taps and its clock mux. The
ECO took the cells of every pin of each failing path, and with propagated clocks a
path's pins begin with the launch clock's network. The swaps made group 0's clock
earlier, which helps the paths it launches and breaks hold into it, and the ECO times
hold at FF alone. The ECO now skips every cell before the launching register or port
(2550fae, and by clock net from 08e8fd9 and 2f1eb48 on, since a path's first pin is the
clock port and that first version still swapped the same 38 cells). It ran again on
the same routed database:

::

    before: slow setup WNS -158.1 ps, fast hold WNS -44.5 ps
    1134 clock nets left alone
    pass 1: 500 paths, 729 swaps (0 taken back for hold), slow setup WNS -83.1 ps, fast hold WNS -44.5 ps
    pass 2: 480 paths, 802 swaps (0 taken back for hold), slow setup WNS -83.4 ps, fast hold WNS -44.5 ps
    pass 3: 155 paths, 40 swaps (0 taken back for hold), slow setup WNS -83.4 ps, fast hold WNS -44.5 ps
    pass 4: 140 paths, 12 swaps (0 taken back for hold), slow setup WNS -83.7 ps, fast hold WNS -44.5 ps
    pass 5: 129 paths, 2 swaps (0 taken back for hold), slow setup WNS -83.7 ps, fast hold WNS -44.5 ps
    pass 6: 128 paths, 4 swaps (0 taken back for hold), slow setup WNS -83.7 ps, fast hold WNS -44.5 ps
    after: slow setup WNS -83.7 ps, fast hold WNS -44.5 ps, 1589 swaps in all

Without the clock cells the swaps stop at -83.7 ps. The worst path runs from the fill
controller's ``pair[0]`` to bank arbiter 5's ``above[1]``. The FF hold of the routed
database stays at -44.5 ps, on the write-data pins of banks 1 and 0. Their clock
buffers hang on group 0's tree, 87 ps after the fill slices of group 2 that launch
the data (the same pins as on the global route). The flow has no hold repair after
the detailed route. In :doc:`top_route_5` the ECO's clock swaps had lifted FF hold from
-26.5 to -11.0 ps, and so had hidden that.

The final stage's report (its own extraction, one corner a session):

==============================  =================  =================
Final report                    top_route_5        This run
==============================  =================  =================
Setup WNS at SS                 -10.9 ps           -83.7 ps
Setup TNS at SS                 -80 ps             -3,531 ps
Hold WNS at SS                  +13.8 ps           +17.7 ps
Hold WNS at FF                  +0.9 ps            -44.5 ps
Slew violations                 98                 128
Hold buffers                    2.73%              2.37%
==============================  =================  =================

Sign-off
--------

``signoff run signoff/kenitra_nse.toml -j 12`` (sign-off 1.6d, in a checkout of 2f1eb48,
the commit whose ECO made the final database)::

    FAIL  slack        52 of 63 items passed
    FAIL  ir           2 of 3 items passed
    OPEN  electrical   9 of 19 items passed
    OPEN  lvs          6 of 7 items passed
    OPEN  routing      3 of 32 items passed
    OPEN  drc          3 of 16 items passed
    OPEN  clocks       21 of 27 items passed
    SIGNOFF FAIL kenitra_nse (not signed off): 22 passed; failed: ir, slack; open: routing, drc, lvs, clocks, electrical, record

``ir`` fails only on its pending row, which no longer fails anything. The row was
removed. The shift workload was run as well, with ``-D workload=shift --only
power,ir``.

==========================================  ===========================  ===========================
Figure                                      top_route_5                  This run
==========================================  ===========================  ===========================
Setup, func, SS                             met (+6.3 ps)                -83.7 ps, 116 endpoints
Hold, func                                  met                          -23.2 SS, -44.5 FF (bank
                                                                         write data, skid registers)
Hold, shift                                 -15.9 SS, -8.0 FF            -12.4 SS, -25.9 FF
Hold, capture                               -293 SS, -111 FF (snapshot   -39.4 SS, -77.9 FF (bank
                                            registers)                   write data)
Output hold, shift FF                       met                          -12.9 ps (ring_out_data[1])
Slew pins over 320 ps (SS / TT / FF)        98 / 61 / 57                 128 / 1 / 1
Router violations                           1,992                        2,258
LVS shorts                                  106                          116
DRC markers                                 267 in 11 rules              286 in 13 rules
clk port registers over 50 ps, SS           1 (56.0 ps)                  38 (67.8 ps)
Clock pins over 60 ps slew, TT              34 (124 ps)                  25 (103 ps)
Static IR on VDD, func / shift              2.076% / 2.031%              1.655% / 1.428%
Static IR on VSS, func / shift              \-                           1.722% / 1.298%
Ports wired only to lane pins               1,205                        1,258
==========================================  ===========================  ===========================

Static IR now passes in both workloads, within 2.0%. The worst func drop moved to a
bank clock buffer in the bank row (11.6 mV at (162.4, 187.1) um). This comes from the
lanes' M7 grid at 5.4 um (f1ebea9). ``make lane-port-buffers`` passes on this run's
netlists: all 1,258 ports are wired only to lane pins and buffered in their lanes.

What the run shows
------------------

* The capture miss of :doc:`top_route_5`, the snapshot registers between a group's clk
  and ring trees, is gone, and capture's port registers meet their skew. The
  test-mode balance did what it was for.
* Every worst hold path left, in every mode, ends at a bank's write-data pins or a
  descriptor skid register. These are paths between register groups whose routed
  trees came out apart.
* Setup and func hold are worse than in :doc:`top_route_5`. The cause is the route
  of the group trunks, not the test-mode changes: the placement, tree stage and
  scaled estimate gave the same figures in both runs.
* :doc:`top_route_5`'s setup closure rested partly on the ECO swapping clock cells,
  which this flow no longer does.

The project's clock-skew check (``make clock-skew CHECKS_MODES="shift capture"``, on
sign-off's netlists and parasitics) passed in shift and capture at SS, TT and FF. The
two clock ports of each lane are at most 4.8 ps apart (SS), against the 10 ps budget.
Capture-clock insertion is 898.8 ps at SS, with 154.3 ps of skew across all
registers (sign-off checks the ports' registers, which pass). Not run on this layout:
the own flat timing, layout figures, four-state run and shift simulation.

.. image:: pictures/top_route_6.png
   :width: 600

Routed top after the ECO (supply nets hidden).

Where the band's tracks go
--------------------------

On :doc:`top_route_5`'s global route, the nets across the cut at x = 170 um (pins on
both sides) were traced back through buffers and inverters to their drivers:

=====  ===========================================================================
Nets   Driver
=====  ===========================================================================
522    bank outputs: 502 of the 512 bits cross once and 10 twice, so the repeater
       trees add only 10 crossings
485    unnamed logic of the crossbar. The cones of six sampled nets run from the
       windows' ``bank_request``, ``age`` and ``entry_bank`` registers and the bank
       and port arbiters' ``above`` registers to the windows' ``issue_tag`` and
       the crossbar's ``stage_word`` registers: the allocator's request and grant
       logic. 270 of the 485 span 10 to 40 um and 194 more than 40 um; 394 of
       those 464 have their lowest pin at y = 120 to 150 um (the band)
130    fill slices
88     return ports
67, 54 the ``desc2_`` and ``nbr2_`` ports, which cross the cut below lane 2, not
       in the band
56     windows
=====  ===========================================================================

The bank bits need their 512 crossings whatever the placement, as every lane reads
every bank (:doc:`top_bank_lines`). The allocator's logic is the next largest share,
and its cells are spread along the band between the windows beside each lane and the
arbiters in the middle. That share is where the band's demand can still come down. No
placement change was tried on it.
