# Fill

source [file join [file dirname [info script]] open.tcl]
source $project_dir/flow/fill_cells.tcl

read_db $build/5_2_route.odb
fill_rows
check_placement -verbose
write_db $build/5_3_fill.odb
