# Kenitra-NSE top, capture mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name test_clk -period 2500 [get_ports test_clk]

# Phase gate outputs, found by name whatever separator the flattening used
set phase_gates {}
foreach phase {0 1 2 3} {
  foreach pin [get_pins -hierarchical */GCLK] {
    if {[regexp "u_test_ctrl\[./\]u_gate_ph$phase\[./\]u_icg/GCLK\$" [get_full_name $pin]]} {
      lappend phase_gates $pin
    }
  }
}

# In a capture frame all four phase gates pass the first test_clk edge, so one clock stands on all of them.
create_generated_clock -name capture_clk -source [get_ports test_clk] -edges {1 2 9} $phase_gates
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test control
# test_mode is a static strap, high in test, so every clock mux selects its phase gate.
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The banks have only a typical Liberty view, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
# The lanes' timing views (write_timing_model) give each clock-to-output arc one
# delay, about 3% under the lane's own latest arrival at that output, while its
# earliest arrival lies 7 to 9% under that arc less the early derate (every
# output of the routed lane of 1bc791c, func, at SS, TT and FF: up to 40 ps at SS
# and 21 ps at FF). Hold of paths launched in a lane therefore takes the lanes'
# arcs at 0.86, as flat timing would. A flat session links the lanes to their
# netlist and has no such cell, and an empty list would derate every cell.
set lane_views [get_lib_cells -quiet */nse_lane]
if { [llength $lane_views] > 0 } {
  set_timing_derate -early -cell_delay 0.86 $lane_views
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {nbr*_ready tup*_valid* tup*_index* tup*_value* tup*_row* tup*_last* tup*_miss*}]
set_load 8 [get_ports {desc*_ready fill_ready ring_out_data* ring_out_valid scan_out*}]

set frame [at_mean_arrival capture_clk]

# Neighbor streams, south
set_input_delay {*}$frame -max 450 [get_ports {nbr*_data* nbr*_valid}]
set_input_delay {*}$frame -min 0 [get_ports {nbr*_data* nbr*_valid}]
set_output_delay {*}$frame -max 450 [get_ports nbr*_ready]
set_output_delay {*}$frame -min 0 [get_ports nbr*_ready]

# Tuples, south
set_output_delay {*}$frame -max 500 [get_ports {tup*_valid* tup*_index* tup*_value* tup*_row* tup*_last* tup*_miss*}]
set_output_delay {*}$frame -min 0 [get_ports {tup*_valid* tup*_index* tup*_value* tup*_row* tup*_last* tup*_miss*}]
set_input_delay {*}$frame -max 500 [get_ports tup*_ready]
set_input_delay {*}$frame -min 0 [get_ports tup*_ready]

# Descriptors and fill, north
set_input_delay {*}$frame -max 550 [get_ports {desc*_data* desc*_valid fill_data* fill_valid}]
set_input_delay {*}$frame -min 0 [get_ports {desc*_data* desc*_valid fill_data* fill_valid}]
set_output_delay {*}$frame -max 550 [get_ports {desc*_ready fill_ready}]
set_output_delay {*}$frame -min 0 [get_ports {desc*_ready fill_ready}]

# Configuration ring, west
set_input_delay {*}$frame -max 4000 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$frame -min 0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$frame -max 4000 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$frame -min 0 [get_ports {ring_out_data* ring_out_valid}]

# Scan ports, west
set_input_delay {*}$frame -max 4000 [get_ports scan_in*]
set_input_delay {*}$frame -min 0 [get_ports scan_in*]
set_output_delay {*}$frame -max 4000 [get_ports scan_out*]
set_output_delay {*}$frame -min 0 [get_ports scan_out*]

# Asynchronous inputs
# rst_n is asserted asynchronously and released through a two-flop synchronizer, so it is bounded to one core period without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The reset synchronizer absorbs any arrival of rst_n against capture_clk, so removal is not checked.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is released through a two-flop synchronizer, so it only needs the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring reset synchronizer absorbs any arrival of ring_rst_n, so removal is not checked.
set_false_path -hold -from [get_ports ring_rst_n]
# scan_en enters a two-flop synchronizer on test_clk and is taken only at a frame boundary, so it gets a bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
# The scan enable synchronizer takes either value of scan_en at any edge, so hold is not checked.
set_false_path -hold -from [get_ports scan_en]
