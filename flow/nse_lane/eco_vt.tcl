# nse_lane setup ECO on the routed database by threshold-voltage swaps

# The cells of a flavour share one layout, so a swap keeps every wire and
# needs no routing. Cells on the data paths that miss setup at SS (plus
# ECO_SETUP_MARGIN) move to the fastest flavour, a pass at a time, while hold
# at FF stays above ECO_HOLD_FLOOR. Clock-tree and hold buffers keep theirs.

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(LANE_SCRIPTS)/corners.tcl
source $::env(LANE_SCRIPTS)/reports.tcl
load_lane $::env(ECO_INPUT) 1

set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]
set db [ord::get_db]

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(BUILD_DIR)/eco_vt.spef
write_spef $spef
foreach scene {slow fast} {
  read_spef -corner $scene $spef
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
set floor $::env(ECO_HOLD_FLOOR)
set summary [open $reports/8_2_eco_vt.rpt w]
puts $summary "nse_lane setup ECO by flavour swap"
puts $summary [format "before: slow setup WNS %.1f ps, fast hold WNS %.1f ps" \
  [worst max slow] [worst min fast]]

set swaps {}
for { set pass 1 } { $pass <= $::env(ECO_PASSES) } { incr pass } {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 500 \
    -endpoint_path_count 1 -slack_max $margin]
  if { [llength $paths] == 0 } {
    break
  }

  # Cells of the failing data paths
  set chosen [dict create]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if { $inst == "NULL" } {
        continue
      }
      set name [get_full_name $inst]
      if { [dict exists $chosen $name] || [regexp {^(clkbuf|hold|clkload)} $name] } {
        continue
      }
      set cell [get_property $inst ref_name]
      if { [string match HB* $cell] || [string match SDF* $cell] || [string match DFF* $cell] } {
        continue
      }
      set target [fast_master $cell]
      if { $target != "" } {
        dict set chosen $name [list $cell $target]
      }
    }
  }
  if { [dict size $chosen] == 0 } {
    puts $summary "pass $pass: [llength $paths] paths below the margin, no cell left to swap"
    break
  }

  dict for {name entry} $chosen {
    lassign $entry cell target
    replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
  }
  set setup [worst max slow]
  set hold [worst min fast]

  # A pass that breaks hold is taken back whole
  if { $hold < $floor } {
    dict for {name entry} $chosen {
      lassign $entry cell target
      replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
    }
    puts $summary [format "pass %d: %d swaps taken back, fast hold WNS %.1f ps under %.1f" \
      $pass [dict size $chosen] $hold $floor]
    break
  }
  dict for {name entry} $chosen {
    lappend swaps [list $name {*}$entry]
  }
  puts $summary [format "pass %d: %d paths, %d swaps, slow setup WNS %.1f ps, fast hold WNS %.1f ps" \
    $pass [llength $paths] [dict size $chosen] $setup $hold]
}

puts $summary [format "after: slow setup WNS %.1f ps, fast hold WNS %.1f ps, %d swaps in all" \
  [worst max slow] [worst min fast] [llength $swaps]]
foreach swap $swaps {
  puts $summary "swap [join $swap { }]"
}
close $summary

write_db $::env(BUILD_DIR)/8_2_eco_vt.odb
