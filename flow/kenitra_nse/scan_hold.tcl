# kenitra_nse hold in every mode, by delay cells at the failing pins
#
# In shift one phase clock reaches a register group through its clk tree and
# its ring_clk tree, and where a chain steps from the ring node's shift
# register to the group's clk registers it missed hold by 74.8 ps at FF in
# the clean rebuild (runs/clean_signoff.rst). In capture one clock reaches
# both ends of the synchronizers between the ring and core domains, whose
# first stages missed hold by up to 52.6 ps at SS on the test-balanced tree
# (commit 6225e9e). The flow's own repair runs in func only, where these are
# scan-only or asynchronous paths. Each endpoint that misses hold in a test
# mode gets delay cells of its own at the pin: a scan input (used in shift
# alone) as many as it needs, a data pin as many as its functional setup
# slack leaves room for.
#
# The same repair runs once more on the global route's own estimate, in func
# as well, after the route that follows the repairs: the group trunks route
# through the crowded band at up to 2.4 times their length, and the banks'
# write-data pins then missed hold by 39.2 ps at FF on that estimate and by
# 44.5 ps routed, with no repair left to see it (runs/top_route_6.rst). There
# the new cells go in with the other cells locked, and the global router
# routes only their nets.

namespace eval scan_hold {
  variable directory [file dirname [info script]]
  variable changed_nets {}
  # Functional setup that a data pin gives up for each delay cell (ps at SS:
  # an HB4xp67 took 104.6 ps on a descriptor skid register's D pin in the
  # second rebuild, which then missed setup by 142.7 ps), and the setup slack
  # it keeps in any case
  variable cell_setup 110.0
  variable setup_keep 10.0
  # The buffer for pins with less setup slack than a delay cell takes, and
  # the setup that it costs at SS (ps)
  variable small_cell BUFx2_ASAP7_75t_R
  variable small_setup 30.0
  # A macro pin further than this from every row (um) takes cells only for
  # a hold miss, not for the margin
  variable far_um 10.0
  variable row_boxes {}
}

