# Kenitra-NSE

Kenitra-NSE is the neighbor stream engine of a graph analytics tile. Four lanes each
decode a compressed neighbor-list stream (varint deltas) into vertex indices, gather the
64-bit value of every index in the current 2,048-vertex window from eight SRAM banks
through a crossbar, and emit up to eight tuples (index, value, row tag, last) a cycle in
list order. It is built in ASAP7 for 1.0 GHz at SS with staggered-shift scan, as a
partition `nse_lane` hardened once and placed four times, and a top `kenitra_nse`.

![top, routed in the rebuild 1.1 layout that main builds](runs/pictures/release_1_1.png)

## Status

Main builds the layout of 3488d91: rebuild 1.1 (`runs/release_1_1.rst`), the RTL
with the two changes under RTL freeze of 0d2168e and e428f1d, with the supply ECO on
its routed top (`make top-eco-supply`, `runs/top_supply_eco.rst`): the 17 supply via
stacks that the router had left against signal wires are taken out, and no signal
wire moves. **The design is not signed off.** The partition gives SIGNOFF PASS, 29
passed, with the own DRC deck. The top gives SIGNOFF OPEN, 24 passed, in a
whole run on this layout after the partition's own run: open on routing (142 router
violations; 11 markers of the flow's DRC deck in 6 rules and one M2 gap of 8 nm found
by the own deck; 29 LVS shorts), setup (-3.7 ps at SS on one endpoint), hold (-44.1 ps
at FF in capture), slew (19 pins at SS) and the two clock checks (clock-pin slew
85.7 ps at TT on 3 pins, `clk` port skew 50.9 ps at FF), each on the pending list.
The shift workload's power and IR were run again on this layout (1.43%), and so
was `make own-checks`: all pass but flat timing (setup -18.2 ps, hold -44.1 ps). No
`--release` run was made of this layout, and it would fail, since a release allows
nothing open.

This layout misses release 1.0's figures on both clock checks, capture hold at FF
(-44.1 against -23.3 ps), LVS shorts (29 against 27), slew pins (19 / 14 / 11
against 14 / 4 / 4) and flat hold, and it has the M2 gap. A trial layout on a route
of 17 passes with the closure ECO (`runs/top_held_eco.rst`) passes both clock checks,
has no gap under 18 nm, 13 LVS shorts and -23.9 ps of capture hold, but 51 DRC
markers and 27 / 20 / 15 slew pins, so it does not replace this one.

ECO scripts outside the chain and CI, with the commits at which they run:
`flow/kenitra_nse/eco_close.tcl` with `flow/kenitra_nse/held_nets.py` (`make
top-eco-close`) at 51aa466, whose chain routes 17 passes and takes the closure ECO
(`runs/top_held_eco.rst`); its earlier form, with a whole detailed route, at 09b4589
(`runs/top_eco_close.rst`); and the routed-database hold trial
`flow/kenitra_nse/eco_hold.tcl` (`make top-eco-hold`) at afd84f1, on that commit's
database (`runs/release_1_0.rst`).

Exit criteria, with this layout's figures:

| Criterion | Result |
|---|---|
| Sign-off at both levels in func, shift and capture | partition SIGNOFF PASS (29 passed, all three modes); top SIGNOFF OPEN, 24 passed: setup misses in func at SS, hold misses at TT and FF in capture and at FF in func and shift |
| The shift simulation on the final netlists walks every chain and confirms the 30% edge limit | passes on both final netlists: partition 48 of 48, top 157 of 157 (eight chains of 2,377 and 2,378 flops, the busiest `test_clk` edge 25.2% of 19,017 scan flops) |
| The sustained run shows 8 tuples per cycle | 8,000 tuples per 1,000 cycles on the RTL and in sign-off's gate-level `workload` runs on the top's final netlist |
| Static IR holds for both workloads | top 1.92% in func and 1.43% in shift (share 2.0%), partition 0.307% and 0.043% (share 0.4%) |

## Targets

