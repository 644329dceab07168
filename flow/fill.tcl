# Fill

source [file join [file dirname [info script]] open.tcl]
source $project_dir/flow/fill_cells.tcl

read_db $build/5_2_route.odb

# Take the backslashes out of names with an escaped underscore
# The tree stage names a port register's clock pad after the register, whose escaped brackets became "\_",
# and the SPEF reader stops on such a name (STA-1670 at u_tree_g_slice\_3\__g_context\_1\__entry\_2\__reg_clock_pad_0_net
# in the seventh pass's top). No other name of any level has one.
set renamed 0
set block [ord::get_db_block]
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[string first "\\_" $name] >= 0} {
    $object rename [string map {"\\" ""} $name]
    incr renamed
  }
}
puts "fill: $renamed nets and cells renamed without backslashes"

fill_rows
check_placement -verbose
write_db $build/5_3_fill.odb

# Extract the filled wires for the ECO stage to time
# Extraction drops the wires' patches, so it runs only after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_fill.spef
