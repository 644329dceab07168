# Clock tree and timing repair

source [file join [file dirname [info script]] open.tcl]
source $project_dir/flow/clock.tcl
source $project_dir/flow/cts_settings.tcl

read_db $build/3_place.odb
read_views $repair_corners
read_constraints $project_dir/constraints/$design.func.sdc
set_parasitics
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]

foreach pattern $dont_use {
  set_dont_use [get_lib_cells -quiet */$pattern]
}

# Take the SRAM clock pins off the net, so that the tree builder balances registers only
set sram_pins [detach_sram_clocks]

# Buffer the clock pin, then build the register tree from low-threshold buffers on M4 and M5
buffer_clock_input $cts_root_buffer
if {[llength $partitions]} {
  split_partition_clocks $cts_root_buffer
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -dont_use_dummy_load
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree "tree as built"

exit
