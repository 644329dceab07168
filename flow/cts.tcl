# Clock tree and timing repair

source [file join [file dirname [info script]] open.tcl]
source $project_dir/flow/clock.tcl
source $project_dir/flow/cts_settings.tcl
source $project_dir/flow/hold.tcl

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

# Strengthen the clock gates ahead of the branches that the tree builder hangs on them
size_clock_gates $cts_clock_gate

# Buffer the clock pin, then build the register tree from low-threshold buffers on M4 and M5
buffer_clock_input $cts_root_buffer
if {[llength $partitions]} {
  split_partition_clocks $cts_root_buffer
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -balance_levels -dont_use_dummy_load {*}$cts_level_args
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree "tree as built"

# Hang the SRAM clock pins on an early tap
if {[llength $sram_pins]} {
  attach_sram_clocks $sram_pins $sram_clock_lead
  estimate_parasitics -placement
  report_tree "tree with SRAM taps"
}

# Pad the root up to the partitions' common insertion delay
if {[info exists cts_insertion_target]} {
  pad_clock_branch clock_input_buffer $cts_insertion_target
  estimate_parasitics -placement
  report_tree "tree after root padding"
}

# Delay the top's registers to the partitions' registers
if {[llength $partitions]} {
  source $project_dir/flow/top_clock.tcl
}

# Legalize the new buffers and repair the clock nets
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Keep timing repair off the tree's buffers, so that it cannot resize or swap them and move the skew
# The clock gates stay free, because repair buffers scan_en into their test pins.
set clock_cells [clock_tree_cells]
set_dont_touch [get_cells $clock_cells]
puts "clock: [llength $clock_cells] tree cells kept from repair"

# Budget the ports against the built tree, then repair setup and hold at both corners
read_constraints $project_dir/constraints/$design.func.sdc
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200

# Free scan_en for hold repair, so that the scan paths get it too
# The session ignores setup from scan_en to its end, since scan_en is static in both modes.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 20
mend_hold_loads $hold_margin {estimate_parasitics -placement}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build/4_cts.odb
report_tree "tree after repair"
report_stage_timing 4_cts
report_cells 4_cts
report_design_area
