# kenitra_nse power grid: rails, M5 and M6 over the top's rows, M7 to the lanes, M8 and M9 to the bumps

source $::env(FLOW_SCRIPTS)/load.tcl
load_design $::env(BUILD_DIR)/2_floorplan.odb

set block [ord::get_db_block]

proc um { value } {
  return [expr { $value / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bank row
set bank_bottom ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    set y [um [[$inst getBBox] yMin]]
    if { $bank_bottom == "" || $y < $bank_bottom } {
      set bank_bottom $y
    }
  }
}
if { $bank_bottom == "" } {
  error "no bank macro in the floorplan"
}
set core [$block getCoreArea]
set core_bottom [um [$core yMin]]

# Core grid
# The M6 straps stop below the bank row, whose M6 tracks carry the bank output
# buses, so the rows between the banks are fed by via stacks from M5 to M8.
# M6 to M7 and M8 to M9 vias get their cut pitch, since pdngen's default
# arrays there break the V6 and V8 spacing rules.
set m6_pitch 5.4
set m6_offset 0.513
set m6_pair [expr { 2 * 0.288 + 0.096 }]
set m6_straps [expr { int(floor(($bank_bottom - 1.0 - $core_bottom - $m6_offset - $m6_pair) / $m6_pitch)) + 1 }]

# M8 and M9 widths come from the IR run at the floorplan (top-ir). The M9
# pitch divides the 50 um bump pitch, and its offset puts three whole VDD and
# three whole VSS straps under every bump pad, centred on the pad. Both layers
# are at their 2 um width limit.
set bump_pitch 50.0
set pad 16.0
set die_width [um [[$block getDieArea] dx]]
set columns [expr { int(floor(($die_width - $pad) / $bump_pitch)) + 1 }]
set first_column [expr { $die_width / 2 - ($columns - 1) / 2.0 * $bump_pitch }]

set m8_width 2.0
set m8_spacing 0.4
set m8_pitch 5.4
set m9_width 2.0
set m9_spacing 0.5
set m9_pitch [expr { $bump_pitch / 10 }]
# pdngen's offset places the first strap's centre line.
set m9_offset [expr { fmod($first_column - ($m9_width + $m9_spacing) / 2 - [um [$core xMin]] + 10 * $m9_pitch, $m9_pitch) }]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset $m6_offset -number_of_straps $m6_straps
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.3 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lane partitions
# Their own grid ends in M6 straps, which are their supply pins. The clean
# rebuild's worst drop sat over lanes 2 and 3 (2.07% in sign-off), so the
# lanes take M7 straps at twice the core's density: with each lane at its
# sign-off power, the floorplan estimate's worst VSS drop fell from 15.5 to
# 13.9 mV and the worst VDD drop moved off the lanes (runs/top_route_5.rst).
# The lane's 287 top-edge pins leave on M5. With no halo the core grid's M5
# straps ended 96 nm above each lane, beside those pins, and about 50 router
# violations and 32 DRC markers of runs/top_route_9.rst sat there. A halo of
# 0.8 um at the lanes' top edge starts those straps at 121.83 um, still under
# the first full row's rail at 122.04 um, so every M2 to M5 via stack of the
# grid stays (the same count as without the halo on route 9's floorplan).
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells nse_lane -halo {0 0 0 0.8}
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.3 -pitch 5.4 -offset 2.7
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

# Bank macro grid
# M5 straps cross the banks' horizontal M4 supply pins and reach M8 through
# via stacks, because the bank row has no M6 or M7 power of its own. Two cuts
# a stack keep its M6 and M7 landings to a few tracks of the bank buses.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078 -max_rows 2

pdngen

# Clipped via arrays off
# Each core-grid M7 strap that a lane cuts leaves a stub from the bottom M6
# strap to just below the lane (y = 1.449 to 2.100 um), and the first M8 strap
# starts at 2.080 um. pdngen joins the two by via arrays only 8 and 20 nm
# tall, whose 32 nm cuts stand outside M7 and M8 (V7.AUX.1 at sign-off on
# runs/top_route_7.rst and runs/top_route_8.rst). A via whose cuts do not lie
# inside both its metal shapes is taken out; the stubs keep their M6 vias.
proc via_cuts_outside { via } {
  set cuts {}
  set metals {}
  foreach box [$via getBoxes] {
    if { [[$box getTechLayer] getType] == "CUT" } {
      lappend cuts $box
    } else {
      lappend metals $box
    }
  }
  foreach cut $cuts {
    foreach metal $metals {
      if { [$cut xMin] < [$metal xMin] || [$cut xMax] > [$metal xMax] ||
           [$cut yMin] < [$metal yMin] || [$cut yMax] > [$metal yMax] } {
        return 1
      }
    }
  }
  return 0
}
set clipped_vias {}
foreach via [$block getVias] {
  if { [via_cuts_outside $via] } {
    lappend clipped_vias [$via getName]
  }
}
set clipped 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] && [$box getBlockVia] != "NULL" &&
           [lsearch -exact $clipped_vias [[$box getBlockVia] getName]] >= 0 } {
        odb::dbSBox_destroy $box
        incr clipped
      }
    }
  }
}
puts "Power grid: $clipped clipped via arrays removed ([join $clipped_vias {, }])"

# The bank row must hold no M6 power beyond the landings of the via stacks
set bank_row_m6 0
set landings 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M6" || [um [$box yMax]] <= $bank_bottom } {
        continue
      }
      if { [$box getWireShapeType] == "DRCFILL" } {
        incr landings
      } else {
        incr bank_row_m6
      }
    }
  }
}
if { $bank_row_m6 > 0 } {
  error "$bank_row_m6 M6 supply straps reach into the bank row above $bank_bottom um"
}
puts "Grid: $m6_straps M6 strap pairs below the bank row at $bank_bottom um, $landings M6 via landings in it,\
  M8 $m8_width um at $m8_pitch um, M9 $m9_width um at $m9_pitch um"

# Cells are not placed yet, so only the grid and the macros are checked here
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(BUILD_DIR)/3_pdn.odb
