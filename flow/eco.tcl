# Routed slew repair

source [file join [file dirname [info script]] open.tcl]
source $project_dir/flow/cts_settings.tcl
source $project_dir/flow/route_settings.tcl
source $project_dir/flow/fill_cells.tcl

read_db $build/5_3_fill.odb

# Time the repair corners, and TT, where the clock slew limit applies
set eco_corners [concat $repair_corners TT]
read_views $eco_corners
set ::clock_tree_built 1
read_constraints $project_dir/constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach pattern $dont_use {
  set_dont_use [get_lib_cells -quiet */$pattern]
}

# Signal slew is judged at SS against the library's 320 ps, clock slew at TT against 60 ps
set signal_slew_limit 320
set slew_margin 10
set clock_slew_limit 60
set clock_slew_threshold 58

# A level that sets eco_timing_repair also repairs setup, hold and port register skew here on the fill
# stage's extraction, and splits clock leaves whose sinks stay slow; that alone makes it route again.
# Setup is repaired 30 ps past zero, since the top's sign-off read its worst path 22 ps slower than the
# fill stage's extraction did.
if {![info exists eco_timing_repair]} {
  set eco_timing_repair 0
}
set eco_setup_margin 30
set port_skew_limit 50

# Hold buffers keep 40 ps of setup slack, since the repair times their new nets without wires: on the top,
# one put in front of the 150 um wire from rspN_ready took 60 ps.
set eco_hold_margin 3
set eco_hold_setup_margin 40

# The slew repair reads global routes, which read 108 nets over 288 ps where the extraction found 335 pins
# over 320 ps, and the reroute ended with 270. It is given a wider margin and buffers every net over 120 um.
set eco_slew_margin 25
set eco_max_wire_length 120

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

# Annotate every corner with one extraction
proc read_parasitics {spef} {
  global eco_corners
  foreach corner $eco_corners {
    read_spef -corner $corner $spef
  }
}

# Print the worst signal and clock slews against their limits
proc report_slews {stage} {
  global signal_slew_limit clock_slew_limit
  set signal_over 0
  set signal_worst 0.0
  set signal_pin ""
  foreach pin [get_pins -hierarchical *] {
    set slew [pin_slew $pin SS]
    if {$slew > $signal_slew_limit} {
      incr signal_over
    }
    if {$slew > $signal_worst} {
      set signal_worst $slew
      set signal_pin [get_full_name $pin]
    }
  }
  set clock_over 0
  set clock_worst 0.0
  set clock_pin ""
  set sinks [clock_sinks]
  foreach pin $sinks {
    set slew [pin_slew $pin TT]
    if {$slew > $clock_slew_limit} {
      incr clock_over
    }
    if {$slew > $clock_worst} {
      set clock_worst $slew
      set clock_pin [get_full_name $pin]
    }
  }
  puts [format "slew %s: signal worst %.1f ps at %s, %d pins over %d ps at SS" \
    $stage $signal_worst $signal_pin $signal_over $signal_slew_limit]
  puts [format "slew %s: clock worst %.1f ps at %s, %d of %d sinks over %d ps at TT" \
    $stage $clock_worst $clock_pin $clock_over [llength $sinks] $clock_slew_limit]
}

# Nets with a pin over a slew at SS
proc slow_nets {limit} {
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    if {[pin_slew $pin SS] > $limit} {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  return [lsort -unique $nets]
}

# Each net's pins with their cells' masters and places, to find what the repair changed
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Clock pins of the registers that take an input port's data or drive an output port through logic alone,
# apart from the scan ports, which reach every scan flop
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
    if {$net eq "NULL" || [string match scan_* [$bterm getName]] || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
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

# Driver instance of a net, or "" for a port or an undriven net
proc net_driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    return ""
  }
  return [$iterm getInst]
}

