# Partition abstract and timing view

source [file join [file dirname [info script]] open.tcl]

# Load one corner only, so the view keeps that corner's clock-to-output
set corner $::env(CORNER)
set stage $::env(STAGE)
set views $::env(VIEWS_DIR)
read_db $build/$stage.odb
read_views [list $corner]

# Time the view without the ports' driving cells
set ::timing_model_view 1
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
}
read_constraints $project_dir/constraints/$design.func.sdc
if {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
  read_spef $build/6_final.spef
} else {
  set_parasitics
  estimate_parasitics -placement
}

# Write the physical view once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Record the registers' clock arrivals behind the clock pin, which the top balances its own registers to
# The view's max_clock_tree_path gives only the latest register.
if {$stage eq "6_final"} {
  source $project_dir/flow/clock.tcl
  lassign [register_arrivals $corner] mean earliest latest count
  set handle [open $views/${design}_$corner.latency w]
  puts $handle [format "mean %.2f\nearliest %.2f\nlatest %.2f\nregisters %d" $mean $earliest $latest $count]
  close $handle
}
puts "views: wrote ${design}_$corner.lib from $stage"
