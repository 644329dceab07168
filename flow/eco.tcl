# Routed slew repair

source [file join [file dirname [info script]] open.tcl]
source $project_dir/flow/cts_settings.tcl
source $project_dir/flow/route_settings.tcl
source $project_dir/flow/fill_cells.tcl
source $project_dir/flow/clock_repair.tcl

# A level's settings for its routed stages alone, which only those stages read, so that a change to them
# rebuilds the level from this stage on
if {[file exists $project_dir/flow/${level}_routed.tcl]} {
  source $project_dir/flow/${level}_routed.tcl
}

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

# A level that sets eco_reroute to 0 is never routed again here: it gets threshold swaps alone, for slow
# nets and for setup, and its clock sinks stay where they are.
if {![info exists eco_reroute]} {
  set eco_reroute 1
}
set eco_setup_margin 30

# Setup swaps leave alone a cell with less hold slack than this at its output, unless the level sets it
if {![info exists eco_swap_hold_guard]} {
  set eco_swap_hold_guard 15
}

# Hold buffers keep 40 ps of setup slack, since the repair times their new nets without wires: on the top,
# one put in front of the 150 um wire from rspN_ready took 60 ps.
set eco_hold_margin 3
set eco_hold_setup_margin 40

# Threshold swaps on hold paths mend them to this margin, since sign-off read the top's hold 7 ps below this
# stage's figure
set eco_hold_path_margin 8

# The slew repair reads global routes, which read 108 nets over 288 ps where the extraction found 335 pins
# over 320 ps, and the reroute ended with 270, so it is given a wider margin. A length limit of 120 um put
# repeaters into the channels beside the slices, whose nets the router then took 800 um round (2 ns).
set eco_slew_margin 20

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


# Time the routed database with the fill stage's extraction
# Extracting here would drop the wires' patches from the database that this stage writes.
read_parasitics $build/5_3_fill.spef
# A level that sets eco_rebudget reads its constraints again on the extraction, so that its ports are budgeted
# at the register that sign-off will find nearest the mean clock arrival
if {[info exists eco_rebudget] && $eco_rebudget} {
  read_constraints $project_dir/constraints/$design.func.sdc
}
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
if {![llength $slow_sinks] || !$eco_reroute} {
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

# Swap the cells of paths short of the setup margin to SLVT where nothing is routed again
# The resizer's own repair crashed in the global router's callback on the reloaded database, and with an
# incremental global route around it the router took the wires off every net of the cells it swapped. Registers
# keep their threshold, so that their hold paths keep their clock-to-output, and a cell whose output has less
# than the hold guard of hold slack is left alone: on a routed slice, swaps to a 60 ps setup margin without the
# guard took hold from +3.7 to -12.4 ps. Each round reads the cells of all its paths first, then their hold
# slack, then swaps, since a path kept across another timing query or a swap can hold freed data (the stage
# crashed in the path expansion).
proc swap_setup_paths {margin hold_guard} {
  set swapped 0
  for {set round 1} {$round <= 3} {incr round} {
    set names {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[sta::object_type $pin] eq "Pin"} {
          lappend names [get_full_name [get_cells -of_objects $pin]]
        }
      }
    }
    set swaps [dict create]
    foreach name [lsort -unique $names] {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
        continue
      }
      set faster [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {![llength $faster]} {
        continue
      }
      set hold_slack 1e9
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        set hold_slack [expr {min($hold_slack, [get_property $output slack_min])}]
      }
      if {$hold_slack > $hold_guard} {
        dict set swaps $name [get_name [lindex $faster 0]]
      }
    }
    if {![dict size $swaps]} {
      break
    }
    dict for {name master} $swaps {
      replace_cell [get_cells $name] $master
    }
    incr swapped [dict size $swaps]
  }
  return $swapped
}

