# Routed patch

source [file join [file dirname [info script]] open.tcl]
source $project_dir/flow/cts_settings.tcl
source $project_dir/flow/route_settings.tcl
source $project_dir/flow/fill_cells.tcl
source $project_dir/flow/clock_repair.tcl
source $project_dir/flow/route_changed.tcl

read_db $build/5_4_eco.odb

# Time the ECO stage's extraction at SS for signal slew and at TT for clock slew
set patch_corners {SS FF TT}
read_views $patch_corners
set ::clock_tree_built 1
read_constraints $project_dir/constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach pattern $dont_use {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
foreach corner $patch_corners {
  read_spef -corner $corner $build/5_4_eco.spef
}

# Patch the pins over sign-off's limits: 320 ps at SS for signals, 60 ps at TT for clock pins
# A pin just inside the limit is left alone, since a new leaf buffer clocks its sinks earlier: on the seventh
# pass's top, six sinks at 58 to 60 ps moved to buffers of their own arrived 20 ps early and missed hold by 18.5 ps.
# The tree and the routed stage's extraction read these slews within 0.1 ps of sign-off's.
set signal_patch_slew 318
set clock_patch_slew 59.5

# A slow net gets a repeater halfway from its driver to its slow loads when they are this far apart
set repeater_distance 60
set repeater_cell BUFx4f_ASAP7_75t_R

# Pins over a slew at one corner, each with its worst rise or fall slew in ps
proc pins_over {pins corner limit} {
  set scene [sta::find_scene $corner]
  set found {}
  foreach pin $pins {
    set worst 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scene max 0 3])}]
      }
    }
    if {$worst > $limit} {
      lappend found [list $pin $worst]
    }
  }
  return $found
}

# Pins of the standard cells, since sign-off judges the partitions' pins inside them
proc cell_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_patch_slews {stage} {
  set signals [pins_over [cell_pins] SS 320]
  set clocks [pins_over [clock_sinks] TT 60]
  puts "patch $stage: [llength $signals] pins over 320 ps at SS, [llength $clocks] clock pins over 60 ps at TT"
  foreach entry [concat $signals $clocks] {
    lassign $entry pin slew
    puts [format "patch %s: %s %.1f ps" $stage [get_full_name $pin] $slew]
  }
}

report_patch_slews 5_4_eco

