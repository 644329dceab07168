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

# Give a net that has a cell's name a name of its own
# The top's placement stage names each partition output buffer and its new net alike, and a SPEF node
# "name:N" of such a net reads as a pin of the cell, so sign-off found 417 nets without parasitics on the
# seventh pass's top. No partition has such a net.
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $cells [$net getName]]} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "fill: $renamed nets that had a cell's name renamed"

fill_rows
check_placement -verbose
write_db $build/5_3_fill.odb

# Extract the filled wires for the ECO stage to time
# Extraction drops the wires' patches, so it runs only after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_fill.spef
