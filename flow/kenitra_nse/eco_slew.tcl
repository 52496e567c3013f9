# kenitra_nse slew ECO on the routed database by threshold-voltage swaps
#
# On the routed top of runs/top_route_11.rst sign-off read 28 input pins over
# the 320 ps slew limit at SS, by 0.4 to 25.4 ps, on long nets of the band
# whose routed wires load their drivers more than the global route's estimate
# did when the balance stage sized them. The cells of a flavour share one
# layout, so the driver of each such net moves to the super-low Vt flavour
# without a change to any wire; a flop that drives such a net moves too, its
# faster clock-to-output checked against hold like any swap. A driver that is
# already super-low Vt, a clock-tree or hold cell and a lane are left, and
# the report lists what stays over the limit. On route 11's routed database
# in a scratch folder, with flops left out, 5 swaps took the pins over the
# limit at SS from 28 to 4 with setup and hold unchanged: two of the four
# hung on an offer-stage flop, two on drivers already super-low Vt.
#
# As in eco_vt.tcl, one session (ECO_STEP=decide) extracts the routed wires
# and chooses the swaps, and a second (ECO_STEP=apply) makes them on the
# database as it was read, since a DEF written after extraction lost router
# patches. A pass whose swaps take hold at FF under ECO_HOLD_FLOOR ps (or the
# value before the pass, if lower) takes back the swaps on the paths that
# broke it, and the whole pass if that is not enough. ECO_SLEW_PASSES passes
# at most. That take-back loop repeats eco_vt.tcl's, which the partition's
# ECO runs too; a shared file for both would change that stage's inputs and
# rebuild the signed-off partition, so the loop moves there when the
# partition is next rebuilt.

source $::env(FLOW_SCRIPTS)/load.tcl
source [file dirname [info script]]/back.tcl

set input $::env(BUILD_DIR)/8_2_eco_vt.odb
set output $::env(BUILD_DIR)/8_2b_eco_slew.odb
set reports $::env(BUILD_DIR)/reports
set swap_file $reports/8_2b_eco_slew.swaps

if { $::env(ECO_STEP) == "apply" } {
  load_top_db $input
  set block [ord::get_db_block]
  set stream [open $swap_file]
  set count 0
  foreach line [split [read $stream] "\n"] {
    if { $line == "" } {
      continue
    }
    lassign $line name cell target
    set inst [$block findInst $name]
    if { $inst == "NULL" || [[$inst getMaster] getName] != $cell } {
      error "swap $name: no instance of $cell by that name"
    }
    $inst swapMaster [[ord::get_db] findMaster $target]
    incr count
  }
  close $stream
  puts "Slew ECO: $count flavour swaps applied"
  write_db $output
  exit
}

proc slew_extract { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(BUILD_DIR)/eco_slew.spef
  write_spef $spef
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
}
load_top $input 1 slew_extract

proc slew_worst { min_max scene } {
  return [expr { 1e12 * [sta::worst_slack_scene $scene $min_max] }]
}

# Input pins over the slew limit at SS, from the check report: {pin slack}
proc slew_violators { } {
  set file [file join $::env(BUILD_DIR) eco_slew_check.txt]
  report_check_types -max_slew -violators -scenes slow -max_count 100000 > $file
  set stream [open $file]
  set found {}
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+(-[0-9.e]+)\s+\(VIOLATED\)} $line -> pin slack] } {
      dict set found $pin $slack
    } elseif { [regexp {VIOLATED} $line] } {
      close $stream
      error "slew ECO: unparsed line in the slew report: $line"
    }
  }
  close $stream
  file delete $file
  return $found
}

proc slew_fast_master { master } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour] } {
    return ""
  }
  if { [[ord::get_db] findMaster ${stem}SL] == "NULL" } {
    return ""
  }
  return ${stem}SL
}

set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
if { [dict size $clock_nets] == 0 } {
  error "no clock net found, so the ECO could not keep off the clock network"
}

set block [ord::get_db_block]
set floor [expr { min($::env(ECO_HOLD_FLOOR), [slew_worst min fast]) - 0.05 }]
set before [slew_violators]
set summary [open $reports/8_2b_eco_slew.rpt w]
puts $summary "[$block getName] slew ECO by flavour swap of the drivers"
puts $summary [format "before: %d pins over the slew limit at SS, slow setup WNS %.1f ps, fast hold WNS %.1f ps" \
  [dict size $before] [slew_worst max slow] [slew_worst min fast]]

