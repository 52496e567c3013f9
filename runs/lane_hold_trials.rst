Partition: two trials on the shift and capture hold miss
========================================================

The routed partition misses hold in shift and capture by 13.3 ps at FF on 144
north-input paths (:doc:`lane_route_signoff_2`). Both trials below failed, were
taken out of the flow, and the partition was rebuilt as it was.

Cause
-----

The shift and capture SDCs give the clock a source latency of 0 to 30 ps, because
the top keeps the partition's two clock ports within 30 ps of each other. An input
delay counts from a ``clk`` register, and the register that captures the input is
also on ``clk``, but the hold check takes the early latency for the first and the
late one for the second. On global route, before any repair::

    Startpoint: gret0_value[50] (input port clocked by capture_clk)
    Endpoint: u_rob.return0_value[50]$_DFF_P_
                        0.0  135.8 v input external delay
                       30.0   30.0   clock source latency
                             -12.4   slack (VIOLATED)

Trial 1: capture-mode hold repair on the global route
------------------------------------------------------

A stage after the func global route loaded the capture SDC, routed again and ran
``repair_timing -hold`` with the flow's 15 ps margin. It met capture hold on the
estimate (-12.4 to +15.1 ps at FF, 227 hold buffers), but the same input paths are
tight for setup in func, and routed setup fell to -87.5 ps before the flavour-swap
ECO and -63.8 ps after it (the worst on ``tup_ready``, behind a 77 ps hold buffer)::

    nse_lane setup ECO by flavour swap
    before: slow setup WNS -87.5 ps, fast hold WNS 9.2 ps
    after: slow setup WNS -63.8 ps, fast hold WNS 9.2 ps, 435 swaps in all

The repair sees only the loaded mode, so it does not know the func setup of the
paths that it delays.

Trial 2: the spread on the ``ring_clk`` port only
--------------------------------------------------

The SDCs gave ``ring_clk`` alone a source latency of -30 to +30 ps, which keeps the
spread between the two trees and drops it between an input and its ``clk``
register. The early sign-off run on the partition's global placement refused it::

    FAIL  sdc          28 of 30 items passed, 159 s
        fail read/shift: ring_clk: set a source latency on the clock, not on a pin or port
        fail read/capture: ring_clk: set a source latency on the clock, not on a pin or port

The partition as it was
-----------------------

With both trials taken out, the partition was rebuilt from its tree stage at
be3ee49 and came out as in :doc:`lane_route_signoff_2` (the ECO again went from
-9.8 to +11.2 ps with 16 swaps). The whole sign-off run at ``-j 3`` took 29
minutes::

    SIGNOFF OPEN nse_lane (not signed off): 27 passed; open: slack;
      not applicable: frozen, antenna, rebuilt, levels, goals, faults

``gatesim`` now passes as well. The figures are those of the earlier run: setup
+7.0 ps at SS, func hold +6.1 ps at FF, shift and capture hold -13.3 ps at FF and
-2.5 ps at TT, static IR drop 0.307% (function) and 0.042% (shift, ``-D
workload=shift --only power,ir``).

Next
----

The miss stays in ``signoff/pending``. What is left is a hold repair that keeps
func setup, either with both modes loaded as scenes (``define_scene`` and
``read_sdc -mode`` exist in this OpenROAD, not yet tried) or as a hold ECO on the
routed database limited to the 144 endpoints and checked against func setup.
