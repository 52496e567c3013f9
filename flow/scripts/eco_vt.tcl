# Setup ECO on a routed database by threshold-voltage swaps

# The cells of a flavour share one layout, so a swap keeps every wire and
# needs no routing. Cells on the data paths that miss setup at SS (plus
# ECO_SETUP_MARGIN) move to the fastest flavour, a pass at a time, while hold
# at FF stays above ECO_HOLD_FLOOR or its value before the ECO, if lower. Clock-tree and hold buffers keep theirs.
# The resizer's own flavour swaps (repair_timing -sequence vt_swap) crashed
# in the global router's callback on the routed top, so the passes are ours.
#
# Extraction changes the routed database so that a DEF written after it lost
# two router patches on M2 in the GDS (sign-off lvs, gds/wires). So one session
# (ECO_STEP=decide) extracts and chooses the swaps, and a second
# (ECO_STEP=apply) makes them on the routed database as it was read. The
# level's scripts in ECO_SOURCES (separated by commas) give the procedure
# ECO_LOAD, which reads the database with both corners and the built tree's
# constraints.

source $::env(FLOW_SCRIPTS)/load.tcl
foreach script [split $::env(ECO_SOURCES) ,] {
  source $script
}
# Parasitics of the routed wires
proc eco_extract { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(BUILD_DIR)/eco_vt.spef
  write_spef $spef
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
}

# With ECO_PARASITICS_FIRST set, the deciding session extracts between the
# database and the constraints, so that port budgets take their reference
# register on the routed parasitics, as sign-off's do (load_top in the top's
# back.tcl).
set parasitics_first [expr { [info exists ::env(ECO_PARASITICS_FIRST)] && $::env(ECO_PARASITICS_FIRST) }]
if { $::env(ECO_STEP) == "decide" && $parasitics_first } {
  $::env(ECO_LOAD) $::env(ECO_INPUT) 1 eco_extract
} else {
  $::env(ECO_LOAD) $::env(ECO_INPUT) 1
}

set reports $::env(BUILD_DIR)/reports
set swap_file $reports/8_2_eco_vt.swaps

# Apply
if { $::env(ECO_STEP) == "apply" } {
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
  puts "ECO: $count flavour swaps applied"
  write_db $::env(BUILD_DIR)/8_2_eco_vt.odb
  exit
}

if { !$parasitics_first } {
  eco_extract
}

proc worst { min_max scene } {
  return [expr { 1e12 * [sta::worst_slack_scene $scene $min_max] }]
}

proc fast_master { master } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour] } {
    return ""
  }
  set other [[ord::get_db] findMaster ${stem}SL]
  if { $other == "NULL" } {
    return ""
  }
  return ${stem}SL
}

set margin [expr { $::env(ECO_SETUP_MARGIN) * 1e-12 }]
# A routed top can enter with hold under the floor, and a pass then only may
# not make it worse. Slacks within 0.05 ps of the floor count as on it.
set floor [expr { min($::env(ECO_HOLD_FLOOR), [worst min fast]) - 0.05 }]
set summary [open $reports/8_2_eco_vt.rpt w]
puts $summary "[[ord::get_db_block] getName] setup ECO by flavour swap"
puts $summary [format "before: slow setup WNS %.1f ps, fast hold WNS %.1f ps" \
  [worst max slow] [worst min fast]]

set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
if { [dict size $clock_nets] == 0 } {
  error "no clock net found, so the ECO could not keep off the clock network"
}
puts $summary "[dict size $clock_nets] clock nets left alone"

set swaps {}
for { set pass 1 } { $pass <= $::env(ECO_PASSES) } { incr pass } {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 500 \
    -endpoint_path_count 1 -slack_max $margin]
  if { [llength $paths] == 0 } {
    break
  }

  # Cells of the failing data paths
  # With propagated clocks a path's pins begin with its launch clock's
  # network (for an input port, the network to its reference register).
  # Cells on clock nets are skipped: the routed top's ECO of
  # runs/top_route_6.rst swapped group 0's trunk buffers and clock mux, moved
  # the group's clock and broke hold at SS (-45.4 ps), which this ECO does not
  # time.
  set chosen [dict create]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set net [$pin net]
      if { $net != "NULL" } {
        set db_net [sta::sta_to_db_net $net]
        if { $db_net != "NULL" && [dict exists $clock_nets [$db_net getName]] } {
          continue
        }
      }
      set inst [$pin instance]
      if { $inst == "NULL" } {
        continue
      }
      # Ports belong to the top instance, which has no cell
      set db_inst [sta::sta_to_db_inst $inst]
      if { $db_inst == "NULL" } {
        continue
      }
      set name [$db_inst getName]
      if { [dict exists $chosen $name] || [regexp {^(clkbuf|hold|clkload)} $name] } {
        continue
      }
      set cell [get_property $inst ref_name]
      if { [string match HB* $cell] || [string match SDF* $cell] || [string match DFF* $cell] } {
        continue
      }
      set target [fast_master $cell]
      if { $target != "" } {
        dict set chosen $name [list $cell $target $inst]
      }
    }
  }
  if { [dict size $chosen] == 0 } {
    puts $summary "pass $pass: [llength $paths] paths below the margin, no cell left to swap"
    break
  }

  dict for {name entry} $chosen {
    lassign $entry cell target inst
    replace_cell $inst [lindex [get_lib_cells */$target] 0]
  }
  set setup [worst max slow]
  set hold [worst min fast]

  # Swaps on the hold paths that a pass breaks are taken back, and the pass
  # whole if that is not enough
  set taken_back 0
  for { set round 0 } { $round < 5 && $hold < $floor } { incr round } {
    set back {}
    # -slack_max is in the Liberty's unit (ps); it was given in seconds before
    # 49ae315's read of the same fault in scan_hold.tcl. No ECO of either level
    # has entered this loop so far (their reports take nothing back).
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
    set setup [worst max slow]
    set hold [worst min fast]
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
  puts $summary [format "pass %d: %d paths, %d swaps (%d taken back for hold), slow setup WNS %.1f ps, fast hold WNS %.1f ps" \
    $pass [llength $paths] [dict size $chosen] $taken_back $setup $hold]
}

puts $summary [format "after: slow setup WNS %.1f ps, fast hold WNS %.1f ps, %d swaps in all" \
  [worst max slow] [worst min fast] [llength $swaps]]
foreach swap $swaps {
  puts $summary "swap [join $swap { }]"
}
close $summary

set stream [open $swap_file w]
foreach swap $swaps {
  puts $stream [list {*}$swap]
}
close $stream
