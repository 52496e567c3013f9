# Kenitra-NSE

Kenitra-NSE is the neighbor stream engine of a graph analytics tile. Four lanes each
decode a compressed neighbor-list stream (varint deltas) into vertex indices, gather the
64-bit value of every index in the current 2,048-vertex window from eight SRAM banks
through a crossbar, and emit up to eight tuples (index, value, row tag, last) a cycle in
list order. It is built in ASAP7 for 1.0 GHz at SS with staggered-shift scan, as a
partition `nse_lane` hardened once and placed four times, and a top `kenitra_nse`.

![top, routed in the rebuild 1.1 layout that main builds](runs/pictures/release_1_1.png)

## Status

Main builds the layout of the commit that brought in `runs/top_held_eco_2.rst`: the
RTL with the two changes under RTL freeze of 0d2168e and e428f1d, rebuild 1.1's
placement and global route, a detailed route of 17 passes, the setup, slew and supply
ECOs (`make top-eco-supply`, `runs/top_supply_eco.rst`) and the closure ECO (`make
top-eco-close`), which mends the clock-pin slew, the `clk` port skew, capture hold and
slew on the routed database and routes its changed nets among held ones. **The design
is not signed off.** The partition gives SIGNOFF PASS, 29 passed, with the own DRC
deck. On the top, a whole sign-off run after the partition's own run gives SIGNOFF
OPEN, 25 passed, with the pending list renewed for this layout and `runs/signoff.csv`
renewed by `signoff run --only slack,clocks --record`. (The whole run inside `make
signoff`, on the pending list of 3488d91's layout, gave SIGNOFF FAIL, 23 passed:
clocks failed only on that list's two clock rows, which no longer had a miss, and
record on the hold figure, which moved by more than 2% of the period.) Both clock
checks pass (clock-pin slew 30.3 ps at TT, `clk` port skew 46.1 ps at FF). Open, each
on the pending list: routing (43 router violations, 2 markers of the flow's DRC deck,
11 LVS shorts; the own deck finds no gap under 18 nm), setup (-12.5 ps at SS on 3
endpoints), hold (-18.1 ps at FF in capture) and slew (15 / 8 / 4 pins at SS / TT /
FF). The shift workload's power and IR (1.43%) and `make own-checks` ran on this
layout: all pass but flat timing (setup -16.8 ps, hold -24.9 ps): the clock-skew check
(lane clock ports 6.6 ps apart at most), layout figures, lane port buffers, both
four-state runs, both shift simulations (the busiest `test_clk` edge 25.2% of 19,017
scan flops) and the lane check; `make views` had not ended at this commit. No
`--release` run was made, and it would fail, since a release allows nothing open.

Against release 1.0 this layout is better on setup (-12.5 against -69.4 ps), hold
(-18.1 against -23.3 ps), router violations (43 against 160), DRC markers (2 against
17), LVS shorts (11 against 27) and flat hold (-24.9 against -29.4 ps), and it passes
both clock checks, but it has more slew pins at SS and TT (15 and 8 against 14 and 4;
4 at FF as release 1.0), so it does not meet release 1.0's slew figures. The layout of
3488d91 that main built before (13-pass route, supply ECO, `runs/top_supply_eco.rst`)
was worse on both clock checks, hold, slew, routing, DRC and LVS, and better only on
setup (-3.7 ps).

ECO scripts outside the chain and CI, with the commits at which they run: the closure
ECO's earlier form with a whole detailed route at 09b4589 (`runs/top_eco_close.rst`),
and the routed-database hold trial `flow/kenitra_nse/eco_hold.tcl` (`make
top-eco-hold`) at afd84f1, on that commit's database (`runs/release_1_0.rst`).

Exit criteria, with this layout's figures:

| Criterion | Result |
|---|---|
| Sign-off at both levels in func, shift and capture | partition SIGNOFF PASS (29 passed, all three modes); top SIGNOFF OPEN, 25 passed; open: routing, drc, lvs, slack, electrical: setup misses in func at SS, hold misses at FF in every mode |
| The shift simulation on the final netlists walks every chain and confirms the 30% edge limit | passes on both final netlists: partition 48 of 48, top 157 of 157 (eight chains of 2,377 and 2,378 flops, the busiest `test_clk` edge 25.2% of 19,017 scan flops) |
| The sustained run shows 8 tuples per cycle | 8,000 tuples per 1,000 cycles on the RTL and in sign-off's gate-level `workload` runs on the top's final netlist |
| Static IR holds for both workloads | top 1.83% in func and 1.43% in shift (share 2.0%), partition 0.307% and 0.043% (share 0.4%) |

## Targets

Figures of the layout that main builds, the 17-pass route with the supply and closure
ECOs (`runs/top_held_eco_2.rst`, "closure ECO" below), unless the last column names
another run; its placement and global route are those of rebuild 1.1 of e428f1d
(`runs/release_1_1.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained tuples per 1,000 cycles | at least 8000 | 8000 on the RTL and on the top's final netlist | rebuild 1.1 |
| Gather latency, issue to port | at most 11 cycles | 10 (RTL) | rebuild 1.1 |
| Line and branch coverage | at least 90% | 100% and 99.7% | rebuild 1.1 |
| Mutants caught | 26 of 30 and 14 of 20 | partition draw 29 of 30 and 18 of 20 (`runs/rtl_bench_mutants.rst`, aa74029); top's draw 30 of 30 and 19 of 20 (survivor 110, lane 1's `nse_ring_snap` `request_q`, the case listed under open) | rebuild 1.1 |
| Partition cells | about 24,000 | 24,502 synthesized | rebuild 1.1 |
| Top cells of its own | about 16,000 | 28,280 synthesized (planned size corrected), 33,347 placed with repair | rebuild 1.1 |
| Top outline | about 1.6:1 | 292.0 x 189.0 um, 1.55:1 (band grown for routing) | `runs/top_band.rst`, 34cbfc0 |
| Partition setup slack, routed, SS | 0 | +2.8 ps | rebuild 1.1 |
| Partition hold, routed | 0 | +8.8 ps at FF in func, +6.6 ps at FF in shift and capture | rebuild 1.1 |
| Partition static IR, func and shift workloads | at most 0.4% | 0.307% and 0.043% | rebuild 1.1 |
| Partition DRC, LVS, routing, equivalence, gate-level runs | pass | pass | rebuild 1.1 |
| Top setup slack, routed | 0 | -12.5 ps at SS in func (3 endpoints); every other mode and corner meets | closure ECO |
| Top hold, routed | 0 | SS and TT meet in every mode; at FF -7.5 ps (func), -3.4 ps (shift) and -18.1 ps (capture) | closure ECO |
| Hold cells (one rule: flow's final reports and `make layout-figures`) | under 10% of cell area | top 4.79% (2,236 cells in the flow's final report), partition 1.72%, block 2.48% | closure ECO, `make layout-figures` |
| Top global route overflow | 0 | 367 after repair | rebuild 1.1 |
| Top detailed route | no violation | 43 router violations (42 in bank 3's pin space): 69 after 17 passes, 49 after the supply ECO | closure ECO |
| Top DRC | no marker | 2 markers of the flow's deck (M4.AUX.3, at a rail stack's M4 landing in bank 4's pin space) on the 10 um windows that sign-off draws (114 of the die's 570 on the default draw), and no gap under 18 nm from the own deck `short_edge_gaps` on the whole GDS | closure ECO |
| Top slew | at most 320 ps | 15 pins over at SS (worst 375.3 ps), 8 at TT, 4 at FF | closure ECO |
| Top clock-pin slew, TT | at most 60 ps | 30.3 ps; none of 4,463 pins over | closure ECO |
| Top `clk` port skew, FF | at most 50 ps | 46.1 ps; none of 663 port registers over | closure ECO |
| Top static IR, func and shift workloads | at most 2.0% | 1.83% in func and 1.43% in shift, sign-off's worst of both rails | closure ECO |
| Lane clock-port difference, shift and capture | at most 10 ps (budget between the levels) | 6.6 ps at SS, 5.0 ps at TT, 3.7 ps at FF | closure ECO, `make clock-skew` |
| SLVT share of cells | at most 28% | 7.6% in the partition, 12.1% in the top, 8.7% in the block | rebuild 1.1, `make layout-figures` |
| Sign-off at both levels | SIGNOFF PASS | partition SIGNOFF PASS (29 passed); top SIGNOFF OPEN, 25 passed; open: routing, drc, lvs, slack, electrical | closure ECO |

Figures that rest on the SRAM macros' typical-only Liberty views are estimates. The
top's flow figures come from OpenROAD's own estimates, not from sign-off.

## RTL freeze

The RTL was frozen at commit cd4f22b (`rtl/` and `models/` as of that commit). A later
RTL change needs a reason from a report, a review finding or a failing test, named in
its commit. Five changes followed. First, the top's allocator in two stages (213bb77,
with the review's fixes in 9b30f02), because the sign-off setup report of
`runs/top_route_9.rst` (func, SS) showed the allocator's data at 909 ps from
`u_xbar.g_window[3].u_window.bank_request[2]` to `u_xbar.g_window[5].u_window.issue_tag[0]`,
more than the period leaves even with the groups' clocks balanced: 1,000 ps less 30 ps
of uncertainty, 24 ps of setup time and about 59 ps of derate on two clock paths of
about 680 ps that share only the `clk` port's first buffer, about 887 ps. Second, the
crossbar's assertions off while `test_mode` is high (06b9999), because the partition's
gate-level capture run stopped on `rtl/nse_xbar.v:298` for every seed
(`runs/top_route_11.rst`). Third, the descriptor slice's data registers load whenever
their entry is free, without regard to `descK_valid` (`rtl/nse_desc_slice.v`), because
the sign-off setup report of `runs/top_route_11.rst` (func, SS) put the worst path,
-33.5 ps, from `desc0_valid` through that valid's enable fanout of 128 registers into
`u_desc_slice0.u_skid.out_data[35]`, while the capture-mode hold report (FF) put
`desc3_data[23]` into `u_desc_slice3.u_skid.spare_data[23]` at -36.2 ps, and hold cells
on those pins have no setup left. Fourth, the test controller's count, frame and scan
enable registers clear asynchronously while `test_mode` is low (0d2168e), because with
`test_clk` stopped from power-up the scan enable stayed unknown through both resets,
and with it every lane's `scan_en` and every SE pin (`make xcheck-rtl-stopped` and
`make xcheck-netlist-stopped` fail on the previous controller). Fifth, the top's
snapshot loop takes its ring reset from the lane nodes' stage of the reset pipeline
(e428f1d), because reads of hop 0's core registers with the header at the 8th or 9th
`ring_clk` edge after a ring reset returned 0 (the bench's `first_reads` fails on the
previous RTL). The partition's RTL is unchanged.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `models/` | Behavioural models of the two SRAM macros, with the Liberty pin names |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model, workload generator and Murphi protocol models |
| `tests/cases/` | Test inputs the project generates (sustained workload) |
| `tests/decks/` | Test of the own DRC deck on drawn layouts (`run.sh`, layouts from `fixtures.py`) |
| `tests/eco/` | Test of the closure ECO's spacing check `flow/kenitra_nse/near_shapes.py` on a drawn case (`run.sh`, case from `near_shapes_case.py`) |
| `flow/` | Synthesis settings, SDC by level and mode, floorplan, grid, scan and placement stages |
| `signoff/` | Sign-off configuration of each level, locked limits, the pending list and the own DRC deck (`decks/`) |
| `scripts/` | CI sequence and the floorplan check |
| `doc/` | Specification, interface, review table, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command of this machine, which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts (synthesis only), Yosys, OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3. `make model` also needs the Debian package `rumur`. The ASAP7 kit
comes from the flow's platform folder and nothing of it is copied here.

Where `signoff` cannot serve this design, the item stays open in `signoff/pending`
with a reason that starts with `tool:`, and a check of the project's own stands in:

- The top's port buffer check (`electrical`, item `port_buffers`) reads each lane as
  an abstract and counts its pins as logic, so the 1,253 south ports wired only to
  lane pins fail although each lane puts a buffer at every such pin. `make
  lane-port-buffers` (in `make own-checks`) reads both final netlists and requires
  that buffer behind every such port. It passes on this layout. Tried again
  with signoff 1.6d, which lists the same ports.
- The flow's ASAP7 DRC deck, which `drc` runs, drops each M1, M2 or M3 spacing
  marker that touches an edge of the length class its rule leaves out, so a gap
  next to an edge of 36 nm or less (a line end, a via landing) is judged by no
  rule: on drawn layouts it gave no marker for a 10 nm M2 gap at a wire end nor
  for two long M2 wires 17 nm apart. The own deck
  `signoff/decks/short_edge_gaps.drc` stands in: sign-off runs it on the whole GDS
  at both levels (`decks.own`, items `own/short_edge_gaps/*`), and it measures every M1 to M3 gap
  under 18 nm whatever the edges. `tests/decks/run.sh` (in `make ci`) shows it
  failing on drawn gaps.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The landing check that `.ci/run` calls: reference model, the own DRC deck on drawn layouts, the closure ECO's spacing check on a drawn case, sign-off function groups with coverage and mutants, partition flow to global placement, early sign-off at both levels, floorplan check |
| `make bench` | The bench on the RTL through `signoff` |
| `make model` | The Murphi models and the reference model |
| `make lane-place`, `make top-place` | Each level to a placed database under `build/` |
| `make lane-final lane-final-views` | The partition routed, its setup ECO, GDS and one timing view a corner |
| `make top-final nse_lane_VIEWS_TARGET=lane-final-views` | The top on the routed partition's views, to its routed database (after the setup, slew, supply and closure ECOs) and GDS |
| `make signoff` | Both levels to GDS, `signoff` at each level in both workloads (the partition's runs beside the top's build), `make own-checks`, then `make views`; about seven hours here at `NUM_CORES=12` from an empty `build/` (the 17-pass detailed route alone 3 h 20 min), outside CI |
| `make views` | Hand-off views of both levels from the routed databases into `build/views/` (GDS, netlist, SPEF, LEF, Liberty at SS, TT and FF, SDC of each mode) |
| `make scan-flush-lane`, `make own-checks` | Shift simulation of the partition; the project's own checks on the final layouts |

`build/` is a plain folder in a fresh checkout. Every stage reruns only when the
content of its inputs changes.

## Closed and open

Closed: the specification and its review table, the reference and protocol models,
the RTL of both levels (frozen, with the five changes under RTL freeze), the bench
with both locked goals met on the RTL (the sustained rate also on the top's final
netlist), coverage in CI, mutants, the constraints of every mode, and the partition,
routed to GDS with SIGNOFF PASS and its shift simulation on the final netlist. At the
top, equivalence, the RTL comparison, the gate-level runs, both clock checks, output
hold, capacitance, static IR of both workloads, levels and record pass, the eight chains differ by one
flop (2,377 and 2,378, `doc/scan.rst`), and the hand-off views are built by `make
views`.

Open, in the order the next work takes them, with this layout's figures and causes
(`runs/top_held_eco_2.rst`, `signoff/pending`):

- Slew: 15 pins at SS, 8 at TT and 4 at FF (release 1.0: 14, 4 and 4), worst 375.3 ps
  at `_47053_/B`. The closure ECO's slew step judges nets on its own extraction
  against 380 ps, since it read the band's worst nets about 1.25 times sign-off's
  figure; these nets it read under that. Its next form judges by sign-off's slew.
- Routing: 43 router violations, 42 of them in bank 3's pin space (x = 126 to 129 um,
  y = 142 to 154 um), among them 10 M6 shorts; 2 markers of the flow's DRC deck (M4.AUX.3, where VSS meets a bank 4 read-data wire at a rail stack's M4 landing) and no gap under 18 nm; 11 LVS shorts, among them
  `_21797_`, the gap net that the closure ECO routes again, and the clock trunk net
  `clknet_trunk_3_41`. The global route overflows by 367, as in rebuild 1.1: the
  rows stop 1.08 um short of a bank's west pin edge and only M6 runs horizontally
  there, and the bank read buses and the return muxes' `selected` buses cross in the
  band below the banks. The netlists of afd84f1 and of this layout differ only in the
  test controller and one reset net, yet global placement moved everything (overflow
  285 there), so the placement decides much of it. Taking the core M5 pair out of
  bank 4's pin space did not lower the overflow (`runs/top_pin_edge_trial.rst`).
- Hold at FF: -18.1 ps in capture, a window's `entry_word` into `u_xbar.stage_word[9]`
  through a branch of the offer mux that the closure ECO gave no cell; -7.5 ps in
  func and -3.4 ps in shift on the descriptor and fill port paths, whose D pins had
  no setup left for more delay cells.
- Setup at SS: -12.5 ps on 3 endpoints, `fill_data[3]` into fill slice 0's
  `beat_data[3]`, whose D pin gave its setup to the closure ECO's hold buffers.
- Flat timing (`make flat-timing`): setup -16.8 ps in func at SS, hold -15.1 ps in func, -21.6 ps in shift and -24.9 ps in capture at FF (release 1.0: hold -29.4 ps). The flat session counts the lanes'
  registers into the port frame's mean arrival, which puts the frame about 21 ps
  earlier than sign-off's.
- The lane clock-port check passes at 6.6 ps (10 ps budget); the afd84f1 layout had
  11.2 ps on lane 1, moved by its detailed route's detours, so the margin depends on
  the route and not on a fix.
- The `win_base` broadcast nets reach up to about 520 ps at SS at the lanes' pins
  (the closure ECO's timing of rebuild 1.1's layout, `runs/top_eco_close.rst`). The
  lane's timing view gives its input pins no transition limit, so neither level's
  sign-off judges them, and the closure ECO's slew step leaves them alone.
- Delay cells at macro pins: the lanes' south-edge pins have no row beside them, and
  since 3ee37bd such a pin takes a cell only for a hold miss.
- With `DELTAS = 6` the gather queue's whole-group admission would lose throughput
  (7871 tuples per 1,000 cycles in the model), so the specification allows 3 to 5. The
  design uses 4, which meets 8000.
- Mutant 109 survives (111 in the draw since the allocator change, 110 in the top's draw since the first-read test): `request_q` stuck at 1 in the ring-side copy condition of
  `nse_ring_snap` (lane 1's snapshot register). By reading the RTL (no proof was run),
  the mutant copies the holding register again while the acknowledge is still high
  after a handshake, when that register holds the value just copied, so no read
  changes. It would differ only after a ring reset that ends while the core side's
  acknowledge is still high; the specification's shortest ring reset (10 `ring_clk`
  and 100 `clk` cycles) outlasts the 3 `clk` cycles in which the acknowledge falls, so
  no bench run within the specification can show it, and none runs a shorter reset.
- Sign-off adds the requirements' macro powers on top of each macro's Liberty power,
  so the power and IR figures count the macros high.
- The locked planned sizes (48,000 cells for the partition, 32,000 for the top) are
  set at twice each level's estimate on purpose, as a ceiling on the synthesized
  count, since synthesis settings alone move a count by half. They do not restate the
  estimates (24,000 and 16,000), which stand in the specification and the targets
  table. This is no miss, and it is not on the pending list.
