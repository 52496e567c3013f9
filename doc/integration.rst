Integration notes
=================

These notes are for the tile owner who places Kenitra-NSE beside the tile's stream
buffer, apply unit and dispatcher. They say what the block needs from the tile and
what the hand-off holds. The ports and registers themselves are in :doc:`interface`.
The layout that main builds is rebuild 1.1's placement and global route with a
17-pass detailed route and the supply and closure ECOs (``runs/top_held_eco_2.rst``).
The sign-off state below is that layout's. The other figures here come from rebuild
1.1 of e428f1d (``runs/release_1_1.rst``), whose clock tree and views the ECOs change
only at a few leaf drivers and cells; they were not measured again on this layout,
unless another run is named. The partition is signed off and the top is not; its
misses are listed under `Sign-off state`_.

Outline
-------

The block is a rectangle of 292.032 x 189.0 um (55,194 um2, 1.545:1). The four lanes
stand in a row along the south edge, the eight value banks along the north edge, and
the crossbar band between them. Signals route on M2 to M6 in the lanes and on M2 to
M7 at the top. M8 and M9 carry only VDD and VSS.

==================  ==============================================================
Item                Position in the routed top (um, origin at the south-west corner)
==================  ==============================================================
Core                inset 1.08 from every edge
``u_lane0`` to      67.392 x 118.8 each, R0, at x = 2.16, 75.60, 149.04 and 222.48,
``u_lane3``         y = 2.16 to 120.96, with 6.05 um channels between them
Crossbar band       y = 120.96 to 145.92
Bank row            eight ``fakeram_256x64`` (16.72 x 42.0, R0) at a 36.72 pitch from
                    x = 17.17, y = 145.92 to 187.92
==================  ==============================================================

Pins
----

The pins were read from the routed database (``build/kenitra_nse/9_final.odb``). The
LEF abstract gives each pin's exact shape. The south pins stand directly below the
matching pins of each lane.

=====  =====================================================  ====  =====  ==================================
Side   Ports                                                  Pins  Layer  Position (um)
=====  =====================================================  ====  =====  ==================================
South  ``nbrK_``, ``tupK_`` for lane K, west to east:         1252  M5     lane 0 at x = 4.2 to 59.6,
       ``tupK_value``, ``nbrK_``, then ``tupK_index``,                     lane 1 at 77.6 to 133.1,
       ``last``, ``miss``, ``ready``, ``row``, ``valid``                   lane 2 at 151.1 to 206.5,
                                                                           lane 3 at 224.5 to 280.0
North  ``descK_`` above lane K                                264   M5     x = 62.3 to 68.5, 122.8 to 129.0,
                                                                           164.4 to 170.7, 225.0 to 231.2
North  ``fill_``                                              130   M5     x = 142.9 to 155.5
North  ``clk``, ``rst_n``                                     2     M5     x = 145.8 and 146.3
West   ``ring_in_``, ``ring_out_``, ``ring_clk``,             39    M4     y = 122.0 to 125.6
       ``ring_rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``test_clk``, ``test_mode``
East   none
=====  =====================================================  ====  =====  ==================================

VDD and VSS are pins on M9 only: straps 2 um wide that run the whole height of the
block, a VDD and a VSS strap every 5 um (58 VDD and 57 VSS straps).

Port budgets
------------

The budget of each port is in :doc:`interface`. It counts from the mean arrival of the
clock named below at the block's registers, so the tile times its side against the
same mean (the figures are under `Clocks`_). Sign-off takes that mean over the top's
own registers, with the lanes read as macros. A flat session that links the lanes'
netlists counts their registers too, and its reference lands 21 ps earlier in capture
at SS (``runs/top_route_12.rst``), so the tile should count from the table's means.
The test modes keep the functional budgets and move each port onto the phase of the
logic behind it.

================================  =========  ============  ==============  ===============
Ports                             Budget     func          shift           capture
================================  =========  ============  ==============  ===============
``nbrK_``, ``tupK_``, ``descK_``  450, 500,  ``clk``       phase 3 - K     ``capture_clk``
                                  550 ps
