# nse_lane placement: electrical repair, legal placement and the SS reports

source $::env(FLOW_SCRIPTS)/load.tcl
load_design $::env(BUILD_DIR)/5_1_gpl.odb

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Port buffers
# Sign-off wants a buffer at every port that switches. Repair buffers only
# some of them (first whole sign-off: ring_in_data[4] drove logic directly).
buffer_ports -inputs -outputs

# Repair
# The slew and capacitance margins leave room for the detours of detailed
# routing: a buffer from this repair drove 88 loads at 363 ps of slew at FF
# after extraction, against the 320 ps limit (first whole sign-off).
estimate_parasitics -placement
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup -setup_margin 0

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/5_2_place.odb

# Timing at SS
# The SDC is read again so that its case analysis on scan_en holds, as in
# sign-off's func mode. Clocks are still ideal, and wires take the platform's
# RC estimate.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max > $reports/5_place_summary.rpt
report_tns >> $reports/5_place_summary.rpt
set summary [open $reports/5_place_summary.rpt a]
puts $summary "max slew violations [sta::max_slew_violation_count]"
puts $summary "max capacitance violations [sta::max_capacitance_violation_count]"
puts $summary "max fanout violations [sta::max_fanout_violation_count]"
close $summary
report_design_area >> $reports/5_place_summary.rpt

report_checks -path_delay max -group_path_count 20 -format end > $reports/5_place_endpoints.rpt
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew input_pins} \
  -digits 1 > $reports/5_place_worst.rpt

# Worst path of each part of the lane
# The loop registers are the decoder's own names, so a part whose cells are
# renamed is noted as not reported rather than stopping the stage.
set parts [open $reports/5_place_parts.rpt w]
close $parts
foreach {title from to} {
    "byte-consumption loop (L1 window)"
    {u_decode.u_window.window* u_decode.u_window.fill* u_decode.u_window.count*}
    {u_decode.u_window.window* u_decode.u_window.fill* u_decode.u_window.count*}
    "running-base loop (L3)" {u_decode.u_base.base_*} {u_decode.u_base.base_*}
    "L3 index add" {u_decode.u_base.*} {u_decode.u_base.out_*}
    "into the ROB macros" {u_rob.*} {u_rob.*.u_ram}
    "out of the ROB macros" {u_rob.*.u_ram} {*}
    "ROB logic" {u_rob.*} {u_rob.*}} {
  set file [open $reports/5_place_parts.rpt a]
  puts $file "\n=== $title"
  close $file
  set from_cells [get_cells -quiet $from]
  set to_cells [get_cells -quiet $to]
  if { [llength $from_cells] == 0 || [llength $to_cells] == 0 } {
    set file [open $reports/5_place_parts.rpt a]
    puts $file "not reported: no cells match $from or $to"
    close $file
    continue
  }
  report_checks -path_delay max -format full -fields {fanout cap slew} -digits 1 \
    -from $from_cells -to $to_cells >> $reports/5_place_parts.rpt
}
foreach {title direction ports} [list "from input ports" -from [all_inputs] \
    "to output ports" -to [all_outputs]] {
  set file [open $reports/5_place_parts.rpt a]
  puts $file "\n=== $title"
  close $file
  report_checks -path_delay max -format full -fields {fanout cap slew} -digits 1 \
    $direction $ports >> $reports/5_place_parts.rpt
}

# Picture, without the supply grid that would hide the cells
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/5_place.png
