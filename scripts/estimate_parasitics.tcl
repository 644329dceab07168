# Placement estimate of parasitics

source [file join [file dirname [file dirname [file normalize [info script]]]] flow/open.tcl]

read_db $build/3_place.odb
read_views $place_corners
read_constraints $project_dir/constraints/$design.func.sdc
set_parasitics

# Write the estimate of every signal net; clock nets keep none until the tree is built
estimate_parasitics -placement -spef_file $build/3_place_estimate.spef
puts "wrote $build/3_place_estimate.spef"