Figures of the layout that main builds, rebuild 1.1 of e428f1d (`runs/release_1_1.rst`)
with the supply ECO on its routed top (`runs/top_supply_eco.rst`), unless the last
column names another run. The whole top sign-off run on the layout with the ECO gave
the figures of rebuild 1.1 except routing, DRC and IR, which name that run.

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
| Top setup slack, routed | 0 | -3.7 ps at SS in func (1 endpoint); every other mode and corner meets | rebuild 1.1 |
| Top hold, routed | 0 | SS meets in every mode; -16.5 ps (func) and -16.9 ps (shift) at FF, -9.2 ps at TT and -44.1 ps at FF in capture | rebuild 1.1 |
| Hold cells (one rule: flow's final reports and `make layout-figures`) | under 10% of cell area | top 4.74% (2,205 cells), partition 1.72% (591), block 2.47% | rebuild 1.1 |
| Top global route overflow | 0 | 367 after repair | rebuild 1.1 |
| Top detailed route | no violation | 142 router violations: 165 after 13 passes, 23 of them gone with the supply ECO | supply ECO |
| Top DRC | no marker | 11 markers of the flow's deck in 6 rules on the 10 um windows that sign-off draws (a fifth of the top's; the same on the default draw and on `--seed 6`), and one M2 gap of 8 nm from the own deck `short_edge_gaps` on the whole GDS | supply ECO |
| Top slew | at most 320 ps | 19 pins over at SS, 14 at TT, 11 at FF | rebuild 1.1 |
| Top clock-pin slew, TT | at most 60 ps | 85.7 ps on 3 of 4,463 pins | rebuild 1.1 |
| Top `clk` port skew, FF | at most 50 ps | 50.9 ps on 15 of 663 port registers | rebuild 1.1 |
| Top static IR, func and shift workloads | at most 2.0% | 1.92% in func and 1.43% in shift, sign-off's worst of both rails | supply ECO |
| Lane clock-port difference, shift and capture | at most 10 ps (budget between the levels) | 6.4 ps at SS, 4.8 ps at TT, 3.6 ps at FF | rebuild 1.1, `make clock-skew` |
| SLVT share of cells | at most 28% | 7.6% in the partition, 12.1% in the top, 8.7% in the block | rebuild 1.1, `make layout-figures` |
| Sign-off at both levels | SIGNOFF PASS | partition SIGNOFF PASS (29 passed); top SIGNOFF OPEN, 24 passed | rebuild 1.1 |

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
| `make top-final nse_lane_VIEWS_TARGET=lane-final-views` | The top on the routed partition's views, to its routed database (after the setup, slew and supply ECOs) and GDS |
| `make signoff` | Both levels to GDS, `signoff` at each level in both workloads (the partition's runs beside the top's build), `make own-checks`, then `make views`; about five hours here at `NUM_CORES=12`, outside CI |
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
top, equivalence, the RTL comparison, the gate-level runs, output hold, capacitance,
static IR of both workloads, levels and record pass, the eight chains differ by one
flop (2,377 and 2,378, `doc/scan.rst`), and the hand-off views are built by `make
views`.

Open, in the order the next work takes them, with this layout's figures and causes
(`runs/release_1_1.rst`, `signoff/pending`):

- The two clock checks that the earlier layout of afd84f1 met: clock-pin slew 85.7 ps
  at TT on three offer registers 20 um from one leaf buffer, and `clk` port skew
  50.9 ps at FF on fill slice 0's port registers. The closure ECO mends both on the
  17-pass route (`runs/top_held_eco.rst`, sign-off 30.4 ps and 46.5 ps); its route
  of the changed nets among held ones left 45 corner-spacing markers beside them,
  which its router did not count, and its repeaters on the `win_base` nets made
  their own inputs new slew misses. Those two are the next work on it.
- Routing: 142 router violations, 11 DRC markers of the flow's deck, one M2 gap of
  8 nm from the own deck at (164.331, 145.341) um and 29 LVS shorts, after a global
  route that overflows by 367. The supply ECO took out the via stacks in 23 of the
  route's 165 violations, among them the M6 bends and spacings at bank 3's supply
  landings; the rest join signal nets or sit at the banks' own M4 supply pins. A
  trial route of 17 passes on the same global route left 69 violations, 49 after
  the supply ECO, 2 DRC markers and 11 LVS shorts, with no M2 gap but two M3 gaps
  under 18 nm, and -45.6 ps of capture hold at FF (`runs/top_held_eco.rst`). Most sit in the pin spaces of banks 3 and 4 (x = 124
  to 128 um and 163 to 164 um, y = 141 to 149 um), where the rows stop 1.08 um short
  of a bank's west pin edge and only M6 runs horizontally, and in the band below the
  banks, where the bank read buses and the return muxes' `selected` buses cross. The
  netlists of afd84f1 and of this layout differ only in the test controller and one
  reset net, yet global placement moved everything (overflow 285 there, 160
  violations), so the placement decides much of it. Taking the core M5 pair out of
  bank 4's pin space did not lower the overflow (`runs/top_pin_edge_trial.rst`).
- Hold at FF: -44.1 ps in capture, from a window's `entry_word` on group 2's tap into
  `u_xbar.stage_word` on group 0's, whose capture-mode clock paths stand 145 ps apart
  at FF and meet at SS; `stage_word`'s D pins have no setup to give, so delay cells go
  on each branch of the offer mux. The fill port paths into the fill slices miss by
  16.5 ps in func and 16.9 ps in shift. The flow has no hold repair on the routed
  database in its chain.
- Setup at SS: -3.7 ps on one endpoint, `desc1_data[61]` into
  `u_desc_slice1.spare_data[61]`.
- Slew: 19 pins at SS, 14 at TT and 11 at FF, on long one- and two-pin nets in the
  band, whose slew is nearly the same at every corner (wire, not driver).
- Flat timing (`make flat-timing`): setup -18.2 ps in func at SS, hold down to -44.1 ps
  in capture at FF. The flat session counts the lanes' registers into the port
  frame's mean arrival, which puts the frame about 21 ps earlier than sign-off's.
- The lane clock-port check passes at 6.4 ps (10 ps budget); the afd84f1 layout had
  11.2 ps on lane 1, moved by its detailed route's detours, so the margin depends on
  the route and not on a fix.
- The `win_base` broadcast nets reach up to about 520 ps at SS at the lanes' pins
  (the closure ECO's timing of this layout, `runs/top_eco_close.rst`). The lane's
  timing view gives its input pins no transition limit, so neither level's
  sign-off judges them.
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
