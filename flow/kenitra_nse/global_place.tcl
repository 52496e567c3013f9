# kenitra_nse global placement, timing driven, with the lanes and banks fixed

source $::env(FLOW_SCRIPTS)/load.tcl
source [file dirname [info script]]/scan_enable.tcl
load_design $::env(BUILD_DIR)/4_scan.odb
free_scan_enable

set block [ord::get_db_block]

# Macros stay where the floorplan put them
set macros 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    if { ![$inst isFixed] } {
      error "macro [$inst getName] is not fixed"
    }
    incr macros
  }
}

# Target density
# GPL_DENSITY_MARGIN above the cells' share of the row area leaves the placer
# room to spread along the band and into the bank gaps. At ten points (0.40)
# the band's 10 um squares reached 20.9 pins a um2 at 41% cell area, 92 of them
# over 15 pins a um2, and the router left 870 of its 1,756 violations in one of
# them (runs/top_route_7.rst); at five points (0.35) the worst square had 18.7
# pins a um2 and 51 squares were over 15, for 15 ps of placement slack at SS
# (runs/top_route_8.rst). The lower density moved the crowding into the bank
# row (67 to 94% of its horizontal tracks at the worst cut), the router left
# more violations pass for pass (2,426 against 1,756 after four) and the hot
# spot stayed where it was (583 of 958 under bank 4), so the margin is ten
# points again (GPL_DENSITY_MARGIN in top.mk).
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + double([$box dx]) * [$box dy] }]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  }
}
set density [format %.2f [expr { $cell_area / $row_area + $::env(GPL_DENSITY_MARGIN) }]]
puts "Global placement: $macros fixed macros, cells fill [format %.1f [expr { 100 * $cell_area / $row_area }]]%\
  of the rows, target density $density"

# Placement plan: lane clock muxes fixed at the lane pins before placement,
# return logic moved beside its lane after it
source [file dirname [info script]]/placement_plan.tcl
plan_lane_clock_muxes $block

# Cell padding in sites
if { [env_list PLACE_PADDING] != {} } {
  set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
}

global_placement -timing_driven -density $density

set return_cells [plan_return_boxes $block]

# Second pass around the return boxes
# The rest of the band is spread again with the return logic held in its
# boxes. After the move alone, the allocator and windows sat on top of lane
# 2's box in the middle of the band, and global route before the trees left
# 376 overflow there; after this pass it left 10 (runs/top_route_3.rst).
foreach inst $return_cells {
  $inst setPlacementStatus FIRM
}
global_placement -timing_driven -skip_initial_place -density $density
foreach inst $return_cells {
  $inst setPlacementStatus PLACED
}

write_db $::env(BUILD_DIR)/5_1_gpl.odb
