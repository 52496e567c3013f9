# kenitra_nse clock trees from the test controller's muxes, balance against
# the lanes, then setup and hold repair at SS and FF

source $::env(FLOW_SCRIPTS)/load.tcl
source [file dirname [info script]]/back.tcl
source [file dirname [info script]]/group_trunks.tcl
source [file dirname [info script]]/placement_plan.tcl
source [file dirname [info script]]/scan_enable_tree.tcl
load_top $::env(BUILD_DIR)/5_3_stitch.odb 0

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Bank clock pins off the trees
# The tree builder puts every macro on one macro tree of its own, which
# clocked the banks well apart from their slice registers. Their clock pins
# leave the group nets for the build and join the register trees after it.
set bank_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram_256x64" } {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend bank_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Clock tree: [llength $bank_pins] bank clock pins held off the trees"

# Register trees
# One tree under each group mux. The lanes' pins have a mux each, so their
# nets are left to the wire repair below and to the balance.
set tap_nets {}
set tree_nets [clock_mux_outputs group_ring]
if { $::env(TRUNK_SLICES) > 0 } {
  set tap_nets [build_group_trunks [clock_mux_outputs group_clk] $::env(TRUNK_SLICES) $::env(CTS_ROOT_BUFFER)]
  set tree_nets [concat $tap_nets $tree_nets]
} else {
  set tree_nets [concat [clock_mux_outputs group_clk] $tree_nets]
}
set group_names {}
foreach net $tree_nets {
  lappend group_names [$net getName]
}
configure_cts_characterization -max_slew $::env(CTS_MAX_SLEW)
clock_tree_synthesis -clk_nets $group_names -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list [split $::env(CTS_BUFFERS) ,] \
  -repair_clock_nets

# Banks on buffers of their own
# A bank's clock pin loads as much as many flop clock pins and sits at its
# top corner. Each bank gets a buffer beside its pin, fed from the net that
# feeds the nearest leaf buffer of its group tree, so that it is clocked with
# its slice registers.
proc tree_leaves { root } {
  set leaves {}
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output == "NULL" } {
        continue
      }
      set drives_buffer 0
      foreach load [$output getITerms] {
        if { ![$load isOutputSignal] && [regexp {^BUF} [[[$load getInst] getMaster] getName]] } {
          set drives_buffer 1
        }
      }
      if { $drives_buffer } {
        lappend nets $output
      } else {
        lappend leaves $inst
      }
    }
  }
  return $leaves
}