# Distance in um from a pin on a macro to the nearest placement row, 0 for a
# standard cell's pin. The lanes' south-edge pins have no row beside them: a
# cell there went to the nearest free site, 36 um from both the port and lane
# 0's nbr_data[36] pin, and drove the long wire back (205 ps at SS, the worst
# setup path of runs/top_route_8.rst), for a pin at +12.8 ps of hold that
# only the 15 ps margin had asked for.
proc scan_hold::row_distance { sta_pin } {
  set iterm [sta::sta_to_db_pin $sta_pin]
  if { $iterm == "NULL" || ![[[$iterm getInst] getMaster] isBlock] } {
    return 0.0
  }
  set block [ord::get_db_block]
  if { $scan_hold::row_boxes == {} } {
    foreach row [$block getRows] {
      set box [$row getBBox]
      lappend scan_hold::row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lassign [box_center [$iterm getBBox]] x y
  set best ""
  foreach box $scan_hold::row_boxes {
    lassign $box x0 y0 x1 y1
    set distance [expr { max(0, max($x0 - $x, $x - $x1)) + max(0, max($y0 - $y, $y - $y1)) }]
    if { $best == "" || $distance < $best } {
      set best $distance
    }
  }
  return [expr { $best / double([$block getDbUnitsPerMicron]) }]
}

# Extra margin at SRAM pins
# With HOLD_SRAM_EXTRA_PS set, an endpoint on an SRAM pin counts as failing
# below the margin plus that much, and its slack is reported less that much,
# so that it gets the cells of the larger margin. On the route of
# runs/top_route_7.rst the balance stage left no endpoint under 15 ps at FF on
# the global route's estimate, and the banks' write-data pins then missed hold
# by 20.9 ps in func and 26.5 ps in capture at FF once routed, since the
# banks' clock came later there than in the estimate.
proc scan_hold::sram_extra { } {
  if { [info exists ::env(HOLD_SRAM_EXTRA_PS)] && $::env(HOLD_SRAM_EXTRA_PS) != "" } {
    return $::env(HOLD_SRAM_EXTRA_PS)
  }
  return 0.0
}

proc scan_hold::is_sram_pin { pin } {
  if { [$pin is_top_level_port] } {
    return 0
  }
  return [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
}

# Extra margin at scan hops out of the lanes
# A lane's view gives each output pin one clock-to-output arc, so it cannot
# hold the place of each chain-end register in the lane's own tree. On
# runs/top_route_10.rst lane 0's hop into u_desc_slice0.u_skid.spare_data[32]/SI
# read -11.5 ps at FF in func through the view with its early derate, and
# -50.7 ps in flat timing. With HOLD_LANE_HOP_EXTRA_PS set, an SI pin whose
# path starts at a lane counts as failing below the margin plus that much. An
# SI input has over 200 ps of setup slack at SS, so these cells cost no
# functional path.
proc scan_hold::lane_hop_extra { } {
  if { [info exists ::env(HOLD_LANE_HOP_EXTRA_PS)] && $::env(HOLD_LANE_HOP_EXTRA_PS) != "" } {
    return $::env(HOLD_LANE_HOP_EXTRA_PS)
  }
  return 0.0
}

proc scan_hold::is_lane_hop { path_end } {
  set pin [$path_end pin]
  if { [$pin is_top_level_port] || [get_property $pin lib_pin_name] != "SI" } {
    return 0
  }
  set start [get_property $path_end startpoint]
  if { [$start is_top_level_port] } {
    return 0
  }
  return [expr { [get_property [get_cells -of_objects $start] ref_name] == "nse_lane" }]
}

# Endpoints under the margin at one corner in one mode, from a session of its own
proc scan_hold_timing { database corner sdc margin_ps parasitics } {
  set ::clock_tree_built 1
  read_one_corner $corner
  read_db $database
  set_layers
  set_top_rc
  # Parasitics ahead of the constraints, which choose their port references
  # on them (load_top in back.tcl)
  if { [string match spef:* $parasitics] } {
    read_spef [string range $parasitics 5 end]
  } else {
    estimate_parasitics -$parasitics
  }
  read_sdc $sdc
  set extra [scan_hold::sram_extra]
  set hop_extra [scan_hold::lane_hop_extra]
  set count 0
  # -slack_max is in the Liberty's time unit, ps here, while a path end's
  # slack reads in seconds. Until this was read, the limit was given in
  # seconds, so that only endpoints at or under 0 ps came back and no margin
  # was kept: on the balance stage's database of runs/top_route_7.rst, after
  # its last round had found no endpoint, 155, 239 and 393 endpoints stood
  # under 15 ps at FF in func, shift and capture.
  foreach path_end [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 \
                      -slack_max [expr { $margin_ps + max($extra, $hop_extra) }]] {
    set pin [$path_end pin]
    if { [$pin is_top_level_port] } {
      set lib_pin port
    } else {
      set lib_pin [get_property $pin lib_pin_name]
    }
    set slack [expr { [$path_end slack] * 1e12 }]
    if { $extra > 0 && [scan_hold::is_sram_pin $pin] } {
      set slack [expr { $slack - $extra }]
    } elseif { $hop_extra > 0 && [scan_hold::is_lane_hop $path_end] } {
      set slack [expr { $slack - $hop_extra }]
    }
    if { $slack >= $margin_ps } {
      continue
    }
    puts [format "scan_hold %s %s %s %.1f" $corner [get_full_name $pin] $lib_pin $slack]
    incr count
  }
  puts "scan_hold_done $corner $count"
}

# Failing endpoints of every check, {pin {lib_pin slack}} with the worst slack
# of the checks. Each check is SDC:CORNER; the checks run side by side.
proc scan_hold::measure { checks margin_ps parasitics tag } {
  variable directory
  set file [file join $::env(BUILD_DIR) ${tag}.odb]
  write_db $file
  set threads [expr { max(1, [ord::thread_count] / [llength $checks]) }]
  set jobs {}
  set index 0
  foreach check $checks {
    lassign [split $check :] sdc corner
    set script [file join $::env(BUILD_DIR) ${tag}_$index.tcl]
    set stream [open $script w]
    puts $stream "source $::env(FLOW_SCRIPTS)/load.tcl"
    puts $stream "source $directory/back.tcl"
    puts $stream "source $directory/scan_hold.tcl"
    puts $stream [list scan_hold_timing $file $corner $sdc $margin_ps $parasitics]
    close $stream
    set log [file join $::env(BUILD_DIR) logs ${tag}_[file rootname [file tail $sdc]]_$corner.log]
    set status [file join $::env(BUILD_DIR) ${tag}_$index.status]
    file delete $status
    exec sh -c "openroad -exit -no_init -threads $threads $script > $log 2>&1; echo \$? > $status" &
    lappend jobs [list $check $script $log $status]
    incr index
  }
  set found [dict create]
  foreach job $jobs {
    lassign $job check script log status
    while { ![file exists $status] || [file size $status] == 0 } {
      after 2000
    }
    set stream [open $status]
    set code [string trim [read $stream]]
    close $stream
    if { $code != 0 } {
      error "test-mode hold timing $check failed (exit $code), see $log"
    }
    set stream [open $log]
    set output [read $stream]
    close $stream
    lassign [split $check :] sdc corner
    if { ![regexp -line "^scan_hold_done $corner (\\d+)\$" $output -> count] } {
      error "no test-mode hold figures in $log"
    }
    set lines [regexp -all -inline -line "^scan_hold $corner (\\S+) (\\S+) (\\S+)\$" $output]
    if { [llength $lines] / 4 != $count } {
      error "read [expr { [llength $lines] / 4 }] of $count test-mode hold figures from $log"
    }
    foreach {line pin lib_pin slack} $lines {
      if { ![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 1] } {
        dict set found $pin [list $lib_pin $slack $check]
      }
    }
    file delete $script $status
  }
  file delete $file
  return $found
}

# Delay cells at each failing endpoint, a round at a time, until none is
# left under the margin in any check or ROUNDS rounds have run. The parent
# session holds the functional constraints, which give each data pin's setup
# slack. New cells are named PREFIX_N. PARASITICS is placement,
# global_routing or spef:FILE. On the global route the other cells stay
# locked, and each round's cells are legalized and their nets routed by an
# incremental global route. With a SPEF (the routed database) the other cells
# stay locked too, one round is meant, and the caller routes the new nets;
# scan_hold::changed_nets then holds the nets that lost a pin.
proc repair_test_hold { checks margin_ps rounds report {parasitics placement} {prefix scan_hold} } {
  set block [ord::get_db_block]
  set cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0]
  set small [lindex [get_lib_cells */$scan_hold::small_cell] 0]
  unset_dont_use $cell
  set tag [file rootname [file tail $report]]
  set added 0
  set locked {}
  if { $parasitics != "placement" } {
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    # insert_buffer legalizes each new cell on the detailed placer's grid,
    # which a session that has not placed yet lacks (signal 8 in
    # dpl::Opendp::pointOffMacro)
    detailed_placement
  }
  set stream [open $report w]
  puts $stream "kenitra_nse hold: [join $checks {, }] ([string map {_ { }} $parasitics] estimate)"
  for { set round 1 } { $round <= $rounds } { incr round } {
    set failing [scan_hold::measure $checks $margin_ps $parasitics $tag]
    set worst 0.0
    dict for {pin entry} $failing {
      set worst [expr { min($worst, [lindex $entry 1]) }]
    }
    puts $stream [format "round %d: %d endpoints under %.0f ps, worst %.1f ps" \
      $round [dict size $failing] $margin_ps $worst]
    if { [dict size $failing] == 0 || $round == $rounds } {
      dict for {pin entry} $failing {
        puts $stream "  left: $pin [lindex $entry 1] ps ([lindex $entry 2])"
      }
      break
    }
    if { $parasitics == "global_routing" } {
      global_route -start_incremental
    }
    dict for {pin entry} $failing {
      lassign $entry lib_pin slack check
      lassign [split $check :] sdc corner
      if { $lib_pin == "port" } {
        # An output port takes its cells ahead of its port buffer.
        set sta_pin [scan_hold::port_buffer_input $pin]
        if { $sta_pin == "NULL" } {
          puts $stream "  skipped: output port $pin $slack ps in $check, no port buffer"
          continue
        }
      } else {
        set sta_pin [sta::find_pin $pin]
      }
      if { $sta_pin == "NULL" } {
        error "no pin $pin"
      }
      if { $slack >= 0.0 } {
        set far [scan_hold::row_distance $sta_pin]
        if { $far > $scan_hold::far_um } {
          puts $stream [format "  skipped: %s %.1f ps in %s, %.1f um from the nearest row" $pin $slack $check $far]
          continue
        }
      }
      set count [expr { max(1, int(ceil(($margin_ps - $slack) / [scan_hold::cell_hold $corner]))) }]
      set count [expr { min($count, 4) }]
      set pin_cell $cell
      # A data pin takes only the cells that its functional setup slack
      # leaves room for, and a buffer where that is less than a delay cell
      if { $lib_pin != "SI" } {
        set setup [get_property $sta_pin slack_max]
        if { $setup != "INF" } {
          set room [expr { int(floor(($setup - $scan_hold::setup_keep) / $scan_hold::cell_setup)) }]
          if { $room < 1 } {
            set room [expr { int(floor(($setup - $scan_hold::setup_keep) / $scan_hold::small_setup)) }]
            if { $room < 1 } {
              puts $stream [format "  skipped: %s %.1f ps in %s, functional setup slack %.1f ps" $pin $slack $check $setup]
              continue
            }
            set pin_cell $small
            set count [expr { max(1, int(ceil(($margin_ps - $slack) / [scan_hold::small_hold $corner]))) }]
          }
          set count [expr { min($count, $room) }]
        }
      }
      for { set i 0 } { $i < $count } { incr i } {
        if { $parasitics == "placement" } {
          insert_buffer -buffer_cell $pin_cell -net [$sta_pin net] -load_pins [list $sta_pin] \
            -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
        } else {
          scan_hold::insert_cell $sta_pin [get_name $pin_cell] ${prefix}_$added ${prefix}_net_$added
        }
        incr added
      }
      puts $stream "  $pin $slack ps in $check: $count [get_name $pin_cell]"
    }
    if { $parasitics != "placement" } {
      global_connect
    }
    detailed_placement
    if { $parasitics == "global_routing" } {
      global_route -end_incremental -congestion_report_file [file rootname $report]_congestion.rpt
    }
    if { ![string match spef:* $parasitics] } {
      estimate_parasitics -$parasitics
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_dont_use $::env(DONT_USE_CELLS)
  puts $stream "delay cells added: $added"
  close $stream
  puts [exec cat $report]
  puts "Hold by delay cells ($tag): $added cells"
}

# Hold that one delay cell adds at a corner, for the count of an insertion:
# an HB4xp67 took 42.5 and 53.4 ps at FF on bank write-data paths of the
# routed top, and 104.6 ps at SS
proc scan_hold::cell_hold { corner } {
  return [dict get {slow 90.0 fast 35.0} $corner]
}

# and that a BUFx2 adds (about a fifth of the delay cell)
proc scan_hold::small_hold { corner } {
  return [dict get {slow 18.0 fast 7.0} $corner]
}

# The input pin of the buffer that drives an output port, or NULL
proc scan_hold::port_buffer_input { port_name } {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if { $bterm == "NULL" } {
    return NULL
  }
  set driver [[$bterm getNet] getFirstOutput]
  if { $driver == "NULL" } {
    return NULL
  }
  set inst [$driver getInst]
  if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
    return NULL
  }
  return [sta::find_pin "[$inst getName]/A"]
}

# A cell of MASTER ahead of one load pin, beside the pin's instance, for the
# detailed placer to legalize. On the global route it is made in the
# database: once an incremental global route had ended in a session, the
# resizer's insert_buffer stopped with EST-0104 (inconsistent parasitics
# state).
proc scan_hold::insert_cell { sta_pin master_name name net_name } {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $sta_pin]
  if { $iterm == "NULL" } {
    error "no database pin for [get_full_name $sta_pin]"
  }
  set input [$iterm getNet]
  set master [[ord::get_db] findMaster $master_name]
  # A cell goes beside its pin. At a lane or an SRAM that is the pin's own
  # shape: at the macro's centre, as it went before, the legalizer put it at the
  # nearest free site, 36 um from both the port and lane 0's nbr_data[36] pin
  # in runs/top_route_8.rst, where the cell then drove the long wire (205 ps at
  # SS, the worst setup path).
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lassign [box_center [$iterm getBBox]] x y
  } else {
    lassign [box_center [[$iterm getInst] getBBox]] x y
  }
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block $net_name]
  lappend ::scan_hold::changed_nets [$input getName]
  $iterm disconnect
  $iterm connect $output
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
}
