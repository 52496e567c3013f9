# Bad input for the layout-figures check: a copy of a database with hold cells past 10%

source [file join [file dirname [file normalize [info script]]] .. .. flow scripts hold_cells.tcl]

set db [odb::dbDatabase_create]
odb::read_db $db $::env(OVERFILL_INPUT)
set block [[$db getChip] getBlock]

set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set size [expr { double([$master getWidth]) * [$master getHeight] }]
  set cell_area [expr { $cell_area + $size }]
  if { [hold_cell_p $inst] } {
    set hold_area [expr { $hold_area + $size }]
  }
}

# Unplaced delay cells under the ECO's name, until they pass 10.5%
set master [$db findMaster HB4xp67_ASAP7_75t_R]
set size [expr { double([$master getWidth]) * [$master getHeight] }]
set added 0
while { $hold_area < 0.105 * $cell_area } {
  odb::dbInst_create $block $master hold_eco_[expr { 900000 + $added }]
  set cell_area [expr { $cell_area + $size }]
  set hold_area [expr { $hold_area + $size }]
  incr added
}
puts [format "OVERFILL %d cells added, hold cells %.2f%% of cell area" $added [expr { 100.0 * $hold_area / $cell_area }]]
odb::write_db $db $::env(OVERFILL_OUTPUT)
