# Mode constraints for hand-off

source [file join [file dirname [info script]] open.tcl]
source $project_dir/flow/cts_settings.tcl

# Read the routed level with its extraction at both repair corners
# The constraints place the port budgets on the register nearest the mean clock arrival, so the parasitics
# are read first and the choice rests on the routed tree.
set mode $::env(MODE)
read_db $build/6_final.odb
read_views $repair_corners
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_constraints $project_dir/constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

# Write the constraints with every query resolved, so that no project script is needed to read them
write_sdc $::env(HANDOFF_DIR)/$design.$mode.sdc
puts "views: wrote $design.$mode.sdc"