# Latest arrival at a pin over the loaded corners, in ps
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Print the port registers' spread of clock arrivals at the latest corner
proc report_port_skew {stage} {
  set pins [port_register_clocks]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin]}]
  }
  set mean [expr {$total / max(1, [llength $pins])}]
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set deviation [expr {abs([pin_arrival $pin] - $mean)}]
    if {$deviation > $worst} {
      set worst $deviation
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "skew %s: %d port registers, mean clock arrival %.1f ps, worst %.1f ps from it at %s" \
    $stage [llength $pins] $mean $worst $worst_pin]
}

# Hang each late leaf of port registers from higher up its own tree
# Sign-off holds every port register within 50 ps of their mean arrival. The top's request-ready registers sit
# at the west edge beside their pins, 150 um from their tree's last branch, and arrived 79 ps after the mean.
# The leaf's own chain of buffers is taken off its branch and put on the lowest ancestor net, above no clock
# gate, that brings the leaf within half the limit. The wire from either net is about as long, since the
# tree's upper nets run from the middle of the die.
proc balance_port_registers {} {
  global port_skew_limit
  set pins [port_register_clocks]
  if {![llength $pins]} {
    return 0
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin]}]
  }
  set mean [expr {$total / [llength $pins]}]
  # Collect each leaf's port registers, and mark the leaves with a late one
  set worst 0.0
  set by_leaf [dict create]
  set late {}
  foreach pin $pins {
    set deviation [expr {[pin_arrival $pin] - $mean}]
    set worst [expr {max($worst, abs($deviation))}]
    set leaf [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$leaf ne ""} {
      dict lappend by_leaf $leaf $deviation
    }
    if {abs($deviation) <= $port_skew_limit * 0.7} {
      continue
    }
    if {$deviation < 0 || $leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      puts [format "eco: port register %s is %.1f ps from the mean, left as it is" [get_full_name $pin] $deviation]
      continue
    }
    lappend late $leaf
  }
  puts [format "eco: %d port registers, mean clock arrival %.1f ps, worst %.1f ps from it" \
    [llength $pins] $mean $worst]
  set moved 0
  foreach leaf [lsort -unique $late] {
    set deviations [dict get $by_leaf $leaf]
    set shift [expr {([tcl::mathfunc::max {*}$deviations] + [tcl::mathfunc::min {*}$deviations]) / 2.0}]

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
      puts "eco: leaf [$leaf getName] hangs from [$branch_driver getName], not a buffer, left as it is"
      continue
    }
    set branch_arrival [pin_arrival $branch_pin]

    # Take the lowest ancestor net, above buffers only, that brings the leaf within half the limit
    # A higher net takes more time from the paths into the leaf's registers.
    set latest [tcl::mathfunc::max {*}$deviations]
    set earliest [tcl::mathfunc::min {*}$deviations]
    set best_net ""
    set best_error [expr {max(abs($latest), abs($earliest))}]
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
      set gain [expr {$branch_arrival - [pin_arrival $upper_pin]}]
      set error [expr {max(abs($latest - $gain), abs($earliest - $gain))}]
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
      puts [format "eco: no higher net for leaf %s, %.1f ps late, left as it is" [$leaf getName] $shift]
      continue
    }
    puts [format "eco: leaf %s (%d sinks, %.1f ps late) hung from %s instead of %s by %s, %.1f ps earlier" \
      [$leaf getName] [expr {[llength [[[$leaf findITerm Y] getNet] getITerms]] - 1}] $shift \
      [$best_net getName] [$branch_net getName] [$head getName] $best_gain]
    set input [$head findITerm A]
    $branch_net setDoNotTouch 0
    $best_net setDoNotTouch 0
    $input disconnect
    $input connect $best_net
    incr moved
  }
  return $moved
}

