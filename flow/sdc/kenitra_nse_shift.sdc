# Kenitra-NSE top, shift mode (ps, fF)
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

# Phase g passes test_clk edge 4f + 1 + g of each frame f, so each phase clock is one test period later than the one before.
foreach phase {0 1 2 3} gate $phase_gates {
  create_generated_clock -name shift_ph$phase -source [get_ports test_clk] -edges [list [expr {2 * $phase + 1}] [expr {2 * $phase + 2}] [expr {2 * $phase + 9}]] $gate
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test control
# test_mode is a static strap, high in test, so every clock mux selects its phase gate.
set_case_analysis 1 [get_ports test_mode]

# Registered scan enable of the test controller
foreach register [all_registers -cells] {
  if {[regexp {u_test_ctrl[./]scan_enable(_q)?\M} [get_full_name $register]]} {
    set scan_enable_pin [get_pins -of_objects $register -filter "direction == output"]
  }
}
set scan_enable_on [expr {[get_property $scan_enable_pin lib_pin_name] eq "QN" ? 0 : 1}]
# The registered scan enable stays high through every shift frame, so each scan mux selects its scan input.
set_case_analysis $scan_enable_on $scan_enable_pin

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

# Neighbor streams, tuples and descriptors, each lane K on phase 3 - K
foreach lane {0 1 2 3} {
  set lane_phase [at_mean_arrival shift_ph[expr {3 - $lane}]]
  set_input_delay {*}$lane_phase -max 450 [get_ports "nbr${lane}_data* nbr${lane}_valid"]
  set_input_delay {*}$lane_phase -min 0 [get_ports "nbr${lane}_data* nbr${lane}_valid"]
  set_output_delay {*}$lane_phase -max 450 [get_ports nbr${lane}_ready]
  set_output_delay {*}$lane_phase -min 0 [get_ports nbr${lane}_ready]

  set_output_delay {*}$lane_phase -max 500 [get_ports "tup${lane}_valid* tup${lane}_index* tup${lane}_value* tup${lane}_row* tup${lane}_last* tup${lane}_miss*"]
  set_output_delay {*}$lane_phase -min 0 [get_ports "tup${lane}_valid* tup${lane}_index* tup${lane}_value* tup${lane}_row* tup${lane}_last* tup${lane}_miss*"]
  set_input_delay {*}$lane_phase -max 500 [get_ports tup${lane}_ready]
  set_input_delay {*}$lane_phase -min 0 [get_ports tup${lane}_ready]

  set_input_delay {*}$lane_phase -max 550 [get_ports "desc${lane}_data* desc${lane}_valid"]
  set_input_delay {*}$lane_phase -min 0 [get_ports "desc${lane}_data* desc${lane}_valid"]
  set_output_delay {*}$lane_phase -max 550 [get_ports desc${lane}_ready]
  set_output_delay {*}$lane_phase -min 0 [get_ports desc${lane}_ready]
}

set first_phase [at_mean_arrival shift_ph0]
set last_phase [at_mean_arrival shift_ph3]

# Fill, north, with its control on phase 0
set_input_delay {*}$first_phase -max 550 [get_ports {fill_data* fill_valid}]
set_input_delay {*}$first_phase -min 0 [get_ports {fill_data* fill_valid}]
set_output_delay {*}$first_phase -max 550 [get_ports fill_ready]
set_output_delay {*}$first_phase -min 0 [get_ports fill_ready]

# Configuration ring, west, top node on phase 0
set_input_delay {*}$first_phase -max 4000 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$first_phase -min 0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$first_phase -max 4000 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$first_phase -min 0 [get_ports {ring_out_data* ring_out_valid}]

# Scan chains enter lane 0 on phase 3 and leave on phase 0
set_input_delay {*}$last_phase -max 4000 [get_ports scan_in*]
set_input_delay {*}$last_phase -min 0 [get_ports scan_in*]
set_output_delay {*}$first_phase -max 4000 [get_ports scan_out*]
set_output_delay {*}$first_phase -min 0 [get_ports scan_out*]

# Asynchronous inputs
# rst_n is asserted asynchronously and released through a two-flop synchronizer, so it is bounded to one core period without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The reset synchronizer absorbs any arrival of rst_n against its phase clock, so removal is not checked.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is released through a two-flop synchronizer, so it only needs the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring reset synchronizer absorbs any arrival of ring_rst_n, so removal is not checked.
set_false_path -hold -from [get_ports ring_rst_n]
# scan_en enters a two-flop synchronizer on test_clk and is taken only at a frame boundary, so it gets a bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
# The scan enable synchronizer takes either value of scan_en at any edge, so hold is not checked.
set_false_path -hold -from [get_ports scan_en]
