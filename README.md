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
taken again from its tree through global route with a new stage that balances the
clock trees and repairs hold and slew on the global route's own estimate, and routed
in four capped passes (`runs/top_route_7.rst`). Its sign-off gives SIGNOFF OPEN: 23
checks pass and every miss is on the pending list. Against the run before
(`runs/top_route_6.rst`):

- setup at SS is -50.7 ps on 9 endpoints (-83.7 ps on 116), and every other mode and
  corner meets;
- hold meets in func and shift at SS and TT, and misses by 19 to 27 ps at FF and in
  capture, mostly on the bank write-data pins, whose routed clock came later than the
  global route's estimate (-77.9 ps before);
- slew at SS is down to 17 pins (128), LVS shorts to 77 (116) and DRC markers to 239
  (286);
- routing still fails: 1,756 router violations, half of them in one 10 um square of
  lane 2's return box at 20.9 pins a square micron;
- the project's own lane clock-port check fails in shift and capture (33.6 ps, budget
  10 ps; 4.8 ps before), and flat timing fails on hold across the lane boundary. The
  top's shift simulation passes all 157 checks on this layout with its own chain map;
  the own-checks run had failed it on a map that a rebuild of the placement had
  written (`runs/top_route_7.rst`).

Every miss is in `signoff/pending`. `make signoff` has not yet run from a clean
checkout on this flow; the last clean rebuild is that of 438509f
(`runs/clean_signoff.rst`).

![top, routed in runs/top_route_7.rst](runs/pictures/top_route_7.png)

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
| Top setup slack, routed, every mode and corner | 0 | -50.7 ps at SS in func (9 endpoints); every other mode and corner meets | `runs/top_route_7.rst`, flow of c144114 (global route) and 235979b (balance stage on), tree stage of `runs/top_route_6.rst` |
| Top setup slack, global route, SS | 0 | -27.8 ps after the balance stage (-67.8 ps before it, on the same estimate) | same |
| Top hold, routed | 0 | func +17.1 ps at SS, +8.6 ps at TT, -20.9 ps at FF; shift met at SS and TT, -19.2 ps at FF; capture -24.5 ps at SS, -11.3 ps at TT, -26.5 ps at FF (bank write-data pins and descriptor skid registers) | same |
| Top hold buffers | under 10% of cell area | 2.72% (1,210 buffers, flow's final report) | same |
| Top global route overflow | 0 | 125 after repair | same |
| Top detailed route | no violation | 1,756 router violations after 4 passes (capped for time) | same |
| Top static IR, func and shift workloads | at most 2.0% | 1.66% and 1.43% on VDD, 1.72% and 1.30% on VSS | same (shift with `-D workload=shift --only power,ir`) |
| Lane clock-port difference, shift and capture | at most 10 ps (budget between the levels) | 33.6 ps at SS (lane 3's ring_clk pin late in shift and capture; func passes); 4.8 ps in `runs/top_route_6.rst` | `runs/top_route_7.rst`, `make clock-skew` |
| SLVT share of cells | at most 28% | 7.3% (partition, routed, after the ECO) | `runs/lane_route_signoff_2.rst` |
| Sign-off at both levels | SIGNOFF PASS | partition SIGNOFF PASS; top SIGNOFF OPEN, 23 passed, open on routing, DRC, LVS, slack, clocks, electrical and record | `runs/lane_budget_signoff.rst`; `runs/top_route_7.rst` |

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

- The top (`runs/top_route_7.rst`, tree stage of `runs/top_route_6.rst`, global route
  at c144114, the balance stage and later at 235979b). Sign-off is OPEN with 23 checks
  passing. The flow now takes the SDC's port references on parasitics, as sign-off
  does; before, every port path of the flow was timed against a register some 85 ps
  off the mean.
- Group skew inside a group: the balance stage brings each group's taps and the groups'
  means together on the global route's estimate (groups within 21 ps at SS), but the
  worst setup path still carries 78 ps of skew between group 3's latest tap, whose
  own tree spreads over 64 ps, and a tap of group 0. Next: balance the taps on the
  routed estimate, or split that tap's tree.
- Bank clocks and hold after the route: the balance stage left no endpoint under its
  15 ps hold margin on the global route's estimate, but the routed bank clocks came
  later (bank 6 at 420 ps against 312 ps for the fill slice at FF), and the bank
  write-data pins miss hold by up to 26.5 ps at FF. Next: the banks' clock buffers one
  tree level higher, within the write data's setup, and a hold repair on the routed
  database.
- Routing: 870 of the 1,756 router violations lie in one 10 um square of lane 2's
  return box (x = 160 to 170 um, y = 130 to 140 um), at 20.9 pins a square micron,
  where the placement's repair buffers and a part of group 1's tree joined the
  return-mux logic after the boxes were spread. Of the 1,543 nets across x = 170 um
  in `runs/top_route_6.rst`, 522 are bank bits and 485 the allocator's request and
  grant logic; the bank output lines moved that demand without lowering it
  (`runs/top_bank_lines.rst`). Next: spread that square at placement, then the route
  to convergence.
- Lane clock ports in shift and capture: lane 3's `ring_clk` pin 33.6 ps after its
  `clk` pin at SS (`make clock-skew` fails; budget 10 ps). The test-mode balance of
  the tree stage rests on the placement estimate, and the two test paths parted on
  this route. Next: balance the lane pins in the test modes in the balance stage.
- Test modes: shift hold at FF (-19.2 ps, the ring node's shift register into a top
  register's scan input), capture hold at SS and TT on the descriptor skid registers
  and the fill pointer, and the ring output port's hold in shift at FF (-11.6 ps).
- Slew at SS: 17 pins (128 before the balance stage's stronger drivers); four of the
  worst are HB4xp67 hold cells on long wires, which have no stronger cell.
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
