# kenitra_nse closure ECO on the routed database (stage 8_3_eco_close)
#
# The rebuild that carried the test-controller and snapshot-reset fixes was
# placed anew, and its routed layout missed limits that an earlier layout had
# met or missed by less: clock-pin slew at TT on three offer registers at the
# far end of one leaf net, clk port skew at FF on fill slice 0's registers,
# hold at FF in capture (stage_word from the window entries) and on the fill
# slices' port paths, and slew on long nets of the band. This stage mends them
# on the routed database ECO_INPUT (after the supply ECO), keeping every other
# wire:
#
# 1. Port skew: the leaf drivers of clk port registers that arrive at FF more
#    than ECO_PORT_SKEW_PS after the port reference move to the super-low Vt
#    flavour of their size (same layout, no wire changes).
# 2. Clock-pin slew: the register clock pins over ECO_CLOCK_SLEW_PS at SS (the
#    limit is 60 ps at TT, which read 0.92 of SS on those pins) move to a clock
#    buffer of their own at their centre, fed from their leaf net.
# 3. Slew: each net with an input pin over ECO_SLEW_PS at SS gets a repeater
#    halfway between its driver and its far loads (those beyond half the
#    driver's longest reach), which then drives them. Lane pins, which have
#    no transition limit, are not judged and stay on the net.
# 4. Hold: each path under ECO_HOLD_MARGIN ps in func, shift or capture at SS
#    or FF (up to ECO_HOLD_PATHS distinct paths an endpoint, since a register
#    behind a wide mux misses on several branches) gets delay cells at the pin
#    nearest the endpoint whose functional setup slack at SS pays for them
#    (where no pin has the setup for the whole need, the BUFx2 of regular and
#    super-low Vt that give the most hold for the setup of the pin with most
#    room, eco_close::partial_fill). A
#    stage_word pin has no setup to give (0 ps at SS), while the window entry's
#    own branch of the offer mux has, so the cells go there.
# 5. Gaps: the nets that ECO_REROUTE_NETS names (with commas) lose their
#    wires and are routed again.
#
# Every other cell stays locked; the new cells are legalized, the nets that
# lost a pin lose their wires and the incremental global route makes guides
# for them. The detailed route then routes those nets and the new ones alone,
# with every other signal net held as fixed metal (held_nets.py), in rounds
# (below, at the route).
#
# Each timing question is asked in a session of one corner and one mode, on
# this stage's own extraction, as sign-off asks it.

source $::env(FLOW_SCRIPTS)/load.tcl
source [file dirname [info script]]/back.tcl
source [file dirname [info script]]/scan_hold.tcl
source [file dirname [info script]]/eco_common.tcl

namespace eval eco_close {
  variable script [info script]
  variable changed {}
  variable added 0
}

# Child sessions

# Questions side by side, each in a session of one corner with its SDC on
# DATABASE and the SPEF. Each item is {tag corner sdc body}, where body calls
# procs below; returns a dict from tag to the lines that its session printed
# after "eco_close ".
proc eco_close::ask_all { database spef items } {
  variable script
  set sessions {}
  foreach item $items {
    lassign $item tag corner sdc body
    set file [file join $::env(BUILD_DIR) eco_close_$tag.tcl]
    set stream [open $file w]
    puts $stream "set ::eco_close_child 1"
    puts $stream "source $::env(FLOW_SCRIPTS)/load.tcl"
    puts $stream [list source $script]
    puts $stream "set ::clock_tree_built 1"
    puts $stream [list read_one_corner $corner]
    puts $stream [list read_db $database]
    puts $stream "set_layers"
    puts $stream "set_top_rc"
    puts $stream [list read_spef $spef]
    puts $stream [list read_sdc $sdc]
    puts $stream $body
    puts $stream "puts eco_close_done"
    close $stream
    set log [file join $::env(BUILD_DIR) logs 8_3_eco_close_$tag.log]
    # A pipe of its own, through a shell that writes the log; closing it
    # waits for the session and raises its exit status as an error
    set pipe [open [list | sh -c "openroad -exit -no_init -threads $::env(ECO_ASK_THREADS) $file > $log 2>&1"] r]
    lappend sessions [list $tag $file $log $pipe]
  }
  set answers [dict create]
  foreach session $sessions {
    lassign $session tag file log pipe
    if { [catch { close $pipe } message] } {
      error "eco_close $tag failed ($message), see $log"
    }
    set stream [open $log]
    set output [read $stream]
    close $stream
    if { ![regexp -line {^eco_close_done$} $output] } {
      error "eco_close $tag did not finish, see $log"
    }
    set lines {}
    foreach line [split $output "\n"] {
      if { [string match "eco_close *" $line] } {
        lappend lines [string range $line 10 end]
      }
    }
    dict set answers $tag $lines
    file delete $file
  }
  return $answers
}

