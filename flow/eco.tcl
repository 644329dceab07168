# Timing repair on the routed database

source [file join [file dirname [info script]] open.tcl]
source $project_dir/flow/cts_settings.tcl
source $project_dir/flow/route_settings.tcl
source $project_dir/flow/clock.tcl
source $project_dir/flow/fill_cells.tcl

read_db $build/5_3_fill.odb
read_views $repair_corners
set ::clock_tree_built 1
read_constraints $project_dir/constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach pattern $dont_use {
  set_dont_use [get_lib_cells -quiet */$pattern]
}

# Time the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing 5_4_routed
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# Repair only when the routed database misses, then route what changed
if {$setup_before < 0 || $hold_before < 0} {
  remove_fillers
  set_dont_touch [get_cells [clock_tree_cells]]
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 100
  set_false_path -setup -from [get_ports scan_en]
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0 -setup_margin 0
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement

  # Take the wires off every net whose pins were added, resized or moved, so that the router draws them anew
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_route -end_incremental
  detailed_route -output_drc $build/5_4_eco.drc -droute_end_iter $route_end_iteration -or_seed 1 -verbose 1
  fill_rows
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  report_stage_timing 5_4_eco
  set markers [detailed_route_num_drvs]
  puts "eco: $markers markers after rerouting"
  if {$markers > 0} {
    write_db $build/5_4_eco.odb
    error "the ECO's routing left $markers markers"
  }
} else {
  puts "eco: nothing to repair"
}
write_db $build/5_4_eco.odb
