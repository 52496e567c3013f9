# Kenitra-NSE

Kenitra-NSE is the neighbor stream engine of a graph analytics tile. Four lanes each
decode a compressed neighbor-list stream (varint deltas) into vertex indices, gather the
64-bit value of every index in the current 2,048-vertex window from eight SRAM banks
through a crossbar, and emit up to eight tuples (index, value, row tag, last) a cycle in
list order. It is built in ASAP7 for 1.0 GHz at SS with staggered-shift scan, as a
partition `nse_lane` hardened once and placed four times, and a top `kenitra_nse`.

![partition, routed](runs/pictures/lane_route_2.png)

The design is **not signed off**. The partition is: its whole sign-off run gives
SIGNOFF PASS (`runs/lane_budget_signoff.rst`, partition built at 1bc791c). The top was
taken again from its floorplan with the placement density of `runs/top_route_7.rst`,
its clock tap roots on the default routing rule, the test clocks brought level again
after global route, and the power grid's clipped via arrays removed
(`runs/top_route_9.rst`, stages at af6405f). Its sign-off gives SIGNOFF OPEN once the
output hold row, which no longer fails, is off the pending list: 23 checks pass and
every miss is on the pending list. Against the run before (`runs/top_route_8.rst`):

- the global route took 33 minutes (84) and left 33 overflow on its first pass (199),
  and the detailed route's seven passes left 368 violations (958) in 76 minutes (131);
  LVS shorts 38 (70), DRC markers 54 (97), V7.AUX.1 gone;
- setup at SS is -74.6 ps on 106 endpoints (-27.7 ps on 19), between register groups
  in the allocator, since group 1's tree came out 24 to 30 ps earlier than the others
  once routed;
- hold misses by 4.5 ps in func at FF, 5.1 ps in shift at FF, and in capture by 32.8,
  18.2 and 11.8 ps at SS, TT and FF on the descriptor skid registers (-33.5 ps at FF
  before); output hold meets everywhere;
- slew pins 8 at SS (9), clock-pin slew at TT 79.6 ps on 25 pins (60.2 ps on 3);
- static IR on VDD in func 1.69% (1.93%), limit 2.0%;
- the top's shift simulation passes all 157 checks on this layout; the lane
  clock-port check fails at SS in shift and capture by 0.1 ps (lane 2, 10.1 ps
  against 10).

The lanes' timing views give one clock-to-output delay for early and late analysis,
which leaves the top's hold at lane outputs up to 40 ps optimistic. 48e5075 derates
those arcs in the top's SDCs; it was not in this run, and on the layout of
`runs/top_route_8.rst` it adds hold misses at lane outputs, some on ports wired only to
lane pins, whose budget must be met in the partition (`runs/top_route_9.rst`).

Every miss is in `signoff/pending`. `make signoff` has not yet run from a clean
checkout on this flow; the last clean rebuild is that of 438509f
(`runs/clean_signoff.rst`).

![top, routed in runs/top_route_9.rst](runs/pictures/top_route_9.png)

