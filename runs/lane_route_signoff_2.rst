Partition, second routed run and sign-off
=========================================

The partition was rebuilt from synthesis with the fixes that its first whole sign-off
run called for (:doc:`lane_route_signoff`), routed, given a setup ECO on the routed
database, and run whole through ``signoff run signoff/nse_lane.toml`` (31 minutes at
``-j 4``). Flow commits ec976c1 and 6372fda.

Fixes from the first run
------------------------

=====================================  ==================================================
First run's miss                       Change
=====================================  ==================================================
Shift and capture hold -76.2 ps on     Every chain starts and ends on a ``clk`` flop, so
``scan_in`` paths to ``ring_clk``      no scan port path falls under the bound between
chain heads                            the two clocks (``flow/scripts/scan_stitch.tcl``)
Slew on one 88-load net after routing  ``repair_design`` with 20% slew and capacitance
                                       margins at placement and global route
``ring_in_data[4]`` without a buffer   ``buffer_ports`` at placement
Setup -2.4 ps at SS                    10 ps setup margin at global route, then a
                                       flavour-swap ECO on the routed database
Gate-level runs failed on crossbar     the assertions wait for four reset cycles (RTL
assertions before reset                b8cb8ce)
=====================================  ==================================================

Setup ECO
---------

Routed and extracted, setup at SS came to -9.8 ps on six endpoints, all behind
``nbr_valid``: a 102 ps hold buffer from the capture-mode hold repair, then a
``BUFx6f`` from placement driving 64 load enables of the input skid buffer. The ECO
stage (``flow/nse_lane/eco_vt.tcl``) moves the cells of the failing data paths to the
SLVT flavour of the same layout, which keeps every wire::

    nse_lane setup ECO by flavour swap
    before: slow setup WNS -9.8 ps, fast hold WNS 6.1 ps
    pass 1: 6 paths, 16 swaps, slow setup WNS 11.2 ps, fast hold WNS 6.1 ps

A first version of the stage wrote its database in the session that had extracted
the wires. The GDS streamed from that database lacked two router patches on M2, and
sign-off's ``lvs`` failed (``gds/wires``). The stage now chooses the swaps in one
session and applies them in a second on the routed database as it was read, and the
views came out byte for byte the same.

Sign-off
--------

::

    SIGNOFF FAIL nse_lane (not signed off): 24 passed; failed: gatesim, slack,
    electrical; open: record

``gatesim`` and ``electrical`` failed only because their pending rows (the first run's
misses) no longer had anything under them, and those rows are now removed. The one
real miss is hold in shift and capture::

    fail hold/shift/FF: -0.013275 ns (at least 0), scan_in[0] to
      u_rob.u_output.buffer_pair[0][76]$_DFFE_PP_/SI; 144 of 7598 endpoints miss
    fail hold/shift/TT: -0.002457 ns, 1 of 7598 endpoints miss

Every failing endpoint is on an input-port path: ``gret*_value`` (108), ``win_base``
(21), ``gret*_tag`` (12), ``scan_in`` (2) and ``rst_n`` (1). In shift and capture the
two clock ports may differ by 0 to 30 ps, which func does not allow for. After the
tree, the capture-mode hold repair left +15.1 ps at FF on placement parasitics. The
func repair at global route and the routed wires then took 28 ps back. The next
round adds a capture-mode hold repair after global route.

========================================  ===========================
Figure (sign-off)                          Value
========================================  ===========================
Setup slack, func, SS / TT / FF            +7.0 / +91.4 / +130.6 ps
Hold slack, func, SS / TT / FF             +42.5 / +26.6 / +6.1 ps
Hold slack, shift and capture, SS / TT     +13.2 / -2.5 ps
Hold slack, shift and capture, FF          -13.3 ps (144 endpoints)
Cell area                                  3,522 um2 (25,205 placed cells)
Hold buffers (flow report)                 760, 2.2% of the cell area
Power, functional workload                 38.4 mW, 28.1 of it macros
Static IR drop                             0.307% (limit 0.4%)
Wire length                                135,881 um, 272,648 vias
DRC, LVS, routing, equivalence, RTL        pass
Gate-level runs, crossings, mutants        pass
========================================  ===========================

The macro power is the Liberty power of the ROB register files plus the 1.5 mW each
that the requirements give, which sign-off adds on top, so it counts high. The macro
figures rest on their typical-only views and are estimates.

.. image:: pictures/lane_route_2.png
   :width: 300
