# kenitra_nse hold repair on the routed database (trial stage, not yet in the
# chain to top-final)
#
# The balance stage repairs hold on the global route's estimate, and in
# runs/top_route_7.rst the routed bank clocks then came later than that
# estimate: the bank write-data pins missed hold by up to 26.5 ps at FF. This
# stage extracts the routed flavour-swapped database in a session of its own,
# times hold at SS and FF in func, shift and capture on that SPEF (one session
# a mode and corner), gives each endpoint under ECO_HOLD_MARGIN delay cells at
# its pin within its functional setup, and routes the new and changed nets:
# the other cells stay locked, the nets that lost a pin lose their wires, the
# incremental global route makes their guides, and the detailed route runs at
# most ECO_ROUTE_END_ITER + 1 passes.

source $::env(FLOW_SCRIPTS)/load.tcl
source [file dirname [info script]]/back.tcl
source [file dirname [info script]]/scan_hold.tcl
source [file dirname [info script]]/eco_common.tcl

set reports $::env(BUILD_DIR)/reports
set input $::env(BUILD_DIR)/8_2_eco_vt.odb
set spef $::env(BUILD_DIR)/8_3_eco_hold.spef

extract_session $input $spef $::env(BUILD_DIR)/logs/8_3_eco_hold_extract.log

load_top $input 1 "foreach scene {slow fast} { read_spef -corner \$scene $spef }"
set block [ord::get_db_block]
set before [instance_names]
top_timing_summary $reports/8_3_eco_hold_pre.rpt "routed, before the hold ECO"

set capture_sdc [string map {_func.sdc _capture.sdc} $::env(SDC_FILE)]
set checks {}
foreach sdc [list $::env(SDC_FILE) $::env(SHIFT_SDC) $capture_sdc] {
  lappend checks $sdc:slow $sdc:fast
}

remove_fillers
global_route -start_incremental
repair_test_hold $checks $::env(ECO_HOLD_MARGIN) 2 $reports/8_3_eco_hold.rpt spef:$spef hold_eco

# Wires of the nets that lost a pin; the new nets have none
set destroyed [destroy_net_wires $::scan_hold::changed_nets]
puts "Hold ECO: wires destroyed on $destroyed nets"
global_route -end_incremental -congestion_report_file $reports/8_3_eco_hold_congestion.rpt

set start [clock seconds]
detailed_route -output_drc $reports/8_3_eco_hold_drc.rpt \
  -output_maze $::env(BUILD_DIR)/logs/8_3_eco_hold_maze.log \
  -drc_report_iter_step 10 -verbose 1 -droute_end_iter $::env(ECO_ROUTE_END_ITER)
set route_seconds [expr { [clock seconds] - $start }]

set violations 0
if { [file exists $reports/8_3_eco_hold_drc.rpt] } {
  set stream [open $reports/8_3_eco_hold_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}

set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [regexp {^FILLER(xp5)?_ASAP7_75t_[A-Z]+$} [$master getName]] } {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $::env(BUILD_DIR)/8_3_eco_hold.odb

# Hold after the ECO, on a new extraction, in the same six checks
extract_session $::env(BUILD_DIR)/8_3_eco_hold.odb $spef $::env(BUILD_DIR)/logs/8_3_eco_hold_extract_after.log
set left [scan_hold::measure $checks 0 spef:$spef eco_hold_after]
set worst 0.0
dict for {pin entry} $left {
  set worst [expr { min($worst, [lindex $entry 1]) }]
}

set file $reports/8_3_eco_hold_summary.rpt
set stream [open $file w]
puts $stream "kenitra_nse hold ECO on the routed database"
puts $stream "delay cells added [llength [new_instances $before]]"
puts $stream "wires destroyed on $destroyed nets"
puts $stream "detailed route $route_seconds s, router violations $violations"
puts $stream [format "after, extracted: %d endpoints under 0 ps in func, shift and capture at SS and FF, worst %.1f ps" \
  [dict size $left] $worst]
dict for {pin entry} $left {
  puts $stream "  left: $pin [lindex $entry 1] ps ([lindex $entry 2])"
}
close $stream
puts [exec cat $file]