``fill_``                         550 ps     ``clk``       ``shift_ph0``   ``capture_clk``
``ring_in_``, ``ring_out_``       4 ns       ``ring_clk``  ``shift_ph0``   ``capture_clk``
``scan_in``                       4 ns       ``clk``       ``shift_ph3``   ``capture_clk``
``scan_out``                      4 ns       ``clk``       ``shift_ph0``   ``capture_clk``
================================  =========  ============  ==============  ===============

The scan budgets hold in shift and capture. In function the chain ends carry
functional flops that the tile never samples, so the scan ports keep only 100 ps
outside the block there, against ``clk``.

``rst_n`` and ``ring_rst_n`` are bounded to 1 ns from the pin to their synchronizer in
every mode, and ``scan_en`` to 1 ns in shift and capture, all without a hold check.
``test_mode`` is static and changes only while ``test_clk`` is stopped.

Each partition port keeps its own share of these budgets, which the specification
derives ("Partition port budgets"). In shift and capture one clock reaches both clock
ports of a lane through two trees. The partition is timed for up to 10 ps between
them, and the top must keep them within that figure (specification, "Partition clock
ports in test modes").

Clocks
------

``clk`` (1.0 GHz), ``ring_clk`` (100 MHz) and ``test_clk`` (400 MHz) are independent,
and the block builds its own trees from the pins. The table gives the insertion delay
from each clock pin to every register clock pin, through the lanes, and the skew
across those registers, at SS and FF from the project's own skew check
(``build/checks/flat/skew_*.log``), and the mean arrivals, which the port budgets
count from, from sign-off of the top. Values are in ps. The banks' clock pins are not
counted.

=======  ===============  =========  ==========  ====  ==========  ====  =============
Mode     Clock            Registers  SS          SS    FF          FF    Mean
                                     insertion   skew  insertion   skew  SS / TT / FF
=======  ===============  =========  ==========  ====  ==========  ====  =============
func     ``clk``          17,939     781 to 845  64    418 to 497  79    760 / 541 / 416
func     ``ring_clk``     1,106      706 to 743  37    358 to 417  59    671 / 461 / 343
all      ``test_clk``     6          117 to 117  1     54 to 55    1     103 / 68 / 49
shift    ``shift_ph0``    4,801      844 to 932  88    430 to 543  113   832 / 594 / 458
shift    ``shift_ph1``    4,756      867 to 920  53    443 to 492  49    840 / 589 / 446
shift    ``shift_ph2``    4,706      863 to 912  49    440 to 481  41    829 / 574 / 429
shift    ``shift_ph3``    4,782      861 to 906  45    444 to 494  50    821 / 573 / 430
capture  ``capture_clk``  19,045     844 to 932  88    430 to 543  113   830 / 583 / 441
=======  ===============  =========  ==========  ====  ==========  ====  =============

Most of the skew is inside the top's own registers (64 ps on ``clk`` at SS, against
33 ps over the lanes' registers), where the far taps of a group's trunk run late
against its near taps. ``test_clk`` reaches only the test controller's registers.
On rebuild 1.1 sign-off found 15 of the top's 663 ``clk`` port registers more than
50 ps from the mean at FF in func (50.9 ps the farthest, in fill slice 0); the
closure ECO moves their leaf drivers to the super-low Vt flavour, and on the layout
that main builds the check passes (46.1 ps at FF).

At the lanes' clock pins in shift and capture, the two ports of a lane differ by up to
6.4 ps at SS (lanes 1 and 3), 4.8 ps at TT and 3.6 ps at FF, against a budget of 10
ps.

===========  =====  ===================  ===================  ===============
Lane         Phase  ``clk`` pin, SS      ``clk`` pin, FF      Port difference
                    (early to late, ps)  (early to late, ps)  SS / FF (ps)
===========  =====  ===================  ===================  ===============
``u_lane0``  3      534 to 616           272 to 312           0.6 / 0.4
``u_lane1``  2      540 to 621           277 to 316           6.4 / 2.3
``u_lane2``  1      539 to 618           284 to 324           1.6 / 0.5
``u_lane3``  0      561 to 643           297 to 338           6.4 / 3.6
===========  =====  ===================  ===================  ===============

Inside a lane, the mean arrival from its ``clk`` pin is 241, 171 and 130 ps at SS, TT
and FF in func, and 257, 186 and 145 ps in shift and capture (sign-off of the
partition).

Resets
------

Both resets are asserted asynchronously and released inside the block through
two-stage synchronizers, so the tile may drive them from any clock. The tile may
reset the ring and the core separately. What each reset clears is in the
specification ("Resets").

==============  ====================================  ========================================
Reset           Minimum length                        After release
==============  ====================================  ========================================
``rst_n``       100 ns with ``clk`` and ``ring_clk``  ``nbrK_ready``, ``descK_ready`` and
                running (100 ``clk`` and 10           ``fill_ready`` are high from the 5th
                ``ring_clk`` cycles)                  rising ``clk`` edge with ``rst_n`` high,
                                                      so the first transfer is taken at the 6th
``ring_rst_n``  100 ns with both clocks running       a packet is accepted when its header is
                (10 ``ring_clk`` and 100 ``clk``      sampled at or after the 8th rising
                cycles)                               ``ring_clk`` edge, with ``ring_in_valid``
                                                      low at the edge before
==============  ====================================  ========================================

In capture mode each clock takes one pulse a frame, so each reset must last at least
100 frames (1 us). Each ``ready`` output falls within 4 ``clk`` cycles of ``rst_n``
falling, and a transfer accepted in those cycles is discarded.

Host sequence
-------------

After power-up the host holds both resets for at least 100 ns with both clocks
running and then releases them. A pass over one window then goes as follows.

1. Write ``WIN_BASE`` (hop 0, register 1) over the ring. This also clears the fill
   pointer.
2. Wait 3 ``ring_clk`` cycles after the rising edge of ``ring_clk`` that takes the
   packet's last byte, then send up to 1,024 fill beats of two values each, in offset
   order.
3. Send each lane's descriptors and neighbor streams. Pad the last word of a block and
   set descriptor bit 63 on its last row.
4. Take the tuples. Before the next window, read ``STATUS`` (register 4) of every lane
   (hops 1 to 4) until bit 0 shows idle.

The counters can be read over the ring at any time. A read's reply leaves
``ring_out`` 6 ``ring_clk`` cycles after the header entered ``ring_in``.

Power grid and bumps
--------------------

The block expects the tile's bumps on a 50 um checkerboard over it, VDD and VSS
alternating, 16 um pads on its M9 straps. Over 292 x 189 um that is 6 columns and 4
rows, 12 bumps a rail. Sign-off models each pad as 24 points on the three M9 straps of
its rail under it (``signoff/power/kenitra_nse_bumps.toml``, written from the
floorplan).

==========  ======  ======  =======  =======  =======  =======
Row y (um)  x 19.8  x 69.8  x 119.8  x 169.8  x 219.8  x 269.8
==========  ======  ======  =======  =======  =======  =======
169.5       VSS     VDD     VSS      VDD      VSS      VDD
119.5       VDD     VSS     VDD      VSS      VDD      VSS
69.5        VSS     VDD     VSS      VDD      VSS      VDD
19.5        VDD     VSS     VDD      VSS      VDD      VSS
==========  ======  ======  =======  =======  =======  =======

A VSS pad sits 2.5 um east of the column's x, over the VSS straps.

=======  ================================================================
Layer    Top grid (``flow/kenitra_nse/pdn.tcl``)
=======  ================================================================
M9       2.0 um straps, a VDD and VSS pair every 5.0 um, the block's pins
M8       2.0 um straps, a pair every 5.4 um
M7       0.544 um straps, a pair every 10.8 um, onto the lanes' M6 pins
M6       0.288 um straps, a pair every 5.4 um, 27 pairs south of the bank
         row only (its M6 tracks carry the bank output buses)
M5       0.12 um straps, a pair every 5.4 um over the rows and every 1.8 um
         over the banks, onto their M4 pins
M1, M2   row rails
=======  ================================================================

Each lane's own grid ends in 22 M6 straps a rail, which are its supply pins. The
static IR limit of 3% at 1.25 times the workload power is 2.4% at the simulated power,
split 2.0% to the top grid and 0.4% to a lane's grid (specification, "Power grid and IR
budget"). Sign-off ran each level on both workloads on this layout. Power is at TT.

=====================  =========  ========  ===========  ===========  =====  ======
Workload               Level      Power     VDD drop     VSS drop     Share  Result
=====================  =========  ========  ===========  ===========  =====  ======
Peak functional        top        217.6 mW  1.829%       1.915%       2.0%   pass
Peak functional        partition  38.44 mW  0.285%       0.307%       0.4%   pass
Shift, random data     top        158.9 mW  1.428%       1.299%       2.0%   pass
Shift, random data     partition  4.71 mW   0.043%       0.035%       0.4%   pass
=====================  =========  ========  ===========  ===========  =====  ======

The top's worst functional points lie beside bank 4's pin column, at a clock tree
leaf: VDD at ``clkload255`` (162.5, 181.2) um and VSS at
``clkbuf_4_13__f_clknet_tap_2_8`` (162.4, 181.4) um. Added to the lane's own drop,
the block reaches 2.11% on VDD and 2.22% on VSS in function, inside the 2.4% of the
whole block. In the top's shift run each lane counts at its functional 38.44 mW,
because sign-off takes a partition's power from its latest whole run, so that figure
errs high. The same run shifts no random data through the top's own chain segments,
because the partitions are simulated as RTL there with ``scan_out`` tied low. All of
these figures are estimates (see below).

Test
----

In test mode each lane runs on one of four phases of ``test_clk``, and the top's
register groups are spread over the same phases. The phase and chain map, and the
tester's frame (the start rule for ``test_mode``, when ``scan_en`` and ``scan_in`` may
change and when ``scan_out`` is valid) are in :doc:`scan`. In function ``test_mode``
is held low, and ``test_clk``, ``scan_en`` and ``scan_in`` are then ignored: the scan
enable is 0 from power-up, and ``test_clk`` may stay stopped.