# Questions, asked in the child sessions

# Latency of a register clock pin at the loaded corner, in ps
proc eco_close::latency { pin } {
  set found [pin_latency [get_full_name $pin]]
  if { [dict size $found] != 1 } {
    error "[get_full_name $pin]: latency at [dict size $found] corners"
  }
  return [lindex [dict values $found] 0]
}

# clk port registers later than the port reference by more than LIMIT ps:
# "late PIN PS DRIVER"
proc eco_close::late_port_registers { limit } {
  set names [array names ::clock_arrival::chosen clk,*]
  if { [llength $names] != 1 } {
    error "no single clk port reference ([llength $names])"
  }
  set reference $::clock_arrival::chosen([lindex $names 0])
  set mean [eco_close::latency $reference]
  puts "eco_close reference [get_full_name $reference] $mean"
  set inputs {}
  foreach port [all_inputs] {
    if { [llength [get_clocks -quiet [get_full_name $port]]] == 0 } {
      lappend inputs $port
    }
  }
  # Registers that paths from the data inputs end at, and that paths to the
  # outputs start from
  set clock_pins {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    set pin [$path_end pin]
    if { ![$pin is_top_level_port] } {
      set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
      if { $clock_pin != "" } {
        lappend clock_pins $clock_pin
      }
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    # The path's pins run from its end back to its start
    set pin [lindex [[$path_end path] pins] end]
    if { ![$pin is_top_level_port] && [get_property $pin lib_pin_name] == "CLK" } {
      lappend clock_pins $pin
    }
  }
  set count 0
  foreach pin [lsort -unique $clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if { [lsearch -exact $clocks clk] < 0 } {
      continue
    }
    incr count
    set late [expr { [eco_close::latency $pin] - $mean }]
    if { $late > $limit } {
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      puts [format "eco_close late %s %.1f %s" [get_full_name $pin] $late [[$driver getInst] getName]]
    }
  }
  puts "eco_close port_registers $count"
}

# Register clock pins with a slew over LIMIT ps: "slow PIN PS NET"
proc eco_close::slow_clock_pins { limit } {
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew != "" && $slew > $limit } {
      puts [format "eco_close slow %s %.1f %s" [get_full_name $pin] $slew \
        [[[sta::sta_to_db_pin $pin] getNet] getName]]
    }
  }
}

# Nets with an input pin over LIMIT ps of slew, clock nets aside: "net NET PS"
# A lane's pins have no transition limit in its view, so sign-off does not
# judge them and neither does this stage: a net over the limit only at lane
# pins (the win_base broadcast nets) is left alone.
proc eco_close::slow_nets { limit } {
  set worst [dict create]
  foreach inst [get_cells *] {
    if { [get_property $inst ref_name] == "nse_lane" } {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if { $slew == "" || $slew <= $limit } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      set name [$net getName]
      if { ![dict exists $worst $name] || $slew > [dict get $worst $name] } {
        dict set worst $name $slew
      }
    }
  }
  dict for {name slew} $worst {
    puts [format "eco_close net %s %.1f" $name $slew]
  }
}

# Endpoints under MARGIN ps of hold, each with its worst path's cell input
# pins from the endpoint back: "hold CHECK PIN PS PINS..."
proc eco_close::hold_paths { check margin paths } {
  foreach path_end [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count $paths \
                      -unique_paths_to_endpoint -slack_max $margin] {
    set pin [$path_end pin]
    if { [$pin is_top_level_port] } {
      continue
    }
    set slack [expr { [$path_end slack] * 1e12 }]
    if { $slack >= $margin } {
      continue
    }
    # The path's pins run from its end back to its start
    set pins {}
    foreach path_pin [[$path_end path] pins] {
      if { [$path_pin is_top_level_port] || [get_property $path_pin direction] != "input" } {
        continue
      }
      if { [get_property $path_pin lib_pin_name] == "CLK" } {
        continue
      }
      lappend pins [get_full_name $path_pin]
    }
    puts [format "eco_close hold %s %s %.1f %s" $check [get_full_name $pin] $slack [join $pins " "]]
  }
}

