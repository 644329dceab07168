# Fill

source [file join [file dirname [info script]] open.tcl]
source $project_dir/flow/fill_cells.tcl

read_db $build/5_2_route.odb
fill_rows
check_placement -verbose
write_db $build/5_3_fill.odb

# Extract the filled wires for the ECO stage to time
# Extraction drops the wires' patches, so it runs only after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_fill.spef
