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

# Time the routed database with the fill stage's extraction
# Extracting here would drop the wires' patches from the database that this stage writes.
read_parasitics $build/5_3_fill.spef
report_stage_timing 5_4_routed
puts [format "timing 5_4_routed: hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_slews 5_4_routed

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
if {[llength $slow_sinks]} {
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
  set sinks_moved 0
  foreach pin $slow_sinks {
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
  }

  # Repair signal slew with a margin, since the extracted wires of a reroute come out longer than their estimate
  repair_design -slew_margin $slew_margin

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
report_cells 5_4_eco
