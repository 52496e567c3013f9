# kenitra_nse floorplan: outline from the partition, lanes, banks, keep-outs, taps and pins

source $::env(FLOW_SCRIPTS)/load.tcl
load_design $::env(BUILD_DIR)/1_synth.v

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um { value } {
  return [expr { $value / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

proc dbu { value } {
  return [expr { round($value * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

# Partitions and banks
set lanes {}
foreach k {0 1 2 3} {
  set inst [$block findInst u_lane$k]
  if { $inst == "NULL" || [[$inst getMaster] getName] != "nse_lane" } {
    error "u_lane$k is not an instance of nse_lane"
  }
  lappend lanes $inst
}

set banks [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram_256x64" } {
    continue
  }
  # Flat names keep the generate index escaped, as in u_xbar.g_bank\[3\].u_slice.u_bank.u_ram
  if { ![regexp {^u_xbar\.[^.]*\[([0-9]+)\\?\]\..*\.u_ram$} [$inst getName] -> bank] } {
    error "bank macro [$inst getName] is not an nse_bank_ram of one crossbar bank"
  }
  dict set banks $bank $inst
}
if { [lsort -integer [dict keys $banks]] != {0 1 2 3 4 5 6 7} } {
  error "expected banks 0 to 7 under u_xbar, found [lsort -integer [dict keys $banks]]"
}

# Outline
# Width: four partitions with 6.048 um channels and 2.16 um to the west and
# east edges. Height: 2.16 um under the partitions, the partition, the crossbar
# band and the bank row flush with the north edge of the core. The core sits
# 1.08 um inside the die for the pins. Partition and channel widths are
# multiples of 0.432 um, so every partition pin falls on the top's M4 and M5
# tracks and every row on the site grid.
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set bank_master [[dict get $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

set margin 1.08
set lane_bottom 2.16
set lane_edge 2.16
set channel 6.048
set lane_pitch [expr { $lane_width + $channel }]
set die_width [expr { 2 * $lane_edge + 4 * $lane_width + 3 * $channel }]

# The bank row's bottom edge must put the bank pins on M4 tracks (a multiple
# of 0.048 um) and the core top must end on a row, which holds for every
# eighth row count. The band is the first such height of 16 um or more.
set row_height 0.27
set band_minimum $::env(BAND_MINIMUM)
set core_height_minimum [expr { $lane_bottom - $margin + $lane_height + $band_minimum + $bank_height }]
set rows [expr { int(ceil($core_height_minimum / $row_height)) }]
while { [dbu [expr { $margin + $rows * $row_height - $bank_height }]] % [dbu 0.048] != 0 } {
  incr rows
}
set core_top [expr { $margin + $rows * $row_height }]
set die_height [expr { $core_top + $margin }]
set bank_bottom [expr { $core_top - $bank_height }]
set band [expr { $bank_bottom - $lane_bottom - $lane_height }]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $die_width - $margin }] $core_top]
source $::env(MAKE_TRACKS)
set_layers

puts [format "Floorplan: die %.3f x %.3f um (%.2f:1), partitions %.3f x %.3f um, band %.2f um" \
  $die_width $die_height [expr { $die_width / $die_height }] $lane_width $lane_height $band]

# Tie cells
set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [get_lib_pins */$tielo/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */$tiehi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

proc place_macro_at { inst x y } {
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %s R0 at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Lanes, west to east
foreach k {0 1 2 3} {
  place_macro_at [lindex $lanes $k] [expr { $lane_edge + $k * $lane_pitch }] $lane_bottom
}

# Banks
# Two banks sit over each lane at half the lane pitch, bank 7 against the east
# edge of the core. R0 puts their pins on the west edge, facing the slice
# logic in the gap to the west.
set bank_pitch [expr { $lane_pitch / 2 }]
set site_width 0.054
set east_bank [expr { floor(($die_width - $margin - $bank_width) / $site_width) * $site_width }]
dict for {bank inst} $banks {
  place_macro_at $inst [expr { $east_bank - (7 - $bank) * $bank_pitch }] $bank_bottom
}

# Keep-outs and taps
# Rows stop 1.08 um from every macro, which clears the pins of the banks and
# partitions for access and removes the short rows under the partitions.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

# The channels carry only the ring and scan hops between lanes and their hold
# buffers, so the crossbar logic is kept out of them.
foreach k {0 1 2} {
  set west [dbu [expr { $lane_edge + $k * $lane_pitch + $lane_width }]]
  set east [dbu [expr { $lane_edge + ($k + 1) * $lane_pitch }]]
  set blockage [odb::dbBlockage_create $block $west [dbu $margin] $east [dbu [expr { $lane_bottom + $lane_height }]]]
  $blockage setSoft
}

# Pins, south
# Each stream and tuple pin sits directly below the lane pin that it feeds.
set pin_depth 0.24
foreach k {0 1 2 3} {
  set lane [lindex $lanes $k]
  foreach port [concat [get_ports nbr${k}_*] [get_ports tup${k}_*]] {
    set name [get_name $port]
    set lane_pin [string map [list nbr${k}_ nbr_ tup${k}_ tup_] $name]
    set iterm [$lane findITerm $lane_pin]
    if { $iterm == "NULL" || [[$iterm getNet] getName] != [[[$block findBTerm $name] getNet] getName] } {
      error "$name does not go straight to u_lane$k/$lane_pin"
    }
    set box [$iterm getBBox]
    set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size [list 0.024 $pin_depth] \
      -force_to_die_boundary
  }
}

# Pins, north
# Clock and reset at the centre with the fill stream around them, each lane's
# descriptors above its own partition.
set centre [expr { $die_width / 2 }]
place_pin -pin_name clk -layer M5 -location [list [expr { $centre - 0.24 }] $die_height] \
  -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr { $centre + 0.24 }] $die_height] \
  -pin_size [list 0.024 $pin_depth] -force_to_die_boundary

proc pin_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

set fill_half 16.0
set_io_pin_constraint -pin_names [pin_names {fill_*}] \
  -region top:[expr { $centre - $fill_half }]-[expr { $centre + $fill_half }]
foreach k {0 1 2 3} {
  set west [expr { $lane_edge + $k * $lane_pitch + 1.0 }]
  set east [expr { $west + $lane_width - 2.0 }]
  if { $k == 1 } {
    set east [expr { $centre - $fill_half - 1.0 }]
  }
  if { $k == 2 } {
    set west [expr { $centre + $fill_half + 1.0 }]
  }
  set_io_pin_constraint -group -order -pin_names [pin_names desc${k}_*] -region top:$west-$east
}

# Pins, west
# Ring and test pins face the top ring node and test controller at the west
# end of the band, above lane 0, whose west edge leaves no room for pins.
set west_low [expr { $lane_bottom + $lane_height + 1.0 }]
set west_high [expr { $bank_bottom + 16.0 }]
set_io_pin_constraint -pin_names [pin_names {ring_* scan_* test_clk test_mode}] \
  -region left:$west_low-$west_high

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $::env(BUILD_DIR)/2_floorplan.odb