## Targets

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Sustained tuples per 1,000 cycles | at least 8000 | 8000 (RTL) | `runs/rtl_bench_mutants.rst`, 4637f3b |
| Gather latency, issue to port | at most 11 cycles | 10 (RTL) | same |
| Line and branch coverage (in CI) | at least 90% | 100% and 99.7% | CI step top-function, ec6ce5c |
| Mutants caught | 26 of 30 and 14 of 20 | partition draw 29 of 30 and 18 of 20; top's draw passes in CI | `runs/rtl_bench_mutants.rst`, aa74029 |
| Partition cells | about 24,000 | 24,502 synthesized, 25,205 placed | same, bb0cb82 |
| Top cells of its own | about 16,000 | 28,433 synthesized (planned size corrected), 34,171 placed with repair | `runs/top_route_3.rst`, 5de60a5 |
| Top outline | about 1.6:1 | 292.0 x 189.0 um, 1.55:1 (band grown for routing) | `runs/top_band.rst`, 34cbfc0 |
| Partition setup slack, routed, SS | 0 | +2.8 ps (after an 18-cell flavour-swap ECO) | `runs/lane_budget_signoff.rst`, partition built at 1bc791c, sign-off configuration of 2464f66 |
| Partition hold, routed, func | 0 | +8.8 ps at FF | same |
| Partition hold, routed, shift and capture | 0 | +6.6 ps at FF, +21.0 ps at TT (10 ps clock-port budget) | same |
| Partition static IR, func and shift workloads | at most 0.4% | 0.307% and 0.043% | same; shift workload run with `-D workload=shift` |
| Partition DRC, LVS, routing, equivalence, gate-level runs | pass | pass | same |
| Top setup slack, routed, every mode and corner | 0 | -74.6 ps at SS in func (106 endpoints); every other mode and corner meets | `runs/top_route_9.rst`, flow of af6405f |
| Top setup slack, global route, SS | 0 | -75.3 ps after the balance stage (-80.5 ps before it, on the same estimate) | same |
| Top hold, routed | 0 | func +14.6 ps at SS, +7.1 ps at TT, -4.5 ps at FF; shift +8.6 ps at SS, +5.0 ps at TT, -5.1 ps at FF; capture -32.8 ps at SS, -18.2 ps at TT, -11.8 ps at FF (descriptor skid registers); output hold meets | same |
| Top hold buffers | under 10% of cell area | 3.48% (1,574 buffers, flow's final report) | same |
| Top global route overflow | 0 | 44 after repair | same |
| Top detailed route | no violation | 368 router violations after 7 passes | same |
| Top static IR, func and shift workloads | at most 2.0% | 1.69% and 1.43% on VDD, 1.72% and 1.30% on VSS | same (shift with `-D workload=shift --only power,ir`) |
| Lane clock-port difference, shift and capture | at most 10 ps (budget between the levels) | 10.1 ps at SS (lane 2, fails), 8.5 ps at TT, 7.8 ps at FF (8.7 ps at SS in `runs/top_route_8.rst`) | `runs/top_route_9.rst`, `make clock-skew` |
| SLVT share of cells | at most 28% | 7.3% (partition, routed, after the ECO) | `runs/lane_route_signoff_2.rst` |
| Sign-off at both levels | SIGNOFF PASS | partition SIGNOFF PASS; top SIGNOFF OPEN, 23 passed, open on routing, DRC, LVS, slack, clocks, electrical and record (FAIL as run, on the output hold row that no longer failed and was then removed) | `runs/lane_budget_signoff.rst`; `runs/top_route_9.rst` |

Figures that rest on the SRAM macros' typical-only Liberty views are estimates. The
top's flow figures come from OpenROAD's own estimates, not from sign-off.

## RTL freeze

The RTL is frozen at commit cd4f22b (`rtl/` and `models/` as of that commit). No run
of this pass called for an RTL change: the partition's misses and the top's
congestion were closed or are being closed in the flow. A later RTL change needs a
reason from a report, a review finding or a failing test, named in its commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `models/` | Behavioural models of the two SRAM macros, with the Liberty pin names |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model, workload generator and Murphi protocol models |
| `tests/cases/` | Test inputs the project generates (sustained workload) |
| `flow/` | Synthesis settings, SDC by level and mode, floorplan, grid, scan and placement stages |
| `signoff/` | Sign-off configuration of each level, locked limits and the pending list |
| `scripts/` | CI sequence and the floorplan check |
| `doc/` | Specification, interface, review table, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command of this machine, which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts (synthesis only), Yosys, OpenSTA, Verilator, Icarus
Verilog and Python 3. `make model` also needs the Debian package `rumur`. The ASAP7 kit
comes from the flow's platform folder and nothing of it is copied here.

Where `signoff` cannot serve this design, the item stays open in `signoff/pending`
with a reason that starts with `tool:`, and a check of the project's own stands in:

- The top's port buffer check (`electrical`, item `port_buffers`) reads each lane as
  an abstract and counts its pins as logic, so the 1,260 south ports wired only to
  lane pins fail although each lane puts a buffer at every such pin. `make
  lane-port-buffers` (in `make own-checks`) reads both final netlists and requires
  that buffer behind every such port.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The landing check that `.ci/run` calls: reference model, sign-off function groups with coverage and mutants, partition flow to global placement, early sign-off at both levels, floorplan check |
| `make bench` | The bench on the RTL through `signoff` |
| `make model` | The Murphi models and the reference model |
| `make lane-place`, `make top-place` | Each level to a placed database under `build/` |
| `make lane-final lane-final-views` | The partition routed, its setup ECO, GDS and one timing view a corner |
| `make top-final nse_lane_VIEWS_TARGET=lane-final-views` | The top on the routed partition's views, to its routed database and GDS |
| `make signoff` | Both levels to GDS, `signoff` at each level in both workloads, `make own-checks`, then `make views` (hours, outside CI) |
| `make views` | Hand-off views of both levels from the routed databases into `build/views/` (GDS, netlist, SPEF, LEF, Liberty at SS, TT and FF, SDC of each mode) |
| `make scan-flush-lane`, `make own-checks` | Shift simulation of the partition; the project's own checks on the final layouts |

`build/` is a plain folder in a fresh checkout. Every stage reruns only when the
content of its inputs changes.

## Closed and open

Closed: the specification and its review table, the reference and protocol models,
the RTL of both levels (frozen), the bench with both locked goals met on the RTL,
coverage in CI, mutants, the constraints of every mode, and the partition: routed to
GDS with SIGNOFF PASS in its whole sign-off run (28 checks, `runs/lane_budget_signoff.rst`),
including hold in shift and capture since the clock-port budget between the levels
became 10 ps, and its shift simulation on the final netlist (48 checks). At the top,
equivalence and the RTL comparison now pass (the lanes' scan inputs that the stitch
rewires are held at 0 beside the scan enable pins), the eight chains differ by one
flop (2,375 and 2,376, `doc/scan.rst`), and the hand-off views are built by `make
views`.

Open, in the order the next work takes them (each with its figure in
`signoff/pending` or in the run records):

- The top (`runs/top_route_9.rst`, flow of af6405f). Sign-off is OPEN with 23 checks
  passing.
- Routing: 368 router violations after seven passes, still falling by a fifth a pass.
  230 of them lie in lane 2's return box under bank 4's pin edge (x = 160 to 180 um,
  y = 130 to 140 um), where every run so far has left most of its violations, and
  about 50 on M5 at the lanes' top edge, where the core grid's M5 straps end 96 nm
  above each lane beside lane pins on M5. Next: the strap ends kept clear of the
  lane pins, that square's traffic, and more passes (the last ones take under 4
  minutes).
