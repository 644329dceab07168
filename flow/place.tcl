# Placement

source [file join [file dirname [info script]] open.tcl]
source $project_dir/flow/scan.tcl

read_db $build/2_floorplan.odb
read_views $place_corners
read_constraints $project_dir/constraints/$design.func.sdc
set_parasitics
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]

# Keep weak cells out, and SLVT for timing repair only
foreach pattern $dont_use {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Place the cells, then the pins beside them, then the cells again
global_placement -skip_io -density $place_density
source $build/pin_constraints.tcl
place_pins -hor_layers $pin_layers_vertical_edge -ver_layers $pin_layers_horizontal_edge \
  -corner_avoidance 1.0 -min_distance 1 -min_distance_in_tracks
global_placement -timing_driven -routability_driven -density $place_density
report_stage_timing 3_1_global
write_db $build/3_1_global.odb

# Stitch the chains by location, then let the pins follow the chain ends
stitch_scan_chains $scan_chains
check_constraints
place_pins -hor_layers $pin_layers_vertical_edge -ver_layers $pin_layers_horizontal_edge \
  -corner_avoidance 1.0 -min_distance 1 -min_distance_in_tracks

# Buffer the ports and repair slew, load and fanout
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net scan_en -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# Free scan_en while repairing, because the repair leaves a constant net unbuffered
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Time the legal placement on its own wires, since the repair's estimate is left from before legalizing
estimate_parasitics -placement
report_stage_timing 3_place
report_cells 3_place
report_design_area
write_db $build/3_place.odb
write_verilog $build/3_place.v