# Swap the launching register of each hold miss to RVT where nothing is routed again
# A slower clock-to-output mends the few picoseconds that the routed top misses, on registers whose own paths
# keep the setup margin. The paths' registers are all read before any other query or swap.
proc swap_hold_launches {setup_margin} {
  set names {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property [lindex [get_property $path_end points] 0] pin]
    if {[sta::object_type $start] eq "Pin"} {
      lappend names [get_full_name [get_cells -of_objects $start]]
    }
  }
  set swaps [dict create]
  foreach name [lsort -unique $names] {
    set cell [get_cells $name]
    if {![regexp {^((?:DFF|SDF).*)_ASAP7_75t_(L|SL)$} [get_property $cell ref_name] -> base]} {
      continue
    }
    set setup_slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set setup_slack [expr {min($setup_slack, [get_property $pin slack_max])}]
    }
    set slower [get_lib_cells -quiet */${base}_ASAP7_75t_R]
    if {$setup_slack > $setup_margin && [llength $slower]} {
      dict set swaps $name [get_name [lindex $slower 0]]
    }
  }
  dict for {name master} $swaps {
    replace_cell [get_cells $name] $master
  }
  return [dict size $swaps]
}

# Swap the cells of paths short of the hold margin to RVT where nothing is routed again
# The eleventh pass's scratch build of the top missed hold at sign-off by 7.0 ps at FF on eight paths from the
# input cpl_ready, through SLVT repair and hold buffers, into registers 64 ps after the mean clock; their
# launch is a port, which swap_hold_launches cannot slow. Each round reads every path first; then each cell is
# swapped alone and kept only where the worst setup slack stays at or above the lower of its value before the
# swap and the setup floor, and the worst hold slack does not fall.
proc swap_hold_paths {margin setup_floor} {
  set swapped 0
  for {set round 1} {$round <= 3} {incr round} {
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $margin} {
      break
    }
    set names {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[sta::object_type $pin] eq "Pin"} {
          lappend names [get_full_name [get_cells -of_objects $pin]]
        }
      }
    }
    set changed 0
    foreach name [lsort -unique $names] {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] || ![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base]} {
        continue
      }
      set slower [get_lib_cells -quiet */${base}_ASAP7_75t_R]
      if {![llength $slower]} {
        continue
      }
      set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
      replace_cell $cell [get_name [lindex $slower 0]]
      set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
      if {$setup_after < min($setup_before, $setup_floor) || $hold_after < $hold_before} {
        replace_cell $cell $master
        continue
      }
      incr swapped
      incr changed
    }
    if {!$changed} {
      break
    }
  }
  return $swapped
}

# Swap the leaf buffers of the latest port registers to SLVT, and of the earliest to RVT, where nothing is
# routed again
# The same build read the port registers 52.9 ps from their mean at sign-off's SS (limit 50), eight of them on
# two 20-sink leaves at the north end of the channel east of the filter. A swap is kept where the worst port
# register comes nearer the mean and neither worst slack falls below the lower of its value before and zero.
proc swap_port_leaves {share} {
  global port_skew_limit
  set kept 0
  for {set round 1} {$round <= 4} {incr round} {
    set pins [port_register_clocks]
    set worst [worst_port_skew $pins]
    if {$worst <= $port_skew_limit * $share} {
      break
    }
    lassign [port_deviations $pins] deviations
    set leaves [dict create]
    set index 0
    foreach pin $pins {
      set deviation [worst_deviation $deviations $index]
      incr index
      if {abs($deviation) <= $port_skew_limit * $share} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver]} {
        dict set leaves [get_full_name [get_cells -of_objects $driver]] [expr {$deviation > 0 ? "SL" : "R"}]
      }
    }
    set changed 0
    dict for {name flavour} $leaves {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![regexp {^(BUF.*)_ASAP7_75t_(L|R|SL)$} $master -> base old]} {
        puts "eco: port register leaf $name ($master) is no buffer, left as it is"
        continue
      }
      set other [get_lib_cells -quiet */${base}_ASAP7_75t_$flavour]
      if {$old eq $flavour || ![llength $other]} {
        continue
      }
      set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
      replace_cell $cell [get_name [lindex $other 0]]
      set worst_after [worst_port_skew $pins]
      set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
      if {$worst_after >= $worst || $setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0)} {
        replace_cell $cell $master
        puts [format "eco: port register leaf %s left in its threshold: worst port register %.1f -> %.1f ps, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
          $name $worst $worst_after $setup_before $setup_after $hold_before $hold_after]
        continue
      }
      puts [format "eco: port register leaf %s swapped to %s, worst port register %.1f -> %.1f ps from the mean" \
        $name $flavour $worst $worst_after]
      set worst $worst_after
      incr kept
      incr changed
    }
    if {!$changed} {
      break
    }
  }
  return $kept
}

