# Floorplan

source [file join [file dirname [info script]] open.tcl]

# Read the netlist and the constraints
read_abstracts
read_views $place_corners
read_verilog $build/1_synth.v
link_design $design
read_constraints $project_dir/constraints/$design.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Measure the area with every flop as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin $name]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "area: cells %.1f um2, macros and partitions %.1f um2" $cell_area $macro_area]

# The area of a synthesized netlist's cells, each flop as its scan twin, and its macros
proc netlist_area {path} {
  global scan_twin
  set handle [open $path]
  set text [read $handle]
  close $handle
  set area 0.0
  set count 0
  foreach {line master} [regexp -all -inline -line {^\s*(\w+)\s+\S+\s*\($} $text] {
    if {[dict exists $scan_twin $master]} {
      set master [dict get $scan_twin $master]
    }
    set handle [[ord::get_db] findMaster $master]
    if {$handle eq "NULL"} {
      error "netlist_area: $path instantiates $master, which no library holds"
    }
    set area [expr {$area + [microns [$handle getWidth]] * [microns [$handle getHeight]]}]
    incr count
  }
  if {$count == 0} {
    error "netlist_area: no instance read from $path"
  }
  return [list $area $count]
}

# Solve the outline equation for the partitions' core width (flow/outline.tcl)
# The narrowest width in steps of four sites whose die, placed as the top's floorplan places it, holds the
# filter in its middle band with channels of at most channel_max and keeps the aspect within its tolerance.
proc solve_outline {slice_core_area filter_core_area} {
  global site_width row_height core_margin port_strip column_channel band_channel channel_max aspect \
    aspect_tolerance
  set pair [expr {2 * $row_height}]
  for {set sites 1600} {$sites <= 4000} {incr sites 4} {
    set width [expr {$sites * $site_width}]
    set slice_height [expr {[snap [expr {$slice_core_area / $width}] $pair] + 2 * $core_margin}]
    set filter_height [expr {[snap [expr {$filter_core_area / $width}] $pair] + 2 * $core_margin}]
    set slice_width [expr {$width + 2 * $core_margin}]
    set west_x [expr {ceil(($core_margin + $port_strip) / $site_width) * $site_width}]
    set east_x [expr {floor(($west_x + $slice_width + $column_channel) / $site_width) * $site_width}]
    set top_core_width [expr {ceil(($east_x + $slice_width - $core_margin) / (4 * $site_width)) * 4 * $site_width}]
    set top_die_width [expr {$top_core_width + 2 * $core_margin}]
    set top_core_height [snap [expr {$top_die_width / $aspect - 2 * $core_margin}] $pair]
    set top_die_height [expr {$top_core_height + 2 * $core_margin}]
    set band_height [expr {$top_core_height - $port_strip - 2 * $slice_height - 2 * $band_channel}]
    set spare [expr {$band_height - $filter_height}]
    set ratio [expr {$top_die_width / $top_die_height}]
    if {$spare >= 0 && $band_channel + $spare / 2 <= $channel_max && abs($ratio - $aspect) <= $aspect_tolerance} {
      puts [format "outline: partitions %.3f um wide, slice %.3f and filter %.3f um high; die %.3f x %.3f um,\
        %.0f um2, aspect %.4f, band channels %.2f um" $slice_width $slice_height $filter_height \
        $top_die_width $top_die_height [expr {$top_die_width * $top_die_height}] $ratio \
        [expr {$band_channel + $spare / 2}]]
      return $width
    }
  }
  error "outline: no partition width up to 4000 sites solves the outline equation"
}

# Size the outline
if {$design eq "tru_slice"} {
  set slice_core_area [expr {($cell_area + $macro_area) / $utilization}]
  lassign [netlist_area $project_dir/build/$width_with/1_synth.v] filter_area filter_count
  puts [format "area: %s netlist %.1f um2 in %d instances" $width_with $filter_area $filter_count]
  set filter_core_area [expr {$filter_area / [dict get $partition_utilization $width_with]}]
  set core_width [solve_outline $slice_core_area $filter_core_area]
  set core_height [snap [expr {$slice_core_area / $core_width}] [expr {2 * $row_height}]]
} elseif {$design eq "tru_filter"} {
  set handle [open $project_dir/build/$width_from/outline.txt]
  lassign [gets $handle] slice_die_width
  close $handle
  set core_width [expr {$slice_die_width - 2 * $core_margin}]
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [snap [expr {$core_area / $core_width}] [expr {2 * $row_height}]]
} else {
  set slice_master [[ord::get_db] findMaster tru_slice]
  set filter_master [[ord::get_db] findMaster tru_filter]
  set slice_width [microns [$slice_master getWidth]]
  set slice_height [microns [$slice_master getHeight]]
  set filter_width [microns [$filter_master getWidth]]
  set filter_height [microns [$filter_master getHeight]]
  set west_x [expr {ceil(($core_margin + $port_strip) / $site_width) * $site_width}]
  set east_x [expr {floor(($west_x + $slice_width + $column_channel) / $site_width) * $site_width}]
  set core_width [expr {ceil(($east_x + $slice_width - $core_margin) / (4 * $site_width)) * 4 * $site_width}]
  set core_height [snap [expr {($core_width + 2 * $core_margin) / $aspect - 2 * $core_margin}] [expr {2 * $row_height}]]
  set band_height [expr {$core_height - $port_strip - 2 * $slice_height - 2 * $band_channel}]
  if {$band_height < $filter_height} {
    error [format "middle band of %.2f um is lower than the filter (%.2f um): widen the slice" $band_height $filter_height]
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: %.3f x %.3f um, target utilization %s" $die_width $die_height \
  [expr {[info exists utilization] ? $utilization : "n/a"}]]

# Place the slice macros in four bays along the north edge
if {$design eq "tru_slice"} {
  set bay_width [expr {$core_width / $macro_bays}]
  set placed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {![regexp {u_pipe(\d+)\.u_ram\.u_bank(\d+)} [$inst getName] -> pipe bank]} {
      error "macro [$inst getName] belongs to no pipe bank"
    }
    set macro_width [microns [$master getWidth]]
    set macro_height [microns [$master getHeight]]
    set column_width [expr {$bay_width - 2 * $macro_width - 2 * $macro_halo}]
    if {$column_width < 14.0} {
      error [format "logic column of %.2f um between macros is too narrow for taps" $column_width]
    }

    # Pipe 0 owns the two west bays, pipe 1 the two east bays
    set bay [expr {2 * $pipe + $bank / 2}]
    set y [expr {$core_margin + $core_height - $macro_height}]
    if {$bank % 2 == 0} {
      set x [expr {$core_margin + $bay * $bay_width}]
      set orient MY
    } else {
      set x [expr {$core_margin + ($bay + 1) * $bay_width - $macro_width}]
      set orient R0
    }
    place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $y] -orientation $orient
    $inst setPlacementStatus FIRM
    incr placed
  }
  puts "placed $placed macros"
}

# Place the partitions around the middle band
if {$design eq "tru"} {
  set south_y [expr {ceil(($core_margin + $port_strip) / $row_height) * $row_height}]
  set north_y [expr {$core_margin + $core_height - $slice_height}]
  set band_bottom [expr {$south_y + $slice_height + $band_channel}]
  set band_top [expr {$north_y - $band_channel}]
  set filter_y [snap [expr {($band_bottom + $band_top - $filter_height) / 2}] $row_height]
  set location [dict create \
    u_slice0 [list $west_x $north_y] \
    u_slice1 [list $east_x $north_y] \
    u_slice2 [list $west_x $south_y] \
    u_slice3 [list $east_x $south_y] \
    u_filter [list $west_x $filter_y]]
  dict for {name kind} $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "partition $name is missing from the netlist"
    }
    place_macro -macro_name $name -location [dict get $location $name] -orientation [dict get $orientation $name]
    $inst setPlacementStatus FIRM
  }
  puts [format "band: %.2f to %.2f um" $band_bottom $band_top]
}

