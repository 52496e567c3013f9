Top clock trees: trunks, clock layers and the scan enable tree
==============================================================

:doc:`top_route_4` left the top at -176 ps of setup after routing. This record reads
the worst path of that layout, finds why its group trees came apart on the route,
and judges three changes to the tree stage at global route. It also covers the scan
enable tree of the test controller, the test clock's buffer and the port buffers,
which come from the same sign-off run. None of these changes has been routed in
detail yet.

Cause
-----

The worst setup path of the routed top (sign-off, func, SS) launches at 572 ps and is
captured at 396 ps, so its -176.0 ps of slack is all skew::

    clkbuf_4_7__f_u_desc_slice0.clk/Y (BUFx12)   0.0466   0.3611
    clkbuf_leaf_82_u_desc_slice0.clk/Y (BUFx8)   0.2090   0.5701
    u_xbar.g_bank_arbiter[6].u_arbiter.above[7]/CLK        0.5720

The leaf buffer's 209 ps is almost all wire. The net that feeds it,
``clknet_4_7__leaf_u_desc_slice0.clk``, runs from a last-level tap of the tree
builder's H-tree at x = 99 um to five leaf buffers at x = 73, 146, 146, 182 and
190 um. The router gave it 270 um of wire (M4 89 um, M5 150 um, M6 28 um, read from
the routed DEF) for a half-perimeter of about 140 um, detouring into the bank row.

The tree builder assigns cluster buffers to its last-level taps with a capacity of
15 a tap, so a dense stretch of the band pushes clusters to distant taps. On the tree
stage's database of the current flow, 30 of the 433 leaf buffers of the group trees
sit more than 20 um farther from their tap than from the nearest tap of the same
tree, and group 3's taps drive leaves up to 118 um away (``clkbuf_4_14__f`` at
x = 151 um drives a leaf at x = 269 um).

Trials
------

Each trial rebuilt the tree stage from the same stitched database (the flow of
b810689, with the final partition's views) and ran one global route without repair,
in scratch folders at 3 threads. Skew is the spread of register latencies inside each
group tree at SS, midway between early and late.

==========================  ==========  =========  =======  ============  ==============  =========
Tree stage                  Global rt.  Global rt  FF hold  Skew after    Skew on the     Latency
                            WNS (ps)    TNS (ps)   (ps)     tree (0 to 3) global route    at SS
==========================  ==========  =========  =======  ============  ==============  =========
Current flow                -244.4      -53,868    -61.7    115/84/68/113 145/81/98/185   408-427
Clock nets on M6 and M7     -211.1      -26,205    -23.2    115/84/68/113 107/75/107/104  402-422
Trunks, M6 and M7           -155.5      -22,066    -44.1    33/38/19/47   62/40/31/98     626-644
==========================  ==========  =========  =======  ============  ==============  =========

Clock nets on M6 and M7
    ``set_routing_layers -clock M6-M7`` and ``set_wire_rc -clock -layer M6``
    (CLOCK_MIN_ROUTING_LAYER). M6 and M7 are the widest layers the top routes, so the
    long tree nets lose most of their resistance, and global route keeps them off
    the crowded M4 and M5. Setup TNS halved.

Trunks
    Each of the four register-group nets is cut by x into eight slices of equal
    register count. Every slice gets a tap buffer at its registers' median place, the
    taps hang on a binary trunk of BUFx12 at the group's median height, and the tree
    builder then builds only the short trees under the taps
    (``flow/kenitra_nse/group_trunks.tcl``). The taps of a group are brought to its
    latest tap with whole buffers, once, against a fixed target. Skew inside the
    groups fell to a third after the tree and to a half on the global route, and
    the worst path's skew fell from 176 to 67 ps.

The trunks cost latency: group 0's registers span the whole band (lane 3's windows
in the east and banks 0 and 1 in the west), its mux drives the trunk root across
67 um, and its trunk has three levels, so its registers sit at about 626 ps at SS,
and every other group and the lane pins are delayed to it. On the global route its
trunk root's input slew was 156 ps; a buffer beside each mux now drives the root.

Two faults of the tree balance showed in these trials and are fixed. The tap balance
first followed its latest tap, and each round's whole buffer made a new latest tap
(group 0 rose from 626 to 674 ps in three rounds); its target is now fixed at the
first round. The lane balance delayed the lanes only when every group was late; with
one late group, the lanes stayed 190 ps early. It now delays the lanes once to the
latest group; doing it every round made the lanes and groups leapfrog until the
24-round limit.

The worst path left on the trunk trial's global route (no repair) runs from a port
arbiter of group 0 to a bank arbiter of group 1 (-155.5 ps). Its skew is 67 ps; the
rest is data, 1,026 ps, with slews the stage's repair has not yet fixed (an INVx1
driving 30.9 fF at 496 ps slew)::

    u_xbar.g_port_arbiter[6].u_arbiter.above[3]/CLK   0.6767 (group 0)
    _30512_/Y (INVx1)        30.9 fF  495.7 ps slew   193.0 ps
    _30513_/Y (AND3x1)                                202.2 ps
    u_xbar.g_bank_arbiter[3].u_arbiter.above[3]/CLK   0.6101 (group 1, capture)

Whole tree and placement change at global route
-----------------------------------------------

