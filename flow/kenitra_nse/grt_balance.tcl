# kenitra_nse clock balance and hold on the global route's own estimate
#
# The tree stage balances the taps of each group trunk, the groups and the
# lanes on the placement estimate. The global route then takes the group
# trunks through the crowded band at up to 2.4 times their length: on the
# route of runs/top_route_6.rst group 0's registers came 45 ps later at SS
# than on the tree's estimate, its mean 628 ps against 555 to 573 ps for the
# other groups, and the fill slices of groups 2 and 3 missed hold into group
# 0's banks by 44.5 ps at FF once routed. This stage times the routed design
# on the global route's estimate and
#   1. brings the taps of each group to the group's latest tap,
#   2. brings the groups and the lanes of each clock to the latest of them,
#      with buffers on the clock muxes' functional inputs (B1), which the
#      test modes do not pass,
#   2d. trims what whole buffers leave there, with faster flavours of the
#      later entries' own B1 buffers,
#   2a. brings the groups and the lanes to the latest of them in capture,
#      with buffers on the muxes' test inputs (A1),
#   2b. brings each lane's two clock pins together in the test modes, with
#      buffers on the earlier pin's mux test input (A1),
#   2c. trims what whole buffers leave between a lane's two pins, with
#      faster flavours of the later pin's own A1 buffers,
#   3. gives drivers near the slew limit a stronger cell,
#   4. gives every endpoint still under the hold margin at SS or FF in func,
#      shift or capture delay cells at its pin (repair_test_hold).
# Every other cell stays where it is, and each round's new cells are
# legalized and their nets routed by an incremental global route.

source $::env(FLOW_SCRIPTS)/load.tcl
source [file dirname [info script]]/back.tcl
source [file dirname [info script]]/scan_hold.tcl
source [file dirname [info script]]/slew_drivers.tcl
source [file dirname [info script]]/test_balance.tcl
load_top $::env(BUILD_DIR)/7_grt.odb 1 {estimate_parasitics -global_routing}

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set_propagated_clock [all_clocks]
set before [instance_names]

top_timing_summary $reports/7_2_grt_balance_pre.rpt "global route, before the balance"
clock_report $reports/7_2_grt_balance_clocks_pre.rpt

set ::balance_master [[ord::get_db] findMaster $::env(CTS_BALANCE_BUFFER)]
set ::balance_buffers 0
foreach inst [$block getInsts] {
  if { [regexp {^clkbuf_balance_(\d+)$} [$inst getName] -> index] } {
    set ::balance_buffers [expr { max($::balance_buffers, $index) }]
  }
}
set tolerance $::env(CTS_BALANCE_PS)
set step $::env(GRT_BALANCE_STEP)

# Every cell now placed stays put; the rounds' own cells are legalized
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The detailed placer's grid, which insert_buffer and the legalization need
detailed_placement

set ::balance_log [open $reports/7_2_grt_balance.log w]
proc balance_note { line } {
  puts $::balance_log $line
  puts $line
}

# One round of edits: {net pin count} with pin "root" for buffers after a
# net's driver, or a mux input pin
proc balance_edits { work } {
  global_route -start_incremental
  foreach {net pin count} $work {
    if { $pin == "root" } {
      insert_root_buffers $net $count
    } else {
      insert_mux_input_buffers $net $pin $count 0
    }
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc buffer_count { short } {
  if { $short <= $::tolerance } {
    return 0
  }
  expr { int($short / $::step + 0.5) }
}

# 1. Taps of each group
# Targets stay those of the first round: a target that follows the latest
# tap leapfrogs by a buffer's delay each round.
set tap_nets {}
foreach net [$block getNets] {
  if { [regexp {^clknet_tap_\d+_\d+$} [$net getName]] } {
    lappend tap_nets $net
  }
}
set tap_targets {}
set tap_buffers 0
for { set round 0 } { $round < 3 } { incr round } {
  set latencies [register_latencies]
  set means {}
  foreach net $tap_nets {
    set group [lindex [split [$net getName] _] 2]
    dict lappend means $group [list $net [lindex [dict get [tree_latency $net $latencies] slow] 1]]
  }
  set work {}
  dict for {group entries} $means {
    if { ![dict exists $tap_targets $group] } {
      dict set tap_targets $group [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 1 }]]
    }
    set target [dict get $tap_targets $group]
    foreach entry $entries {
      lassign $entry net mean
      set count [buffer_count [expr { $target - $mean }]]
      if { $count > 0 } {
        lappend work $net root $count
        incr tap_buffers $count
      }
    }
    balance_note "Tap balance round $round, group $group, target [format %.1f $target]:\
      [lmap entry $entries { format %.1f [lindex $entry 1] }] ps at SS"
  }
  if { [llength $work] == 0 } {
    break
  }
  balance_edits $work
}