Sign-off state
--------------

The layout that main builds carries the current RTL through both levels: rebuild
1.1's placement and global route, a 17-pass detailed route, the supply ECO of
``runs/top_supply_eco.rst`` and the closure ECO of ``runs/top_held_eco_2.rst``. The
partition gives SIGNOFF PASS. The top's whole run on that layout, after the
partition's own run, gives SIGNOFF OPEN, 25 passed, with the misses below on the pending list
(``signoff/pending``).

===============  ======================================================  ===================
Level            Open items                                              Verdict
===============  ======================================================  ===================
``nse_lane``     none (the own deck runs here too)                       PASS, 29 passed
``kenitra_nse``  routing, drc, lvs, slack, electrical (table below)      OPEN, 25 passed
===============  ======================================================  ===================

======================  ==================================================================
Top check               Figure on the layout that main builds
======================  ==================================================================
slack                   Setup -12.5 ps at SS in func on 3 endpoints (``fill_data[3]``
                        into fill slice 0). Hold at FF -7.5 ps in func, -3.4 ps in
                        shift and -18.1 ps in capture (a window's entry word into
                        ``u_xbar.stage_word[9]``). Every mode meets hold at SS and TT.
routing, drc, lvs       43 router violations, 2 DRC markers (M4.AUX.3) and no gap under 18 nm, 11 shorts
electrical              15 pins over the slew limit at SS, 8 at TT and 4 at FF. The
                        port buffer item, read by sign-off with each lane as an
                        abstract, is on the pending list as a ``tool:`` row; the
                        project's own check finds every such port buffered inside its
                        lane.
