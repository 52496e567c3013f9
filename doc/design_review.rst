Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements
and the plan, and a second set of cases came from a later reading of the plan. The
two-stage allocator had its own design review. Each
row gives the failing case, its severity, the fix now in the specification, and the
test or run that covers it. A test named here is a run of the top-level bench
(``tb/kenitra_nse_tb.sv``, selected by ``+test=NAME``) unless it says otherwise. Rows
whose test comes with the first full pass say so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``scan_en`` falls 4 ns into a shift frame. Phases 2 and 3 see the capture
       pattern, so lanes 0 and 1 load one bit short and half the chains capture or
       lose a bit.
     - High
     - ``nse_test_ctrl`` synchronizes ``scan_en`` and changes the gate pattern only at
       a frame boundary, with a closed frame between shift and capture both ways. Its
       registered enable drives every scan enable and gate test enable. The tester
       window is in the spec.
     - ``capture``, which checks the frame pattern at the ports on the RTL; the shift
       simulation (``make scan-flush-top``) with a capture between two loads and
       ``scan_en`` moved to every test-clock cycle of the frame, run on the
       partition's final netlist (48 checks pass) and on the top's netlist stitched
       on its placement with the final partition netlists (157 pass); the top's
       final netlist and its capture-mode timing wait for its route.
   * - R2
     - A packet sent in the first ring cycle after reset loses its header to the
       synchronizer, and a data byte is taken as a header, which can write
       ``WIN_BASE``.
     - Medium
     - Packets are separated by an idle cycle, a node leaving reset discards bytes
       until ``valid`` is low, the lanes leave ring reset before the top node, and
       the spec gives the first cycle a packet is accepted.
     - ``ring``: writes in every cycle around the end of a ring reset and a ring
       reset in mid-packet, each checked by reading back.
   * - R3
     - The kit's bank model ORs each write into the old word and starts at X, so a
       refilled window reads the OR of two windows.
     - Medium
     - Own behavioural models of both macros with the Liberty pin names, named in the
       sign-off configuration.
     - ``fill``: two windows filled back to back at one offset, gathers of both.
   * - R4
     - ``test_clk`` is defined only in the test modes, so in func the counter and
       phase gates are unclocked.
     - Medium
     - ``test_clk`` is defined in every mode, asynchronous to the others.
     - ``signoff run --early`` of the top in func, with a clean ``check_setup``.
   * - R5
     - A bench that subtracts a fixed depth from latencies in traffic reports 12 or 13
       cycles for conflict-free gathers, or hides a real miss.
     - Medium
     - Latency is measured on the first two neighbors of rows entering an idle lane,
       where the spec fixes the depth at 7 cycles.
     - ``latency``, which prints ``FIGURE gather_latency_cycles`` (at most 11).
   * - R6
     - Rows with random first indices lose the bank stagger at each row start, so the
       sustained figure stays below 8000.
     - Medium
     - Each row's first index continues the bank sequence, the lanes start together on
       different bank pairs, and the reference model confirms that no two requests of
       a steady cycle meet on a bank.
     - ``workload``, which prints ``FIGURE tuples_per_kcycle`` (at least 8000), and
       ``model/nse_model.py sustained``.
   * - R7
     - A wire stage on the long return paths only lets two returns of one port reach
       its return mux in one cycle, and one value is lost.
     - Medium
     - Request, credit and return latencies are equal for every lane, port and bank.
     - ``banks`` with every lane hitting every bank in turn and a scoreboard of every
       value, the RTL assertion in ``nse_xbar_return`` that no port's return register
       is loaded twice in a cycle, and the cycle-level Murphi model, which finds the
       case when one bank path is a stage longer.
   * - R8
     - With each rail's bump every 4,320 um2, a stock-width top grid drops about 2.5%,
       over the top's share and near the whole 2.4%.
     - High
     - 2.0% to the top and 0.4% to a partition. Bumps are modelled as pads on M9. M8
       and M9 straps are sized from an IR run at floorplan time.
     - IR run of the floorplanned top with the macro powers (1.63% and 1.61% on the
       first floorplan, 2.27% and 2.15% on the 25 um band, which is over the share
       and open), then sign-off ``ir`` for both workloads: the partition reads 0.307%
       (function) and 0.042% (shift) of its 0.4%; the top's run waits for its route.
   * - R9
     - A vertical cut of the top carries about 700 bits against about 440 usable M4
       and M6 tracks in the band.
     - Medium
     - Bank output buses run on M6 over the bank row with repeaters in the bank gaps
       and drop on M7, and the core's M6 straps stay out of the bank row. The first
       global route showed 1,100 to 1,650 nets across each cut, so the band grew to
       25 um and each lane's return logic sits in a box over its lane.
     - Global route of the top with no overflow, congestion map in the run record.
       Nearly met: 4,121 overflow after the trees in ``runs/top_route_trial_2.rst``,
       32 in ``runs/top_route_3.rst`` once the return registers' output inverters
       followed them into the lane boxes and the rest of the band was placed again
       around the boxes (1,732 nets across the middle cut before, 1,338 after). The
       clean rebuild left 45 after repair (``runs/clean_signoff.rst``), and the trunk
       trees with their clock nets on M6 and M7 left 94 (``runs/top_tree_trials.rst``),
       in the middle of the band at x = 160 to 180 um.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The last row of a pass ends 3 bytes into a word and the host pads the word.
       The five filler bytes stay in the byte window and misalign every later row of
       the lane.
     - High
     - Descriptor bit 63 is an end-of-block flag. After that row the lane drops the
       rest of the current word. All other rows are byte-packed, and the count field
       is bits 62:32.
     - ``malformed``: a flagged row ending mid-word, a padded word, and a following
       block that must decode from the next word.
   * - S2
     - In shift and capture one clock feeds both partition clock ports, so partition
       timing assumes no skew between them, while the top feeds them through separate
       muxes and trees.
     - Medium
     - The partition times the paths between its two trees with up to 10 ps between
       the ports in shift and capture (30 ps until the clean rebuild, cut to 10 ps
       for the partition's input-port hold). The top keeps the two ports of every
       lane within 10 ps, which its skew check enforces at SS, TT and FF.
     - Partition shift and capture SDC (source latency on the ports); the top's trees
       give the two ports of every lane within 0.4 ps in shift and capture at SS and
       FF (``runs/top_route_trial_2.rst``); the project's skew script on the routed
       layouts of the clean rebuild passes with at most 1.0 ps
       (``runs/clean_signoff.rst``).
   * - S3
     - A short last window leaves the fill pointer at 1,000, and the next window's
       first value lands at offset 1,000.
     - Medium
     - A ``WIN_BASE`` write clears the fill pointer. The first beat of the new window
       may follow the packet's last byte by 3 ``ring_clk`` cycles.
     - ``fill``: a 500-beat window followed by a new full window.
   * - S4
     - ``test_mode`` rises inside the 4 ns budget, so the counter is released by the
       edge at 2.5 ns or the one at 5 ns, and every phase moves by 2.5 ns.
     - Medium
     - ``test_clk`` runs with ``test_mode`` low to clear the counter, then stops low
       while ``test_mode`` rises and settles. The first edge after the restart is
       edge 1 of the first frame, which is always closed.
     - ``capture``, which starts test mode by this rule and checks that the readies
       rise exactly at the fifth capture pulse; the shift simulation, which starts
       test mode the same way.

Two-stage allocator
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A fill beat in every cycle hides bank 1's kept offer of port 0's entry E each
       time bank 1 comes first in port 0's order, while lane 0 sends port 0 requests
       for banks 2, 4, 6 and 0. If the port takes the first visible offer and its
       pointer passes the bank taken, E waits until lane 0's ROB fills, about 130
       cycles. The plan's bound of seven other offers does not hold.
     - Medium
     - A port whose first offer is hidden takes its next visible offer, and its
       pointer stops on the hidden offer's bank. A kept offer is taken within 8 cycles
       with no fill and within 16 with a beat in every cycle. The one-cycle allocator
       before it had the fault, and the first two-stage RTL took nothing in such a
       cycle.
     - The cycle-level Murphi model with fills that hide either bank or both (no
       error), and ``fairness``, which runs this case in all four fill phases and holds
       every tuple of the row to the bound (2 cycles at most against 15).
   * - A2
     - Port 0's request B for bank 5 meets nothing on its bank but reaches ``gret``
       after 6 cycles, because port 0 takes an offer from bank 2 first. Two entries of
       one port for one bank sent in consecutive cycles take 5 and 6 cycles.
     - Medium
     - The specification gives the exact condition for 5 cycles from ``greq`` to
       ``gret`` and for 10 from issue to ``tup_``, and one more cycle for each cycle of
       waiting.
     - ``latency``, on isolated rows (10 cycles).
   * - A3
     - Rows 6 to 10 of the cycle table mixed the cycle of a write with the cycle of an
       output (the output register in row 9, its tuple on ``tup_`` in row 10), unlike
       rows 1 to 5, which name each register in the cycle its output is valid.
     - Low
     - The convention is stated with the table and every row follows it.
     - ``latency`` (10 cycles from issue to ``tup_``).
   * - A4
     - No cycle holds both arbiters in series only if a bank leaves the port of its
       current offer out of every pick, but the plan stated the exclusion for the
       cycle of a take.
     - Low
     - The RTL already left that port out of every pick, and the specification now
       says so. The pick is used only when the offer is taken or there is none, so
       both readings behave alike, and this one keeps the take out of the pick.
     - RTL assertions in ``nse_xbar``, and the cycle-level model, which finds an offer
       without its entry when the exclusion is removed.
   * - A5
     - The cycle of ``gcredit`` and the length of the credit loop were not stated.
     - Low
     - ``gcredit`` in cycle 3, the next request on ``greq`` in cycle 6 at the
       earliest, so a port that sends every cycle keeps 6 of its 8 credits in flight.
     - ``workload`` (8000 tuples per 1,000 cycles) and the window's assertion that no
       request meets a full window.
   * - A6
     - ``DELTAS`` could be 3 to 6, but the model gives 7845 tuples per 1,000 cycles at
       6, and the range is accepted only with the same throughput.
     - Low
     - The range is 3 to 5.
     - ``model/nse_model.py sustained --deltas N``: 8000 for 3, 4 and 5, 7871 for 6.