# 2. Groups and lanes of each clock
# A lane's registers see its pin's arrival plus the lane's insertion delay
# from its view. The groups and the lanes cannot be made earlier, so each
# clock's target is the latest of them in the first round.
# {net latency} of a clock's four groups, then its four lanes (the pin's
# arrival plus the lane's insertion), at SS
proc clock_entries { names latencies insertion } {
  lassign $names group_kind lane_kind pin
  set entries {}
  foreach net [clock_mux_outputs $group_kind] {
    lappend entries [list $net [lindex [dict get [tree_latency $net $latencies] slow] 1]]
  }
  foreach net [clock_mux_outputs $lane_kind] lane {0 1 2 3} {
    lappend entries [list $net [expr { [dict get [pin_latency u_lane$lane/$pin] slow] + [dict get $insertion $pin] }]]
  }
  return $entries
}
set insertion [dict create clk [lane_insertion clk slow] ring_clk [lane_insertion ring_clk slow]]
set kinds {clk {group_clk lane_clk clk} ring {group_ring lane_ring ring_clk}}
set targets {}
set group_buffers 0
for { set round 0 } { $round < 4 } { incr round } {
  set latencies [register_latencies]
  set work {}
  foreach {kind names} $kinds {
    set entries [clock_entries $names $latencies $insertion]
    if { ![dict exists $targets $kind] } {
      dict set targets $kind [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 1 }]]
    }
    set target [dict get $targets $kind]
    foreach entry $entries {
      lassign $entry net value
      set count [buffer_count [expr { $target - $value }]]
      if { $count > 0 } {
        lappend work $net B1 $count
        incr group_buffers $count
      }
    }
    balance_note "Group balance round $round, $kind target [format %.1f $target]: groups\
      [lmap entry [lrange $entries 0 3] { format %.1f [lindex $entry 1] }], lane registers\
      [lmap entry [lrange $entries 4 7] { format %.1f [lindex $entry 1] }] ps at SS"
  }
  if { [llength $work] == 0 } {
    break
  }
  balance_edits $work
}

# The chain of balance buffers ahead of a clock mux input (A1 in the test
# modes, B1 in func): each buffer drives only the next one or the mux's pin,
# so no other pin or mode sees it, and a faster flavour of one changes that
# input's arrival alone, in place and with no new wire.
proc mux_input_chain { net pin_name } {
  set mux NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set mux [$iterm getInst]
    }
  }
  set chain {}
  set pin [$mux findITerm $pin_name]
  while { 1 } {
    set input [$pin getNet]
    if { $input == "NULL" || [llength [$input getITerms]] != 2 } {
      break
    }
    set driver [$input getFirstOutput]
    if { $driver == "NULL" || ![string match clkbuf_balance_* [[$driver getInst] getName]] } {
      break
    }
    lappend chain [$driver getInst]
    set pin [[$driver getInst] findITerm A]
  }
  return $chain
}
proc later_pin_chain { net } {
  mux_input_chain $net A1
}
proc faster_flavour { master suffix } {
  if { ![regexp {^(.*_ASAP7_75t_)R$} $master -> stem] } {
    return ""
  }
  return $stem$suffix
}

