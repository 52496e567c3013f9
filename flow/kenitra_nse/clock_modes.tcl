# kenitra_nse lane clock pins in one test mode at one corner

source $::env(FLOW_SCRIPTS)/load.tcl
source [file dirname [info script]]/back.tcl

# One corner a session: with several loaded, a generated clock's latency
# mixes them.
set corner $::env(TOP_CORNER)
read_one_corner $corner
read_db $::env(TOP_DB)
set_layers
set ::clock_tree_built 1
read_sdc $::env(TOP_MODE_SDC)
set_top_rc
estimate_parasitics -placement
sta::worst_slack_cmd max

# Both pins of a lane come from one phase gate through two clock muxes
set file $::env(TOP_REPORT)
set stream [open $file a]
puts $stream "\n$::env(TOP_MODE) at $corner (ps, rising edge, midway between early and late)"
puts $stream [format "%-8s %-12s %10s %10s %10s" lane clock clk ring_clk difference]
foreach lane {0 1 2 3} {
  set arrivals {}
  set clocks {}
  foreach pin {clk ring_clk} {
    set found [::clock_arrival::at_vertex [lindex [[sta::find_pin u_lane$lane/$pin] vertices] 0] rise 1]
    if { [dict size $found] != 1 } {
      error "u_lane$lane/$pin sees [dict size $found] clocks in $::env(TOP_MODE)"
    }
    dict for {clock corners} $found {
      lappend clocks $clock
      lappend arrivals [expr { 1e12 * [lindex [dict values $corners] 0] }]
    }
  }
  if { [lindex $clocks 0] != [lindex $clocks 1] } {
    error "u_lane$lane pins on different clocks: $clocks"
  }
  lassign $arrivals clk ring
  puts $stream [format "%-8s %-12s %10.1f %10.1f %10.1f" u_lane$lane [lindex $clocks 0] $clk $ring \
    [expr { $ring - $clk }]]
}
close $stream
puts [exec cat $file]