# Give the slow sinks of each clock net a buffer of their own, beside the net's driver on its input net
# The top's gated lane branch ended on one leaf whose 21 sinks spread over 125 um of one row (84.7 ps at TT),
# with no other leaf of that branch nearer. Each group of slow sinks within the tree's cluster diameter gets a
# copy of the leaf buffer at its centre, as a sibling of the leaf, so its latency stays near the leaf's.
proc split_slow_leaves {pins} {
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
      puts "eco: slow sinks on $name have no buffer to copy, left as they are"
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    # Group the sinks from west to east, each group within the diameter of its first sink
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
    lappend groups $group
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 0]
        incr sum_y [lindex $entry 1]
      }
      set count [llength $group]
      set buffer_name "eco_clkbuf_$added"
      set buffer [odb::dbInst_create $block [$driver getMaster] $buffer_name]
      set leaf_net [odb::dbNet_create $block "eco_clknet_$added"]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $leaf_net
      $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $buffer setPlacementStatus PLACED
      $net setDoNotTouch 0
      $input_net setDoNotTouch 0
      foreach entry $group {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      puts [format "eco: %d slow sinks of %s moved to %s at (%.1f, %.1f)" $count $name $buffer_name \
        [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]]
      incr added
    }
  }
  return $added
}

# Time the routed database with the fill stage's extraction
# Extracting here would drop the wires' patches from the database that this stage writes.
read_parasitics $build/5_3_fill.spef
report_stage_timing 5_4_routed
puts [format "timing 5_4_routed: hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_slews 5_4_routed
if {$eco_timing_repair} {
  report_port_skew 5_4_routed
}

# Find the clock sinks over the threshold
set slow_sinks {}
foreach pin [clock_sinks] {
  if {[pin_slew $pin TT] > $clock_slew_threshold} {
    lappend slow_sinks $pin
  }
}

# Swap the drivers of slow nets to SLVT when nothing else needs routing
# Only the threshold implants differ between the flavours' layouts, so every wire stays in place, while a
# buffer would mean routing the whole block again.
set swapped 0
if {![llength $slow_sinks]} {
  for {set round 1} {$round <= 3} {incr round} {
    set count 0
    foreach name [slow_nets [expr {$signal_slew_limit * (100 - $slew_margin) / 100.0}]] {
      set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
      if {![llength $driver]} {
        continue
      }
      set cell [get_cells -of_objects $driver]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [get_property $cell ref_name] -> base]} {
        continue
      }
      set faster [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {![llength $faster]} {
        continue
      }
      replace_cell $cell [get_name [lindex $faster 0]]
      incr count
    }
    if {!$count} {
      break
    }
    incr swapped $count
  }
  global_connect
}
puts "eco: $swapped drivers swapped to SLVT"

# List the signal nets that swaps leave over the limit
foreach name [slow_nets $signal_slew_limit] {
  puts "eco: $name is still over $signal_slew_limit ps at SS"
}