======================  ==================================================================

Estimates
---------

The banks (``fakeram_256x64``) and the ROB macros (``fakeregfile_128x64``) have only
a typical Liberty view. Timing derates their cells by 10% each way at every corner, so
every timing figure of a path that starts or ends at a macro is an estimate, at both
levels and in the partition's slow and fast Liberty views. The top's func hold miss at FF is
one such path (a fill slice into a bank's write data). Power and IR drop are estimates
at both levels, because the macros' power is their Liberty power plus the fixed
figures of the specification (2.0 mW a bank and 1.5 mW a ROB macro in function, 0.05 mW
each in shift). The pin positions, outline, clock insertion and skew (the banks' clock
pins are not counted) and the scan figures do not rest on the SRAM views.

Hand-off views
--------------

The hand-off holds, for the partition and the top, the GDS, the netlist, the LEF
abstract, Liberty views at SS, TT and FF, the SPEF and the SDC of each mode, all
written from the routed databases. ``make views`` builds both levels to their routed
databases, the top on the routed lane's views as ``make signoff`` builds it, and then
writes the views into ``build/views/nse_lane/`` and ``build/views/kenitra_nse/``.
``make signoff`` runs it as its last step. ``make views-write`` writes the same views
from databases that already exist, in the build folder that ``VIEWS_BUILD`` names
(``build`` by default), into ``VIEWS_DIR`` (``build/views``), with ``VIEWS_THREADS``
threads (4). Each view is a stage of its own, ``views-<level>-<view>`` in the table
below, and is written again only when the content of its inputs changes. A missing
database stops the target with its name before any view is written. The phase and
chain map is in :doc:`scan`.

``make views`` writes the top's views from the layout that main builds, with the
open misses listed under `Sign-off state`_.

========  ==============================  ==========================================
View      Files and make target           Written from
========  ==============================  ==========================================
GDS       ``<level>.gds``,                ``9_final.gds``. The ROB register files and
          ``views-<level>-gds``           the banks are empty cells, because the kit
                                          has no layout of them. The top's GDS holds
                                          the partition's layout.
Netlist   ``<level>.v``,                  ``9_final.v``, without taps, fill and decaps
          ``views-<level>-v``
Abstract  ``<level>.lef``,                Partition: ``nse_lane.lef``, which
          ``views-<level>-lef``           ``lane-final-views`` writes from
                                          ``9_final.odb`` and the top is built on.
                                          Top: ``write_abstract_lef`` on
                                          ``9_final.odb``.
Liberty   ``<level>_slow.lib``,           ``9_final.odb`` with ``9_final.spef``, func
          ``<level>_typical.lib``,        mode, one OpenROAD session a corner
          ``<level>_fast.lib``,
          ``views-<level>-lib-<corner>``
SPEF      ``<level>.spef``,               ``9_final.spef``, for all three corners
          ``views-<level>-spef``
SDC       ``<level>_<mode>.sdc``,         the mode's SDC in ``flow/sdc/``, read on
          ``views-<level>-sdc-<mode>``    ``9_final.odb`` with its parasitics and the
                                          slow corner
========  ==============================  ==========================================

The partition's abstract has its signal pins on M4 and M5, VDD and VSS on its M6
straps, and obstructions over the whole outline on M1 to M6. For the top,
``write_abstract_lef`` gives the signal pins on M4 and M5 and the supplies as pins on
the M9 straps alone. The M8 straps appear only as an obstruction, and the obstructions
cover M1 to M9, including M9 over the supply pins, so a tile flow that refuses pins
under an obstruction must cut the M9 obstruction back to the gaps between the straps.
The top's obstructions also stop 1.08 um short of its east edge, where the block's own
shapes end. The abstract stage fails on a pin or obstruction outside these layers
(``flow/views/lef_layers.tcl``).

The Liberty views are written by ``write_timing_model`` from bare ports. The mode SDC
is read without its ``set_driving_cell`` lines, because the tool counts a port's
driving cell into every arc of that port, and the tile times its own drivers. Each
session loads one corner alone, because with several loaded every view gets the slow
delays and the fast view hides hold misses. The top's view of a corner takes the
partition's view of the same corner for the four lanes. The clock pins carry each
level's own clock insertion (``min_clock_tree_path`` and ``max_clock_tree_path``).

Each clock-to-output arc of a view carries one delay for both early and late
analysis. On the routed partition of 1bc791c (func, every output, one sta session a
corner with its own SDC and SPEF) that delay lies about 3% under the output's latest
arrival, and the earliest arrival lies 7 to 9% under the arc less the 5% early derate:
up to 21 ps at FF, 28 ps at TT and 40 ps at SS. A parent that times hold at these
outputs with the views and the plain early derate is that much optimistic. The top's
SDCs therefore derate the lanes' arcs early by 0.86 (48e5075); a tile that takes the
views should do the same or time those paths flat. On the routed top of
``runs/top_route_8.rst`` the derate took func hold at FF from -3.7 to -13.6 ps (2 to
63 endpoints, lane request offsets into the windows' entry words) and shift output
hold at FF from -5.4 to -8.2 ps (2 to 116 endpoints, lane tuple outputs straight to
the ports); its figures are in ``runs/top_route_9.rst``. The first routed top with the
derate (``runs/top_route_10.rst``) missed output hold by 9.3 ps in shift at FF on 85 of
lane 3's tuple outputs, which reach the south ports with no top cell between, and
route 11 by 14.9 ps on 153 of them; in ``runs/top_route_12.rst``, with the group
trunks repeated, output hold passes in both test modes. The margin of those ports
depends on where the top's clock puts each lane's pins against its phase's registers,
so a raised hold budget inside the partition is still the robust fix.

Both levels' Liberty views rest on func mode. At the top ``test_mode`` is 0 and the
registered scan enable holds every scan mux and gate test enable off, so the top's
views have no scan or ``test_clk`` paths, and shift and capture are timed from the
netlist, SPEF and SDC. The partition's views are written with its ``scan_en`` port
free of the func SDC's case analysis, so ``scan_en`` has setup and hold arcs to ``clk``
and ``ring_clk``. The banks and the ROB register files have only a typical Liberty
view, which stands in at SS, TT and FF, so every arc through a macro is an estimate in
all six views (see `Estimates`_).

The stage ``views-<level>-lib-check`` reads each corner's view in its own sta session,
as one instance between ports with a propagated ``clk``, 10 ps input slew and a 4 fF
load, and fails unless the clock-to-output delay falls from SS to TT to FF. The
figures below come from ``make views`` in rebuild 1.1 (``runs/release_1_1.rst``), the
layout that main builds (ps).

=========  ============================  ======  ======  ======
Level      Arc                           SS      TT      FF
=========  ============================  ======  ======  ======
Partition  ``clk`` to ``tup_valid[0]``   450.4   310.8   231.7
Partition  ``nbr_valid`` setup           163.5   113.8   101.5
Partition  ``nbr_valid`` hold            59.5    49.7    43.2
Top        ``clk`` to ``tup0_valid[0]``  940.9   664.4   506.9
Top        ``nbr0_valid`` setup          -306.7  -226.1  -163.6
Top        ``nbr0_valid`` hold           538.1   395.4   312.7
=========  ============================  ======  ======  ======

The top's arcs carry its clock insertion (760 ps mean at SS on ``clk``): an input may
arrive up to 307 ps after the edge at the ``clk`` pin and must then stay stable for
538 ps, and an output leaves 941 ps after that edge. The port budgets of
:doc:`interface` count from the mean arrival instead, so a tile that times the block
by its budgets should move its own clock by the means under `Clocks`_.

Sign-off writes a SPEF for SS, TT and FF from the kit's one extraction rule set. In
rebuild 1.1 its three files of each level were identical, and the top's matched the
flow's ``9_final.spef`` in everything but the date line, so each level ships one SPEF
for all three corners.

The mode SDCs source the sign-off installation's helper procs and place each port
budget against the register nearest the mean clock arrival. The hand-off SDC is that
result as OpenROAD's ``write_sdc`` gives it, in plain commands with propagated clocks
and each port delay referenced to that register's clock pin (``-reference_pin``),
chosen with the slow corner and the routed parasitics loaded. Each file starts with
``set_units`` (ps and fF) and names its source file, which holds the reason for every
timing exception, since ``write_sdc`` drops comments. A fresh sta session reads each
file back on the final netlist, and the stage fails on any message from that read or
when the clocks it defines differ from those of the writing session.
