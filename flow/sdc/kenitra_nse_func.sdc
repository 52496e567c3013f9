# Kenitra-NSE top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name test_clk -period 2500 [get_ports test_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test control
# test_mode is a static strap, low in function, so every clock mux selects clk or ring_clk.
set_case_analysis 0 [get_ports test_mode]

# Registered scan enable of the test controller
foreach register [all_registers -cells] {
  if {[regexp {u_test_ctrl[./]scan_enable(_q)?\M} [get_full_name $register]]} {
    set scan_enable_pin [get_pins -of_objects $register -filter "direction == output"]
  }
}
set scan_enable_off [expr {[get_property $scan_enable_pin lib_pin_name] eq "QN" ? 1 : 0}]
# test_mode low holds the scan enable register in its asynchronous clear, so scan muxes and gate test
# enables stay off. The case analysis on test_mode does not pass through a register, so its output is set here.
set_case_analysis $scan_enable_off $scan_enable_pin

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

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Neighbor streams, south
set_input_delay {*}$core -max 450 [get_ports {nbr*_data* nbr*_valid}]
set_input_delay {*}$core -min 0 [get_ports {nbr*_data* nbr*_valid}]
set_output_delay {*}$core -max 450 [get_ports nbr*_ready]
set_output_delay {*}$core -min 0 [get_ports nbr*_ready]

# Tuples, south
set_output_delay {*}$core -max 500 [get_ports {tup*_valid* tup*_index* tup*_value* tup*_row* tup*_last* tup*_miss*}]
set_output_delay {*}$core -min 0 [get_ports {tup*_valid* tup*_index* tup*_value* tup*_row* tup*_last* tup*_miss*}]
set_input_delay {*}$core -max 500 [get_ports tup*_ready]
set_input_delay {*}$core -min 0 [get_ports tup*_ready]

# Descriptors and fill, north
set_input_delay {*}$core -max 550 [get_ports {desc*_data* desc*_valid fill_data* fill_valid}]
set_input_delay {*}$core -min 0 [get_ports {desc*_data* desc*_valid fill_data* fill_valid}]
set_output_delay {*}$core -max 550 [get_ports {desc*_ready fill_ready}]
set_output_delay {*}$core -min 0 [get_ports {desc*_ready fill_ready}]

# Configuration ring, west
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data* ring_out_valid}]

# Scan ports, west
# In function the chain ends carry functional flops that the tile never samples, and no requirement gives them a
# budget. They keep 100 ps outside, the least that sign-off's sdc check takes, so that every path stays timed and the
# port keeps its hold check without the stream budgets bounding the placement of the last flop of a chain.
set_input_delay {*}$core -max 100 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Asynchronous inputs
# rst_n is asserted asynchronously and released through a two-flop synchronizer, so it is bounded to one core period without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The reset synchronizer absorbs any arrival of rst_n against clk, so removal is not checked.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is released through a two-flop synchronizer on ring_clk, so it only needs the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring reset synchronizer absorbs any arrival of ring_rst_n, so removal is not checked.
set_false_path -hold -from [get_ports ring_rst_n]

# Core and ring crossings
# Every core-to-ring signal is a synchronizer input or a word held under a synchronized handshake, so one core period bounds its delay and skew.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The ring-to-core write word is held from request to acknowledge and its control is synchronized, so it gets the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between the asynchronous core and ring clocks has no meaning, because the synchronizers take either value.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold from ring to core is cut for the same reason, the synchronized handshake decides which edge takes the word.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
