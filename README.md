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
taken again from its floorplan at 49ae315 with a lower placement density, the test-mode
hold repair keeping its 15 ps margin (it had kept none: the limit went to the timer in
the wrong unit), and seven passes of the detailed route (`runs/top_route_8.rst`). Its
sign-off gives SIGNOFF OPEN: 23 checks pass and every miss is on the pending list.
Against the run before (`runs/top_route_7.rst`):

- setup at SS is -27.7 ps on 19 endpoints (-50.7 ps on 9), on an input port into a
  lane pin through a hold delay cell that stands 36 um from its pin; every other mode
  and corner meets;
- hold misses by 3.7 ps in func at FF (-20.9 ps), 7.8 ps in shift at FF (-19.2 ps),
  and in capture by 14 to 34 ps on the descriptor skid registers of slice 3;
- slew pins 9 at SS (17), clock-pin slew at TT 60.2 ps on 3 pins (118 ps on 32), and
  the clk port registers now meet their 50 ps;
- routing still fails: 958 router violations after seven passes (1,756 after four),
  still falling a third a pass, 583 of them around one square of lane 2's return
  box; LVS shorts 70 (77), DRC markers 97 (239);
- static IR on VDD in func rose to 1.93% (1.66%), under the 2.0% limit;
- the project's lane clock-port check passes in every mode (8.7 ps at SS in shift and
  capture, budget 10 ps; 33.6 ps before), and the top's shift simulation passes all
  157 checks on this layout; flat timing fails (setup -98.5 ps at SS on an input port
  into a lane's register, hold -34.6 ps at FF in func and down to -59.5 ps in capture
  across the lane boundary).

Every miss is in `signoff/pending`. `make signoff` has not yet run from a clean
checkout on this flow; the last clean rebuild is that of 438509f
(`runs/clean_signoff.rst`).

![top, routed in runs/top_route_8.rst](runs/pictures/top_route_8.png)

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
| Top setup slack, routed, every mode and corner | 0 | -27.7 ps at SS in func (19 endpoints); every other mode and corner meets | `runs/top_route_8.rst`, flow of 49ae315 |
| Top setup slack, global route, SS | 0 | -72.5 ps after the balance stage (-94.2 ps before it, on the same estimate) | same |
| Top hold, routed | 0 | func +16.7 ps at SS, +5.1 ps at TT, -3.7 ps at FF; shift +10.2 ps at SS, +2.4 ps at TT, -7.8 ps at FF; capture -14.1 ps at SS, -25.3 ps at TT, -33.5 ps at FF (descriptor skid registers) | same |
| Top hold buffers | under 10% of cell area | 3.95% (1,821 buffers, flow's final report) | same |
| Top global route overflow | 0 | 98 after repair | same |
| Top detailed route | no violation | 958 router violations after 7 passes | same |
| Top static IR, func and shift workloads | at most 2.0% | 1.93% and 1.43% on VDD, 1.83% on VSS in func | same (shift with `-D workload=shift --only power,ir`) |
| Lane clock-port difference, shift and capture | at most 10 ps (budget between the levels) | 8.7 ps at SS, 5.8 ps at TT, 5.2 ps at FF (33.6 ps at SS in `runs/top_route_7.rst`) | `runs/top_route_8.rst`, `make clock-skew` |
| SLVT share of cells | at most 28% | 7.3% (partition, routed, after the ECO) | `runs/lane_route_signoff_2.rst` |
| Sign-off at both levels | SIGNOFF PASS | partition SIGNOFF PASS; top SIGNOFF OPEN, 23 passed, open on routing, DRC, LVS, slack, clocks, electrical and record | `runs/lane_budget_signoff.rst`; `runs/top_route_8.rst` |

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

- The top (`runs/top_route_8.rst`, flow of 49ae315). Sign-off is OPEN with 23 checks
  passing.
- Routing: 958 router violations after seven passes, still falling by a third a pass;
  583 of them lie around one 10 um square of lane 2's return box (x = 160 to 170 um,
  y = 130 to 150 um; 309 cells at 40% and 18.8 pins a square micron), where
  return-mux gates, bank read-data buffers and part of group 1's tree meet. The lower
  placement density of this run eased the band (95 to 89% of its horizontal tracks)
  but crowded the bank row (67 to 94%). Next: that square spread or its traffic moved,
  then the route to convergence.
- Delay cells at macro pins: hold cells at lane and SRAM pins stand far from their
  pins (the balance stage's 172 of 236 over 10 um, and one of the global-route
  stage's 36 um from lane 0's nbr_data[36], where it sets the worst setup path at
  205 ps). ae908ac puts the balance stage's cells beside the pin; the global-route
  stage's `insert_buffer` and the lanes' south-edge pins, which have no row beside
  them, are still open.
- Capture hold on the descriptor skid registers (-33.5 ps at FF, 108 endpoints), which
  the repair skips for want of functional setup slack; shift hold at FF (-7.8 ps) and
  the ring output port's hold in shift at FF (-5.4 ps).
- Slew at SS: 9 pins (worst 522 ps); clock-pin slew at TT 60.2 ps on 3 pins.
- Static IR on VDD in func at 1.93% against the 2.0% limit.
- With `DELTAS = 6` the gather queue's whole-group admission would lose throughput
  (7769 tuples per 1,000 cycles in the model). The design uses 4, which meets 8000.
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
