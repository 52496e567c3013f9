# nse_lane global route to M6, antennas and timing on the routed estimate

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(LANE_SCRIPTS)/corners.tcl
source $::env(LANE_SCRIPTS)/reports.tcl
load_lane $::env(BUILD_DIR)/6_cts.odb 1

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Route
# M2 to M6 for signals, M4 to M6 for the trees (set_layers). M7 and above are
# the top's.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
pin_access
global_route -congestion_report_file $reports/7_grt_congestion.rpt \
  -congestion_iterations 30 -verbose

# Repair on the routed estimate
# Nets that repair touches are routed again incrementally.
estimate_parasitics -global_routing
lane_timing_summary $reports/7_grt_pre_repair.rpt "global route, before repair"

global_route -start_incremental
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
set before [lane_instances]
# The margin covers the setup lost from this estimate to extraction after
# detailed routing (first whole sign-off: +0.9 ps here, -2.4 ps at sign-off).
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -verbose
set after_setup [lane_instances]
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
set_dont_use $::env(DONT_USE_CELLS)
set hold_buffers [lane_new_instances $after_setup]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_grt_congestion_post_repair.rpt
check_placement -verbose

# Antennas
# The technology LEF of ASAP7 has no antenna rules and the kit no diode, so
# check_antennas is expected to find nothing. A violation stops the stage.
set antenna_violations [check_antennas -report_file $reports/7_grt_antennas.rpt]
if { $antenna_violations > 0 } {
  error "$antenna_violations antenna violations after global route"
}

estimate_parasitics -global_routing
write_db $::env(BUILD_DIR)/7_grt.odb

# Reports
lane_timing_summary $reports/7_grt.rpt "global route"
lane_hold_buffer_report $reports/7_grt.rpt $hold_buffers
append_line $reports/7_grt.rpt "antenna violations $antenna_violations"
lane_clock_report $reports/7_grt_clocks.rpt
report_checks -path_delay max -scenes slow -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/7_grt_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/7_grt_hold.rpt