if {$eco_timing_repair && !$eco_reroute} {
  # Hold paths and port register leaves first, on the extraction's timing: after the setup swaps the worst
  # setup slack read -530.2 ps until the next extraction, which read -12.3 ps, so no guard could read it
  if {[info exists eco_rebudget] && $eco_rebudget} {
    puts "eco: [swap_hold_paths $eco_hold_path_margin 10.0] cells on paths short of hold swapped to RVT"
    puts "eco: [swap_port_leaves 0.9] port register leaves swapped"
    puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps after hold and port register swaps" \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
  puts "eco: [swap_setup_paths $eco_setup_margin $eco_swap_hold_guard] cells on paths short of setup swapped to SLVT"
  puts "eco: [swap_hold_launches [expr {$eco_setup_margin + 10}]] registers launching hold misses swapped to RVT"
  # The setup swaps took the top's hold from +3.9 to -5.7 ps, so hold paths are swapped once more after them
  if {[info exists eco_rebudget] && $eco_rebudget} {
    puts "eco: [swap_hold_paths $eco_hold_path_margin 10.0] more cells on paths short of hold swapped to RVT"
  }
  global_connect
  puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps after threshold swaps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# A level without timing repair here that is not routed again gets setup swaps to a smaller margin
# The seventh pass's filter read +6.6 ps at SS at this stage and -0.25 ps at sign-off, from a dispatch credit
# input and a request valid input into registers on its early ungated clock branch. The slice, routed again here for its
# clock sinks, is left as it was.
# Paths whose cells are all SLVT already then get a later capture clock: their register's clock leaf buffer is
# swapped to RVT where neither worst slack gets worse. On that filter, the request valid input's path ran through
# SLVT cells alone into a register on the ungated branch, 46 ps before the mean clock; its leaf of 17 registers
# in RVT took the worst setup from 6.9 to 13.1 ps and left hold at 3.0 ps.
proc delay_capture_leaves {margin} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]/CLK]
    if {[llength $clock_pin]} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
      if {[llength $driver]} {
        lappend names [get_full_name [get_cells -of_objects $driver]]
      }
    }
  }
  set delayed 0
  foreach name [lsort -unique $names] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF.*)_ASAP7_75t_L$} $master -> base]} {
      continue
    }
    set setup_before [sta::worst_slack_cmd max]
    set hold_before [sta::worst_slack_cmd min]
    replace_cell $cell ${base}_ASAP7_75t_R
    if {[sta::worst_slack_cmd max] < $setup_before || [sta::worst_slack_cmd min] < $hold_before} {
      replace_cell $cell $master
      puts "eco: clock leaf $name left in its threshold, since a later clock made a worst slack worse"
      continue
    }
    puts [format "eco: clock leaf %s swapped to RVT, setup WNS %.1f -> %.1f ps" $name \
      [sta::time_sta_ui $setup_before] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    incr delayed
  }
  return $delayed
}

set eco_swap_margin 10
if {!$eco_timing_repair && (![llength $slow_sinks] || !$eco_reroute)} {
  puts "eco: [swap_setup_paths $eco_swap_margin $eco_swap_hold_guard] cells on paths within $eco_swap_margin ps of setup swapped to SLVT"
  puts "eco: [delay_capture_leaves $eco_swap_margin] clock leaves of registers within $eco_swap_margin ps of setup swapped to RVT"
  global_connect
  puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps after threshold swaps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# List the signal nets that swaps leave over the limit
foreach name [slow_nets $signal_slew_limit] {
  puts "eco: $name is still over $signal_slew_limit ps at SS"
}

# Repair and route again only for clock sinks
# The block is then routed again whole, which took up to four hours on the filter, so signal nets that
# swaps leave slow are repaired only alongside a clock repair.
set block [ord::get_db_block]
if {$eco_reroute && ([llength $slow_sinks] || $eco_timing_repair)} {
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
    # In the order of the pins' names, since the list holds handles, whose order is that of their addresses
    set still_slow [lmap name [lsort -unique [lmap pin $still_slow {get_full_name $pin}]] {get_pins $name}]
    puts "eco: [split_slow_leaves $still_slow eco] clock buffers added for slow sinks"
  }

  # Repair signal slew with a margin, since the extracted wires of a reroute come out longer than their estimate
  if {$eco_timing_repair} {
    repair_design -slew_margin $eco_slew_margin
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