# 2d. What whole buffers leave between the groups and lanes in func
# Step 2 adds a buffer only for a gap of more than half a buffer, and a
# buffer can overshoot by as much: on the route of runs/top_route_12.rst the
# clk groups ended at 682.7, 678.9, 667.0 and 698.3 ps at SS on this stage's
# estimate, and the descriptor slice of lane 1, on the earliest group, missed
# setup from its port, whose budget counts from a register near the mean. An
# entry (group, or lane registers) more than GROUP_FINE_PS after the earliest
# entry of its clock takes a faster flavour for one buffer of its mux's B1
# chain a round, the low Vt for an excess up to LANE_PIN_FINE_SWITCH ps and
# the super-low Vt above it. B1 carries the functional clock alone, so the
# test modes' balance is unchanged.
set group_swaps 0
if { [info exists ::env(GROUP_FINE_PS)] && $::env(GROUP_FINE_PS) > 0 } {
  for { set round 0 } { $round < 4 } { incr round } {
    set latencies [register_latencies]
    set swaps {}
    set notes {}
    foreach {kind names} $kinds {
      set entries [clock_entries $names $latencies $insertion]
      set earliest [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 1 }]]
      lappend notes "$kind [lmap entry $entries { format %.1f [lindex $entry 1] }]"
      foreach entry $entries {
        lassign $entry net value
        set excess [expr { $value - $earliest }]
        if { $excess <= $::env(GROUP_FINE_PS) } {
          continue
        }
        set suffix [expr { $excess > $::env(LANE_PIN_FINE_SWITCH) ? "SL" : "L" }]
        foreach buffer [mux_input_chain $net B1] {
          set faster [faster_flavour [[$buffer getMaster] getName] $suffix]
          if { $faster != "" } {
            lappend swaps $buffer $faster
            break
          }
        }
      }
    }
    balance_note "Group fine round $round (groups, then lane registers, ps at SS): [join $notes {; }]"
    if { [llength $swaps] == 0 } {
      break
    }
    foreach {buffer faster} $swaps {
      balance_note "Group fine: [$buffer getName] [[$buffer getMaster] getName] to $faster"
      $buffer swapMaster [[ord::get_db] findMaster $faster]
      incr group_swaps
    }
    estimate_parasitics -global_routing
  }
}

# 2a. Groups and lanes in the test modes
# The tree stage balances the capture clock on the placement estimate, and
# steps 1 and 2 then move the functional clock alone. On the route of
# runs/top_route_9.rst, before this step, the four group clk trees' mean
# register latency in capture at SS was 807, 752, 772 and 816 ps on this
# stage's estimate and the lanes' registers about 711 ps, while in func the
# groups stood within 17 ps of each other and of the lanes (645 to 668 ps):
# the trunks' global route had made the groups later in both modes, and only
# the functional clock was brought level again. Capture and shift hold
# between groups and lanes then missed where func hold met. Every tree and
# lane (its two pins' mean, with the lane's insertion) whose capture latency
# at SS is short of the first round's latest gets buffers on its muxes' test
# inputs (A1), as in the tree stage, in a capture-mode session of its own.
set capture_sdc [string map {_func.sdc _capture.sdc} $::env(SDC_FILE)]
set test_target ""
set test_buffers 0
for { set round 0 } { $round < 6 } { incr round } {
  set found [test_balance::measure $capture_sdc global_routing]
  set trees {}
  foreach kind {group_clk group_ring} {
    foreach net [clock_mux_outputs $kind] index {0 1 2 3} {
      lappend trees [list $kind$index [list $net] [dict get $found $kind $index]]
    }
  }
  foreach lane {0 1 2 3} clk_net [clock_mux_outputs lane_clk] ring_net [clock_mux_outputs lane_ring] {
    set clk [expr { [dict get $found lane_clk $lane] + [dict get $insertion clk] }]
    set ring [expr { [dict get $found lane_ring_clk $lane] + [dict get $insertion ring_clk] }]
    lappend trees [list lane$lane [list $clk_net $ring_net] [expr { ($clk + $ring) / 2.0 }]]
  }
  if { $test_target == "" } {
    set test_target [tcl::mathfunc::max {*}[lmap tree $trees { lindex $tree 2 }]]
  }
  balance_note "Test-mode balance round $round, target [format %.1f $test_target]:\
    [join [lmap tree $trees { format "%s %.1f" [lindex $tree 0] [lindex $tree 2] }] {, }] ps in capture at SS"
  set work {}
  foreach tree $trees {
    lassign $tree name nets latency
    set count [buffer_count [expr { $test_target - $latency }]]
    if { $count > 0 } {
      foreach net $nets {
        lappend work $net A1 $count
        incr test_buffers $count
      }
    }
  }
  if { [llength $work] == 0 } {
    break
  }
  if { $round == 5 } {
    error "test-mode balance did not settle in 6 rounds, see $reports/7_2_grt_balance.log"
  }
  balance_edits $work
}

