# Kenitra-NSE

Kenitra-NSE is the neighbor stream engine of a graph analytics tile. Four lanes each
decode a compressed neighbor-list stream (varint deltas) into vertex indices, gather the
64-bit value of every index in the current 2,048-vertex window from eight SRAM banks
through a crossbar, and emit up to eight tuples (index, value, row tag, last) a cycle in
list order. It is built in ASAP7 for 1.0 GHz at SS with staggered-shift scan, as a
partition `nse_lane` hardened once and placed four times, and a top `kenitra_nse`.

![partition, routed](runs/pictures/lane_route_2.png)

The design is **not signed off**. The partition's layout gave SIGNOFF PASS at 1bc791c
(`runs/lane_budget_signoff.rst`). Run again on 388d95e, with the two-stage allocator in
the top's RTL, its sign-off fails on one item: the capture test of its gate-level runs
stops on a new allocator assertion that compares registers of different clock groups,
which does not hold in test mode (`runs/top_route_11.rst`). With the RTL
before the allocator change, the top was taken from its floorplan to GDS with taps no
wider than 40 um, the core grid's M5 straps ended clear of the lanes' top-edge pins,
the lanes' two test-clock pins brought within 4 ps, thirteen detailed-route passes
and the lanes' clock-to-output arcs derated early by 0.86 (`runs/top_route_10.rst`,
stages at 550f5b0). Its sign-off fails on slack and clocks as run: the clock
check's pending row no longer has a miss under it and is removed, and output hold,
which the derate brings in, had no row. Against the run before
(`runs/top_route_9.rst`):

- router violations 45 (357), DRC markers 2 (54), LVS shorts 8 (38), all in lane 2's
  return box; the global route took 16.5 minutes (33);
- setup at SS is -31.0 ps on 12 endpoints (-74.6 ps on 106), now mostly port paths
  into the descriptor skid registers;
- hold misses in func at FF by 11.5 ps, in shift at FF by 15.6 ps (lane request
  outputs into the windows, with the derate), and in capture by 13.6, 16.0 and
  28.1 ps at SS, TT and FF; output hold misses by 9.3 ps in shift at FF, mostly on
  lane 3's tuple outputs, which have no top cell before the ports;
- clock-pin slew passes (54.0 ps at TT, limit 60); slew pins 17 at SS (8);
- static IR 1.73% in func and 1.43% in shift (worst of both rails), limit 2.0%;
- the top's shift simulation passes all 157 checks and the lane clock-port check
  passes (6.5 ps at SS, budget 10 ps); flat timing fails, with hold at FF down to
  -50.7 ps on a scan hop from lane 0 into a top skid register, which the views with
  the 0.86 derate read as -11.5 ps.

The RTL since 2947055 allocates in two stages (offer and acceptance), after the
sign-off setup report of `runs/top_route_9.rst` showed 909 ps of allocator data
against about 887 ps that the period leaves once the 5% derate falls on the groups'
separate trees (see RTL freeze below). It passes the bench (8000 tuples per 1,000
cycles, gather latency 10) and had a design review (`doc/design_review.rst`, A1 to
A6). Its first routed top (`runs/top_route_11.rst`, the flow of route 10) has no
allocator path between groups among its misses: setup -33.5 ps on 8 endpoints, mostly
port paths into the skid registers and three offer-stage paths. It routes worse, since
the offer stage raised the bank row's demand between banks: 266 global-route
overflow, 133 router violations, 26 LVS shorts, 18 DRC markers. Hold at FF is -10.7 ps
in func, -13.6 ps in shift and -36.2 ps in capture, output hold -14.9 ps in shift,
and the clock-pin slew check fails at 106.2 ps on 5 fill-slice pins. `signoff/pending`
lists the misses of this run.

`make signoff` has not yet run from a clean checkout on this flow; the last clean
rebuild is that of 438509f (`runs/clean_signoff.rst`).

![top, routed in runs/top_route_11.rst](runs/pictures/top_route_11.png)

