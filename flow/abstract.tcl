# Partition abstract and timing view

source [file join [file dirname [info script]] open.tcl]

# Load one corner only, so the view keeps that corner's clock-to-output
set corner $::env(CORNER)
read_db $build/3_place.odb
read_views [list $corner]

# Time the view without the ports' driving cells
set ::timing_model_view 1
read_constraints $project_dir/constraints/$design.func.sdc
set_parasitics
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build/$design.lef
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
