# kenitra_nse global route to M7, antennas and timing on the routed estimate

source $::env(FLOW_SCRIPTS)/load.tcl
source [file dirname [info script]]/back.tcl
# The placement estimate goes in ahead of the constraints, which choose
# their port references on it (load_top in back.tcl).
load_top $::env(BUILD_DIR)/6_cts.odb 1 {estimate_parasitics -placement}

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Route
# M2 to M7 for signals, M4 to M7 for the trees (set_layers). The banks block
# only M1 to M4, so the bank output buses are free to take M5 to M7 over the
# bank row. M8 and M9 carry power only.
#
# M2 to M4 keep part of their tracks for pin access in the band. M5 to M7
# hold no pins of the top's cells, and over the bank row M6 is the only
# horizontal layer, so they keep less: with a quarter everywhere the first
# route of this floorplan overflowed on M6 over the banks.
foreach entry [split $::env(GRT_ADJUSTMENTS) ,] {
  lassign [split $entry :] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}
#
# The router stops after GRT_ITERATIONS rounds with what overflow is left,
# and the stage reports it. The first route of this floorplan still had
# overflow after 29 rounds (70 minutes), and the router then dropped a clock
# net's non-default rule and began its rounds again. Detailed routing clears
# a small remainder, and the route stage holds it to ROUTE_MAX_OVERFLOW.

# Horizontal demand against supply at every 10 um cut, before routing
source [file dirname [info script]]/placement_plan.tcl
source [file dirname [info script]]/cut_demand.tcl
report_cut_demand [ord::get_db_block] $reports/7_grt_cuts.rpt

# Tap roots on the default rule
# The tree builder gives the root net under each group trunk tap double
# spacing. Those roots run in the band and the bank gaps, where the router
# met overflow: on runs/top_route_8.rst it dropped the rule of five of the 23
# roots (GRT-0273), each after nine more rounds (about 45 of the stage's 84
# minutes went on them), while the database kept the rule, so that detailed
# routing laid them double spaced in lane 2's box (clknet_0_clknet_tap_1_2),
# where 583 of its 958 violations stood. Their rule is taken off here, so
# that both routers see the same nets. The trunk nets above the taps and the
# group mux outputs keep theirs.
set released {}
foreach net [[ord::get_db_block] getNets] {
  if { [regexp {^clknet_0_clknet_tap_} [$net getName]] && [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    lappend released [$net getName]
  }
}
puts "Global route: default rule on [llength $released] tap root nets"

pin_access
global_route -congestion_report_file $reports/7_grt_congestion.rpt \
  -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -verbose

# Overflow left, from the congestion report
proc congestion_overflow { file } {
  set total 0
  if { [file exists $file] } {
    set stream [open $file]
    foreach {match overflow} [regexp -all -inline {overflow:([0-9]+)} [read $stream]] {
      incr total $overflow
    }
    close $stream
  }
  return $total
}
set overflow [congestion_overflow $reports/7_grt_congestion.rpt]
puts "Global route: overflow $overflow after $::env(GRT_ITERATIONS) rounds"

# Congestion map, without the supply grid
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true} $reports/7_grt_congestion.png

# Repair on a scaled estimate
# Repair with incremental rerouting took over 25 minutes in repair_design
# alone on this design without finishing, because every buffer it placed
# re-ran the maze router in the band. The repair runs instead on the
# placement estimate with the signal wire RC scaled by GRT_WIRE_SCALE, which
# stands for the detours that global route adds, then the whole design is
# routed again. On the first route of this placement the worst setup path
# had 1.5 to 2 times its estimated wire load on the routed estimate.
estimate_parasitics -global_routing
top_timing_summary $reports/7_grt_pre_repair.rpt "global route, before repair"
worst_path_reports $reports/7_grt_pre_repair

set stream [open $::env(SET_RC_TCL)]
set rc_lines [read $stream]
close $stream
if { ![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_lines -> \
        wire_resistance wire_capacitance] } {
  error "no set_wire_rc -signal line in $::env(SET_RC_TCL)"
}
set scale $::env(GRT_WIRE_SCALE)
set_wire_rc -signal -resistance [expr { $wire_resistance * $scale }] \
  -capacitance [expr { $wire_capacitance * $scale }]
estimate_parasitics -placement
top_timing_summary $reports/7_grt_scaled.rpt "scaled placement estimate, before repair"

# A fanout limit for the electrical repair alone, not in the constraints, so
# that sign-off's checks are unchanged: 70 of the 98 slew misses at SS of
# runs/top_route_5.rst sat on three return-mux select nets in lane 2's box,
# each of 52 to 64 loads on one buffer. At 20 it also split the descriptor
# valid nets, whose port paths then took a 60 ps buffer stage.
set_max_fanout 40 [current_design]
repair_design
set before [instance_names]
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
set after_setup [instance_names]

# Hold on the plain placement estimate
# On the scaled estimate hold read up to 28 ps short of the routed one, and
# its repair put a 134 ps delay buffer on a setup-critical input
# (runs/top_tree_trials.rst), so hold is repaired without the scaling.
set_top_rc
estimate_parasitics -placement
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
set_dont_use $::env(DONT_USE_CELLS)

# Hold in shift and capture, which the func repair does not see
source [file dirname [info script]]/scan_hold.tcl
set capture_sdc [string map {_func.sdc _capture.sdc} $::env(SDC_FILE)]
repair_test_hold [list $::env(SHIFT_SDC):slow $::env(SHIFT_SDC):fast $capture_sdc:slow $capture_sdc:fast] \
  $::env(HOLD_MARGIN) 4 $reports/7_grt_scan_hold.rpt
set hold_buffers [new_instances $after_setup]
detailed_placement
check_placement -verbose
set_top_rc

# Route again
global_route -congestion_report_file $reports/7_grt_congestion_post_repair.rpt \
  -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -verbose
set overflow [congestion_overflow $reports/7_grt_congestion_post_repair.rpt]
puts "Global route after repair: overflow $overflow after $::env(GRT_ITERATIONS) rounds"

# Antennas
# The technology LEF of ASAP7 has no antenna rules and the kit no diode, so
# check_antennas is expected to find nothing. A violation stops the stage.
set antenna_violations [check_antennas -report_file $reports/7_grt_antennas.rpt]
if { $antenna_violations > 0 } {
  error "$antenna_violations antenna violations after global route"
}

estimate_parasitics -global_routing
write_db $::env(BUILD_DIR)/7_grt.odb

# Reports
top_timing_summary $reports/7_grt.rpt "global route"
append_line $reports/7_grt.rpt "global route overflow $overflow"
hold_buffer_report $reports/7_grt.rpt $hold_buffers
append_line $reports/7_grt.rpt "antenna violations $antenna_violations"
clock_report $reports/7_grt_clocks.rpt
worst_path_reports $reports/7_grt
