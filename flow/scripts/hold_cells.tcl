# Hold cells, as the final reports and the layout-figures check count them

# Names that the flow gives the cells it inserts for hold:
#   hold<N>                      repair_timing -hold, both levels
#   scan_hold_<N>, hold_route_<N>, hold_eco_<N>
#                                repair_test_hold at the top's global route,
#                                balance stage and routed-database ECO
#   scan_enable_{lane,flop}_delay_<N>
#                                delay chains of the top's scan enable tree
# A cell of an HB* master counts under any name, because the platform bars the
# kit's delay cells everywhere except in hold repair.
proc hold_cell_name_p { name } {
  regexp {^(hold[0-9]+|scan_hold_[0-9]+|hold_route_[0-9]+|hold_eco_[0-9]+|scan_enable_(lane|flop)_delay_[0-9]+)$} $name
}

proc hold_cell_p { inst } {
  set master [[$inst getMaster] getName]
  if { [string match HB* $master] } {
    return 1
  }
  if { ![hold_cell_name_p [$inst getName]] } {
    return 0
  }
  if { ![regexp {^(BUF|HB)} $master] } {
    error "[$inst getName] is named as a hold cell but is of $master"
  }
  return 1
}

proc hold_cells { block } {
  set cells {}
  foreach inst [$block getInsts] {
    if { [hold_cell_p $inst] } {
      lappend cells $inst
    }
  }
  return $cells
}
