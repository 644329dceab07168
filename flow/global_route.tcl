# Global routing and repair

source [file join [file dirname [info script]] open.tcl]
source $project_dir/flow/cts_settings.tcl
source $project_dir/flow/route_settings.tcl
source $project_dir/flow/hold.tcl

read_db $build/4_cts.odb
read_views $repair_corners
set ::clock_tree_built 1
read_constraints $project_dir/constraints/$design.func.sdc
set_parasitics
set_propagated_clock [all_clocks]
foreach pattern $dont_use {
  set_dont_use [get_lib_cells -quiet */$pattern]
}

# Route the signals and the clock
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
set_global_routing_layer_adjustment M2 $route_adjustment_m2
if {[info exists level_route_adjustments]} {
  foreach {layer adjustment} $level_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  puts "route: layer reserves $level_route_adjustments"
}
pin_access
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $build/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_1_routed

# Repair with the routed parasitics, then route what moved
# Slew and load are repaired again after each timing repair, since its moves left the filter's one-times scan
# flops driving long nets at 496 ps against 320.
global_route -start_incremental
repair_design -slew_margin $grt_slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200

# Free scan_en for hold repair, so that the scan paths get it too
# The session ignores setup from scan_en to its end, since scan_en is static in both modes.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 20
mend_hold_loads $hold_margin refresh_hold_routes
repair_design -slew_margin $grt_slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repaired.rpt
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_stage_timing 5_1_repaired

# Repair setup once more on the rerouted wires, since legalizing the hold buffers moves cells and lengthens
# routes (the slice lost 52 ps between this stage and its final timing in the first pass), then hold again
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5
mend_hold_loads $hold_margin refresh_hold_routes
repair_design -slew_margin $grt_slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_final.rpt
estimate_parasitics -global_routing

# Repair the slews that the last incremental route left, where the level asks for rounds of it
# The last incremental route reroutes the nets that the repairs above touched or crowded, and nothing timed those
# routes again. On the eleventh pass's top it took net5038, a 97 um net along the channel over u_slice2 from the
# placement repeater place5040, 45 um south over the slice and back (about 190 um of wire): the stage ended with
# _24963_/A at 501.4 ps on its final routes, and sign-off read 356.2 ps there against 320.
if {[info exists grt_final_slew_rounds]} {
  set previous ""
  for {set round 1} {$round <= $grt_final_slew_rounds} {incr round} {
    set slow [sta::max_slew_violation_count]
    puts "route: $slow pins over their slew limits on the final routes, round $round"
    # Stop when a round removed none, since the repair leaves clock nets alone: a rebuild of the eleventh pass's
    # top ended with two clock buffer inputs over the limit, and its second and third rounds changed nothing
    if {!$slow || ($previous ne "" && $slow >= $previous)} {
      break
    }
    set previous $slow
    global_route -start_incremental
    repair_design -slew_margin $grt_slew_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/5_1_congestion_slew_$round.rpt
    estimate_parasitics -global_routing
  }
  puts "route: [sta::max_slew_violation_count] pins over their slew limits on the final routes"
}
set_case_analysis 0 [get_ports scan_en]
check_placement -verbose
estimate_parasitics -global_routing

report_stage_timing 5_1_grt
report_cells 5_1_grt
report_design_area
write_db $build/5_1_grt.odb
