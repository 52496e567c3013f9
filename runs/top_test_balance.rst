Clock balance and hold in the test modes
========================================

The routed top of :doc:`top_route_5` met setup in every mode and hold in func, but
missed hold by 293 ps at SS in capture and by 15.9 ps (SS) and 8.0 ps (FF) in shift.
This round traced the capture miss to the tree stage's balance, moved that balance
so that it delays one mode alone, added a balance of the test modes, and widened the
test-mode hold repair at global route. Both were tried on the stitched database of
:doc:`top_route_5` (flow of 2464f66, signed-off partition views) in a scratch folder,
at six threads, through the tree stage and a repair session; no route was run on
this trial.

Cause
-----

Sign-off's worst capture path (``timing/capture/SS/hold.rpt`` of :doc:`top_route_5`)
ran from ``u_top_regs.u_snap.hold_q[8]`` on group 3's clk tree to
``u_top_regs.u_snap.ring_value[8]`` on group 1's ring_clk tree::

    launch   test_clk 0.050, u_gate_ph3 GCLK 0.101, u_group_clk_mux3 0.121, ... CLK 0.481 ns
    capture  test_clk 0.066, u_gate_ph1 GCLK 0.235, u_group_ring_mux1 0.323,
             clkbuf_balance_126 ... clkbuf_balance_113 (14 buffers) 0.803, ... CLK 0.906 ns
    slack    -0.294 ns

The tree stage's balance brings every group tree to the lanes' register latency in
func. It put its buffers at the clock muxes' outputs, so they sit on the test path
too. The ring_clk port is near its muxes and the clk port far from its muxes. The ring
groups therefore took 13 to 14 buffers each and the clk groups fewer. In func these
are different clocks, so nothing balances them. In capture, one clock leaves all four
phase gates and both trees carry it; in shift, one phase does.

Change (commit 6225e9e)
-----------------------

* The functional balance puts its buffers on each mux's functional input (B1 of
  ``rtl/nse_clk_mux.v``). The arithmetic is unchanged, and the test path no longer
  passes through them.
* ``flow/kenitra_nse/test_balance.tcl`` then balances the test modes. A session of its
  own reads the capture constraints with the slow corner alone. It measures the mean
  register latency of the eight group trees, and for each lane its two pins' arrival
  plus the lane's insertion. Every tree or lane more than 10 ps and half a buffer short
  of the first round's latest gets buffers on its muxes' test inputs (A1). A lane's
  two muxes get the same buffers. The first buffer of a chain stands beside the phase
  gate, so that the gate drives a short wire.
* The tree nets take no non-default rule (``-apply_ndr none``). The global router of
  :doc:`top_route_5` dropped it on six root nets anyway, each drop followed by ten
  more congestion rounds (53 minutes for the stage).

A first version took a new target each round. The target crept by half a buffer a
round, 710 to 762 ps in six rounds, and the stage stopped on the round limit. The
target now stays at the first round's latest.

============  ==========================================================  ===========
Round         Capture latency at SS (ps): group clk 0-3, group ring 0-3,  Target
              lanes 0-3
============  ==========================================================  ===========
0             710 639 541 552, 252 360 295 229, 400 475 566 536          709.9
1             683 611 627 694, 683 604 646 694, 701 648 635 698          709.9
2             724 705 721 725, 714 698 709 694, 701 711 698 684          709.9
3             724 705 721 725, 714 698 709 694, 701 711 698 715          709.9
============  ==========================================================  ===========

143 buffers on the test inputs. The functional balance took 138 buffers (155 before on
the same database). The tree stage's report, against :doc:`top_route_5`'s tree stage:

=================================  ===============  ===============
Figure (placement estimate)        top_route_5      This trial
=================================  ===============  ===============
Setup WNS at SS                    -3.5 ps          +2.8 ps
Hold WNS at FF (func)              +5.7 ps          +12.7 ps
Hold buffers                       1,069 (2.46%)    1,026 (2.35%)
=================================  ===============  ===============

Test-mode timing of the trial's tree database, placement estimate, one corner a
session (``flow/sdc/kenitra_nse_capture.sdc`` and ``_shift.sdc``):

=======  ======  =========  ==========================================================
Mode     Corner  Hold WNS   Worst endpoint
=======  ======  =========  ==========================================================
capture  SS      -52.6 ps   ``u_top_regs.u_snap.u_request_sync.meta_q`` (ring-to-core
                            synchronizer, first stage)
capture  FF      -42.1 ps   the same
shift    SS      +26.4 ps
shift    FF      -20.5 ps   ``u_top_regs.conflicts_q[14]/SI``
=======  ======  =========  ==========================================================

Test-mode hold repair (commit e5f4526)
--------------------------------------

The global-route stage repaired only scan inputs in shift at FF (adfd236).
``repair_test_hold`` in ``flow/kenitra_nse/scan_hold.tcl`` now times shift and capture
at SS and FF, in four sessions that run side by side. Every endpoint under the hold
margin (15 ps) gets delay cells (HB4xp67) at its pin alone. A scan input always
qualifies. A data pin qualifies only when its functional setup slack is at least
150 ps, or when it has none (an asynchronous crossing). Output ports are listed and
left alone. On the trial's tree database:

* Round 1: 50 endpoints under 15 ps, worst -52.6 ps. They were the two synchronizer
  first stages (capture SS), one scan input (shift FF), and window base registers,
  snapshot registers and bank write-data pins within -13.3 ps (capture FF).
* Round 2: 3 endpoints, worst -4.2 ps.
* Round 3: none. 71 delay cells in all.

Not run on this trial: the global route, detailed route or sign-off. The rebuild with
both changes follows in :doc:`top_route_6`.

Region adjustments
------------------

A global route of :doc:`top_route_5`'s routed database was run again with region
adjustments over lane 2's return box (x = 155 to 185 um of the band, M2 0.40, M3
0.35, M4 0.25) and lane 1's box (x = 80 to 105 um, 0.35, 0.30, 0.20). The aim was to
send through-nets out of the boxes. This OpenROAD then reported 4.19 million M2
resources against 0.47 million without them, and ended with 3,495 overflow (2,224 on
M6, against 133 before). The trial was stopped before its detailed route, and the
option was taken out of the flow again (d101f57).
