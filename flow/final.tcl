# Extraction, final timing and hand-off views

source [file join [file dirname [info script]] open.tcl]
source $project_dir/flow/cts_settings.tcl

read_db $build/5_5_patch.odb
write_db $build/6_final.odb
write_def $build/6_final.def

# Leave the fillers and taps out of the netlist
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# Extract the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef

# Time the functional mode at both corners with the extracted parasitics
read_views $repair_corners
set ::clock_tree_built 1
read_constraints $project_dir/constraints/$design.func.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
report_stage_timing 6_final
write_sdc $build/6_final.sdc