set swaps {}
set left [dict create]
for { set pass 1 } { $pass <= $::env(ECO_SLEW_PASSES) } { incr pass } {
  set violators [slew_violators]
  if { [dict size $violators] == 0 } {
    break
  }
  set chosen [dict create]
  dict for {pin_name slack} $violators {
    set pin [lindex [get_pins -quiet $pin_name] 0]
    if { $pin == "" } {
      if { [get_ports -quiet $pin_name] != "" } {
        dict set left $pin_name "a port of the top"
        continue
      }
      error "slew ECO: no pin $pin_name"
    }
    set db_net [sta::sta_to_db_net [$pin net]]
    if { $db_net == "NULL" } {
      dict set left $pin_name "no net"
      continue
    }
    if { [dict exists $clock_nets [$db_net getName]] } {
      dict set left $pin_name "clock net [$db_net getName]"
      continue
    }
    set sta_inst ""
    foreach other [get_pins -quiet -of_objects [$pin net]] {
      if { [get_property $other direction] == "output" } {
        set sta_inst [$other instance]
      }
    }
    if { $sta_inst == "" } {
      dict set left $pin_name "net [$db_net getName] driven by a port"
      continue
    }
    set inst [sta::sta_to_db_inst $sta_inst]
    set cell [[$inst getMaster] getName]
    set name [$inst getName]
    if { [[$inst getMaster] isBlock] || [regexp {^(clkbuf|hold|clkload)} $name] || [string match HB* $cell] } {
      dict set left $pin_name "driver $name ($cell) is kept"
      continue
    }
    set target [slew_fast_master $cell]
    if { $target == "" } {
      dict set left $pin_name "driver $name ($cell) has no faster flavour"
      continue
    }
    dict set chosen $name [list $cell $target $sta_inst]
  }
  if { [dict size $chosen] == 0 } {
    puts $summary "pass $pass: [dict size $violators] pins over the limit, no driver left to swap"
    break
  }
  dict for {name entry} $chosen {
    lassign $entry cell target inst
    replace_cell $inst [lindex [get_lib_cells */$target] 0]
  }
  set hold [slew_worst min fast]
  set taken_back 0
  for { set round 0 } { $round < 5 && $hold < $floor } { incr round } {
    set back {}
    foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $floor] {
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if { $inst == "NULL" } {
          continue
        }
        set db_inst [sta::sta_to_db_inst $inst]
        if { $db_inst != "NULL" && [dict exists $chosen [$db_inst getName]] } {
          lappend back [$db_inst getName]
        }
      }
    }
    if { [llength $back] == 0 } {
      break
    }
    foreach name [lsort -unique $back] {
      lassign [dict get $chosen $name] cell target inst
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      dict unset chosen $name
      incr taken_back
    }
    set hold [slew_worst min fast]
  }
  if { $hold < $floor } {
    dict for {name entry} $chosen {
      lassign $entry cell target inst
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    }
    puts $summary [format "pass %d: %d swaps taken back, fast hold WNS %.1f ps under %.1f" \
      $pass [dict size $chosen] $hold $floor]
    break
  }
  dict for {name entry} $chosen {
    lappend swaps [list $name {*}[lrange $entry 0 1]]
  }
  puts $summary [format "pass %d: %d pins over the limit, %d drivers swapped (%d taken back for hold), %d pins over after, fast hold WNS %.1f ps" \
    $pass [dict size $violators] [dict size $chosen] $taken_back [dict size [slew_violators]] $hold]
}

set after [slew_violators]
puts $summary [format "after: %d pins over the slew limit at SS, slow setup WNS %.1f ps, fast hold WNS %.1f ps, %d swaps in all" \
  [dict size $after] [slew_worst max slow] [slew_worst min fast] [llength $swaps]]
dict for {pin_name slack} $after {
  set reason [expr { [dict exists $left $pin_name] ? [dict get $left $pin_name] : "still over after its driver's swap" }]
  puts $summary "left $pin_name, slack $slack: $reason"
}
foreach swap $swaps {
  puts $summary "swap [join $swap { }]"
}
close $summary

set stream [open $swap_file w]
foreach swap $swaps {
  puts $stream [list {*}$swap]
}
close $stream