# 2b. Each lane's two clock pins in the test modes
# Both pins of a lane take the same phase gate through their muxes' test
# inputs, on chains of balance buffers that the tree stage set on the
# placement estimate. On the route of runs/top_route_7.rst lane 3's ring_clk
# pin came 25.9 ps after its clk pin in capture at SS on this stage's
# estimate and 33.6 ps after it routed (the partition's budget between its
# two clock ports is 10 ps), since the first buffer of the ring chain drove a
# longer wire (27.6 against 19.8 fF). One capture clock serves both test
# modes' paths to the pins. The earlier pin's mux gets buffers on A1, in
# whole buffers to the nearest, in a capture-mode session of its own at SS.
set capture_sdc [string map {_func.sdc _capture.sdc} $::env(SDC_FILE)]
# Each lane's {lane clk_arrival ring_arrival clk_net ring_net} in capture at
# SS; the pairs' text goes to PAIRS_NAME in the caller.
proc lane_pins_in_capture { sdc pairs_name } {
  upvar 1 $pairs_name pairs
  set found [test_balance::measure $sdc global_routing]
  set pairs {}
  set lanes {}
  foreach lane {0 1 2 3} clk_net [clock_mux_outputs lane_clk] ring_net [clock_mux_outputs lane_ring] {
    set clk [dict get $found lane_clk $lane]
    set ring [dict get $found lane_ring_clk $lane]
    lappend pairs [format "%d: clk %.1f ring_clk %.1f" $lane $clk $ring]
    lappend lanes [list $lane $clk $ring $clk_net $ring_net]
  }
  return $lanes
}
set lane_buffers 0
for { set round 0 } { $round < 3 } { incr round } {
  set work {}
  foreach entry [lane_pins_in_capture $capture_sdc pairs] {
    lassign $entry lane clk ring clk_net ring_net
    if { $ring > $clk } {
      set count [buffer_count [expr { $ring - $clk }]]
      set net $clk_net
    } else {
      set count [buffer_count [expr { $clk - $ring }]]
      set net $ring_net
    }
    if { $count > 0 } {
      lappend work $net A1 $count
      incr lane_buffers $count
    }
  }
  balance_note "Lane pins in capture round $round (pin arrival at SS, ps): [join $pairs {, }]"
  if { [llength $work] == 0 } {
    break
  }
  balance_edits $work
}

# 2c. What whole buffers leave between a lane's two pins
# Step 2b adds a buffer only for a gap of more than half a buffer (16.5 ps),
# so on the route of runs/top_route_9.rst lane 2's ring_clk pin stayed 13.2 ps
# after its clk pin on this stage's estimate and came 10.1 ps after it routed,
# over the 10 ps budget of the lane-clock-ports check. The later pin's own
# chain of balance buffers on its mux's test input (each buffer drives only
# the next one or the mux's A1 pin, so no other pin or mode sees it) takes a
# faster flavour of the same cell, one buffer a round, swapped in place with
# no new wire: the low Vt for a gap up to LANE_PIN_FINE_SWITCH ps and the
# super-low Vt above it, until the gap is under LANE_PIN_FINE_PS.
set fine $::env(LANE_PIN_FINE_PS)
set fine_switch $::env(LANE_PIN_FINE_SWITCH)
set lane_swaps 0
for { set round 0 } { $round < 4 } { incr round } {
  set swaps {}
  foreach entry [lane_pins_in_capture $capture_sdc pairs] {
    lassign $entry lane clk ring clk_net ring_net
    set gap [expr { abs($ring - $clk) }]
    if { $gap < $fine } {
      continue
    }
    set later [expr { $ring > $clk ? $ring_net : $clk_net }]
    set suffix [expr { $gap > $fine_switch ? "SL" : "L" }]
    foreach buffer [later_pin_chain $later] {
      set target [faster_flavour [[$buffer getMaster] getName] $suffix]
      if { $target != "" } {
        lappend swaps $lane $buffer $target
        break
      }
    }
  }
  balance_note "Lane pins in capture, fine round $round (pin arrival at SS, ps): [join $pairs {, }]"
  if { [llength $swaps] == 0 } {
    break
  }
  if { $round == 3 } {
    balance_note "Lane pins: fine rounds ended with a gap of $fine ps or more"
    break
  }
  foreach {lane buffer target} $swaps {
    balance_note "Lane pins: lane $lane [$buffer getName] [[$buffer getMaster] getName] to $target"
    $buffer swapMaster [[ord::get_db] findMaster $target]
    incr lane_swaps
  }
  estimate_parasitics -global_routing
}
balance_note "Balance: $tap_buffers tap buffers, $group_buffers mux buffers, $test_buffers test-input\
  buffers for the test modes and $lane_buffers lane test-input buffers of $::env(CTS_BALANCE_BUFFER),\
  $lane_swaps lane test-input buffers and $group_swaps functional mux-input buffers to a faster flavour"

