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

  # Free the grid pin layer above the signal layers, which holds only the grid's straps, so that the top can
  # route over the partition there
  # The abstract blocks every occupied layer whole, which left the top no horizontal layer over the slices
  # and 106,571 global-route overflows. The routed DEF is checked to have no signal wire on that layer first.
  set layers [lmap layer [[[ord::get_db] getTech] getLayers] {$layer getName}]
  if {[lsearch $layers $grid_pin_layer] > [lsearch $layers $max_layer]} {
    set handle [open $build/6_final.def]
    set def [read $handle]
    close $handle
    regexp {\nNETS [0-9]+ ;(.*)\nEND NETS} $def -> nets
    if {[regexp -- " $grid_pin_layer " $nets]} {
      error "a signal wire lies on $grid_pin_layer, above the signal layers"
    }
    set handle [open $views/$design.lef]
    set lef [read $handle]
    close $handle
    if {![regsub "\n    LAYER $grid_pin_layer ;\n( +RECT \[^\n\]*\n)+" $lef "\n" lef]} {
      error "no obstruction on $grid_pin_layer in the abstract"
    }
    set handle [open $views/$design.lef w]
    puts -nonewline $handle $lef
    close $handle
    puts "views: $grid_pin_layer left free of obstructions over $design"
  }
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
