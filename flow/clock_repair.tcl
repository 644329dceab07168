# Clock tree repairs shared by the tree stage and the routed ECO stage

# Sign-off holds every port register within this many ps of their mean clock arrival
set port_skew_limit 50

# Register and SRAM clock pins, without the clock gates
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Clock pins of the registers that take an input port's data or drive an output port through logic alone,
# apart from the scan inputs and enable, which reach every scan flop. The functional mode holds the enable low,
# which leaves the scan inputs untimed, but each chain's last flop still drives its scan output: sign-off counts
# those as port registers too (277 at the sixth pass's top, where the flow counted 274 and four chain ends in
# the management registers came 74 ps late).
proc port_register_clocks {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach pin [clock_sinks] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set registers $inst $pin
    }
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found [dict create]
  set visited [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ([string match scan_in* [$bterm getName]] || [$bterm getName] eq "scan_en") || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $visited $forward,$net]} {
        continue
      }
      dict set visited $forward,$net 1
      foreach iterm [$net getITerms] {
        if {$forward == [$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $registers $inst]} {
          dict set found $inst 1
          continue
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net ne "NULL" && [$other getSigType] ni {POWER GROUND} && $forward == [$other isOutputSignal]} {
            lappend nets $other_net
          }
        }
      }
    }
  }
  set pins {}
  foreach inst [dict keys $found] {
    lappend pins [dict get $registers $inst]
  }
  return $pins
}

# Worst rise or fall slew at a pin in one corner, in ps
proc pin_slew {pin corner} {
  set scene [sta::find_scene $corner]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scene max 0 3])}]
    }
  }
  return $worst
}

# Driver instance of a net, or "" for a port or an undriven net
proc net_driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    return ""
  }
  return [$iterm getInst]
}

# Latest arrival at a pin over the loaded corners, in ps, or its late arrival at one corner
proc pin_arrival {pin {corner ""}} {
  set latest [get_property $pin arrival_max_rise]
  if {$corner eq ""} {
    return $latest
  }
  # The property above has the timer find the pin's arrivals, which the path walk below only reads
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  set key [list clk $corner rise]
  if {![dict exists $times $key]} {
    error "no clock arrives at [get_full_name $pin] at $corner"
  }
  return [sta::time_sta_ui [dict get $times $key]]
}

# Corners at which a level judges its port registers' skew, each against that corner's mean
# Empty, the default, judges the latest arrival over the loaded corners. The thirteenth pass's top balanced its
# port registers on the latest arrivals, at SS, to 29.1 ps on the global routes, and sign-off read one register
# at the west edge 42.6 ps from the mean at SS, 54.5 ps at TT and 62.3 ps at FF: its leaf lies at the end of a
# 150 um wire, whose delay falls less from SS to FF than the cells' of the other branches.
if {![info exists port_skew_corners]} {
  set port_skew_corners {}
}
proc skew_corners {} {
  global port_skew_corners
  return [expr {[llength $port_skew_corners] ? $port_skew_corners : [list ""]}]
}

# Each pin's deviation from the pins' mean arrival at each judged corner: a dict of corner to a list in the
# pins' order, and the dict of means
proc port_deviations {pins {corners ""}} {
  if {![llength $corners]} {
    set corners [skew_corners]
  }
  set deviations [dict create]
  set means [dict create]
  foreach corner $corners {
    set times [lmap pin $pins {pin_arrival $pin $corner}]
    set mean [expr {[tcl::mathop::+ 0.0 {*}$times] / max(1, [llength $times])}]
    dict set means $corner $mean
    dict set deviations $corner [lmap time $times {expr {$time - $mean}}]
  }
  return [list $deviations $means]
}

# The deviation of largest size over the corners, for the pin at one index
proc worst_deviation {deviations index} {
  set worst 0.0
  dict for {corner list} $deviations {
    set deviation [lindex $list $index]
    if {abs($deviation) > abs($worst)} {
      set worst $deviation
    }
  }
  return $worst
}

