# Utilization, channels, outline, Vt mix and hold-buffer area of both levels
# (make layout-figures)

set failures 0
proc verdict { ok message } {
  if { $ok } {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc fail { message } {
  puts "LAYOUT FIGURES FAIL: cannot run: $message"
  exit 1
}

proc area { box } {
  return [expr { double([$box dx]) * [$box dy] }]
}

source [file join [file dirname [file normalize [info script]]] .. .. flow scripts hold_cells.tcl]

# Counts of one level
# Taps, fill and decaps are left out of the cells. Hold cells are those of the
# flow's one rule (flow/scripts/hold_cells.tcl), which the final reports use.
proc level_counts { file } {
  if { ![file exists $file] } {
    fail "no database $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set counts [dict create block $block cells 0 slvt 0 cell_area 0.0 macro_area 0.0 \
    hold_buffers 0 hold_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr { double([$master getWidth]) * [$master getHeight] }]
    if { [$master getType] == "BLOCK" } {
      dict set counts macro_area [expr { [dict get $counts macro_area] + $size }]
      continue
    }
    if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
      continue
    }
    if { ![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt] } {
      fail "[$inst getName] is of $name, which is no ASAP7 standard cell"
    }
    dict incr counts cells
    dict set counts cell_area [expr { [dict get $counts cell_area] + $size }]
    if { $vt == "SL" } {
      dict incr counts slvt
    }
    if { [catch { hold_cell_p $inst } hold] } {
      fail $hold
    }
    if { $hold } {
      dict incr counts hold_buffers
      dict set counts hold_area [expr { [dict get $counts hold_area] + $size }]
    }
  }
  if { [dict get $counts cells] == 0 } {
    fail "no standard cell in $file"
  }
  return $counts
}

set lane [level_counts $::env(CHECK_LANE_DB)]
set top [level_counts $::env(CHECK_TOP_DB)]

# Utilization
# (standard cells + macros) / core, the partitions counting as macros at the
# top. The partition starts at 56%, and repair only adds to it.
foreach level {nse_lane kenitra_nse} counts [list $lane $top] {
  set core [area [[dict get $counts block] getCoreArea]]
  set used [expr { [dict get $counts cell_area] + [dict get $counts macro_area] }]
  dict set utilization $level [expr { 100.0 * $used / $core }]
  puts [format "FIGURE utilization_pct_%s %.1f" $level [dict get $utilization $level]]
}
verdict [expr { [dict get $utilization nse_lane] >= 55.0 }] \
  [format "partition utilization %.1f%% (start 56%%, at least 55%%)" [dict get $utilization nse_lane]]

# Channels between the partitions
set top_block [dict get $top block]
set dbu [[$top_block getTech] getDbUnitsPerMicron]
set lanes {}
foreach index {0 1 2 3} {
  set inst [$top_block findInst u_lane$index]
  if { $inst == "NULL" } {
    fail "no u_lane$index in the top"
  }
  lappend lanes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] u_lane$index]
}
set lanes [lsort -integer -index 0 $lanes]
set widest 0.0
for { set index 1 } { $index < 4 } { incr index } {
  set width [expr { double([lindex $lanes $index 0] - [lindex $lanes [expr { $index - 1 }] 1]) / $dbu }]
  puts [format "channel %s to %s %.2f um" [lindex $lanes [expr { $index - 1 }] 2] [lindex $lanes $index 2] $width]
  set widest [expr { max($widest, $width) }]
}
puts [format "FIGURE channel_width_um %.2f" $widest]
verdict [expr { $widest <= 8.0 }] [format "widest channel %.2f um (at most 8 um)" $widest]

# Outline
set die [$top_block getDieArea]
set ratio [expr { double([$die dx]) / [$die dy] }]
puts [format "FIGURE outline_ratio %.3f" $ratio]
verdict [expr { abs($ratio - 1.6) <= 0.08 }] \
  [format "outline %.1f x %.1f um, %.3f:1 (1.6:1 within 5%%)" \
    [expr { double([$die dx]) / $dbu }] [expr { double([$die dy]) / $dbu }] $ratio]

# Vt mix and hold cells of the block
# The block counts the top once and the partition four times.
set total [dict create]
foreach key {cells slvt cell_area hold_area hold_buffers} {
  dict set total $key [expr { [dict get $top $key] + 4 * [dict get $lane $key] }]
}
foreach level {nse_lane kenitra_nse block} counts [list $lane $top $total] {
  set slvt [expr { 100.0 * [dict get $counts slvt] / [dict get $counts cells] }]
  dict set hold_pct $level [expr { 100.0 * [dict get $counts hold_area] / [dict get $counts cell_area] }]
  puts [format "%-11s %7d cells, %6d SLVT (%.1f%%), %5d hold cells (%.2f%% of cell area)" \
    $level [dict get $counts cells] [dict get $counts slvt] $slvt [dict get $counts hold_buffers] \
    [dict get $hold_pct $level]]
}
set slvt [expr { 100.0 * [dict get $total slvt] / [dict get $total cells] }]
puts [format "FIGURE slvt_pct %.1f" $slvt]
verdict [expr { $slvt <= 28.0 }] [format "SLVT %.1f%% of the block's cells (at most 28%%)" $slvt]
# Hold cells at each level and in the block, each under 10% of its cell area
foreach level {nse_lane kenitra_nse block} {
  set hold [dict get $hold_pct $level]
  puts [format "FIGURE hold_cell_area_pct_%s %.2f" $level $hold]
  verdict [expr { $hold < 10.0 }] [format "hold cells %.2f%% of %s cell area (under 10%%)" $hold \
    [expr { $level eq "block" ? "the block's" : "$level's" }]]
}

if { $failures } {
  puts "LAYOUT FIGURES FAIL: $failures targets missed"
  exit 1
}
puts "LAYOUT FIGURES PASS"
exit 0