The committed placement, stitch, tree and global-route stages of 8ffa7f0 (trunks with
a buffer beside each mux, clock nets on M6 and M7, the scan enable tree, the test
controller's clock buffer and the port buffers) ran from the global placement of the
first routed pass, in a scratch folder at 3 threads (place 165 s, tree 503 s, global
route with its repair 2,536 s). Against the same stages of that pass
(:doc:`top_route_4`) and of the clean ``make signoff`` rebuild of 438509f, which ran
meanwhile:

=====================================  =============  ============  ==========
Stage, ps at SS (hold at FF)           top_route_4    438509f       8ffa7f0
=====================================  =============  ============  ==========
Placement, setup                       +51.0          \-            +31.8
Tree and repair, setup                 -9.2           \-            -5.1
Tree and repair, FF hold               +13.1          \-            +14.0
Global route before repair, setup      -223.7         \-            -142.8
Global route after repair, setup       -122.4         -154.8        -73.9
Global route after repair, TNS         \-             -9,604.8      -2,405.0
Global route after repair, FF hold     -70.7          -28.4         -10.8
Overflow after repair                  25             45            94
=====================================  =============  ============  ==========

The placement's worst path is now ``scan_out[3]`` (its func budget of 300 ps, with the
new output buffer). After the tree the groups sit at 565 to 573 ps at SS with 19 to
47 ps of skew, and on the global route at 576 to 605 ps with 31 to 86 ps. The worst
path on the global route is a lane's ``tup_ready`` input (-73.9 ps): the tree stage's
hold repair put a 134 ps HB4xp67 on it, because the lane's fast view asks hold at that
pin. The allocator follows at -61.2 ps (``g_bank_arbiter[2]``). The overflow sits in
the middle of the band, at x = 160 to 180 um, over the bank row's south edge:

.. image:: pictures/top_tree_trials_grt.png

A removal of hold buffers with hold to spare was tried in the global-route stage,
ahead of its repair: every buffer named by the hold repair whose worst hold slack at
FF through it exceeded the 15 ps margin by more than 70 ps was to go. On the first
global route of this trial none did (``tup2_ready``'s buffer reaches 100 ps only after
the repair and the second route), so the change was taken out. The buffer comes from
the global-route stage's own hold repair, which works on the placement estimate with
the signal wires scaled by 1.5: there the clocks take their placement estimate too,
the reference register of the port's input delay sits about 30 ps earlier than on the
global route, and ``tup2_ready``'s hold at FF without the buffer reads +13.9 ps, under
the 15 ps margin, against +41.8 ps on the global-route estimate (both read on this
trial's database with the buffer taken out). The lane's fast view asks 71.7 ps of hold
at that pin. Next: the hold repair on the global-route estimate after the second
route. A first try, with incremental routing, had not ended its first repair round
after 10 minutes and was stopped; a second, followed by a third whole route, stopped
with a Tcl error after its second route because its script was edited while it ran.
Neither is in the flow. Without the scaled-estimate hold repair, the second route of
that try left 36 overflow, against 94 with it.

Scan enable tree and test clock
-------------------------------

The first routed top failed capture mode on the registered scan enable: -1.30 ns of
setup to the lanes' ``scan_en`` pins and -474 ps of hold to top SE pins. The enable
fed about 4,430 SE pins through a chain of about 20 BUFx5 that placement repair had
strung, each driving some 50 pins and the next buffer. The hold check is physical: in
a shift frame phase 3 pulses at the frame's last test_clk edge, the edge at which the
enable register may fall, so the new value must reach each phase-3 flop after that
flop's clock edge, which comes through the phase gate, group mux and group tree.

The placement stage now replaces that chain with two branches from the register's
inverter (``flow/kenitra_nse/scan_enable_tree.tcl``): a short branch with a BUFx2
delay chain to the four lane pins, whose view asks 1.45 to 1.54 ns of setup and 87 to
102 ps of hold at SS, and a branch with an HB4xp67 delay chain and a BUFx12/BUFx8
tree to 4,429 SE pins in 141 leaves of up to 40. The tree stage then times capture
mode in one OpenROAD session a corner (SS, then FF) and sizes both delay chains: the
flop branch to 120 ps of hold margin, the lane branch to the middle of its window.
The test controller's six registers now hang on a buffer of their own, so that
sign-off's tree check sees a tree, while the four phase gates keep the port net.

On the placement estimate, from the same global placement, with the committed place
and tree stages of b810689 and with the two hooks added:

========================  ======================  ========================
Capture mode, ps          Before                  After
========================  ======================  ========================
SS setup                  -1,095.6 (u_lane3)      +178.9 lanes, +1,348.7 SE
SS hold                   -415.7 SE, -35.4 lanes  +321.4 lanes, +353.7 SE
FF setup                  +493.2                  +1,230.7 lanes
FF hold                   -231.3 SE, -11.2 lanes  +137.2 lanes, +138.2 SE
========================  ======================  ========================

Func mode moved by 3 ps or less (tree stage SS setup +14.7 against +14.0, FF hold
+13.1 against +13.2). The tree adds 225 cells where placement repair had put 102
buffers (+0.7% of cell area). The scripts stop with an error on an inverted SE
sink (seen on a copy with one extra inverter), on a missing capture SDC and on a
capture session that fails.

Port buffers
------------

Sign-off's ``electrical`` check counted 1,323 ports with no buffer. 1,260 of them are
south ports wired only to lane pins, and each lane already puts a buffer at every
such pin (the partition's own sign-off passes its port buffer check); there are no
rows between the lanes and the die's south edge for a top buffer. The placement stage
now runs ``buffer_ports`` on every other port (it inserted 402 input and 22 output
buffers) and leaves the lane-only nets alone. Sign-off reads the lanes as abstracts
and cannot see their buffers, so the project's own check
``scripts/checks/lane_port_buffers.py`` (``make lane-port-buffers``, part of
``make own-checks``) reads both final netlists and requires every lane pin behind
such a top port to meet only a buffer inside the lane. On the layouts of
:doc:`top_route_4` it found 1,260 such ports and no unbuffered pin. On a copy of the
lane netlist with one port's hold buffer renamed to an AND2x2 it failed, naming the
four top ports that reach that pin.