if { [info exists ::eco_close_child] } {
  return
}

# The stage

set reports $::env(BUILD_DIR)/reports
set input $::env(ECO_INPUT)
set spef $::env(BUILD_DIR)/8_3_eco_close.spef
set report $reports/8_3_eco_close.rpt
set func_sdc $::env(SDC_FILE)
set shift_sdc $::env(SHIFT_SDC)
set capture_sdc [string map {_func.sdc _capture.sdc} $::env(SDC_FILE)]
file delete $report

proc eco_close::note { line } {
  append_line $::report $line
  puts $line
}

# A new cell of MASTER at X Y (dbu) that takes LOADS (dbITerms of one net)
# from that net; returns the new cell
proc eco_close::split_net { master_name loads x y kind } {
  variable changed
  variable added
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    error "no master $master_name"
  }
  set net [[lindex $loads 0] getNet]
  set name eco_${kind}_$added
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$net getSigType]
  lappend changed [$net getName]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  incr added
  return $cell
}

# Buffers for a path whose pins have less setup than its whole hold need:
# at most 4 BUFx2 of the regular and super-low Vt flavours whose setup at SS
# (scan_hold::small_setup for the regular one, FILL_SL_SETUP for the other)
# fits in ROOM ps: the fewest that give NEED ps of hold at CORNER, or where
# none do, those that give the most.
# The super-low Vt buffer gives 0.66 of the regular one's delay at SS and
# 0.75 at FF (the kit's tables at 10 ps of slew and 1.44 fF: 17.3 against
# 26.3 ps at SS, 10.8 against 14.4 ps at FF), so where room is left after
# the regular ones it may fit one or two more. Returns {MASTERS HOLD_PS}.
namespace eval eco_close {
  variable fill_sl_cell BUFx2_ASAP7_75t_SL
  variable fill_sl_setup 20.0
}
proc eco_close::partial_fill { room corner need } {
  variable fill_sl_cell
  variable fill_sl_setup
  set regular_hold [scan_hold::small_hold $corner]
  set sl_hold [expr { $regular_hold * ($corner == "fast" ? 0.75 : 0.66) }]
  set best {}
  set best_hold 0.0
  set best_meets 0
  for { set regular 0 } { $regular <= 4 } { incr regular } {
    for { set fast 0 } { $regular + $fast <= 4 } { incr fast } {
      set cells [expr { $regular + $fast }]
      if { $cells == 0 || $regular * $scan_hold::small_setup + $fast * $fill_sl_setup > $room } {
        continue
      }
      set hold [expr { $regular * $regular_hold + $fast * $sl_hold }]
      set meets [expr { $hold >= $need }]
      # Among fills that meet the need the fewest cells (then the most hold),
      # else the most hold
      if { $best == {}
           || ($meets && !$best_meets)
           || ($meets && ($cells < [llength $best] || ($cells == [llength $best] && $hold > $best_hold)))
           || (!$meets && !$best_meets && $hold > $best_hold) } {
        set best [concat [lrepeat $regular $scan_hold::small_cell] [lrepeat $fast $fill_sl_cell]]
        set best_hold $hold
        set best_meets $meets
      }
    }
  }
  return [list $best $best_hold]
}

proc eco_close::centre { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [box_center [$iterm getBBox]] cx cy
    set x [expr { $x + $cx }]
    set y [expr { $y + $cy }]
  }
  list [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]
}

proc eco_close::db_pin { name } {
  set pin [sta::find_pin $name]
  if { $pin == "NULL" } {
    error "no pin $name"
  }
  return [sta::sta_to_db_pin $pin]
}

extract_session $input $spef $::env(BUILD_DIR)/logs/8_3_eco_close_extract_before.log
load_top $input 1 "foreach scene {slow fast} { read_spef -corner \$scene $spef }"
set block [ord::get_db_block]
set before [instance_names]
top_timing_summary $reports/8_3_eco_close_pre.rpt "routed, before the closure ECO"
eco_close::note "kenitra_nse closure ECO on [file tail $input]"

