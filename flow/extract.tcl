# Extract a routed database's wires
# A stage that edits wires reads its extraction from a session of its own, since extraction drops the wires'
# patches from the database in memory.

source [file join [file dirname [info script]] open.tcl]
read_db $build/$::env(STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$::env(STAGE).spef
