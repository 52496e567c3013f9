# nse_lane final database, DEF, netlist, parasitics and sign-off-style reports

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(LANE_SCRIPTS)/corners.tcl
source $::env(LANE_SCRIPTS)/reports.tcl
load_lane $::env(BUILD_DIR)/8_2_eco_vt.odb 1

set reports $::env(BUILD_DIR)/reports
set final $::env(BUILD_DIR)/9_final

# Database, DEF and netlist
# They are written before extraction, which drops the router's patches.
global_connect
write_db $final.odb
write_def $final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final.v

# Parasitics
# ASAP7 has one extraction rule set, so both corners take the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
foreach scene {slow fast} {
  read_spef -corner $scene $final.spef
}

# Reports
lane_timing_summary $reports/9_final.rpt "routed, extracted"
lane_clock_report $reports/9_final_clocks.rpt
source $::env(FLOW_SCRIPTS)/hold_cells.tcl
lane_hold_buffer_report $reports/9_final.rpt [hold_cells [ord::get_db_block]]
report_checks -path_delay max -scenes slow -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/9_final_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/9_final_hold.rpt

# Picture, without the supply nets that would hide the routing
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/9_final.png
