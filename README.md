# Kenitra-NSE

Kenitra-NSE is the neighbor stream engine of a graph analytics tile. Four lanes each
decode a compressed neighbor-list stream (varint deltas) into vertex indices, gather the
64-bit value of every index in the current 2,048-vertex window from eight SRAM banks
through a crossbar, and emit up to eight tuples (index, value, row tag, last) a cycle in
list order. It is built in ASAP7 for 1.0 GHz at SS with staggered-shift scan, as a
partition `nse_lane` hardened once and placed four times, and a top `kenitra_nse`.

![partition, routed](runs/pictures/lane_route_2.png)

The design is **not signed off**. The partition is routed to GDS and its whole
sign-off run is open only on one pending miss (hold in shift and capture at FF, on
input-port paths). The top now routes globally with 32 overflow on a 25 um crossbar
band, but its timing on that route is far from met (setup -157 ps, FF hold -108 ps),
mostly from 240 to 310 ps of skew inside two of its four register-group clock trees.
What is open is listed below and in `signoff/pending`.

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
| Partition setup slack, routed, SS | 0 | +7.0 ps (after a 16-cell flavour-swap ECO) | `runs/lane_route_signoff_2.rst`, bb0cb82 |
| Partition hold, routed, func | 0 | +6.1 ps at FF | same |
| Partition hold, routed, shift and capture | 0 | -13.3 ps at FF, -2.5 ps at TT (144 input-port paths) | same |
| Partition static IR, func and shift workloads | at most 0.4% | 0.307% and 0.042% | same; shift workload run with `-D workload=shift`, bb0cb82 |
| Partition DRC, LVS, routing, equivalence, gate-level runs | pass | pass | same |
| Top setup slack, global route, SS | 0 | -157.4 ps (flow estimate on the global route) | `runs/top_route_3.rst`, 5de60a5 |
| Top hold, global route, FF | 0 | -107.5 ps (flow estimate) | same |
| Top hold buffers | under 10% of cell area | 3.04% after the trees | same |
| Top global route overflow | 0 | 32 after repair (4,121 in `runs/top_route_trial_2.rst`) | same |
| Top static IR, floorplan estimate | at most 2.0% | 2.27% VDD, 2.15% VSS (25 um band) | `runs/top_trial_floorplan_ir.rst` |
| SLVT share of cells | at most 28% | 7.3% (partition, routed, after the ECO) | `runs/lane_route_signoff_2.rst` |
| Sign-off at both levels | SIGNOFF PASS | partition open on the pending hold; top not run | `runs/signoff.csv` |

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

## Commands

| Command | What it does |
|---|---|
| `make ci` | The landing check that `.ci/run` calls: reference model, sign-off function groups with coverage and mutants, partition flow to global placement, early sign-off at both levels, floorplan check |
| `make bench` | The bench on the RTL through `signoff` |
| `make model` | The Murphi models and the reference model |
| `make lane-place`, `make top-place` | Each level to a placed database under `build/` |
| `make lane-final lane-final-views` | The partition routed, its setup ECO, GDS and one timing view a corner |
| `make top-final nse_lane_VIEWS_TARGET=lane-final-views` | The top on the routed partition's views, to its routed database and GDS |
| `make signoff` | Both levels to GDS, `signoff` at each level in both workloads, then `make own-checks` (hours, outside CI) |
| `make scan-flush-lane`, `make own-checks` | Shift simulation of the partition; the project's own checks on the final layouts |

`build/` is a plain folder in a fresh checkout. Every stage reruns only when the
content of its inputs changes.

## Closed and open

Closed: the specification and its review table, the reference and protocol models,
the RTL of both levels (frozen), the bench with both locked goals met on the RTL,
coverage in CI, mutants, the constraints of every mode, the partition routed to GDS
with setup, slew, port buffers, DRC, LVS, routing, equivalence, gate-level runs,
crossings, power and IR of both workloads passing in its whole sign-off run, its
shift simulation on the final netlist (48 checks, every chain's length and polarity),
and the top's shift simulation on its placed, stitched netlist with the final
partition netlists (157 checks, busiest edge 25.2% of the scan flops).

Open, in the order the next work takes them (each with its figure in
`signoff/pending` or in the run records):

- The top routes globally with 32 overflow (`runs/top_route_3.rst`), but on that
  route its setup is -157 ps and its FF hold -108 ps. Most of it is clock skew inside
  the register-group trees (308 and 240 ps in groups 0 and 3 on the routed estimate),
  because each phase group takes whole modules from every part of the band (group 0
  reaches from the configuration registers at the west edge to the windows in the
  middle). The data wires of the allocator also run 1.5 to 2 times their placement
  estimate. The next round groups the top's registers by place and routes the tree
  nets ahead of the signals.
- The top's detailed route was started from that global route, with the entry gate
  at 200 ps so that the first whole pass could reach sign-off, and did not finish
  in this session: 31,534 router violations after the first pass, then 13,159,
  12,699, 7,873 and 6,693, mostly M2 end-of-line and short violations, at 20 to 50
  minutes a pass. The band held 10 um squares at 63% to 72% cell area with up to 31 pins per
  um2 (over lane 2's return box and the allocator beside it, and over lane 1's box),
  against 25% on average. The return boxes are now 10 um wider than the return pins
  on each side, which brings the fullest square to 56% at placement; the trees and
  routes have not been run on that placement yet. Until the top is routed it has no
  GDS, sign-off run, flat timing, skew check on the final layout, or shift
  simulation on its final netlist.
- Three partition mutants survive (16, 91 and 92 in the snapshot handshake), which
  only make snapshot reads fresher than the specification requires and change no
  port behaviour that it defines; the torn-word hazard of 92 is for the crossing
  check. The bench now catches mutants 26, 97, 106 and 108 of the same draw (by hand,
  on mutated copies of the RTL), and the partition's draw, run again after those
  checks, catches 29 of 30 and 18 of 20 (`runs/rtl_bench_mutants.rst`).
- The partition misses hold in shift and capture by 13.3 ps at FF on 144 input-port
  paths. The capture-mode hold repair meets them after the tree, and the func repair
  at global route takes the margin back (its setup repair removed 226 buffers, not yet traced). A
  capture-mode hold repair after global route comes next. Changing the partition
  reruns the whole top, so it waits for the top's route.
- The top's floorplan IR estimate reads 2.27% on the 25 um band, over its 2.0% share.
  Sign-off's `ir` on the routed top decides; the bank gaps can take more power metal.
- The top's eight chains are balanced only to within 51 flops (2,347 to 2,398),
  because the four register groups differ in size.
- `make signoff` has not yet run from a clean checkout to the end, because the top
  does not route yet. The partition's results came from its stages in the working
  tree, whose stamps are content digests of the committed inputs.
- With `DELTAS = 6` the gather queue's whole-group admission would lose throughput
  (7769 tuples per 1,000 cycles in the model). The design uses 4, which meets 8000.
- Mutant 109 (a repeated copy in `nse_ring_snap`) survives. It changes no port.
- Sign-off adds the requirements' macro powers on top of each macro's Liberty power,
  so the power and IR figures count the macros high.
- The locked planned sizes (48,000 cells for the partition, 32,000 for the top) are
  twice the requirements' 24,000 and 16,000, so sign-off's size bar is looser than the
  requirements. The row `planned_cells_lock` in `signoff/pending` keeps this visible.
