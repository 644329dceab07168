source [file join [file dirname [info script]] open.tcl]
source $project_dir/flow/route_settings.tcl
read_db $build/5_2_route.odb
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build/5_3_fill.odb