# The other cells stay where they are
remove_fillers
set locked [lmap inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "PLACED" } continue
  set inst
}]
foreach inst $locked { $inst setPlacementStatus LOCKED }
detailed_placement
global_route -start_incremental
set ask_db $::env(BUILD_DIR)/eco_close_ask.odb
write_db $ask_db

# 1. Port skew, 2. clock-pin slew and 3. slew, asked side by side
set answers [eco_close::ask_all $ask_db $spef [list \
  [list ports fast $func_sdc "eco_close::late_port_registers $::env(ECO_PORT_SKEW_PS)"] \
  [list clock_slew slow $func_sdc "eco_close::slow_clock_pins $::env(ECO_CLOCK_SLEW_PS)"] \
  [list slew slow $func_sdc "eco_close::slow_nets $::env(ECO_SLEW_PS)"]]]

set swapped {}
foreach line [dict get $answers ports] {
  if { [lindex $line 0] == "late" } {
    lassign $line - pin late driver
    eco_close::note "port skew: $pin [format %.1f $late] ps after the reference, leaf driver $driver"
    lappend swapped $driver
  } else {
    eco_close::note "port skew: $line"
  }
}
foreach name [lsort -unique $swapped] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.*)_ASAP7_75t_[A-Z]+$} $master -> base] } {
    error "leaf driver $name is a $master"
  }
  set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if { $faster == "NULL" } {
    error "no super-low Vt flavour of $master"
  }
  if { [$faster getName] != $master } {
    $inst swapMaster $faster
    eco_close::note "port skew: $name $master to [$faster getName]"
  }
}

set slow_pins [dict create]
foreach line [dict get $answers clock_slew] {
  lassign [split $line " "] - pin slew net
  eco_close::note "clock-pin slew: $pin [format %.1f $slew] ps at SS on $net"
  dict lappend slow_pins $net $pin
}
dict for {net pins} $slow_pins {
  set loads [lmap pin $pins { eco_close::db_pin $pin }]
  lassign [eco_close::centre $loads] x y
  set cell [eco_close::split_net $::env(ECO_CLOCK_BUFFER) $loads $x $y clock]
  eco_close::note "clock-pin slew: [$cell getName] ($::env(ECO_CLOCK_BUFFER)) drives [llength $loads] pins of $net"
}

foreach line [dict get $answers slew] {
  # Database names keep their escapes, which a list would drop
  lassign [split $line " "] - name slew
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    eco_close::note "slew: $name [format %.1f $slew] ps at SS, no cell drives it"
    continue
  }
  # Pin positions: a lane's pins lie on its edge, far from its centre. Lane
  # pins stay on the net: the repeater drives only cells whose slew sign-off
  # judges, so that its own input is not left at the end of a long net.
  lassign [box_center [$driver getBBox]] dx dy
  set reach 0
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] == "nse_lane" } {
      continue
    }
    lassign [box_center [$iterm getBBox]] lx ly
    set distance [expr { abs($lx - $dx) + abs($ly - $dy) }]
    set reach [expr { max($reach, $distance) }]
    lappend loads [list $iterm $distance]
  }
  set far [lmap load $loads { if { [lindex $load 1] * 2 < $reach } continue; lindex $load 0 }]
  lassign [eco_close::centre $far] fx fy
  set cell [eco_close::split_net $::env(ECO_REPEATER) $far \
    [expr { ($dx + $fx) / 2 }] [expr { ($dy + $fy) / 2 }] slew]
  eco_close::note [format "slew: %s %.1f ps at SS, %s drives %d of %d loads from %.1f um" \
    $name $slew [$cell getName] [llength $far] [llength $loads] [expr { $reach / 1000.0 }]]
}

# New cells legalized, the others locked
detailed_placement
write_db $ask_db