# 3. Drivers near the slew limit
# The detailed route lengthens some band nets beyond their global route: in
# runs/top_route_6.rst the global route's estimate had 11 pins over the SS
# slew limit and the routed layout 128, most on two fanout buffers (BUFx2, 40
# loads over 35 um) and an AND4x1 driving 76 um. Each signal driver whose
# pins reach GRT_SLEW_FRACTION of the limit on this estimate takes the
# smallest cell of its kind and flavour with at least twice its drive
# (slew_drivers.tcl, timed in a session of its own).
set slew_swaps 0
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
set drivers {}
foreach name [slew_pins $::env(GRT_SLEW_FRACTION)] {
  set pin [sta::find_pin $name]
  if { $pin == "NULL" } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if { $net == "NULL" || [dict exists $clock_nets [$net getName]] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [[[$driver getInst] getMaster] isBlock] } {
    continue
  }
  dict set drivers [[$driver getInst] getName] 1
}
if { [dict size $drivers] > 0 } {
  global_route -start_incremental
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set target [stronger_master [[$inst getMaster] getName]]
    if { $target == "" } {
      balance_note "Slew: no stronger cell for $name ([[$inst getMaster] getName])"
      continue
    }
    balance_note "Slew: $name [[$inst getMaster] getName] to $target"
    $inst swapMaster [[ord::get_db] findMaster $target]
    $inst setPlacementStatus PLACED
    incr slew_swaps
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
balance_note "Slew: [dict size $drivers] drivers at [expr { round(100 * $::env(GRT_SLEW_FRACTION)) }]% of the limit, $slew_swaps resized"
close $::balance_log

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# 4. Hold in every mode
top_timing_summary $reports/7_2_grt_balance_mid.rpt "global route, after the balance, before the hold cells"
set checks {}
foreach sdc [list $::env(SDC_FILE) $::env(SHIFT_SDC) $capture_sdc] {
  lappend checks $sdc:slow $sdc:fast
}
repair_test_hold $checks $::env(HOLD_MARGIN) $::env(GRT_HOLD_ROUNDS) $reports/7_2_grt_hold.rpt \
  global_routing hold_route
check_placement -verbose

estimate_parasitics -global_routing
write_db $::env(BUILD_DIR)/7_2_grt_balance.odb

# Reports
# The detailed route's entry check reads this stage's report: the overflow is
# the global route's, and the incremental rounds route only the new nets.
set stream [open $reports/7_grt.rpt]
set grt_summary [read $stream]
close $stream
if { ![regexp {global route overflow (\d+)} $grt_summary -> overflow] } {
  error "no global route overflow in $reports/7_grt.rpt"
}
set file $reports/7_2_grt_balance.rpt
top_timing_summary $file "global route, balanced, with hold cells"
append_line $file "global route overflow $overflow (global route stage)"
append_line $file "balance buffers: $tap_buffers at taps, $group_buffers at the mux inputs,\
  $test_buffers at the test inputs for the test modes, $lane_buffers at the lane muxes' test inputs"
append_line $file "drivers resized for slew: $slew_swaps"
set hold_cells {}
foreach inst [new_instances $before] {
  if { [string match hold_route_* [$inst getName]] } {
    lappend hold_cells $inst
  }
}
hold_buffer_report $file $hold_cells
clock_report $reports/7_2_grt_balance_clocks.rpt
worst_path_reports $reports/7_2_grt_balance
puts [exec cat $file]
