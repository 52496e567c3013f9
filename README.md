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
rebuilt on that partition with this pass's test-mode clock balance and test-mode hold
repair (`runs/top_test_balance.rst`), and routed in four capped passes
(`runs/top_route_6.rst`). Its sign-off passes 22 checks. Static IR now meets in both
workloads (1.655% and 1.428% on VDD), and the capture miss on the snapshot registers
is gone. It still misses:

- setup at SS (-83.7 ps), because the group trunks routed longer than on the
  previous route (`runs/top_route_5.rst`, where setup met);
- hold in every mode on bank write-data pins and descriptor skid registers (worst
  -77.9 ps, capture at FF);
- routing (2,258 router violations in the middle of the band), with the LVS shorts
  and DRC markers that come from it;
- slew at SS, and clock-port skew and clock-pin slew.

Every miss is in `signoff/pending`. `make signoff` has not yet run from a clean
checkout on this flow; the last clean rebuild is that of 438509f
(`runs/clean_signoff.rst`).

![top, routed in runs/top_route_6.rst](runs/pictures/top_route_6.png)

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
| Top setup slack, routed, every mode and corner | 0 | -83.7 ps at SS in func (116 endpoints); the previous route met it (`runs/top_route_5.rst`, +6.3 ps) | `runs/top_route_6.rst`, flow of de8b7d5, ECO and final at 2f1eb48 |
| Top setup slack, global route after repair, SS | 0 | -73.3 ps (-19.2 ps on the previous route) | same, de8b7d5 |
| Top hold, routed | 0 | func -23.2 ps at SS and -44.5 ps at FF; shift -12.4 ps at SS and -25.9 ps at FF; capture -39.4 ps at SS and -77.9 ps at FF; the worst in every mode on bank write-data pins and descriptor skid registers (capture was -293 ps on the snapshot registers before the test-mode balance) | same |
| Top hold buffers | under 10% of cell area | 2.37% (1,049 buffers, flow's final report) | same |
| Top global route overflow | 0 | 114 after repair | same |
| Top detailed route | no violation | 2,258 router violations after 4 passes (capped for time) | same |
| Top static IR, func and shift workloads | at most 2.0% | 1.655% and 1.428% on VDD, 1.722% and 1.298% on VSS | same (shift with `-D workload=shift --only power,ir`) |
| Lane clock-port difference, shift and capture | at most 10 ps (budget between the levels) | 4.8 ps at SS | `runs/top_route_6.rst`, `make clock-skew` |
| SLVT share of cells | at most 28% | 7.3% (partition, routed, after the ECO) | `runs/lane_route_signoff_2.rst` |
| Sign-off at both levels | SIGNOFF PASS | partition SIGNOFF PASS; top SIGNOFF FAIL, 22 passed, failed on slack (setup and hold), open on routing, DRC, LVS, slew, clocks and record (`ir` failed only on its pending row, since removed) | `runs/lane_budget_signoff.rst`; `runs/top_route_6.rst` |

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

- The top (`runs/top_route_6.rst`, built on the signed-off partition with the flow of
  de8b7d5, its ECO and final at 2f1eb48). The global route after repair read
  -73.3 ps, four detailed-route passes left 2,258 violations, and the flavour-swap
  ECO, now kept off the clock nets, reached -83.7 ps at SS. Sign-off passes 22
  checks. IR meets in both workloads.
- Group trunks: the long trunk nets route at 1.5 to 2.4 times their length through
  the crowded band, and their stages moved by 20 to 40 ps between two routes of the
  same placement. The groups' routed skew then sets the allocator's setup and the
  hold between groups. Next: route the trunks before the signal nets or over the
  bank row, or balance the groups again on the routed estimate.
- Bank clocks: each bank's clock buffer hangs on the nearest leaf of whichever group
  tree is there, and on this route it was 87 ps late against the fill slices that
  write it. This is the worst hold in every mode. Next: hang each bank on its own
  slice's group, and a hold ECO on the routed database.
- Routing capacity at the middle of the band. Of the 1,543 nets across x = 170 um,
  522 are bank bits (one crossing each) and 485 the allocator's unnamed request and
  grant logic, spread along the band between the windows and the arbiters
  (`runs/top_route_6.rst`). The bank output lines moved the demand without lowering
  it (`runs/top_bank_lines.rst`), and region adjustments of the global router
  misreported its resources (`runs/top_test_balance.rst`). Next: the allocator's
  logic kept together, then the route to convergence.
- Test modes: the mux-input balance (`runs/top_test_balance.rst`) took the capture
  miss off the snapshot registers. Left: the descriptor skid registers, which have
  too little functional setup for a delay cell (capture at SS), and the ring output
  port's hold in shift (-12.9 ps).
- Slew at SS (128 pins, worst 502 ps) wants a repair on the routed database. The
  global-route stage's fanout limit of 40 took TT and FF to one pin each.
- With `DELTAS = 6` the gather queue's whole-group admission would lose throughput
  (7769 tuples per 1,000 cycles in the model). The design uses 4, which meets 8000.
- Mutant 109 (a repeated copy in `nse_ring_snap`) survives. It changes no port.
- Sign-off adds the requirements' macro powers on top of each macro's Liberty power,
  so the power and IR figures count the macros high.
- The locked planned sizes (48,000 cells for the partition, 32,000 for the top) are
  set at twice each level's estimate on purpose, as a ceiling on the synthesized
  count, since synthesis settings alone move a count by half. They do not restate the
  estimates (24,000 and 16,000), which stand in the specification and the targets
  table. This is no miss, and it is not on the pending list.