# Name the ports by pattern
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique $names]
}

# Place the clock pin at its planned spot, at its layer's minimum width
lassign $clock_pin_place clock_edge clock_spot
if {$clock_edge eq "bottom"} {
  set clock_layer [lindex $pin_layers_horizontal_edge end]
  set clock_width [microns [[[ord::get_db_tech] findLayer $clock_layer] getWidth]]
  if {$clock_spot eq "middle"} {
    set clock_x [expr {$die_width / 2}]
  } elseif {$clock_spot eq "east"} {
    set clock_x [expr {$die_width - 2.0}]
  } else {
    set clock_x 2.0
  }
  place_pin -pin_name clk -layer $clock_layer -location [list $clock_x 0] -pin_size [list $clock_width 0.4] -force_to_die_boundary
} else {
  set clock_layer [lindex $pin_layers_vertical_edge end]
  set clock_width [microns [[[ord::get_db_tech] findLayer $clock_layer] getWidth]]
  place_pin -pin_name clk -layer $clock_layer -location [list $die_width [expr {$die_height / 2}]] -pin_size [list 0.4 $clock_width] -force_to_die_boundary
}

# Constrain the other pins to their edges, and keep the constraints for placement
set taken {clk}
set constraints {}
foreach {patterns edge part} $pin_edges {
  set names {}
  foreach name [port_names $patterns] {
    if {$name ni $taken} {
      lappend names $name
    }
  }
  if {![llength $names]} {
    error "pin group $patterns matches no port"
  }
  set length [expr {$edge in {left right} ? $die_height : $die_width}]
  switch $part {
    any {set span [list 0 $length]}
    west {set span [list 0 [expr {$length / 2}]]}
    east {set span [list [expr {$length / 2}] $length]}
    band {set span [list $band_bottom $band_top]}
    above_band {set span [list $band_top $length]}
    below_band {set span [list 0 $band_bottom]}
  }
  lappend constraints [list $names "$edge:[lindex $span 0]-[lindex $span 1]"]
  lappend taken {*}$names
}
set loose {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $taken} {
    lappend loose [get_full_name $port]
  }
}
if {[llength $loose]} {
  error "ports without an edge: [lrange $loose 0 9]"
}
set handle [open $build/pin_constraints.tcl w]
foreach constraint $constraints {
  puts $handle [list set_io_pin_constraint -pin_names [lindex $constraint 0] -region [lindex $constraint 1]]
}
close $handle
source $build/pin_constraints.tcl
place_pins -hor_layers $pin_layers_vertical_edge -ver_layers $pin_layers_horizontal_edge \
  -corner_avoidance 1.0 -min_distance 1 -min_distance_in_tracks

# Insert taps, cutting rows around macros
set halo [expr {$design eq "tru" ? $block_halo : ([info exists macro_halo] ? $macro_halo : 1.0)}]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# Swap every flop for its scan twin, with its enable on scan_en
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] in {SIGNAL CLOCK}} {
      dict set nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $master_name]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops for scan flops"

# Record the outline for the levels that follow
set handle [open $build/outline.txt w]
puts $handle "$die_width $die_height"
close $handle

report_cells 2_1_floorplan
write_db $build/2_1_floorplan.odb
