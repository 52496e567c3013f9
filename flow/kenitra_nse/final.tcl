# kenitra_nse final database, DEF, netlist, parasitics and reports

source $::env(FLOW_SCRIPTS)/load.tcl
source [file dirname [info script]]/back.tcl
# The constraints come after the extraction, so that the port budgets take
# their reference register on the routed parasitics (load_top in back.tcl).
load_top_db $::env(BUILD_DIR)/8_3_eco_close.odb

set reports $::env(BUILD_DIR)/reports
set final $::env(BUILD_DIR)/9_final

# Nets named like an instance
# Verilog gives nets and instances one namespace, and the scan enable tree of
# the routed run of runs/top_route_5.rst named its delay cells' output nets
# after the cells, which stopped sign-off's reading of the netlist. Such a
# net gets a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] != "NULL" } {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Final: $renamed nets renamed that shared an instance's name"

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
load_top_constraints 1

# Reports
top_timing_summary $reports/9_final.rpt "routed, extracted"
clock_report $reports/9_final_clocks.rpt
source $::env(FLOW_SCRIPTS)/hold_cells.tcl
hold_buffer_report $reports/9_final.rpt [hold_cells [ord::get_db_block]]
worst_path_reports $reports/9_final
report_cell_usage -file $reports/9_final_cells.rpt

# Picture, without the supply nets that would hide the routing
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/9_final.png
