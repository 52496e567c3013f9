# kenitra_nse drivers near the slew limit on the global route's estimate
#
# Procedures for grt_balance.tcl: the pins that reach a fraction of the SS
# slew limit, timed in a session of their own, and a stronger cell of the
# same kind and flavour for their drivers.

set ::slew_scripts [file dirname [info script]]

# Drive of an ASAP7 cell name, {base flavour strength}, or {} for other names
proc drive_strength { master_name } {
  if { ![regexp {^(.+)x(\d+)(p\d+)?(f?)_ASAP7_75t_(R|L|SL)$} $master_name -> base whole part fast flavour] } {
    return {}
  }
  set strength [expr { $whole + ($part == "" ? 0 : "0.[string range $part 1 end]") }]
  list $base $flavour $strength
}

proc stronger_master { master_name } {
  set own [drive_strength $master_name]
  if { $own == {} } {
    return ""
  }
  lassign $own base flavour strength
  set best ""
  set best_strength 0
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if { [string match *xp* $name] || [string match *x1p* $name] } {
        continue
      }
      set other [drive_strength $name]
      if { $other == {} || [lindex $other 0] != $base || [lindex $other 1] != $flavour } {
        continue
      }
      set value [lindex $other 2]
      if { $value >= 2 * $strength && ($best == "" || $value < $best_strength) } {
        set best $name
        set best_strength $value
      }
    }
  }
  return $best
}

# Signal pins at or over FRACTION of the slew limit at SS, in a session of
# its own. report_check_types takes no margin, and a tighter
# set_max_transition on the design left Liberty's 320 ps in place, so the
# session reads each pin's slew: every driver, and the loads of any net whose
# driver reaches half the limit.
proc slew_timing { database sdc threshold_ps } {
  set ::clock_tree_built 1
  read_one_corner slow
  read_db $database
  set_layers
  set_top_rc
  estimate_parasitics -global_routing
  read_sdc $sdc
  sta::worst_slack_cmd max
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "SIGNAL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set pins [list $driver]
    set slew [pin_slew [pin_name $driver]]
    if { $slew >= $threshold_ps / 2.0 } {
      foreach iterm [$net getITerms] {
        if { $iterm != $driver } {
          lappend pins $iterm
        }
      }
    }
    foreach iterm $pins {
      set name [pin_name $iterm]
      set slew [pin_slew $name]
      if { $slew >= $threshold_ps } {
        puts [format "slew_pin %s %.1f" $name $slew]
        incr count
      }
    }
  }
  puts "slew_done $count"
}

proc pin_slew { name } {
  set pin [sta::find_pin $name]
  if { $pin == "NULL" } {
    return 0.0
  }
  set values {}
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if { [string is double -strict $value] } {
      lappend values $value
    }
  }
  if { [llength $values] == 0 } {
    return 0.0
  }
  tcl::mathfunc::max {*}$values
}

proc slew_pins { fraction } {
  set file [file join $::env(BUILD_DIR) grt_slew.odb]
  write_db $file
  set script [file join $::env(BUILD_DIR) grt_slew.tcl]
  set stream [open $script w]
  puts $stream "source $::env(FLOW_SCRIPTS)/load.tcl"
  puts $stream "source $::slew_scripts/back.tcl"
  puts $stream "source $::slew_scripts/slew_drivers.tcl"
  puts $stream [list slew_timing $file $::env(SDC_FILE) [expr { $fraction * $::env(GRT_SLEW_LIMIT_PS) }]]
  close $stream
  set log [file join $::env(BUILD_DIR) logs 7_2_grt_slew.log]
  if { [catch { exec openroad -exit -no_init -threads [ord::thread_count] $script > $log 2>@1 } message] } {
    error "slew timing failed ($message), see $log"
  }
  set stream [open $log]
  set output [read $stream]
  close $stream
  if { ![regexp -line {^slew_done (\d+)$} $output -> count] } {
    error "no slew figures in $log"
  }
  set lines [regexp -all -inline -line {^slew_pin (\S+) (\S+)$} $output]
  if { [llength $lines] / 3 != $count } {
    error "read [expr { [llength $lines] / 3 }] of $count slew figures from $log"
  }
  set pins {}
  foreach {line pin slew} $lines {
    dict set pins $pin $slew
  }
  file delete $file $script
  return [dict keys $pins]
}