## Targets

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Sustained tuples per 1,000 cycles | at least 8000 | 8000 (RTL, also with the two-stage allocator) | `runs/rtl_bench_mutants.rst`, 4637f3b and 2947055 |
| Gather latency, issue to port | at most 11 cycles | 10 (RTL, also with the two-stage allocator) | same |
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
| Top setup slack, routed, every mode and corner | 0 | -31.0 ps at SS in func (12 endpoints); every other mode and corner meets | `runs/top_route_10.rst`, flow of 550f5b0 |
| Top setup slack, global route, SS | 0 | -58.4 ps after the balance stage (-62.6 ps before it, on the same estimate) | same |
| Top hold, routed | 0 | func +10.6 ps at SS, -1.3 ps at TT, -11.5 ps at FF; shift +9.8 ps at SS, +0.1 ps at TT, -15.6 ps at FF; capture -13.6 ps at SS, -16.0 ps at TT, -28.1 ps at FF; output hold -9.3 ps in shift and -2.5 ps in capture at FF | same |
| Top hold buffers | under 10% of cell area | 3.40% (1,538 buffers, flow's final report) | same |
| Top global route overflow | 0 | 37 after repair | same |
| Top detailed route | no violation | 45 router violations after 13 passes | same |
| Top static IR, func and shift workloads | at most 2.0% | 1.73% and 1.43% (sign-off's worst of both rails) | same (shift with `-D workload=shift --only power,ir`) |
| Lane clock-port difference, shift and capture | at most 10 ps (budget between the levels) | 6.5 ps at SS, 5.0 ps at TT, 3.8 ps at FF (10.1 ps at SS in `runs/top_route_9.rst`) | `runs/top_route_10.rst`, `make clock-skew` |
| SLVT share of cells | at most 28% | 7.3% (partition, routed, after the ECO) | `runs/lane_route_signoff_2.rst` |
| Sign-off at both levels | SIGNOFF PASS | partition SIGNOFF PASS at 1bc791c, SIGNOFF FAIL on 388d95e (gatesim capture test, an allocator assertion that does not hold in test mode, 28 passed); top SIGNOFF FAIL as run, 23 passed, failed on slack (output hold, no row then) and clocks (a row with no miss, now removed), open on routing, DRC, LVS, electrical and record; with the two-stage allocator SIGNOFF FAIL, 22 passed, failed on clocks, electrical and levels (the partition's report older than the RTL change), open on routing, DRC, LVS, slack and record | `runs/lane_budget_signoff.rst`; `runs/top_route_10.rst`; `runs/top_route_11.rst` |

Figures that rest on the SRAM macros' typical-only Liberty views are estimates. The
top's flow figures come from OpenROAD's own estimates, not from sign-off.

## RTL freeze

The RTL was frozen at commit cd4f22b (`rtl/` and `models/` as of that commit). A later
RTL change needs a reason from a report, a review finding or a failing test, named in
its commit. Three changes followed. First, the top's allocator in two stages (213bb77,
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
on those pins have no setup left. The partition's RTL is unchanged.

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

- The top (`runs/top_route_10.rst`, flow of 550f5b0). Sign-off fails on slack and
  clocks as run, and every miss is now on the pending list.
- The allocator's new checks in `rtl/nse_xbar.v` compare registers of different clock
  groups on `group_clk[0]` and fail in test mode, in the partition's gate-level
  capture run (`nse_lane:gatesim` in `signoff/pending`); they must be limited to
  functional mode, and the partition signed off again.
- The two-stage allocator (2947055), routed in `runs/top_route_11.rst`: its offer
  stage's cells raised the bank row's traffic between banks, so where they sit is
  the next placement question, and its sign-off fails clock-pin slew (5 pins) and one
  capacitance pin that route 10 did not have.
- Setup at SS, -31.0 ps on 12 endpoints: port paths into `u_desc_slice2`'s skid
  registers, whose tree stands 100 ps (derated) before the port budget's reference
  register and which the test-mode hold repair gave two delay cells, four allocator
  paths into `issue_tag`, and four lane port paths.
- Hold at FF: the lanes' `greq` outputs into the windows' entry registers (-11.5 ps in
  func, -15.6 ps in shift), timed with the lanes' arcs derated early by 0.86; capture
  hold on the descriptor skid registers fed by the `desc` ports (-13.6, -16.0 and
  -28.1 ps at SS, TT and FF). The skid registers come early in func and late in
  capture against the reference register, so their place in the trees is the cause
  to work on.
- Output hold at the south ports (-9.3 ps in shift at FF, 85 of lane 3's tuple outputs
  and the 9 `ring_out` registers; -2.5 ps in capture at FF): the tuple ports have no
  top cell, so their budget must be met inside the partition.
- Flat timing (`make flat-timing`): hold at FF -50.7 ps in func (lane 0's chain end
  into `u_desc_slice0`'s skid register, a scan hop), -46.6 ps in shift and -47.3 ps in
  capture (`desc3` port paths into the skid registers); setup -18.4 ps at SS. The
  scan hops between the lanes and the top's segments need their hold margin from
  flat timing, since a view's one arc cannot hold each lane register's place in the
  lane's tree.
- Routing: 45 router violations, 8 LVS shorts and 2 DRC markers, all in lane 2's
  return box (x = 163 to 180 um, y = 133 to 138 um). The detailed route's passes after
  the eighth take 8 to 13 minutes each.
- Slew at SS: 17 pins (worst 412.7 ps) on four-load nets across 88 to 129 um of the
  band from one BUFx4 or BUFx5, which a stronger driver does not mend.
- Delay cells at macro pins: the lanes' south-edge pins have no row beside them, and
  since 3ee37bd such a pin takes a cell only for a hold miss.
- With `DELTAS = 6` the gather queue's whole-group admission would lose throughput
  (7871 tuples per 1,000 cycles in the model), so the specification allows 3 to 5. The
  design uses 4, which meets 8000.
- Mutant 109 survives (111 in the draw since the allocator change): `request_q` stuck at 1 in the ring-side copy condition of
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