# The largest deviation of any pin from the pins' mean over the judged corners
proc worst_port_skew {pins} {
  lassign [port_deviations $pins] deviations
  set worst 0.0
  dict for {corner list} $deviations {
    foreach deviation $list {
      set worst [expr {max($worst, abs($deviation))}]
    }
  }
  return $worst
}

# Print the port registers' spread of clock arrivals at the judged corners
proc report_port_skew {stage} {
  set pins [port_register_clocks]
  lassign [port_deviations $pins] deviations means
  set worst 0.0
  set worst_pin ""
  for {set i 0} {$i < [llength $pins]} {incr i} {
    set deviation [expr {abs([worst_deviation $deviations $i])}]
    if {$deviation > $worst} {
      set worst $deviation
      set worst_pin [get_full_name [lindex $pins $i]]
    }
  }
  set mean [join [lmap corner [dict keys $means] {format "%.1f ps%s" [dict get $means $corner] \
    [expr {$corner eq "" ? "" : " at $corner"}]}] ", "]
  puts [format "skew %s: %d port registers, mean clock arrival %s, worst %.1f ps from it at %s" \
    $stage [llength $pins] $mean $worst $worst_pin]
}

# Hang each late leaf of port registers from higher up its own tree
# Sign-off holds every port register within 50 ps of their mean arrival. The top's request-ready registers sit
# at the west edge beside their pins, 150 um from their tree's last branch, and arrived 79 ps after the mean.
# The leaf's own chain of buffers is taken off its branch and put on the lowest ancestor net, above no clock
# gate, that brings the leaf within half the limit. The wire from either net is about as long, since the
# tree's upper nets run from the middle of the die.
proc balance_port_registers {{refresh {estimate_parasitics -placement}}} {
  global port_skew_limit
  set pins [port_register_clocks]
  if {![llength $pins]} {
    return 0
  }
  lassign [port_deviations $pins] deviations means
  # Early registers are judged and padded on the latest arrivals over the loaded corners alone
  # Judged at SS and FF, the tree stage of a trial top padded the registers beside the root gates with two
  # buffers each for their FF arrival, which took them 63 to 76 ps late at SS on the first global routes.
  lassign [port_deviations $pins [list ""]] latest_deviations latest_means
  # Collect each leaf's port registers with their deviations at each judged corner, and mark the leaves with
  # a late one
  set worst 0.0
  set by_leaf [dict create]
  set late {}
  set early {}
  set index 0
  foreach pin $pins {
    set deviation [worst_deviation $deviations $index]
    set latest_deviation [lindex [dict get $latest_deviations ""] $index]
    set worst [expr {max($worst, abs($deviation))}]
    set leaf [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$leaf ne ""} {
      set at_corners [dict create]
      foreach corner [dict keys $deviations] {
        dict set at_corners $corner [lindex [dict get $deviations $corner] $index]
      }
      dict lappend by_leaf $leaf $at_corners
    }
    incr index
    if {$latest_deviation < -$port_skew_limit * 0.7} {
      lappend early $pin
      continue
    }
    if {$deviation <= $port_skew_limit * 0.7} {
      continue
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      puts [format "clock: port register %s is %.1f ps from the mean, left as it is" [get_full_name $pin] $deviation]
      continue
    }
    lappend late $leaf
  }
  set mean [join [lmap corner [dict keys $means] {format "%.1f ps%s" [dict get $means $corner] \
    [expr {$corner eq "" ? "" : " at $corner"}]}] ", "]
  puts [format "clock: %d port registers, mean clock arrival %s, worst %.1f ps from it" [llength $pins] $mean $worst]
  # Take the late leaves in the order of their names
  # Each move changes the arrivals that the next one reads, and the list holds database handles, whose order
  # is that of their addresses: a rebuild of the eleventh pass's top from the same tree database took the same
  # eight leaves in another order, hung three of them from a higher net, and read the port registers 48.9 ps from
  # their mean after that round, where the first build read 33.6 ps.
  set moved 0
  set block [ord::get_db_block]
  foreach name [lsort -unique [lmap leaf $late {$leaf getName}]] {
    set leaf [$block findInst $name]
    # The leaf's latest and earliest port register at each corner
    set latest [dict create]
    set earliest [dict create]
    set worst_latest -1e9
    set worst_earliest 1e9
    foreach corner [skew_corners] {
      set values [lmap at_corners [dict get $by_leaf $leaf] {dict get $at_corners $corner}]
      dict set latest $corner [tcl::mathfunc::max {*}$values]
      dict set earliest $corner [tcl::mathfunc::min {*}$values]
      set worst_latest [expr {max($worst_latest, [dict get $latest $corner])}]
      set worst_earliest [expr {min($worst_earliest, [dict get $earliest $corner])}]
    }
    set shift [expr {($worst_latest + $worst_earliest) / 2.0}]

    # Climb the leaf's own chain, whose nets drive nothing else
    set head $leaf
    while 1 {
      set net [[$head findITerm A] getNet]
      set driver [net_driver $net]
      if {$driver eq "" || [llength [$net getITerms]] != 2 || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set head $driver
    }
    set branch_net [[$head findITerm A] getNet]
    set branch_driver [net_driver $branch_net]
    if {$branch_driver eq ""} {
      continue
    }
    set branch_pin [get_pins -quiet [$branch_driver getName]/Y]
    if {![llength $branch_pin]} {
      puts "clock: leaf [$leaf getName] hangs from [$branch_driver getName], not a buffer, left as it is"
      continue
    }
    set branch_arrival [dict create]
    foreach corner [skew_corners] {
      dict set branch_arrival $corner [pin_arrival $branch_pin $corner]
    }

    # Take the lowest ancestor net, above buffers only, that brings the leaf within half the limit
    # A higher net takes more time from the paths into the leaf's registers.
    # At several corners, a net is judged by its worst corner
    set best_net ""
    set best_error [expr {max(abs($worst_latest), abs($worst_earliest))}]
    set driver $branch_driver
    while {[string match BUF* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
      set upper [net_driver $net]
      if {$upper eq ""} {
        break
      }
      set upper_pin [get_pins -quiet [$upper getName]/Y]
      if {![llength $upper_pin]} {
        set upper_pin [get_pins -quiet [$upper getName]/GCLK]
      }
      if {![llength $upper_pin]} {
        break
      }
      set error 0.0
      foreach corner [skew_corners] {
        set gain [expr {[dict get $branch_arrival $corner] - [pin_arrival $upper_pin $corner]}]
        set error [expr {max($error, abs([dict get $latest $corner] - $gain), abs([dict get $earliest $corner] - $gain))}]
      }
      if {$error < $best_error} {
        set best_error $error
        set best_net $net
        set best_gain $gain
      }
      if {$best_error <= $port_skew_limit / 2.0} {
        break
      }
      set driver $upper
    }
    if {$best_net eq ""} {
      puts [format "clock: no higher net for leaf %s, %.1f ps late, left as it is" [$leaf getName] $shift]
      continue
    }
    puts [format "clock: leaf %s (%d sinks, %.1f ps late) hung from %s instead of %s by %s, %.1f ps earlier" \
      [$leaf getName] [expr {[llength [[[$leaf findITerm Y] getNet] getITerms]] - 1}] $shift \
      [$best_net getName] [$branch_net getName] [$head getName] $best_gain]
    # The tree stage keeps its buffers from repair, so the head is freed for the move alone
    set input [$head findITerm A]
    set kept [$head isDoNotTouch]
    $head setDoNotTouch 0
    $branch_net setDoNotTouch 0
    $best_net setDoNotTouch 0
    $input disconnect
    $input connect $best_net
    $head setDoNotTouch $kept
    incr moved
  }
  if {[llength $early]} {
    incr moved [pad_early_registers $early $latest_means $refresh]
  }
  return $moved
}

# A pin's earliest deviation from the means of the judged corners
proc early_deviation {pin means} {
  set earliest 1e9
  dict for {corner mean} $means {
    set earliest [expr {min($earliest, [pin_arrival $pin $corner] - $mean)}]
  }
  return $earliest
}

# Delay each early port register by pad buffers on its own clock pin, until it is within a third of the limit
# at every judged corner
# The registers that enable the root clock gates sit beside the gates on the ungated clock, and arrived up to
# 53.4 ps before the port registers' mean at sign-off. Their paths to the gates keep over 500 ps of setup.
proc pad_early_registers {pins means refresh} {
  global port_skew_limit cts_pad_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cts_pad_buffer]
  set padded 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set start [early_deviation $pin $means]
    set count 0
    while {[early_deviation $pin $means] < -$port_skew_limit / 3.0} {
      if {$count == 4} {
        puts [format "clock: port register %s still %.1f ps early after 4 pad buffers" [get_full_name $pin] \
          [early_deviation $pin $means]]
        break
      }
      set source_net [$iterm getNet]
      set name [string map {. _ [ _ ] _ / _} [$inst getName]]_clock_pad_$count
      set pad [odb::dbInst_create $block $master $name]
      set pad_net [odb::dbNet_create $block ${name}_net]
      $pad_net setSigType CLOCK
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $source_net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $pad_net
      $inst setDoNotTouch $kept
      [$pad findITerm A] connect $source_net
      [$pad findITerm Y] connect $pad_net
      $pad setLocation {*}[$inst getLocation]
      $pad setPlacementStatus PLACED
      incr count
      uplevel #0 $refresh
    }
    if {$count} {
      puts [format "clock: port register %s padded by %d buffers, %.1f -> %.1f ps from the mean" \
        [get_full_name $pin] $count $start [early_deviation $pin $means]]
      incr padded
    }
  }
  return $padded
}

