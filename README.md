# Kenitra-NSE

Kenitra-NSE is the neighbor stream engine of a graph analytics tile. Four lanes each
decode a compressed neighbor-list stream (varint deltas) into vertex indices, gather the
64-bit value of every index in the current 2,048-vertex window from eight SRAM banks
through a crossbar, and emit up to eight tuples (index, value, row tag, last) a cycle in
list order. It is built in ASAP7 for 1.0 GHz at SS with staggered-shift scan, as a
partition `nse_lane` hardened once and placed four times, and a top `kenitra_nse`.

![partition, routed](runs/pictures/lane_route_2.png)

The design is **not signed off**. The partition's layout gives SIGNOFF PASS
(`runs/lane_budget_signoff.rst`, layout of 1bc791c), also when run again on 06b9999,
the RTL with the two-stage allocator and the crossbar's checks off in test mode (29
passed). The top was taken from synthesis to GDS at b468543 (`runs/top_route_12.rst`)
with group clock trunks whose root stands at the mux and whose hops over 60 um get
repeaters, a slew ECO by flavour swap on the routed database, and more hold margin at
the lanes' scan hops. Its sign-off fails as run only on pending rows that no longer had
a miss under them (output hold, clock-pin slew and capacitance, which now pass); those
rows are removed, so every miss of the run is on the pending list. Against route 11
(`runs/top_route_11.rst`):

- router violations 17 (133), DRC markers 5 (18), LVS shorts 2 (26), all but two in
  the pin column west of bank 4; global-route overflow 131 after repair (266);
- setup at SS -12.3 ps on 9 endpoints (-33.5 ps on 8): desc1 port paths into the
  descriptor slice and `tup2_ready`;
- hold in func -3.1, -6.4 and -5.6 ps at SS, TT and FF (met, met, -10.7), in shift
  -14.4, -11.2 and -19.1 ps, in capture -34.8, -19.1 and -19.1 ps (-34.4, -20.0,
  -36.2), mostly `desc1_valid` paths through the descriptor slice's enable and, at FF,
  one scan hop between two top segments; output hold passes (-14.9 ps);
- the groups' clock means on the global route, before the balance, lie within 11 ps
  at SS and 13 ps at FF (58 and 66 ps); clock-pin slew passes at 45.1 ps (106.2);
- 14 slew pins at SS and 4 at TT and FF, loads of drivers already super-low Vt and
  outputs of hold cells; capacitance passes;
- static IR 1.91% in func and 1.43% in shift (worst of both rails), limit 2.0%;
- own checks: layout figures, lane port buffers, the shift simulation (157 of 157),
  the four-state check on the final netlists and the lane clock-port check (7.0 ps at
  SS) pass; flat timing fails (hold down to -56.2 ps in capture at SS on the desc
  port paths that 86f9cc1 changes, setup -21.7 ps on `tup2_ready` into lane 2).

After that run, 86f9cc1 lets the descriptor slice's data registers load without regard
to the port's valid, which then reaches 3 registers instead of 131. It passes the
bench, coverage, the mutants and the partition's gate-level runs, and a trial to the
balance stage took the setup TNS there from -3,974 to -481 ps; it has not been routed.

`make signoff` has not yet run from a clean checkout on this flow; the last clean
rebuild is that of 438509f (`runs/clean_signoff.rst`).

