RTL bench, coverage and mutants
===============================

The top-level bench ran on the RTL through ``signoff run signoff/kenitra_nse.toml
--only lock,design,bench`` and then ``--only mutants,coverage`` (6 threads). It decided
that the RTL meets both locked goals, and it led to two new runs for the mutants that
survived the first draw.

Figures
-------

==============================  ===========  =========  ==============================
Figure                          Goal         Result     Run
==============================  ===========  =========  ==============================
``tuples_per_kcycle``           >= 8000      8000       ``+test=workload``
``gather_latency_cycles``       <= 11        10         ``+test=latency``
Lines covered                   >= 90%       100%       all runs
Branches covered                >= 90%       99.6%      all runs
Mutants caught, all modules     >= 26 of 30  30 of 30   second draw pass
Mutants caught, control logic   >= 14 of 20  19 of 20   second draw pass
Wall time of the twelve runs    < 40 s       10.6 s
==============================  ===========  =========  ==============================

The steady window of the workload run runs from 1,622 ns to 5,718 ns (4,096 cycles).
The latency figure is one cycle above the plan's 9, because one spare cycle went to the
wire stage after the allocator (see the specification's cycle table).

First draw
----------

The first pass (twelve runs, four of them random seeds) caught enough mutants to pass
the bars but left five survivors::

    note: survivor 16 (all): rtl/nse_test_ctrl.v:61: bit 1 of a constant inverted in 'count_q == 2'd2'
    note: survivor 17 (all): rtl/nse_clk_mux.v:16: u_test_ctrl.u_group_clk_mux0.select stuck at 0 ...
    note: survivor 95 (control): rtl/nse_test_ctrl.v:44: ... stuck at 0 in 'if (!test_mode) begin' (closed_q)
    note: survivor 98 (control): rtl/nse_test_ctrl.v:43: u_test_ctrl.scan_enable_q inverted
    note: survivor 109 (control): rtl/nse_ring_snap.v:40: u_lane1.u_regs.u_snap.request_q stuck at 1 ...

None of the runs entered test mode, so nothing exercised the phase gates, the clock
muxes or the frame logic.

Better tests
------------

The four random runs were folded into two, and two runs were added. ``+test=capture``
starts test mode by the specified rule, runs the block on the capture pulses at
100 MHz, checks every tuple and ring reply, and watches every port for the frame
pattern (no change in a closed frame, changes only at edge 4f + 1 in a capture frame,
lane k's ports only at its own phase in a shift frame). ``+test=counters`` reads the
lane counters over the ring during heavy traffic and holds each read to the snapshot
bound of the specification.

Survivors 16, 17, 95 and 98 are caught by ``+test=capture``. Survivor 109 remains. It
makes the ring side copy the snapshot holding register again in the ring cycles right
after the real copy, while the synchronized acknowledge is still high. The holding
register cannot change then, because the core side loads it only on a new request, so
the copy writes the same word. No port shows a difference, which the counters run
confirms. It stays listed as a survivor.

Not run here: gate-level simulation, which needs the final netlists.

Partition draw after the bench additions
----------------------------------------

The partition's own draw was run again at commit aa74029, after the bench checks of
commit 6ff80b8 (exact idle-row latency, 1,027-neighbor rows, counts over 16 bits),
with ``signoff run signoff/nse_lane.toml --only mutants``::

    PASS  mutants      2 of 2 items passed, 193 s
    96.667 % (at least 85), 29 of 30 caught
    90 % (at least 70), 18 of 20 caught
    note: survivor 16 (all): rtl/nse_sync.v:14: u_regs.u_snap.u_acknowledge_sync.meta_q inverted
    note: survivor 91 (control): rtl/nse_ring_snap.v:31: u_regs.u_snap.acknowledge_ring stuck at 0 ...
    note: survivor 92 (control): rtl/nse_ring_snap.v:68: 'request_core && !acknowledge_q' stuck at 1 ...

That is up from 28 of 30 and 15 of 20 in the whole sign-off run of the routed
partition. The three survivors sit in the snapshot handshake and only let a
snapshot read be fresher than the specification requires.

Allocator fairness
------------------

The two-stage allocator left a survivor at ``rtl/nse_xbar.v:133``, the request term
of a bank's pointer advance (``bank_advance``). Stuck at 0, that bank's pointer never
moves, so the bank always serves its lowest requesting port first and one lane takes
the whole bank while the others wait. Stuck at 1, the pointer goes back to port 0 in
every cycle in which the bank has no request, so each burst after an idle cycle starts
at port 0 again. Each mutant changes one bank only. Every value still arrives, and no
run checked the order or the wait of ports that compete for a bank.

``+test=fairness`` checks both. A bank picks among eight ports round-robin, so a port
that keeps asking is offered within eight offers. When every port asks for one bank
alone, each offer is taken in the next cycle, so a lane's first tuple may come at most
7 cycles after an uncontended one, and a lane with tuples left emits one at least
every 8 cycles. The run holds all eight ports to this on each bank in turn (64
neighbors a lane). It then sends 96 bursts, 12 a bank, of one gather from each of two
to four lanes, with the bank idle between bursts. Each burst must be served in port
order from the port after the one that bank offered last, which the tuple times show
exactly. A bank needs at least two gathers that are due out of plain port order, or a
pointer that went back to port 0 would pass. The run takes 12.7 us of simulated time.
To stay within twelve runs, the two random runs were folded into one of seeds 1 to 4,
which checks the same 49,445 tuples.

A first version contested only two banks and missed both mutants, because each one
sits on a single bank. Draws of ``--only lock,design,mutants`` (3 threads):

=========================  ===========  ============  ============================
Bench                      All modules  Control       Survivors
=========================  ===========  ============  ============================
Fairness on two banks      30 of 30     17 of 20      100, 106 (the advance term
                                                      stuck at 0 and at 1), 111
Fairness on every bank     30 of 30     19 of 20      111
=========================  ===========  ============  ============================

Mutants 100 and 106 are now caught by ``+test=fairness``, and the first draw shows
that no other run catches them. On a copy of the RTL with one bank's advance term stuck
at 0 or at 1, the run fails in each of the sixteen cases. Survivor 111 is the snapshot
copy described above as survivor 109 and stays listed.

Kept offers under fill beats
----------------------------

The review's case A1 had no bench run. A copy of ``rtl/nse_xbar_arbiter.v`` without
the term that stops a port's pointer on a hidden first offer (``first[h] &
~eligible[h]`` in ``next_above``) passed all twelve runs, and so did a copy whose
pointer moves past the bank taken, the rule that the review found at fault.

``+test=fairness`` now ends with that case. The fill writes a beat in every cycle and
rewrites the values the window already holds. Lane 0 streams a 256-neighbor row whose
port 0 asks for banks 2, 4, 6 and 0 in step with the fill, with a second bank-2 entry
that reaches the port together with entry E on bank 1, once in each of the four fill
phases. A kept offer is taken by the 16th cycle of the offer with a beat in every cycle,
and the cycle table gives 10 cycles from issue to ``tup_``, so every tuple of the row
must come within 15 cycles of its time with no wait. The run checks from ``fill_time``
that exactly one phase hides bank 1 in E's offer cycle::

    ERROR at 14051.5 ns: hidden offers: lane 0 port 0 bank 1, neighbor 12 of the row
    waited 122 cycles, at most 15 since a kept offer is taken within 16 cycles with a
    fill beat in every cycle (pair 0 hidden in E's offer cycle)
    hidden offers: 243 later tuples of the row came late behind it

=============================  ================  =====================================
RTL                            Longest wait      ``+test=fairness``
=============================  ================  =====================================
As committed                   2 cycles          pass (seeds 1 to 7)
Stop term removed              122 cycles (E)    fail (seeds 1 to 7)
Pointer past the bank taken    122 cycles (E)    fail (seeds 1 to 7)
=============================  ================  =====================================

Both hand mutants pass the other eleven runs. The run grows from 12.7 to 14.0 us of
simulated time, and ``--only lock,design,bench`` (3 threads) passes with 7.0 s of
simulation for the twelve runs. A draw of ``--only lock,design,mutants`` (3 threads)
catches 30 of 30 and 20 of 20. That draw holds no mutant of the stop term, so the bars
say nothing about it.

Only lane 0 runs in this case, so it does not cover ports that also compete at a bank
while fills hide offers. The bound of 15 cycles is far above the 2 that the RTL needs
here, and a pointer fault that costs fewer cycles than that would pass.
