# kenitra_nse supply ECO on the routed database: via stacks off signal wires
#
# The router leaves some signal wires against the landings of the supply grid's
# via stacks between M5 and M8 (the bank grid's stacks over each bank and the
# core grid's in the band). Where its report (8_route_drc.rpt) names a supply
# net and a signal net in one violation, this stage takes out each supply via
# stack between M5 and M8 whose metal or cuts lie in that violation's box: the
# vias of every layer pair at that place and their M6 and M7 landings. The
# signal wires stay as they are, so nothing is routed again. The straps that
# the stacks joined stay joined through their other stacks, which
# check_power_grid confirms for both supplies before the database is written;
# ECO_SUPPLY_MAX_STACKS bounds how many stacks may go.
#
# Input: ECO_INPUT (database) and ECO_REPORT (the router's report on it; the
# ECO stages before this one keep every wire). Output: 8_2c_eco_supply.odb
# and reports/8_2c_eco_supply.rpt, a line for each stack taken out.

read_db $::env(ECO_INPUT)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set supplies {VDD VSS}
# layers of the stacks that may go, by routing level: M5 to M8 and V5 to V7
set stack_layers {M5 M6 M7 M8 V5 V6 V7}

# Violations of the router's report that join a supply and a signal net
proc read_violations { file supplies } {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set result {}
  set type ""
  set srcs {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*violation type:\s*(.*)$} $line -> type] } {
      set srcs {}
    } elseif { [regexp {^\s*srcs:\s*(.*)$} $line -> words] } {
      set srcs {}
      foreach word [regexp -all -inline {\S+} $words] {
        if { [regexp {^net:(.*)$} $word -> name] } {
          lappend srcs [string map {\\ {}} $name]
        }
      }
    } elseif { [regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                  $line -> x0 y0 x1 y1 layer] } {
      set supply {}
      set signal {}
      foreach name $srcs {
        if { [lsearch -exact $supplies $name] >= 0 } {
          lappend supply $name
        } else {
          lappend signal $name
        }
      }
      if { [llength $supply] > 0 && [llength $signal] > 0 } {
        lappend result [list $type $layer $x0 $y0 $x1 $y1 [lsort -unique $supply] [lsort -unique $signal]]
      }
    } elseif { [string trim $line] != "" && ![regexp {^\s*(congestion information|comment):} $line] } {
      error "eco_supply: unread line of $file: $line"
    }
  }
  return $result
}

# The metal and cut boxes of a supply via, in database units
proc via_boxes { sbox } {
  set via [$sbox getBlockVia]
  if { $via == "NULL" } {
    set via [$sbox getTechVia]
  }
  lassign [$sbox getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] \
      [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }] \
      [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]]
  }
  return $boxes
}

proc touches { box x0 y0 x1 y1 } {
  lassign $box layer a0 b0 a1 b1
  return [expr { $a0 <= $x1 && $a1 >= $x0 && $b0 <= $y1 && $b1 >= $y0 }]
}

set violations [read_violations $::env(ECO_REPORT) $supplies]
puts "Supply ECO: [llength $violations] router violations join a supply and a signal net"

# Supply vias by place: {net x y} -> list of sboxes; landings by place
set stacks [dict create]
set landings [dict create]
foreach net_name $supplies {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set layers [lsort -unique [lmap box [via_boxes $sbox] { lindex $box 0 }]]
        set inside 1
        foreach layer $layers {
          if { [lsearch -exact $stack_layers $layer] < 0 } {
            set inside 0
          }
        }
        if { $inside } {
          lassign [$sbox getViaXY] x y
          dict lappend stacks [list $net_name $x $y] $sbox
        }
      } elseif { [$sbox getWireShapeType] == "DRCFILL" &&
                 [lsearch -exact {M6 M7} [[$sbox getTechLayer] getName]] >= 0 } {
        dict lappend landings $net_name $sbox
      }
    }
  }
}

# Stacks in a violation's box, found on the violation's layer or a layer
# next to it (a cut violation names the cut layer)
set margin [expr { round(0.002 * $dbu) }]
set chosen [dict create]
set unmatched 0
foreach violation $violations {
  lassign $violation type layer x0 y0 x1 y1 supply signal
  set box [lmap v [list $x0 $y0 $x1 $y1] { expr { round($v * $dbu) } }]
  lassign $box bx0 by0 bx1 by1
  set bx0 [expr { $bx0 - $margin }]
  set by0 [expr { $by0 - $margin }]
  set bx1 [expr { $bx1 + $margin }]
  set by1 [expr { $by1 + $margin }]
  set found 0
  if { [lsearch -exact $stack_layers $layer] >= 0 } {
    dict for {place sboxes} $stacks {
      if { [lsearch -exact $supply [lindex $place 0]] < 0 } {
        continue
      }
      foreach sbox $sboxes {
        foreach via_box [via_boxes $sbox] {
          if { [lindex $via_box 0] == $layer && [touches $via_box $bx0 $by0 $bx1 $by1] } {
            dict lappend chosen $place "$type on $layer ([join $supply ,] to [join $signal ,]) at ($x0, $y0) - ($x1, $y1)"
            set found 1
          }
        }
      }
    }
  }
  if { !$found } {
    incr unmatched
    puts "Supply ECO: no stack between M5 and M8 in $type on $layer ([join $supply ,] to [join $signal ,]) at ($x0, $y0) - ($x1, $y1)"
  }
}

set limit $::env(ECO_SUPPLY_MAX_STACKS)
if { [dict size $chosen] > $limit } {
  error "eco_supply: [dict size $chosen] stacks would go, more than ECO_SUPPLY_MAX_STACKS = $limit"
}

# Take the chosen stacks out: their vias and the landings that hold their place
set report [open $::env(BUILD_DIR)/reports/8_2c_eco_supply.rpt w]
puts $report "kenitra_nse supply ECO: via stacks between M5 and M8 taken out (net, x, y in um, vias, landings, violations)"
set removed_vias 0
set removed_landings 0
dict for {place reasons} $chosen {
  lassign $place net_name x y
  set names {}
  foreach sbox [dict get $stacks $place] {
    set via [$sbox getBlockVia]
    if { $via == "NULL" } {
      set via [$sbox getTechVia]
    }
    lappend names [$via getName]
    odb::dbSBox_destroy $sbox
    incr removed_vias
  }
  set gone 0
  set kept {}
  foreach sbox [dict get $landings $net_name] {
    if { [$sbox xMin] <= $x && [$sbox xMax] >= $x && [$sbox yMin] <= $y && [$sbox yMax] >= $y } {
      odb::dbSBox_destroy $sbox
      incr gone
    } else {
      lappend kept $sbox
    }
  }
  dict set landings $net_name $kept
  incr removed_landings $gone
  puts $report [format "%s %.3f %.3f %s landings %d: %s" $net_name [expr { $x / double($dbu) }] \
    [expr { $y / double($dbu) }] [join $names ,] $gone [join [lsort -unique $reasons] "; "]]
}
close $report

# Every supply shape must still reach the grid's pins
foreach net_name $supplies {
  check_power_grid -net $net_name
}

puts "Supply ECO: [dict size $chosen] stacks out ($removed_vias vias, $removed_landings landings);\
  $unmatched of [llength $violations] supply violations had no stack between M5 and M8"
write_db $::env(BUILD_DIR)/8_2c_eco_supply.odb