# 4. Hold in every mode at SS and FF, on the extraction (new nets unannotated)
set checks {}
foreach mode {func shift capture} sdc [list $func_sdc $shift_sdc $capture_sdc] {
  foreach corner {slow fast} {
    lappend checks [list ${mode}_$corner $corner $sdc \
      "eco_close::hold_paths ${mode}_$corner $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_PATHS)"]
  }
}
set answers [eco_close::ask_all $ask_db $spef $checks]
# Each path to an endpoint (up to ECO_HOLD_PATHS of them: an endpoint behind
# a wide mux misses on several branches), its worst need over the checks
set worst_need [dict create]
dict for {tag lines} $answers {
  set corner [lindex [split $tag _] 1]
  foreach line $lines {
    set pins [lassign [split $line " "] - check endpoint slack]
    set need [expr { $::env(ECO_HOLD_MARGIN) - $slack }]
    # Cells by the hold they add at this corner
    set cells [expr { $need / [scan_hold::cell_hold $corner] }]
    set key [list $endpoint $pins]
    if { ![dict exists $worst_need $key] || $cells > [lindex [dict get $worst_need $key] 0] } {
      dict set worst_need $key [list $cells $check $slack $pins $corner $need $endpoint]
    }
  }
}
set taken [dict create]
set hold_cells 0
foreach entry [lsort -real -decreasing -index 0 [dict values $worst_need]] {
  lassign $entry - check slack pins corner need endpoint
  set chosen {}
  # The pin with the most room for buffers, if no pin has the setup for the
  # whole need: as many as its setup slack leaves room for
  set partial {}
  foreach name $pins {
    if { [dict exists $taken $name] } {
      set chosen [list $name 0 taken]
      break
    }
    set sta_pin [sta::find_pin $name]
    if { $sta_pin == "NULL" } {
      error "no pin $name"
    }
    if { [[[[sta::sta_to_db_pin $sta_pin] getInst] getMaster] isBlock] } {
      continue
    }
    set setup [get_property $sta_pin slack_max]
    if { $setup == "INF" } {
      set setup 1e9
    }
    set big [expr { int(ceil($need / [scan_hold::cell_hold $corner])) }]
    if { $setup - $scan_hold::setup_keep >= $big * $scan_hold::cell_setup } {
      set chosen [list $name $big HB4xp67_ASAP7_75t_R $setup]
      break
    }
    set small [expr { int(ceil($need / [scan_hold::small_hold $corner])) }]
    if { $small <= 4 && $setup - $scan_hold::setup_keep >= $small * $scan_hold::small_setup } {
      set chosen [list $name $small $scan_hold::small_cell $setup]
      break
    }
    lassign [eco_close::partial_fill [expr { $setup - $scan_hold::setup_keep }] $corner $need] masters gain
    if { $gain > 0 && ($partial == {} || $gain > [lindex $partial 4]) } {
      set partial [list $name [llength $masters] $masters $setup $gain]
    }
  }
  if { $chosen == {} && $partial != {} } {
    set chosen [lrange $partial 0 3]
    eco_close::note [format "hold: %s %.1f ps in %s, no pin on its path has the setup for %.1f ps; buffers for about %.1f ps at the pin with most room" \
      $endpoint $slack $check $need [lindex $partial 4]]
  }
  if { $chosen == {} } {
    eco_close::note [format "hold: %s %.1f ps in %s, no pin on its path has the setup for %.1f ps" \
      $endpoint $slack $check $need]
    continue
  }
  lassign $chosen name count master setup
  if { $count == 0 } {
    eco_close::note [format "hold: %s %.1f ps in %s, through %s, which has its cells already" \
      $endpoint $slack $check $name]
    continue
  }
  dict set taken $name 1
  set sta_pin [sta::find_pin $name]
  # One master for all, or a list of one master a cell
  if { [llength $master] == 1 } {
    set master [lrepeat $count $master]
  }
  foreach cell_master $master {
    scan_hold::insert_cell $sta_pin $cell_master hold_eco_$hold_cells hold_eco_${hold_cells}_net
    incr hold_cells
  }
  eco_close::note [format "hold: %s %.1f ps in %s: %d cells (%s) at %s (setup %.1f ps at SS)" \
    $endpoint $slack $check $count [join [lsort -unique $master] ", "] $name $setup]
}
foreach name $scan_hold::changed_nets {
  lappend eco_close::changed $name
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of the nets that lost a pin, and of the nets that ECO_REROUTE_NETS
# names (gaps that the own deck or sign-off's routing check found on this
# route); the new nets have none
set reroute_nets [lsearch -all -inline -not [split $::env(ECO_REROUTE_NETS) ,] {}]
foreach name $reroute_nets {
  if { [$block findNet $name] == "NULL" } {
    error "ECO_REROUTE_NETS: no net $name"
  }
  lappend eco_close::changed $name
}
set destroyed [destroy_net_wires $eco_close::changed]
global_route -end_incremental -congestion_report_file $reports/8_3_eco_close_congestion.rpt
eco_close::note "cells added: [llength [new_instances $before]] ($hold_cells delay cells); wires destroyed on $destroyed nets"
if { [llength $reroute_nets] > 0 } {
  eco_close::note "rerouted as named (ECO_REROUTE_NETS): [join $reroute_nets {, }]"
}
set placed $::env(BUILD_DIR)/8_3_eco_close_placed.odb
write_db $placed
file delete $ask_db

# Detailed route of the changed and new nets alone, every other wire held
# (held_nets.py). The router rips up the wires of every window that it works
# on, so a plain detailed route on this database reroutes the whole top;
# with the other nets special it can move only these. Sessions of their own:
# pin access on the placed database (the router then reads the access points
# from it, since it stops in writing them back with special signal nets),
# then rounds of hold, route and release, and last the fillers and the
# placement check (which counts held metal over a cell as a blocked layer).
# A round's route ends after pass ECO_ROUTE_END_ITER; each later round, up to
# ECO_ROUTE_ROUNDS in all, routes again every signal net of the last round's
# violations, clock nets that this stage did not change aside, with all other
# nets held, those that routed clean in the last round among them. A held net
# freed so routes in the guides of the global route that it had. A round that
# leaves no fewer violations than the one before is dropped and ends them.
proc eco_close::run { what log command } {
  set start [clock seconds]
  if { [catch { exec {*}$command > $log 2>@1 } message] } {
    error "$what failed ($message), see $log"
  }
  eco_close::note "$what: [expr { [clock seconds] - $start }] s"
}

# Signal nets of the violations in a router report, as the report names them
proc eco_close::report_nets { report } {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  return [list [regexp -all -line {^\s*violation type:} $text] [lsort -unique $names]]
}

# Pairs of nets too near in a report of near_shapes.py, those that it did
# not mend: {count names}
proc eco_close::near_pairs { report } {
  set stream [open $report]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  if { ![regexp {^near_shapes (\d+) mended (\d+)$} [lindex $lines end] -> count mended]
       || $count + $mended != [llength $lines] - 1 } {
    error "$report: no count or a wrong one"
  }
  set names {}
  set left 0
  foreach line [lrange $lines 0 end-1] {
    set fields [split $line " "]
    if { [llength $fields] == 8 && [lindex $fields 0] == "near" } {
      lappend names [lindex $fields 2] [lindex $fields 3]
      incr left
    } elseif { [llength $fields] != 9 || [lindex $fields 0] != "mended" } {
      error "$report: unread line: $line"
    }
    eco_close::note "  $line"
  }
  if { $left != $count } {
    error "$report: $left pairs left, the count says $count"
  }
  return [list $count [lsort -unique $names]]
}

set logs $::env(BUILD_DIR)/logs
set here [file dirname $eco_close::script]
set openroad [list openroad -exit -no_init -threads [ord::thread_count]]
set held $::env(BUILD_DIR)/8_3_eco_close_held.odb
set routed_held $::env(BUILD_DIR)/8_3_eco_close_routed_held.odb
set released $::env(BUILD_DIR)/8_3_eco_close_released.odb
set routed $::env(BUILD_DIR)/8_3_eco_close.odb
set route_script $::env(BUILD_DIR)/eco_close_route.tcl

set stream [open $route_script w]
puts $stream "source $::env(FLOW_SCRIPTS)/load.tcl"
puts $stream "source $here/back.tcl"
puts $stream {load_top_db $::env(ECO_ROUTE_DB)}
puts $stream {switch $::env(ECO_ROUTE_STEP) {
  access {
    pin_access
  }
  route {
    detailed_route -no_pin_access -output_drc $::env(ECO_ROUTE_DRC) -output_maze $::env(ECO_ROUTE_MAZE) \
      -drc_report_iter_step 10 -verbose 1 -droute_end_iter $::env(ECO_ROUTE_END_ITER)
  }
  fill {
    # The filler cells of every Vt flavour
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose
  }
}
write_db $::env(ECO_ROUTE_OUT)}
close $stream

eco_close::run "pin access" $logs/8_3_eco_close_access.log \
  [list env ECO_ROUTE_STEP=access ECO_ROUTE_DB=$placed ECO_ROUTE_OUT=$placed {*}$openroad $route_script]

# Clock nets that this stage changed (the leaf nets that lost pins)
set changed_clocks {}
foreach name $eco_close::changed {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
    lappend changed_clocks [string map {\\ ""} $name]
  }
}
set route_nets [lsort -unique $eco_close::changed]
set source $placed
for { set round 1 } { $round <= $::env(ECO_ROUTE_ROUNDS) } { incr round } {
  set drc $reports/8_3_eco_close_drc_$round.rpt
  file delete $drc
  eco_close::run "round $round: hold of all nets but [llength $route_nets] and the new ones" \
    $logs/8_3_eco_close_hold_$round.log \
    [list openroad -python -exit $here/held_nets.py hold $source $held {*}$route_nets]
  eco_close::run "round $round: detailed route" $logs/8_3_eco_close_route_$round.log \
    [list env ECO_ROUTE_STEP=route ECO_ROUTE_DB=$held ECO_ROUTE_OUT=$routed_held \
       ECO_ROUTE_DRC=$drc ECO_ROUTE_MAZE=$logs/8_3_eco_close_maze_$round.log \
       {*}$openroad $route_script]
  eco_close::run "round $round: release of the held nets" $logs/8_3_eco_close_release_$round.log \
    [list openroad -python -exit $here/held_nets.py release $routed_held $released $held $placed]
  # Metal of other nets too near the nets that this round routed, which the
  # router does not count against held metal; near_shapes.py mends the
  # corner pairs that have room and lists the rest
  set near $reports/8_3_eco_close_near_$round.rpt
  eco_close::run "round $round: metal near its nets" $logs/8_3_eco_close_near_$round.log \
    [list openroad -python -exit $here/near_shapes.py $released $held.routing $near $released]
  lassign [eco_close::near_pairs $near] near_count near_names
  set source $released
  # The router's report names the nets; the count of its last pass in the
  # log, which also counts what it found between held shapes, tells whether
  # a missing report means none
  set stream [open $logs/8_3_eco_close_route_$round.log]
  set counts [regexp -all -inline -line {DRT-0199\]\s+Number of violations = (\d+)} [read $stream]]
  close $stream
  if { [llength $counts] == 0 } {
    error "round $round: no violation count in the router's log"
  }
  set logged [lindex $counts end]
  set violations 0
  set names {}
  if { [file exists $drc] } {
    lassign [eco_close::report_nets $drc] violations names
  } elseif { $logged > 0 } {
    error "round $round: the detailed route wrote no $drc"
  }
  eco_close::note "round $round: $violations router violations in its report ($logged in its log's last pass), $near_count pairs of nets too near and not mended"
  set violations [expr { $violations + $near_count }]
  set names [lsort -unique [concat $names $near_names]]
  # A round that leaves no fewer than the best before it is dropped, and the
  # rounds end
  if { $round > 1 && $violations >= $best } {
    eco_close::note "round $round: dropped, round [expr { $round - 1 }] kept"
    file rename -force $kept $released
    break
  }
  set best $violations
  set kept $::env(BUILD_DIR)/8_3_eco_close_kept.odb
  file copy -force $released $kept
  set route_nets {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if { $net == "NULL" } {
      # A net that this stage made, not in this session's database: routed in
      # this round, so it has a wire to destroy
      lappend route_nets $name
      continue
    }
    set type [$net getSigType]
    if { $type == "POWER" || $type == "GROUND" } {
      continue
    }
    if { $type == "CLOCK" && [lsearch -exact $changed_clocks [string map {\\ ""} $name]] < 0 } {
      continue
    }
    lappend route_nets $name
  }
  set route_nets [lsort -unique $route_nets]
  if { $violations == 0 || [llength $route_nets] == 0 } {
    break
  }
}
eco_close::run "fillers and placement check" $logs/8_3_eco_close_fill.log \
  [list env ECO_ROUTE_STEP=fill ECO_ROUTE_DB=$released ECO_ROUTE_OUT=$routed {*}$openroad $route_script]
file delete $placed $held $held.routing $routed_held $released $kept $route_script
