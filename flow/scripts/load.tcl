# Design loading shared by every OpenROAD stage

source $::env(BUILD_DIR)/1_synth.kit.tcl
source $::env(PLATFORM_TCL)

proc load_design { file } {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }

  if { [file extension $file] == ".v" } {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    read_verilog $file
    link_design $::env(DESIGN_NAME)
  } else {
    read_db $file
    set_layers
  }

  read_sdc $::env(SDC_FILE)

  # The flow keeps the scan enable free of the SDC's case analysis, because the
  # resizer leaves a constant net alone and its fanout tree would go unbuffered.
  foreach port [env_list FLOW_FREE_PORTS] {
    unset_case_analysis [get_ports $port]
  }

  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc env_list { name } {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  return {}
}

# Routing layers are not kept in the database, so every stage sets them
# Clock nets route from CLOCK_MIN_ROUTING_LAYER (M4 unless set) up.
proc set_layers { } {
  set clock_min M4
  if { [info exists ::env(CLOCK_MIN_ROUTING_LAYER)] } {
    set clock_min $::env(CLOCK_MIN_ROUTING_LAYER)
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $clock_min-$::env(MAX_ROUTING_LAYER)
}

# Split a list sorted by position into parts whose sizes differ by at most one
proc balanced_parts { items parts } {
  set count [llength $items]
  set result {}
  set start 0
  for { set part 0 } { $part < $parts } { incr part } {
    set size [expr { $count / $parts + ($part < $count % $parts ? 1 : 0) }]
    lappend result [lrange $items $start [expr { $start + $size - 1 }]]
    incr start $size
  }
  return $result
}