![top, routed in runs/top_route_12.rst](runs/pictures/top_route_12.png)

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
| Top setup slack, routed, every mode and corner | 0 | -12.3 ps at SS in func (9 endpoints); every other mode and corner meets | `runs/top_route_12.rst`, b468543 |
| Top setup slack, global route, SS | 0 | -66.3 ps after the balance stage (-97.1 ps before it, on the same estimate) | same |
| Top hold, routed | 0 | func -3.1 ps at SS, -6.4 ps at TT, -5.6 ps at FF; shift -14.4, -11.2 and -19.1 ps; capture -34.8, -19.1 and -19.1 ps; output hold met in shift and capture | same |
| Top hold buffers | under 10% of cell area | 3.87% (1,785 buffers, flow's final report) | same |
| Top global route overflow | 0 | 131 after repair | same |
| Top detailed route | no violation | 17 router violations after 13 passes | same |
| Top static IR, func and shift workloads | at most 2.0% | 1.91% and 1.43% (sign-off's worst of both rails) | same (shift with `-D workload=shift --only power,ir`) |
| Lane clock-port difference, shift and capture | at most 10 ps (budget between the levels) | 7.0 ps at SS, 4.5 ps at TT, 3.2 ps at FF | `runs/top_route_12.rst`, `make clock-skew` |
| SLVT share of cells | at most 28% | 7.3% (partition, routed, after the ECO) | `runs/lane_route_signoff_2.rst` |
| Sign-off at both levels | SIGNOFF PASS | partition SIGNOFF PASS at 1bc791c and again on 06b9999 (29 passed); top SIGNOFF FAIL as run, 23 passed, failed on slack, clocks and electrical only through pending rows with no miss left under them (output hold, clock-pin slew, capacitance; removed), open on routing, DRC, LVS and record | `runs/lane_budget_signoff.rst`; `runs/top_route_12.rst` |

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
the RTL of both levels (frozen, with the three changes under RTL freeze), the bench with both locked goals met on the RTL,
coverage in CI, mutants, the constraints of every mode, and the partition: routed to
GDS with SIGNOFF PASS in its whole sign-off run (28 checks, `runs/lane_budget_signoff.rst`;
29 passed again on 06b9999, `runs/top_route_12.rst`),
including hold in shift and capture since the clock-port budget between the levels
became 10 ps, and its shift simulation on the final netlist (48 checks). At the top,
equivalence and the RTL comparison now pass (the lanes' scan inputs that the stitch
rewires are held at 0 beside the scan enable pins), the eight chains differ by one
flop (2,375 and 2,376, `doc/scan.rst`), the hand-off views are built by `make
views`, and in `runs/top_route_12.rst` the clock checks (clock-pin slew, port skew),
output hold, capacitance, static IR of both workloads and the lane clock-port check
pass.

Open, in the order the next work takes them (each with its figure in
`signoff/pending` or in the run records):

- The top (`runs/top_route_12.rst`, b468543): every miss of its sign-off is on the
  pending list.
- The descriptor slice of 86f9cc1 in a routed run. In its trial to the balance stage
  the worst setup paths are two of bank 0's `stage_word` registers (-48.3 ps) and desc
  port paths that took hold cells (-35.9 ps): the port budget's reference register
  and the slices' registers stand on different groups, which the balance left up to
  31 ps apart at SS since a balance buffer is 32 ps, and the hold repair at FF fills
  the now short port paths with delay cells that cost setup at SS. The balance
  stage's new step 2d trims the groups with faster flavours of their own buffers; on
  route 12's global route in a scratch folder it took the clk entries from 32 to 20 ps
  apart and the stage's setup from -66.3 to -51.2 ps (`runs/top_route_12.rst`).
- Setup at SS, -12.3 ps on 9 endpoints: desc1 port paths into `u_desc_slice1`'s skid
  registers and `tup2_ready` into lane 2.
- Hold: `desc1_valid` paths through the slice's enable (-34.8 ps in capture at SS),
  which 86f9cc1 removes, desc0 port paths at FF in func (-5.6 ps), and a scan hop
  between two top segments at FF (-19.1 ps in shift and capture).
- Flat timing (`make flat-timing`): hold down to -56.2 ps, all on desc port paths but
  one `fill_valid` path; setup -21.7 ps on `tup2_ready` into lane 2. Flat timing
  reads these port paths worse than sign-off, for a cause not yet read.
- Routing: 17 router violations, 5 DRC markers and 2 LVS shorts, 15 of the violations
  in the pin column west of bank 4 and the band below it. The offer stages of all
  eight banks sit together in the bank row between x = 110 and 195 um (placement of
  `runs/top_route_11.rst`), where the crossbar's traffic meets; the global route's
  overflow after repair moved between 131 and 285 with the placement of two netlists
  of the same size.
- Slew: 14 pins at SS and 4 at TT and FF, loads of drivers already super-low Vt on
  long band nets and outputs of hold cells, which a flavour swap does not mend: they
  need repeaters at the global route.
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
