# Group clock trunks: a binary trunk along the band to one tap a slice of it

# The tree builder's H-tree gave each group's last-level taps cluster buffers
# up to 120 um away (its capacity of 15 sinks a tap pushed clusters off their
# nearest tap), and those long leaf nets detoured on the global route: one
# leaf buffer saw 209 ps of wire delay and the worst setup path 176 ps of skew
# (runs/top_tree_trials.rst). Each group's registers are cut by x into
# TRUNK_SLICES slices of equal count, each slice gets a tap buffer, and the
# taps hang on a binary trunk, so the tree builder only builds the short
# trees under the taps. The taps are then balanced with buffers.

proc trunk_center { iterm } {
  set box [[$iterm getInst] getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc trunk_median { values } {
  set sorted [lsort -integer $values]
  lindex $sorted [expr { [llength $sorted] / 2 }]
}

proc trunk_buffer { name master x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Trunk over taps sorted by x, {inst x}: returns the input of its root. The
# root stands at root_x where one is given, clamped to the taps' extent, and
# every other trunk buffer at the middle of its taps.
proc trunk_level { group taps master y level { root_x "" } } {
  if { [llength $taps] == 1 } {
    return [[lindex $taps 0 0] findITerm A]
  }
  set half [expr { [llength $taps] / 2 }]
  set left [lrange $taps 0 [expr { $half - 1 }]]
  set right [lrange $taps $half end]
  set x [expr { ([lindex $left 0 1] + [lindex $right end 1]) / 2 }]
  if { $level == 0 && $root_x != "" } {
    set x [expr { min(max($root_x, [lindex $taps 0 1]), [lindex $taps end 1]) }]
  }
  set index [incr ::trunk_count]
  set buffer [trunk_buffer "clktrunk_${group}_$index" $master $x $y]
  set net [trunk_net "clknet_trunk_${group}_$index"]
  [$buffer findITerm Y] connect $net
  foreach part [list $left $right] {
    set input [trunk_level $group $part $master $y [expr { $level + 1 }]]
    $input connect $net
  }
  return [$buffer findITerm A]
}

# A slice's {iterm x y} entries, sorted by x, cut at their widest gaps in x
# until no piece is wider than MAX_WIDTH (database units). A group with few
# registers at one end of the die gets a slice that reaches across it: on the
# tree of runs/top_route_9.rst group 3's last slice spanned 161 um (113 to 274 um)
# and group 0's first 145 um, and a leaf net of the tree under group 3's
# last tap ran 81 um from its buffer to bank 7's slice registers, whose
# clock pins then missed the 60 ps slew limit at TT (79.6 ps, 25 pins).
proc trunk_pieces { members max_width } {
  set first [lindex $members 0 1]
  set last [lindex $members end 1]
  if { [llength $members] < 2 || $last - $first <= $max_width } {
    return [list $members]
  }
  # Cut at the widest gap between neighbours in x
  set cut 1
  set widest -1
  for { set i 1 } { $i < [llength $members] } { incr i } {
    set gap [expr { [lindex $members $i 1] - [lindex $members [expr { $i - 1 }] 1] }]
    if { $gap > $widest } {
      set widest $gap
      set cut $i
    }
  }
  concat [trunk_pieces [lrange $members 0 [expr { $cut - 1 }]] $max_width] \
    [trunk_pieces [lrange $members $cut end] $max_width]
}

# Repeaters on the trunk's long hops
# On the routed top of runs/top_route_11.rst the trunk hops of groups 0 and 3
# ran 110 to 141 um unbuffered and took about 100 ps each at SS, and 78 ps
# at FF, being mostly wire, while the other groups' cell-built latency fell
# by 45% at FF: the groups met at SS and stood 40 ps apart at FF (363 to
# 403 ps on the global route). Every hop longer than TRUNK_HOP_MAX um gets
# repeaters of the trunk's master at equal steps on the straight line between
# its ends, kept in the band (between the lanes' top and the bank row) so
# that none lands on a macro.
proc trunk_repeat { group master hop_max lane_top row_bottom } {
  set block [ord::get_db_block]
  set added 0
  set nets {}
  foreach net [$block getNets] {
    if { [string match "clknet_trunk_${group}_*" [$net getName]] } {
      lappend nets $net
    }
  }
  set margin [expr { round(2.0 * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
  set y_low [expr { $lane_top + $margin }]
  set y_high [expr { $row_bottom - $margin }]
  foreach net $nets {
    set driver [$net getFirstOutput]
    lassign [trunk_center $driver] x0 y0
    foreach load [$net getITerms] {
      if { $load == $driver } {
        continue
      }
      lassign [trunk_center $load] x1 y1
      set distance [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
      set steps [expr { int(ceil(double($distance) / $hop_max)) }]
      if { $steps < 2 } {
        continue
      }
      # Chain from the load back to the driver
      set input $load
      for { set step [expr { $steps - 1 }] } { $step >= 1 } { incr step -1 } {
        set x [expr { round($x0 + ($x1 - $x0) * double($step) / $steps) }]
        set y [expr { round($y0 + ($y1 - $y0) * double($step) / $steps) }]
        set y [expr { min(max($y, $y_low), $y_high) }]
        set index [incr ::trunk_count]
        set buffer [trunk_buffer "clktrunk_${group}_r$index" $master $x $y]
        set hop_net [trunk_net "clknet_trunk_${group}_r$index"]
        $input disconnect
        $input connect $hop_net
        [$buffer findITerm Y] connect $hop_net
        set input [$buffer findITerm A]
        incr added
      }
      $input connect $net
    }
  }
  return $added
}

# Taps and trunk under each net; returns the tap nets. Each of SLICES slices
# of equal register count is cut further into pieces no wider than
# TRUNK_SLICE_WIDTH um, with a tap each.
proc build_group_trunks { nets slices master_name } {
  set master [[ord::get_db] findMaster $master_name]
  set max_width [expr { round($::env(TRUNK_SLICE_WIDTH) * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
  set ::trunk_count 0
  set tap_nets {}
  set group 0
  foreach net $nets {
    set sinks {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend sinks $iterm
      }
    }
    # Slices of equal register count along x, each with a tap at its
    # sinks' median place
    set entries {}
    set ys {}
    foreach iterm $sinks {
      lassign [trunk_center $iterm] x y
      lappend entries [list $iterm $x $y]
      lappend ys $y
    }
    set entries [lsort -integer -index 1 $entries]
    set count [llength $entries]
    set pieces {}
    for { set slice 0 } { $slice < $slices } { incr slice } {
      set members [lrange $entries [expr { $slice * $count / $slices }] \
                     [expr { ($slice + 1) * $count / $slices - 1 }]]
      if { [llength $members] == 0 } {
        continue
      }
      lappend pieces {*}[trunk_pieces $members $max_width]
    }
    set taps {}
    set slice 0
    foreach members $pieces {
      set x [trunk_median [lmap entry $members { lindex $entry 1 }]]
      set y [trunk_median [lmap entry $members { lindex $entry 2 }]]
      set tap [trunk_buffer "clktap_${group}_$slice" $master $x $y]
      set tap_net [trunk_net "clknet_tap_${group}_$slice"]
      incr slice
      [$tap findITerm Y] connect $tap_net
      foreach entry $members {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $tap_net
      }
      lappend taps [list $tap $x]
      lappend tap_nets $tap_net
    }

    # Trunk at the median height of the group, driven from a buffer beside
    # the mux: the mux alone gave the root's input 150 ps of slew. The root
    # stands at the mux's x: at the middle of the taps, groups 0 and 3, whose
    # muxes stand at the die's ends, ran 141 and 122 um from the drive to the
    # root and 110 um back to the far half (runs/top_route_11.rst), so their
    # latest taps sat 250 um of wire from the mux, against about 170 and 135 um
    # straight to the far half's middle. The near half's taps are then
    # brought to the far half's by the tap balance.
    set mux [$net getFirstOutput]
    lassign [trunk_center $mux] x y
    set root [trunk_level $group $taps $master [trunk_median $ys] 0 $x]
    set driver [trunk_buffer "clktrunk_${group}_drive" $master $x $y]
    set driven [trunk_net "clknet_trunk_${group}_drive"]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $driven
    $root connect $driven
    set repeaters 0
    if { [info exists ::env(TRUNK_HOP_MAX)] && $::env(TRUNK_HOP_MAX) > 0 } {
      lassign [plan_band_edges [ord::get_db_block]] lane_top row_bottom
      set hop_max [expr { round($::env(TRUNK_HOP_MAX) * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
      set repeaters [trunk_repeat $group $master $hop_max $lane_top $row_bottom]
    }
    puts "Group trunk [$net getName]: [llength $sinks] sinks in [llength $taps] taps over $slices slices:\
      [lmap piece $pieces { llength $piece }] sinks a tap, $repeaters repeaters on hops over\
      [expr { [info exists ::env(TRUNK_HOP_MAX)] ? $::env(TRUNK_HOP_MAX) : 0 }] um"
    incr group
  }
  return $tap_nets
}

# Taps of one group brought to its latest tap's mean register latency at SS
# The target stays that of the first round: a target that follows the latest
# tap leapfrogs by a buffer's delay each round.
proc balance_group_taps { tap_nets tolerance step } {
  set targets {}
  for { set round 0 } { $round < 3 } { incr round } {
    estimate_parasitics -placement
    set latencies [register_latencies]
    set means {}
    foreach net $tap_nets {
      set group [lindex [split [$net getName] _] 2]
      set mean [lindex [dict get [tree_latency $net $latencies] slow] 1]
      dict lappend means $group [list $net $mean]
    }
    set work {}
    dict for {group entries} $means {
      if { ![dict exists $targets $group] } {
        dict set targets $group [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 1 }]]
      }
      set target [dict get $targets $group]
      foreach entry $entries {
        lassign $entry net mean
        set count [expr { int(($target - $mean) / $step + 0.5) }]
        if { $target - $mean > $tolerance && $count > 0 } {
          lappend work $net $count
        }
      }
      puts "Tap balance round $round, group $group, target [format %.1f $target]:\
        [lmap entry $entries { format %.1f [lindex $entry 1] }] ps at SS"
    }
    if { [llength $work] == 0 } {
      return
    }
    foreach {net count} $work {
      insert_root_buffers $net $count
    }
    global_connect
  }
}