set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set index 0
foreach entry $bank_pins {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  lassign [box_center [$iterm getBBox]] pin_x pin_y
  set parent NULL
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    lassign [box_center [$leaf getBBox]] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $parent == "NULL" || $distance < $best_distance } {
      set parent [[$leaf findITerm A] getNet]
      set best_distance $distance
    }
  }
  if { $parent == "NULL" } {
    error "no leaf buffer under $root_name for [[$iterm getInst] getName]"
  }

  # The pins face west, so the buffer stands just outside the macro's edge.
  set bank_box [[$iterm getInst] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_bank_$index"]
  $buffer setLocation [expr { [$bank_box xMin] - [$buffer_master getWidth] - 200 }] \
    [expr { $pin_y - [$buffer_master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_bank_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "Clock tree: [[$iterm getInst] getName] on [$buffer getName], fed from [$parent getName]"
  incr index
}
global_connect

# Long clock wires
# The clk port sits on the north edge over the bank row, far from the lane
# muxes beside the lane pins, so the port nets are buffered wherever their
# wires run long.
repair_clock_nets
global_connect

# Tree balance
# A lane's registers see its pin's arrival plus the lane's own insertion
# delay, which its view gives. The lane pins first get whole buffers toward
# the latest one, once: pins brought up round after round to a moving latest
# leapfrogged each other by a buffer's delay and never settled (24 rounds
# with the lane muxes beside the lanes). Then each group tree gets buffers at its
# mux until its mean register latency at SS is within CTS_BALANCE_PS of the
# lanes' registers on the same clock. The clk and ring_clk nets of a lane
# always get the same buffers, so that the two pins stay together in shift and
# capture, where one phase clock feeds both.
set balance_master [[ord::get_db] findMaster $::env(CTS_BALANCE_BUFFER)]
set ::balance_buffers 0

if { [llength $tap_nets] > 0 } {
  balance_group_taps $tap_nets $::env(CTS_BALANCE_PS) 31.0
}

set lane_clk_nets [clock_mux_outputs lane_clk]
set lane_ring_nets [clock_mux_outputs lane_ring]
set group_clk_nets [clock_mux_outputs group_clk]
set group_ring_nets [clock_mux_outputs group_ring]
set insertion_clk [lane_insertion clk slow]
set insertion_ring [lane_insertion ring_clk slow]
set tolerance $::env(CTS_BALANCE_PS)
puts "Tree balance: lane insertion at SS [format %.1f $insertion_clk] ps on clk,\
  [format %.1f $insertion_ring] ps on ring_clk"

# Buffers for a shortfall, to the nearest whole buffer, so that a net never
# overshoots by more than half a buffer. The step starts from one buffer's
# delay at SS on the first top that was balanced, and is refined from each
# round.
set step 31.0
proc buffer_count { short } {
  if { $short <= $::tolerance } {
    return 0
  }
  expr { int($short / $::step + 0.5) }
}
set_propagated_clock [all_clocks]
set lanes_delayed 0
for { set round 0 } { $round < 24 } { incr round } {
  estimate_parasitics -placement
  set latencies [register_latencies]

  set arrivals {}
  foreach lane {0 1 2 3} {
    lappend arrivals [dict get [pin_latency u_lane$lane/clk] slow]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set ring_arrivals {}
  foreach lane {0 1 2 3} {
    lappend ring_arrivals [dict get [pin_latency u_lane$lane/ring_clk] slow]
  }
  set clk_target [expr { [tcl::mathop::+ {*}$arrivals] / 4.0 + $insertion_clk }]
  set ring_target [expr { [tcl::mathop::+ {*}$ring_arrivals] / 4.0 + $insertion_ring }]

  set clk_means {}
  foreach net $group_clk_nets {
    lappend clk_means [lindex [dict get [tree_latency $net $latencies] slow] 1]
  }
  set ring_means {}
  foreach net $group_ring_nets {
    lappend ring_means [lindex [dict get [tree_latency $net $latencies] slow] 1]
  }
  # Each net's latency this round, and the buffer delay that the last round's
  # first insertion shows
  set values {}
  foreach net $lane_clk_nets value $arrivals {
    dict set values [$net getName] $value
  }
  foreach net $lane_ring_nets value $ring_arrivals {
    dict set values [$net getName] $value
  }
  foreach net $group_clk_nets value $clk_means {
    dict set values [$net getName] $value
  }
  foreach net $group_ring_nets value $ring_means {
    dict set values [$net getName] $value
  }
  if { [info exists probe] } {
    lassign $probe name count before
    set measured [expr { ([dict get $values $name] - $before) / $count }]
    if { $measured > 5.0 } {
      set step $measured
    }
  }

  puts "Tree balance round $round: lane clk pins [lmap value $arrivals {format %.1f $value}],\
    lane registers [format %.1f $clk_target]; clk groups [lmap value $clk_means {format %.1f $value}];\
    ring lane registers [format %.1f $ring_target], ring groups [lmap value $ring_means {format %.1f $value}]\
    (ps at SS, buffer step [format %.1f $step])"

  # Work for this round, {net count}
  set work {}
  if { $round == 0 } {
    foreach net $lane_clk_nets ring_net $lane_ring_nets arrival $arrivals {
      set count [expr { int(($latest - $arrival) / $step + 0.5) }]
      if { $count > 0 } {
        lappend work $net $count $ring_net $count
      }
    }
  }
  # The groups cannot be made earlier: if any clk group is late, every lane
  # pin is delayed to it once, and the other groups follow below. Done again,
  # the lanes and the groups leapfrogged each other by up to half a buffer.
  if { [llength $work] == 0 && !$lanes_delayed && [tcl::mathfunc::max {*}$clk_means] > $clk_target + $tolerance } {
    set lanes_delayed 1
    set late [expr { [tcl::mathfunc::max {*}$clk_means] - $clk_target }]
    set count [expr { max(1, [buffer_count $late]) }]
    foreach net $lane_clk_nets ring_net $lane_ring_nets {
      lappend work $net $count $ring_net $count
    }
  }
  if { [llength $work] == 0 } {
    foreach net $group_clk_nets mean $clk_means {
      set short [expr { $clk_target - $mean }]
      if { [buffer_count $short] > 0 } {
        lappend work $net [buffer_count $short]
      }
    }
    foreach net $group_ring_nets mean $ring_means {
      set short [expr { $ring_target - $mean }]
      if { [buffer_count $short] > 0 } {
        lappend work $net [buffer_count $short]
      }
    }
  }
  if { [llength $work] == 0 } {
    break
  }

  # The functional balance goes on the muxes' functional inputs: at their
  # outputs it delayed the test clocks too, and the clean rebuild's capture
  # hold missed by 293 ps at SS where a ring group's 14 balance buffers stood
  # between its phase gate and its registers (runs/top_route_5.rst).
  foreach {net count} $work {
    insert_mux_input_buffers $net B1 $count 0
  }
  global_connect
  set probe [list [[lindex $work 0] getName] [lindex $work 1] [dict get $values [[lindex $work 0] getName]]]
}
if { $round == 24 } {
  error "tree balance did not settle in 24 rounds"
}
puts "Tree balance: $::balance_buffers buffers of $::env(CTS_BALANCE_BUFFER) at the muxes"

# Test-mode balance
# In capture one clock leaves all four phase gates, and in shift each phase
# reaches its lanes and its register group through their muxes' test
# inputs, which the functional balance above does not touch. Each tree and
# each lane gets buffers on its muxes' test inputs (A1) until its mean
# register latency in capture at SS is within CTS_BALANCE_PS of the latest.
source [file dirname [info script]]/test_balance.tcl
set capture_sdc [string map {_func.sdc _capture.sdc} $::env(SDC_FILE)]
if { [info exists ::env(CAPTURE_SDC)] } {
  set capture_sdc $::env(CAPTURE_SDC)
}
balance_test_mode $capture_sdc $insertion_clk $insertion_ring $tolerance $step \
  $reports/6_cts_test_balance.rpt

detailed_placement
estimate_parasitics -placement

# Scan enable delay from capture timing at SS and FF
tune_scan_enable_delay $reports/6_cts_scan_enable.rpt

# Constraints on the built tree
# Port delays now count from the register nearest each clock's mean arrival.
set ::clock_tree_built 1
read_top_sdc
estimate_parasitics -placement
top_timing_summary $reports/6_cts_pre_repair.rpt "after the tree, before repair"
clock_report $reports/6_cts_clocks_pre_repair.rpt

# Repair at both corners
set before [instance_names]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
set after_setup [instance_names]
# The banks want about 50 ps of hold at their inputs, so hold repair may also
# use the kit's hold buffers, which the platform bars from the rest of the flow.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
set hold_buffers [new_instances $after_setup]
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $::env(BUILD_DIR)/6_cts.odb

# Reports
top_timing_summary $reports/6_cts.rpt "after the tree and repair"
hold_buffer_report $reports/6_cts.rpt $hold_buffers
clock_report $reports/6_cts_clocks.rpt
worst_path_reports $reports/6_cts
