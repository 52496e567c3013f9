# kenitra_nse clock balance in the test modes
#
# Each lane's two clock pins and each register group's clk and ring_clk trees
# take their test clock from a phase gate through a clock mux (A1 in test, B1
# in func, rtl/nse_clk_mux.v). The functional balance in cts.tcl puts its
# buffers on B1, so the test paths differ by the phase gates' wires and the
# trees' own depths. In capture one clock leaves all four gates, and in shift
# each phase reaches its lanes and its groups over the same wires, so one
# balance in capture serves both: every tree and lane whose mean register
# latency in capture at SS is more than the tolerance and half a buffer
# short of the first round's latest gets buffers on its muxes' A1 pins. A lane's two muxes get the same
# buffers, so that its pins stay together.
#
# Timing comes from a session of its own with the capture constraints and the
# slow corner alone, since with several corners loaded a generated clock's
# latency mixes them.

namespace eval test_balance {
  variable directory [file dirname [info script]]
}

# Capture latencies at SS, printed for the parent session. PARASITICS is the
# estimate: placement, or global_routing on a routed database.
proc test_balance_timing { database sdc {parasitics placement} } {
  set ::clock_tree_built 1
  read_one_corner slow
  read_db $database
  set_layers
  read_sdc $sdc
  set_top_rc
  estimate_parasitics -$parasitics
  sta::worst_slack_cmd max
  set latencies [register_latencies]
  set count 0
  foreach kind {group_clk group_ring} {
    foreach net [clock_mux_outputs $kind] index {0 1 2 3} {
      set found [tree_latency $net $latencies]
      if { [dict size $found] != 1 } {
        error "[$net getName] has registers at [dict size $found] corners in capture"
      }
      lassign [lindex [dict values $found] 0] registers mean
      if { $registers == 0 } {
        error "[$net getName] reaches no register in capture"
      }
      puts [format "test_balance %s %d %.2f" $kind $index $mean]
      incr count
    }
  }
  foreach lane {0 1 2 3} {
    foreach pin {clk ring_clk} {
      set found [pin_latency u_lane$lane/$pin]
      if { [dict size $found] != 1 } {
        error "u_lane$lane/$pin sees [dict size $found] arrivals in capture"
      }
      puts [format "test_balance lane_%s %d %.2f" $pin $lane [lindex [dict values $found] 0]]
      incr count
    }
  }
  puts "test_balance_done $count"
}

proc test_balance::measure { sdc {parasitics placement} } {
  variable directory
  set file [file join $::env(BUILD_DIR) test_balance.odb]
  set script [file join $::env(BUILD_DIR) test_balance.tcl]
  write_db $file
  set stream [open $script w]
  puts $stream "source $::env(FLOW_SCRIPTS)/load.tcl"
  puts $stream "source $directory/back.tcl"
  puts $stream "source $directory/test_balance.tcl"
  puts $stream [list test_balance_timing $file $sdc $parasitics]
  close $stream
  set log [file join $::env(BUILD_DIR) logs test_balance.log]
  if { [catch { exec openroad -exit -no_init -threads [ord::thread_count] $script > $log 2>@1 }] } {
    error "capture clock latencies at SS failed, see $log"
  }
  set stream [open $log]
  set output [read $stream]
  close $stream
  if { ![regexp -line {^test_balance_done (\d+)$} $output -> count] } {
    error "no capture clock latencies in $log"
  }
  set found [dict create]
  foreach {line kind index value} [regexp -all -inline -line {^test_balance (\S+) (\d) (\S+)$} $output] {
    dict set found $kind $index $value
  }
  set read 0
  dict for {kind values} $found {
    incr read [dict size $values]
  }
  if { $read != $count || $count != 16 } {
    error "read $read of $count capture clock latencies from $log, 16 expected"
  }
  file delete $file $script
  return $found
}

# INSERTION_CLK and INSERTION_RING are the lane's own insertion delays at SS
# (ps), STEP the delay of one balance buffer at SS (ps)
proc balance_test_mode { sdc insertion_clk insertion_ring tolerance step report } {
  set stream [open $report w]
  puts $stream "kenitra_nse test-mode clock balance: mean register latency in capture at SS (ps),\
    lanes as pin arrival plus the lane's insertion"
  puts $stream [format "%-6s %-10s %s" round target "group clk 0-3 | group ring 0-3 | lanes 0-3 (clk, ring mean)"]
  set rounds 6
  set added 0
  for { set round 0 } { $round < $rounds } { incr round } {
    set found [test_balance::measure $sdc]
    set trees {}
    foreach kind {group_clk group_ring} {
      foreach net [clock_mux_outputs $kind] index {0 1 2 3} {
        lappend trees [list $kind $index [list $net] [dict get $found $kind $index]]
      }
    }
    foreach lane {0 1 2 3} clk_net [clock_mux_outputs lane_clk] ring_net [clock_mux_outputs lane_ring] {
      set clk [expr { [dict get $found lane_clk $lane] + $insertion_clk }]
      set ring [expr { [dict get $found lane_ring_clk $lane] + $insertion_ring }]
      lappend trees [list lane $lane [list $clk_net $ring_net] [expr { ($clk + $ring) / 2.0 }]]
    }
    # The target is the first round's latest tree and stays: buffers on one
    # gate's other muxes unload it and move its trees, and a target taken
    # again each round crept up by half a buffer a round (762 ps after six
    # rounds from 710 in the first trial of this balance).
    if { $round == 0 } {
      set target [tcl::mathfunc::max {*}[lmap tree $trees { lindex $tree 3 }]]
    }
    puts $stream [format "%-6d %-10.1f %s" $round $target [join [lmap tree $trees { format %.1f [lindex $tree 3] }]]]
    flush $stream

    set work {}
    foreach tree $trees {
      lassign $tree kind index nets latency
      set short [expr { $target - $latency }]
      # Whole buffers to the nearest, so that no tree overshoots the
      # target by more than half a buffer and pulls the others after it
      set count [expr { int($short / $step + 0.5) }]
      if { $short > $tolerance && $count > 0 } {
        lappend work $nets $count
      }
    }
    if { [llength $work] == 0 } {
      break
    }
    if { $round == $rounds - 1 } {
      close $stream
      error "test-mode clock balance did not settle in $rounds rounds, see $report"
    }
    foreach {nets count} $work {
      foreach net $nets {
        insert_mux_input_buffers $net A1 $count 1
        incr added $count
      }
    }
    global_connect
  }
  puts $stream "test-input buffers added: $added"
  close $stream
  puts [exec cat $report]
  puts "Test-mode balance: $added buffers on the clock muxes' test inputs"
}