# Repair and route again only for clock sinks
# The block is then routed again whole, which took up to four hours on the filter, so signal nets that
# swaps leave slow are repaired only alongside a clock repair.
set block [ord::get_db_block]
if {[llength $slow_sinks] || $eco_timing_repair} {
  # Record the placement and the nets before any change
  remove_fillers
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets_before [net_signatures]
  global_route -start_incremental

  # Hang each clock sink over the threshold on the nearest leaf buffer of its own tree
  # The slice's worst sink sat 26 um from its leaf, whose route detoured 24 um south for a free M4 track,
  # while the buffer's own output slew was 24 ps, and an SLVT buffer in its place gained only 1.4 ps.
  # A level that splits leaves moves no sink, since the top's moves overloaded their new leaves (89.1 ps at a
  # leaf that took five sinks from 27 to 55 um away).
  set sinks_moved 0
  set moved_sinks {}
  foreach pin [expr {$eco_timing_repair ? {} : $slow_sinks}] {
    set iterm [sta::sta_to_db_pin $pin]
    set leaf_net [$iterm getNet]
    set driver ""
    foreach net_iterm [$leaf_net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$driver getName] -> root]} {
      puts "eco: [get_full_name $pin] is not driven by a leaf buffer, left as it is"
      continue
    }
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    lassign [$driver getLocation] driver_x driver_y
    set best_distance [expr {abs($driver_x - $sink_x) + abs($driver_y - $sink_y)}]
    set best_net ""
    foreach inst [$block getInsts] {
      if {$inst eq $driver || ![string match clkbuf_leaf_*_$root [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {[llength [$net getITerms]] > $cts_cluster_size} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_net $net
      }
    }
    if {$best_net eq ""} {
      puts "eco: no nearer leaf for [get_full_name $pin], left as it is"
      continue
    }
    puts [format "eco: %s moved from %s to %s, %.1f um away" [get_full_name $pin] [$leaf_net getName] \
      [$best_net getName] [expr {$best_distance / 1000.0}]]
    $leaf_net setDoNotTouch 0
    $best_net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $best_net
    incr sinks_moved
    lappend moved_sinks $pin
  }

  # Split the leaves whose sinks are still slow
  if {$eco_timing_repair} {
    set still_slow {}
    foreach pin $slow_sinks {
      if {[lsearch -exact $moved_sinks $pin] >= 0} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      set driver [net_driver $net]
      if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] &&
          ![string match eco_clkbuf_* [$driver getName]]} {
        lappend still_slow $pin
      }
    }
    puts "eco: [split_slow_leaves [lsort -unique $still_slow]] clock buffers added for slow sinks"
  }

  # Repair signal slew with a margin, since the extracted wires of a reroute come out longer than their estimate
  if {$eco_timing_repair} {
    repair_design -slew_margin $eco_slew_margin -max_wire_length $eco_max_wire_length
  } else {
    repair_design -slew_margin $slew_margin
  }

  # Balance the port registers, repair setup by sizes and thresholds alone, and repair hold
  # These come after the slew repair, which stopped on a net of a cell swapped to another threshold
  # (RSZ-0074), since it reads each net's global route to the cell's old pin.
  if {$eco_timing_repair} {
    puts "eco: [balance_port_registers] port register leaves hung higher"
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
      -skip_buffer_removal -max_passes 100
    puts [format "eco: setup WNS %.1f ps after sizing" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    report_checks -path_delay max -group_path_count 3 -format end
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin -max_buffer_percent 5
    puts [format "eco: hold WNS %.1f ps, setup WNS %.1f ps after hold repair" \
      [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  }

  # Legalize the new and resized cells around the others
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Count the changed cells
  set cells_added 0
  set cells_resized 0
  set cells_moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr cells_added
      continue
    }
    lassign [dict get $cells_before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr cells_resized
    }
    if {$location ne [$inst getLocation]} {
      incr cells_moved
    }
  }
  set cells_removed [expr {[dict size $cells_before] + $cells_added - [llength [$block getInsts]]}]

  # Take the wires off every net whose pins changed or moved, for the router to draw anew
  set nets_after [net_signatures]
  set rerouted {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend rerouted $net
    }
  }
  puts "eco: $sinks_moved clock sinks moved, $cells_added cells added, $cells_removed removed,\
    $cells_resized resized, $cells_moved moved, [llength $rerouted] nets to reroute"
  global_route -end_incremental -congestion_report_file $build/5_4_congestion.rpt

  # Take the wires off the other nets too, and route every net again on its guides
  # Routing only the changed nets left 561,613 markers on the slice, on kept wires whose patches an
  # extraction in the same session had dropped. It has not been tried since without that extraction.
  set kept 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr kept
    }
  }
  puts "eco: $kept unchanged nets unrouted as well"

  # Route, with a report of the markers left
  detailed_route -output_drc $build/5_4_eco.drc \
    -droute_end_iter $route_end_iteration -or_seed 1 -verbose 1
  set markers [detailed_route_num_drvs]
  puts "eco: $markers markers after detailed routing"
  if {$markers > 0} {
    write_db $build/5_4_eco_failed.odb
    error "the ECO's detailed routing left $markers markers"
  }
  fill_rows
  check_placement -verbose
}

# Write the result, then extract and time it
write_db $build/5_4_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_4_eco.spef
read_parasitics $build/5_4_eco.spef
report_stage_timing 5_4_eco
puts [format "timing 5_4_eco: hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_slews 5_4_eco
if {$eco_timing_repair} {
  report_port_skew 5_4_eco
}
report_cells 5_4_eco
