# Procedures of the ECO stages on the routed top (eco_close.tcl, eco_hold.tcl)

# Extraction of a routed top database in a session of its own: extraction
# changes the database that it reads, and a DEF written after it lost router
# patches (eco_vt.tcl). Writes the SPEF FILE of DATABASE, with the session's
# output in LOG.
proc extract_session { database file log } {
  set script [file rootname $file]_extract.tcl
  set stream [open $script w]
  puts $stream "source $::env(FLOW_SCRIPTS)/load.tcl"
  puts $stream [list read_db $database]
  puts $stream {define_process_corner -ext_model_index 0 X}
  puts $stream {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules}
  puts $stream [list write_spef $file]
  close $stream
  file delete $file
  if { [catch { exec openroad -exit -no_init -threads [ord::thread_count] $script > $log 2>@1 } message] } {
    error "extraction failed ($message), see $log"
  }
  if { ![file exists $file] } {
    error "extraction wrote no $file, see $log"
  }
  file delete $script
}

# Destroys the wires of the nets NAMES (the nets that lost or gained a pin in
# an ECO), so that the incremental global route gives them guides; returns how
# many had wires
proc destroy_net_wires { names } {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "no net $name"
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}