# Group clock pins from west to east, each group within a diameter (in database units) of its first pin
# Returns a list of groups, each a list of {x y iterm}.
proc group_sinks {iterms diameter} {
  set sorted {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend sorted [list $x $y $iterm]
  }
  set groups {}
  set group {}
  foreach entry [lsort -integer -index 0 $sorted] {
    lassign $entry x y iterm
    if {[llength $group]} {
      lassign [lindex $group 0] first_x first_y
      if {$x - $first_x > $diameter || abs($y - $first_y) > $diameter} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $entry
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

# Centre of a group of {x y iterm}, in database units
proc group_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach entry $group {
    incr sum_x [lindex $entry 0]
    incr sum_y [lindex $entry 1]
  }
  set count [llength $group]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Move a group of sinks of a leaf onto a copy of the leaf's buffer at the group's centre, driven from the
# leaf's input net, so that its latency stays near the leaf's
proc copy_leaf {net driver group name} {
  set block [ord::get_db_block]
  set input_net [[$driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_clkbuf]
  set leaf_net [odb::dbNet_create $block ${name}_clknet]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $leaf_net
  lassign [group_centre $group] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 0
  $input_net setDoNotTouch 0
  foreach entry $group {
    set iterm [lindex $entry 2]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  puts [format "clock: %d sinks of %s moved to %s_clkbuf at (%.1f, %.1f)" [llength $group] [$net getName] $name \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Give the slow sinks of each clock net a buffer of their own, beside the net's driver on its input net
# The top's gated lane branch ended on one leaf whose 21 sinks spread over 125 um of one row (84.7 ps at TT),
# with no other leaf of that branch nearer. Each group of slow sinks within the tree's cluster diameter gets a
# copy of the leaf buffer at its centre, as a sibling of the leaf, so its latency stays near the leaf's.
proc split_slow_leaves {pins prefix} {
  global cts_cluster_diameter
  set block [ord::get_db_block]
  set by_net [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  set diameter [expr {round($cts_cluster_diameter * [$block getDbUnitsPerMicron])}]
  set added 0
  dict for {name iterms} $by_net {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "clock: slow sinks on $name have no buffer to copy, left as they are"
      continue
    }
    foreach group [group_sinks $iterms $diameter] {
      copy_leaf $net $driver $group ${prefix}_$added
      incr added
    }
  }
  return $added
}