# Clock the registers that launch setup misses earlier, by their clock leaf buffer in SLVT
# The eighth pass's filter ended its ECO stage at -9.3 ps at SS, from cfg_data[29]_reg to its output port: the
# register's BUFx8 leaf of 20 sinks took 67.8 ps and clocked it 60 ps after the mean. A threshold swap keeps the
# layout, so nothing is routed again. A swap stays only if the worst setup slack gets better and the worst hold
# slack does not get worse.
proc hasten_launch_leaves {margin} {
  set starts {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
    lappend starts [get_full_name [get_property $path_end startpoint]]
  }
  set names {}
  foreach start [lsort -unique $starts] {
    set pin [get_pins -quiet $start]
    if {![llength $pin]} {
      continue
    }
    set pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {![llength $pin]} {
      continue
    }
    # Take the leaf buffer, then the buffer that drives it
    for {set level 0} {$level < 2} {incr level} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {![llength $driver]} {
        break
      }
      set cell [get_cells -of_objects $driver]
      lappend names [get_full_name $cell]
      set pin [get_pins -quiet [get_full_name $cell]/A]
      if {![llength $pin]} {
        break
      }
    }
  }
  set swapped 0
  foreach name [lsort -unique $names] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF.*)_ASAP7_75t_(L|R)$} $master -> base]} {
      continue
    }
    set setup_before [sta::worst_slack_cmd max]
    set hold_before [sta::worst_slack_cmd min]
    replace_cell $cell ${base}_ASAP7_75t_SL
    if {[sta::worst_slack_cmd max] <= $setup_before || [sta::worst_slack_cmd min] < $hold_before} {
      replace_cell $cell $master
      continue
    }
    puts [format "patch: clock leaf %s swapped to SLVT, setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" $name \
      [sta::time_sta_ui $setup_before] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
      [sta::time_sta_ui $hold_before] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    incr swapped
  }
  return $swapped
}
# Swap within 10 ps of setup, since the seventh pass's filter read +6.6 ps here and -0.25 ps at sign-off
set patch_setup_margin 10
set hastened 0
for {set round 1} {$round <= 3 && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $patch_setup_margin} {incr round} {
  set count [hasten_launch_leaves $patch_setup_margin]
  if {!$count} {
    break
  }
  incr hastened $count
}
if {$hastened} {
  global_connect
}
puts [format "patch: %d clock leaves swapped to SLVT, setup WNS %.1f ps, hold WNS %.1f ps" $hastened \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set slow_signals [pins_over [cell_pins] SS $signal_patch_slew]
set slow_clocks [pins_over [clock_sinks] TT $clock_patch_slew]

# Leave the top unpatched
# On the eighth pass's top the routes of the patch's nets ran over kept wires and the router could not clear
# them. Copies of three leaf buffers for 14 sinks at 77 to 86 ps left 120 shorts between their input clock
# nets and kept wires, from the first pass to the 64th, after a round on the markers' nets, and after a route of
# every net on its guides. A repeater on one 160 um net alone left 24, all between its two nets and kept M2
# wires along the same tracks.
if {$design eq "tru" && ([llength $slow_signals] || [llength $slow_clocks])} {
  puts "patch: [llength $slow_signals] slow pins and [llength $slow_clocks] slow clock sinks left as they are at the top"
  set slow_signals {}
  set slow_clocks {}
}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Pass the ECO stage's database on unchanged when nothing is slow
if {![llength $slow_signals] && ![llength $slow_clocks]} {
  puts "patch: no pin to patch, nothing routed again"
  write_db $build/5_5_patch.odb
  exit
}

# Record the placement before any change
remove_fillers
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched {}
global_route -start_incremental

# Give each group of slow clock sinks of a leaf a copy of the leaf buffer at its centre, driven from the leaf's
# input net
set leaves [dict create]
foreach entry $slow_clocks {
  set iterm [sta::sta_to_db_pin [lindex $entry 0]]
  dict lappend leaves [[$iterm getNet] getName] $iterm
}
set count 0
dict for {name iterms} $leaves {
  set leaf_net [$block findNet $name]
  set driver [net_driver $leaf_net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "patch: clock net $name is not driven by a leaf buffer"
  }
  lappend touched $leaf_net [[$driver findITerm A] getNet]
  foreach group [group_sinks $iterms [expr {round($cts_cluster_diameter * $unit)}]] {
    copy_leaf $leaf_net $driver $group patch_sink_$count
    incr count
  }
}

# Put a repeater halfway along each slow net whose slow loads lie far from its driver
# The leaf copies above edit the database outside the resizer, whose parasitics must be estimated again first.
estimate_parasitics -placement
set nets {}
foreach entry $slow_signals {
  set iterm [sta::sta_to_db_pin [lindex $entry 0]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "patch: [get_full_name [lindex $entry 0]] is not on a net of the block"
  }
  dict lappend nets [[$iterm getNet] getName] $iterm
}
set repeaters 0
dict for {name loads} $nets {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "patch: net $name has no driving cell"
  }
  lassign [$driver getLocation] driver_x driver_y
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach iterm $loads {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    lappend pins [get_pins [$iterm getName /]]
  }
  if {![llength $pins]} {
    error "patch: the slow pins of $name are its driver's alone"
  }
  set load_x [expr {$sum_x / [llength $pins]}]
  set load_y [expr {$sum_y / [llength $pins]}]
  set distance [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($unit)}]
  if {$distance < $repeater_distance} {
    error [format "patch: net %s is slow %.1f um from its driver, too near for a repeater" $name $distance]
  }
  set x [expr {($driver_x + $load_x) / 2.0 / $unit}]
  set y [expr {($driver_y + $load_y) / 2.0 / $unit}]
  insert_buffer -buffer_cell $repeater_cell -net [get_nets $name] -load_pins $pins -location [list $x $y] \
    -buffer_name patch_repeater -net_name patch_repeater_net
  puts [format "patch: repeater on %s at (%.1f, %.1f), %d loads %.1f um from %s" $name $x $y [llength $pins] \
    $distance [$driver getName]]
  lappend touched $net
  incr repeaters
}
puts "patch: [llength $slow_clocks] clock sinks on $count new leaf buffers, $repeaters repeaters"

# Legalize the new cells around the others
set unchanged {}
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Take the wires off every net of a new, resized or moved cell, and off the nets changed above
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
route_changed_nets $touched 5_5_patch patch
write_db $build/5_5_patch.odb