- Setup at SS, -74.6 ps between register groups in the allocator: group 1's tree
  came out 24 to 30 ps earlier than the others once routed, where the global route's
  estimate had them within 17 ps, and the groups share only the `clk` port's first
  buffer, so the 5% derate falls on almost the whole of both clock paths. With the
  derate alone, the allocator's 909 ps of data did not fit. The RTL now allocates in
  an offer stage and an acceptance stage, so no path runs from the window requests
  through both arbiters, and greq to gret stays 5 cycles. A quick Yosys mapping of the
  crossbar alone (ASAP7 RVT SS, no sizing or wires) puts its worst register path at
  848 ps against 1161 ps before. This is not yet in a routed run.
- Capture hold on the descriptor skid registers fed by the `desc` ports (-32.8 ps at
  SS, 75 endpoints), which the repair skips for want of functional setup slack; func
  and shift hold at FF (-4.5 and -5.1 ps).
- The lanes' views are optimistic for hold at lane outputs (up to 40 ps at SS).
  48e5075 derates them in the top's SDCs, not yet in a routed run; on the layout of
  `runs/top_route_8.rst` it brings func hold at FF to -13.6 ps and output hold at the
  tuple ports, which have no top cell, to -8.2 ps in shift at FF. Those ports' budget
  must be met inside the partition.
- Lane 2's clock ports 10.1 ps apart at SS in shift and capture (budget 10 ps): the
  balance stage adds whole 33 ps buffers and left the 13 ps that its estimate showed.
- Slew at SS: 8 pins (worst 387 ps); clock-pin slew at TT 79.6 ps on 25 pins.
- Delay cells at macro pins: the lanes' south-edge pins have no row beside them, and
  since 3ee37bd such a pin takes a cell only for a hold miss.
- With `DELTAS = 6` the gather queue's whole-group admission would lose throughput
  (7871 tuples per 1,000 cycles in the model), so the specification allows 3 to 5. The
  design uses 4, which meets 8000.
- Mutant 109 survives: `request_q` stuck at 1 in the ring-side copy condition of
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
